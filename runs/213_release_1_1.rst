213 Release 1.1
===============

A clean checkout of commit e2b9ff7, with an empty build folder, ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. It built release 1.0
from synthesis to GDS, applied ECO 1 to its routed top, ran the whole
sign-off of ``pcl_field``, ``pcl_top`` and ``pcl_top_eco1`` one after the
other and then every own check of both tops. On that build ``make handoff``
and ``make handoff-check`` wrote and read back release 1.0's views,
``make eco-handoff`` and ``make eco-handoff-check`` release 1.1's, and
``signoff run signoff/pcl_top_eco1.toml --release`` ran last.

.. code-block:: text

   SIGNOFF PASS pcl_field: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pcl_top_eco1: 31 passed; not applicable: antenna, faults, record
   top floorplan: 5 passed, 0 failed
   SCAN PASS: 16 chains, 1503 shift edges, build/pcl_top_eco1/final/pcl_top.v, build/pcl_field/final/pcl_field.v
   XCHECK PASS: 341 clk and 80 ring_clk cycles checked, 64 results, header returned
   flat timing: pass
   ir per instance: pass, worst sum 1.488% against 2.4% at peak power (1.861% against 3% at 1.25 times peak)
   exception endpoints: pcl_top func pass, 6 exceptions, 8 endpoints, all allowed
   make signoff exit 0
   make handoff exit 0
   handoff check: pass
   make eco-handoff exit 0
   handoff check: pass
   eco handoff: pcl_field views equal to release 1.0's, file by file
   SIGNOFF PASS pcl_top_eco1: 32 passed; not applicable: antenna, faults

Every figure that sign-off records came out equal to those of runs 210 and
212 (runs/signoff.csv is unchanged by the ``--record``): the ECO stage and
both levels of release 1.0 rebuild exactly. The whole run took 83 minutes
to the end of ``make signoff``, most of it in the three sign-offs' DRC.

The release run judges the same items as the whole run and also holds the
figures to runs/signoff.csv (``record``) and the sources to the locked
copies (``lock``), with nothing open. The partition's views in release
1.1's hand-off equal release 1.0's, file by file (``diff -r`` in
``make eco-handoff-check``). Of the top's timing models, the 1,620 arcs of
release 1.0 are all still there and moved by 14 ps at most (SS), and the
eight ``key_parity`` pins add 32.

The ECO stage's scripts changed after e2b9ff7 only in 7e1b387, which finds
the nearest clock leaf with a shared procedure. On run 212's build the
stage's DEF and netlist came out byte for byte equal to those before it.
