202 Clock balance against the partitions after routing
======================================================

The tree builder balanced the spine's registers to the partitions' insertion
within -27 to +18 ps on estimated M5 wires. On global routes the balance
slipped, and the hold repair there added 3,700 to 4,600 buffers, most of them
on the column AND registers that capture ``match_vector``.

.. code-block:: text

   clock: worst gap between the partitions' registers and the top's -26.8 ps
   SS clk: top registers 760.8 ps
     g_field\[1\].u_field  pin 502.0  insertion 189.2 to 246.3  registers 719.7  gap -41.1

The clock nets were routed on M2 to M7 with the signals, and the spine's
deep leaves took the lower layers, which the tree's M5 estimate does not
price. The top's registers therefore arrived later than planned, while the
partitions' pins, fed from higher in the tree, kept their time. The
partitions' ``match_vector`` then reached the column AND registers early
against their clock, and hold failed by up to 12 ps on global routes.

We routed the clocks again with only the clock layers changed, on the same
placed tree:

.. list-table:: Worst gap on global routes (ps)
   :header-rows: 1

   * - Clock layers
     - SS ``clk``
     - Top registers' mean arrival at SS
   * - M2 to M7
     - -41.1
     - 761
   * - M4 to M7
     - -38.1
     - 739
   * - M5 to M7
     - -25.2
     - 667

Clocks now route on M5 to M7. On the final layout, after extraction, the
partitions' registers arrive 14.7 ps early to 7.0 ps late against the
spine's at both corners. The hold repair on global routes now runs only
where hold misses its 5 ps margin, since it otherwise pads every endpoint
that meets hold narrowly (3,677 buffers in one trial). In the final run it
missed, and the repair added 3,960 buffers. Extracted, FF hold is 8.6 ps
and SS setup 76.0 ps.

Unchecked: a tree built for the routed layers from the start, and balance
inside the partitions' spread of 58 ps at SS, which only flat timing sees.
