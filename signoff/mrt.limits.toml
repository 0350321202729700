# Pupuke-MRT top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 26000                  # twice the top's own estimate of 13,000

[timing]
max_slew_ns = 0.160            # data transition, A0
max_delay_ns = 0.943           # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = ["reg_clk*"]
modes = ["func"]
period_ns = 10.0               # register port, asynchronous to the core
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.943              # core, 1.06 GHz
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.005, 0.028]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["eg_credit*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 1.5              # of the 2% per rail; 0.5% is the partition's

[power]
macro_mw = { fakeram7_64x256 = 3.0 }

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_cycles_per_cell"
max = 4.0

[[goal]]
figure = "bench_egress_cycles_per_flit"
max = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 31

# Outline of four partitions, the spine and the channels, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 99275
