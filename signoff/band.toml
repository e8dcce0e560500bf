include = "signoff/band.limits.toml"
name = "band-$variant"
design = "$design"

[vars]
variant = "base"
design = "designs/band.json"

[files]
synth = "build/band-$variant/1_synth.v"
odb = "build/band-$variant/6_final.odb"
gds = "build/band-$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/band_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan and global placement"

[power]
mode = "func"
workload = "test=workload"
