002 SRAM clocks on the leaf parents
===================================

``make field-clock`` with the SRAM clock pins taken off before the tree and
each SRAM hung on the register tree through a buffer of the leaf's size,
driven from the net that feeds the nearest leaf. Hold was repaired to
15 ps.

The repair stopped short of its margin on the node SRAM addresses:

.. code-block:: text

   hold repair: stopped short of its margin (message in tools/log_excerpts.rst)
   g_level[6].u_level.u_sram.u_macro/addr_in[4]  217.31  217.96  0.66 (MET)
   Startpoint: g_level[5].u_level.word_payload[35]$_DFF_P_
     130.2 clock network delay  (launch)
     173.2 clock network delay  (SRAM)

These paths are the level loops, from the previous level's word register
through the count, add and address mux. Their nets were held against hold
padding, as the plan asks, and their shortest path is under 100 ps at FF,
against 50 ps of SRAM hold. The SRAM clock arrived 43 ps after the launching
register, because its buffer stands at the SRAM pin, far from the net's
driver.

The fix chooses each node SRAM's buffer among the nets up to two levels
above the leaf and the three buffer sizes, by the timer: it keeps the first
choice that leaves the loop's hold at FF and the address setup and read at
SS 20 ps over their margins, or else the best balance.

.. list-table::
   :header-rows: 1

   * - Clock step
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Worst loop hold at FF (ps)
   * - SRAM on the leaf's parent (this run)
     - +40.7
     - +0.7
     - 0.7
   * - SRAM branch chosen by the timer (run 003)
     - +71.9
     - +15.0
     - 26.0

Figures are on estimated wires. The SRAM views are typical only, so every
figure that touches them is an estimate.
