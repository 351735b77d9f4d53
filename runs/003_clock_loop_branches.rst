003 SRAM clock branches and hold off the loops
==============================================

``make field-clock`` with each node SRAM's clock buffer chosen by the timer,
as run 002 decided. The loops' hold at FF rose to 25 to 44 ps, and the step then
met 15 ps of hold everywhere. The loop check, added with this run, found a
hold buffer on the level-1 loop:

.. code-block:: text

   Error: clock: hold buffer hold1270 on the level loop
   LOOPHOLD hold1270 in _01297_ out net1250: {hold1270 Y} {_08864_ A} {_08865_ A}
      in-net: g_level\[1\].u_level.word_payload\[37\]$_DFF_P_ SDFHx2_ASAP7_75t_L QN
      in-net: g_level\[1\].u_level.word_payload\[36\]$_DFF_P_ SDFHx1_ASAP7_75t_L SI

The setup repair pads the hold that its own moves break, and had put
``hold1270`` on the level-1 loop before the loop nets were held. A trial
before this one showed a second way onto the loop: the hold repair, with
the loop nets held, slowed loop registers for their scan hops and moved the
loop behind a buffer. Hold buffers that setup
repair left on a loop are now taken off, the loop registers are held as well
as the nets, and every chain hop out of a loop register gets a buffer of its
own first. The step fails if a hold buffer stays on a loop.

.. list-table::
   :header-rows: 1

   * - Clock step
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Worst loop hold at FF (ps)
     - Hold buffers on loops
   * - branches chosen, loop nets held
     - +71.9
     - +15.0
     - 26.0
     - 1
   * - loop registers held too, hops buffered
     - +71.9
     - +15.0
     - 26.0
     - 0

Figures are on estimated wires and rest on the typical-only SRAM views.
