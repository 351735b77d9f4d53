# Borage-PCL

Borage-PCL is the packet classifier of one packet pipeline of our service
router ASIC. Every cycle it takes a 256-bit key of eight 32-bit header
fields, looks each field up in its own tree-bitmap trie, ANDs the eight rule
vectors and returns the lowest matching rule with the key's tag, 23 cycles
later. Each field carries a parity bit, and a key with a bad field returns
an error. Eight field-lookup partitions (`pcl_field`, 14 SRAMs each at 768
rules) sit under a top (`pcl_top`) in ASAP7, on a power grid fed from the
package's bump array. Tables are written over a register ring on its own
250 MHz clock. Releases 1.0, 1.1 and 1.2 run at 1.06 GHz (943 ps), and
release 2.0 at 1.2 GHz (833 ps) for the router's 800 Gb/s pipelines.

The current releases are 1.2 for the 600 Gb/s pipelines (1.06 GHz) and 2.0
for the 800 Gb/s pipelines (1.2 GHz).

![Top layout of release 1.2](doc/images/pcl_top_eco2_layout.png)

## Status

Release 1.2 is release 1.1 with a new supply grid, made as a metal-only ECO
on release 1.1's routed top, so that the top meets its 1.8% static drop
with one feed point a bump as well as at the 16 um bump pad that was
assumed: 1.31% and 1.39% with one feed point, 0.98% and 1.09% at the pad.
Every cell, its place and fill, the netlist, the clock tree and its wiring,
the outline and the signal pins are release 1.1's; M8 and M9 are wider and
more, as in release 2.0, four M7 drops with via stacks to the rails serve
the spine's west end, where release 1.1's drop map is worst, and the 57
data nets that a drop met or came near were routed again in a session that
held every other net, all clock nets among them
(doc/physical_top.rst, flow/pcl_top_eco2). Its sign-off of record,
`signoff/pcl_top_eco2.toml`, feeds each bump at one point; the pad case is
an own check.

Release 2.0, the 1.2 GHz grade, is signed off (run 306, commit 4d81220):
release 1.1's design laid out afresh at 833 ps, in release 1.1's place.

Run 311 is the release: a clean clone of commit 1804f9b beside the
project, with an empty build folder, `make signoff SIGNOFF_FLAGS=--record`,
which built releases 2.0, 1.0, 1.1 and 1.2 and gave SIGNOFF PASS for all
six configurations with `lock` passing in each, every own check passing
and the released files of 1.0, 1.1 and 2.0 equal byte for byte (15 of
15). It took 188 minutes beside other work on the machine. Release 1.2's
figures there equal those of its working build (run 310) to the last
digit. On that build `signoff run signoff/pcl_top_eco2.toml --release`
gave SIGNOFF PASS with nothing open, and the hand-off of all four releases
was written (`make handoff`'s four parts) and read back whole (`make
handoff-check`), with release 1.2's signal pins (414 of 414) and netlist
(140,057 instances) equal to release 1.1's. `signoff/pending` is empty.

Releases 1.0 (commit e35d625, runs 210 and 211) and 1.1 (commit e2b9ff7,
run 213) are signed off and unchanged; release 1.2 takes release 1.1's
place for the 600 Gb/s pipelines.

Since then the partition is also tested at its own ports, and the key
parity check at its own (run 312, commit b9a36c3), with no change to the
RTL, the layouts or any release. On the working build, whose released
files equal the hashes (15 of 15), `signoff run signoff/pcl_field.toml`
and `signoff run signoff/pcl_field_1200.toml` gave SIGNOFF PASS with the
partition bench counted and `lock` passing, and every recorded figure as
before. The top-level sign-offs were not run again, since nothing that
they read changed.

Since then each release's hand-off constraints state its `clk` period
(943 ps for releases 1.x, 833 ps for release 2.0) in place of the flow's
`GRADE` variable, and the read-back of every hand-off runs without `GRADE`
and checks each SDC's period read so and with `GRADE` at either grade (run
313). `make signoff` on a clean clone of commit 62329b5, beside the
project and with an empty build folder, gave SIGNOFF PASS for all six
configurations with `lock` passing, every recorded figure equal to its
record and the released files equal to their hashes (15 of 15), in 156
minutes. On that build the hand-off of every release was written again
and read back whole at commit df95500 (`make handoff`, `make
handoff-check`): of its 277 files only the SDC files and READMEs differ
from the hand-off written before, so every layout, netlist, parasitics
file and sign-off figure of every release stands. The same read-back fails
on the hand-off written before (release 2.0 gives 943 ps without `GRADE`,
releases 1.x 833 ps with `GRADE=1200`). The interface now also states the
minimum high time of `rst_n`, short core resets in operation, the power-up
order, `ring_out` at power-up, the first ring words after a ring reset,
commands sent inside the busy window, leaving a scan test and when the
write scheduler sees a request (documents only; the RTL is as released).
They also say that after a reset shorter than the minimum the high time
of `rst_n` counts from 64 ns after its fall, and what a shorter high time
does to ring commands (documents only).

## Targets and results

Release 1.0's figures come from run 210 (commit e35d625), release 1.1's
from run 212, which run 213 (commit e2b9ff7) repeated figure for figure,
release 2.0's from run 306 (commit 4d81220) and release 1.2's from run 311
(commit 1804f9b), unless the row names another run. Figures through an
SRAM rest on its typical-only view and are estimates.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 2.0 |
|---|---|---|---|---|---|
| Clock `clk` | 943 ps (1.x), 833 ps (2.0) | 943 ps | 943 ps | 943 ps | 833 ps |
| Setup at SS, partition | 0 ps, 30 ps uncertainty | +71.6 ps | release 1.0's | release 1.0's | +62.6 ps |
| Setup at SS, top | 0 ps, 30 ps uncertainty | +74.9 ps | +75.3 ps | +75.8 ps | +47.3 ps |
| Hold at FF, partition | 0 ps, 8 ps uncertainty | +13.8 ps | release 1.0's | release 1.0's | +12.7 ps |
| Hold at FF, top | 0 ps (2 ps for 1.2) | +7.0 ps | +4.9 ps | +3.7 ps | +8.5 ps |
| Flat timing, setup at SS and hold at FF, both modes | 0 ps (2 ps hold for 1.2) | +65.7 ps, +6.4 ps | +65.7 ps, +5.7 ps | +65.7 ps, +5.5 ps | +46.7 ps, +6.7 ps |
| Worst hold, `key_parity` at FF, layout flow (run 310) | | | +7.3 ps | +6.7 ps | |
| Setup in scan shift, 10 ns, top | 0 ps | +4.11 ns | +4.11 ns | +4.11 ns | +4.14 ns |
| Scan chains | at most 16, 1,439 flops each | 16, longest 1,439 | 16, longest 1,439 | release 1.1's | 16, longest 1,439 |
| SLVT share of the final netlist, partition and top | at most 35% | 1.9%, 5.6% | 5.5% (top) | release 1.1's | 4.6%, 6.2% |
| Static IR at peak power, partition | 0.6% | 0.305% VDD, 0.242% VSS | release 1.0's | release 1.0's | 0.347%, 0.364% |
| Static IR at the top, 16 um pad | 1.8% | 1.41% VDD, 1.50% VSS | 1.51%, 1.58% | 0.98%, 1.09% | 0.88%, 1.23% |
| Static IR at the top, one feed point a bump | 1.8% | 1.67%, 1.96% (run 308) | 1.78%, 2.05% (runs 302, 308) | 1.31%, 1.39% | 1.43%, 1.58% |
| IR of the worst copy, both levels added, at the pad | 2.4% at peak, 3% at 1.25 x peak | 1.45% (1.81%) | 1.49% (1.86%) | 1.33% (1.66%), `g_field[7]` VSS | |
| IR of the worst copy, one feed point a bump | 2.4% at peak, 3% at 1.25 x peak | 1.89% (2.36%, run 308) | 1.89% (2.36%, run 308) | 1.64% (2.05%), `g_field[7]` VSS | 1.95% (2.43%) |
| Power of the sustained workload, partition and top | | 28.6 mW, 243.6 mW | 244.0 mW (top) | 244.0 mW (top) | 32.4 mW, 277.1 mW |
| Latency, key to result | at most 24 cycles | 23 cycles | 23 cycles | 23 cycles | 23 cycles |
| Throughput | at least 892.9 (1.x), 1,190.5 (2.0) Mlookups/s | 1,060.4 | 1,060.4 | 1,060.4 | 1,200.5 |
| Wire length, top | | 817,162 um | 825,993 um | 825,997 um | 834,070 um |
| Die area | at most 272,410 um2 (top) | 272,407 um2 | unchanged | unchanged | unchanged |
| Top pins | release 1.1's for 1.2 and 2.0 | 406 | 414 (8 new) | release 1.1's, 0 changes | release 1.1's, 0 changes |
| DRC, LVS | clean | pass | pass | pass | pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, partition and top | 26 of 30, 14 of 20 in control | 30/30 20/20 (run 312), 30/30 20/20 | release 1.0's partition, 30/30 20/20 | release 1.0's partition, 30/30 20/20 | 30/30 20/20 (run 312), 30/30 20/20 |
| ECO size | 1.1: 720 added, 2 removed, 1,100 nets; 1.2: 0 cells, 59 nets | | 659, 2, 0, 0, 1,082 nets | 0, 0, 0, 0, 57 (59 with the supply nets) nets | |

Sign-off reads copies of the SRAM views with their power tables at zero, so
that each SRAM draws exactly its specified power (0.9, 1.4 and 2.4 mW, and
1.019, 1.585 and 2.717 mW in release 2.0, where a read costs the same energy
at the faster clock). DRC runs on the windows that the command samples (60
of the partition's 300 windows of 10 um and 551 of the top's 2,754).
Release 1.2's hold margin of 2 ps and the bound of 3 ps on each clock's
mean arrival are its own goals (doc/design_review.rst, L2 and L4).

## Closed and open

Closed:

- Specification (doc/plan.rst, with the 1.2 GHz grade's section,
  doc/interface.rst), design reviews (doc/design_review.rst: ECO 1's E1 to
  E4, the grade's G1 to G4 and H1 to H6, the grid ECO's K1 to K3 and its
  independent review L1 to L8, and M1 to M14, the corrections of the
  partition's specification and benches that the partition bench and an
  independent review showed), test plan
  (doc/verification.rst), physical design of both levels (doc/physical.rst,
  doc/physical_top.rst, with ECO 1's stage, the grade and the grid ECO) and
  integration notes (doc/integration.rst, with what the chip team takes
  again and keeps for each release).
- RTL at 768 rules, lint-clean at 384 to 768, frozen at 8a369ff. Release
  1.0's RTL is locked, ECO 1 is a patch to a copy of it (eco/rtl.patch), and
  releases 1.2 and 2.0 use release 1.1's RTL unchanged.
- Reference model, cases and the self-checking top-level bench, locked since
  release 1.1 with nothing pending (twelve runs, both simulators), and a
  unit bench of the ring node's held command.
- The partition tested at its own ports (run 312): its section of
  doc/interface.rst now says what every port shows in every cycle, in and
  after each reset, and `tb/pcl_field_tb.sv` checks that in twelve runs at
  943 and 833 ps against cases that the model writes. Both partition
  configurations count it as an extra bench, and their mutant checks catch
  30 of 30 and 20 of 20, the three partition mutants that the top's bench
  leaves among them. A unit bench of the key parity check covers its
  `key_valid` term and the reset of its flag line, and fails on a copy
  with either taken away.
- Releases 1.0, 1.1 and 2.0 rebuilt byte for byte by `make signoff`
  (netlists, DEF and GDS against run 306's hashes, which equal run 213's
  for releases 1.0 and 1.1).
- Release 1.2: the grid ECO on release 1.1's routed top, signed off with
  one feed point a bump, with the pad case, every copy's drop, the clock
  wiring, the netlist, flat timing with its hold margin, scan shift and the
  drop sites' map as own checks, and its hand-off.
- Release 2.0, both levels laid out afresh at 833 ps, with its own checks.
- The difference between runs 209 and 302 is traced (run 308): run 209 read
  run 205's top, before closure; on the released layouts release 1.0 reads
  1.67% and 1.96% with one feed point a bump and release 1.1 1.78% and
  2.05%.
- Hand-off views of every release (`make handoff`), each read back
  without `GRADE` in the environment (`make handoff-check`), with each SDC
  stating its release's `clk` period and read again with `GRADE` at 1060
  and 1200 (run 313).
- Interface: the reset windows, power-up order, first ring words after a
  ring reset, leaving a scan test and the write scheduler's view of a
  request, as the released RTL behaves (doc/interface.rst, with the reset
  lengths also in doc/integration.rst).

Open:

- Releases 1.0 and 1.1 keep the pad item: with one feed point a bump their
  top reads 1.67% and 1.96% (release 1.0) and 1.78% and 2.05% (release
  1.1, run 308), over 1.8% on VSS, so their sign-off rests on the 16 um pad
  that the package has not given. Releases 1.2 and 2.0 do not depend on it.
- The SRAMs have no layout in the kit, so the GDS holds them empty and DRC
  and LVS see their abstracts. Their timing and power are estimates.
- Sign-off's DRC samples windows of each die, not the whole of it.
- At a release, sign-off counts only the design's own bench for coverage
  and mutants, and for the partition that is the top's bench: 29 of 30 and
  18 of 20 there (over the 26 and 14 that it asks), with the three mutants
  that only the partition bench catches. Sign-off's gate-level runs do not
  run the partition bench either.
- Release 1.2's rerouted nets keep the plain spacing of a clock wire at 13
  shapes on M2 beside cell pins (build/pcl_top_eco2/final/clock_spacing.rpt);
  on M3 to M7 they keep the clock rule's spacing. The flow's timing
  shows the wider M8 moving `scan_in[7]`'s setup by -17.7 ps (250.7 ps
  left), on a path no net of which was routed again.
- The layout flow's grid step draws release 1.2's grid with a copy of the
  released grid's commands (flow/pcl_top/pdn.tcl is left as it is, since a
  change there would rebuild the released tops).

## Use

The test command, which CI runs on every landing (about 12 minutes here):

    make tools-check ci

It lints the RTL at every rule count, checks that the committed cases are
what the model writes, runs the sign-off's source, bench, coverage and
mutant checks on both levels of release 1.0, on release 1.1's top and on
both levels of release 2.0 (the partition's with the partition bench), runs
the partition bench in both simulators, the unit benches of the ring node
and of the parity check and the parity check's planted faults,
takes the partition through global placement with its floorplan check,
proves that netlist equal to the RTL, runs the early sign-off of both
levels, of release 1.1's synthesized top under its own and under release
1.2's configuration and of release 2.0's two synthesized netlists, and runs
release 1.2's comparison scripts on good and bad inputs of their own.

`make signoff` builds release 2.0's two levels and signs them off with
their own checks, then rebuilds both levels of release 1.0, applies ECO 1
to its routed top and the grid ECO to release 1.1's, signs off the
partition and the tops of releases 1.0, 1.1 and 1.2, checks that releases
1.0, 1.1 and 2.0 came out byte for byte as released, and runs every own
check on the tops (188 minutes in run 311, 156 in run 313). `make
handoff` and `make handoff-check` write the views of every release and
read them back in a shell without `GRADE`, in
build/handoff (1.0), build/handoff_1.1, build/handoff_1.2 and
build/handoff_2.0 (`make eco-handoff`, `make eco2-handoff` and `make
grade-handoff`, with their `-check` targets, for one release alone). Any
target of the flow or of the checks runs on the grade with the prefix
`grade-`; release 1.2's steps and checks have the prefix `eco2-` (`make
eco2-final`, `make eco2-supply`, `make eco2-port-paths`) and build in
build/pcl_top_eco2.

The project needs the machine's `signoff` command (the sign-off of record;
only its SIGNOFF PASS counts), Verilator, Python 3, OpenSTA, KLayout's Python
module, OpenROAD for pictures, GNU patch, the ASAP7 platform under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; `pcl_config.vh` sets the rule count |
| tb/ | top-level testbench, partition testbench, unit benches of the ring node and the parity check, SRAM models, four-state bench |
| model/ | reference model and the generator of tests/cases/ |
| constraints/ | SDC of each level, both modes |
| flow/ | layout scripts of each level, ECO 1's stage (flow/pcl_top_eco1), the grid ECO (flow/pcl_top_eco2), the 1.2 GHz grade (flow/grade.mk), GDS merge, hand-off views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations (release 1.1's top in pcl_top_eco1.toml, release 1.2's in pcl_top_eco2.toml, release 2.0 in pcl_field_1200.toml and pcl_top_1200.toml), locked limits, released hashes, pending items |
| eco/ | ECO 1's patches to the RTL, constraints, model, cases and bench |
| designs/ | design descriptions of the partition, of release 1.1's top and of both levels of release 2.0 |
| runs/ | run table, run records, recorded sign-off figures |
| doc/ | plan, interface, physical design, reviews, verification, integration |
| tools/ | everything that names the team's tools |
