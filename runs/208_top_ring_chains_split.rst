208 Ring chains split in two
============================

843f62c runs partitions 0 to 3 on chain 8 and 7 to 4 on chain 9, and the
top's ``clk`` flops on five chains (10 to 14), so that no chain is longer
than a partition's ``clk`` chain. The top was laid out in a scratch build
on the partition of run 106.

.. code-block:: text

   eco: routed, SS: setup 78.5, hold with scan_en free 24.7 (ps)
   eco: routed, FF: setup 260.0, hold with scan_en free 6.8 (ps)
   eco: 0 routing violations, left: nothing
       8  ring_clk     888       888  true      true           0  pass
       9  ring_clk     888       888  true      true           0  pass
      12  clk         1073      1073  true      true           0  pass
      15  ring_clk      85        85  true      true           0  pass
   SCAN PASS: 16 chains, 1503 shift edges

``signoff run --only equiv,rtl`` on this layout, with ``[[inserted]]``
naming the ports of chains 10 to 15 alone, compared ``scan_out[0]`` to
``scan_out[9]`` too and passed both. A glob over the bit numbers
(``scan_in?1[0-5]?``) was refused as matching no port, so the entry lists
the twelve ports by name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 207
     - Run 208
   * - Longest chain (flops)
     - 1,776
     - 1,439
   * - Setup at SS after the ECO (ps)
     - +54.9
     - +78.5
   * - Hold at FF, ``scan_en`` free (ps)
     - +8.5
     - +6.8
