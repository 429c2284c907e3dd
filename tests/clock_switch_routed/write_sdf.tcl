# Slow-corner SDF of the routed block

# Read the slow libraries, cells and memories
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# Link the top with its partitions
read_verilog $env(SWITCH_CHANNEL_NETLIST)
read_verilog $env(SWITCH_TOP_NETLIST)
link_design wareham_acq

# Read the parasitics of each level
read_spef $env(SWITCH_TOP_SPEF)
foreach instance {u_channel0 u_channel1 u_channel2 u_channel3} {
  read_spef -path $instance $env(SWITCH_CHANNEL_SPEF)
}

# Drive and load the ports as sign-off does
# The clock pins' slew sets the rise and fall delays of the first clock
# buffers, and with them the phases at the mux.
read_sdc constraints/wareham_acq_common.sdc

# Write delays of every arc
# Arcs that timing leaves out (resets, pins tied by constants) are
# computed as well, because the simulation exercises them.
write_sdf -compute_unused_arcs -no_timestamp -digits 4 $env(SWITCH_SDF)
puts "write_sdf: [file size $env(SWITCH_SDF)] bytes in $env(SWITCH_SDF)"
