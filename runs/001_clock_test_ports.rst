001 Clock tree with the test ports free
=======================================

``make field-clock``, first version of the clock step. To get the chain
hops of shift mode into hold repair, the case analysis on ``scan_en`` and
``test_mode`` was taken off for the whole step.

Setup repair then started from a large miss:

.. code-block:: text

   0 | +0.0% | -270.962 | -74246.1 | 700 | g_level[2].u_level.u_sram.u_macro/addr_in[0]
   Startpoint: test_mode (input port clocked by clk)
   -271.0   slack (VIOLATED)

The worst path runs from ``test_mode`` through the SRAM enable logic into a
node SRAM's address, and the next from ``scan_en`` into the scan enables of
the ring registers under the 943 ps crossing bound. Neither exists in
``func``, where both ports are held at 0. Chasing them, setup repair made
1,328 threshold swaps.

The fix keeps the constraints as written for setup and frees ``scan_en``
alone, and only for the hold repair. Hold does not depend on the period, so
the shift hops are covered all the same. ``test_mode`` stays at 0, since
it only switches between modes.

.. list-table::
   :header-rows: 1

   * - Clock step
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Threshold swaps in setup repair
   * - test ports free
     - -271.0
     - -74,246
     - 1,328
   * - ``scan_en`` free for hold alone
     - +40.6
     - 0
     - 249

Hold at FF was not judged in this run. The SRAMs were already on the
register tree, which run 002 deals with.
