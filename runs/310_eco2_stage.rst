310 Release 1.2's ECO stage on the working build
================================================

``make eco2-gds eco2-sources`` on release 1.1's routed top (the build of run
306), with the drop sites of run 309's trial E, then sign-off's own groups
that the ECO can change and every own check of release 1.2. A first full
sign-off ran on trial D's grid with the trial version of the reroute; the
figures below are from the stage as committed at a838065.

.. code-block:: text

   grid: 4 drops, 30 stacks, 45 data nets to route again
   reroute: 276 keep-outs at the non-default spacing of clock wires
   reroute: round 1, call 1 of the router leaves 21 violations
   reroute: round 1 frees 12 held nets in violations: {key_data[159]} net6411 {key_data[190]} ...
   reroute: round 2, call 1 of the router leaves 0 violations
   reroute: 57 nets routed in 2 rounds, no violation
   splice: 57 of 57 met nets rerouted, 0 vias added
   eco2: FF: setup 249.5, hold 5.8, hold with scan_en free 5.8 (ps)
   eco2: 0 shapes of routed nets within a clock's non-default spacing on M3 to M7
   compare wiring: clock nets: 310, changed: 0; nets whose wiring changed: 57; pass
   compare netlists: pass, 1 modules and 140057 instances equal
   flat timing: pass (hold at least 2.0 ps)

Sign-off, ``--only frozen,goals,slack,corners,clocks,electrical,rebuilt,routing,parasitics,power,ir``:
every group passed but ``goals``, whose three bench and area goals have no
figure in a partial run; the other 15 passed, among them ``nets_rerouted``
59 (at most 59: the 57 nets and the two supply nets), hold 3.73 ps at FF in
both modes (at least 2) and each clock's mean arrival within 0.5 ps of
release 1.1's. The first full sign-off, on trial D, passed DRC (2,329 s)
and LVS with the new drops and stacks; its ``nets_rerouted`` of 46 against
the splice's 44 showed that sign-off counts the supply nets too.

.. list-table:: Release 1.2 on the working build against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 213, 308)
     - Release 1.2 (this run)
   * - Top's drop, one feed point a bump, VDD / VSS
     - 1.78% / 2.05%
     - 1.31% / 1.39%
   * - Top's drop, 16 um pad, VDD / VSS
     - 1.51% / 1.58%
     - 0.98% / 1.09%
   * - Worst copy at the pad, peak / 1.25 times peak
     - 1.49% / 1.86%
     - 1.33% / 1.66% (``g_field[7]``)
   * - Setup at SS, hold at FF, top (sign-off)
     - +75.3 ps, +4.9 ps
     - +75.8 ps, +3.7 ps
   * - Flat timing, setup at SS, hold at FF
     - +65.7 ps, +5.7 ps
     - +65.7 ps, +5.5 ps
   * - ``key_parity`` hold at FF (layout flow)
     - +7.3 ps
     - +6.7 ps
   * - Wire length, power
     - 825,993 um, 244.02 mW
     - 825,997 um, 244.04 mW

The port table (``make eco2-port-paths``, the layout flow's extraction)
moves no port group's hold by more than 0.8 ps; the worst setup change is
``scan_in[7]`` (-17.7 ps, 250.7 ps left), whose path runs on M7 under the
wider M8 and no net of which was routed again. The reset and test inputs
have no hold path (case analysis and the synchronizers' false paths).
Changed layers (``scripts/changed_layers.py``): every metal and via layer
from M1 to M9, M1 and V1 only at 65 pin vias of the rerouted nets.

``make eco2-supply``: the final top at the pad, the grid before the reroute
in both feed cases (as run 309's trial E) and release 1.1's drop map made
again, whose drop sites equal the committed ones. Clock spacing report: 13
shapes of 3 rerouted nets lie at the plain spacing of a clock wire on M2,
beside cell pins; none on M3 to M7.

``make eco2-handoff eco2-handoff-check`` on this build, with the copies'
drop maps of the partial sign-off: every view read back, the partition's
views equal to release 1.0's file by file, 414 of 414 signal pins and the
netlist's 140,057 instances equal to release 1.1's hand-off, both feed
cases' sources and maps, the changed layers and the rerouted nets present.

Not run here: DRC and LVS of the committed stage (run 311 signs off the
clean checkout) and the drop of every copy with one feed point a bump,
which needs sign-off's full run.
