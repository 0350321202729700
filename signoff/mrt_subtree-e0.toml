# Sign-off of the partition's stepping E0: a new layout from E0's RTL in C0's outline, with C0's
# constraints and a goal on power
include = "signoff/mrt_subtree.limits.toml"
design = "designs/mrt_subtree-e0.json"

# B0's 10 ps of hold uncertainty and 120 ps of data transition are set in C0's SDCs, which the
# timing and slew checks read. The locked limits bind every clock of each mode and the slew first,
# so this file cannot tighten them; make GRADE=e0 checks-e0 holds the SDCs to them.
[[mode]]
name = "func"
sdc = ["constraints/mrt_subtree.c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrt_subtree.c0.shift.sdc"]

# Port budgets, derived from the top's: a crossing between the levels leaves the partition about half
# the period, the reset more since it reaches every register, the egress links carry the top's budgets
# plus its port buffer, and the scan ports the top's 40% plus its route from the north edge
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
synth = "build/e0/mrt_subtree/synth/synth.v"
def = "build/e0/mrt_subtree/pnr/8_finish.def"
gds = "build/e0/mrt_subtree/final.gds"

# The top keeps its floorplan, so the partition keeps C0's abstract: ports, pin shapes, pin order and
# outline. Supply pins and blockages are compared with C0's by make GRADE=e0 check-footprint-mrt_subtree.
[frozen]
start = "build/c0/mrt_subtree/pnr/8_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "E0's partition stands where C0's stands in D0's top: same ports, pins, pin order and outline"

# Everything but the 3 mW that sign-off adds to each of the seven SRAMs, 10% lower than C0's 48.99 mW
[[goal]]
figure = "power_mw"
max = 46.2

# The partition's own bench counts for coverage and mutants, but not at a release
[[extra_bench]]
top = "mrt_subtree_tb"
files = ["build/e0/src/tb/mrt_model.sv", "build/e0/src/tb/mrt_subtree_tb.sv"]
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
