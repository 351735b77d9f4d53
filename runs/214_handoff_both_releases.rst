214 Hand-off of both releases from make handoff
===============================================

``make handoff`` and ``make handoff-check`` now write and read back the
views of both releases (commit a78fbb1): release 1.0's into
``build/handoff`` and release 1.1's into ``build/handoff_1.1``, with the
partition's views of the two compared file by file. Both ran on run 213's
build (a clean checkout of e2b9ff7 after ``make signoff``), with the
scripts of commit a78fbb1; nothing was rebuilt, since the hand-off reads the
final databases that the build holds. Together they took 847 s.

.. code-block:: text

   make handoff exit 0
   handoff check: pass
   handoff check: pass
   eco handoff: pcl_field views equal to release 1.0's, file by file
   make handoff-check exit 0

The first ``handoff check`` is release 1.0's, the second release 1.1's.
Read back from release 1.1's top: 140,057 instances, the LEF and Liberty
matching the 414 ports of its netlist, setup +58.4 ps and hold +20.8 ps at
SS in functional mode on its own views (the hand-off check's figures, not
sign-off's).

Seen and left: each of release 1.1's hand-off steps prints make's warnings
that ECO 1's rules for ``build/pcl_top_eco1/final`` override those of the
release's top, because the hand-off points the top's final folder there.
The ECO's rules are the ones that stand, and the hand-off rebuilds nothing.
