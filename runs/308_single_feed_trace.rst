308 One feed point a bump on the released tops, and release 1.1's drop map
=========================================================================

Runs 209 and 302 measured the same thing with the same method and read
2.01% and 2.20% (release 1.0) and 1.78% and 2.05% (release 1.1), the newer
release lower although it only adds cells. This run repeats the single-feed
drop on both released tops as ``make signoff`` rebuilds them (the build of
run 306, whose final DEF and GDS equal run 213's byte for byte), each with
the partition's power from its own sign-off:

.. code-block:: text

   make single-feed
   make single-feed SINGLE_FEED_DIR=build/pcl_top_eco1/single_feed SINGLE_FEED_CONFIG=signoff/pcl_top_eco1.toml \
       IR_TOP_DEF=build/pcl_top_eco1/final/pcl_top.def

   release 1.0: fail drop/VSS: 1.9589 % (at most 1.8), 13.7 mV at port_buffer8836 (2.403, 187.92)
                pass drop/VDD: 1.6707 %, 11.7 mV at port_buffer8855 (2.403, 188.19); power_mw=243.55
                worst instance: g_field[3].u_field, VSS 1.887% at peak power and 2.359% at 1.25 times peak
   release 1.1: fail drop/VSS: 2.0496 % (at most 1.8), 14.3 mV at port_buffer8836 (2.403, 187.92)
                pass drop/VDD: 1.7759 %, 12.4 mV at port_buffer8855 (2.403, 188.19); power_mw=244.02
                worst instance: g_field[3].u_field, VSS 1.888% at peak power and 2.359% at 1.25 times peak

Both targets exit with an error, since sign-off's drop check fails on VSS,
and ``make ir-instances`` was then run by hand on each drop map.

.. list-table:: Top's drop with one feed point a bump, % of the supply
   :header-rows: 1

   * - Layout
     - Run
     - VDD
     - VSS
   * - Run 205's layout, before closure
     - 209
     - 2.01
     - 2.20
   * - Release 1.0 as released (run 213's build)
     - 308
     - 1.67
     - 1.96
   * - Release 1.1 as released (run 213's build)
     - 302, 308
     - 1.78
     - 2.05

So the difference is the layout: run 209 read run 205's top, before the
closure runs 207 to 210 moved the port and hold buffers of the west end and
before the released grid and placement. On the released layouts release
1.1 reads 0.11 point more than release 1.0 on VDD and 0.09 on VSS, from
ECO 1's key parity cells and hold buffers at the west edge. Release 1.1's
figures equal run 302's to the last digit.

Release 1.1's drop map (``build/pcl_top_eco1/single_feed/signoff/ir``) is
what ECO 2's drop sites come from (``flow/pcl_top_eco2/drop_sites.py``). Its
worst cells are the port buffers at x = 2.40 um in the top rows, and every
spine cell above 1.7% lies west of x = 20 um and from y = 183.9 um up,
above the spine's top M6 straps:

.. code-block:: text

   VSS 2.660 183.870 188.730  # 159 cells above
   VSS 7.560 184.410 188.730  # 319 cells above
   VSS 18.360 187.110 188.190  # 4 cells above
   VDD 3.260 187.380 188.460  # 19 cells above

Not checked: the partition's own part of each copy's sum is that of run
306's partition sign-off (0.305% VDD, 0.242% VSS), unchanged since release
1.0.
