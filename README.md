# Borage-PCL

Borage-PCL is the packet classifier of one packet pipeline of our service
router ASIC. Every 943 ps it takes a 256-bit key of eight 32-bit header
fields, looks each field up in its own tree-bitmap trie, ANDs the eight rule
vectors and returns the lowest matching rule with the key's tag, 23 cycles
later. From release 1.1 each field carries a parity bit, and a key with a
bad field returns an error. Eight field-lookup partitions (`pcl_field`, 14
SRAMs each at 768 rules) sit under a top (`pcl_top`) in ASAP7, on a power
grid fed from the package's bump array. Tables are written over a register
ring on its own 250 MHz clock.

![Top layout of release 1.1](doc/images/pcl_top_eco1_layout.png)

## Status

Release 1.1 is signed off. It is release 1.0 with ECO 1, even parity on the
key: a new input `key_parity[7:0]`, one bit a field, and a key with a bad
field gives its result as a key that met an uncorrectable node error would
(valid, no hit, error, rule 0, its tag). The change was made as an ECO on
release 1.0's routed top, so the partitions, their views and their GDS are
release 1.0's, and `make` still builds release 1.0 exactly. The RTL, bench,
model, case and constraint changes are patches in eco/ that make applies to
a copy of the sources.

Run 213 is the release: a clean checkout of commit e2b9ff7 with an empty
build folder, `make signoff`, which rebuilt release 1.0, applied the ECO
and gave SIGNOFF PASS for `pcl_field`, `pcl_top` and the ECO'd top
(`signoff/pcl_top_eco1.toml`) with every own check passing on both tops and
`signoff/pending` empty. On that build `make handoff`, `make eco-handoff`
and their read-back checks passed, the partition's views of release 1.1
equal release 1.0's file by file, and `signoff run --release` on the ECO
configuration gave SIGNOFF PASS with nothing open. Every recorded figure
equals that of runs 210 and 212 (runs/signoff.csv). Since commit a78fbb1
`make handoff` and `make handoff-check` write and read back both releases'
views; run 214 ran them on run 213's build and both passed.

Release 1.0 (commit e35d625, runs 210 and 211) is signed off and unchanged.

## Targets and results

Release 1.0's figures come from run 210 (commit e35d625) and release 1.1's
from run 212, which run 213 (commit e2b9ff7) repeated figure for figure,
unless the row names another run. Figures through an SRAM
rest on its typical-only view and are estimates.

| Target | Limit | Partition | Top, release 1.0 | Top, release 1.1 |
|---|---|---|---|---|
| Setup at SS, 943 ps | 0 ps, 30 ps uncertainty | +71.6 ps | +74.9 ps | +75.3 ps |
| Hold at FF | 0 ps, 8 ps uncertainty | +13.8 ps | +7.0 ps | +4.9 ps |
| Flat timing across the hierarchy | setup and hold, SS and FF, both modes | | +65.7 ps setup, +6.4 ps hold | +65.7 ps setup, +5.7 ps hold |
| Setup in scan shift, 10 ns | 0 ps | +4.67 ns | +4.11 ns | +4.11 ns |
| Scan chains | at most 16 at the top, one clock each | 2 | 16, longest 1,439 flops | 16, longest 1,439 flops (top's own up to 1,092) |
| Static IR at peak power | 0.6% partition, 1.8% top | 0.305% VDD, 0.242% VSS | 1.41% VDD, 1.50% VSS | 1.51% VDD, 1.58% VSS |
| IR of each instance, both levels added | 2.4% at peak (3% at 1.25 x peak) | | 1.49%, `g_field[3]` VSS (1.86%) | 1.49%, `g_field[3]` VSS (1.86%) |
| Power of the sustained workload | | 28.6 mW | 243.6 mW | 244.0 mW |
| Latency, key to result | at most 24 cycles | | 23 cycles | 23 cycles |
| Throughput | at least 892.9 Mlookups/s | | 1,060.4 Mlookups/s | 1,060.4 Mlookups/s |
| Die area | at most 28,910 and 272,410 um2 | 28,909 um2 (193.97 x 149.04 um, 1.30:1) | 272,407 um2 (805.84 x 338.04 um) | unchanged |
| Channels between partitions | at most 10 um | | 9.984 um | unchanged |
| M6 kept free for the top | a third of the tracks | 777 of 2,329 tracks (run 106) | | |
| DRC, LVS | clean | pass | pass | pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| ECO size (release 1.1's own goals) | at most 720 added, 2 removed, 0 resized or moved, 1,100 nets | | | 659, 2, 0, 0, 1,082 nets |
| Frozen against release 1.0 | placement, outline, pins, pin order, clock tree | | | pass, with 7 names listed and their reason |

Sign-off reads copies of the SRAM views with their power tables at zero, so
that each SRAM draws exactly its specified power (0.9, 1.4 and 2.4 mW). DRC
runs on the windows that the command samples (60 of the partition's 300
windows of 10 um and 551 of the top's 2,754).

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design reviews
  (doc/design_review.rst, ECO 1's independent review in E1 to E4), test
  plan (doc/verification.rst), physical design of both levels
  (doc/physical.rst, doc/physical_top.rst, with ECO 1's stage) and
  integration notes (doc/integration.rst, with what the chip team takes
  again for release 1.1).
- RTL at 768 rules, lint-clean at 384 to 768, frozen at 8a369ff and changed
  once after at the top's scan ports. Release 1.0's RTL is locked, and ECO
  1 is a patch to a copy of it (eco/rtl.patch).
- Reference model, cases and the self-checking top-level bench (eleven runs
  for release 1.0, twelve with the parity run for release 1.1, both
  simulators), and a unit bench of the ring node's held command.
- Both levels from synthesis to GDS with scripted ECO stages, release 1.0
  signed off, and ECO 1 on its routed top signed off (run 213) with its own
  configuration, frozen table and goals. The own checks of `make signoff`
  run on both tops: floorplan checks, scan shift through every chain, the
  four-state check, flat timing at SS and FF in both modes, the drop of
  every partition copy, and the endpoints of every timing exception.
- Hand-off views of both releases (`make handoff`), each read back
  (`make handoff-check`).

Open:

- The bump pad (16 um) under the top's feed points is assumed, not taken
  from the package. With one feed point a bump (run 209) no partition copy
  exceeds 2.4% at peak power (worst 1.85%), but the top's own drop reaches
  2.01% on VDD and 2.20% on VSS, over its 1.8%. That is the bound of the
  assumption, and the top must be signed off again once the package gives
  its pad. Release 1.1's drop at the top rose by 0.1 point with its cells
  at the west edge, so that bound is tighter for it.
- The SRAMs have no layout in the kit, so the GDS holds them empty and DRC
  and LVS see their abstracts. Their timing and power are estimates.
- Sign-off's DRC samples windows of each die, not the whole of it.
- Two parts of the parity check can't be seen at the ports, so no test
  covers them: the `key_valid` term of the check and the reset of the flag
  line (doc/verification.rst).
- The worst hold of release 1.1 is a new port path (`key_parity[2]`, +4.9
  ps at FF), 2.1 ps under release 1.0's worst.

## Use

The test command, which CI runs on every landing (about 7 minutes here):

    make tools-check ci

It lints the RTL at every rule count, runs the sign-off's source, bench,
coverage and mutant checks on both levels and on release 1.1's top, runs
the ring node's unit bench, takes the partition through global placement
with its floorplan check, proves that netlist equal to the RTL, and runs the
early sign-off of both levels and of release 1.1's synthesized top.

`make signoff` rebuilds both levels of release 1.0 to GDS, applies ECO 1
to its routed top, runs the whole sign-off of the partition, of release
1.0's top and of release 1.1's, and then every own check on both tops
(83 minutes in run 213). `make handoff` and `make handoff-check` write and
read back the views of both releases, release 1.0's in build/handoff and
release 1.1's in build/handoff_1.1 (`make eco-handoff` and
`make eco-handoff-check` for release 1.1 alone). The ECO stage alone is
`make eco-final` (about three minutes on release 1.0's routed top).

The project needs the machine's `signoff` command (the sign-off of record;
only its SIGNOFF PASS counts), Verilator, Python 3, OpenSTA, KLayout's Python
module, OpenROAD for pictures, GNU patch, the ASAP7 platform under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; `pcl_config.vh` sets the rule count |
| tb/ | top-level testbench, ring node unit bench, SRAM models, four-state bench |
| model/ | reference model and the generator of tests/cases/ |
| constraints/ | SDC of each level, both modes |
| flow/ | layout scripts of each level, ECO 1's stage (flow/pcl_top_eco1), GDS merge, hand-off views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations (release 1.1's top in pcl_top_eco1.toml), locked limits, pending items |
| eco/ | ECO 1's patches to the RTL, constraints, model, cases and bench |
| designs/ | design descriptions of the partition and of release 1.1's top |
| runs/ | run table, run records, recorded sign-off figures |
| doc/ | plan, interface, physical design, reviews, verification, integration |
| tools/ | everything that names the team's tools |
