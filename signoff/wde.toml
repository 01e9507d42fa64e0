include = "signoff/wde.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wde/synth.v"
odb = "build/wde/final.odb"
gds = "build/wde/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wde_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location after global placement"
