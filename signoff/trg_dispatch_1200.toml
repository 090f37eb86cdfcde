# Dispatch partition, 1200 MHz grade

include = "signoff/trg_dispatch_1200.limits.toml"
design = "designs/trg_dispatch_1200.json"

[files]
synth = "build/grade_1200/trg_dispatch/synth/synth.v"
def = "build/grade_1200/trg_dispatch/final/trg_dispatch.def"
gds = "build/grade_1200/trg_dispatch/final/trg_dispatch.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_dispatch_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_dispatch.shift.sdc"]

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
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The cluster's tree SRAM, simulated where the top's bench instantiates the clusters
[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The dispatch at its own ports: table commands whose fields are valid only with table_valid
[[extra_bench]]
top = "trg_dispatch_tb"
files = ["tb/trg_dispatch_tb.sv"]
