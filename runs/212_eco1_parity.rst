212 ECO 1: key parity on release 1.0's routed top
==================================================

The ECO stage (``make eco-final``, ``flow/pcl_top_eco1/eco.tcl``) ran on
release 1.0's routed top as run 210 built it (commit e35d625, the same
sources as this commit for everything that release 1.0's build reads),
and then the whole sign-off of ``signoff/pcl_top_eco1.toml`` with
``--record`` and every own check on the ECO'd top. The stage's scripts are
those of commit c63c44c.

.. code-block:: text

   eco patch: 8 ports, 28 registers, 1 changed sinks, 433 logic cells
   eco: 469 new cells, 3969 filler cells removed around them
   eco: round 1, 659 new cells, 1021 nets routed again
   eco: round 1, SS: setup 58.4, hold with scan_en free 20.8 (ps)
   eco: round 1, FF: setup 250.2, hold with scan_en free 5.7 (ps)
   eco: 0 routing violations, left: nothing
   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS pcl_top_eco1: 31 passed; not applicable: antenna, faults, record

Release 1.0's layout has no spare cells, so the ECO is not metal-only: it
adds cells, and with them wiring and vias on every layer from M1 up, both
for the new logic and for the repair buffers around it.

Goals
-----

The goals of ``signoff/pcl_top_eco1.toml`` are bounds from the size of the
change, set before this run:

* cells added, at most 720: the patch's 469 cells (28 flops, 8 port
  buffers, 433 gates of the new cones), plus hold buffers as release 1.0
  pads its key bits, up to 8 a new port (64), and up to 4 on each of the 47
  new flop-to-flop links (19 in the flag line, 28 on the scan chains, 188).
  That sum is 721; the goal was set one lower by a slip in the sum;
* cells removed, at most 2: the old fan-in cone of ``u_priority.error``,
  the OR of the half errors and its buffer;
* cells resized and moved, 0: no released cell is to change;
* nets routed again, at most 1,100: the patch's own (about 470), the
  released nets that it reads (256 key bits, ``key_valid_q``, the resets,
  the clock and scan enable leaves, about 320) and repair's (about 250),
  with margin.

Trials
------

Six trials of the stage came before the one above, each judged by the
stage's own report and, from the fourth on, by sign-off's ``frozen`` and
``parasitics`` checks alone.

* The first hold repair left ``key_parity_q[0]/D`` at -54 ps: the fillers
  around the new flops at the west edge left no site for hold buffers
  beside the key's own. The fillers around every new cell now give way
  before each repair.
* The new flops' scan enables hung on the trunk of the scan enable tree,
  which repair could not buffer behind a locked driver: 25 slew violations,
  up to 882 ps against 320 ps. They now join the nearest leaf net.
* ``frozen`` found ``rebuffer3488`` moved by 0.54 um. Repair shifts
  unlocked neighbours for the cells it adds even when they are dont_touch,
  so every released cell is now locked during repair.
* The chain trace stopped at a clock inverter (``CKINVDCx20``) that repair
  had put on a link of chain 11, so the scan report listed one flop there.
  The trace now passes clock inverters, and the scan shift passes.
* ``parasitics`` found 95, then 104, nets with partial parasitics. The
  design had been written after extraction, which drops the router's
  patches, and the new registers' names and their output nets held
  brackets and slashes that the timer reads as hierarchy. The design is now
  written before extraction, registers are named as reading a netlist
  names them (brackets escaped) and new nets get plain names.
* With the release's 5 ps hold margin, and then with 15 ps, the routed hold
  of ``key_parity_q[2]/D`` came out at -0.6 ps, because the placement
  estimates of the new port paths were 15 to 20 ps better than routed
  timing. A second round after extraction mended it but wrote a database
  without the first round's router patches. The new paths now get 25 ps
  of margin and one round suffices. The margin pads more new paths, so the
  ECO added 659 cells instead of 560, under the goal of 720.

Before and after
----------------

Release 1.0 is run 210. Every figure is sign-off's, at the slow corner for
setup and the fast one for hold, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 210)
     - ECO 1 (this run)
   * - Setup, func
     - +74.9 ps
     - +75.3 ps (``u_priority.group_index[60]``)
   * - Hold, func and shift
     - +7.0 ps
     - +4.9 ps (``key_parity[2]`` to ``key_parity_q[2]``)
   * - Worst new path, setup (stage's report)
     -
     - +58.4 ps into ``u_parity_check.error_q[0]``
   * - Flat timing, func SS setup and FF hold
     - +65.7 ps, +6.4 ps
     - +65.7 ps, +5.7 ps
   * - Static drop of the top, VDD and VSS
     - 1.41%, 1.50%
     - 1.51%, 1.58% (at ``port_buffer8836``, west edge)
   * - Worst partition copy, its own drop added
     - 1.49%
     - 1.49% (``g_field[3]`` VSS, 1.86% at 1.25 times peak)
   * - Power of the sustained workload
     - 243.6 mW
     - 244.0 mW
   * - Cell area
     - 3,476 um2
     - 3,544 um2
   * - Cells added, removed, resized, moved
     -
     - 659, 2, 0, 0
   * - Nets routed again
     -
     - 1,082
   * - Longest top chain (chains 10, 11)
     - 1,073
     - 1,092 (1,080 and 1,092)
   * - Mutants, coverage
     - 30 of 30, 20 of 20; 100%, 100%
     - 30 of 30, 20 of 20; 100%, 100%

Own checks on the ECO'd top (``make eco-own-checks``): top floorplan 5 of 5,
scan shift through all 16 chains, four-state check on the RTL and on the
netlists, flat timing in both modes at SS and FF, drop of every partition
copy, and the endpoints of every exception, all pass. The patched bench runs
in both simulators (``make eco-sim``), and the model's self-check and the
case check pass on the patched copy.

Not run here: a clean checkout with an empty build folder for this stage,
which the release run that follows does.
