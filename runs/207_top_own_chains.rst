207 Top chains of the top's own flops
=====================================

The RTL of a221bae wires every partition chain to the top's scan ports and
gives the top's own flops chains 9 to 15, so that the layout no longer
rewires the partitions' ``scan_in`` pins (runs 205 and 206). The top was
laid out again on the partition of run 106 and its whole sign-off started.

.. code-block:: text

   eco: routed, SS: setup 54.9, hold with scan_en free 25.9 (ps)
   eco: routed, FF: setup 243.8, hold with scan_en free 8.5 (ps)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed

``equiv`` and ``rtl`` pass with nothing under the two pending rows, which
were therefore faults of the design and not of the command. The scan shift
check then measured the chains:

.. code-block:: text

   chain  clock     report  measured  polarity  measured   wrong  result
       0  clk         1439      1439  true      true           0  pass
       8  ring_clk    1776      1776  true      true           0  pass
       9  clk          893       893  true      true           0  pass
   SCAN PASS: 16 chains, 1840 shift edges

The partition's chains are 1,439 and 222 flops, not the 1,242 and 104 of
the stale report that the plan had used, so chain 8 through all eight ring
chains was the longest at 1,776. The check also stopped once on chain 12,
whose end inverter timing repair had rebuilt under its own name; it now
leaves the polarity of such a chain to the shift.

The sign-off was stopped during DRC, because the next change (run 208)
replaced this layout. Its drop check had solved VDD only (1.74% at a west
port buffer).
