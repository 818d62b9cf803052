include = "signoff/opu_cluster.limits.toml"
design = "designs/opu_cluster.json"
patience = 8

[files]
synth = "build/opu_cluster/1_synth.v"
odb = "build/opu_cluster/final.odb"
gds = "build/opu_cluster/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "opu_part"
lef = "build/opu_part/abstract/opu_part.lef"
gds = "build/opu_part/final.gds"
lib = { slow = "build/opu_part/abstract/opu_part_slow.lib", typical = "build/opu_part/abstract/opu_part_typical.lib", fast = "build/opu_part/abstract/opu_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/opu_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opu_cluster.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/opu_cluster.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/opu_cluster.sdc"]

# every port: the fabric's budgets and the plan's driver and load; the locked fabric entry binds first in
# its modes, and the TAP ports and shift mode fall to this one
[[timing.port]]
name = "*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the test access port is asynchronous to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.*"]
reason = "the memory test run bit crosses from tck into clk through a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the ports and ties scan_out low"
