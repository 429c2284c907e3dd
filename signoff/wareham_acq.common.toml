# Wareham-ACQ top level: modes, ports, macros and crossings of every top layout

# The kit's extra DRC rules run on one core and take over an hour on a die
# of this size; the main rules still run in full.
[decks]
extra_rules = false

# The layout uses the PDK's own technology and cell LEF, whose TopVia1
# generate rule the power grid needs.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func_hi"
sdc = ["constraints/wareham_acq_func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/wareham_acq_func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/wareham_acq_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/wareham_acq_scan_capture.sdc"]

# Scan ports and tester-driven ports in the test modes
[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# Unread chain outputs in the functional modes
[[timing.port]]
name = "scan_out*"
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 1.0]

# Snapshot and profile memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Hardened search channel
[[macro]]
name = "acq_channel"
lef = "$channel/acq_channel.lef"
gds = "$channel/final.gds"
lib = { slow = "$channel/acq_channel_slow.lib", typical = "$channel/acq_channel_typ.lib", fast = "$channel/acq_channel_fast.lib" }
report = "$channel_signoff/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Lockup latch between the clk_uso flops at the head of a scan chain and the rest of that chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitcher puts a lockup latch, open while the leading domain's clock is low, where a chain passes from the clock mux's clk_uso synchronizer flops to the clk_fe flops; it holds scan data for half a cycle and is off the functional paths"

# AHB inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["haddr[31]", "haddr[30]", "haddr[29]", "haddr[28]", "haddr[27]", "haddr[26]", "haddr[25]", "haddr[24]", "haddr[23]", "haddr[22]", "haddr[21]", "haddr[20]", "haddr[19]", "haddr[18]", "haddr[17]", "haddr[16]", "haddr[1]", "haddr[0]", "hburst", "hprot", "htrans[0]"]
reason = "haddr[31:16] is ignored and every access is a word, bursts are taken beat by beat as single transfers, protection is not checked, and NONSEQ and SEQ are treated alike"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_access_guard_ahb.closed", "u_access_guard_core.closed", "u_capture_guard_core.closed", "u_capture_guard_fe.closed", "u_handoff_guard_core.closed", "u_handoff_guard_trk.closed"]
reason = "closed flags of the crossing guards, each taken into the other side by a two-flop synchronizer before that side clears its pointer or toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_toggle", "u_core_regs.ack_toggle", "u_fe_capture.word_toggle", "u_snapshot_ctrl.capture_request", "u_fe_capture.u_request_sync.q"]
reason = "request, acknowledge and word toggles of the AHB, capture and front-end handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_handoff_if.read_gray", "u_handoff_if.write_gray"]
reason = "Gray-coded pointers of the four-entry handoff FIFO, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.decimation"]
reason = "decimation setting, which the processor may write during a capture. The front end takes a new factor only at a sum boundary and only when two successive outputs of its two-flop synchronizer agree, because a two-bit change may arrive skewed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.irq"]
reason = "level interrupt, synchronized into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.clock_select", "u_clock_mux.u_sys_sync.q", "u_clock_mux.u_uso_sync.q"]
gated_by = ["u_core_regs.clock_select", "u_clock_mux.u_sys_sync.q", "u_clock_mux.u_uso_sync.q"]
reason = "clock mux requests: each is the core's select interlocked with the other source's enable, both from the core's clock while that source runs it, into the source's two-flop synchronizer"

# Resets into reset synchronizers
[[crossing]]
scheme = "reset"
from = ["hresetn", "rst_n", "trk_rst_n", "u_ahb_regs.core_soft_reset", "u_ahb_regs.fe_soft_reset", "u_ahb_reset.held", "u_core_reset.held", "u_fe_reset.held", "u_trk_reset.held"]
to = ["u_ahb_reset.*", "u_core_reset.*", "u_epoch_reset.*", "u_fe_reset.*", "u_trk_reset.*", "*.u_link_reset.*"]
modes = ["func_hi", "func_lo"]
reason = "pin and soft resets, and each domain's reset into the link reset of the other side's crossing guards, assert asynchronously and release through a reset synchronizer in the receiving clock"

# Clock mux enables on the pin reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_mux.u_sys_sync.*", "u_clock_mux.u_uso_sync.*"]
modes = ["func_hi", "func_lo"]
reason = "rst_n clears both enable synchronizers of the clock mux directly, so the core clock stops low while rst_n is asserted. The core reset holds the select at clk_sys past the release, so at the release only the first flop of the clk_sys synchronizer has a new value to take, and the second flop, which alone drives the clock gate, samples it one clk_sys cycle later"

# Domain reset levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_reset.held", "u_core_reset.held", "u_fe_reset.held", "u_trk_reset.held"]
to = ["*.u_peer_reset.meta", "u_ahb_regs.u_status_sync.meta"]
modes = ["func_hi", "func_lo"]
reason = "reset of each domain, taken as a level through a two-flop synchronizer by the crossing guards of the other side, which close that side before the shared pointer or toggle is cleared, and by the reset status register"

[[crossing]]
scheme = "qualified"
from = ["u_fe_capture.word", "u_fe_capture.epoch"]
reason = "front-end word and snapshot epoch are held until the next word toggle, which the core synchronizes before it reads them"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_write", "u_ahb_regs.request_wdata", "u_ahb_regs.request_addr"]
reason = "AHB request is held in the hclk domain until the core's acknowledge returns, and the core reads it after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_error", "u_core_regs.response_rdata"]
reason = "core response is held until the next request, and the AHB side reads it after the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_handoff_if.entry"]
reason = "handoff FIFO entries are written before the Gray write pointer moves, and read in clk_trk only behind the synchronized pointer"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func_hi", "func_lo"]
reason = "chain ends of the top's own chains in clk_fe, hclk and clk_trk reach scan_out, which is timed on the core clock but read only in scan_shift"
