104 Denser power grid at global route
=====================================

``make field-route`` with the new power grid (see run 105 for the drop it
answers), on the netlist after the ``pcl_ring_node`` change. Each variant
below was judged at global route, which must end without overflow before
detailed routing.

The first variant put an M5 pair 0.02 um inside every row end beside a
macro, filled the rest at 2.7 um, and set the outer M6 pairs 0.1 um from
the bands. It overflowed by one track on two gcell edges beside band 3:

.. code-block:: text

   global route: 2 gcell edges over their adjusted capacity
   violation type: Horizontal congestion
     comment: capacity:7 usage:8 congestion:1
     bbox = (63.8400, 114.5700) - (64.4100, 115.1400)
   violation type: Vertical congestion
     srcs: ... net:match_vector[161] net:match_vector[212] ...
     comment: capacity:15 usage:16 congestion:1
     bbox = (78.6600, 132.8100) - (79.2300, 133.3800)

With the M6 pairs moved to 1.5 um from the bands, four horizontal edges
overflowed at the west edge of rule SRAM 1 (x 79.8, y 133 to 147), carrying
``match_vector`` bits to their pins. To find which change did it, the same
netlist went through global route in a scratch copy of the flow:

.. list-table::
   :header-rows: 1

   * - M5 pairs
     - M6 pairs
     - Overflowing edges
   * - every 5.4 um (old grid)
     - every 5.4 um (old grid)
     - 0
   * - at the row ends, 2.7 um fill
     - every 5.4 um (old grid)
     - 4, at rule SRAM 1's pin edge
   * - at the row ends, 4.0 um fill
     - every 5.4 um (old grid)
     - 4, at rule SRAM 1's pin edge
   * - 1.0 um inside the row ends, 2.7 um fill
     - every 5.4 um (old grid)
     - 1

So the pairs at the row ends did it, not the fill. Every channel edge is an
SRAM pin edge, and a pair's via stacks land on M4 at every rail, next to
pins that stand 0.288 um apart on M4. The pairs now stand 1.0 um inside the
row ends.

With that, the M6 pairs 1.5 um from the bands and the top row left out, the
first route was clean, but after the repair on global routes six edges
overflowed over rule SRAM 1 at y 144.2 to 147.1, again ``match_vector``
bits (run 004 met the same crowding there). Above band 3, M6 is the only
free horizontal layer over the rule SRAMs, so that region now keeps two M6
pairs instead of three. A 4.0 um M5 fill with three pairs still overflowed
on five edges. With two pairs the route ended clean:

.. code-block:: text

   route: no overflow
   route: no overflow
   route: 0 violations after detailed routing
   route: the 3 reserved M6 bands are free

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow after the first route
     - After repair
   * - pairs at the row ends, M6 0.1 um from the bands
     - 2
     - not reached
   * - pairs at the row ends, M6 1.5 um from the bands
     - 4
     - not reached
   * - pairs 1.0 um inside, three M6 pairs above band 3
     - 0
     - 6
   * - pairs 1.0 um inside, two M6 pairs above band 3
     - 0
     - 0

The drop of each variant was estimated between runs with OpenROAD's own
analysis at the last run's instance powers. It matched the sign-off check
to 0.01 mV on the old grid, and gave 0.23% and 0.21% for the final grid,
which run 105 confirmed.
