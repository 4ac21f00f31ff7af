# Lutetium-TPC slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_64x256 = 1.5

[[goal]]
figure = "die_area_um2"
max = 19100
