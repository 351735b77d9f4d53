312 The partition at its own ports, and the parity check at its own
===================================================================

The partition bench (``tb/pcl_field_tb.sv``, cases from
``model/gen_field_cases.py``) and the parity check's unit bench
(``tb/pcl_parity_check_tb.sv``) were added, and the partition bench was
made an ``[[extra_bench]]`` of ``signoff/pcl_field.toml`` and
``signoff/pcl_field_1200.toml``. No RTL, constraint, layout or release
changed. The locked bench, cases and limits are as they were (``signoff
lock``: 55 of 55 locked files equal).

Sign-off of record, on the working build of commit b9a36c3, after ``make
field-gds field-views sram-views grade-build`` and the released-hash check
(15 of 15 equal): ``signoff run signoff/pcl_field.toml --record`` from 08:42
(1,172 s) and then ``signoff run signoff/pcl_field_1200.toml --record``
(648 s), one at a time, beside CI's landing checks on a clean clone of the
same commit, which passed in 1,332 s (``.ci/run`` with an empty home). Every
recorded figure came out as before, so ``runs/signoff.csv`` did not change.
The same two sign-offs had passed on commit 54b12b6 (508 and 470 s), before
the bench took in the independent review's findings (below), and CI had
passed on a clean clone of ee61d97 in 698 s.

.. code-block:: text

   release hashes: 15 files listed, 0 missing or changed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1164 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS pcl_field: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcl_field_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Mutants
-------

The draw is unchanged. "Before" is the same configuration without the
extra bench, run in this session on the same build.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before, all and control
     - After, all and control
     - Coverage after, lines and branches
   * - ``pcl_field``
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - 139 of 139, 62 of 62
   * - ``pcl_field_1200``
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - 139 of 139, 62 of 62

.. list-table::
   :header-rows: 1

   * - Survivor before
     - Run named in sign-off's table
     - Deterministic catch, run alone on a copy of the RTL with the mutant
   * - 6: ``rtl/pcl_field.v:47``, ``field_valid_q <= 1'b0`` inverted
     - ``random_start`` with seed 10
     - ``core_reset``: ``vector 153 error 0 without a key (edge 106660 had
       a key lost to a core reset)``
   * - 90: ``rtl/pcl_trie_level.v:149``, level 2's ``out_valid <= 1'b0``
       inverted
     - ``core_reset``
     - ``core_reset``, a reset of one to four cycles: ``vector 250 error 0
       without a key (edge 111862 had a key lost to a core reset)``
   * - 92: ``rtl/pcl_write_scheduler.v:41``, ``~reset`` stuck at 1
     - ``random_start`` with seed 10
     - ``both_resets``: ``key of edge 106670 (field e5ffffff, line 1652 of
       field_keys.mem, state 0) gave vector 50 error 0, expected vector 75
       error 0``

The deterministic catches were run in Verilator at 0.943 and 0.833 ns; the
lines above are from 0.943 ns.

Mutant 90 first fell only to the ``random_start`` runs, through the value
that Verilator puts in for the root SRAM's unknown read data after a cycle
without a read (the kit's model gives ``'x``), and only with the Verilator
seeds 10, 12 and 6, which had been picked because they caught it. After a
core reset of the minimum length that is all the phantom key carries. The
RTL clears every valid bit in one edge, so the specification now says that
the lookup rule holds for a core reset of any length while no command is
held (M4 in the design review), and ``core_reset`` ends with resets of one
to four cycles under back-to-back hitting keys, after which the phantom
carries a real key. The three ``random_start`` runs went back to seeds 1,
2 and 3, each of which passes at both periods (seeds 1 to 7 were tried).

Runs and times
--------------

``make field-bench`` at 0.943 ns: twelve runs pass in 4 to 5 s together
(0.3 to 0.5 s each, beside the sign-off runs); at 0.833 ns they pass as
well. ``make field-bench-four-state`` passes all twelve. In sign-off's
mutant check on commit 54b12b6, the twelve runs without a mutant took 5.3 s
of Verilator wall time together, beside the top's bench of about 18 s.
``make parity-check`` passes in both simulators with the same counts.

.. code-block:: text

   commands: part_id 0, 8488 keys, 0 lost to core resets, 8488 vectors checked (7934 hits, 0 errors), 114768 cycles checked at 0, 0 keys on unknown tables
   commands: 2733 commands taken, 78 refused, 3081 forwarded, 2725 table writes, 1 core resets, 1 ring resets
   core_reset: part_id 1, 4817 keys, 986 lost to core resets, 3831 vectors checked (3614 hits, 217 errors), 112078 cycles checked at 0, 0 keys on unknown tables
   PARITY PASS: STAGES=20 7912 edges 2235 flags 616 lost in reset, STAGES=3 7912 edges 2776 flags 75 lost in reset, 2851 bad keys, 1489 bad keys without key_valid, 247 edges in reset

Seen to fail
------------

The partition bench, with vector 100 of a copy of the cases altered
(``+cases=build/field_tb/bad_cases``):

.. code-block:: text

   BENCH FAIL 100841.5910 ns lookups: edge 106937: key of edge 106920 (field 2ea20000, line 234 of field_keys.mem, state 0) gave a vector of no entry error 0, expected vector 100 error 0

A copy of the bench whose match check never starts fails on its minimum,
and the bench refuses a period too long for the busy window:

.. code-block:: text

   BENCH FAIL 108483.4705 ns lookups: vectors checked: 0, expected at least 1000
   BENCH FAIL period 1.400 ns is too long for a 4.0 ns ring clock

Copies of the RTL with faults outside sign-off's draw, each run alone:

.. code-block:: text

   match_error left out of the core reset:   core_reset: edge 106673: zero error 1 without a key (edge 106656 had a key lost to a core reset)
   acknowledge left out of the core reset:   core_reset: ring edge 25481: header 11664000 left as 11664000, expected 91664000
   rule SRAM command taken at length 1:      commands: ring edge 26339: header 08c74000 left as 88c74000, expected 08c74000
   root command taken at length 1:           commands: ring edge 25938: header 00e54000 left as 80e54000, expected 00e54000

The parity check's unit bench, on the two planted faults of ``make
parity-check-faults``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failed checks
     - First failure
   * - ``key_valid &`` taken off the line's input
     - 2,645
     - ``PARITY FAIL 123.000ns STAGES=3 error 1 after edge 123, expected 0
       (edge 121 sampled reset 0 key_valid 0 bad field 1, reset in between
       0)``
   * - The flag line's reset taken away
     - 947
     - ``PARITY FAIL 200.000ns STAGES=3 error 1 after edge 200, expected 0
       (edge 198 sampled reset 1 key_valid 1 bad field 1, reset in between
       0)``

Specification
-------------

Writing the bench from the specification showed four places where the
partition's section did not match the released RTL or left the outcome
open (M1 to M4 in the design review). Each was corrected in the text; the
RTL is unchanged. An independent review of the section and both benches
then showed M5 to M14: a test-plan sentence that the bench did not bear
out, runs that could pass without checking anything, the clock condition
of the busy window, ``test_mode``'s reach, a ``match_error`` and an
acknowledge that the core reset must clear but no run showed, thin legality
coverage, the handshake model's reliance on the RTL's registers and the
unit bench's final count. All but two were fixed in the bench or the text
before the sign-off of record; the handshake model and ``scan_out`` are
stated as left.

Not checked
-----------

At a release sign-off counts the design's own bench alone for coverage and
mutants, so the partition's release figures stay 29 of 30 and 18 of 20.
Sign-off's gate-level runs and its bench check do not run the extra bench,
and no gate-level run of it was made here. ``scan_out``, ``scan_en`` and
``test_mode`` are held at 0 at the partition's ports. The top-level
sign-offs and their own checks were not run again, since nothing that they
read changed.
