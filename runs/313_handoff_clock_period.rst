313 Hand-off constraints that state each release's clk period
==============================================================

The hand-off writer (``flow/handoff.tcl``) copied the committed constraints
whole, and they take the grade from ``GRADE`` in the environment, which only
our make sets. Release 2.0's ``pcl_top_func.sdc`` and ``pcl_field_func.sdc``
therefore timed ``clk`` at 943 ps in a shell without ``GRADE``, and every
release's files changed period in a shell that holds ``GRADE``. The
read-back ran under make, which exports ``GRADE=1200`` to every step of the
grade, so it never read the files as the chip team does. Since commit
35c8cc2 the writer states the grade of the build in each file, and the
read-back runs without ``GRADE`` and checks each file's ``clk`` period read
so and with ``GRADE`` at 1060 and at 1200. No layout, netlist, parasitics
or sign-off figure changed.

Build
-----

Commit 62329b5 was cloned beside the project, with an empty build folder,
and ``make signoff NUM_CORES=8`` (without ``--record``) built release 2.0's
two levels and releases 1.0, 1.1 and 1.2, signed off all six
configurations and ran every own check, from 16:43 to 19:19 (156 minutes),
exit status 0. The design, constraints and flow that it read are the same
at the later commits of this run, which change the hand-off writer, the
read-back and documents only.

.. code-block:: text

   SIGNOFF PASS pcl_field_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcl_top_1200: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pcl_field: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcl_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pcl_top_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pcl_top_eco2: 32 passed; not applicable: antenna, faults
   PASS  record       17 of 17 items passed, 0 s          (each of the six)
   release hashes: 15 files listed, 0 missing or changed
   compare wiring: pass
   compare netlists: pass, 1 modules and 140057 instances equal
   eco2 drop map: the committed drop sites equal those made from release 1.1's drop map

``lock`` passed in every configuration, and ``record`` found every main
figure equal to ``runs/signoff.csv``, so the figures in the README stand.
The own runs of the single-feed drop (``pcl_top_eco1_single_feed``: FAIL
on ``ir``, and PARTIAL for the others, which run power and drop alone)
print as in run 311: release 1.1's top over 1.8% on VSS with one feed
point a bump is the open pad item.

Before the mend
---------------

On that build, the hand-off of every release was written with the writer
of commit 62329b5 (``make grade-handoff``, ``handoff-release``,
``eco-handoff`` and ``eco2-handoff`` in the clone, ``NUM_CORES=4``), and
read back with the read-back of commit 35c8cc2. It failed for each
release, as it must:

.. code-block:: text

   release 2.0, make grade-handoff-check
   FAIL  clocks top_SS: pcl_top_func.sdc without GRADE: clk 943, ring_clk 4000 ps, not 833 and 4000;
         pcl_top_func.sdc with GRADE=1060: clk 943, ring_clk 4000 ps, not 833 and 4000
   FAIL  clocks field: pcl_field_func.sdc without GRADE: clk 943, ring_clk 4000 ps, not 833 and 4000;
         pcl_field_func.sdc with GRADE=1060: clk 943, ring_clk 4000 ps, not 833 and 4000
   handoff check: FAIL (clocks top_SS, clocks top_TT, clocks top_FF, clocks field)

   release 1.0 (and 1.1 and 1.2 alike), make handoff-release-check
   FAIL  read-back top_SS: run fail, see build/handoff_work/check/top_SS.log
   FAIL  clocks top_SS: pcl_top_func.sdc with GRADE=1200: clk 833, ring_clk 4000 ps, not 943 and 4000
   FAIL  clocks field: pcl_field_func.sdc with GRADE=1200: clk 833, ring_clk 4000 ps, not 943 and 4000
   handoff check: FAIL (read-back top_SS, clocks top_SS, clocks top_TT, clocks top_FF, clocks field), with 1 timing misses open

What that costs, in the read-back's own timing of the hand-off files
(the layout tool's sessions on the hand-off netlists and SPEF, not
sign-off):
release 2.0's top read without ``GRADE`` showed +156.2 ps of setup at SS
in ``func``, where the same files stating 833 ps show +46.2 ps, and its
partition +165.2 ps against +55.2 ps. Read with ``GRADE=1200``, release
1.x's files timed the 1.06 GHz top at 833 ps: 6 endpoints missed setup
(worst -51.8 ps) and 8 pins broke a period or pulse-width limit, and the
partition missed at 45 endpoints (worst -46.6 ps). Release 1.x's files
read without ``GRADE`` gave 943 ps, their release's period; only the read
with ``GRADE`` set shows their dependence on it.

The writer alone was first tried on release 2.0's partition of this build
in a scratch folder: its SPEF was byte for byte the old writer's, and a
read-back session started with ``GRADE=1200`` stopped with "GRADE is set to
'1200' in the read-back's environment".

After the mend
--------------

``make handoff NUM_CORES=4`` and then ``make handoff-check NUM_CORES=4``
ran on the same build at commit df95500 (from 19:38 to 20:05), exit status
0 for both:

.. code-block:: text

   pass  clocks top_SS: clk 943 ps in func, 10000 in shift, ring_clk as the modes give, without GRADE and with GRADE at 1060 and 1200
   pass  clocks field: clk 943 ps in func, 10000 in shift, ring_clk as the modes give, without GRADE and with GRADE at 1060 and 1200
   handoff check: pass                                    (releases 1.0, 1.1 and 1.2; TT and FF alike)
   eco handoff: pcl_field views equal to release 1.0's, file by file
   pass  pins: 414 of 414 signal pins of build/handoff_1.2/pcl_top/pcl_top.lef equal to build/handoff_1.1/pcl_top/pcl_top.lef by layer and shape
   compare netlists: pass, 1 modules and 140057 instances equal
   pass  clocks top_SS: clk 833 ps in func, 10000 in shift, ring_clk as the modes give, without GRADE and with GRADE at 1060 and 1200
   pass  clocks field: clk 833 ps in func, 10000 in shift, ring_clk as the modes give, without GRADE and with GRADE at 1060 and 1200
   handoff check: pass                                    (release 2.0)
   pass  pins: 414 of 414 signal pins of build/handoff_2.0/pcl_top/pcl_top.lef equal to build/handoff_1.1/pcl_top/pcl_top.lef by layer and shape

``diff -r`` of the old and new hand-off folders: of the 277 files of the
four releases, 24 differ, the four SDC files and the two READMEs of each
release. In each SDC the grade lookup and its comment are replaced by the
stated grade (``set grade 1060`` with "This release times clk at 943 ps in
mode func." for releases 1.x, ``set grade 1200`` and 833 ps for release
2.0), and each README's constraints paragraph says so. Every GDS, LEF,
Liberty, netlist, SPEF, supply file and ``liberty_vs_flat.txt`` is byte for
byte the old one.

CI (``.ci/run`` with an empty home) passed on a clean clone of df95500 in
11 minutes, beside the hand-off runs.

Not run
-------

The ECO stages and their patches stay as they are: no layout changed, so
releases 1.1 and 1.2 are still built by them in ``make signoff``. No
``signoff run --release`` was repeated; its figures are the records that
``record`` compared above.
