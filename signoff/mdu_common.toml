# Sign-off settings shared by both revisions of the mode decision unit

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_shift.sdc"]

# Memories
# The layout uses run-time copies of the kit's LEF whose input pins carry an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_*_mem*.u_macro/addr0*", "u_*_mem*.u_macro/addr1*", "u_*_mem*.u_macro/wmask0*"]
reason = "The macros' Liberty sets 0.04 ns on these pins, the end of its own table, which no cell meets; the constraints hold them to 0.75 ns."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in after the floorplan and stitched after the first global placement."

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Each reset asserts at once and is released through a reset synchronizer in its own domain."

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "In test mode the tester's resets bypass the synchronizers and reach the flip-flops directly."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.access_req*"]
reason = "The APB side's request, seen by the core through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.toggle_seen*"]
reason = "The event levels that the APB side has seen, returned to the core through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.access_ack*", "u_regs.u_core.done_toggle*", "u_regs.u_core.vector_toggle*"]
reason = "The core's acknowledge and event toggles, seen by the APB side through two-flop synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.access_write*", "u_regs.u_apb.access_addr*", "u_regs.u_apb.access_wdata*"]
reason = "Held by the APB side from before the request rises until the acknowledge returns; the core copies them when it sees the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.access_rdata*", "u_regs.u_core.access_error*"]
reason = "Final before the core raises the acknowledge; the APB side takes them when it sees the synchronized acknowledge."

[[crossing]]
scheme = "reset"
from = ["u_test.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "The released core reset clears the APB side's record of the core state, through its own reset synchronizer."

# Cells and ports that the structure check asks about
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The lockup latch where a scan chain passes from the pclk tree to the clk tree; it is transparent only in shift."

[[allow]]
what = "unread_input"
names = ["mv_data[63]"]
reason = "Bit 63 of the motion-vector record is ignored and carries nothing that the unit reads."
