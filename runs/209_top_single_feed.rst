209 One feed point a bump
=========================

Every drop figure of the top rests on the 16 um pad assumed under each
bump, over which sign-off spreads the feed (1,008 points). This run feeds
each bump at one point only, at its centre on the nearest M9 strap of its
net (``bump_sources.tcl -pad 0``, 112 points), on the layout of run 205,
with ``signoff run --only ir`` on a scratch copy of the configuration, and
adds the partition's own drop of run 106 with ``ir_per_instance.py``.

.. code-block:: text

   fail drop/VDD: 2.0076 % (at most 1.8) ... port_buffer9434 (2.403, 187.65)
   fail drop/VSS: 2.202 %
   worst instance: g_field[3].u_field, VSS 1.847% ... 2.309% at 1.25 times peak

.. list-table:: Drop at peak power, % of the supply
   :header-rows: 1

   * - Figure
     - Limit
     - 16 um pad (run 205)
     - One point a bump
   * - Top, VDD
     - 1.8
     - 1.40
     - 2.01
   * - Top, VSS
     - 1.8
     - 1.49
     - 2.20
   * - Worst copy, summed (``g_field[3]``, VSS)
     - 2.4
     - 1.45
     - 1.85
   * - The same at 1.25 times peak
     - 3
     - 1.81
     - 2.31

No partition copy exceeds 2.4% at peak power with one point a bump, but the
top's own check does, at a port buffer on the west edge where the spine
meets the pins. The top's sign-off therefore depends on the pad assumption
and must run again once the package gives its pad.
