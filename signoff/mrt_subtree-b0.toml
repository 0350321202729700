# Sign-off of the partition's B0 ECO on its routed A0 database
include = "signoff/mrt_subtree.limits.toml"
design = "designs/mrt_subtree.json"

# B0's 10 ps of hold uncertainty and 120 ps of data transition are set in its SDCs, which the timing
# and slew checks read. The locked limits already bind every clock of each mode and the slew, and
# the first entry that matches binds, so this file cannot tighten them.
[[mode]]
name = "func"
sdc = ["constraints/mrt_subtree.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrt_subtree.b0.shift.sdc"]

# Port budgets as at A0
[[timing.port]]
name = ["up_*", "eg_credit*"]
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
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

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
synth = "build/mrt_subtree/synth/synth.v"
def = "build/mrt_subtree/eco/9_eco.def"
gds = "build/mrt_subtree/eco/final.gds"

# The ECO may only add buffers and resize or move cells on the routed A0 layout
[frozen]
start = "build/mrt_subtree/pnr/8_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "B0 changes hold and slew repair only; pins, outline, clock tree and logic are those of A0"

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
