Integration notes
=================

Borage-PCL is delivered as a hardened top, ``pcl_top``, that holds eight
copies of the hardened field-lookup partition ``pcl_field``. The chip places
the top as one block. This page lists what the chip needs to know beyond the
interface document, which gives the ports, the table formats and the host's
rules.

Views
-----

``make handoff`` gathers the views of both levels into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - ``pcl_top.gds`` with the partitions merged in. The SRAM macros are the
       kit's fakeram views, which have no layout of their own, so the chip
       must merge the real SRAM layouts.
   * - Netlists
     - The final netlist of each level, with scan flops and chains
   * - Abstract
     - ``pcl_field.lef`` (the reserved M6 bands left open for the top's
       wires)
   * - Timing models
     - ``pcl_field_ss.lib``, ``_tt.lib`` and ``_ff.lib``, each written with
       one corner loaded and without a driving cell on the clock port
   * - Parasitics
     - SPEF of the partition from the final layout
   * - Constraints
     - The SDC of each level, with both modes selected by ``mode``
       (``func``, ``shift``)
   * - Supply
     - The bump description and the feed points that sign-off uses

Clocks and resets
-----------------

``clk`` runs at 943 ps and ``ring_clk`` at 4 ns, asynchronous to each other.
Both must run while either reset is low. In scan shift both ports take the
100 MHz shift clock. The top's clock tree balances its own spine registers to
the clock insertion of the partitions' internal registers, which the
partition's timing model carries, so the chip sees one insertion delay per
clock at the top's clock ports.

Both resets are asynchronous at the pins and synchronized inside. The minimum
low times are 16 ``ring_clk`` cycles for ``rst_n`` and 3 for ``ring_rst_n``.
Keys and ring commands around a reset follow the interface document.

Port timing
-----------

The top's ports are timed against the mean clock arrival at its port
registers: ``key_*`` arrive by 380 ps, ``result_*`` must be captured 470 ps
before the next edge with a 10 fF load, and the ring ports have 2.0 ns each
way. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF
unless stated otherwise. The key and result registers sit at the west and
east edges, so the parser belongs to the west and the action block to the
east.

Scan
----

The top has nine chains: chains 0 to 7 on ``clk`` and chain 8 on
``ring_clk``. ``scan_en`` and ``test_mode`` are 1 in shift. ``test_mode``
turns every SRAM off, so a scan test leaves the tables as written. ASAP7's
scan flops have an inverting output; the scan report of each level gives the
chain order and polarity, and the scan shift check shows that every chain
delivers its input unchanged after its length.

Power
-----

Supply enters only at the package bumps: a 50 um array from (25, 25) um at
the die's lower-left corner, columns alternating VDD and VSS, VDD first. M8
and M9 carry power only. The static drop budget is 3% of the supply at 1.25
times peak power, 2.4% at peak, of which 1.8% is the top's (bumps to the
partition pins and spine cells) and 0.6% each partition's. Peak power is the
sustained workload with every SRAM read each cycle, and each SRAM is counted
at its specified figure (0.9, 1.4 and 2.4 mW for the 256 x 32, 256 x 64 and
256 x 128 macros).

Routing
-------

The top routes signals on M1 to M7 and the partitions on M1 to M6. A third
of each partition's M6 tracks lie in three bands free of the partition's
wires and straps, and the top's buses use them. Nothing of the chip may be
routed over the block.
