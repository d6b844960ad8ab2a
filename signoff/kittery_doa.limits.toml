# Kittery-DOA, revision 1 (base outline): the specification's sign-off limits.
kind = "block"
kit = "sky130hd"
cells = 186000                 # ceiling: twice the planned size of about 93,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # power grid on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[[corner]]
name = "ss_100C_1v60"          # setup and hold, with OCV
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"          # hold
role = "fast"
rc = "min"

# Clocks: core 104 MHz, tracker 75 MHz (asynchronous), scan shift 25 MHz on both pins.
# Uncertainty [hold, setup]: 50 ps; 3% of each period.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.2885]

[[timing.clock]]
name = ["trk_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk", "trk_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, against the mean clock arrival at the registers.
[[timing.port]]
name = ["s_axis_*"]            # input stream 3.8 ns, its ready 3.8 ns (core clock)
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["m_axis_*"]            # report stream 6.0 ns, its ready 6.0 ns (tracker clock)
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["rst_n"]               # reset 4.8 ns
modes = ["func", "shift"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["scan_*", "test_mode"] # tester budget: a quarter of the period of the port's clock
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"] # functional ports while shifting
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Throughput: one detection per 3,072/L core cycles in steady state.
[[goal]]
figure = "lane_cycles_per_detection"
value = "bench_detection_cycles * bench_lanes"
max = 3072

# Latency: each report leaves within 3,072/L + 1,500 core cycles of its detection's last sample, uncontended.
[[goal]]
figure = "latency_over_scan_cycles"
value = "bench_max_latency_cycles - 3072 / bench_lanes"
max = 1500

# Outline: a 4:1 rectangle.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.99
max = 4.01

# Outline at RTL freeze: 4,819.88 x 1,204.96 um, the 4:1 die that 52% utilization gives.
[[goal]]
figure = "die_area_um2"
min = 5.79e6
max = 5.82e6
