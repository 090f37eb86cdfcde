# Bradawl-TRG top level, 1200 MHz grade, with the grade's dispatch and four clusters as hardened blocks

# The grade keeps the base revision's grid and bumps
include = ["signoff/trg_top_1200.limits.toml", "signoff/trg_top.bumps.toml"]
design = "designs/trg_top_1200.json"

[files]
synth = "build/grade_1200/trg_top/synth/synth.v"
def = "build/grade_1200/trg_top/final/trg_top.def"
gds = "build/grade_1200/trg_top/final/trg_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_top_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top.shift.sdc"]

# Hardened partitions
[[macro]]
name = "trg_dispatch"
lef = "build/grade_1200/trg_dispatch/abstract/trg_dispatch.lef"
gds = "build/grade_1200/trg_dispatch/final/trg_dispatch.gds"
report = "build/signoff/trg_dispatch_1200/report.json"
lib = { slow = "build/grade_1200/trg_dispatch/abstract/trg_dispatch.lib", typical = "build/grade_1200/trg_dispatch/abstract/trg_dispatch_typical.lib", fast = "build/grade_1200/trg_dispatch/abstract/trg_dispatch_fast.lib" }

[[macro]]
name = "trg_cluster"
lef = "build/grade_1200/trg_cluster/abstract/trg_cluster.lef"
gds = "build/grade_1200/trg_cluster/final/trg_cluster.gds"
report = "build/signoff/trg_cluster_1200/report.json"
lib = { slow = "build/grade_1200/trg_cluster/abstract/trg_cluster.lib", typical = "build/grade_1200/trg_cluster/abstract/trg_cluster_typical.lib", fast = "build/grade_1200/trg_cluster/abstract/trg_cluster_fast.lib" }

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

# Rule-entry sweep, one cluster a run. The design's bench already has the twelve runs that sign-off allows, and
# the sweep's 176,000 clk cycles of table writes would take it past its 40 s.
[[extra_bench]]
top = "trg_tb"
files = [
  "model/trg_model_pkg.sv",
  "tb/trg_feature_engine.sv",
  "tb/trg_order_encoder.sv",
  "tb/trg_ahb_master.sv",
  "tb/trg_tb.sv",
]
plusargs = ["+test=sweep +cluster=0", "+test=sweep +cluster=1", "+test=sweep +cluster=2", "+test=sweep +cluster=3"]
