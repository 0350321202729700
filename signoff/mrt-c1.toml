# Sign-off of the top's stepping C1: ERROR.EMPTY_BITMAP and the revision code 0x03, made in metal on
# the routed C0 top. Its RTL, testbench and reference model are the patched copies that make writes to
# build/c1/src, and its synthesized netlist is the patched RTL's, which equivalence compares with.
include = "signoff/mrt.limits.toml"
design = "designs/mrt-c1.json"

# B0's 10 ps of hold uncertainty and 120 ps of data transition are set in C0's SDCs, which C1 keeps.
# make c1-checks holds them to the bars.
[[mode]]
name = "func"
sdc = ["constraints/mrt.c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrt.c0.shift.sdc"]

[files]
synth = "build/c1/mrt/synth/synth.v"
def = "build/c1/mrt/eco/9_c1.def"
gds = "build/c1/mrt/c1.gds"

# A metal-only change keeps C0's base layers, its ports, pins and outline, its clock tree and the
# power-only layers
[frozen]
start = "build/c0/mrt/pnr/8_finish.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "C1 changes only wires and vias of the routed C0 top and must drop in for C0 and A0"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The partition is C0's, unchanged
[[macro]]
name = "mrt_subtree"
lef = "build/c0/mrt_subtree/pnr/mrt_subtree.lef"
gds = "build/c0/mrt_subtree/final.gds"
lib = { slow = "build/c0/mrt_subtree/pnr/mrt_subtree_SS.lib", typical = "build/c0/mrt_subtree/pnr/mrt_subtree_TT.lib", fast = "build/c0/mrt_subtree/pnr/mrt_subtree_FF.lib" }
report = "build/signoff/mrt_subtree-c0/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# Unused write data bits; bit 1 clears EMPTY_BITMAP from C1 on
[[allow]]
what = "unread_input"
names = ["csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]",
         "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]",
         "csr_wdata[14]", "csr_wdata[15]"]
reason = "bits 2 to 15 of every register are read-only or read zero, so writes ignore them"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous at the pins, each into a two-stage synchronizer of its own domain; in shift too, where scan_en is free and the first stage's functional input stays live"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request"]
reason = "request of the four-phase handshake, into a two-stage synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_core.acknowledge"]
reason = "acknowledge of the four-phase handshake, into a two-stage synchronizer in the register domain"

# The spare flip-flop of the register port site holds write data bit 1 in C1's netlist
[[crossing]]
scheme = "qualified"
from = ["u_csr_port.access_write", "u_csr_port.access_address", "u_csr_port.access_data", "spare_register_port_ff0"]
reason = "held in the register domain while the request is up, and read in the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.read_data"]
reason = "held in the core domain while the acknowledge is up, and read in the register domain only behind the synchronized acknowledge"

[routing]
top_supply_layer = "M9"
