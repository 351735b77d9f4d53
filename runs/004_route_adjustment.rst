004 First global route: overflow over the rule SRAMs
====================================================

``make field-route`` on the clock tree of run 003.

The first global route, with a quarter of the tracks kept on every layer
(the platform's setting), overflowed:

.. code-block:: text

   global route: 93 gcell edges over their adjusted capacity
   violation type: Horizontal congestion
     srcs: net:match_vector[182] net:match_vector[198] net:match_vector[206] ...
     comment: capacity:6 usage:7 congestion:1
     bbox = (79.8000, 132.8100) - (80.3700, 133.3800)

Grouped by place, every overflowing edge but a few in the first rule channel
was horizontal, between band 3 (y 115.9 to 132.5) and the north edge, over
the rule SRAMs. The SRAMs block M1 to M4, so M6 is the only horizontal
layer there, and it carries the ``match_vector`` bits from the rule
channels to their pins and the write data to the rule SRAMs. M5 and M6
reach no cell pin and need little room for pin access, so they now keep a
twentieth of their tracks and M2 to M4 keep a quarter. Run 005 tried a tenth.

The same run stopped at fill (``DPL-0050``): the rows held SLVT cells and
only LVT fillers were offered. The fill list now has both flavours.

.. list-table::
   :header-rows: 1

   * - Route
     - Overflowing edges
     - Router violations
   * - 0.25 on every layer (this run)
     - 93
     - not reached
   * - 0.10 on M5 and M6 (run 005)
     - 1, then 5 after repair
     - 4
   * - 0.05 on M5 and M6 (run 006)
     - 0
     - 0
