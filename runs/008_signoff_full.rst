008 Whole sign-off of the routed partition
==========================================

``signoff run signoff/pcl_field.toml --out build/signoff/pcl_field_full
--record`` on the layout after run 007's fixes: scan end net renamed, input
buffers, crossings listed. The flow reached the final DEF and GDS with no
overflow, no router violation and the M6 bands free.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.64957 % (at most 0.6), 4.55 mV at _08702_ (163.404, 148.23)
           fail drop/VSS: 0.76286 % (at most 0.6), 5.34 mV at u_result.match_vector[497]$_SDFF_PP0_ (126.171, 149.04)
   SIGNOFF FAIL pcl_field (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, ir

Timing passes in both modes at all three corners: setup +101.3 ps at SS
(level 3's longest match) and hold +12.4 ps at FF (level 5's address from
level 4's word register, a loop path). Port registers sit within 11 ps of
the mean clock arrival, and the worst clock slew is 24 ps at TT.

The drop check fails. Its power is 69.6 mW, of which the SRAMs draw 66 mW:
each counts at its Liberty view's own power (3.0 mW at the workload's
activity) plus the figure that the specification gives it (0.9, 1.4 or
2.4 mW). With the specification's figures alone the partition would draw
about 28 mW. The worst drops lie in the top rows of the rule channels, above
the last M6 strap, and in the trie channels under band 1, where no M6 strap
is near. The power grid is not part of this work, and the SRAM power is set
in the locked limits, so the failure stands until one of them changes.

Bench, coverage, mutants and gatesim fail on the testbench, which is still
being finished: the directed and random runs stop at the watchdog with no
key sent. The workload run passes (1,060 million lookups a second,
23 cycles of latency), and the power check uses it. ``--record`` wrote the
run's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - setup slack at SS
     - +50.5 ps
     - +101.3 ps
   * - hold slack at FF
     - +12.2 ps
     - +12.4 ps
   * - cell area
     - 1,228 um2
     - 1,233 um2
   * - checks passed
     - 15
     - 22
   * - static drop, VDD and VSS
     - not run
     - 0.65% and 0.76%
