# ulc_pol: the partition, four instances per chip
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 2.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_cycles_per_snapshot"
max = 18.0

[[goal]]
figure = "snapshot_rate_msps"
value = "1000 / (period_ns * bench_cycles_per_snapshot)"
min = 54.0

# outline at RTL freeze: 123.876 x 106.92 um, 52% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 13245.0
