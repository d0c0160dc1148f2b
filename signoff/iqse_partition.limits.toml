# Haslemere-IQSE partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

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

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.2

# Outline fixed at RTL freeze (partition RTL at 3659ed8): 127.008 x 106.380 um
[[goal]]
figure = "die_area_um2"
min = 13511
max = 13512
