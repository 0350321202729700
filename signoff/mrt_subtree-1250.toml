# Sign-off of the partition's speed grade 1250, at 0.800 ns from its own layout
include = "signoff/mrt_subtree.limits.toml"
design = "designs/mrt_subtree.json"

[[mode]]
name = "func"
sdc = ["constraints/mrt_subtree.1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrt_subtree.1250.shift.sdc"]

# The grade's 10 ps of hold uncertainty and 120 ps of data transition are set in its SDCs, which the
# timing and slew checks read. The locked limits bind every clock of each mode and the slew first,
# so this file cannot tighten them.

# Port budgets of the grade, derived in the plan: the crossing from the second-level node leaves each
# side half the period, the reset keeps its 300 ps, the egress links carry the top's budgets in ps
# plus its port buffer and wire, and the scan ports the top's 40% plus its route from the north edge
[[timing.port]]
name = ["up_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["eg_credit*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["up_credit", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[files]
synth = "build/1250/mrt_subtree/synth/synth.v"
def = "build/1250/mrt_subtree/pnr/8_finish.def"
gds = "build/1250/mrt_subtree/final.gds"

# The partition's own bench counts for coverage and mutants, but not at a release
[[extra_bench]]
top = "mrt_subtree_tb"
files = ["tb/mrt_model.sv", "tb/mrt_subtree_tb.sv"]
plusargs = ["+seed=1 +part_index=0", "+seed=2 +part_index=3", "+seed=3 +part_index=1"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

[[crossing]]
scheme = "static"
from = ["part_index"]
reason = "tied at the top to the partition's number, so it never changes while the clock runs"

[routing]
top_supply_layer = "M6"

# The workload runs at the grade's period, since power is signed off at the period of func
[power]
workload = "test=workload,seed=1 +period_ns=0.8"

# The grade's core clock
[[goal]]
figure = "period_ns"
max = 0.800
