309 Drop sites of release 1.2, judged before the reroute
========================================================

Each trial drew the ECO's grid (``flow/pcl_top_eco2/grid.tcl``) on release
1.1's routed top with one set of drop sites from release 1.1's drop map
(run 308), wrote the result with its data wiring untouched, and ran
sign-off's power and drop check on it in both feed cases, from scratch
copies of ``signoff/pcl_top_eco1.toml`` naming that DEF and sources made
from the new M9 straps (``bump_sources.tcl -pad 0`` and ``-pad 16``), with
the partition's power of its own sign-off. The reroute and the signal
shorts that the drawn shapes leave play no part in the drop.

.. list-table:: Top's drop at 244 mW, % of the supply, before the reroute
   :header-rows: 1

   * - Trial
     - Sites
     - Stacks
     - Nets met
     - One feed point, VDD / VSS
     - 16 um pad, VDD / VSS
   * - Release 1.1 (run 308)
     - none
     - none
     -
     - 1.78 / 2.05
     - 1.51 / 1.58
   * - A
     - cells above 1.5%: five drops
     - 39
     - 64
     - 1.26 / 1.39
     - 0.90 / 1.09
   * - B
     - six drops over every top row
     - 69
     - 92
     - 1.26 / 1.39
     - 0.90 / 1.09
   * - D
     - cells above 1.7%: four drops
     - 21
     - 33
     - 1.45 / 1.39
     - 1.12 / 1.09
   * - E (committed)
     - cells above 1.6%: four drops
     - 30
     - 45
     - 1.27 / 1.39
     - 0.94 / 1.09

.. code-block:: text

   E single: pass drop/VDD: 1.2651 % (at most 1.8), 8.86 mV at port_buffer8827 (2.403, 184.95)
             pass drop/VSS: 1.3949 % (at most 1.8), 9.76 mV at g_field[7].u_field (708.84, 267.773)
   E pad:    pass drop/VDD: 0.94029 % (at most 1.8), 6.58 mV at port_buffer8827 (2.403, 184.95)
             pass drop/VSS: 1.0881 % (at most 1.8), 7.62 mV at g_field[7].u_field (708.84, 267.773)

The new M8 and M9 take the VSS drop down to 1.39% everywhere, and its worst
point moves to a partition's pins in the east half, so more drops than D's
or E's change nothing there. The VDD figure depends on the drop at 3.26 um:
D stacked it only in the rows from 187.4 um (the cells above 1.7%), and its
worst VDD cell sat just below them at (2.40, 186.57) um with 1.45%. E takes
the cells above 1.6%, which gives that drop the rows from 186.3 um, and
reads 1.27%, as A and B do with more drops. E is committed
(``flow/pcl_top_eco2/drop_sites.txt``). One of its stacks, at (18.36,
186.84) um, was left out next to a clock wire, and its drop check ran
without it.

Reroute trials on the same grids: with the clock nets held as special
wiring and no keep-outs, trial A's 64 met nets left 21 violations after
three router calls, all but one between a stack's M5 or M6 pad and a held
data net that the plain spacing test had not met. Freeing the held nets in
violations (and, where only routed nets clash, the held data nets beside
the clash) closed D in two rounds (44 nets). With keep-outs at the clock
rule's spacing (L1), E's 45 met nets left 21 violations with the stacks in
the first round, which freed 12 held nets, and the second round closed;
without the keep-outs the router's check of the scratch layout then found
none (57 nets, run 310).
