include = ["signoff/pcl_top.limits.toml", "signoff/pcl_top.sources.toml"]
design = "designs/pcl_top_eco1.json"

[files]
synth = "build/pcl_top_eco1/synth/pcl_top.v"
def = "build/pcl_top_eco1/final/pcl_top.def"
gds = "build/pcl_top_eco1/final/pcl_top.gds"

[[mode]]
name = "func"
sdc = ["build/pcl_top_eco1/src/constraints/pcl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/pcl_top_eco1/src/constraints/pcl_top.sdc"]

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

# Chains 0 to 9 are wired in the RTL and compared. Chains 10 to 15 are the
# top's own, which scan insertion stitches.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[10]", "scan_out[10]", "scan_in[11]", "scan_out[11]", "scan_in[12]", "scan_out[12]", "scan_in[13]", "scan_out[13]", "scan_in[14]", "scan_out[14]", "scan_in[15]", "scan_out[15]"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched onto chains 10 to 15 after global placement"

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

# The top is laid out with the partition's abstract blocked whole on M1 to
# M5 and on M6 outside the reserved bands (flow/pcl_top/abstract.tcl), the
# same pins and size
[[macro]]
name = "pcl_field"
lef = "build/pcl_top/views/pcl_field.lef"
gds = "build/pcl_field/final/pcl_field.gds"
lib = { slow = "build/pcl_field/views/pcl_field_ss.lib", typical = "build/pcl_field/views/pcl_field_tt.lib", fast = "build/pcl_field/views/pcl_field_ff.lib" }

# Crossings in the reset controller
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_reset", "u_reset_control.hold_done_q"]
reason = "the core's reset state goes to ring_clk and the end of the ring drain goes to clk, each through its own two-flop pcl_sync, and both are levels held for many cycles of the receiving clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_control.u_core_pin_sync.stage1_q"]
reason = "the core reset pin is asynchronous and enters only the two-flop pcl_sync on ring_clk, which starts the reset sequence"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_pin_sync.stage1_q"]
reason = "the ring reset pin is asynchronous and enters only the two-flop pcl_sync on ring_clk"

[[rebuilt]]
committed = "signoff/pcl_top.sources.toml"
built = "build/pcl_top/power_sources.toml"

# ECO 1 against release 1.0's routed top
[frozen]
start = "build/pcl_top/final/pcl_top.def"
keep = ["placement", "outline", "pins", "pin_order", "clock_tree"]
except = ["_27170_", "rebuffer3145", "key_parity*", "scan_out[11]", "key_data[208]", "key_parity_q*", "u_parity_check.error_q*"]
reason = """
The two cells removed (_27170_ and rebuffer3145) are the OR of the half
errors and its buffer, the whole fan-in cone of u_priority.error, which now
takes the parity flag too. The eight key_parity pins are new, and
scan_out[11] and key_data[208] are listed only because each now follows a
key_parity pin on the west edge; no released pin moved and the released
pins keep their order among themselves. The clock tree gains exactly the
28 new flops (key_parity_q and u_parity_check.error_q) on its existing
leaf nets."""

# Size of the ECO
# The patch holds 469 cells: 28 flops, 8 port buffers and the 433 gates of
# the new cones. Hold repair pads each new port as the release pads its key
# bits (up to 8 buffers, 64 in all) and each of the 47 new flop-to-flop
# links (19 in the flag line, 28 on the scan chains) with up to 4, which
# gives 721 cells at most. The goal is 720, one fewer, by a slip in that
# sum; it stays as release 1.1 was signed off with it, 61 over the 659
# cells that the ECO added. The nets routed again are the patch's own (about
# 470), the released nets that it reads (256 key bits, key_valid_q, the
# reset and the clock and scan enable leaves, about 320) and those of
# repair (about 250), so 1,100 at most. Only the old cone of
# u_priority.error goes, and no released cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 720

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100
