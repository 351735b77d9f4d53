Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by reviewers who worked concrete cases through it. A second review of
the plan added cases D1 to D3. Every fault below was shown with its failing
case, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Three writes A, B and C to one partition. B is refused while A is in
       the handshake, C is taken after A is written, and B is resent and
       lands after C. A same-address pair ends with the older word, and a
       parent written before its child sends lookups to an unwritten node.
     - The host keeps at most one command outstanding per partition and
       resends a refused one before anything later (interface, host rules).
     - Bench run ``writes``: a second command to a busy partition is refused
       and resent, and a child-then-parent update under traffic
   * - R2
     - medium
     - Key on the port in cycle 0, sampled at edge 1, result register at
       edge 22: the first count of 21 cycles was really 22.
     - Latency is counted port to port. With the register of B2 it is 23.
     - Every bench run checks exactly 23 cycles for every key, and the
       workload prints ``FIGURE latency_cycles``
   * - R3
     - high
     - ``rst_n`` falls at 0 ns. The core is in reset from about 2.8 ns, but a
       ring-side synchronizer learns of it only at 6 to 10 ns, so a header
       arriving in between is taken while the logic behind it is in reset.
     - The core reset is sequenced through ``ring_hold``. The ring stops
       first, the core follows, and release runs the other way.
     - Bench run ``core_reset``: ``rst_n`` alone in mid-traffic with ring
       commands in every cycle of the window, then a key and a command in
       the first cycles that the interface allows
   * - R4
     - medium
     - A taken node write waits under back-to-back keys, and ``ring_rst_n``
       is pulsed alone. The write never happens, and the host saw it taken.
     - After a ring reset the host resends the last taken command of each
       partition. Writes are idempotent.
     - Bench run ``ring_reset``: a ring reset in each cycle of a
       ring-to-core transfer, then the resend and a table check by lookups
   * - R5
     - medium
     - At 768 rules the indices run to 767 but ``result_rule`` was fixed at
       9 bits. At 384 the three rule SRAMs can't all stand in pairs.
     - Every width and the macro count follow from ``RULES``, and an odd rule
       SRAM stands alone.
     - Elaboration and lint at 384, 512, 640 and 768 rules (``make lint``),
       and the bench at the chosen count
   * - R6
     - medium
     - The only ASAP7 flop with an asynchronous reset has no scan version, so
       asynchronously reset synchronizers could not be on a chain.
     - Every register resets synchronously or not at all and sits on a
       chain, and both clocks run during a reset.
     - Scan shift simulation through every chain, the chain check in CI, and
       the four-state run after reset
   * - B1
     - high
     - The second cycle of a level carried correction, count, add and the
       address mux: 1,093 ps with derate against 858 ps.
     - SEC-DED correction moves into the first cycle, after the read. The
       second cycle is about 700 ps, and hold padding stays off the loop.
     - Placed timing at the slow corner with the level loop reported in the
       run record
   * - B2
     - high
     - Level 6's longest match into the result SRAM address came to 1,213 ps
       with derate.
     - The longest match is registered once more at edge 16.
     - The same placed timing run, with the result-address path reported
   * - D1
     - high
     - A taken command waits in the core under back-to-back keys and
       ``ring_rst_n`` falls. One ring edge clears the request and the
       holding register together, while the core still sees the request for
       two cycles. An idle cycle then writes zero to address 0 of memory 0,
       and the host resends only its last command, so the entry stays wrong.
     - The held memory code, address and data have no reset. The node stays
       busy while the synchronized acknowledge is up, and the minimum ring
       reset (three ring cycles) outlasts the core's view of the old
       request, so the write is whole or not done.
     - Bench run ``ring_reset``, which checks entry 0 of every memory and
       the target entry after a reset in each cycle of the transfer
   * - D2
     - high
     - The core acknowledges on capture, the node frees its register, and the
       write waits in the scheduler. A core reset clears the scheduler, and
       no register holds the command any more. The host has no rule to
       resend after a core reset.
     - The acknowledge rises only after the SRAM write, so the node holds the
       command and its request through a core reset.
     - Bench run ``held_core_reset``: a core reset while a taken command
       waits, then the write is seen by lookups
   * - D3
     - medium
     - The top raises ``ring_hold`` at 0 ns, the partition registers it at
       4 ns, and up to four data words follow until 20 ns, but the core is
       in reset by about 5 ns. A command is taken and its data received while
       the logic behind it is in reset.
     - ``hold_done`` is passed to ``clk`` only after ``ring_hold`` has been up
       for eight ring cycles, which covers the partition's register, the
       longest command and the request.
     - Bench run ``core_reset``: every command in the window comes back
       refused or taken and then written

Test architecture review
------------------------

Moving the top's own flops onto chains of their own changed the test
architecture after the RTL freeze, so the change was reviewed once more,
from the requirements and the plan, by a reviewer who had no part in it.
The review read the first version of the change (one ring chain through all
eight partitions and six top ``clk`` chains). S1 and S2 were also seen in the
scan shift report of that version's layout, and the second version of the
change fixes them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The ring chain ran through all eight partitions' ``ring_clk`` chains
       of 222 flops, so at 1,776 flops it was the longest chain and set the
       pattern length above the partitions' ``clk`` chains of 1,439.
     - The ring chains are split into chains 8 and 9 of four partitions
       each (888 flops), the top's ``clk`` flops take five chains of 1,072
       or 1,073, and the top's ``ring_clk`` flops chain 15. A pattern takes
       1,439 shift cycles.
     - ``make top-scan``: 16 chains, measured lengths 1,439, 888, 1,072 or
       1,073, and 85
   * - S2
     - high
     - The plan and the interface gave chain lengths of 1,242 and 104 from a
       stale partition scan report, against 1,439 and 222 in the frozen
       partition (1,661 flops).
     - The plan, the interface and the layout settings take the figures of
       the frozen partition's scan report.
     - The chain tables agree with the ``make top-scan`` report
   * - S3
     - medium
     - The integration notes, the top's physical design document and the
       README still described nine chains and the failing equivalence items.
     - Rewritten to the new chains and results.
     - The documents' chain tables agree
   * - S4
     - medium
     - The two pending rows for the top's ``equiv`` and ``rtl`` items blamed
       the sign-off command for a difference that was in the design.
     - Both rows are removed.
     - The top's sign-off passes ``equiv`` and ``rtl`` with an empty
       pending list
   * - S5
     - medium
     - Capture was not specified: which pin values keep the tables, how the
       two asynchronous domains are clocked, and what the SRAM outputs hold.
     - The interface gives the capture rules (``scan_en`` 0, ``test_mode``
       1, one clock domain per capture, SRAM read data unknown).
     - Interface, scan and test
   * - S6
     - low
     - Nothing stopped a top flop on a clock other than ``clk`` or
       ``ring_clk`` from being left off every chain.
     - Insertion stops on such a flop.
     - Scan insertion at placement; the shift lists 5,447 top flops on
       chains 10 to 15
   * - S7
     - low
     - The interface said the insertion report lists every chain's order,
       which holds only for the top's own chains.
     - The interface says where the order of chains 0 to 9 is listed and
       which positions hold the complement.
     - Interface, scan and test
   * - S8
     - low
     - The ``[[inserted]]`` entry names every scan port, so equivalence also
       skips the RTL-wired ``scan_out[0]`` to ``scan_out[9]``.
     - The entry names the ports of chains 10 to 15 alone.
     - The top's ``equiv`` and ``rtl`` items compare ``scan_out[0]`` to
       ``scan_out[9]`` and pass

Key parity (ECO 1, release 1.1)
-------------------------------

The key parity change was reviewed once, by a reviewer who had no part in
it, from the requirements, the plan and the change request, against the
RTL and constraint patches and release 1.0's routed top. The reviewer
simulated the patched RTL with a bench of their own that drives
``key_parity``. Four faults were shown. The cases that did not fail
(flag timing against the tag line, good-parity results equal to release
1.0, parity ignored while ``key_valid`` is 0, parity with a node error in
the same key, the first key after each reset, the four-state run with
``key_parity`` unknown, the longest scan chain, the west pin count, the
port budget and the synthesized size) are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - The ECO's make fragment applied a bench, model and case patch that
       did not exist yet. The release bench on the patched RTL leaves
       ``key_parity`` at 0, so about half of the keys fail parity, and run
       ``random`` seed 1 fails on its first such key (tag 6a6a, error
       instead of rule 767).
     - The bench patch drives the good parity of every key in every run,
       random parity bits while ``key_valid`` is 0, and adds the run
       ``parity``. The model and the cases take the same rule.
     - The ECO configuration's bench, coverage and mutant checks in CI,
       and the ``parity`` run (see the test plan)
   * - E2
     - medium
     - The key pin bands of the west edge (fields 0 to 3 at 149.68 to
       158.41 um, fields 4 to 7 at 179.60 to 188.30 um, shared with the
       ring data) have no free slot at the pin pitch, so a ``key_parity``
       pin inside its field's span would shift up to 176 released pins.
       Pins placed outside the bands change the predecessor of
       ``scan_out[11]`` and ``key_data[208]``, which sign-off's pin order
       check reports.
     - The pins sit just outside the bands (bits 0 to 3 at 158.94 to
       159.37 um, bits 4 to 7 at 179.05 to 179.48 um), as the plan and the
       integration notes give them. The frozen table holds the released
       pins by shape as well as by order, and lists ``key_parity*``,
       ``scan_out[11]`` and ``key_data[208]`` with that reason.
     - The ECO sign-off's ``frozen`` check (pins, pin order) and the top
       floorplan check (385 ports west, none off their edge)
   * - E3
     - low
     - The plan put the check beside the key register at the west edge at
       about 250 ps. The key register's bits of fields 2, 3, 6 and 7 stand
       up to 364 um east, and the tree alone is 486 ps at the slow corner
       before wires, so the margin is a few hundred picoseconds, not the
       650 ps the plan implied.
     - The plan gives the tree's delay and places each field's tree near
       its own bits, with no region.
     - The ECO's run record: ``u_parity_check.error_q[0]`` is the worst
       setup endpoint of the ECO'd top at +58 ps (SS, routed)
   * - E4
     - low
     - The interface's port table still said that ``result_error`` means
       an uncorrectable node error, which a key with bad parity and clean
       tables contradicts.
     - The port table names both causes.
     - The ``parity`` run checks ``result_error`` for keys with clean
       tables

The 1.2 GHz grade (release 2.0)
-------------------------------

The grade's plan was reviewed twice. The first review, of the plan's draft
against the budgets and limits, showed G1 to G4. The plan was then written
with their fixes, and reviewed once more by a reviewer who had no part in
it, from the requirements, the plan and the change request alone, who
recomputed its budgets, power, drop, clocks and resets at 833 ps and showed
H1 to H6. The cases that did not fail (throughput and latency, the port
budgets, the SRAM power scaling, the drop arithmetic, the reset sequence at
833 ps, synchronizer settling, shift) are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The port paths were left out of the plan. At 833 ps the result
       register has 833 - 470 - 30 = 333 ps to its pin where release 1.0's
       placed top used 347 ps, the priority select into it keeps about
       20 ps, the key pin's 423 ps must hold the key hold buffers' SS delay
       too, and the parity flag's first register (+58 ps at 943 ps) comes
       to about -52 ps. Port registers stay within 5% of the period of the
       mean arrival, so clock scheduling can't help.
     - Key and result registers beside their pins, the parity tree beside
       its field's key bits and the tree form of the select planned from
       the start, each path class in the plan's budget table.
     - Run 305: the worst routed path of each port group and of the parity
       flag, and the grade top's sign-off timing (run 306)
   * - G2
     - medium
     - Moving a node SRAM's clock trades one cycle of a level against the
       other, so each level's two cycles have a fixed sum, about -78 ps for
       level 4 and -37 to -68 ps for levels 2, 3, 5 and 6, counted after
       the SRAM clocks that the loop's hold at FF needs.
     - Each level is budgeted as that sum, the closure order is synthesis,
       SLVT on the loops, placement, then the masked count started in the
       correction cycle, and the loop's hold at FF is checked after every
       change. The SRAM clocks are chosen again after the setup repair,
       which speeds each loop's short path too.
     - Run 304: the level-path report and the loop report (hold at FF,
       address setup and read at SS of every level) before and after each
       step
   * - G3
     - medium
     - The table-write data into the SRAMs (about -40 ps) is bounded by one
       ``clk`` period with clock latency ignored, so no clock or placement
       lever reaches it.
     - Synthesis at the new bound first, then the node-word encoding on
       the ring side of the holding register or a bound from the
       handshake's timing.
     - Run 304 (+94.3 ps under the unchanged bound), the exception-endpoint
       check and the partition's sign-off timing (run 306)
   * - G4
     - low
     - With one feed point a bump release 1.1's top is about 0.1 point
       worse than release 1.0's 2.20% (run 209), so the grade would reach
       about 2.6%.
     - The single-feed run on release 1.1 first, as the base for the top
       grid's redesign.
     - Run 302 on release 1.1, run 303 on the grade's top, and the
       single-feed check of ``make signoff``
   * - H1
     - medium
     - The result register and the priority select into it share one
       fixed sum, so the G1 fix alone can't close both: moving the register
       toward its pin moves wire from the output leg into the select's
       cycle, -35 - 14 = -49 ps by the plan's figures.
     - The two cycles are budgeted as one sum from the group registers at
       edge 22 to the ``result_*`` pins, and both figures are recorded.
     - Run 305: the select into the result register and the result pins,
       routed
   * - H2
     - medium
     - The plan bounded classes without a figure by sign-off's worst slack
       although its own table listed lower flow figures, and three
       one-cycle classes across long wires were missing: the key's spine
       crossing (edge 1 to 2), the rule vectors' hop (edge 19 to 20) and
       the core reset's fan-out.
     - The bound is the lowest listed figure of the level, the three
       classes are in the plan, and every class is measured on the grade's
       own layouts.
     - Runs 304 and 305, and the sign-off timing of both levels (run 306)
   * - H3
     - medium
     - The interface gave the reset minimums in ``clk`` cycles counted at
       943 ps: 68 cycles at 833 ps are 56.6 ns, under the 64 ns that the
       reset sequence needs.
     - The interface gives both resets' minimums in ns and ``ring_clk``
       cycles with the ``clk`` count of each release (77 and 15 at 833 ps).
       The locked bench times its resets in ns (64 and 12 ns).
     - The locked bench's reset runs at 833 ps (``core_reset``,
       ``ring_reset``, ``held_core_reset``, ``both_resets``,
       ``random_start``) and the four-state check
   * - H4
     - medium
     - The partition's ``clk`` chain holds 1,439 flops, the most that a
       top chain may hold, so an RTL change that registers a new term in
       ``pcl_field`` breaks the scan limit at every top chain 0 to 7.
     - A cycle-identical change may add no net ``clk`` flop in the
       partition.
     - The partition's floorplan check (chains of 1,439 and 222) and the
       scan shift through every chain; the grade's RTL is release 1.1's
   * - H5
     - low
     - At 1,190.5 million keys a second only one cycle in 120 is free for a
       write, against one in 6.3 at 600 Gb/s, and a bench workload paced
       at the old rate would read 1,010.8 Mlookups/s at 833 ps.
     - The plan gives the write slots at 800 Gb/s and the 840 ps ceiling
       of the period.
     - The workload run's ``FIGURE lookups_mpps`` of 1,200.5 (back to back)
       and the locked goal of 1,190.5
   * - H6
     - low
     - The plan's key row gave +15 ps at both periods, and its table-write
       row and the ring-to-core text disagreed on the crossing bound (one
       ``clk`` period in the constraints, one ring period in the text).
     - Key row +125 ps at 943 ps and +15 ps at 833 ps, and the plan states
       the bound that the constraints use.
     - The exception-endpoint check, which lists each bound's endpoints


The supply grid (ECO 2, release 1.2)
------------------------------------

The grid ECO's plan was reviewed before design work, against the budgets
and limits, at errors and mode changes, and in ordinary operation, which
showed K1 to K3. The plan in the physical design document was then written
with their fixes and reviewed once more by a reviewer who had no part in
it, from the requirements, the plan and the change request, with the
stage's first trial build at hand. That review measured the trial's
layouts and showed L1 to L8, each fixed before the build of record. The
cases that did not fail (the feed points on the new M9, the supply shapes
below M7, the splice and the netlist comparison, the flow's timing figures,
release 1.1's drop figures, the per-copy limit) are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - high
     - Release 1.1's worst drop is at (2.4, 188) um in the top rows of the
       spine's west end, and about 1.0% of it lies in the M3 straps and
       stacks between the spine's top M6 strap and those rows. Only a drop
       within about 1 um of it removes that, and release 2.0's first trial
       without one read about 1.88% at 244 mW with one feed point a bump.
     - The drop sites come from release 1.1's drop map, a VSS drop 0.26 um
       and a VDD drop 0.86 um from the worst cells, and the drawn grid is
       judged by sign-off's drop check in both feed cases before the
       reroute.
     - The grid step's layout in both feed cases and the final top at the
       pad (``make eco2-supply``), and sign-off's drop with one feed point
       a bump
   * - K2
     - high
     - The top's clock is routed on M5 to M7, where drops and stack pads
       go, and the router moves neighbours and clock trunks. A later
       capture clock at the west end takes hold from every port path of its
       leaf (+4.9 ps at ``key_parity[2]``), and no cell may mend it.
     - No clock net is routed again: a stack or drop near a clock wire is
       left out or moved, the reroute holds every other net as special
       wiring, and the stage keeps 2 ps of hold at both corners.
     - ``make eco2-clock-wiring`` (every clock net's wiring equals release
       1.1's), sign-off's hold goals of 2 ps at FF in both modes, flat
       timing with the same margin and ``make eco2-port-paths``
   * - K3
     - low
     - Release 1.1's feed points stand at each bump centre and 5.6 um
       either side, and most would fall between the new M9 straps.
     - The ECO's sources are made from its own grid
       (``signoff/pcl_top_eco2.sources.toml``, with its own rebuilt entry),
       the hand-off lists them and the grid, and releases 1.0 and 1.1 keep
       their pad item.
     - Sign-off's rebuilt check, the hand-off read-back and the README's
       open items
   * - L1
     - high
     - As special wiring a clock net loses its non-default rule (twice the
       layer's spacing), so the trial's rerouted nets ran at plain spacing
       beside six clock trunks on M4 and M6, where release 1.1 had one
       such pair.
     - The reroute puts an obstruction grown by the rule's extra spacing
       over every clock shape on M3 to M7 near the met nets, and the final
       step fails on a rerouted shape within a clock net's rule spacing on
       those layers; closer pairs on M2, at the cells' pins, are listed.
     - The final step's clock spacing report
       (``build/pcl_top_eco2/final/clock_spacing.rpt``)
   * - L2
     - high
     - The wider M8 and M9 load the M7 clock trunks, so clock arrival moves
       although the clock wiring is equal: +1.6 ps on ``ring_clk`` at FF
       and +2.5 ps at SS in the layout flow's timing, from the same
       extraction as release 1.1's, and about as much as the hold margin.
     - Sign-off's goals bound each clock's mean arrival at SS and FF to
       3 ps of release 1.1's, and hold keeps 2 ps.
     - Sign-off's goals and the port-path table of both releases
   * - L3
     - medium
     - The plan quoted drop figures of trials with more drops than the
       committed four. The committed set's VDD drop with one feed point
       read 1.45%, worst just below the VDD drop's rows.
     - The sites take cells above 1.6%, which gives the VDD drop the rows
       from 186.3 um, and the plan quotes the committed grid's own run.
     - ``make eco2-supply`` on the committed grid, run 309
   * - L4
     - medium
     - The 2 ps hold margin was checked only by the layout flow's timing,
       with the scan enable left free in place of shift mode.
     - Sign-off's goals hold 2 ps at FF in both modes, and flat timing
       fails below 2 ps.
     - Sign-off's goals and ``make eco2-flat-timing``
   * - L5
     - medium
     - A rerouted net drives scan enable pins, and the port-path table had
       no ``scan_en``, ``test_mode``, ``rst_n`` or ``ring_rst_n`` group.
     - The table has those groups.
     - ``make eco2-port-paths``
   * - L6
     - low
     - The bound on rerouted nets was a fixed number whose written reason
       did not match how the reroute frees nets.
     - The reason follows the splice's count and how each net came in.
     - Sign-off's goal and ``make eco2-clock-wiring``, which fails on any
       changed net that the splice did not route
   * - L7
     - low
     - The per-copy drop check could read a missing or stale sign-off map.
     - It fails unless the sign-off report is newer than the final DEF.
     - ``make eco2-ir-instances``
   * - L8
     - low
     - The hand-off text named release 1.1's sources file and said that
       sign-off feeds the whole pad, and the chip team had no list of the
       layers that change, which include M1 and V1 (rerouted pin vias).
     - The hand-off's supply section, grid description and a list of
       changed layers and rerouted nets are written for release 1.2.
     - ``make eco2-handoff-check``


The partition at its own ports
------------------------------

The partition's section of the interface specification was written out in
full as the released RTL behaves, and the partition bench was then written
from that section alone and run on the released RTL. Where the two
disagreed, the RTL was kept (it is released) and the specification was
checked against it and corrected, as M1 to M4 below. An independent review
of the section, the partition bench and the parity check's unit bench,
against the RTL, then showed M5 to M14, with probes on mutated copies of the
RTL. None needed a change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - medium
     - The specification said that a ring reset drops a held request at
       the second ``ring_clk`` edge after its first low sample. The RTL
       drops it at the next edge, as the partition's general reset rule
       gives. A bench that followed the old text failed ``ring_reset``,
       ``both_resets`` and both ``traffic`` runs.
     - The text gives the next edge.
     - ``ring_reset``, ``both_resets``, ``traffic``
   * - M2
     - low
     - The busy window was defined up to the write's acknowledge, which a
       command cut by a word with ``valid`` at 0 never gets.
     - A cut command frees the partition for the next header.
     - ``commands``, a header right after a cut
   * - M3
     - low
     - The write-slot rule counted keys "not lost to a core reset", which
       read literally would let a reset after the write edge free the slot.
     - The rule counts keys that no reset has cleared before the write
       edge.
     - ``core_reset``
   * - M4
     - medium
     - The core reset's minimum length bound the match outputs too, so no
       test inside the specification could show a valid bit that the reset
       fails to clear at level 2 (mutant 90): after a reset of the minimum
       length it carries only unknown SRAM read data. The RTL clears every
       valid bit in one edge, and the minimum only protects the handshake
       of a command in transfer.
     - The specification states that the lookup rule holds for a core
       reset of any length, and that one ``clk`` cycle is enough while no
       command is held.
     - ``core_reset``, resets of one to four cycles
   * - M5
     - high
     - The test plan said that the bench accepts either outcome where the
       specification leaves it open. The bench predicts one outcome, which
       its clock phase makes certain.
     - The test plan says that the bench requires the released RTL's
       outcome there.
     - The test plan
   * - M6
     - high
     - A run passed on its failure count alone, so a bench that checked
       nothing (no vectors, no keys of a group, no resets) would pass.
     - Every run fails below its minimum counts (vectors, hits, cycles at
       0, commands, words, refusals, errors, lost keys, resets) and on any
       key sent to an unknown table. A copy of the bench whose match check
       never starts fails.
     - Every run of the partition bench
   * - M7
     - high
     - The busy window and the three-cycle figure hold only while three
       ``clk`` periods fit in one ``ring_clk`` period, which the section did
       not say. The bench failed ``commands`` at 1.4 ns.
     - The section gives both clocks and the condition, and the bench
       refuses a longer period.
     - ``make field-bench`` at 0.943 and 0.833 ns
   * - M8
     - high
     - The section said that every input goes to a register. ``test_mode``
       goes straight to the SRAM enables and the write scheduler, which
       makes no write while it is 1, and the scan section named only the
       SRAM enables.
     - Both sections say what ``test_mode`` reaches.
     - Not tested at the partition's ports (held at 0)
   * - M9
     - medium
     - No run had a key with ``match_error`` in flight at a core reset, so a
       ``match_error`` that the reset failed to clear passed every run.
     - ``core_reset`` starts with a reset under back-to-back keys that meet
       a node error at every level.
     - ``core_reset``, which fails on that copy
   * - M10
     - medium
     - The host sent a takeable header only when the partition was free, so
       a partition that freed itself early, as with an acknowledge that the
       core reset fails to clear, passed every run.
     - ``core_reset`` adds resets a few cycles after a write with a takeable
       header pinned inside the reset.
     - ``core_reset``, which fails on that copy
   * - M11
     - medium
     - Fillers go out while the partition is busy, so they test framing and
       not the take conditions. Illegal lengths were sent to a free
       partition at one length in four groups only.
     - ``commands`` sends every illegal length at every memory, and both
       unused memory codes, to a free partition.
     - ``commands``, which fails on copies that take a root or rule SRAM
       command at a wrong length
   * - M12
     - medium
     - The bench's handshake model follows the RTL's registers, so it can't
       show a disagreement between the specification and the RTL inside
       that structure.
     - Accepted and stated in the test plan. The busy window and the write
       edge are checked at the ports against it.
     - The test plan
   * - M13
     - low
     - ``scan_out`` is not checked.
     - Left so: the RTL ties it to 0, and in a netlist it carries the scan
       chain. Listed among what is not checked.
     - The test plan
   * - M14
     - low
     - The unit bench's final count compared the bench's own counters, not
       the module's output.
     - It counts the module's flags and compares them with the flags sent
       less those lost in reset.
     - ``make parity-check``
