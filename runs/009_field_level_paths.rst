009 Level loop and result address at placement
==============================================

``make field-paths`` on the placed partition (``4_place``) at the slow corner,
with scan flops, clock gates, the 5% and 10% derates and 30 ps of setup
uncertainty, on estimated wires and ideal clocks. It reports the worst path of
each cycle of the trie walk that the design review singled out (B1, B2).

.. code-block:: text

   level 3 read and correction        slack   142.0 ps  arrival   742.1 ps
   level 5 read and correction        slack   132.5 ps  arrival   751.7 ps
   level 2 to 3 address               slack   132.5 ps  arrival   725.5 ps
   level 3 to 4 address               slack   133.6 ps  arrival   724.4 ps
   level 6 word to longest match      slack   140.8 ps  arrival   749.1 ps
   longest match to result address    slack   559.3 ps  arrival   298.7 ps

The read-and-correct cycle (SRAM read, syndrome, compare, one XOR into the
word register) arrives at 719 to 752 ps, and the count, add and address mux
of the second cycle at 638 to 726 ps, both with 130 ps or more to spare. The
plan's estimate was about 650 and 700 ps. The worst path into an SRAM address
starts at the key's nibble (``word_field``), which selects the count mask, and
not at the node word. The longest-match register at edge 16 leaves the result
address with 559 ps; its worst path is the write slot's select of the address
multiplexer, not the longest match itself.

After routing, the whole sign-off of the same tree (run 106) reads +90.1 ps of
setup at SS over the whole partition, so the loop keeps its margin. Nothing
here was tuned on these paths.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan (with derate)
     - Placed slack
   * - Second cycle of a level
     - about 700 ps
     - 132.5 ps worst
   * - First cycle of a level
     - about 650 ps
     - 132.5 ps worst
   * - Longest match to result address
     - one register hop
     - 559.3 ps
