Verification plan
=================

Borage-PCL is verified at the ports of ``pcl_top`` by one self-checking
testbench, ``pcl_tb``. The expected answers come from a reference model written
from the interface specification, not from the RTL. The partitions are tested
where they stand, through the top, and the partition's own sign-off runs the
same testbench with ``g_field[0].u_field`` named as the instance under test. A
second bench, ``pcl_field_tb``, tests the partition at its own ports (see
`Partition bench`_), and unit benches test the ring node and the key parity
check at theirs.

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
be written again whenever it changes. They take about 1.5 MB in all, 0.2 MB
of it for the partition bench.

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
       injections, edits, updates, rewrites)
   * - ``*_keys.mem``
     - Keys with their expected result in up to four table states
       (``hit``, ``error`` and rule)
   * - ``*_rules.mem``
     - A rule list (index, then length and value of each field) from which
       the bench draws random keys and finds their answers by brute force

Five tables are used.

The directed table has three paths in every field. The first is a chain of
prefixes along a random base at every length from 8 to 32 (and /3, /5, /7).
The second runs along the same base with every bit below the top byte
inverted, from /9 to /32, so both values of every nibble bit meet every
relative length at every level. The third lies under the top byte with its
top bit inverted and holds only a /29 and a /32, so walks along it reach the
deepest levels without a match. Rule numbers are ranked so that a result names
the longest match, and every other field of a rule is a /1 on its base's top
bit. No field has a /0, so a field can miss. The blocks are placed from
address 250 so that they wrap.

The merge table writes 21 labels into every partition. Label 0 holds every
rule, and label 1 + 4\ *k* + *v* holds the rules whose base-4 digit *k* is *v*
(a rule number has five such digits). Label *t* sits at root entry
37\ *t* + 11, result entry 101\ *t* + 200 and rule word 149\ *t* + 7 (all
modulo 256), so that every address bit of each memory is 0 for some labels and
1 for others. The bench builds the merge keys itself (see `Runs`_), and the
generator checks every one of them against the model before it writes the
table.

The two random tables have 40 rules each, and the workload table has 24 rules
whose prefixes are all /28 to /32. The main table, which the error, write and
reset runs share, has 38 rules and deep chains in every partition, so that
every level has nodes and entry 0 of every memory is in use.


Testbench
---------

``clk`` runs at ``+period_ns`` (0.943 ns by default), and ``ring_clk`` at
4.0 ns from an offset of 1.37 ns, so the two clocks slide against each other.
Inputs are driven and outputs sampled on the falling edges, which keeps the
bench free of races in both simulators and on netlists. Every stimulus comes
from three seeded generators of the bench's own, so Verilator and the
simulator see the same keys and words.

Every run starts with both resets at their minimum length from time 0
(``rst_n`` for 64 ns, ``ring_rst_n`` for 12 ns), and its first command goes
out at the 12th ring edge after ``rst_n`` rises.

Lookups
~~~~~~~

Every core cycle the bench checks that a result arrives exactly 23 cycles
after its key, in order and with its tag, and that ``result_hit``,
``result_error``, ``result_rule`` and ``result_tag`` are 0 while
``result_valid`` is 0. A key may be matched against two table states while an
update is in flight. Once a key has seen the new state, a later key that sees
the old one is an error. In cycles without a key, ``key_data`` and
``key_tag`` carry random values.

Ring host
~~~~~~~~~

The ring host keeps the host rules of the specification. It has one command
outstanding per partition and resends a refused command before anything
later. Every word that comes back is compared with the word sent 18 ring
cycles earlier, and the host judges a command only when all of its words are
back. A header must come back taken when the partition is known to be free
(its last command went in with no key in flight and no core reset since, or a
ring reset has freed it), refused when it is illegal or met ``ring_hold``, and
either way otherwise. A run can also demand a refusal or a take for one
command, and can pin a command to one ring edge, which the other commands then
keep clear of.

After a ring reset the host sends nothing until the 6th ring edge after the
rise. At that edge every word still on its way counts as lost (a word that
turns up later is an error), and the host resends every command that did not
come back whole, each after the last taken command of its partition. Every
partition must take its first command after that. When both resets are low
together, the host waits for the later of that edge and the 12th ring edge
after ``rst_n`` rises.

Reset figures
~~~~~~~~~~~~~

Times after a reset pin rises are counted in edges of the port's clock, as the
interface specification defines them. A key is sampled at the *n*\ th ``clk``
edge after ``rst_n`` rose when *n* rising edges of ``clk`` have passed since
the pin rose, that one included. The bench holds the following.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Rule
     - Figure
     - Plusarg
   * - A key sampled up to this long after ``rst_n`` falls gives its result
     - 20 ns
     - ``+core_keep_ns``
   * - A key sampled from this ``clk`` edge after ``rst_n`` rises gives its
       result
     - 20th
     - ``+core_result_cycle``
   * - A key sampled from 56 ns after the fall until the rise gives none
     - 56 ns
     -
   * - A command sent from this ring edge after ``rst_n`` rises is taken by a
       free partition
     - 12th
     - ``+core_take_cycle``
   * - A header that meets ``ring_hold`` in its partition is refused
     - 12 ns after the fall to the rise
     -
   * - A ring word sent from this ring edge after ``ring_rst_n`` rises is
       carried
     - 6th
     - ``+ring_carry_cycle``
   * - A ring word sent this long before ``ring_rst_n`` falls may be lost
     - 19 ring cycles
     -

Between the keep window and the 20th edge a key may give no result, and the
lost keys of one reset must be consecutive. A header enters the input register
of hop *h* on the ring (partitions 0, 1, 2, 3, 7, 6, 5, 4) 2\ *h* + 1 ring
cycles after the ring entry samples it, and is judged there against
``ring_hold`` as it stood one edge before. ``ring_hold`` rises between 8 and
12 ns after ``rst_n`` falls (the plan's reset sequence) and is still up when
the pin rises, so a header that meets it in that window must be refused.
Between 8 and 12 ns, and after the rise until the 12th edge, either outcome
is accepted. The plusargs move a figure, so that a run can show what else it
finds while a figure is in question. Sign-off uses the defaults.

A run passes when it prints ``BENCH PASS`` as its last line. Any mismatch
prints ``BENCH FAIL`` with the time and the reason, and raises ``$error``. A
watchdog ends a run after 2 ms of simulated time. The plusargs
``+error_limit=N`` and ``+watchdog_ns=T`` help when a run is debugged.


Runs
----

Each run loads its table through the ring first, with every command checked,
and then does the following.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it does
     - Findings
   * - ``directed``
     - 1,594 keys on the directed table, with 30% idle cycles and then back to
       back: every length from /3 to /32 on both chains, so every relative
       length at every level with both values of each nibble bit, walks that
       end at the root and at each level, the deep path with its /29 and /32
       and walks along it that end without a match at every level, a field
       with no match, several fields that match. Between the two passes,
       seven illegal commands (bad lengths, memory codes 8 + ``RULES``/128
       and 15), each followed at once by a legal one. The illegal ones must
       come back untaken and change nothing. Last, the merge table and 6,912
       keys back to back: each rule as the only match (five partitions fix
       its five digits), and each rule as a near miss behind each partition
       in turn (five others fix the digits and that one holds the next value
       of one digit), so a bit of any rule that sticks or inverts anywhere
       between a partition's SRAMs and ``result_rule`` changes a result.
     - R2, R5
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
     - A double-bit error at every level of every partition and 16 single-bit
       errors, at payload, reserved and check bits, each injected through the
       mask words of a node command and then written clean again. Single-bit
       errors must leave every result unchanged, and double-bit errors give
       ``result_error`` with hit and rule 0 for exactly the keys whose walk
       reads the node. Every other command is held by back-to-back keys for
       0 to 3 ring cycles and then written in a single idle cycle, so every
       key before that cycle sees the old word and every key after it the new
       one. The others go in under keys with 25% idle cycles.
     - None
   * - ``writes``
     - Writes in the bubbles of random traffic (rewrites of loaded words and
       writes to unused words) with exact results. A result-entry write held
       by back-to-back keys: every key before the first idle cycle sees the
       old word and every key after it the new one. A second command to the
       same partition is refused, held back, resent after that idle cycle and
       lands at the next one. A child-then-parent update under traffic in
       which each key gives the old or the new result and then the new one.
       Last, in every partition, a rule word rewritten with its own value
       right after another word of the same SRAM, under a key that reads it
       in every other cycle. A word written before all of its data words
       came in would lose the key's rule.
     - R1
   * - ``core_reset``
     - ``rst_n`` alone for 64 ns under back-to-back keys, four times at
       different phases. Ring words are sent in every ring cycle from before
       the fall, and one more command to a partition that holds nothing goes
       out at exactly the 12th ring edge after the rise and must be taken.
       Every command comes back refused (and is resent) or taken, headers
       that meet ``ring_hold`` must be refused, and every taken command must
       be seen written by lookups. The key at the 20th ``clk`` edge after the
       rise must give its result. Then a 150 ns reset, again with a command
       at the 12th ring edge.
     - R3, D3
   * - ``ring_reset``
     - ``ring_rst_n`` alone for 12 ns, starting in each of 36 ring cycles
       after the header of a node rewrite, under back-to-back keys with one
       idle cycle 24 ring cycles after the header. This covers the command on
       the ring, held in the partition, waiting in the core, written and
       acknowledged. The host resends from the 6th ring edge after the rise,
       and that first command must be taken. Keys check entry 0 of every
       memory of every partition, the target address in every memory of the
       target partition, and the target node itself, whose old, new, cleared
       and half-written forms all give different results. Old and new may
       alternate while the resend of the last taken command puts the older
       word back, and the new word must be in place afterwards.
     - R4, D1
   * - ``held_core_reset``
     - A command is taken while back-to-back keys keep its write waiting,
       then ``rst_n`` is pulsed for 64 ns at three different points. Then,
       with no key in the way, ``rst_n`` falls in each ring cycle from four
       before a header reaches its partition to one after, so either
       ``ring_hold`` must refuse it or the core enters reset while its write
       handshake is ending. Last, a taken write is held by back-to-back keys
       until a single idle cycle 16 to 40 ns after the fall, so the core
       enters reset with the write still waiting, just done and acknowledged,
       or at the end of its handshake, while the partition's check key reads
       the word in every cycle and may never go back to the old word. The host doesn't
       resend a taken command, and lookups must see every write afterwards.
     - D2
   * - ``both_resets``
     - ``rst_n`` for 64 ns and ``ring_rst_n`` for 12 ns together, with the
       ring reset at the start, twice within and at the end of the core
       reset, with a command to every partition in flight and keys back to
       back. The host resends at the 12th ring edge after ``rst_n`` rises,
       every partition must take its first command, and lookups check every
       partition.
     - R3, R4
   * - ``random_start``
     - Every input, the resets included, takes random values for 24 ns, then
       both resets are held for their minimum length. Keys from the rise of
       ``rst_n`` must give a result and their tag from the 20th ``clk`` edge
       (the tables hold whatever they started with, so hit and rule are not
       checked), the first command goes out at the 12th ring edge and must be
       taken, and the run loads the main table and checks 800 keys. It must
       pass under the simulator's random two-state start and Verilator's
       ``+verilator+rand+reset+2``.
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
the write must still happen after release. ``held_core_reset`` covers it, and
sweeps the reset over the rest of the transfer as well.

Case C (D3), a core reset while ring commands arrive. No partition may take a
command and receive its data while the logic behind it is in reset.
``core_reset`` sends words in every ring cycle of the window, every header
that meets ``ring_hold`` must come back refused, and every command that comes
back taken must show up in the tables.


Held command
------------

The write path between the clocks rests on the ring node's held command
(memory, address, data and mask) staying put while the core may read it,
which is what lets the partition's constraints bound those paths in place of
timing them as one clock. ``tb/pcl_ring_node_tb.sv`` checks that on the node
alone, at its ports, because sign-off does not let the top-level bench
reach inside the design. It sends 20,000 ring cycles of random commands to
every partition, with taken and illegal headers, ring holds and ring resets,
and answers each request from a ``clk`` side after a random delay. At every
edge of both clocks the held command must not move while the request or the
acknowledge is up, and the run must see at least 100 requests and 100
headers passing while a command is held. ``make node-check`` runs it in
Verilator and in the four-state simulator (1,533 and 1,568 requests, 1,113
and 1,326 such headers; the two order the clocks' edges differently). A
copy of the node that let a passing header overwrite the held address fails
it in both.


Results
-------

The figures below are from the RTL of commit 8a369ff. Both simulators run
every run with the same stimulus and print the same counts. The Verilator
times are the sign-off's own, from
``signoff run signoff/pcl_top.toml --only design,bench,coverage,mutants``, and
the simulator's are from ``make sim-four-state``, one run at a time on four
threads. Every run passes in both.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Run
     - Verilator (s)
     - Simulator (s)
     - Keys, results and commands
   * - ``directed``
     - 2.7
     - 2.4
     - 10,100 keys, all with their result, 7 illegal commands refused
   * - ``random`` seed 1
     - 1.5
     - 2.1
     - 2,000 keys
   * - ``random`` seed 2
     - 1.5
     - 2.2
     - 2,000 keys
   * - ``workload``
     - 0.9
     - 1.6
     - 2,400 keys, 1,060.4 results per microsecond, latency 23 cycles
   * - ``errors``
     - 2.2
     - 1.5
     - 17,434 keys, 128 injections and rewrites
   * - ``writes``
     - 1.2
     - 1.9
     - 4,113 keys, one refusal as planned
   * - ``core_reset``
     - 1.6
     - 1.3
     - 1,697 keys, 352 lost to resets, 12 commands refused by ``ring_hold``
   * - ``ring_reset``
     - 2.0
     - 1.6
     - 16,303 keys, 17 commands lost to resets and resent
   * - ``held_core_reset``
     - 1.8
     - 1.3
     - 6,394 keys, 1,020 lost to resets
   * - ``both_resets``
     - 1.1
     - 1.1
     - 2,240 keys, 208 lost to resets, 14 commands lost and resent
   * - ``random_start``
     - 1.5
     - 1.2 to 2.1
     - 860 keys, 13 lost before the 20th edge, three random starts in each simulator

The eleven sign-off runs take 18.1 s together in Verilator. Sign-off's
coverage and mutant checks gave:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``pcl_top``
     - 202 of 202
     - 80 of 80
     - 30 of 30
     - 20 of 20
   * - ``pcl_field``
     - 139 of 139
     - 62 of 62
     - 29 of 30
     - 18 of 20

No coverage exclusion is needed. At the first draw against the top, before
the tests were widened, eight mutants survived (25 of 30 and 17 of 20), and a
ninth survived once the tables had been written again. Each is now caught.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Mutant
     - Why it survived
     - Caught now by
   * - ``command_masked`` of partition 4 inverted, so it toggles while the
       command is held
     - Every injection was written as soon as it arrived
     - ``errors``, writes held for 0 to 3 ring cycles
   * - Bit 227 of column 0 inverted
     - No key had rule 227 as its answer
     - ``directed``, every rule through the merge
   * - Relative-length-2 index off by one at level 5 of partition 7
     - The chain had no /26
     - ``directed``, every length on both chains
   * - Level-1 error flag of partition 7 stuck at 0
     - No double-bit error at that level there
     - ``errors``, a double-bit error at every level of every partition
   * - Write scheduler of partition 1 writing without a request
     - No key read a word while its command came in
     - ``writes``, a rewrite under a key that reads it
   * - Relative-length-1 index bit stuck at level 5 of partition 7
     - The base had that nibble bit at 0
     - ``directed``, the second chain
   * - ``found`` stuck at 1 at level 5 of partitions 1 and 6
     - Every field had a /0, so every walk had found a prefix
     - ``directed``, the deep path with no /0
   * - Label bit 7 of rule SRAM 0 in partition 3 stuck at 0
     - The new tables used labels below 128 there
     - ``directed``, merge labels spread over every address bit

Three mutants of the partition's own sign-off survive this bench, because
no test at the top's ports can catch them. The partition bench catches all
three (`Partition bench`_).

* ``field_valid_q`` and the level-2 ``out_valid`` taking 1 instead of 0 in
  reset. The extra valid bit runs down the partition one cycle after the
  partition leaves reset, in a cycle in which the top carries no key, so its
  vector is dropped by the result register. The partition's own
  ``match_vector`` is then not 0 without a key.
* The write scheduler writing while the core is in reset. At the top the
  held command is written during the reset as well as after it, with the same
  word, and no key can give a result while the core is in reset.


Partition bench
---------------

``tb/pcl_field_tb.sv`` has ``pcl_field`` as its design under test, driven
at its own ports as the partition's section of the interface specification
allows, and checks both outputs after every ``clk`` edge and both ring
outputs after every ``ring_clk`` edge by that section's rules. ``clk`` runs
at ``+period_ns`` (0.943 ns by default, 0.833 ns for the 1.2 GHz grade) and
``ring_clk`` at 4.0 ns, 0.5 ps off the ``clk`` grid so that no two edges
meet and every crossing has one outcome. Resets are timed in ns and turned
into whole cycles of the run's period. ``scan_en``, ``test_mode`` and
``scan_in`` stay at 0.

The expected vectors come only from the case files. To know which word a
key must see and whether a header must be taken, the bench keeps a model of
the handshake as the specification describes it: the busy window of each
taken command, the request two ring edges after its last data word, the
two-flop crossings, and the write at the first edge whose stage is free.
The model follows the same registers as the RTL (capture, request and the
synchronizer flops), so it can't show a disagreement inside that structure.
Because no two edges meet, each crossing has one outcome, which the model
predicts, so each key must see exactly the old word or the new one. Where
the specification leaves the outcome open (a command met by a ring reset
after its request rose), the bench therefore requires the released RTL's
outcome. The bench plays the ring host and, while its partition is busy,
sends fillers between its own commands (commands to the other seven
partitions, headers already taken, illegal memory codes and lengths, data
words that would be taken if they were framed as headers), which check the
framing of the words after them. It drives random ``field_data`` in cycles
without a key.

A run passes only if it also checked enough: at least 1,000 vectors and
hits, 10,000 cycles at 0, the whole table load taken, 1,000 forwarded
headers and 5,000 data words, no key on an unknown table, and the refusals,
errors, lost keys and resets that its kind of run is for. The bench also
refuses a period of a third of the ring period or more, at which the busy
window no longer holds.

Partition cases
~~~~~~~~~~~~~~~

``model/gen_field_cases.py`` writes four files, which ``model/gen_cases.py``
calls from a random stream of its own, so every older case file comes out
byte for byte as before. Commands are written for partition 0, and the bench
puts its ``part_id`` into each header.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``field_load.mem``
     - 2,507 commands that load a table of 256 prefixes, each with its own
       rule vector, so that every rule SRAM address and every result-array
       address is in use
   * - ``field_keys.mem``
     - 2,204 keys with their answer in up to four table states: the line of
       ``field_vectors.mem`` with the expected vector, or the error bit
   * - ``field_vectors.mem``
     - 263 vectors, the zero vector first
   * - ``field_commands.mem``
     - A change and its undoing at each of the 14 memories, double-bit
       errors at every node level and more, and six single-bit errors

The table has no /0, root prefixes of /3 to /7, four top bytes with a single
chain of a /29 and a /32, and shared paths under other top bytes. The
generator asserts that every label (0 to 255) and every result-array address
is the answer of some key, and that walks end at the root and at every level,
with and without a match. The keys fall in groups: 738 that end at every
label, 112 that end at every depth, 600 that reach level 6 and 200 random
fields; their walks end at levels 0 to 6 46, 85, 146, 149, 149, 134 and 741
times. Each change and each injection has keys that read the changed word.

Partition runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Run
     - Sends and checks
     - Keys, vectors checked, commands
   * - ``lookups``, seeds 1 and 2
     - Keys of every label and depth, then deep and random keys, back to
       back and with idle cycles
     - 6,800 keys, 6,800 vectors
   * - ``commands``
     - The busy window at every memory (a header *n* + 7 edges after a taken
       one refused, *n* + 8 taken), ``ring_hold`` at the header's edge and at
       the edge after it, untaken commands (taken bit set, another
       partition, memory codes 14 and 15, illegal lengths) and cut commands
       that change nothing, every illegal length at every memory sent while
       the partition is free, a change and its undoing at every memory, and
       rewrites under keys with ``ring_hold`` at random
     - 8,488 keys; 2,733 taken, 78 refused, 3,081 forwarded
   * - ``errors``
     - Double-bit errors at every level through the mask words and
       single-bit errors, each with keys that read the word
     - 4,125 keys, 582 with ``match_error``
   * - ``core_reset``
     - ``rst_n`` at its minimum under back-to-back keys that meet a node
       error at every level; a reset a few cycles after a write, with a
       header inside it that must come back as the busy rule says; resets
       under keys and ring traffic, with a change held under back-to-back
       keys, taken in the reset, written just before it, or refused by
       ``ring_hold``, hitting fields in the reset, a key at *L* + 1 that must
       be lost and one at *L* + 2 that must not, and a command at the first
       ring edge after it; two 150 ns resets; then resets of one to four
       cycles with no command held under back-to-back hitting keys and a
       quiet spell after
     - 4,817 keys, 986 lost, 217 with ``match_error``; 34 resets
   * - ``ring_reset``
     - ``ring_rst_n`` for two ring cycles under back-to-back keys at offsets
       from a change's header, the change resent as the first word carried
     - 12,180 keys; 37 resets
   * - ``both_resets``
     - A change held under back-to-back keys, then the core reset and a ring
       reset inside it: keys after both must see the old word until the
       host resends it
     - 2,173 keys, 254 lost; 9 of each reset
   * - ``random_start``, three
     - Random values on every input for 24 ns, then both resets at their
       minimum with ``rst_n`` rising after ``ring_rst_n``, the table loaded
       into unknown memories, and core resets under keys
     - about 1,950 keys each
   * - ``traffic``, seeds 11 and 12
     - Rounds of every kind above in random order and at random phases
     - about 7,600 keys each

The runs use every ``part_id`` value, and four of them twice. The counts
are from ``make field-bench`` at 0.943 ns (run 312). The twelve runs take 4
to 5 s together there and at 0.833 ns, and all pass in the simulator as
well (``make field-bench-four-state``; its ``random_start`` runs start from
unknown values rather than random ones).

Seen to fail. With one vector of a copy of the cases altered (``+cases=DIR``
points the bench at it), ``lookups`` fails at the first key that reads it:
``key of edge 106920 (field 2ea20000, line 234 of field_keys.mem, state 0)
gave a vector of no entry error 0, expected vector 100 error 0``. A copy of
the bench whose match check never starts fails on its minimum (``vectors
checked: 0, expected at least 1000``), and a period of 1.4 ns is refused.
Copies of the RTL with ``match_error`` left out of the core reset, with the
acknowledge left out of it, or with a rule SRAM or root command taken at a
wrong length each fail ``core_reset`` or ``commands``. None of these four
is in sign-off's draw.

Partition mutants
~~~~~~~~~~~~~~~~~

Sign-off counts the bench as an ``[[extra_bench]]`` of both partition
configurations, for coverage and mutants. Its draw is unchanged.
The table gives sign-off's mutant check before and after, on the same
draw (``signoff run ... --only design,bench,coverage,mutants``, run 312).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Configuration
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - ``pcl_field`` (943 ps)
     - 29 of 30
     - 18 of 20
     - 30 of 30
     - 20 of 20
   * - ``pcl_field_1200`` (833 ps)
     - 29 of 30
     - 18 of 20
     - 30 of 30
     - 20 of 20

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Survivor before
     - Caught now by
   * - 6: ``field_valid_q`` taking 1 in reset
     - ``core_reset``: a field that hits, sampled at the edge after the
       reset (*L* + 1), must give no vector. Sign-off's table names a
       ``random_start`` run, which fails on it too.
   * - 90: level 2's ``out_valid`` taking 1 in reset
     - ``core_reset``, the resets of one to four cycles: the level's data
       registers still hold a real key when the reset ends, so the phantom
       walks on and gives that key's vector in the quiet spell. After a
       reset at the minimum length the phantom carries only the root
       SRAM's read data from cycles without a read, which the kit's model
       gives as unknown, so a reset of that length shows it only where the
       value that Verilator puts in for the unknown happens to hit (as with
       its seed 1 in ``core_reset``), and as an unknown vector in the
       four-state simulator.
   * - 92: the write scheduler writing while the core is in reset
     - ``both_resets``: a root change held under back-to-back keys, the core
       reset, a ring reset inside it, and keys after both that must read the
       old word until the host resends the change. Sign-off's table names a
       ``random_start`` run, whose resets under keys fail on it too.

Each catch was also run alone on a copy of the RTL with the mutant written
in, in Verilator at both periods. Coverage stays at 139 of 139 lines and 62
of 62 branches in both configurations, as the top's bench alone already
gave. At a release, sign-off counts the design's own bench alone, which
still gives 29 of 30 and 18 of 20 (96.7% and 90%, against its 85% and 70%).


Key parity
----------

From release 1.1 every key carries ``key_parity``, one even-parity bit per
field, and a key with a bad field gives hit 0, error 1 and rule 0 with its
tag, as a key that met an uncorrectable node error. Every run drives the good
parity of each key it sends, so the eleven runs of release 1.0 keep their
results. In cycles without a key the bench drives random parity bits next to
the random ``key_data`` and ``key_tag``. These bits come from a fourth
generator of their own, so the older runs see exactly the stimulus that they
saw before and print the same counts and figures.

Model and cases
~~~~~~~~~~~~~~~

The model takes the parity byte as an input of the classification. It looks
up all eight fields as before and gives the error result when any field fails
its check. A key given without parity is taken to carry good parity, which is
how the older cases are written. The self-check tests the two examples of the
interface specification and, for a fifth of the keys of each random table,
that good parity changes nothing and that a bad parity bit, a bad data bit or
several bad fields give the error result, in the encoded walk and in the
brute-force match alike. It also injects a double-bit error into a node that
some of those keys read and checks each key with good and with bad parity.

The generator writes the parity cases last, from a random stream of their
own, so every older case file comes out byte for byte as before. The bench
reads them from the patched copy, ``build/pcl_top_eco1/src/tests/cases``.
Each line of ``parity_keys.mem`` starts with the mask of the parity bits that
the bench sends inverted, ahead of the usual group, key and results. The older
key files have no such byte and read as 0 there.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``parity_keys.mem``
     - 276 keys on the main table, 176 of them with bad parity, in three
       groups (below)
   * - ``parity_commands.mem``
     - Group 1 injects a double-bit error into a level-2 node of partition 1
       (west half of the merge) and a level-3 node of partition 3 (east
       half). Group 2 writes both nodes clean again

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Group
     - Keys
   * - 1
     - Each field alone, once with its parity bit inverted and once with one
       of its data bits inverted, and each of these with the sent parity bit
       at 0 and at 1. Every such bad key follows the good key it was made
       from. Then runs of one to three back-to-back keys with two to eight
       bad fields, and 48 keys of random data with each field bad at a rate of
       one in five. About half of the good keys hit.
   * - 2
     - Keys for the table with both node errors (state 1): keys that read
       the west node, the east node or both, keys of bad parity that read
       neither, keys with both faults and good keys, in a fixed order in which
       every kind stands next to every other. The keys that read a node hit
       or miss in the clean table (state 0).
   * - 3
     - Bad keys of random data alone, each field with each sent parity bit,
       then two to eight fields. Their result doesn't depend on the table.

The parity run
~~~~~~~~~~~~~~

``parity`` starts with both resets at their minimum length, as every run
does, and then goes through the steps below. Each key is checked as in every
other run: its result comes exactly 23 cycles later, in order, with its tag,
and the result outputs are 0 in every cycle without a result.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Step
     - Sent and checked
     - Requirement
   * - First keys after power-up
     - Group 3 back to back on the empty tables, the first key sampled at the
       20th ``clk`` edge after ``rst_n`` rises, all with the error result.
       Then the main table is loaded.
     - First key after a reset
   * - Bad fields
     - Group 1 in file order back to back, then with 30% idle cycles, then
       twice over in random order back to back.
     - One bad field or several give the error result, and good neighbours
       keep theirs. Parity is ignored without ``key_valid``
   * - Node errors
     - Both injections with no key in flight, then group 2 in file order and
       three times over in random order back to back, the clean rewrites,
       and group 2 once more on the clean table.
     - A bad field and a node error give the same result, alone, together
       and next to each other
   * - Core reset under keys
     - ``rst_n`` for 64 ns under back-to-back keys of groups 1 and 2. From
       the rise, group 3 alone for 40 cycles, so the first keys to give a
       result after the reset are bad.
     - Results of keys in flight at a reset, first key after a reset
   * - Core reset without keys
     - ``rst_n`` for 64 ns with no keys, then group 3 with its first key at
       the 20th ``clk`` edge after the rise, then 200 keys of groups 1 and 2.
     - First key after a reset
   * - Ring reset under keys
     - ``ring_rst_n`` for 12 ns under back-to-back keys. From the rise group 3
       for 30 cycles, then groups 1 and 2 with 30% idle cycles while the
       host resends the last taken command of each partition.
     - Keys flow through a ring reset
   * - Ring reset without keys
     - ``ring_rst_n`` for 12 ns with no keys, then group 3 back to back from
       the second ``clk`` edge after the rise, and 200 keys of groups 1 and 2
       with 20% idle cycles once the host's resends are back.
     - First key after a reset

The eleven older runs show that good parity leaves every result as in release
1.0. They print the same counts and figures as before, 1,060.4 results per
microsecond and a latency of 23 cycles in ``workload`` among them.

Results
~~~~~~~

The run sends 2,091 keys, 1,303 of them with bad parity, and sees 2,040
results. The other 51 keys were sent while the core was in reset or entering
it. Both simulators print the same counts. In sign-off's bench check the run
took 1.1 s of the 14.8 s of all twelve runs in Verilator, and it takes 1 to
2 s in the simulator (``make eco-sim``, run 212). Coverage reaches 207 of 207 lines and 82 of 82 branches,
and the mutant draw catches 30 of 30 and 20 of 20, two of them in the new
parity logic.

The run passes on the RTL as it is and fails on each of the changes below.
Every one of them already fails on the bad keys sent right after power-up.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Change to the RTL
     - Failed keys
   * - Parity error never joins the node errors
     - 1,200
   * - Field 5's check always good
     - 48
   * - Error flag one cycle early or late (19 or 21 stages)
     - 950 and 966
   * - Parity bit 3 stuck at 0, or at 1, after the key register
     - 470 and 305
   * - Error of the west half ANDed with the parity error
     - 1,230

The counts are from Verilator with the error limit raised, and the first two
changes fail in the simulator as well. A sweep of 72 more changes fails the
run too. In each field it sticks the field's check at 0 or at 1 or inverts
it, and sticks or inverts the parity bit or one data bit inside the check.

A check that also ran in cycles without a key can't be seen at the ports,
because the result register clears ``result_error`` whenever
``result_valid`` is 0. The bench drives random parity in those cycles all
the same, but such a change passes. The unit bench below covers both parts.

Unit bench of the check
~~~~~~~~~~~~~~~~~~~~~~~

``tb/pcl_parity_check_tb.sv`` drives ``pcl_parity_check`` at its own ports,
taken from release 1.1's patched copy of the RTL, in two instances on the
same inputs: one with the top's 20 stages and one with 3. A flag of a key
sampled at edge *e* must show after edge *e* + ``STAGES`` - 1, which is
``STAGES`` edges after the top's key register, unless a reset is sampled in
between. The bench keeps the flags in flight in a queue for each instance and
checks ``error`` after every edge, in reset and out of it.

It sends every field alone with its parity bit inverted and with one data
bit inverted, several bad fields together, two inversions in one field
(good again), bad keys without ``key_valid``, a bad key at every place in
the line when a reset comes (each followed by a bad key right after the
reset), and 6,000 random cycles with idle gaps and resets of one to four
edges. ``make parity-check`` runs it in Verilator and in the simulator, and
both print the same counts: 7,912 edges, 2,851 bad keys, 1,489 bad keys
without ``key_valid``, 247 edges in reset, 2,235 flags shown by the 20-stage
line and 616 lost in reset.

``make parity-check-faults`` makes two faulty copies of the module with
``sed``, stops if a pattern left the module unchanged, and passes only when
the bench fails on each.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Planted fault
     - Failed checks
     - First failure
   * - ``key_valid &`` taken off the line's input
     - 2,645
     - ``error`` 1 after edge 123 of the 3-stage line, from a bad key
       without ``key_valid`` at edge 121
   * - The flag line's reset taken away
     - 947
     - ``error`` 1 after edge 200 of the 3-stage line, from a bad key
       sampled with the reset at edge 198


The 1.2 GHz grade
-----------------

Release 2.0 is tested by exactly the bench that signed off release 1.1:
``tb/``, ``tests/cases/`` and ECO 1's bench, model and case patches, with
no change, in a copy of the sources built by ``make grade-sources``. Its
design descriptions give ``clk`` 0.833 ns, so sign-off runs all twelve runs
with ``+period_ns=0.833``. The bench times its resets in ns (64 ns core,
12 ns ring), which at 833 ps are 77 and 15 ``clk`` cycles, and paces
keys in cycles, so the workload sends one key a cycle at the new period.

.. list-table:: The grade's source checks in CI (``make grade-bench-check``)
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all and control
   * - Partition (``pcl_field_1200``)
     - 12 runs pass, 1,200.5 Mlookups/s, 23 cycles
     - 139 of 139, 62 of 62
     - 29 of 30, 18 of 20 (30 of 30, 20 of 20 with the partition bench,
       run 312)
   * - Top (``pcl_top_1200``)
     - 12 runs pass
     - 207 of 207, 82 of 82
     - 30 of 30, 20 of 20

The top's bench leaves the same three partition mutants as in release
1.0's draw, since the grade keeps the partition's RTL: ``field_valid_q`` and
the level-2 ``out_valid`` taking 1 in reset, and the write scheduler writing
while the core is in reset. The partition bench, which ``pcl_field_1200``
also counts and which runs there at 833 ps, catches all three
(`Partition bench`_).


The grid ECO
------------

Release 1.2 changes metal and vias only, so its function is release 1.1's
and its bench, cases and design description are release 1.1's, which
sign-off runs again on release 1.2's configuration. What the ECO could
change is checked at the layout instead.

.. list-table:: Release 1.2's own checks
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Checks
   * - ``eco2-clock-wiring``
     - Every clock net's wiring equals release 1.1's, entry by entry in the
       DEF, and the nets whose wiring changed are exactly those that the
       splice routed
   * - ``eco2-netlist``
     - The final netlist equals release 1.1's, instance by instance and
       pin by pin
   * - ``eco2-supply``
     - Sign-off's drop check on the final top at the 16 um pad and on the
       grid before the reroute in both feed cases, each at most 1.8%, the
       drop of every copy at the pad, and the drop sites made again from
       release 1.1's drop map
   * - ``eco2-ir-instances``
     - Every copy, both levels added, at most 2.4% at peak and 3% at 1.25
       times peak with one feed point a bump
   * - ``eco2-flat-timing``
     - Flat timing at SS and FF in both modes, with at least 2 ps of hold
   * - ``eco2-top-scan``, ``eco2-xcheck-netlist``, ``eco2-exception-endpoints``
     - Scan shift through every chain, the four-state check and the
       exceptions' endpoints, as for release 1.1
   * - ``eco2-checks-selftest`` (CI)
     - The comparison scripts above, the splice and the drop sites on small
       inputs of their own, each passing a good one and failing a bad one

The final step of the stage also fails on a rerouted shape within a clock
net's rule spacing on M3 to M7 and on hold under 2 ps at either corner, and
the grid step on any supply shape below M7 that differs from release 1.1's
(seen to fail on a trial that stretched the M6 straps).

Not checked
-----------

* Resets shorter than the minimum (the plan's two-cycle pulse from a known
  state) and ring resets longer than 12 ns. Every run holds each reset for
  exactly its minimum, apart from one 150 ns core reset.
* A start with ``ring_hold`` up and ``rst_n`` high, which the plan says runs
  one extra core reset sequence. The random start draws it only by chance.
* Clock periods other than 0.943 ns (0.833 ns for the grade) and 4.0 ns,
  and the ``shift`` mode apart from the random values at the random start.
* Metastability. The RTL runs without delays, so every synchronizer settles in
  its first cycle. The crossings are a sign-off check of their own.
* The outcome of a command whose header meets ``ring_hold`` between 8 and
  12 ns after ``rst_n`` falls, or that is sent after the rise and before the
  12th ring edge, and of a key sampled between 20 ns after the fall and the
  20th edge after the rise. Either is accepted.
* At the partition's ports: ``scan_out``, ``scan_en`` and ``test_mode``
  (held at 0), core resets shorter than the minimum while a command is held,
  and periods other than 0.943 and 0.833 ns. The partition bench's
  ``random_start`` runs start from unknown values in the four-state
  simulator, not from random ones.
* The partition bench at gate level. Sign-off's gate-level runs and its
  bench check run the design's own bench alone, and at a release its
  coverage and mutant checks count that bench alone too.
* Netlists. Gate-level runs belong to the full sign-off, which was not run
  here.
* At the top's ports, two parts of the parity check: the ``key_valid``
  term (the result register clears ``result_error`` whenever
  ``result_valid`` is 0) and the reset of the flag line (the valid line
  masks whatever the flag line holds after a reset). The unit bench of the
  check covers both at the module's ports.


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
   * - ``sim-four-state``
     - The same runs in the simulator, four-state
   * - ``sim``
     - Both
   * - ``node-check``
     - The ring node's held command, in both simulators
   * - ``field-bench``, ``field-bench-four-state``
     - The partition bench's twelve runs in Verilator (``FIELD_PERIOD``
       gives the period, 0.943 ns by default) or in the simulator
   * - ``parity-check``, ``parity-check-faults``
     - The parity check's unit bench in both simulators, and its two
       planted faults, which must fail
   * - ``eco-model-check``, ``eco-cases-check``, ``eco-sim``
     - The same on release 1.1's patched copy of the sources, with the
       ``parity`` run added

Each run leaves its log under ``build/tb/``. The bench runs in Verilator
with ``--binary --timing``, as sign-off runs it, and uses no DPI and writes
no file. ``tb/models/`` holds behavioural models of the three SRAM macros for
these runs: read data registered at the clock edge, the old word on a write,
and unknown data after a cycle with ``ce_in`` low. Sign-off uses its own
macro models.
