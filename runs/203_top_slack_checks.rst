203 Timing and electrical checks of the first routed top
========================================================

``signoff run signoff/pcl_top.toml --only slack,electrical,clocks`` on the
first final layout, then the fast checks of the layout.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 6 pins over; worst g_field[2].u_field/test_mode 0.3416 ns (at most 0.3075)
     fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, rst_n
   FAIL  crossings    1 of 2 items passed
     fail unlisted/func: 4 crossings with no [[crossing]] entry

``test_mode`` is held by case analysis in both modes, so repair and the
flow's own limit checks never looked at it, and one buffer drove it across
the die to all eight partitions. The reset pins had port buffers after the
clock step, but setup repair took them out again. The crossings were the
reset controller's two pin synchronizers and its two synchronizers between
the clocks.

Fixes: repair runs with the case analysis on ``scan_en`` and ``test_mode``
lifted in the clock, route and ECO steps, and the ECO counts slew with both
ports free. The port buffers are held with ``set_dont_touch``. The four
crossings are listed with their reasons in ``signoff/pcl_top.toml``, the
resets in functional mode only.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Worst slew at a partition's ``test_mode`` (SS)
     - 341.6 ps
     - within 307.5 ps
   * - Ports without a buffer
     - 2
     - 0
   * - Unlisted crossings
     - 4
     - 0
   * - Setup WNS, sign-off
     - +83.0 ps
     - +88.0 ps
   * - Hold WNS, sign-off
     - +9.5 ps
     - +8.5 ps

The figures after the fixes come from the next whole run (204).
