# Macroblock mode decision unit, second revision (west strip ceded): limits of the specification.
# Corners are the kit's defaults: ss_100C_1v60 (setup), tt_025C_1v80 (power, drop) and ff_n40C_1v95 (hold).
# The outline, frozen with the RTL, is a goal on the die's bounding box below.

kind = "block"
kit = "sky130hd"

# Planned size is about 37,000 cells; this is a ceiling at twice that.
cells = 74000

[limits]
ir_drop_pct = 3.0

# Signals on met1 to met4; the supply grid on met4 and met5.
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM counts 4 mW in the drop analysis.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Crossings between clk and pclk, and the asynchronous resets, are bounded by one core period.
[timing]
max_delay_ns = 13.333

# Core pipeline clock, 75 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# APB clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# Scan shift, 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Clock ports in every mode
[[timing.port]]
name = ["clk", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# Notch edges: motion-vector record and current-macroblock pels
[[timing.port]]
name = ["mv_*", "cur_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# South edge: reference refill
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# East edge: decision record
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# West edge: APB3 and its interrupt, 9 ns each way
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Remaining ports in functional mode: resets, test controls and scan data
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput: the workload run prints 'FIGURE lanes L' and 'FIGURE mb_interval_cycles N',
# N being the longest interval between consecutive decision records in sustained operation.
[[goal]]
figure = "mb_cycle_margin"
value = "2560 / bench_lanes + 80 - bench_mb_interval_cycles"
min = 0

# Outline frozen with the RTL: the first revision's L less the full-height west strip that takes
# starting utilization from 45 % to 48 %, 3327.64 x 2181.44 um.
[[goal]]
figure = "die_area_um2"
min = 7235000
max = 7260000
