# Release 1.2: release 1.1's top with a new supply grid, a metal-only ECO
# (flow/pcl_top_eco2). Function, constraints and limits are release 1.1's:
# the RTL is ECO 1's (designs/pcl_top_eco1.json) and the synthesized
# netlist release 1.1's. Sign-off of record feeds each bump at one point,
# the case that does not rest on the assumed pad; the pad case is an own
# check of make signoff.
include = ["signoff/pcl_top.limits.toml", "signoff/pcl_top_eco2.sources.toml"]
design = "designs/pcl_top_eco1.json"

[files]
synth = "build/pcl_top_eco1/synth/pcl_top.v"
def = "build/pcl_top_eco2/final/pcl_top.def"
gds = "build/pcl_top_eco2/final/pcl_top.gds"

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
committed = "signoff/pcl_top_eco2.sources.toml"
built = "build/pcl_top_eco2/power_sources.toml"

# ECO 2 against release 1.1's routed top
[frozen]
start = "build/pcl_top_eco1/final/pcl_top.def"
keep = ["base_layers", "netlist", "clock_tree", "outline", "pins", "pin_order"]
reason = """
A metal-only change: the supply grid is drawn again with wider and more M8
and M9 straps, M7 drops with via stacks to the rails go into the spine's
west end, and the data nets that a drop met are routed again. Every cell
keeps its master, place and orientation, fill included, the netlist and
clock tree are release 1.1's, and no pin moves."""

# Size of the ECO
# No cell may be added, removed, resized or moved. The nets routed again
# are those that the splice counts (build/pcl_top_eco2/splice/splice.txt):
# the 45 data nets whose wires come within a layer's spacing of a drop's
# strap or stack (flow/pcl_top_eco2/grid.tcl), and the 12 held data nets
# that the router found in a violation with a stack in its first round and
# routed too (flow/pcl_top_eco2/reroute.tcl), 57 in all. Sign-off counts
# the two supply nets as well, whose wiring is the new grid: 59. Clock nets
# are never among them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 59

# Hold and clock arrival
# No cell may mend hold, so the ECO keeps its own margin of 2 ps at FF in
# both modes (release 1.1 signed off with +4.9 ps). The clock wiring is
# release 1.1's, but the wider M8 and M9 above the M7 clock trunks add
# capacitance to them: the mean arrival of each clock may move by 3 ps at
# most from release 1.1's (0.3471 and 0.3052 ns at FF, 0.5599 and 0.4863 ns
# at SS, runs 213 and 306), against the 1 to 2.5 ps that the layout flow's
# own timing shows.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.002

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.002

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.3441
max = 0.3501

[[goal]]
figure = "clock_arrival_ring_clk_func_FF_ns"
min = 0.3022
max = 0.3082

[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.5569
max = 0.5629

[[goal]]
figure = "clock_arrival_ring_clk_func_SS_ns"
min = 0.4833
max = 0.4893
