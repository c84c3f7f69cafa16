# Sundsvall-TSU: the specification's limits for the flat block.
# Every clock and port entry names its mode, so that shift is never held to the functional clock.

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0               # static drop per rail, SRAMs at 2.0 mW each

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 2.0 }   # each SRAM at full read rate (estimate)

# Clocks, functional mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads at every port, in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Port budgets, functional mode

[[timing.port]]
name = ["fac_*", "row_*"]
modes = ["func"]
input_ns = [0.0, 0.45]          # north streams
output_ns = [0.0, 0.45]         # their ready outputs keep the same budget

[[timing.port]]
name = ["bus_in_*", "crd_out"]
modes = ["func"]
input_ns = [0.0, 0.55]          # west
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["bus_out_*", "crd_in"]
modes = ["func"]
input_ns = [0.0, 0.50]          # east
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["vin_*", "vout_*"]
modes = ["func"]
input_ns = [0.0, 0.40]          # south vector ports
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 8.0]           # south, on ring_clk
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]          # any other port (scan data) against core_clk
output_ns = [0.0, 0.50]

# Port budgets, scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]           # 40% of the 10 ns shift period
output_ns = [0.0, 4.0]

# Sustained throughput of the workload run (its line 'FIGURE rows_per_cycle N')

[[goal]]
figure = "bench_rows_per_cycle"
min = 0.75

# Outline fixed at RTL freeze: 204.444 x 136.08 um (3:2), from 53% starting utilization

[[goal]]
figure = "die_area_um2"
min = 27820.0
max = 27822.0
