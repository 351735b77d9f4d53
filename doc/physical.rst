Physical design of the field-lookup partition
=============================================

The partition ``pcl_field`` is a rectangle whose macros follow the lookup.
The root table, the six node levels and the result array stand in a chain
along the south edge, in the order in which a key reaches them. The rule
SRAMs stand against the north edge, directly under the ``match_vector`` pins,
and every pin is on the north edge, which faces the spine at the top. The
floorplan script finds every SRAM and pin by query, so the same script serves
any rule count.


Size
----

The partition is sized from its synthesized netlist, counting each flop at
the area of the scan flop that replaces it, for 50% utilization (cells and
macros over the core) at an aspect of 1.3:1. Two macro rows set a least
width and height, and where one binds the other side gives way, so that the
utilization holds:

- The trie chain is 117.04 um of SRAMs in four pairs, each pair with a
  channel of rows inside it. A row beside a macro needs 14 um to get a tap,
  so a channel is 14 um plus a 0.5 um halo on each side, plus 0.2 um so that
  the rows keep 14 um once cut to whole sites. That makes 177.84 um.
- The trie row (42 um) and the rule row (84 um) stand one above the other
  with a halo each, which makes 127 um.

At 768 rules the netlist has 1,094 um\ :sup:`2` of cells with scan and
13,343 um\ :sup:`2` of SRAMs, so 50% gives 193.97 x 149.04 um (rounded to
whole sites and to two rows), utilization 0.499 at 1.30:1, and neither least
side binds. At 512 rules the core for 50% would be 171 x 131 um, narrower
than the trie chain, so the chain would set the width at 177.98 um and the
height would drop to 129.60 um to hold the utilization, at 1.37:1. The logic
is a twelfth of the SRAM area, so the SRAMs set the size either way.

.. list-table:: Cells at the first synthesis (slow corner, before scan and layout)
   :header-rows: 1

   * - ``RULES``
     - Partition cells
     - Partition registers
     - Top cells (own)
     - Top registers
     - Whole design
   * - 384
     - 5,594
     - 1,277
     - 7,295
     - 3,100
     - 52,047
   * - 512
     - 6,021
     - 1,405
     - 9,209
     - 3,882
     - 57,377
   * - 640
     - 6,330
     - 1,533
     - 11,169
     - 4,665
     - 61,809
   * - 768
     - 6,834
     - 1,661
     - 13,110
     - 5,447
     - 67,782

The whole design is eight partitions and the top. The rule count was set to
768 after this synthesis. Placement at 768 rules adds 4,377 tap and end
cells and about 700 repair buffers and inverters to the partition.


Macros
------

The trie chain runs from west to east in key order: root, levels 1 to 6,
result. The order is found by tracing the netlist from ``field_data``: each
register or SRAM on the way counts one stage, and the SRAMs are sorted by the
stage at their address pins. The SRAMs of the chain are paired, and the two
SRAMs of a pair face a shared channel. The fakeram pins are all on the left
edge on M4, so the first SRAM of each pair is mirrored (``MY``) to turn its
pins east and the second keeps them on the west. Pairs abut back to back, and
the width left over is shared out equally among the four channels (19.2 um
at 768 rules).

.. list-table:: Trie chain
   :header-rows: 1

   * - Channel
     - West SRAM (``MY``)
     - East SRAM (``R0``)
     - Logic in the channel
   * - 1
     - root
     - level 1
     - field register, root address, level-1 address from the root read
   * - 2
     - level 2
     - level 3
     - level 1 count and add, level 2 correction, level 2 count and add
   * - 3
     - level 4
     - level 5
     - as above for levels 3 to 5
   * - 4
     - level 6
     - result
     - level 6 correction, longest-match register, result address

The hop from one pair to the next goes over the two SRAMs between them,
about 34 um on M5 and M6, in the second cycle of a level.

The rule SRAMs stand against the north edge from the east end, in pairs that
face a shared channel of 15.2 um, the eastern SRAM unmirrored and the western
one mirrored. An odd rule SRAM stands alone at the west end with its pins to
the west. The output registers of ``match_vector`` sit in these channels. The
order of the rule SRAMs is found from the ``match_vector`` bits that each
one's read data reaches through one register. The field, ring and write
logic take the area west of the rule SRAMs, above the trie chain.


Keep-outs and taps
------------------

Rows are cut 0.5 um from every macro, and a row piece under 14 um is
dropped, since the tap cell would not be placed in it. Every SRAM stands
flush with the core's edge, so no thin rows are left between a macro and the
edge. Taps go every 25 um along each row.


Pins
----

.. list-table:: Pins on the north edge, from the west (768 rules)
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
     - Layer
   * - Field
     - ``field_valid``, ``field_data``
     - 1 to 14.4
     - M5
   * - Ring
     - ``ring_in_*``, ``ring_out_*``, ``ring_hold``, ``part_id``, ``ring_rst_n``
     - 14.4 to 36.0
     - M5
   * - Clocks, resets and test
     - ``clk``, ``ring_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, ``match_error``
     - 36.0 to 48.0
     - M5
   * - Rule vector
     - ``match_vector``, 128 bits over each rule SRAM and half its channel,
       in bit order from the west
     - 48.0 to 194.0
     - M5

The first three groups share the edge west of the rule SRAMs (at most
60 um) in the ratio 3 : 4.5 : 2.5.
The pin placer offers no slot above a macro, so the ``match_vector`` pins
are placed one by one at an even step (0.19 um) and moved to
the nearest free track. Because the upper row of partitions is mirrored about
the x axis, bit *j* of both partitions of a column leaves at the same x.


M6 bands
--------

A third of the M6 tracks is kept for the top's buses in three bands of equal
height, centred at one sixth, one half and five sixths of the height. The
bands are symmetric about the middle, so they line up in the mirrored upper
row too. At 149.04 um the partition has 2,329 M6 tracks (0.064 um pitch), and
each band is 259 tracks or 16.6 um:

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
   * - 1
     - 16.50 to 33.07
   * - 2
     - 66.22 to 82.80
   * - 3
     - 115.89 to 132.46

Each band is a routing blockage on M6 across the whole width, so neither the
router nor the power grid puts metal there. The bands cross the trie row at the
height of the SRAMs' write-data pins, which leaves the read-data and address
heights free for the hops between channels.


Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - VDD and VSS straps, 0.072 um apart
     - 0.12
     - 5.4
   * - M5 over SRAMs
     - VDD and VSS straps across the SRAMs' M4 supply bars
     - 0.12
     - 2.7
   * - M6
     - VDD and VSS straps outside the bands, 0.096 um apart
     - 0.288
     - 5.4

The M6 straps are the partition's supply pins, where the top's M7 straps
land. The grid would also put pins where the rails and M5 straps reach the
edge. These are removed, so the top joins the partition on M6 alone. The
SRAMs' M4 supply bars run the full width of each macro and every M5 strap
over an SRAM is tied to them. The IR drop within the partition (0.6% of the
supply) is not yet analysed.


Port budgets
------------

Every port of the partition goes straight to or from a register, so a path
across the boundary is one register of the top, the wires and the buffers in
between, and one register of the partition. Budgets are given as the time
that the top takes, from the mean clock arrival at the partition's registers,
at the slow corner with derates. The uncertainty (30 ps setup) comes off the
partition's share.

The key leaves the top's key register at the west edge and crosses the spine
to the field register of every partition, the farthest being column 3, whose
field pins are about 600 um east of the key register.

.. list-table:: Input budget of ``field_valid``, ``field_data`` and ``rst_n``
   :header-rows: 1

   * - Top
     - ps
   * - Key register, clock to output
     - 80
   * - 600 um of buffered M6, six stages of about 45 ps
     - 270
   * - Skew between the top's and the partition's registers
     - 50
   * - Margin for detours round the merge wiring in the spine
     - 150
   * - **Input delay**
     - **550**

The partition then has 943 - 550 - 30 = 363 ps for the pin buffer, up to
130 um of wire to the field register and its setup, about 150 ps.

The rule vector leaves the output register in the rule channel and crosses
the spine to the column AND at edge 20, which stands in the spine between the
two partitions of a column.

.. list-table:: Output budget of ``match_vector`` and ``match_error``
   :header-rows: 1

   * - Top
     - ps
   * - 40 um across the spine
     - 20
   * - Column AND gate and setup of its register
     - 65
   * - Skew between the two levels
     - 50
   * - Margin for the 4,096 merge bits in the spine
     - 315
   * - **Output delay**
     - **450**

The partition has 943 - 450 - 30 = 463 ps for clock to output, up to 90 um
from the rule channel to the pin and the pin buffer, about 145 ps. We give the
top the larger margin because the merge spine is the most crowded wiring of
the design.

The ring ports are timed on ``ring_clk`` with half the 4 ns period on each
side, since the ring hops between neighbouring partitions are at most 200 um.
The scan ports take half the period of their chain's clock in both modes.
The least input delay is 20 ps, for hold, and the least output delay 0.

Crossings between ``clk`` and ``ring_clk`` are bounded to the faster period
(943 ps in ``func``) without clock latency, and their hold checks are
dropped. The ring's holding register stays stable until the acknowledge
returns through ``pcl_sync``, so only the skew of its bits against the
request matters.


Scan
----

The flops are swapped for their scan twins (``DFFHQN`` to ``SDFH``) right
after the floorplan, and every clock gate's test enable is tied to
``scan_en``. After a first global placement the flops of each clock are
stitched in stripes of 10 um, walked east and west in turn: chain 0 on
``clk`` (1,439 flops at 768 rules) and chain 1 on ``ring_clk`` (222). An
``SDFH`` holds the complement of what it takes in, so every stage inverts.
The chain report gives each flop's polarity against the bit that entered the
chain, and a chain of odd length gets an inverter before ``scan_out``, so that
every chain passes its input to its output unchanged. A chain never ends on a
synchronizer's first stage (``stage1_q``).


Flow and checks
---------------

Each step saves its database, DEF and netlist under
``build/pcl_field/layout``, and runs again only when the content of one of its
inputs changes.

.. list-table::
   :header-rows: 1

   * - Command
     - Step
   * - ``make field-synth``
     - synthesis to ``build/pcl_field/synth/pcl_field.v``
   * - ``make field-floorplan``
     - outline, macros, keep-outs, taps, pins, M6 bands, scan swap
   * - ``make field-pdn``
     - power grid
   * - ``make field-place``
     - global placement, stitching, repair, legal placement, placed timing
   * - ``make field-check``
     - floorplan and scan targets on the placed DEF
   * - ``make ci-flow``
     - all of the above, as CI runs it
   * - ``make field-clock``, ``field-route``, ``field-final``
     - clock tree, routing, fill and hand-off views

A step fails on a constraint that matches nothing, on an endpoint without a
constraint or an input or output without a delay, on an illegal placement
and on an unconnected supply pin. The floorplan check fails on utilization
or aspect outside 0.48 to 0.55 and 1.2 to 1.45, on a pin off the north edge,
on an SRAM out of its place or orientation in the plan, on a row inside a
macro's halo, under 14 um or without a tap, on a flop off the chains or a
chain that mixes clocks, inverts or ends on ``stage1_q``, on routing above
M6, on less than a third of the M6 tracks reserved or a strap inside a band,
and on more than 35% SLVT cells.


Placed timing
-------------

At placement (768 rules, slow corner, derates and uncertainty, estimated
wires, ideal clocks) every path meets 943 ps, and the worst endpoint of
``clk`` has 36 ps to spare.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
   * - Longest match so far, in the second cycle of a level
     - 36
   * - Node read and correction, levels 1 to 6
     - 109 to 125
   * - Count, add and address mux into levels 2 to 6
     - 83 to 150
   * - Root read into the level-1 address
     - 508
   * - Longest-match register into the result SRAM address
     - 633
   * - Label into the rule SRAM address
     - 330
   * - ``field_data`` to the field register
     - 224
   * - ``match_vector`` from its register
     - 246
   * - Ring holding register into SRAM write data (bound 943 ps)
     - 73

These rest on the SRAMs' typical-only model and are estimates.
