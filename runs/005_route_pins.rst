005 Second route: pins on an M5 strap
=====================================

``make field-route`` with a tenth of the tracks kept on M5 and M6 and the
fill list fixed (run 004). Global routing still overflowed on one edge, and
on five after the repair on global routes, all over the rule SRAMs at the
north edge. M6 keeps a twentieth from here on, and the route ends without
overflow.

Detailed routing left four violations, all at two ring pins:

.. code-block:: text

   violation type: Short
     srcs: net:ring_in_data[5] net:VSS
     bbox = (32.6400, 148.9560) - (32.6640, 149.0400) on Layer M5

The pins are placed before the power grid, and these two landed on an M5
strap (x 32.64 to 32.76) that runs up to the north edge. Placement now
starts by moving each signal pin that a strap of its layer covers, or comes
within two spacings of, to the nearest free track.

.. list-table::
   :header-rows: 1

   * - Route
     - Overflowing edges
     - Router violations
   * - 0.10 on M5 and M6 (this run)
     - 1, then 5 after repair
     - 4
   * - 0.05 on M5 and M6, pins moved off straps (run 006)
     - 0
     - 0

The step also stopped once at ``check_antennas`` (``ANT-9700``): the
technology LEF has no antenna rules, so the check now runs only where a
layer has them.
