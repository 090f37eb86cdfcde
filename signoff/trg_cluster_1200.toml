# Cluster partition, placed four times at the top, 1200 MHz grade

include = "signoff/trg_cluster_1200.limits.toml"
design = "designs/trg_cluster_1200.json"

[files]
synth = "build/grade_1200/trg_cluster/synth/synth.v"
def = "build/grade_1200/trg_cluster/final/trg_cluster.def"
gds = "build/grade_1200/trg_cluster/final/trg_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_cluster_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_cluster.shift.sdc"]

# Port budgets of a partition at the grade, derived from the top's in doc/constraints.rst
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5625]
output_ns = [0.0, 0.5625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Memories
# The dispatch's head SRAM, simulated where the top's bench instantiates the dispatch
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The cluster at its own ports: threshold beats with a word between them, and idle after every record
[[extra_bench]]
top = "trg_cluster_tb"
files = ["model/trg_model_pkg.sv", "tb/trg_cluster_tb.sv"]

# The rule-entry sweep of the top's bench, which reaches every entry of the four clusters
[[extra_bench]]
top = "trg_tb"
files = [
  "rtl/trg_ahb_slave.sv",
  "rtl/trg_control.sv",
  "rtl/trg_core_reset.sv",
  "rtl/trg_dispatch.sv",
  "rtl/trg_dispatch_command.sv",
  "rtl/trg_dispatch_issue.sv",
  "rtl/trg_event_port.sv",
  "rtl/trg_fabric_reset.sv",
  "rtl/trg_fire_port.sv",
  "rtl/trg_host.sv",
  "rtl/trg_ingress.sv",
  "rtl/trg_merge.sv",
  "rtl/trg_merge_queue.sv",
  "rtl/trg_sram_256x64.sv",
  "rtl/trg_sync.sv",
  "rtl/trg_top.sv",
  "rtl/trg_walker.sv",
  "model/trg_model_pkg.sv",
  "tb/trg_feature_engine.sv",
  "tb/trg_order_encoder.sv",
  "tb/trg_ahb_master.sv",
  "tb/trg_tb.sv",
]
plusargs = ["+test=sweep +cluster=0", "+test=sweep +cluster=1", "+test=sweep +cluster=2", "+test=sweep +cluster=3"]
