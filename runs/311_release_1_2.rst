311 Release 1.2 and the rebuilt releases from a clean clone
===========================================================

Commit 1804f9b was cloned beside the project, so that sign-off's ``lock``
check reads the locked files, with an empty build folder, and ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` built release 2.0's two levels
and signed them off with their own checks, then built releases 1.0, 1.1 and
1.2 and signed off ``pcl_field``, ``pcl_top``, ``pcl_top_eco1`` and
``pcl_top_eco2``, with every own check. It ran from 01:53 to 05:01, 188
minutes, beside CI's landing run and other work on the machine. The script
that started it was stopped once the run was under way, so its exit status
was not printed; the log holds no failed target. Once release 1.2's record
was written, ``signoff run signoff/pcl_top_eco2.toml --release`` ran beside
the own checks, and the hand-off of each release was written as its drop
maps came out (``make handoff-release``, ``eco-handoff``, ``grade-handoff``,
then ``eco2-handoff``, the four parts of ``make handoff`` in another order)
and read back whole with ``make handoff-check``.

.. code-block:: text

   SIGNOFF PASS pcl_field_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcl_top_1200: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS pcl_field: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pcl_top_eco1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS pcl_top_eco2: 31 passed; not applicable: antenna, faults, record
   release hashes: 15 files listed, 0 missing or changed
   compare wiring: clock nets: 310, changed: 0; nets whose wiring changed: 57; pass
   compare netlists: pass, 1 modules and 140057 instances equal
   SCAN PASS: 16 chains, 1503 shift edges, build/pcl_top_eco2/final/pcl_top.v, build/pcl_field/final/pcl_field.v
   XCHECK PASS: 341 clk and 80 ring_clk cycles checked, 64 results, header returned
   flat timing: pass (hold at least 2.0 ps)
   worst instance: g_field[7].u_field, VSS 1.637% at peak power and 2.046% at 1.25 times peak   (one feed point)
   worst instance: g_field[7].u_field, VSS 1.330% at peak power and 1.663% at 1.25 times peak   (16 um pad)
   eco2 drop map: the committed drop sites equal those made from release 1.1's drop map
   SIGNOFF PASS pcl_top_eco2: 32 passed; not applicable: antenna, faults          (--release)
   handoff check: pass   (each of the four releases)
   pass  pins: 414 of 414 signal pins of build/handoff_1.2/pcl_top/pcl_top.lef equal to build/handoff_1.1/pcl_top/pcl_top.lef by layer and shape
   compare netlists: pass, 1 modules and 140057 instances equal   (hand-off netlists of 1.1 and 1.2)
   eco2 handoff: both feed cases' sources and drop maps, the feed case, the changed layers and nets are in the hand-off

``lock`` passed in every configuration. The grade's and releases 1.0 and
1.1's figures equal run 306's record, and release 1.2's equal run 310's.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 213, 306, 308)
     - Release 1.2 (this run)
   * - Top's drop, one feed point a bump, VDD / VSS
     - 1.78% / 2.05% (fails 1.8)
     - 1.31% / 1.39% (sign-off of record)
   * - Top's drop, 16 um pad, VDD / VSS
     - 1.51% / 1.58% (sign-off of record)
     - 0.98% / 1.09% (own check)
   * - Worst copy, one feed point, peak / 1.25 times peak
     - 1.89% / 2.36% (``g_field[3]``)
     - 1.64% / 2.05% (``g_field[7]``)
   * - Worst copy, 16 um pad, peak / 1.25 times peak
     - 1.49% / 1.86%
     - 1.33% / 1.66%
   * - Setup at SS, func / shift, top
     - +75.3 ps / +4.11 ns
     - +75.8 ps / +4.11 ns
   * - Hold at FF, func and shift, top
     - +4.9 ps
     - +3.7 ps (goal at least 2 ps)
   * - Flat timing, setup at SS / hold at FF, both modes
     - +65.7 ps / +5.7 ps
     - +65.7 ps / +5.5 ps
   * - Mean clock arrival at FF, ``clk`` / ``ring_clk``
     - 347.1 ps / 305.2 ps
     - 347.0 ps / 304.8 ps
   * - Worst hold of ``key_parity`` at FF (layout flow, run 310)
     - +7.3 ps
     - +6.7 ps
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets routed again
     -
     - 57 (59 counted by sign-off with VDD and VSS), no clock net
   * - Wire length, vias
     - 825,993 um, 261,395
     - 825,997 um, 261,447
   * - Power, sustained workload
     - 244.02 mW
     - 244.04 mW
   * - DRC, LVS
     - pass, pass
     - pass (1,777 s), pass

The worst hold path of each port group, before and after, is run 310's
table (``make eco2-port-paths``): no group's hold moves by more than 0.8 ps
in the layout flow's timing. Sign-off reads release 1.2's hold 1.2 ps below
release 1.1's, inside the ECO's 2 ps goal.

Not checked: the whole die's DRC (sign-off samples windows), and the SRAMs'
layouts, which the kit does not have.
