Physical design of the classifier top
=====================================

The top ``pcl_top`` is eight copies of the field-lookup partition in two rows
of four, with a horizontal spine between the rows that holds every cell of the
top. The lower row, ``g_field[0]`` to ``g_field[3]``, keeps the partition's
pins on its north edge, and the upper row, ``g_field[4]`` to ``g_field[7]``,
is mirrored about the x axis so that its pins face south. Both rows face the
spine, and bit *j* of the two partitions of a column leaves at the same x.
Keys enter the spine at the west end and results leave it at the east end.
The scripts find the partitions by their master and the ports by name, and
take every size from the partition's abstract, so the same scripts serve any
rule count. The figures below are for 768 rules.


Outline
-------

The partition is 193.968 x 149.04 um. Columns stand 9.984 um apart, the
widest channel under 10 um that keeps every partition on the 0.048 um M5
track grid of its pins. The spine is 39.96 um (148 rows), derived below.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - um
   * - Column pitch
     - 193.968 + 9.984
     - 203.952
   * - Die width
     - 4 x 193.968 + 3 x 9.984, rounded up to whole sites
     - 805.842
   * - Die height
     - 2 x 149.04 + 39.96
     - 338.04

The die is 0.272 mm\ :sup:`2`, of which the partitions take 85%.

.. list-table:: Partitions (lower-left corner of each)
   :header-rows: 1

   * - Column
     - Lower row (``R0``)
     - Upper row (``MX``)
     - x (um)
   * - 0
     - ``g_field[0]``
     - ``g_field[4]``
     - 0
   * - 1
     - ``g_field[1]``
     - ``g_field[5]``
     - 203.952
   * - 2
     - ``g_field[2]``
     - ``g_field[6]``
     - 407.904
   * - 3
     - ``g_field[3]``
     - ``g_field[7]``
     - 611.856

The lower row stands at y = 0 and the upper row at y = 189.0.


Spine
-----

The spine is sized by its east-west wiring. The busiest cut is between
columns 0 and 1, where these buses cross it:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - Key fields of columns 1 to 3, and the key's valid
     - 193
   * - Valid and tag delay line
     - 17
   * - Column 0's vector and error, to the west half AND
     - 769
   * - West half's vector to the group priority (about a third of it at
       this cut)
     - 256
   * - Ring hops from partition 0 to 1 and from 5 to 4
     - 66
   * - Resets, ring hold, test and scan
     - 20
   * - **Total**
     - **1,321**

A spine of height *h* um offers h/0.048 tracks on M4 and h/0.064 on M6, and
about half of its M2 tracks are left between the cells' pins. At 40 um that
is 833 + 625 + 555 = 2,013 tracks, less about 50 under the spine's M6
straps, so the cut is 67% full. This is about what the global router fills
before detours start. The M6 bands that the partitions keep free add 259
tracks each, three bands a partition, but a route into a band climbs on M7
or detours through a channel at both ends, so we keep them for overflow. We
checked the choice with the global router on the placed design (768 rules,
no layer adjustment):

.. list-table::
   :header-rows: 1

   * - Spine (um)
     - First routes short of tracks
     - Tightest area after repair
     - Die above 100%
   * - 30.24
     - 5,967 edges
     - 113%
     - 0.2%
   * - 39.96
     - 3,343 edges
     - 104%
     - 0.0%
   * - 50.22
     - 4,369 edges
     - 100%
     - 0.0%

At 30 um some areas are beyond what the detailed router can fill. At 40 um
a trial detailed route of the placed design ended with no violations, so
another 10 um of die height would buy little. M7, which every route into a
band takes, was under 1% used at each height, so the bands stay spare.

The spine's rows stop one row short of each partition, because the outer
rails would otherwise touch the partition's blockages, and 2.16 um short of
the west and east edges, so that the spine's M6 straps end clear of the
pins. That leaves 146 rows of 801.468 um, and the core of the top is exactly
these rows. Taps go every 25 um along each row, with end caps, 2,660 in all.

The top's cells fill about 10% of the spine: 17,437 cells (5,447 scan flops,
6,436 gates, 1,282 inverters, 4,248 buffers, nearly all from repair, and
24 ties) and 3,170 um\ :sup:`2` after placement. Wiring, not area, sets the
spine.


Channels
--------

The 9.984 um channels hold no rows, since a row under 14 um can't take a tap.
They carry wires only: a channel is the one place where M3 and M5 can run
from the spine up to the M6 bands over a partition without crossing it on
M7. The M7, M8 and M9 straps cross the channels like the rest of the die.


Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``key_valid``,
       ``key_data``, ``key_tag``, ``ring_in_*``, ``ring_out_*``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 377
   * - East
     - ``result_valid``, ``result_hit``, ``result_error``, ``result_rule``,
       ``result_tag``
     - 29

The partitions block M1 to M6 over their whole height, so both edges take
pins only within the spine's 39.96 um. Pins are on M4 and M6 at two tracks
apart at least, which gives 2,840 slots for 406 pins. The pin placer orders
them by the placement.


Partition views
---------------

The top sees the partition through its abstract and its timing models. The
abstract must block M1 to M5 and M6 outside the three bands, and nothing
beyond the outline: a blockage that reaches even 23 nm past the pin edge
shorts the top's wires to every pin there (12,305 of 12,451 violations in a
trial route, none once the blockages ended at the outline). Its supply pins
are the M6 straps alone. The timing models come one corner a session, from
a constraint file without ``set_driving_cell``, and from the partition after
its clock tree, so that the clock pin shows the tree's root and the model
carries the tree's latency.

The abstract that the partition's flow writes gives each layer the
partition's own shapes, grown by a spacing. The top's router then ran wires
through the gaps between them, and a grown shape at the north edge covers
the pins, so that the first route left 770 violations along the partition
edges. The top therefore reads a copy made at run time
(``flow/pcl_top/abstract.tcl``, ``build/pcl_top/views/pcl_field.lef``) that
blocks M1 to M5 whole and M6 outside the bands. The router reaches a pin
inside such a blockage cleanly. The M6 supply pins are left out of the
blockage, so that the M7 vias land on them clear of it. Pins and size are
the partition's own, and sign-off reads the same copy.


Power grid
----------

Bumps
~~~~~

Supply enters only at the package's bumps, which ``flow/pcl_top/bumps.txt``
describes: a 50 um array whose first centre is at (25, 25) um, columns
alternating VDD and VSS from VDD, landing on M9 under a 16 um pad. On this
die that is 16 columns of 7 bumps, 56 for each net, VDD at x = 25, 125, ...,
725 and VSS at x = 75, 175, ..., 775.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every spine row
     - 0.018
     - 0.54
   * - M3
     - VDD and VSS straps in the spine, 2.7 um apart
     - 0.09
     - 5.4
   * - M6
     - four VDD and VSS pairs along the spine, 0.096 um apart
     - 0.288
     - 10.0
   * - M7
     - VDD and VSS straps over the full height, 5.4 um apart
     - 0.544
     - 10.8
   * - M8
     - VDD and VSS straps over the full width, 1.0 um apart
     - 1.6
     - 5.2
   * - M9
     - three straps of the column's net under each bump column
     - 1.6
     - 5.6 within a set, 100 between sets

M3 takes the rails up instead of the usual M5, so that the spine's M4 is
broken only where the M3 and M6 straps cross (1,189 stacks) and not at every
rail. Over the partitions the M7 straps land on the partitions' M6 supply
pins, about 660 via arrays a partition. The via cut pitch is 0.078 um from M6
to M7, which keeps the V6 arrays within the deck's spacing, and 0.114 um from
M8 to M9. M8 and M9 carry no signals.

The M8 straps keep 1.0 um apart, the spacing that the rules ask of long
wires this wide. We asked for five M9 straps a set at 2.8 um, but the grid
generator dropped every second one, so each pad lands on three straps
5.6 um apart.

Static drop
~~~~~~~~~~~

The limit at the top is 1.8% of the supply, from the bumps to every
partition pin and spine cell. The place step estimates it with every
partition drawing 30 mW at its M6 pins, the spine's cells at their
computed power, 251 mW in all, at the slow corner's 0.63 V, fed at nine
points on the three straps under each pad. The current is about 400 mA, or
7 mA a bump. M8 carries it sideways from a column to the next column of the
other net, 50 um, and 75 um at the edges that have no bump column of their
own net nearby (the west for VSS, the east for VDD), which is where the drop
is worst.

.. list-table:: Drop at each partition (% of 0.63 V)
   :header-rows: 1

   * - Partition
     - VDD
     - VSS
   * - ``g_field[0]``
     - 0.59
     - 0.99
   * - ``g_field[1]``
     - 0.67
     - 0.57
   * - ``g_field[2]``
     - 0.62
     - 0.56
   * - ``g_field[3]``
     - 1.25
     - 0.60
   * - ``g_field[4]``
     - 0.50
     - 1.01
   * - ``g_field[5]``
     - 0.57
     - 0.54
   * - ``g_field[6]``
     - 0.52
     - 0.54
   * - ``g_field[7]``
     - 1.14
     - 0.59

The worst spine cell is at 0.70%. With one source at each bump centre
instead of the pad, the worst was 2.2% (at 512 rules), so the pad's spread
matters as much as the grid. These are estimates: the partitions' power is the
planned peak, not a measured one.

The 16 um pad is a usual bump pad size and not the package's figure,
which we don't have yet. Sign-off spreads the feed over the whole pad, so
every drop figure at the top rests on that size. To see how much, run 209
fed each bump at one point only, at its centre on the M9 strap of its net
(``bump_sources.tcl -pad 0``, 112 points in place of 1,008), on the layout
of run 205, and added the partition's own drop of run 106 with
``scripts/ir_per_instance.py``.

.. list-table:: Sign-off drop at peak power (% of the supply)
   :header-rows: 1

   * - Figure
     - Limit
     - 16 um pad, run 205
     - One point a bump, run 209
     - 16 um pad, run 210
   * - Top, VDD
     - 1.8
     - 1.40
     - 2.01
     - 1.41
   * - Top, VSS
     - 1.8
     - 1.49
     - 2.20
     - 1.50
   * - Worst copy, summed (``g_field[3]``, VSS)
     - 2.4
     - 1.45
     - 1.85
     - 1.49
   * - The same at 1.25 times peak power
     - 3
     - 1.81
     - 2.31
     - 1.86

With one point a bump no copy exceeds 2.4% at peak power, so the
partitions' budget holds even without the pad's spread. The top's own
check does not. Its worst cell, a port buffer at the west end of the spine,
reaches 2.01% on VDD and 2.20% on VSS, over the top's 1.8%, so the top's
sign-off depends on the pad assumption and must run again once the package
gives its pad size. Run 209 was taken on the layout of run 205, whose grid
and drop are those of run 210 to within 0.04%.

Besides its summary, ``ir_per_instance.py`` writes for every copy a table
of the summed drop at peak and at 1.25 times peak power
(``g_field_N_u_field.drop.csv``) and a picture of each
(``g_field_N_u_field.peak.png`` and ``.peak125.png``), and it names the
worst copy in ``drop_summary.csv``. Static drop is linear in the current,
so the 1.25 figures are the peak ones scaled. The pictures show VDD and VSS
side by side with north up, on one scale from 0 to 3% with the picture's
limit marked, and any cell over that limit in magenta. Grey cells lie under
the SRAMs, which the partition's report gives as one point each.

.. image:: images/pcl_top_ir_worst_copy.png
   :alt: Summed drop of g_field[3] at peak power, VDD and VSS, run 210

Sources for sign-off
~~~~~~~~~~~~~~~~~~~~

``flow/pcl_top/bump_sources.tcl`` reads the bump description and the grid's
DEF and writes the ``[power]`` sources for sign-off: for every bump on the
die, three points (the pad's centre and 0.8 um inside its two ends) on every
strap of the bump's net under the pad. The place step feeds its own estimate
from the same points. ``make top-sources`` writes them to
``build/pcl_top/power_sources.toml`` (1,008 points).


Scan
----

The flops are swapped for their scan twins after the floorplan and stitched
after a first global placement, which is neither timing nor routability
driven so that no buffer lands on the nets that the stitching follows.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Stitched by
   * - 0 to 7
     - ``clk``
     - 1,439
     - the RTL: partition *i*'s ``clk`` chain
   * - 8, 9
     - ``ring_clk``
     - 888
     - the RTL: partitions 0 to 3, and 7 to 4, in ring order
   * - 10 to 14
     - ``clk``
     - 1,072 or 1,073 (1,080 and 1,092 on chains 10 and 11 after ECO 1)
     - insertion: the top's ``clk`` flops in five slices from west to east
   * - 15
     - ``ring_clk``
     - 85
     - insertion: the top's ``ring_clk`` flops

Insertion traces chains 0 to 9 from their ``scan_in`` ports through the
partitions to their ``scan_out`` ports, and stops if the netlist wires them
otherwise. It then takes each of chains 10 to 15 only where the netlist
drives its ``scan_out`` from a tie cell, and removes the tie's buffer. Each
slice is ordered in 10 um stripes walked east and west in turn, never ends
on a synchronizer's first stage, and gets an inverter at its end after an
odd number of flops, so that every chain passes its input unchanged. Timing
repair may rebuild that inverter under a name of its own.
``scan_chains.txt`` in the layout folder lists every chain.


Flow
----

Each step saves its database, DEF and netlist under ``build/pcl_top/layout``
and runs again only when one of its inputs changes. The partition's abstract
and timing models are ``FIELD_LEF``, ``FIELD_LIB`` (SS) and
``FIELD_FAST_LIB`` (FF).

.. list-table::
   :header-rows: 1

   * - Command
     - Step
   * - ``make top-synth``
     - synthesis with the partition as a black box
   * - ``make top-floorplan``
     - outline, partitions, spine rows, taps, pins, scan swap
   * - ``make top-pdn``
     - power grid on the bumps
   * - ``make top-place``
     - global placement, stitching, repair, legal placement, placed timing
       and the drop estimate
   * - ``make top-sources``
     - sign-off's power sources at the bumps
   * - ``make top-clock``
     - test port trees, port buffers, clock trees, setup and hold repair
   * - ``make top-route``
     - global routing, repair on global routes, fill, detailed routing
   * - ``make top-final``
     - ECO rounds on extracted parasitics, final database, DEF, netlist and
       SPEF in ``build/pcl_top/final``
   * - ``make top-gds``
     - ``build/pcl_top/final/pcl_top.gds``, with the kit's cells and the
       partition's GDS
   * - ``make top-picture``
     - the layout picture in ``doc/images``
   * - ``make flat-timing``
     - flat timing of both netlists in both modes at SS and FF
   * - ``make ir-instances``
     - drop of every partition copy from both levels' sign-off runs

A step fails on a constraint that matches nothing, on an endpoint without a
constraint, on an illegal placement and on an unconnected supply pin.


Placed timing
-------------

At placement (768 rules, slow corner, derates and uncertainty, estimated
wires, ideal clocks) every path of the top meets 943 ps: the worst slack is
55.0 ps and the total negative slack is 0.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
   * - Key port to key register
     - 125
   * - Key register to partition inputs
     - 215
   * - Partition outputs to column AND
     - 259
   * - Column AND to half AND
     - 380
   * - Half AND to group priority (final AND and lowest set bit)
     - 55
   * - Group priority and reset to result register
     - 130
   * - Result register to ports
     - 96

The group priority is the tightest path. Its lowest-set-bit search over 64
bits is built as a chain of about 25 gates, not a tree. Hold is left to the
clock tree step, and at placement the worst hold is -7.7 ps on the key and
ring input registers.

These figures use the built partition's views. With the interim views,
written before the partition's clock tree, the worst slack was 83.7 ps.


Clock tree
----------

From the clock step on every layout step times the slow (SS) and the fast
(FF) corner in one session, each with the partition's timing model of that
corner. The model gives the partition's clock pin the latency of its own
tree from the pin to its registers, as a least and a most value:

.. list-table:: Partition insertion from its timing models (ps)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 173 to 226
     - 108 to 142
   * - ``ring_clk``
     - 105 to 125
     - 62 to 73

The tree builder treats each partition's clock pin as a sink with this
insertion, so the spine's registers end up later than the partitions' pins
by about the mean insertion. We check the result in every step from the
clock tree on: for each corner and clock, the mean arrival at the top's
registers against each partition's pin arrival plus the mean of its
insertion (``flow/pcl_top/balance.tcl``, reports ``*_balance.rpt``). Both
trees have a ``BUFx12`` root, ``BUFx4`` to ``BUFx12`` in the tree, and a skew
bound of 25 ps.

Clock wires are planned on M5 and routed on M5 to M7. On M2 to M7, as the
signals, the spine's deep leaves took the lower layers, and on global routes
the top's registers came 41 ps later than the partitions' registers at SS.
On M5 to M7 the gap was 25 ps there, and after extraction it is within the
limits below.

.. list-table:: Clock balance on the final layout (extracted)
   :header-rows: 1

   * - Clock, corner
     - Top registers, mean arrival (ps)
     - Partition registers against the top's (ps)
   * - ``clk``, SS
     - 609
     - -7.7 to +0.8
   * - ``clk``, FF
     - 370
     - +2.3 to +9.4
   * - ``ring_clk``, SS
     - 515
     - -7.9 to -3.5
   * - ``ring_clk``, FF
     - 313
     - -4.8 to -2.1

The latency is long because the clock enters at the west edge and the
farthest partition pin is 650 um away, and the spine's registers must then
wait for the partition's own tree. The trees have 418 buffers.

Before the tree, ``scan_en`` and ``test_mode`` are repaired with their case
analysis lifted, so that the scan enable gets a buffer tree (149 nets, at
most 67 loads a net) and ``test_mode``, which crosses the die to all eight
partitions, meets the partitions' 307 ps slew limit. Every port gets a buffer
of its own unless one stands there already (344). The port buffers are held
(``set_dont_touch``), because setup repair took those of the two reset pins
out again. After the tree the constraints are read again with the tree
marked as built, so that the port budgets count from the mean arrival.

Hold is repaired to 10 ps at both corners with ``scan_en`` free, so that the
chain hops of shift mode are padded with the functional paths. The clock step
adds about 1,800 hold buffers, most of them on the column AND registers,
which capture the partitions' ``match_vector`` a short hop across the spine,
and on the key inputs.


Routing
-------

Signals are routed on M2 to M7 with M1 for pin access, and clocks on M5 to
M7. M8 and M9 carry the grid alone. The spine carries nearly all the
wiring: in the final route only about 130 um of M6 lies in the partitions'
bands, which stay free for later buses.

Global routing ends without overflow, without layer adjustments. Repair on
the global routes fixes slew and capacitance (171 buffers) and setup, and
repairs hold only where it misses 5 ps, because the repair otherwise pads
every endpoint that meets hold narrowly (about 4,000 buffers in earlier
runs). In the final run hold met the margin there. Fillers and decaps of
both threshold flavours go in before detailed routing.

The router buffers every net into or over a hardened block against
crosstalk from its neighbours unless told not to, which no limit asks for.
In a first trial it added 7,089 buffers on global routes. The top's steps
turn that repair off after loading the design.

.. list-table:: Routed top (768 rules)
   :header-rows: 1

   * - Figure
     - Value
   * - Overflow after global routing
     - 0
   * - Router violations after detailed routing
     - 0
   * - Wire length (signals)
     - 819,000 um, 273,000 of it on M4 and 187,000 on M6
   * - Setup WNS at SS, extracted
     - +64.7 ps
   * - Hold at FF, extracted, ``scan_en`` free
     - +7.9 ps
   * - Cells of the top, without fill and taps
     - 21,380, of them 5,447 scan flops and about 7,800 repair buffers and
       inverters

The ECO step writes the routed design, extracts it and looks for setup
below 0, hold below 5 ps at either corner with ``scan_en`` free, and slew,
capacitance or fanout over their limits with both test ports free. Each
round repairs on an incremental global route, legalizes with every
unchanged cell locked, routes the touched nets again and extracts again, up
to three rounds. In the final run nothing was left after routing, so no
round ran. The GDS is streamed from the final DEF by ``flow/merge_gds.py``
with the kit's cells and the partition's own GDS.

.. image:: images/pcl_top_layout.png
   :alt: Routed classifier top, signal wiring in the spine between the partitions' outlines


Sign-off
--------

The top is signed off with ``signoff run signoff/pcl_top.toml``, which reads
the final DEF, the merged GDS and the partition's views, and the
partition's own sign-off run for its power and for the level check. The
whole run of ``make signoff`` on a clean checkout of commit e35d625 (run
210) passed all 30 checks with an empty pending list. Its figures are
recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, every mode and corner
     - pass, worst +74.9 ps (func, SS), from the west half AND into the
       group priority
   * - Hold, every mode and corner
     - pass, worst +7.0 ps (FF), a scan hop between two column ANDs
   * - Clocks, electrical limits, constraints, exceptions
     - pass, 16 excepted endpoints of 23,080
   * - Placement, macros, grid, routing
     - pass, 0 router violations
   * - Power at the sustained workload
     - 243.6 mW, each partition at its own run's figure
   * - Static drop
     - pass, 1.41% on VDD and 1.50% on VSS (limit 1.8%), at port buffers
       on the west edge
   * - Bench, coverage, mutants, gate-level runs, crossings
     - pass, 100% lines and branches, 30 of 30 mutants
   * - ``equiv``, ``rtl``
     - pass, with ``scan_out[0]`` to ``scan_out[9]`` compared
   * - DRC
     - pass on 551 of the die's 2,754 windows of 10 um, no marker beyond
       the rules that stock blocks break
   * - LVS
     - pass, metal and vias traced to every cell pin
   * - Levels, goals
     - pass, the partition's run passed on the same GDS and RTL, and the
       die is 272,407 um2 of the 272,410 allowed

The merged GDS defines every structure once. ``scripts/check_gds.py``, run
by the GDS target, fails on a repeated structure name and on a kit cell
that differs from the kit's own, as the first merge's did (118 kit cells
with their shapes twice).


Flat timing
-----------

Sign-off times the top with the partition's timing models, which leave out
the paths inside the partition and hide how the top's tree meets the
partition's own. ``make flat-timing`` (``scripts/flat_timing.tcl``) times the
whole design flat instead: the top's final netlist and the partition's,
linked, with the top's SPEF and the partition's own SPEF read into each of
the eight copies (``read_spef -path``). Each corner and mode runs in a
session of its own with the top's constraints, clocks propagated, and the
summary fails on negative slack or on a report that is missing or can't be
read. The SPEFs are those that the two flows write (``FLAT_TOP_SPEF``,
``FLAT_FIELD_SPEF``), extracted with the kit's one set of RC rules.

.. list-table:: Flat timing of the final layout of run 210 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func, SS
     - +65.7
     - 0
     - +20.8
   * - func, FF
     - +276.6
     - 0
     - +6.4
   * - shift, SS
     - +4,122
     - 0
     - +20.8
   * - shift, FF
     - +4,372
     - 0
     - +6.4

Flat timing reads the kit's sequential libraries without the condition on
the clock gates' falling arc, as sign-off does, so that the partitions'
gated registers are timed in shift mode too. Until run 210 it read them as
they are and left the 141 held-command registers of every copy untimed
there. The worst hold flat, +6.4 ps at FF, is 0.6 ps under the top's own
sign-off figure, and the worst setup flat, +65.7 ps at SS, 9.2 ps under it.

Every loaded net carries parasitics. Only the unused carry outputs of the
partitions' half adders and the unused SRAM read bits have none.


Timing exceptions
-----------------

The top's six timing exceptions are in ``constraints/pcl_top.sdc``. Under
"Resets", the paths from ``rst_n`` and ``ring_rst_n`` are bounded to one
``clk`` period and their hold checks are dropped. Under "Crossings", each
direction between ``clk`` and ``ring_clk`` gets a
``set_max_delay -ignore_clock_latency`` to the faster period and a
``set_false_path -hold``, as in the partition. Every one of them ends at a
first stage of ``pcl_sync`` in the reset controller. Both reset pins enter
two-flop synchronizers on ``ring_clk``, ``hold_done_q`` goes to ``clk``
through ``u_hold_done_sync`` and ``core_reset`` comes back through
``u_core_state_sync``. Each of these signals is a level that stays put for
many cycles of the receiving clock, so the synchronizer alone makes the
crossing safe, and no data crosses with it at this level.

``make exception-endpoints`` counts the endpoints of each exception and
checks them against ``scripts/exception_endpoints.txt``, as described in the
partition's document. For the top it reads the final netlist and SPEF of
run 210 with the top's constraints and the partition's slow timing view
(``pcl_field_ss.lib``), at the slow corner. The counts are the same as on
the layouts of runs 207 and 208. Like sign-off it sees each partition as its timing view, so the
partition's own crossings are counted at the partition. The bound and the
dropped hold of each pair cover the same endpoints, and every endpoint is on
the list.

.. list-table:: Endpoints covered by the top's exceptions
   :header-rows: 1

   * - Exception
     - Endpoint
     - func
     - shift
   * - from ``rst_n`` and ``ring_rst_n``
     - ``u_core_pin_sync`` and ``u_ring_pin_sync`` first stages
     - 2
     - 2
   * - ``ring_clk`` to ``clk``
     - ``u_hold_done_sync`` first stage
     - 1
     - 1
   * - ``clk`` to ``ring_clk``
     - ``u_core_state_sync`` first stage
     - 1
     - 1

Flat timing reads only the top's constraints, so there the two
clock-to-clock exceptions also cover every partition copy's crossings. Run
flat (with ``EXCEPTION_FLAT_FIELD_NETLIST`` and ``EXCEPTION_FLAT_FIELD_SPEF``
given to the script), the ``ring_clk`` to ``clk`` pair covers 10,864 more
endpoints in ``func`` and 9,736 in ``shift`` (eight times the partition's
1,358 and 1,217), and the ``clk`` to ``ring_clk`` pair covers the eight
acknowledge synchronizers in both modes. These are exactly the endpoints that
``pcl_field.sdc`` excepts in each partition, for the reasons given in the
partition's document, and the top's constraints say so under "Crossings".
The list holds the top's own endpoints alone, so the flat count is not part
of ``make exception-endpoints`` and would fail against it. The TT and FF
corners were not counted.


Drop in every partition copy
----------------------------

The drop limit of 3% at 1.25 times peak power is 2.4% at peak power, shared
out as 0.6% inside a partition and 1.8% at the top. Each copy sits at its
own place on the bumps, so ``make ir-instances``
(``scripts/ir_per_instance.py``) adds the partition's own drop, from its
sign-off run's ``ir`` report with its M6 pins as sources, to the top's drop
at that copy's supply pin, for all eight copies and both nets. It writes a
map of each copy (``build/pcl_top/ir_instances/g_field_N_u_field.csv``, the
worst sum in each 5 um cell, in the top's coordinates) and a summary, and it
fails on a sum over 2.4% or on a report that is missing or can't be read.
The top's report gives one voltage for each supply pin of a copy.

.. list-table:: Drop at peak power (% of the supply), run 210
   :header-rows: 1

   * - Copy
     - Top, VDD
     - Sum, VDD
     - Top, VSS
     - Sum, VSS
   * - ``g_field[0]``
     - 0.74
     - 1.04
     - 1.13
     - 1.37
   * - ``g_field[1]``
     - 0.77
     - 1.08
     - 1.06
     - 1.30
   * - ``g_field[2]``
     - 0.81
     - 1.11
     - 1.03
     - 1.28
   * - ``g_field[3]``
     - 0.92
     - 1.22
     - 1.25
     - 1.49
   * - ``g_field[4]``
     - 0.71
     - 1.02
     - 1.08
     - 1.32
   * - ``g_field[5]``
     - 0.74
     - 1.04
     - 1.02
     - 1.26
   * - ``g_field[6]``
     - 0.77
     - 1.07
     - 1.00
     - 1.25
   * - ``g_field[7]``
     - 0.87
     - 1.18
     - 1.22
     - 1.46

The partition's own drop is 0.31% on VDD and 0.24% on VSS in every copy.
The worst sum is 1.49% (VSS of ``g_field[3]``, at the east end of the lower
row), or 1.86% at 1.25 times peak power. The SRAM power is the specified
figure and the rest comes from the testbench's workload.

ECO 1: key parity (release 1.1)
-------------------------------

Release 1.1 adds the key parity check of the plan to release 1.0's routed
top, as a scripted stage (``make eco-final``) that starts from the
database that ``make signoff`` builds for release 1.0. The partitions and
their views, GDS and placement are release 1.0's. The stage writes the
ECO'd top to ``build/pcl_top_eco1/final``, and ``make eco-gds`` merges its
GDS with release 1.0's partition GDS.

Patch
~~~~~

The RTL, constraint, bench, model and case changes are patches in ``eco/``
that make applies to a copy of the sources under
``build/pcl_top_eco1/src``, so the released sources stay as they are. The
patched RTL is synthesized with the release's script, and
``flow/pcl_top_eco1/patch.py`` compares it with release 1.0's synthesized
netlist. Synthesis sizes and restructures logic that did not change, so the
comparison is by function: both netlists are simulated on the same 1,024
random values of every register and input, with each cell's function from
Liberty. The comparison finds 8 new ports, 28 new registers and one
existing register whose input changed (``u_priority.error``, which now also
takes the parity flag). The patch copies the fan-in cones of those 29
registers from the new netlist, 433 gates, and removes the old cone of
``u_priority.error``, an OR gate and its buffer (``_27170_`` and
``rebuffer3145``).

Placement and scan
~~~~~~~~~~~~~~~~~~

The released layout has no spare cells, and its spine rows are full of
filler and decap cells, so every new cell is a cell of its own on every
layer from M1 up. Each new cell starts at the mean position of what it
connects to (a released net pulls with its driver alone, so that a new load
of a long net sits near its source), the filler and decap cells within 3 um
and one row of it give way (3,969 of them), and only the new cells are
legalized, with every other cell locked. The gaps are filled again
afterwards.

The ``key_parity`` pins are placed on M4 on the west edge, at the free track
nearest the middle of each field's ``key_data`` pins, two tracks clear of
every pin and strap. The key bands are full, so bits 0 to 3 sit just north
of the lower band (158.94 to 159.37 um) and bits 4 to 7 just south of the
upper band (179.05 to 179.48 um). Each gets a port buffer, as every key bit
has.

The new flops join the clock tree at the nearest leaf net of ``clk`` and the
scan enable tree at the nearest net that drives released flops' scan
enables. They are spliced into chains 10 to 14 two at a time, each pair at
the link that adds the least wire, so that every chain keeps its polarity
and its end inverter. The key parity flops went onto chain 10 (now 1,080
flops) and the flag line onto chain 11 (now 1,092), both far below the
partitions' 1,439. The stage writes the scan report of chains 10 to 14
anew, and ``make eco-top-scan`` shifts through all 16 chains.

Repair and routing
~~~~~~~~~~~~~~~~~~

Repair holds every released cell: each is dont_touch and locked, since
repair legalizes the cells that it adds and otherwise shifts dont_touch
neighbours for them (a first trial moved one released buffer by 0.54 um).
Released nets stay untouched too, but for those that gained a new pin,
which repair may buffer. New paths get a hold margin of 25 ps. The router
follows every edit incrementally, and the nets with a pin of a new cell,
and the released nets that lost one, are routed again in detail. A round
ends with extraction, and a second round runs when setup or hold (below
2 ps) or a slew, capacitance or fanout limit is missed. In the first trials
the new flops' scan enables hung on the trunk of the scan enable tree, with
a slew of 760 ps, and hold repair found no room beside the key's own hold
buffers at the west edge until the fillers around the new cells were
cleared before each repair.

The ECO'd top's own sign-off configuration (``signoff/pcl_top_eco1.toml``)
has the locked limits of the top, the patched design description
(``designs/pcl_top_eco1.json``) and a frozen table against release 1.0's
routed database: no released cell moved or resized, removals only in
``u_priority.error``'s cone, the outline, the released pins by shape and by
order, and the clock tree but for the 28 new flops. Its goals bound the
ECO's size from the patch: 590 cells added at most (469 in the patch and a
quarter as many again for repair), 2 removed, none resized or moved, and
1,100 nets routed again at most.


The 1.2 GHz grade (release 2.0)
-------------------------------

The grade's top runs the same flow with ``GRADE=1200`` (``make
grade-top-final``), with the grade's partition views (the partition's
physical design document has its settings). Two things differ from the
release: the pins, which are copied from release 1.1's routed top, and the
power grid.

Pins
~~~~

The grade drops into release 1.1's place, so the floorplan does not place
pins. It reads the PINS section of release 1.1's routed DEF
(``TOP_PINS_FROM``, a copy under ``build/grade_1200``) and draws each signal
pin on its layer as a box of the same corners, marked FIRM. Drawing a pin by
its centre rounded the 69 nm width of the M6 pins to 70 nm, which sign-off's
frozen check caught. The floorplan fails on a pin it can't read, on a port
with no pin in the DEF and on a pin without a port.

Grid
~~~~

At 1.2 GHz the top draws 277 mW for the sustained workload, 14% over
release 1.1, and the release's grid reads 2.10% (VDD) and 2.35% (VSS) at the
assumed pad, over the top's 1.8%, and 2.46% and 2.92% with one feed point a
bump. The grade keeps the release's spine grid and its full-height M7
straps, and spends the spare capacity of M8 and M9, which carry no signals.

.. list-table::
   :header-rows: 1

   * - Layer
     - Release
     - Grade
   * - M8
     - 1.6 um straps, 5.2 um pitch a pair
     - 2.0 um straps, 6.0 um pitch a pair, 1.0 um apart
   * - M9
     - three 1.6 um straps a bump column, 5.6 um apart
     - eleven 1.9 um straps a bump column, 3.95 um apart
   * - M7 drops
     - none
     - twelve 0.16 um straps over the spine's first 52 um, stacked to the
       rails

The M8 straps are the widest the rules allow at 1.0 um spacing. Each bump
column's eleven M9 straps spread over 41 of every 50 um, and five lie under a
bump's 16 um pad, so current leaves a bump both ways along M9 and M8, which
is what a single feed point needs. The pitch is not tighter because the grid
generator drops an M9 strap within 2 um of another of its net drawn before
it, which is also why the release's five straps at 2.8 um came out as three.

Most of the release's drop at the spine's west end lies below M6, in the
0.09 um M3 straps and the M3 to M6 stacks that feed the top rows, where the
key registers and their port and hold buffers crowd the rows. Twelve narrow
M7 drops over the spine alone therefore stack vias down to every M2 rail of
their net: one VDD and VSS pair at x = 2.7 um and five more every 10.8 um
from 7.6 to 51.4 um, between the full-height M7 straps. They are a grid of
their own, defined before the upper straps, because a grid connects only its
own shapes and those of grids before it, and in the spine's grid every
full-height M7 strap would get a stack on every rail. The drops take about
60 of the spine's 12,520 M7 tracks (0.5%), and about 7% over the first
52 um, where routed M7 wire fills 1.2% of the track length.

.. list-table:: Static drop of the grade's top at peak power (run 303)
   :header-rows: 1

   * - Figure
     - Limit
     - Release grid, pad
     - Release grid, one point a bump
     - Grade grid, pad
     - Grade grid, one point a bump
   * - Top, VDD (%)
     - 1.8
     - 2.10
     - 2.46
     - 0.88
     - 1.43
   * - Top, VSS (%)
     - 1.8
     - 2.35
     - 2.92
     - 1.23
     - 1.58
   * - Worst copy summed (%)
     - 2.4
     - 1.78
     - 2.23
     - 1.60
     - 1.95

With the grade's grid the worst cell of the top is no longer at the west
end but at the east partition copies, where sign-off's solver puts a copy's
current on its M6 straps. With one feed point a bump the top keeps 0.22
points of its 1.8%, so the grade's sign-off no longer rests on the assumed
pad. ``make signoff`` runs the single-feed case on the grade as one of its
own checks.

Timing
~~~~~~

The top's path classes are in run 305. The grade's top met 833 ps with the
release's top flow, synthesis at the new period being the only step that
closure needed. The group registers at edge 22 (the lowest set bit of each
64-bit group) are its worst class, as in release 1.1. At sign-off (run
306) the top has +47.3 ps of setup at SS and +8.5 ps of hold at FF, and the
flat run across both levels +46.7 ps and +6.7 ps.

.. image:: images/pcl_top_1200_layout.png
   :alt: Routed classifier top of the 1.2 GHz grade


ECO 2: the supply grid (release 1.2)
------------------------------------

Release 1.2 is release 1.1 with a new supply grid, made as a metal-only
ECO on release 1.1's routed top (``make eco2-final``, ``flow/pcl_top_eco2``),
so that the top meets its 1.8% with one feed point a bump as well as at the
assumed 16 um pad, and the chip can take it in its metal masks with release
1.1's base layers. Every cell with its place, orientation and fill, the
netlist, the clock tree and its wiring, the outline and the signal pins are
release 1.1's; the partitions are release 1.0's. This section is the ECO's
plan; its review is in the design review (K1 to K3 and the rows after them)
and its results in the run records (runs 308 to 311).

Release 1.1's drop map
~~~~~~~~~~~~~~~~~~~~~~

With one feed point a bump (run 308, which repeats run 302 on the build
that ``make signoff`` makes) release 1.1's top reads 1.78% on VDD and 2.05%
on VSS at 244.0 mW, both worst at the port buffers in the top rows of the
spine's west end: VSS at ``port_buffer8855`` (2.40, 187.92) um and VDD at
``port_buffer8885`` (2.40, 188.19) um. Every spine cell above 1.7% lies
west of x = 20 um and in the rows from 183.9 um up, above the spine's top
M6 straps (181.31 and 181.69 um): there the current climbs 6.5 um of 0.09
um M3 strap and one M3 to M6 stack of about 12 ohm (run 302), about 1.0% of
the drop, and the rest is the grid above M6 and the 75 um to the nearest
bump column. Below the top M6 straps no cell exceeds 1.7%.

Grid
~~~~

The grid step (``grid.tcl``) removes release 1.1's supply wires and pins,
and the grid generator draws the whole grid again: the spine's rails, M3
and M6 straps and the full-height M7 straps with release 1.1's settings,
M8 at 2.0 um on a 6.0 um pair pitch (1.6 on 5.2 before), eleven 1.9 um M9
straps on a 3.95 um pitch under each bump column (three 1.6 um straps on
5.6 before), as release 2.0 has, and the drops. The generator stretches the
spine's M6 straps to the drops west of them; each is set back to release
1.1's length, and the step then checks every supply shape below M7 against
release 1.1's and stops on any difference. M8 and M9 carry no signal, so
the new straps meet nothing but the supply's own vias.

Drops
~~~~~

A drop is an M7 strap of 0.16 um with a via stack down to every M2 rail of
its net in the rows it serves, tied to an M8 strap of its net above. The
sites come from release 1.1's drop map (``drop_sites.py``): the spine's
cells above 1.6% are served by the nearest of release 2.0's drop columns (a
VSS and VDD pair at 2.66 and 3.26 um, then a pair every 10.8 um), over the
rows those cells fill and one row beyond. That gives four drops (committed
in ``flow/pcl_top_eco2/drop_sites.txt``, which ``make eco2-supply`` makes
again from the drop map and compares):

.. list-table:: Drops of release 1.2 (runs 309 and 310)
   :header-rows: 1

   * - Net
     - x (um)
     - Rows (um)
     - Stacks
   * - VSS
     - 2.660
     - 182.79 to 188.73
     - 11
   * - VSS
     - 7.368 (asked 7.560)
     - 183.33 to 188.73
     - 10
   * - VSS
     - 18.360
     - 185.49 to 188.73
     - 5 (one left out)
   * - VDD
     - 3.260
     - 186.30 to 188.46
     - 4

The VSS and VDD drops at 2.66 and 3.26 um lie 0.26 and 0.86 um from the
worst cells (K1). A drop moves by whole M7 tracks, up to four, until its
strap clears every clock wire on M7 by the layer's spacing and 0.1 um: the
one at 7.56 um moved three tracks west. A stack whose metal comes as close
to a clock wire on M2 to M7 is left out, and the drop check runs on the
grid without it: the stack at (18.36, 186.84) um was left out. With cells
above 1.7% the VDD drop took only the rows from 187.4 um, and the committed
grid's own run then found its worst VDD cell just below them (1.45% with
one feed point, L3). Trials with more drops (cells above 1.5%, or six
drops over every top row) gave the same worst figures and met more nets
(run 309).

Reroute
~~~~~~~

The data nets that a new shape meets are those whose wires come within the
layer's spacing of a drop's strap or stack: 45, key port nets among them.
No clock net is met. The router also moves neighbours and clock trunks of
whatever it routes, whatever their wire type, so they are routed in a
scratch session (``reroute.tcl``) that reads the grid step's DEF and turns
every other net, all 310 clock nets among them, into special wiring with
its own shapes, which the router keeps. A special net loses its
non-default rule, so each clock shape on M3 to M7 near the met nets gets an
obstruction grown by the rule's extra spacing (twice the layer's), and the
routed nets keep the clock rule's spacing as in release 1.1 (L1). Where the
router's result still has a violation with a held data net, that net is
freed and routed too, in a further round from the last round's wires; a
clock net is never freed. The first round left 21 violations, each between
a stack's pad on M4 to M7 and a held data net that the plain spacing test
had not met (end-of-line, corner and wide-metal rules), which freed 12
nets; the second round closed with none. The keep-outs are then removed,
and the router's own check of the whole scratch layout must find no
violation. ``splice.py`` puts the 57 routed nets' NETS entries into the
grid step's DEF and leaves every other entry as it is, byte for byte; the
57 it counts are the ECO's bound on rerouted nets, and ``make
eco2-clock-wiring`` checks that every clock net's wiring equals release
1.1's and that exactly those nets changed.

Expected figures and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the reroute the drawn grid was judged by sign-off's drop check in
both feed cases (run 309): with one feed point a bump 1.27% on VDD, worst at
a port buffer at (2.40, 184.95) um, and 1.39% on VSS, worst at a partition's
pins far from the west end; at the 16 um pad 0.94% and 1.09%. Release 2.0's
grid scaled by 244/277 gives about 1.1% and 1.4%. Every partition copy,
both levels added, is expected near 1.6% at peak and 2.0% at 1.25 times
peak with one feed point.

No cell may be added or resized, so hold can be mended only by a drawn
detour on a data net. The ECO keeps its own margin of 2 ps of hold at FF in
both modes: the final step stops below it on the layout flow's timing, and
sign-off's goals and flat timing hold it. A longer data wire only adds hold
margin, and no clock wire moves, but the wider M8 and M9 load the M7 clock
trunks: from the same extraction as release 1.1's, the mean arrival moves
by +0.3 ps on ``clk`` and +1.6 ps on ``ring_clk`` at FF (+0.5 and +2.5 ps at
SS), with the skew between partition pins and top registers within 1 ps of
release 1.1's (L2). Sign-off's goals bound each clock's mean arrival to
3 ps of release 1.1's. The layout flow's own timing of the ECO reads
+5.8 ps of hold at FF where release 1.1 reads +5.7 ps (sign-off's figures
are in run 310).

The spine's west end in release 1.1 and in release 1.2, supply wiring up
to M7 with the rerouted nets highlighted (``make eco2-picture``): the four
drops are the narrow M7 straps between the full-height ones.

.. image:: images/pcl_top_eco2_west_1.1.png
   :alt: West end of the spine in release 1.1, supply wiring up to M7

.. image:: images/pcl_top_eco2_west_1.2.png
   :alt: West end of the spine in release 1.2, with the drops and the rerouted nets

The worst partition copy of release 1.2, both levels added, at 1.25 times
peak with one feed point a bump (``make eco2-ir-picture``, ``g_field[7]``,
2.05% on VSS, run 310):

.. image:: images/pcl_top_eco2_ir_worst_copy.png
   :alt: Summed drop of g_field[7] at 1.25 times peak, one feed point a bump, run 310
