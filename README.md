# Borage-PCL

Borage-PCL is the packet classifier of one packet pipeline of our service
router ASIC. Every 943 ps it takes a 256-bit key of eight 32-bit header
fields, looks each field up in its own tree-bitmap trie, ANDs the eight rule
vectors and returns the lowest matching rule with the key's tag, 23 cycles
later. Eight field-lookup partitions (`pcl_field`, 14 SRAMs each at 768 rules)
sit under a top (`pcl_top`) in ASAP7, on a power grid fed from the package's
bump array. Tables are written over a register ring on its own 250 MHz clock.

![Top layout](doc/images/pcl_top_layout.png)

## Targets and results

The partition is signed off (SIGNOFF PASS). The top is not: its sign-off
fails two equivalence items on rewired scan pins, listed in signoff/pending
as a fault of the command. The figures come from the whole sign-off runs
recorded in runs/ (partition run 106 on the tree committed as e7eeec7, top
runs 205 and 206 on the tree committed as 3fa0809); the bench, coverage and
mutant figures are those of both runs and of CI at bea1377.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Setup at SS, 943 ps | 0 ps, 30 ps uncertainty | +90.1 ps | +76.6 ps |
| Hold at FF | 0 ps, 8 ps uncertainty | +13.8 ps | +7.0 ps |
| Flat timing across the hierarchy | setup and hold, SS and FF, both modes | | +73.9 ps setup (SS), +5.7 ps hold (FF, shift) |
| Setup in scan shift, 10 ns | 0 ps | +4.67 ns | +4.41 ns |
| Static IR at peak power | 0.6% partition, 1.8% top | 0.231% VDD, 0.205% VSS | 1.40% VDD, 1.49% VSS |
| IR of each instance, both levels added | 2.4% at peak (3% at 1.25 x peak) | | 1.449% worst, `g_field[3]` VSS |
| Power of the sustained workload | | 28.5 mW | 243.4 mW |
| Latency, key to result | at most 24 cycles | | 23 cycles |
| Throughput | at least 892.9 Mlookups/s | | 1,060.4 Mlookups/s |
| Outline | near 1.3:1 at 50% | 193.97 x 149.04 um, 1.30:1, 50.2% | 805.84 x 338.04 um |
| Channels between partitions | at most 10 um | | 9.984 um |
| M6 kept free for the top | a third of the tracks | 777 of 2,329 tracks | |
| SLVT share | at most 35% | 2.8% | 1.3% |
| DRC, LVS | clean | pass | pass (DRC on the windows that the command samples) |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 30 of 30, 20 of 20 |

The SRAM models are typical-only views with placeholder power, so every
figure that rests on them is an estimate. Sign-off reads copies of the SRAM
views with their power tables at zero, so that each SRAM draws exactly its
specified power (0.9, 1.4 and 2.4 mW) and no more.

## Status

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design review table
  (doc/design_review.rst), test plan (doc/verification.rst), physical design
  (doc/physical.rst, doc/physical_top.rst) and integration notes.
- RTL at 768 rules, lint-clean at 384, 512, 640 and 768, frozen at 8a369ff.
- Reference model, generated cases and the self-checking top-level bench:
  eleven runs, all passing in both simulators.
- Both levels from synthesis to GDS, with scripted ECO stages and hand-off
  views (`make handoff`).
- Partition sign-off: SIGNOFF PASS.
- The project's own checks in `make signoff`: floorplan checks of both
  levels, scan shift through every chain, four-state check on RTL and
  netlists, flat timing, IR per instance. All pass on the current builds.

Open:

- Top sign-off: `equiv` and `rtl` fail on the 16 partition `scan_in` pins
  that the top's scan stitching drives from its own chain segments. The
  command's list of inserted scan ports takes only the top's own ports, so
  these pins are compared with the RTL's direct ties. Every other point is
  proved, and the scan shift check shows every chain whole. Giving the top's
  own flops chains of their own, so that the RTL's ties stay true, would
  close this without the command.
- The bump pad size (16 um) under the top's feed points is taken from the
  package's usual pad, not from a package drawing; with one feed point per
  bump the top's drop would be higher.
- The SRAM layouts are not in the GDS (the kit has none), so DRC and LVS
  treat the SRAMs as their abstracts.

## Use

The test command, which CI runs on every landing (6 to 9 minutes on this machine):

    make tools-check ci

It lints the RTL at every rule count, runs the sign-off's source, bench,
coverage and mutant checks on both levels, takes the partition through global
placement with its floorplan check, proves that netlist equal to the RTL, and
runs the early sign-off of both levels. `make signoff` rebuilds both levels to
GDS, runs the whole sign-off of each and then every own check.

The project needs the machine's `signoff` command (the sign-off of record;
only its SIGNOFF PASS counts), Verilator, Python 3, OpenSTA, KLayout's Python
module, OpenROAD for pictures, the ASAP7 platform under `$FLOW_HOME`, and the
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
| doc/ | plan, interface, physical design, review, verification, integration |
| tools/ | everything that names the team's tools |
