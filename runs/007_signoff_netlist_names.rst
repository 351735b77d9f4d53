007 First whole sign-off: a net named like its inverter, and bare input ports
=============================================================================

``signoff run signoff/pcl_field.toml --out build/signoff/pcl_field_full`` on
the layout of run 006.

.. code-block:: text

   ERROR rtl          yosys exited with 1: .../layout/final.v:40041: ERROR: Failed to detect width for identifier \scan_out_inv_0!
   FAIL  parasitics   1 of 9569 loaded nets have no or partial parasitics (unrouted or open?): scan_out_inv_0
   FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: field_data[20], field_valid, ring_in_data[0], ring_in_valid
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL pcl_field (not signed off): 15 passed; failed: bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, electrical, record

The scan stitching gives an odd chain an inverter before ``scan_out`` and
named both the inverter and its output net ``scan_out_inv_0``. The netlist
that sign-off writes from the DEF then declares a wire and an instance of
one name, which Yosys refuses, so every check that reads the netlist
(equiv, rtl, structure, crossings, gatesim, power, ir) could not run, and
the net's parasitics were lost. The net is now ``scan_out_end_0``.

Most input ports had a buffer only because hold repair happened to pad
them. The clock step now buffers every switching input at its pin
(73 buffers) before the tree. Clock inputs and the test ports under case
analysis are left out.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 007
     - After the fixes (``--only slack,electrical,parasitics,structure,crossings``)
   * - setup slack
     - +50.5 ps
     - +101.3 ps
   * - hold slack
     - +12.2 ps
     - +12.4 ps
   * - parasitics
     - 1 net without
     - pass
   * - electrical
     - 4 ports without a buffer
     - pass
   * - structure
     - could not run
     - pass
   * - crossings
     - could not run
     - 3,922 unlisted

The crossings were all of the table-write handshake. Two ``[[crossing]]``
entries now list them: the request and the acknowledge as synchronisers,
and the held command (address, data, mask, memory code) as qualified by the
synchronized request. ``--only crossings`` then passed, 4 of 4.

The bench, coverage and mutants checks failed on the testbench, which is
still being finished (the directed and random runs stop at the watchdog with
no key sent). The record check failed because ``runs/signoff.csv`` had no
row yet.
