include = ["signoff/pcl_top.limits.toml", "signoff/pcl_top.sources.toml"]
design = "design.json"

[files]
synth = "build/pcl_top/synth/pcl_top.v"
def = "build/pcl_top/final/pcl_top.def"
gds = "build/pcl_top/final/pcl_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcl_top.sdc"]

# Scan ports: a tenth of the period in functional mode, where they are held,
# and half the shift period in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SRAM power
# The SRAMs are read through copies of the kit's views whose power tables
# are zero, so that each draws exactly the figure that the limits add to it.
[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/sram_views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/sram_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/sram_views/fakeram_256x128.lib" }

[[macro]]
name = "pcl_field"
lef = "build/pcl_field/views/pcl_field.lef"
gds = "build/pcl_field/final/pcl_field.gds"
lib = { slow = "build/pcl_field/views/pcl_field_ss.lib", typical = "build/pcl_field/views/pcl_field_tt.lib", fast = "build/pcl_field/views/pcl_field_ff.lib" }

[[rebuilt]]
committed = "signoff/pcl_top.sources.toml"
built = "build/pcl_top/power_sources.toml"
