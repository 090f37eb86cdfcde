# Bradawl-TRG top level, late-change revision, made by ECO on the base's routed top

include = ["signoff/trg_top_eco.limits.toml", "signoff/trg_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/trg_top/synth/synth.v"
def = "build/trg_top_eco/final/trg_top.def"
gds = "build/trg_top_eco/final/trg_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top_eco.shift.sdc"]

# Hardened partitions, as in the base
[[macro]]
name = "trg_dispatch"
lef = "build/trg_dispatch/abstract/trg_dispatch.lef"
gds = "build/trg_dispatch/final/trg_dispatch.gds"
lib = { slow = "build/trg_dispatch/abstract/trg_dispatch.lib", typical = "build/trg_dispatch/abstract/trg_dispatch_typical.lib", fast = "build/trg_dispatch/abstract/trg_dispatch_fast.lib" }

[[macro]]
name = "trg_cluster"
lef = "build/trg_cluster/abstract/trg_cluster.lef"
gds = "build/trg_cluster/final/trg_cluster.gds"
lib = { slow = "build/trg_cluster/abstract/trg_cluster.lib", typical = "build/trg_cluster/abstract/trg_cluster_typical.lib", fast = "build/trg_cluster/abstract/trg_cluster_fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# Inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite BUSY (01) is served as IDLE (00), so only htrans[1] tells a transfer from none"

# Resets and the AHB-Lite handshake between hclk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "raw resets from outside pins, each into a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ahb_slave.request*"]
reason = "four-phase request, a level held until the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_control.acknowledge*"]
reason = "four-phase acknowledge, a level held until the synchronized request falls"

[[crossing]]
scheme = "synchroniser"
from = ["reset*"]
to = ["u_host.u_ahb_slave.u_core_reset_sync.stage1*"]
reason = "the core reset seen in hclk, which ends every core-domain transfer with ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_ahb_slave.command_*"]
reason = "command words held from the request's rise and loaded in clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_control.response_*"]
reason = "response held from the acknowledge's rise and loaded in hclk under the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The ECO's start: the base's routed top as the revision's first stage copied it
[frozen]
start = "build/trg_top_eco/start/trg_top.def"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["fire_*"]
reason = "the late change moves the fire link's pins to the north edge, with the cells between each pin and its register, and repairs data paths. The project's ECO check holds the placement instead."
