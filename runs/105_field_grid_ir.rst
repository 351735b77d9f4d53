105 Static drop on the new power grid
=====================================

``signoff run signoff/pcl_field.toml --only power,ir --out
build/signoff/pcl_field_ir`` on the final layout of the new grid (run 104),
after ``make field-final field-gds field-views field-picture``.

The run before it, on the old grid with the SRAMs at exactly their
specified power, failed:

.. code-block:: text

   fail drop/VDD: 0.65086 % (at most 0.6), 4.56 mV at _08702_ (163.404, 148.23)
   fail drop/VSS: 0.85857 % (at most 0.6), 6.01 mV at clkbuf_3_3__f_clk (79.056, 31.86)

The voltage maps (``ir/VDD.voltage.csv``, ``VSS.voltage.csv``) and the
segment currents put the drop below M6, mostly in the rails. The VSS point
is a ``BUFx12`` of the clock tree (31 uA) at the east edge of trie channel 2,
under band 1. It lost 2.8 mV on 3.2 um of rail to the nearest VSS strap
(M1 and M2 together are 28 ohm/um), 0.5 mV in the via stack, 2.5 mV on
6.5 um of M5 carrying 100 uA up across the band, and 0.6 mV in the M5 to M6
via. Across band 1 the VSS straps were 27.0 um apart, because the 5.4 um
pattern put the next one inside the band. The VDD point is in the top row
of rule channel 3, whose rows started 5.3 um from the first strap that
reached them. An SRAM clock buffer and the ``match_vector`` registers there
pulled 30 uA along that rail, about 3 mV. The top row's VSS rail, under
the pins, reached the mesh through a single 0.024 um M5 stub in each
channel.

The new grid has an M5 pair 1.0 um inside every row end beside a macro and
the rest at most 2.7 um apart (80 pairs, 36 before), M6 pairs 1.5 um from
each band so that both nets cross a band over 20.3 um of M5, two M6 pairs
above band 3, and no top row. Now:

.. code-block:: text

   PASS  power        4 of 4 items passed, 288 s
   PASS  ir           2 of 2 items passed, 505 s
           note: static, with ideal supplies: VDD over its 51 pin shapes on M6; VSS over its 51 pin shapes on M6
   figures: power_mw=28.541

   drop/VDD: 0.23129 % (at most 0.6), 1.62 mV at clkbuf_3_3__f_clk (114.48, 130.95)
   drop/VSS: 0.20514 % (at most 0.6), 1.44 mV at clkbuf_3_3__f_clk (114.48, 131.22)

The worst point is now a clock buffer 0.5 um from the west row end of rule
channel 2, under band 3. The layout reached it with no overflow at global
route and no router violation, and one ECO round:

.. code-block:: text

   eco: routed, FF: setup 283.3, hold 8.8, hold with scan_en free 8.8 (ps)
   eco: round 1 rerouted 146 nets
   eco: round 1, SS: setup 84.0, hold 23.1, hold with scan_en free 23.1 (ps)
   eco: round 1, FF: setup 282.9, hold 14.4, hold with scan_en free 14.4 (ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid
   * - Drop on VDD
     - 0.651% (4.56 mV)
     - 0.231% (1.62 mV)
   * - Drop on VSS
     - 0.859% (6.01 mV)
     - 0.205% (1.44 mV)
   * - M5 pairs, M6 pairs (the supply pins)
     - 36, 19 VDD and 18 VSS
     - 80, 17 and 17
   * - Setup at SS and hold at FF after the ECO (flow's extraction)
     - +44.2 and +14.8 ps (run 006)
     - +84.0 and +14.4 ps
   * - Cell area, without fill and taps
     - 1,228 um2
     - 1,223 um2

Power and drop are estimates, since the SRAMs count only at their specified
figures. The run checks nothing else. The M6 pins moved, so the top's views
in ``build/pcl_field/views`` were written again.
