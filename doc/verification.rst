Verification plan
=================

Borage-PCL is verified at the ports of ``pcl_top`` by one self-checking
testbench, ``pcl_tb``. The expected answers come from a reference model written
from the interface specification, not from the RTL. The partitions are tested
where they stand, through the top.

The work is split three ways:

* ``model/pcl_model.py`` is the reference model. It builds rule sets, encodes
  them into the root, node, result and rule-vector images of each partition,
  turns the images into ring commands and classifies keys with the per-field
  walk and the top merge.
* ``model/gen_cases.py`` runs the model and writes the cases into
  ``tests/cases/``. The case files are committed beside their generator.
* ``tb/pcl_tb.sv`` drives the key and ring ports, plays the host of the ring
  and checks every output in every cycle.


Reference model
---------------

The model follows the specification step by step. The root table holds
prefixes of length 0 to 7 by expansion, so a /0 sets ``has_result`` in all
256 entries. Levels 1 to 6 are tree-bitmap nodes of stride 4, each stored
with its Hsiao check bits, and a /32 sits in the external bitmap of its
level-6 node. Children and results are laid out in consecutive blocks, and
address arithmetic wraps at 256. The model applies its own ring commands to
an empty image before it classifies, so the encoding, the command format and
the walk are all exercised together.

The model can also change a rule set in place. Words that don't change keep
their addresses, new nodes and result blocks go to free addresses, and only
the topmost changed word is rewritten where it stands. Written child first,
such an update flips every key from the old answer to the new one with a
single write, which is what the update runs need.

``python3 model/pcl_model.py selfcheck`` checks the model against itself. For
random tables it compares the encoded walk of every field with a brute-force
longest-prefix match, and the merged result with the lowest rule whose eight
prefixes all match. It also checks that the fresh words of an update are
invisible until the in-place write, and that every single-bit error of the
code is corrected and every double-bit error is detected.


Cases
-----

The case files are ``$readmemh`` text with a comment line on top. Each ends
with a line of ``f`` digits. ``make cases`` writes them again and
``make cases-check`` fails when the committed files differ from what the model
writes. The model reads ``RULES`` from ``rtl/pcl_config.vh``, so the cases must
be written again whenever it changes. They take about 1.1 MB in all.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``*_load.mem``
     - Ring commands that load a table: group, header and four data words
       a line
   * - ``*_commands.mem``
     - Further commands of a run, by group (illegal commands, error
       injections, edits, updates)
   * - ``*_keys.mem``
     - Keys with their expected result in up to four table states
       (``hit``, ``error`` and rule)
   * - ``*_rules.mem``
     - A rule list (index, then length and value of each field) from which
       the bench draws random keys and finds their answers by brute force

Four tables are used. The directed table nests a chain of prefixes in every
field, with rule numbers ranked so that a result names the longest match,
and places its blocks from address 250 so that they wrap. The two random
tables have 40 rules each, and the workload table has 24 rules whose prefixes
are all /28 to /32. The main table, which the error, write and reset runs
share, has 38 rules and deep chains in every partition, so that every level
has nodes and entry 0 of every memory is in use.


Testbench
---------

``clk`` runs at ``+period_ns`` (0.943 ns by default), and ``ring_clk`` at
4.0 ns from an offset of 1.37 ns, so the two clocks slide against each other.
Inputs are driven and outputs sampled on the falling edges, which keeps the
bench free of races in both simulators and on netlists. Every stimulus comes
from three seeded generators of the bench's own, so Verilator and the
simulator see the same keys and words.

Every core cycle the bench checks that a result arrives exactly 23 cycles
after its key, in order and with its tag, and that ``result_hit``,
``result_error``, ``result_rule`` and ``result_tag`` are 0 while
``result_valid`` is 0. A key may be matched against two table states while an
update is in flight. Once a key has seen the new state, a later key that sees
the old one is an error. In cycles without a key, ``key_data`` and
``key_tag`` carry random values.

The ring host keeps the host rules of the specification. It has one command
outstanding per partition, resends a refused command before anything later,
and after a ring reset resends the last taken command of every partition.
Every word that comes back is compared with the word sent 18 ring cycles
earlier. A header must come back taken when the partition is known to be
free (its last command went in with no key in flight and no reset since),
refused when it is illegal, and either way otherwise. A run can also demand
a refusal or a take for one command.

A run passes when it prints ``BENCH PASS`` as its last line. Any mismatch
prints ``BENCH FAIL`` with the time and the reason, and raises ``$error``. A
watchdog ends a run after 2 ms of simulated time. The plusargs
``+error_limit=N`` and ``+watchdog_ns=T`` help when a run is debugged.


Runs
----

Each run loads its table through the ring first, with every command checked
as taken, and then does the following.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Run
     - What it does
     - Findings
   * - ``directed``
     - 676 keys on the directed table: /0, /1 to /7 by expansion, /8, /32,
       every relative length at every level, walks that end at the root and
       at each level, a field with no match, several fields that match, rule
       numbers spread up to ``RULES`` - 1. Then seven illegal commands (bad
       lengths, memory codes 8 + ``RULES``/128 and 15), each followed at once
       by a legal one. The illegal ones must come
       back untaken and change nothing, and the keys run again back to back.
     - R2
   * - ``random`` (seeds 1 and 2)
     - 2,000 random keys on a random table, most of them built from a rule's
       prefixes, with 25% idle cycles and then back to back.
     - R2
   * - ``workload``
     - 2,400 keys back to back, each field taken from a /28 to /32 prefix,
       so that every walk reaches level 6 and every memory is read each
       cycle. Prints ``FIGURE lookups_mpps`` (results per microsecond over the
       run) and ``FIGURE latency_cycles`` (first key to first result). This
       is the power workload.
     - R2
   * - ``errors``
     - 21 injections through the mask words of node commands, at every level
       and at payload, reserved and check bits: single-bit errors must leave
       every result unchanged, and double-bit errors give ``result_error``
       with hit and rule 0 for exactly the keys whose walk reads the node.
       Each node is then written clean and checked again.
     - None
   * - ``writes``
     - Writes in the bubbles of random traffic (rewrites of loaded words and
       writes to unused words) with exact results. A result-entry write held
       by back-to-back keys: every key before the first idle cycle sees the
       old word and every key after it the new one. A second command to the
       same partition is refused, held back, resent after that idle cycle and
       lands at the next one. Last, a child-then-parent update under traffic
       in which each key gives the old or the new result and then the new one.
     - R1
   * - ``core_reset``
     - ``rst_n`` alone, 8 ns low, under back-to-back keys, four times at
       different phases. Ring words are sent in every ring cycle from before
       the fall until the 12th ring cycle after the rise, when one more
       command goes to another partition and must be taken. Every command
       comes back refused (and is resent) or taken, and every taken one must
       be seen written by lookups. Then a 150 ns reset, with a command in the
       12th ring cycle after the rise.
     - R3, case C
   * - ``ring_reset``
     - ``ring_rst_n`` alone, 12 ns low, starting in each of 36 ring cycles
       after the header of a node rewrite, under back-to-back keys with one
       idle cycle 24 ring cycles after the header. This covers the command on
       the ring, held in the partition, waiting in the core, written and
       acknowledged. Keys check entry 0 of every memory of every partition,
       the target address in every memory of the target partition, and the
       target node itself, whose old, new, cleared and half-written forms all
       give different results. The host then resends, and the new word must
       be in place.
     - R4, case A
   * - ``held_core_reset``
     - A command is taken while back-to-back keys keep its write waiting,
       then ``rst_n`` is pulsed for 8 ns at three different points. The host
       doesn't resend, and lookups must see the write afterwards.
     - case B
   * - ``both_resets``
     - ``rst_n`` for 8 ns and ``ring_rst_n`` for 12 ns together, three times
       with different offsets, with a command to every partition in flight
       and keys back to back. The host resends after both have ended, and
       lookups check every partition.
     - R3, R4
   * - ``random_start``
     - Every input, the resets included, takes random values for 24 ns, then
       both resets are held and the run loads the main table and checks 800
       keys. It must pass under the simulator's random two-state start and
       Verilator's ``+verilator+rand+reset+2``.
     - R6

The other findings are covered elsewhere: R5 by elaboration and lint at 384 to
768 rules, R6 also by the scan shift simulation and the four-state run, and
B1 and B2 by placed timing.


Reset cases
-----------

Three reset cases have their own checks, labelled D1 to D3 in the design
review.

Case A (D1), a ring reset while a taken command waits in the core for an idle
slot under back-to-back keys. The write must be the intended word or nothing.
``ring_reset`` starts the reset in every ring cycle of the transfer, and
before the host resends, keys read the target node, entry 0 of every memory
and the target address in every memory. A cleared word and a word with one
data word old and one new give results that differ from both the old and the
new table, and the model checks that at least one key tells each of them
apart. A word written to entry 0 of a memory shows through the keys that read
that entry.

Case B (D2), a core reset while a captured write waits in the scheduler. The
host saw the command taken and has no rule to resend after a core reset, so
the write must still happen after release. ``held_core_reset`` covers it.

Case C (D3), a core reset while ring commands arrive. No partition may take a
command and receive its data while the logic behind it is in reset.
``core_reset`` sends words in every ring cycle of the window, and every
command that comes back taken must show up in the tables.


Reading of the reset figures
----------------------------

The bench counts cycles after a reset edge from the first clock edge after
it. A key is "from the 24th ``clk`` cycle after ``rst_n`` rises" when it is
sampled at the 25th rising edge or later, and a ring word is "from the 12th
ring cycle" when it is sampled at the 13th. A key may be lost when it is
sampled after ``rst_n`` falls and either within 48 ns of the fall (one core
period of margin) or before that 25th edge. The lost keys of one reset must
be consecutive. Ring words may be lost when they were sent from 19 cycles
before ``ring_rst_n`` falls until the 6th ring cycle after it rises, and the
host sends nothing in that time.

These figures are plusargs (``+core_loss_ns``, ``+core_result_cycle`` and
``+core_take_cycle``, default 48, 24 and 12), so that a run can show what
else it finds while a figure is in question. Sign-off uses the defaults.


Running
-------

``tb/sim.mk`` holds the targets.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Does
   * - ``model-check``
     - The model's self-check
   * - ``cases``, ``cases-check``
     - Writes the cases again, or compares them with the committed ones
   * - ``sim-verilator``
     - Builds the bench in Verilator and runs every run, and
       ``random_start`` from three random starts
   * - ``sim-poppy``
     - The same runs in the simulator, four-state
   * - ``sim``
     - Both

Each run leaves its log under ``build/tb/``. The bench runs in Verilator
with ``--binary --timing``, as sign-off runs it, and uses no DPI and writes
no file. ``tb/models/`` holds behavioural models of the three SRAM macros for
these runs: read data registered at the clock edge, the old word on a write,
and unknown data after a cycle with ``ce_in`` low. Sign-off uses its own
macro models.
