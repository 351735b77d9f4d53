include = "signoff/pcl_field_1200.limits.toml"
design = "designs/pcl_field_1200.json"

[files]
synth = "build/pcl_field_1200/synth/pcl_field.v"
def = "build/pcl_field_1200/final/pcl_field.def"
gds = "build/pcl_field_1200/final/pcl_field.gds"

[[mode]]
name = "func"
sdc = ["build/grade_1200/src/constraints/pcl_field.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["build/grade_1200/src/constraints/pcl_field.sdc"]
vars = { GRADE = "1200" }

# Boundary budgets of the partition, derived in the physical design document
[[timing.port]]
name = "field_*"
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = "match_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.02, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "part_id*"
modes = ["func"]
input_ns = [0.02, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.4165]
output_ns = [0.0, 0.4165]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.02, 0.4165]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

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

# Table writes from the ring into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_scheduler.acknowledge"]
reason = "four-phase request and acknowledge of a table write, each through its own two-flop pcl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_address", "u_ring_node.command_data", "u_ring_node.command_masked", "u_ring_node.command_memory"]
reason = "the held command is stable from one ring cycle before the request rises until the acknowledge is seen, and the write scheduler uses it only while the synchronized request is up"

# The grade keeps release 1.0's outline
[frozen]
start = "build/pcl_field/final/pcl_field.def"
keep = ["outline"]
reason = "the 1.2 GHz grade drops into the place of release 1.1, whose partition is release 1.0's, so the outline stays"

# The partition at its own ports, against the model's cases
[[extra_bench]]
top = "pcl_field_tb"
files = ["tb/pcl_field_tb.sv"]
inc = ["rtl", "tb"]
timescale = "1ns/1ps"
plusargs = [
    "+test=lookups +seed=1 +part_id=5",
    "+test=lookups +seed=2 +part_id=2",
    "+test=commands +seed=3 +part_id=0",
    "+test=errors +seed=4 +part_id=7",
    "+test=core_reset +seed=5 +part_id=1",
    "+test=ring_reset +seed=6 +part_id=6",
    "+test=both_resets +seed=7 +part_id=4",
    "+test=random_start +seed=8 +part_id=3 +verilator+rand+reset+2 +verilator+seed+1",
    "+test=random_start +seed=9 +part_id=6 +verilator+rand+reset+2 +verilator+seed+2",
    "+test=random_start +seed=10 +part_id=1 +verilator+rand+reset+2 +verilator+seed+3",
    "+test=traffic +seed=11 +part_id=3",
    "+test=traffic +seed=12 +part_id=7",
]
