include = "signoff/iqse_partition.limits.toml"
design = "designs/iqse_partition.json"
related_clocks = [["clk", "clk_adapt"]]

[files]
synth = "build/flow/iqse_partition/1_synth.v"
odb = "build/flow/iqse_partition/6_final.odb"
gds = "build/flow/iqse_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqse_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqse_partition.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]
