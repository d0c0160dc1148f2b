include = "signoff/iqse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/iqse/1_synth.v"
odb = "build/flow/iqse/6_final.odb"
gds = "build/flow/iqse/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqse.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "iqse_partition"
lef = "build/flow/iqse_partition/iqse_partition.lef"
gds = "build/flow/iqse_partition/6_final.gds"
lib = { slow = "build/flow/iqse_partition/iqse_partition_slow.lib", fast = "build/flow/iqse_partition/iqse_partition_fast.lib", typical = "build/flow/iqse_partition/iqse_partition_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"
