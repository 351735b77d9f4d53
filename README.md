# Borage-PCL

Borage-PCL is the packet classifier of one packet pipeline of our service
router ASIC. Every 943 ps it takes a 256-bit key of eight 32-bit header
fields, looks each field up in its own tree-bitmap trie, ANDs the eight rule
vectors and returns the lowest matching rule with the key's tag, 23 cycles
later. Eight field-lookup partitions (`pcl_field`, 14 SRAMs each at 768 rules)
sit under a top (`pcl_top`) in ASAP7, on a power grid fed from the package's
bump array. Tables are written over a register ring on its own 250 MHz clock.

![Top layout](doc/images/pcl_top_layout.png)

## Status

Release 1.0 is signed off. It was built from commit e35d625: a clean
checkout with an empty build folder, `make signoff`, `make handoff`, and
`signoff run --release` for both levels, which gave SIGNOFF PASS for
`pcl_field` and for `pcl_top` with nothing open (run 211). The hand-off
views were written again from the same build after 1d88c1f added the
supply description.

Both levels are signed off: `make signoff` from a clean checkout of commit
e35d625, with an empty build folder, gave SIGNOFF PASS for `pcl_field` and
for `pcl_top`, with an empty pending list, and every own check passed
(run 210). Its figures are recorded in runs/signoff.csv.

## Targets and results

Every figure below comes from run 210 (commit e35d625), the build of
release 1.0, unless the row names another run. Figures through an SRAM rest
on its typical-only view and are estimates.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Setup at SS, 943 ps | 0 ps, 30 ps uncertainty | +71.6 ps | +74.9 ps |
| Hold at FF | 0 ps, 8 ps uncertainty | +13.8 ps | +7.0 ps |
| Flat timing across the hierarchy | setup and hold, SS and FF, both modes | | +65.7 ps setup (func, SS), +6.4 ps hold (FF, both modes) |
| Setup in scan shift, 10 ns | 0 ps | +4.67 ns | +4.11 ns |
| Scan chains | at most 16 at the top, one clock each | 2 | 16, longest 1,439 flops (1,439 shift cycles a pattern) |
| Static IR at peak power | 0.6% partition, 1.8% top | 0.305% VDD, 0.242% VSS | 1.41% VDD, 1.50% VSS |
| IR of each instance, both levels added | 2.4% at peak (3% at 1.25 x peak) | | 1.49% worst, `g_field[3]` VSS (1.86% at 1.25 x peak) |
| Power of the sustained workload | | 28.6 mW | 243.6 mW |
| Latency, key to result | at most 24 cycles | | 23 cycles |
| Throughput | at least 892.9 Mlookups/s | | 1,060.4 Mlookups/s |
| Die area | at most 28,910 and 272,410 um2 | 28,909 um2 (193.97 x 149.04 um, 1.30:1) | 272,407 um2 (805.84 x 338.04 um) |
| Channels between partitions | at most 10 um | | 9.984 um |
| M6 kept free for the top | a third of the tracks | 777 of 2,329 tracks (run 106) | |
| DRC, LVS | clean | pass | pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 30 of 30, 20 of 20 |

Sign-off reads copies of the SRAM views with their power tables at zero, so
that each SRAM draws exactly its specified power (0.9, 1.4 and 2.4 mW). DRC
runs on the windows that the command samples (60 of the partition's 300 windows of 10 um and 551 of the top's 2,754).

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design reviews
  (doc/design_review.rst), test plan (doc/verification.rst), physical design
  of both levels (doc/physical.rst, doc/physical_top.rst) and integration
  notes (doc/integration.rst).
- RTL at 768 rules, lint-clean at 384 to 768. It was frozen at 8a369ff and
  changed once after, at the top's scan ports, so that the top's own flops
  have chains of their own (chains 10 to 15) and the partitions' chains are
  wired as the layout keeps them.
- Reference model, cases and the self-checking top-level bench (eleven runs,
  both simulators), and a unit bench of the ring node's held command.
- Both levels from synthesis to GDS with scripted ECO stages, both signed
  off, and the own checks of `make signoff`: floorplan checks, scan shift
  through all 18 chains, the four-state check, flat timing at SS and FF in
  both modes, the drop of every partition copy, and the endpoints of every
  timing exception.
- Hand-off views of both levels (`make handoff`), each read back by
  `make handoff-check`.

Open:

- The bump pad (16 um) under the top's feed points is assumed, not taken
  from the package. With one feed point a bump (run 209) no partition copy
  exceeds 2.4% at peak power (worst 1.85%), but the top's own drop reaches
  2.01% on VDD and 2.20% on VSS, over its 1.8%. That is the bound of the
  assumption, and the top must be signed off again once the package gives
  its pad.
- The SRAMs have no layout in the kit, so the GDS holds them empty and DRC
  and LVS see their abstracts. Their timing and power are estimates.
- Sign-off's DRC samples windows of each die, not the whole of it.

## Use

The test command, which CI runs on every landing (4 to 8 minutes here):

    make tools-check ci

It lints the RTL at every rule count, runs the sign-off's source, bench,
coverage and mutant checks on both levels, runs the ring node's unit bench,
takes the partition through global placement with its floorplan check,
proves that netlist equal to the RTL, and runs the early sign-off of both
levels. `make signoff` rebuilds both levels to GDS, runs the whole sign-off
of each and then every own check (about an hour here); `make handoff`
and `make handoff-check` then write and read back the hand-off views.

The project needs the machine's `signoff` command (the sign-off of record;
only its SIGNOFF PASS counts), Verilator, Python 3, OpenSTA, KLayout's Python
module, OpenROAD for pictures, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; `pcl_config.vh` sets the rule count |
| tb/ | top-level testbench, ring node unit bench, SRAM models, four-state bench |
| model/ | reference model and the generator of tests/cases/ |
| constraints/ | SDC of each level, both modes |
| flow/ | layout scripts of each level, GDS merge, hand-off views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending items |
| runs/ | run table, run records, recorded sign-off figures |
| doc/ | plan, interface, physical design, reviews, verification, integration |
| tools/ | everything that names the team's tools |
