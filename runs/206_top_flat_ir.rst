206 Flat timing and the drop in every partition copy
====================================================

``make flat-timing`` and ``make ir-instances`` on the layout of run 205,
with the partition's final netlist and SPEF and its whole sign-off run
(106).

.. code-block:: text

   run            setup (ps)     TNS (ps)    hold (ps)
   func_SS              73.9          0.0         24.6  pass
   func_FF             281.2          0.0          7.7  pass
   shift_SS           4434.3          0.0         24.6  pass
   shift_FF           4634.9          0.0          5.7  pass
   flat timing: pass
   ir per instance: pass, worst sum 1.449% against 2.4% at peak power
     (1.811% against 3% at 1.25 times peak)

The first flat sessions ran in the layout tool, whose ``read_spef -path``
found no partition instance once the netlists were linked with their
hierarchy, and linked flat they merged each boundary net, so that the top's
SPEF could not be read. OpenSTA reads both, and runs each corner and mode
in about two and a half minutes. The first trial also found that four scan
nets of the top bore the name of their segment's end cell, which broke the
top's SPEF (``pin scan_segment_end_8:25 not found``). The nets are now named
``scan_segment_out_N``.

Flat timing agrees with sign-off's timing through the partition's models to
within a few picoseconds: setup 73.9 against 76.6 ps at SS, and hold at FF
7.7 against 7.0 ps. The worst paths are the top's own (group priority for
setup, the ring input and a scan hop for hold), and no path between the
levels is among the ten worst at FF hold.

.. list-table:: Worst drop (% of 0.7 V)
   :header-rows: 1

   * - Net
     - Partition alone
     - Top at the copy
     - Sum, worst copy
   * - VDD
     - 0.23
     - 0.92
     - 1.15 (``g_field[3]``)
   * - VSS
     - 0.21
     - 1.24
     - 1.45 (``g_field[3]``)

The top's report gives one node voltage for each supply pin of a copy, so
the top's part is the same over a copy's map. The drop along a copy's M6
straps, between the M7 vias, is not resolved.
