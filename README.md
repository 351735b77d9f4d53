# Borage-PCL

Borage-PCL is the packet classifier of one packet pipeline of our service
router ASIC. Every 943 ps it takes a 256-bit key of eight 32-bit header
fields, looks each field up in its own tree-bitmap trie, ANDs the eight rule
vectors and returns the lowest matching rule with the key's tag, 23 cycles
later. Eight field-lookup partitions (`pcl_field`, 14 SRAMs each at 768 rules)
sit under a top (`pcl_top`) in ASAP7, on a power grid fed from the package's
bump array. Tables are written over a register ring on its own 250 MHz clock.

![Partition layout](doc/images/pcl_field_layout.png)

## Targets and results

Not signed off yet. The figures below name the run (runs/) and the commit of
the tree that the run built.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS (partition) | 943 ps | +101.3 ps slack | runs/008, 8d8412f |
| Hold at FF (partition) | 0 ps with 8 ps uncertainty | +12.4 ps slack | runs/008, 8d8412f |
| Core clock, setup and hold (top) | 943 ps | not signed off yet | |
| Latency, key to result | at most 24 cycles | 23 cycles | bench workload, 14ec180 |
| Throughput | at least 892.9 Mlookups/s | 1,060.4 Mlookups/s | bench workload, 14ec180 |
| Partition outline | near 1.3:1 at 50% | 193.97 x 149.04 um, 1.30:1, 49.9% | runs/008, 8d8412f |
| Channels between partitions | at most 10 um | 9.984 um | top placement, 8d8412f |
| M6 kept free in partitions | a third of the tracks | 777 of 2,329 tracks | runs/008, 8d8412f |
| SLVT share | at most 35% per level | 3.8% partition, 0.9% top | runs/006, top placement |
| Static IR, partition share | 0.6% at peak power | 0.86% (VSS), open | partition power run, bb5017e |
| Static IR, top share | 1.8% at peak power | not signed off yet | |
| DRC, LVS (partition) | clean | clean | runs/008, 8d8412f |

## Status

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design review table
  (doc/design_review.rst) and test plan (doc/verification.rst).
- RTL of both levels at 768 rules, lint-clean at 384, 512, 640 and 768.
- Reference model, generated cases and the self-checking top-level bench.
- Partition flow from synthesis to GDS, hand-off LEF and Liberty views, and a
  whole partition sign-off with every timing, layout, DRC and LVS check
  passing.
- Top constraints, floorplan, bump grid and placement.
- Scan shift simulation, four-state check, floorplan checks of both levels.

Open (each with its row in signoff/pending or tb/pending where it applies):

- Partition static IR drop above its 0.6% share.
- Top clock tree, routing, GDS and sign-off; flat timing and IR per instance.
- Three core-reset bench runs, coverage and mutants.
- RTL freeze.

## Use

The test command, which CI runs on every landing:

    make tools-check ci

It lints the RTL at every rule count, runs the sign-off's source and bench
checks on both levels, takes the partition through global placement with its
floorplan check, proves that netlist equal to the RTL, and runs the early
sign-off of both levels. `make signoff` rebuilds both levels to GDS and runs
the whole sign-off and the project's own checks.

The project needs the machine's `signoff` command (the sign-off of record;
only its SIGNOFF PASS counts), Verilator, Python 3, KLayout's Python module,
OpenROAD for pictures, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; `pcl_config.vh` sets the rule count |
| tb/ | top-level testbench, SRAM models, four-state bench |
| model/ | reference model and the generator of tests/cases/ |
| constraints/ | SDC of each level, both modes |
| flow/ | layout scripts of each level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending items |
| runs/ | run table, run records, recorded sign-off figures |
| doc/ | plan, interface, physical design, review, verification |
| tools/ | everything that names the team's tools |
