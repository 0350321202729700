# Pupuke-MRT partition (four-output subtree): the specification's limits

kind = "block"
kit = "asap7"
cells = 56000                  # twice the partition's estimate of 28,000

[timing]
max_slew_ns = 0.160            # data transition, A0

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.943              # 1.06 GHz
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.005, 0.028]

[limits]
ir_drop_pct = 0.5              # of the 2% per rail; 1.5% is the top's

[power]
macro_mw = { fakeram7_64x256 = 3.0 }

[routing]
top_layer = "M6"

# Outline at 56% standard-cell utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 17972
