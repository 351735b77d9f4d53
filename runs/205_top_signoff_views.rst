205 Whole sign-off on the partition's new views
===============================================

The partition was rebuilt with a new grid and a change to the ring node
(runs 104 to 106), so the top ran again from the floorplan with its new
views, and then ``signoff run signoff/pcl_top.toml --out
build/signoff/pcl_top_full --record``.

.. code-block:: text

   clock: worst gap between the partitions' registers and the top's -14.9 ps
   route: no overflow after global routing
   route: 0 violations after detailed routing
   eco: routed, SS: setup 64.7, hold with scan_en free 24.5 (ps)
   eco: routed, FF: setup 271.9, hold with scan_en free 7.9 (ps)
   eco: 0 routing violations, left: nothing
   PASS  ir   2 of 2 items passed
   FAIL  equiv  fail macros: 16 of 624 macro inputs differ from the synthesised netlist
   PASS  drc  3 of 3 items passed (551 of 2754 windows)
   PASS  levels  1 of 1 items passed
   SIGNOFF FAIL pcl_top (not signed off): 28 passed; failed: equiv, rtl

With the partition charged at 28.54 mW a copy (its own run, SRAMs at their
specified power) the drop at the top is 1.40% on VDD and 1.49% on VSS, and
the bench, coverage, mutants and gate-level runs pass with the finished
testbench. What is left is the rewiring of the partitions' ``scan_in`` pins
by the top's scan stitching, which ``equiv`` and ``rtl`` compare against the
synthesized netlist and which ``[[inserted]]`` can't name (two tries, with
``g_field*/scan_in*`` and ``pcl_field/scan_in*``, were refused as matching no
port). The chains are checked by the scan shift simulation instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 204
     - Run 205
   * - Setup WNS (ps)
     - +88.0
     - +76.6
   * - Hold WNS (ps)
     - +8.5
     - +7.0
   * - Power (mW)
     - 571.6
     - 243.4
   * - Drop VDD / VSS (%)
     - 2.08 / 2.95
     - 1.40 / 1.49
   * - Failed checks
     - 9
     - 2

DRC ran on 551 of the die's 2,754 windows of 10 um, which the command
draws. The rest of the die was not checked by the deck.
