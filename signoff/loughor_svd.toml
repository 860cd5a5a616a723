include = "signoff/loughor_svd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/orfs/results/asap7/loughor_svd/base/1_2_yosys.v"
odb = "build/flow/orfs/results/asap7/loughor_svd/base/6_final.odb"
gds = "build/flow/orfs/results/asap7/loughor_svd/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "svd_partition"
lef = "build/flow/orfs/results/asap7/svd_partition/base/svd_partition.lef"
gds = "build/flow/orfs/results/asap7/svd_partition/base/6_final.gds"
lib = { slow = "build/flow/orfs/results/asap7/svd_partition/base/svd_partition_slow.lib", typical = "build/flow/orfs/results/asap7/svd_partition/base/svd_partition_typ.lib", fast = "build/flow/orfs/results/asap7/svd_partition/base/svd_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/loughor_svd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/loughor_svd/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
