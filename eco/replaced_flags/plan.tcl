# Spare cells of the replaced-flags ECO
#
# Each entry is a cell and its pins with their nets: a net that find_nets.py found (by its term), or a
# new net (+name). Pins that an entry leaves out keep their ties. The flag flops' clock, reset and scan
# pins are chosen by query in eco_layout.tcl.
#
# Flag of channel c: set = detection & waiting, hold = flag & !restart, next = set | hold, with
# restart = sweep_start | (reconfig & running) formed beside the core registers.

# Flags of channels 0 and 2, beside the queue
set eco_plan {
  spare_07_nand2_0 {A detection_0 B waiting_0 Y +set_n_0}
  spare_07_or2     {A +flag_n_0 B +restart_0 X +hold_n_0}
  spare_07_o21ai   {A1 +set_n_0 B1 +hold_n_0 Y +next_0}
  spare_07_flop_0  {D +next_0 Q +flag_0 Q_N +flag_n_0}
  spare_07_nor2    {A +flag_n_2 B +restart_2 Y +hold_2}
  spare_07_a21oi   {A1 detection_2 A2 waiting_2 B1 +hold_2 Y +next_n_2}
  spare_07_inv_0   {A +next_n_2 Y +next_2}
  spare_07_flop_1  {D +next_2 Q +flag_2 Q_N +flag_n_2}
}

# Flags of channels 1 and 3, between the queue and the core registers
lappend eco_plan {*}{
  spare_08_nand2_0 {A detection_1 B waiting_1 Y +set_n_1}
  spare_08_or2     {A +flag_n_1 B +restart_1 X +hold_n_1}
  spare_08_o21ai   {A1 +set_n_1 B1 +hold_n_1 Y +next_1}
  spare_08_flop_0  {D +next_1 Q +flag_1 Q_N +flag_n_1}
  spare_08_nor2    {A +flag_n_3 B +restart_3 Y +hold_3}
  spare_08_a21oi   {A1 detection_3 A2 waiting_3 B1 +hold_3 Y +next_n_3}
  spare_08_inv_0   {A +next_n_3 Y +next_3}
  spare_08_flop_1  {D +next_3 Q +flag_3 Q_N +flag_n_3}
}

# Restarts of channels 0 and 2 beside their core registers, and the HANDOFF_STATUS decode
lappend eco_plan {*}{
  spare_20_a21oi   {A1 reconfig_0 A2 running_0 B1 sweep_start_0 Y +restart_n_0}
  spare_20_inv_0   {A +restart_n_0 Y +restart_0}
  spare_20_nand2_0 {A reconfig_2 B running_2 Y +reconfig_running_n_2}
  spare_20_inv_1   {A sweep_start_2 Y +sweep_start_n_2}
  spare_20_nand2_1 {A +sweep_start_n_2 B +reconfig_running_n_2 Y +restart_2}
  spare_20_nor2    {A not_decode B not_low_offset4 Y +decode_low_offset4}
  spare_20_and2    {A +decode_low_offset4 B offset3_offset2 X +select_status}
}

# Restarts of channels 1 and 3, and a repeater for channel 0's flag
lappend eco_plan {*}{
  spare_21_a21oi   {A1 reconfig_1 A2 running_1 B1 sweep_start_1 Y +restart_n_1}
  spare_21_inv_0   {A +restart_n_1 Y +restart_1}
  spare_21_nand2_0 {A reconfig_3 B running_3 Y +reconfig_running_n_3}
  spare_21_inv_1   {A sweep_start_3 Y +sweep_start_n_3}
  spare_21_nand2_1 {A +sweep_start_n_3 B +reconfig_running_n_3 Y +restart_3}
  spare_21_buf     {A +flag_0 X +flag_far_0}
}

# Read data bits. Each new term enters the last gate of its bit at an input that is not on the bit's
# critical path (=GATE/PIN is the net on that pin in the release), so that the bit's slowest path
# keeps its release delay. In every bit the release term is 0 whenever the new one selects it.
#
# Bit 0, nand2 _15783_: B at 0 sets the bit, so B takes B & !select_id.
lappend eco_plan {*}{
  spare_25_and2    {A =_15783_/B B not_select_id X +read_term_0}
  _15783_          {B +read_term_0}
}

# Bit 4, o21ai _16144_: B1 at 0 sets the bit, so B1 takes B1 & !(select_status & flag).
lappend eco_plan {*}{
  spare_27_nand2_0 {A +select_status B +flag_far_0 Y +read_select_n_4}
  spare_27_and2    {A =_16144_/B1 B +read_select_n_4 X +read_term_4}
  _16144_          {B1 +read_term_4}
}

# Bit 5, a21o _16189_: B1 at 1 sets the bit, so B1 takes B1 | (select_status & flag).
lappend eco_plan {*}{
  spare_25_buf     {A +flag_1 X +flag_far_1}
  spare_26_a21oi   {A1 +select_status A2 +flag_far_1 B1 =_16189_/B1 Y +read_term_n_5}
  spare_26_inv_0   {A +read_term_n_5 Y +read_term_5}
  _16189_          {B1 +read_term_5}
}

# Bit 6, a22oi _16220_ ahead of o21ai _16221_: A1 and A2 both at 1 set the bit, so each takes
# itself | (select_status & flag). The mux passes its select when that is 1.
lappend eco_plan {*}{
  spare_21_and2    {A +select_status B +flag_2 X +read_select_6}
  spare_21_or2     {A =_16220_/A1 B +read_select_6 X +read_term_a_6}
  spare_21_mux2    {A0 =_16220_/A2 A1 +read_select_6 S +read_select_6 X +read_term_b_6}
  _16220_          {A1 +read_term_a_6 A2 +read_term_b_6}
}

# Bit 7, nand2b _16361_: B at 0 sets the bit, so B takes B & !(select_status & flag). The mux's A0
# keeps its tie to 0.
lappend eco_plan {*}{
  spare_25_nand2_0 {A +select_status B +flag_3 Y +read_select_n_7}
  spare_25_mux2    {A1 =_16361_/B S +read_select_n_7 X +read_term_7}
  _16361_          {B +read_term_7}
}

# Flag flops, each with the reset net of a waiting register (two flags on each, within the fanout limit)
set eco_flags {
  0 spare_07_flop_0 waiting_reset_0
  1 spare_08_flop_0 waiting_reset_1
  2 spare_07_flop_1 waiting_reset_0
  3 spare_08_flop_1 waiting_reset_1
}
