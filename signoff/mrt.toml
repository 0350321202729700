# Sign-off of the top level
include = "signoff/mrt.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/mrt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrt.shift.sdc"]

[files]
synth = "build/mrt/synth/synth.v"
def = "build/mrt/pnr/8_finish.def"
gds = "build/mrt/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "mrt_subtree"
lef = "build/mrt_subtree/pnr/mrt_subtree.lef"
gds = "build/mrt_subtree/final.gds"
lib = { slow = "build/mrt_subtree/pnr/mrt_subtree_SS.lib", typical = "build/mrt_subtree/pnr/mrt_subtree_TT.lib", fast = "build/mrt_subtree/pnr/mrt_subtree_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# Unused write data bits
[[allow]]
what = "unread_input"
names = ["csr_wdata[1]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]",
         "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]",
         "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]"]
reason = "bits 1 to 15 of every register are read-only or read zero, so writes ignore them"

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
