201 First route of the top on the built partition's views
=========================================================

``make top-route`` with the partition's abstract and timing models as its
flow writes them, clock step at a 10 ps hold margin.

.. code-block:: text

   repair: 6,111 nets into or over the partitions buffered against crosstalk
   repair: 7,089 buffers in 6,772 nets, then 5,989 hold buffers
   Violations left: 216 Short on M5, 197 Short on M6, 161 Metal Spacing on M6,
     64 Lef58EolKeepOut on M6, 49 Metal Spacing on M5, ...
   route: 770 violations after detailed routing
     13 at ( 156.98 189.00 ) - ( 157.43 189.14 ): pins or wires hemmed in by
     obstructions or supply wires

Every violation lay on a partition's pin edge, most of them on the upper
row. The abstract writer gives each layer the partition's own shapes grown by
a spacing, and along the north edge the grown M5 wires of the pins merge into
one shape over x = 11.04 to 14.42 um and y = 148.972 to 149.04 um that
covers the ``field_data`` pins themselves. The top's wires that land on a pin
short to it, and the router reached other pins from M6 tracks inside the
partition's outline, where the grown shapes leave gaps.

Separately, global-route repair buffered every net into or over a partition
against crosstalk (7,089 buffers), which no limit asks for, and the hold
repair that followed added 5,989 more.

We tried three run-time copies of the abstract, each from floorplan to route:

.. list-table::
   :header-rows: 1

   * - Abstract as the top reads it
     - Router violations
   * - As written (grown shapes)
     - 770
   * - Grown shapes, cut clear of the pins' columns
     - 19,696
   * - M1 to M5 whole and M6 outside the bands, pins cut out
     - 18,292
   * - M1 to M5 whole and M6 outside the bands, nothing cut out
     - 0
   * - As above, M6 supply pins cut out
     - 0

The router reaches a pin inside a blockage that covers the whole layer, but
not one whose blockage has been cut around it. The flow now uses the last
copy (``flow/pcl_top/abstract.tcl``), so that the M7 vias land on the supply
straps clear of the blockage, and sign-off reads the same file. The steps of
the top turn the crosstalk repair off after loading a design; global-route
repair then added 174 buffers instead of 7,089.

Not checked here: timing on the routed copies (the copies differ only above
the partitions, where nothing of the top is placed), and the merged GDS.
