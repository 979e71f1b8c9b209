# Birdwing-LTM, guided-filter local tone mapper: the specification's limits for the one flat level.
kind = "block"
kit = "sky130hd"
cells = 72000                     # twice the estimate of about 36,000 instances, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                   # static drop on each rail, at ss 1.60 V, so 48 mV

[power]
corner = "ss_100C_1v60"           # every target holds at ss, 1.60 V, 100 C
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[routing]
top_layer = "met4"                # signals on met1 to met4
top_supply_layer = "met5"         # grid on met4 and met5, where the top connects

# Clocks. The first entry that matches a clock binds each key.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.86                 # 77.76 MHz core clock
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 25.72                 # 38.88 MHz configuration clock, divided from clk
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                  # scan shift at 20 MHz
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.4]      # hold, setup

# Port budgets. Named entries come first, since the first entry that matches a port binds each key.
[[timing.port]]
name = ["s_axis_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 5.1]             # the defect-correction block abuts on the west
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 5.8]
load_ff = 10
[[timing.port]]
name = ["s_axil_*", "cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 12.9]            # the fabric is far
output_ns = [0.0, 12.9]
load_ff = 20
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]               # scan_en, scan_in and scan_out against clk or cfg_clk
output_pct = [0, 40]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]               # every port against the 20 MHz shift clock
output_pct = [0, 40]
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput and latency, from the workload run of the bench
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0
[[goal]]
figure = "bench_latency_clocks"
min = 3456                        # six lines of 576 clocks
max = 3504                        # plus at most 48 clocks

# Outline: the 3:2 rectangle that 46% starting utilization gives at RTL freeze (die 3,283 x 2,189 um)
[[goal]]
figure = "die_area_um2"
min = 7040000                     # 2% either side of 7.186 mm2
max = 7330000
