include = "signoff/painter_psa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/painter_psa/base/1_2_yosys.v"
odb = "build/flow/results/asap7/painter_psa/base/6_final.odb"
gds = "build/flow/results/asap7/painter_psa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"
