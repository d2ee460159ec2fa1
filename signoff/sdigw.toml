include = "signoff/sdigw.limits.toml"
design = "design.json"

# About 70,000 placed cells and ten SRAMs on 7.4 mm2 take longer than the default time-outs allow.
patience = 2

[files]
synth = "build/flow/results/sky130hd/sdigw/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/sdigw/base/6_final.odb"
gds = "build/flow/results/sky130hd/sdigw/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sdigw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdigw_shift.sdc"]

# SRAM
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["u_bank*.u_sram/addr0*", "u_bank*.u_sram/addr1*", "u_bank*.u_sram/wmask0*"]
reason = "The macro's Liberty asks for 0.04 ns on its address and mask pins, which no kit cell drives at any corner; the pins are held to the SDC's 0.75 ns instead."

# FUNCTIONAL MODE
# The scan ports carry nothing in this mode and get 40% of their chain's clock period outside the block.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.12]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.12]

# SHIFT MODE
# Every register shifts on scan_clk, and the functional clocks keep running. Their periods and
# uncertainties are the functional ones. Ports are timed against scan_clk with 40% of its period
# outside the block.
[[timing.clock]]
name = "clk_net"
modes = ["shift"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = "clk_vid"
modes = ["shift"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "sdi*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "st_*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops at the floorplan, and eight chains are stitched after global placement with a lockup latch wherever a chain changes clock tree. The scan ports stand in the RTL with the outputs tied low. Each scan_in feeds the first flop of its chain and each scan_out is driven by the last. The functional mode holds scan_en and scan_mode at 0."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to the next. Each holds the previous flop's output for half a scan_clk cycle, so that skew between the trees cannot break hold in shift mode. In the functional mode scan_en keeps them off every path."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_net_n", "rst_vid_n"]
modes = ["func"]
reason = "Each reset asserts asynchronously and is released through a two-flop synchronizer of its own domain. The video reset also clears the net side's video_alive chain."

[[crossing]]
scheme = "synchroniser"
from = ["u_playout.position_gray*", "u_playout.position[3]"]
reason = "Read step count, a 4-bit Gray code that steps by one at most every two clk_vid4 cycles, into clk_net. Its top bit equals the top bit of the binary count, and synthesis merges the two registers."

[[crossing]]
scheme = "synchroniser"
from = ["u_slice_write.caught_up"]
reason = "Level flag of the clearing pointer, a clk_net register into clk_vid4. The play-out waits for it to be seen low and then high after every frame-start message, and it stays low for at least 14 clk_net cycles, so a two-flop synchronizer cannot miss it."

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_crossing.request", "u_frame_crossing.acknowledge"]
reason = "Request and acknowledge of the frame-start handshake between clk_vid4 and clk_net."

[[crossing]]
scheme = "qualified"
from = ["u_frame_crossing.hold_*"]
reason = "Frame-start message, held on the video side from the request until the acknowledge and taken on the net side when the synchronized request rises."

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_config_crossing.settings_loaded"]
reason = "Request and acknowledge of the video settings handshake between clk_net and clk_vid4, and the video side's loaded flag into clk_net."

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.hold_*"]
reason = "Video settings, held on the net side from the request until the acknowledge and loaded on the video side when the synchronized request rises."

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "Test pins, held at one value in each mode."
