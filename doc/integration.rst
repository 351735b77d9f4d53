Integration notes
=================

Borage-PCL is delivered as one hardened block, ``pcl_top``, which holds eight
copies of the hardened field-lookup partition ``pcl_field``. The chip places
the top whole and routes nothing over it. This page gives the chip team what
it needs without our flow. The ports, the table formats, the reset windows
and the host's rules are in the interface document.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade: both levels synthesized and laid out
afresh with ``clk`` at 833 ps, for 1,190.5 million keys a second (800 Gb/s
of 64-byte packets). It drops into the place of release 1.1. The function,
key parity included, and every cycle at the ports are release 1.1's, and
the top's outline and every pin, by layer, shape and order, are release
1.1's. The chip team takes every view of both levels again and keeps the
floorplan, the package and the host's rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Taken again
     - Why
   * - ``pcl_top.gds``, ``pcl_field.gds``, both netlists and SPEF files
     - Both levels are new layouts. The partition's 14 SRAMs stand where
       release 1.0 has them, and 76 of its 884 pins moved along its north
       edge, which only the top sees.
   * - ``pcl_top_{ss,tt,ff}.lib``, ``pcl_field_{ss,tt,ff}.lib``
     - Timed at 833 ps. The port budgets are the same absolute delays (key
       380 ps, result 470 ps, ring 2.0 ns), so the arcs at the pins change
       with the new layout only.
   * - ``pcl_top_{func,shift}.sdc``, ``pcl_field_{func,shift}.sdc``
     - ``clk`` is 833 ps in ``func``, which each file states. Every other
       line is release 1.1's.
   * - ``pcl_top.lef``
     - Same pins as release 1.1 (``make handoff-check`` compares them), and
       the top's new grid on M8 and M9 under the same bumps.
   * - ``supply/``
     - The new grid's feed points and drop of every partition copy at
       1.2 GHz
   * - Scan patterns
     - The top's own chains are stitched afresh, so chains 10 to 15 hold
       other flops in another order. A pattern still takes 1,439 shift
       cycles.
   * - Power
     - Each SRAM read costs the same energy, so SRAM power scales with the
       clock: 32.4 mW a partition for the sustained workload

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kept
     - Why
   * - Outline, pins, bumps, place in the chip
     - 805.84 x 338.04 um, the pins of release 1.1 by layer, shape and
       order (sign-off's frozen check against release 1.1's routed top)
   * - Latency, throughput, ring, resets, host rules
     - 23 cycles, one key a cycle, the same ring and handshake. Reset
       lengths are given in ns, so the ``clk`` counts grow (77 and 15
       cycles at 833 ps, the interface document has both).

At full line rate only one cycle in 120 carries no key, so a table write
can wait about 100 ns for its slot. The host must wait for each command to
come back taken before the next to the same partition, as the interface
already requires.

``make handoff`` writes release 2.0's views into ``build/handoff_2.0/`` with
the same folders and READMEs as the other releases, and
``make handoff-check`` reads them back and compares the top's LEF pins with
release 1.1's. ``make grade-handoff`` and ``make grade-handoff-check`` do
the same for release 2.0 alone.

Release 1.2
-----------

Release 1.2 is release 1.1 with a new supply grid, made in metal and vias
only, for the 600 Gb/s pipelines at 1.06 GHz. It meets the top's 1.8% with
one feed point a bump as well as at the assumed 16 um pad, so its sign-off
no longer rests on a pad that the package has not given. The chip team
takes new metal and via masks and keeps release 1.1's base layers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Taken again
     - Why
   * - ``pcl_top.gds``, ``pcl_top.spef``
     - Every metal and via layer from M1 to M9 differs from release 1.1's
       (``changed_layers.txt`` counts the shapes of each): the new M7
       drops, M8 and M9 straps and their vias, and the wiring of the 57
       data nets that a drop met or came near (``rerouted_nets.txt``), whose new pin
       vias touch M1 and V1. Cells, their places and fill are release
       1.1's.
   * - ``pcl_top_{ss,tt,ff}.lib``
     - The rerouted nets and the new metal above the clock trunks move the
       arcs at the pins by a few ps.
   * - ``pcl_top.lef``
     - The supply pins are the new M9 straps; the signal pins equal
       release 1.1's (``make handoff-check`` compares them).
   * - ``supply/``
     - The feed points follow the new M9 straps: one a bump
       (``pcl_top_eco2.sources.toml``, sign-off's case) and over the
       assumed pad (``pcl_top_pad16.sources.toml``), each with the drop of
       every partition copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kept
     - Why
   * - Base layers, netlist, ``pcl_top.v``
     - Every cell with its master, place and orientation, and every
       connection, are release 1.1's (sign-off's frozen check, and the
       netlist compared instance by instance in the hand-off).
   * - ``pcl_field`` views, outline, pins, bumps
     - The partitions are release 1.0's, and the outline and every signal
       pin by shape and order are release 1.1's.
   * - Constraints, function, scan patterns
     - The SDC files, the bench, the chains and their order are release
       1.1's.

Release 1.1
-----------

Release 1.1 adds even parity on the key (ECO 1): eight new inputs,
``key_parity[7:0]``, and the rule that a key with a bad field gives the
result of a key that met an uncorrectable node error. The interface
document gives the rule. The change was made on release 1.0's routed top,
so the chip team takes the top's views again and keeps the partition's.

The parser must drive ``key_parity``. A chip that has no parity must drive
each bit with the XOR of its field's 32 bits: tied to 0, it would turn about
half of the keys into errors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Taken again
     - Why
   * - ``pcl_top.gds``, ``pcl_top.lef``
     - Eight new pins on the west edge, and 659 new cells in the spine on
       every layer from M1 up. The released layout had no spare cells.
   * - ``pcl_top_{ss,tt,ff}.lib``
     - Eight new input pins with their setup and hold arcs (32 arcs). Of
       the 1,620 released arcs none went, and the most any moved is 14 ps
       at SS (8 ps at FF), the setup and hold of ``key_data[237]``, whose
       register's clock leaf took new flops (run 212's hand-off against
       release 1.0's)
   * - ``pcl_top.v``, ``pcl_top_pg.v``, ``pcl_top.spef``
     - New cells and nets, and the nets that reach them routed again
   * - ``pcl_top_{func,shift}.sdc``
     - ``key_parity`` has the key's budget
   * - ``supply/ir/``
     - The top's drop with its new cells, added to each partition copy's
   * - Scan patterns
     - Chains 10 and 11 are longer (1,080 and 1,092 flops). A pattern still
       takes 1,439 shift cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kept
     - Why
   * - Every ``pcl_field`` view
     - The partition is release 1.0's. ``make handoff-check`` compares
       its hand-off folder with release 1.0's file by file.
   * - Outline, every other pin, the bumps and the grid
     - The ECO moved no released pin or cell. The frozen check of its
       sign-off holds the pins by shape and order, the placement, the
       outline and the clock tree.
   * - Latency, throughput, ring, resets
     - Unchanged: 23 cycles, one key a cycle, the same host rules and
       reset windows

``make handoff`` writes the views of both releases: release 1.0's into
``build/handoff/`` as before, and release 1.1's into
``build/handoff_1.1/``, with the same folders and READMEs.
``make handoff-check`` reads both back. ``make eco-handoff`` and
``make eco-handoff-check`` do the same for release 1.1 alone.

Views
-----

``make handoff``, run on the build that ``make signoff`` leaves, writes
``pcl_top/`` and ``pcl_field/``, each with a README, into each release's
folder, and ``make handoff-check`` reads every view back once. The
read-back runs without ``GRADE`` in the environment, as a shell of the chip
team's has none, and reads each SDC again with ``GRADE`` at 1060 and at
1200: every read must give the release's ``clk`` period (943 ps for
releases 1.x, 833 ps for release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - Files
     - Corners, modes and notes
   * - Layout
     - ``pcl_top.gds``, ``pcl_field.gds``
     - The top's GDS holds the partitions and the kit's cells, one
       structure a name, each equal to its source. The SRAMs have no layout
       in the kit, so their structures are empty and the chip must merge
       the real SRAM layouts.
   * - Abstracts
     - ``pcl_top.lef``, ``pcl_field.lef``
     - The top's: signal pins on M4 and M6 at the west and east edges,
       VDD and VSS pins on the M8 and M9 straps, M1 to M9 blocked but for
       the straps. The partition's is the one the top was laid out with,
       blocked on M1 to M5 and on M6 outside the three reserved bands, with
       its M6 supply pins.
   * - Timing models
     - ``pcl_top_{ss,tt,ff}.lib``, ``pcl_field_{ss,tt,ff}.lib``
     - SS, TT and FF, functional mode. Each corner was written in a session
       of its own, from constraints without ``set_driving_cell``, so the
       chip's drivers count at the inputs. The top's models time the top on
       the partition's model of the same corner.
   * - Netlists
     - ``pcl_top.v``, ``pcl_top_pg.v``, ``pcl_field.v``, ``pcl_field_pg.v``
     - Final netlists with scan, without and with supply connections. The
       top instantiates ``pcl_field`` eight times.
   * - Parasitics
     - ``pcl_top.spef``, ``pcl_field.spef``
     - The kit's extraction rules hold one corner, so one SPEF a level
       serves SS, TT and FF. For flat timing, each partition copy takes
       ``pcl_field.spef`` with ``read_spef -path``.
   * - Constraints
     - ``pcl_top_{func,shift}.sdc``, ``pcl_field_{func,shift}.sdc``
     - One file a mode, with the mode, the release's clock periods and the
       port references stated, so it reads without our flow and the same
       in any shell
   * - Supply
     - ``supply/``
     - Bump description, sign-off's feed points, and the drop maps of the
       eight partition copies at peak and at 1.25 times peak power
   * - Model against flat
     - ``liberty_vs_flat.txt``
     - Slack at the partition pins on the partition's model and flat

Partition model against flat timing
-----------------------------------

The top's views time it on the partition's models, in which a path into a
partition ends at its pin. ``make handoff`` also times the same paths flat,
with every copy in full, on the hand-off's netlists and parasitics in
OpenSTA. The worst slack of the paths that cross the partition pins (the
clocks aside), over all eight copies, in functional mode (run 210):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Paths
     - Model (ps)
     - Flat (ps)
     - Flat less model (ps)
   * - SS
     - setup
     - into the partitions
     - 262.1
     - 262.1
     - 0.0
   * - SS
     - setup
     - out of the partitions
     - 293.5
     - 288.6
     - -4.9
   * - SS
     - hold
     - into the partitions
     - 60.5
     - 55.8
     - -4.7
   * - SS
     - hold
     - out of the partitions
     - 36.0
     - 35.4
     - -0.6
   * - FF
     - setup
     - into the partitions
     - 491.6
     - 489.8
     - -1.8
   * - FF
     - setup
     - out of the partitions
     - 485.4
     - 488.7
     - +3.3
   * - FF
     - hold
     - into the partitions
     - 22.3
     - 20.6
     - -1.7
   * - FF
     - hold
     - out of the partitions
     - 12.3
     - 11.7
     - -0.6

The models read up to 4.9 ps of setup and 4.7 ps of hold better than flat
timing at the partition pins, so a chip that times the top on them should
keep about 5 ps of margin there. The worst hold into a partition is a scan
input (``scan_in[8]`` into partition 0's ring node), and the worst hold out
of one is the ring exit.

Pins and budgets
----------------

The west edge takes 377 pins (385 from release 1.1) and the east edge 29,
on M4 and M6 within the spine's 39.96 um. The parser belongs to the west and
the action block to the east. The key pins stand in two bands shared with
the ring data, 149.68 to 158.41 um (fields 0 to 3) and 179.60 to 188.30 um
(fields 4 to 7), with no free track in them, so ``key_parity[0]`` to
``[3]`` sit on M4 just above the lower band (158.94 to 159.37 um) and
``key_parity[4]`` to ``[7]`` just below the upper band (179.05 to
179.48 um).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Budget in functional mode
   * - West
     - ``key_valid``, ``key_data``, ``key_tag``, and from release 1.1
       ``key_parity``
     - arrive by 380 ps after the clock at the port registers
   * - West
     - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns each way on ``ring_clk``
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - a tenth of the period (held constant in functional mode)
   * - West
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - clocks, and resets that are asynchronous at the pins
   * - East
     - ``result_valid``, ``result_hit``, ``result_error``,
       ``result_rule``, ``result_tag``
     - captured 470 ps before the next edge, with a 10 fF load

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF unless
stated otherwise. Budgets count from the mean clock arrival at the top's
port registers. In scan shift every scan port has half the 10 ns period.

Clocks and resets
-----------------

``clk`` runs at 943 ps and ``ring_clk`` at 4 ns, asynchronous to each other.
In scan shift both ports take the 100 MHz shift clock. Both clocks must run
while either reset is low. The top's clock tree balances its spine registers
to the partitions' internal registers, which the partition's model carries,
so the chip sees one insertion delay for each clock at the top's clock pins.

Both resets are active low, asynchronous at the pins and synchronized inside.
``rst_n`` must stay low for at least 16 ``ring_clk`` cycles at power-up and
2 in operation, and ``ring_rst_n`` for at least 3. Between two core resets
``rst_n`` stays high for at least 8 ``ring_clk`` cycles (32 ns), counted from
64 ns after the fall of a reset shorter than 16 cycles. A falling
``rst_n`` first stops the ring (``ring_hold``), then resets the core, and the
core leaves reset before the ring starts again. Keys may be sent from the
20th ``clk`` cycle after ``rst_n`` rises and ring commands from the 12th
``ring_clk`` cycle. The interface document gives every window.

Scan
----

The top has 16 chains. ``scan_en`` and ``test_mode`` are 1 in shift, and
capture runs with ``scan_en`` at 0 and ``test_mode`` at 1, so the SRAMs stay
off and keep the tables.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 7, partition *i*'s ``clk`` chain
     - ``clk``
     - 1,439
   * - 8 (partitions 0 to 3), 9 (partitions 7 to 4)
     - ``ring_clk``
     - 888
   * - 10 to 14, the top's own
     - ``clk``
     - 1,072 or 1,073 (1,080 and 1,092 on chains 10 and 11 from release
       1.1)
   * - 15, the top's own
     - ``ring_clk``
     - 85

A pattern takes 1,439 shift cycles. Every chain passes its input to
``scan_out`` unchanged after its length, which the scan shift check shows
on the final netlists.

Power
-----

Supply enters only at the package bumps: a 50 um array from (25, 25) um at
the die's lower-left corner, columns alternating VDD and VSS, VDD first, each
bump landing on the M9 straps under a 16 um pad. M8 and M9 carry power only.
The pad is a usual size, not the package's figure. The static drop budget is
3% of the supply at 1.25 times peak power and 2.4% at peak, of which 1.8% is
the top's and 0.6% each partition's. Peak power is the sustained workload
with every SRAM read each cycle, each SRAM at its specified figure (0.9, 1.4
and 2.4 mW for the 256 x 32, 256 x 64 and 256 x 128 macros).

.. list-table:: Worst drop of each partition copy, the top's and its own added (run 210)
   :header-rows: 1

   * - Copy
     - Net
     - At peak
     - At 1.25 times peak
   * - ``g_field[0]``
     - VSS
     - 1.37%
     - 1.71%
   * - ``g_field[1]``
     - VSS
     - 1.30%
     - 1.63%
   * - ``g_field[2]``
     - VSS
     - 1.28%
     - 1.59%
   * - ``g_field[3]``
     - VSS
     - 1.49%
     - 1.86%
   * - ``g_field[4]``
     - VSS
     - 1.32%
     - 1.66%
   * - ``g_field[5]``
     - VSS
     - 1.26%
     - 1.58%
   * - ``g_field[6]``
     - VSS
     - 1.25%
     - 1.56%
   * - ``g_field[7]``
     - VSS
     - 1.46%
     - 1.83%

The worst, ``g_field[3]`` at the east end of the lower row, keeps 1.14% of
margin against 3% at 1.25 times peak power. With one feed point a bump in
place of the pad, it reaches 2.31% there, and the top's own drop goes over
its 1.8% share (2.01% on VDD and 2.20% on VSS at peak), so the pad size must
be confirmed with the package.

Estimates and what was not checked
----------------------------------

* The SRAM views are typical-only, so every path through an SRAM carries a
  10% derate in place of corner data, and their timing at SS and FF is an
  estimate. Their power is the specified figure, not the views' own.
* The SRAMs have no layout in the kit. DRC and LVS see them as their
  abstracts.
* Sign-off's DRC runs on the windows of 10 um that it draws, 60 of the
  partition's 300 and 551 of the top's 2,754 in run 210, not on the whole die.
* Each partition counts in the top's drop with the power of its own
  sign-off run (28.6 mW), drawn at its supply pins.
* The bump pad size is assumed (see Power).
* The top's GDS extends 0.023 um past the die where supply rails and straps
  are centred on its edge.
