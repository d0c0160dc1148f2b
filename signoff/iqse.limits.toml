# Haslemere-IQSE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_adapt"
modes = ["func"]
period_ns = 2.2856
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = "fec_*"
modes = ["func"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

# Outline fixed at RTL freeze (partition RTL at 3659ed8): die 576.288 x 117.180 um,
# partitions 127.0 x 106.4 um. The area is held both ways, since a smaller die moves the pins
# that carrier recovery and the FEC decoder were planned against.
[[goal]]
figure = "die_area_um2"
min = 67529
max = 67530
