210 Both levels from a clean checkout
=====================================

Commit e35d625 was cloned into an empty folder with an empty build folder,
and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` rebuilt both levels
from synthesis to GDS, ran the whole sign-off of each with ``--record``, and
then every own check. The layouts took about ten minutes, the partition's
sign-off about ten and the top's about forty.

.. code-block:: text

   eco: routed, SS: setup 63.4, hold 12.7, hold with scan_en free 12.7 (ps)    pcl_field
   eco: routed, FF: setup 286.7, hold 7.1, hold with scan_en free 7.1 (ps)
   eco: routed, SS: setup 58.2, hold with scan_en free 20.8 (ps)               pcl_top
   eco: routed, FF: setup 250.0, hold with scan_en free 6.4 (ps)
   SIGNOFF PASS pcl_field: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, faults, record
   check_floorplan: 9 passed, 0 failed
   top floorplan: 5 passed, 0 failed
   SCAN PASS: 2 chains, 1503 shift edges, build/pcl_field/final/pcl_field.v
   SCAN PASS: 16 chains, 1503 shift edges, build/pcl_top/final/pcl_top.v, build/pcl_field/final/pcl_field.v
   XCHECK PASS: 341 clk and 80 ring_clk cycles checked, 64 results, header returned
   flat timing: pass
   worst instance: g_field[3].u_field, VSS 1.488% at peak power and 1.861% at 1.25 times peak
   exception endpoints: pcl_field func pass, 4 exceptions, 2718 endpoints, all allowed
   exception endpoints: pcl_top func pass, 6 exceptions, 8 endpoints, all allowed

A first clean run, of d3e2d6e, failed ``design`` at both levels: the
held-command check was bound into the ring node from the top-level bench,
and sign-off does not let a bench reach inside the design. The check moved
to a unit bench of the node in 47ec07e. The second run, of 47ec07e, passed
both sign-offs but failed flat timing at FF in functional mode, where two of
the four sessions, now side by side, wrote the patched sequential library to
one file and one read it half written. Each session writes its own copy
since e35d625, and this run is the third.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, run 106
     - Partition, run 210
     - Top, run 205
     - Top, run 210
   * - Setup WNS at SS (ps)
     - +90.1
     - +71.6
     - +76.6
     - +74.9
   * - Hold WNS at FF (ps)
     - +13.8
     - +13.8
     - +7.0
     - +7.0
   * - Static drop VDD / VSS (%)
     - 0.231 / 0.205
     - 0.305 / 0.242
     - 1.40 / 1.49
     - 1.41 / 1.50
   * - Power (mW)
     - 28.5
     - 28.6
     - 243.4
     - 243.6
   * - Failed checks
     - 0
     - 0
     - 2
     - 0

The partition's layout moved because its scan stitching now removes the
tied scan_out buffers at once, which changed the placement; its setup fell
by 18.5 ps and still passes with margin. Flat timing gave +65.7 ps of setup
at SS and +6.4 ps of hold at FF. DRC ran on the windows that the command
draws (60 of the partition's 300 and 551 of the top's 2,754); the rest was
not checked by the deck.
