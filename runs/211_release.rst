211 Release 1.0
===============

On the build of run 210 (a clean checkout of e35d625 with an empty build
folder, after ``make signoff``), ``make handoff`` and ``make handoff-check``
wrote and read back every hand-off view, and then
``signoff run signoff/pcl_field.toml --release`` and
``signoff run signoff/pcl_top.toml --release`` ran one after the other.
The hand-off was written again after 1d88c1f, which adds the supply
description (``supply/grid.txt``) to it, from the same build.

.. code-block:: text

   make handoff exit 0
   handoff check: pass
   SIGNOFF PASS pcl_field: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcl_top: 31 passed; not applicable: frozen, antenna, faults

The release runs judge the same items as the whole runs of run 210 and also
hold the figures to runs/signoff.csv (``record``), with nothing open. The
hand-off folder holds, for each level, the GDS, the abstracts, Liberty at
SS, TT and FF, the netlists with and without supply pins, the SPEF, the SDC
of each mode, and for the top the supply folder (bumps, feed points, grid
description, drop tables and pictures of all eight partition copies) and
the comparison of the partition's model with flat timing.
