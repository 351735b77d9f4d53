include = "signoff/pcl_field.limits.toml"
design = "designs/pcl_field.json"

[files]
synth = "build/pcl_field/synth/pcl_field.v"
def = "build/pcl_field/final/pcl_field.def"
gds = "build/pcl_field/final/pcl_field.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
