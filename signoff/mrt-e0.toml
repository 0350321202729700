# Sign-off of the top's stepping E0: D0's function with clock gates ahead of the queue RAMs, on D0's
# floorplan over four E0 partitions. Its RTL, testbench and reference model are the patched copies that
# make writes to build/e0/src.
include = "signoff/mrt.limits.toml"
design = "designs/mrt-e0.json"

# B0's 10 ps of hold uncertainty and 120 ps of data transition are set in C0's SDCs, which E0 keeps.
# make GRADE=e0 checks-e0 holds them to the bars.
[[mode]]
name = "func"
sdc = ["constraints/mrt.c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrt.c0.shift.sdc"]

[files]
synth = "build/e0/mrt/synth/synth.v"
def = "build/e0/mrt/pnr/8_finish.def"
gds = "build/e0/mrt/final.gds"

# E0 keeps D0's outline, pins and top grid
[frozen]
start = "build/d0/mrt/pnr/8_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "E0 is D0's top with less power: the same ports, pins, pin order, outline and grid on M8 and M9"

# Four E0 partitions at 46.2 mW, the top's 9.0 mW of SRAM adder, and 10% off the rest of D0's own 15.1 mW
[[goal]]
figure = "power_mw"
max = 207.4

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The partition is E0's
[[macro]]
name = "mrt_subtree"
lef = "build/e0/mrt_subtree/pnr/mrt_subtree.lef"
gds = "build/e0/mrt_subtree/final.gds"
lib = { slow = "build/e0/mrt_subtree/pnr/mrt_subtree_SS.lib", typical = "build/e0/mrt_subtree/pnr/mrt_subtree_TT.lib", fast = "build/e0/mrt_subtree/pnr/mrt_subtree_FF.lib" }
report = "build/signoff/mrt_subtree-e0/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# Unused write data bits; bit 1 clears EMPTY_BITMAP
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

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.access_write", "u_csr_port.access_address", "u_csr_port.access_data"]
reason = "held in the register domain while the request is up, and read in the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.read_data"]
reason = "held in the core domain while the acknowledge is up, and read in the register domain only behind the synchronized acknowledge"

[routing]
top_supply_layer = "M9"
