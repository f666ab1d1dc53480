# Paola-MCA 1,500 MHz grade, built on the kit after its late update
# The specification's limits, with the core clock at 667 ps in the functional mode. Port budgets,
# register-port and shift clocks, outline, layers, drop and SRAM power are those of the 1.41 GHz design.
# From release 1.2 the grade also carries power and area goals for its standard cells.

kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Register-port clock
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Estimator link
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# Report link
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Throughput of the workload run at 667 ps
[[goal]]
figure = "bench_matrices_per_us"
min = 120.0

# The 1.41 GHz design's outline: 453.60 x 113.40 um die
[[goal]]
figure = "die_area_um2"
max = 51439.0

# Standard-cell power on the workload at the signed-off period: the block's power without the SRAMs'
# (their Liberty tables and the 1.5 mW added for each). Release 1.1's grade read 84.3 mW.
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 72.0

# Standard-cell area of the routed block. Release 1.1's grade read 17,461 um2.
[[goal]]
figure = "cell_area_um2"
max = 16600.0
