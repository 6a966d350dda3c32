kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Partition outline at RTL freeze: 208.224 x 99.360 um
[[goal]]
figure = "die_area_um2"
max = 20700
