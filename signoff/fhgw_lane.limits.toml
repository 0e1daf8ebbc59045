kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.5 }

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "bench_dmrs_cycles"
max = 25830

# Square outline at 54% utilization, within about one point, of the frozen lane's
# routed cells and macros (7,723 and 15,449 um2) with 2.16 um from die to core.
[[goal]]
figure = "die_area_um2"
min = 43800
max = 45600
