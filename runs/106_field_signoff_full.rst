106 Whole sign-off on the new power grid
========================================

``signoff run signoff/pcl_field.toml --out build/signoff/pcl_field_full
--record`` on the layout of run 105 (new grid, the ``pcl_ring_node``
change, one ECO round). No other whole sign-off ran on the machine.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.23129 % (at most 0.6), 1.62 mV at clkbuf_3_3__f_clk (114.48, 130.95)
           drop/VSS: 0.20514 % (at most 0.6), 1.44 mV at clkbuf_3_3__f_clk (114.48, 131.22)
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF PASS pcl_field: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +90.1 ps at SS (the longest match so far in level 6), and hold
+13.8 ps at FF, on ``ring_rst_n`` into the ring node's reset register. The
worst hold of run 008, a level loop at FF, is no longer the worst. Port
registers sit within 7 ps of the mean clock arrival, and the worst clock
slew at a register is 24 ps at TT. ``--record`` wrote the figures to
``runs/signoff.csv``.

The bench, coverage, mutants and gate-level checks run on the testbench,
which another change is updating, and passed here as they stand. The
mutants check caught 29 of 30 mutants (at least 85% needed) and 18 of 20
control mutants (at least 70%). Its survivors are the constant resets of
``field_valid_q`` and of a level's ``out_valid``, and the reset term of the
scheduler's ``pending``. The DRC deck ran on 60 of the
die's 300 windows, and the SRAMs have no layout, so DRC and LVS take them as
their LEF pins. Power and drop rest on the SRAMs' specified figures and are
estimates, as is every path that touches an SRAM.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 106
   * - Setup slack at SS
     - +101.3 ps
     - +90.1 ps
   * - Hold slack at FF
     - +12.4 ps
     - +13.8 ps
   * - Power (SRAMs at)
     - 69.6 mW (Liberty and specification)
     - 28.5 mW (specification)
   * - Static drop, VDD and VSS
     - 0.65% and 0.76%
     - 0.231% and 0.205%
   * - Cell area
     - 1,233 um2
     - 1,223 um2
   * - Wire length
     - 156,806 um
     - 157,172 um
   * - Checks passed
     - 22
     - 27
