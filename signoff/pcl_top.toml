include = "signoff/pcl_top.limits.toml"
design = "design.json"

[files]
synth = "build/pcl_top/synth/pcl_top.v"
def = "build/pcl_top/final/pcl_top.def"
gds = "build/pcl_top/final/pcl_top.gds"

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
