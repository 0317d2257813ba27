Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding was shown by a concrete case worked through the plan, and the plan,
which is now the Specification, was fixed for every one of them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - no.
     - finding and failing case
     - severity
     - fix
     - covered by
   * - 1
     - Stale hits after re-arm. The gated tap, field, hit and alignment registers keep their data while disarmed. With d = 31 an old hit reaches the sequencer up to 35 cycles after arming and raises ``trig_out`` for a packet that has gone. After a core reset the closed gates also stop the synchronous reset, so old or unknown hits remain.
     - serious
     - The sequencer ignores the level matches for 36 cycles after arming, capture writes nothing for 2, and both gates of every stage are open while the core reset is asserted.
     - ``+test=rearm`` (re-arm with stale hits). The four-state reset simulation, in which no control output is unknown after reset.
   * - 2
     - No per-stage freeze offset. With one post-trigger count C the packet lies C + 4 + d_s entries back, so the stages' windows differ by up to 31 entries. With C = 240 and d = 20 one stage overwrites the packet while another keeps it.
     - serious
     - Each stage writes C + offset_s more entries (offset 0 to 31, 9-bit counter). With offset_s = 31 - d_s the packet lies at depth C + 35 in every stage, which C up to 220 keeps.
     - ``+test=freeze``, with three stages at different d and C at 0, 220 and 255.
   * - 3
     - Ring responses cannot use a two-cycle gap with one cycle of node latency. A response started in the cycle after an idle one collides with a header that arrives next, and waiting only moves the conflict. The plan also said both that every forwarded frame's hop count is decremented and that responses pass untouched.
     - serious
     - Each node adds exactly two ring cycles, so it sees both cycles of a gap before it commits. Only requests have their hop count decremented.
     - ``+test=ring_gaps``, with gaps of one, two and three idle cycles around passing frames and responses pending.
   * - 4
     - ``scan_en`` held constant in both modes. Sign-off's constrained check fails, the enable tree is never timed, and behind a clock gate whose test enable is held at 1 the timer passes no edge, so about 5,900 gated registers get no hold repair in shift.
     - serious
     - ``scan_en`` is held at 0 in mode func only and is a timed input with the scan budget in mode shift.
     - Sign-off ``constrained`` and ``slack`` in mode shift at the slow and fast corners. The scan shift simulation through every chain.
   * - 5
     - A short core reset is missed by the ring domain. A 2-cycle core reset (1.82 ns) is seen by the ring's synchronizer only 45% of the time, so a request in flight can be executed twice, no ``NOT_READY`` is sent, and the handshake stays mismatched.
     - serious
     - The core's reset indication to the ring domain is stretched to at least 16 core cycles after the reset ends (21 since the speed grade, finding 13 of section Speed grade).
     - ``+test=core_reset``, with resets of 1, 2 and 20 cycles at several phases of the two clocks.
   * - 6
     - The planned size was set at twice the estimate. Sign-off allows 1.5 times the planned size, so 100,000 let a netlist of 149,000 logic cells pass.
     - serious
     - The planned size is 50,000, which allows 75,000 synthesized logic cells.
     - Sign-off ``size`` at every synthesis.
   * - 7
     - The reserve latency cycle does not exist. Counted in time from a tap that arrives 50 ps after its edge, the trigger leaves 6 + d cycles plus the clock-to-output time less 50 ps later, so one added register exceeds 7 + d.
     - serious
     - Latency is counted in cycles, 6 + d against 7 + d, and no register may be added to the path. A repeater stage must replace an existing register.
     - The latency assertion on every trigger in every bench run, and the figure from ``+test=workload``.
   * - 8
     - Field selectors undersized. A byte rotator with 29 or more offsets needs about 368 two-input selects, so 32 selectors take about 12,800 cells instead of 6,000, and 4 comparators may give 52,000 to 58,000 placed instances.
     - minor
     - Estimates raised to 37,000 to 43,000 synthesized cells and 7,500 um2. 3 comparators may come nearest the planned size.
     - Sign-off ``size`` at the first synthesis, and the choice of ``COMPARATORS`` recorded with its run.
   * - 9
     - Utilization definitions differ. The plan counts standard cells over the core less the macros, while sign-off and the flow's setting count the macros, which would read 72% or build a 27% larger outline.
     - minor
     - The outline is set explicitly, the project's own script measures the specification's definition at every stage, and the README names which figure is which.
     - The floorplan check script in CI.
   * - 10
     - The ring was counted as 70 pins. It has 68 (34 each way), so the north edge has 105.
     - minor
     - Table corrected.
     - The pin-order check in CI.

Faults found in the specification work
--------------------------------------

These faults were found by working cases through the plan and through
Interface while the Specification was written. Those in the plan are fixed in
the Specification or in Integration, and those in Interface in Interface.
Where no bench run drives a case yet, the last column says so. Faults 23 to
26 were found by a later reading of the plan against the requirements, after
the first sign-off. Each was worked through the design as it then stood and
given a directed test.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 18 10

   * - no.
     - finding and failing case
     - severity
     - fix
     - covered by
     - state
   * - 11
     - The IR limit was not shared. The plan held the unit's own grid to 3% of the supply, but the chip grid that lands on the unit's M9 straps lies in series with it. A chip grid that drops 12.6 mV to the landings, on top of a unit at 18.9 mV, puts the cells at 31.5 mV, 5% of 0.63 V.
     - serious
     - The unit gets 1% (6.3 mV at the slow corner) and the chip grid 2%. The unit is fed only at Pad crossings at most 32 um apart, and its straps are derived from that in Specification, section Power grid.
     - Sign-off ``ir`` with each rail fed at the Pad crossings, whose figure must read 1% or less.
     - fixed in the Specification
   * - 12
     - Ring budgets do not allow units to be chained pin to pin. At 4 ns a unit may drive ``ring_out`` as late as 2.37 ns after its edge (4 ns less the 1.6 ns output budget and 30 ps), while the next unit's 1.6 ns input budget expects ``ring_in`` by 1.6 ns, before any wire or ring-clock skew.
     - serious
     - Every link of the ring (master to the first unit, unit to unit, last unit to master) passes one chip register on ``ring_clk``, which adds one ring cycle a link and keeps frames and gaps.
     - The chip's timing of the ring links with the unit's timing model.
     - fixed in Integration
   * - 13
     - A lone header after an upstream ring reset. A unit whose ring domain is reset in the cycle after it drove a header holds ``ring_out_valid`` low, so the next unit sees a header followed by an idle cycle. Interface, section Ring, does not say what a node does with it. A write to ``CONTROL`` with hop count 0, cut this way, could be executed with data 0 and disarm the next unit.
     - serious
     - Interface, section Ring, must state that a node drops a header that is not followed in the next cycle by a data word, and a data word that follows no header, leaving ``ring_out`` idle in their cycles. The two-cycle latency lets the node see the next cycle before it commits.
     - ``+test=ring_gaps``: lone headers for this unit with data bits set in the idle cycle behind them, a lone header right before a frame, lone and surplus data words, and lone foreign headers. Nothing is taken or forwarded, the next frame is served, and the registers keep their values. ``+test=resets`` resets the ring domain with frames in flight. The ring bench of four units (``make sim-ring``, run ``ring_resets``) resets each unit's ring domain at five points of a train of frames that it forwards, one of them cutting a ``CONTROL`` write of 0 for the next unit after its header. The next unit drops the header, stays armed and takes the next whole frame.
     - fixed in Interface and in the bench
   * - 14
     - A re-arm meets a trigger. The last level advances on the edge at which a re-arm takes effect, or one edge earlier, so that the broadcast register is set on that edge. Arming empties every buffer, while the trigger sets ``STATUS.triggered`` and the broadcast starts the freeze count. Interface, section Where requests meet, covers a disarm on the trigger edge but not a re-arm, so the new capture may freeze after ``C + offset`` entries of a trigger from the previous arming.
     - serious
     - Interface must give the outcome. The one proposed is that ``trig_out`` still pulses, as it does at a disarm, that ``STATUS.triggered`` reads 0, and that neither the trigger nor a broadcast already in its register freezes the re-armed stages.
     - ``+test=rearm`` aims re-arms at the trigger edge and at the edge after it until each has been hit, and finds the arming edge from the start-flag entry.
     - fixed in Interface and in the bench
   * - 15
     - Two status codes for one request. A write to ``STATUS`` (read-only) while armed is refused with ``ARMED`` by one rule of Interface, section Registers, and answered ``BAD_REQUEST`` by another. Writes to unmapped addresses and to the snapshot space while armed meet the same two rules.
     - minor
     - ``BAD_REQUEST`` takes precedence over ``ARMED``, because such a request is wrong at any time.
     - ``+test=registers``.
     - fixed in Interface
   * - 16
     - Reset value of ``STATUS``. Interface, section Registers, says that every register is 0 after a core reset, but ``STATUS[27:24]`` reads ``COMPARATORS`` (4), so a test that expects 0 fails.
     - minor
     - Every writable register and every count is 0 after a core reset, and ``STATUS`` reads ``C`` in bits 27 to 24.
     - ``+test=registers``, reading ``STATUS`` after reset.
     - fixed in Interface
   * - 17
     - Comparator indices alias the next stage. Interface, section Registers, answers a comparator index of ``C`` or more with ``BAD_REQUEST``, but index 6 of stage 0 is address 0x0108 + 0x18 = 0x0120, which is ``STAGE_CONFIG`` of stage 1, and a write there while disarmed is taken with ``OK``.
     - minor
     - Comparator addresses exist for indices 0 to 5 only. Indices from ``C`` to 5 are answered ``BAD_REQUEST``.
     - ``+test=registers``.
     - fixed in Interface
   * - 18
     - No shortest reset. A ``core_rst_n`` pulse of one core period whose edges lie next to clock edges can be sampled high at every edge by the first synchronizer stage and be missed, and neither Interface, section Resets, nor the plan gives a shortest reset.
     - minor
     - The Specification states that a core reset shorter than two core cycles may be missed as a whole, by both domains. Interface should give two core cycles as the shortest core reset that is certain.
     - ``+test=core_reset``, where the 1-cycle case checks that the reset is taken or missed as a whole.
     - fixed in the Specification and in Interface, which asks that a reset hold its pin low across at least one rising edge of its clock
   * - 19
     - Hold buffers in the halo. The plan leaves the halo out of the utilization area, as a keep-out, yet places the SRAM hold buffers in it. The 690 hold buffers of one SRAM (84 um2 at 60%) then have no room reserved.
     - minor
     - A row-free keep-out for pin access, then a 1.0 um soft blockage reserved for hold buffers along each pin edge, both left out of the utilization area.
     - The floorplan check script in CI.
     - fixed in the Specification
   * - 20
     - Snapshot read status. The plan answers a read of a capturing stage with a busy status, while Interface uses ``CAPTURING`` (4) and keeps ``BUSY`` (1) for a node that holds a request.
     - minor
     - The Specification follows Interface.
     - ``+test=registers``.
     - fixed in the Specification
   * - 21
     - Prescale of 0. The plan allows N from 1 to 2^20 - 1, but every prescale register is 0 after reset, which the plan does not define. Interface defines 0 as 2^20.
     - minor
     - The Specification follows Interface.
     - ``+test=prescale`` checks that a prescale of 2^20 - 1 gives no early trigger. ``+test=prescale_wrap`` (``make sim-long``, RTL only) counts 2^20 matches through a prescale of 0. After 2^20 - 1 matches the level is still 0 with ``OCCURRENCE`` at 0xFFFFF, it advances on the next match, and the next level counts again from 0.
     - fixed in the Specification, now in the bench
   * - 22
     - Scan outputs. Interface, section Ports, says that every output is driven straight from a register, but ``scan_out`` is tied to 0 in the RTL.
     - minor
     - The rule holds for the layout, where each ``scan_out`` is the last flip-flop of its chain. Interface should except the scan outputs in the RTL.
     - The scan shift simulation through every chain.
     - fixed in Interface
   * - 23
     - A completed request runs again after a short core reset. The plan stretches the core's reset indication to the ring but says nothing of the core's own request receiver. If it starts from a cleared state while the ring still presents the last request, a one-cycle core reset just after an arm write lets the core take that write again, so the unit is armed with cleared configuration and refuses configuration writes.
     - serious
     - The request crosses as a toggle, and the core side takes the synchronized toggle as seen throughout the core reset and its stretched indication, so only a toggle that moves afterwards is issued. No count decides it (Ring crossing, section Resets). Interface, section Resets, states that a completed request never runs again.
     - ``+test=core_reset``: arm and configuration writes, each followed by core resets of one and two cycles at three phases, with odd and even numbers of completed requests before them.
     - held in the design, now in the bench
   * - 24
     - Responses do not tell the units apart. The four units share one register map, responses pass untouched, and a unit in core reset answers at once while another waits for its core and a gap. Reads of one address in two units then return two responses with equal headers in either order, and the master pairs them wrongly.
     - serious
     - Each node raises the hop count of every response that it forwards by one (held at 15) and sends its own with 0, so the count at the master gives the unit (Interface, section Node behaviour; Integration, section Ring).
     - ``+test=ring_gaps``: passing responses with every hop count, the unit's own held and immediate responses, and a read of one address while a foreign response to it passes. The ring bench of four units (``make sim-ring``) reads one address in every unit and tells the answers apart by hop count alone (``same_address``), and a unit in core reset answers ``NOT_READY`` ahead of another unit's held response to the same address (``core_resets``).
     - fixed in Interface and in the RTL
   * - 25
     - Old entries look like new ones after an early trigger. A trigger in the first cycle that the sequencer accepts freezes a stage after about 36 new entries, while the other 220 still hold the previous snapshot with their valid flags set. The plan gives the master no way to tell them apart, nor after a core reset.
     - serious
     - ``STAGE_STATUS.entries`` counts the entries written since arming, up to 256, and is cleared by arming and by a core reset. A depth at or beyond it holds an entry from before (Interface, section Snapshot readout).
     - ``+test=freeze``: full, frozen stages re-armed with a count and offset of 0 and the earliest trigger give exactly 36 entries, with the start flag at depth 35, and a core reset clears every stage's count.
     - held in the design, now in the bench
   * - 26
     - A re-arm during the post-trigger count is undefined. With a count of 255 and an offset of 31 a stage writes for 286 cycles after the trigger, and a re-arm in that time may either let the counts run on, so that the next trigger has no snapshot, or restart capture. The model and the RTL could take different readings.
     - serious
     - Arming clears every stage's freeze count and frozen state, so the earlier snapshot is abandoned and every stage captures afresh (Interface, sections Arming and Where requests meet).
     - ``+test=rearm``: counts of 255 and 200, re-armed about 100 cycles after the trigger. No stage is frozen 400 cycles later, and a second trigger freezes every stage with the trigger flag and the packet at their depths.
     - fixed in Interface; the design already did so

Speed grade
-----------

The plan's section on the speed grade at 1.4 GHz was reviewed against the
budgets at 0.714 ns and the timing reports of release 1.0. The findings keep
the review's numbers, and the runs named here are recorded in
runs/fast_grade.rst, runs/bench_reset_stretch.rst, runs/release_1_1.rst,
runs/node_checker.rst and runs/release_1_2.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - no.
     - finding and failing case
     - severity
     - fix
     - covered by
   * - 11
     - Chain starts left out. The worst sign-off path of 1.0 ran from ``scan_in[0]`` to the first register of chain 0, most of it shift hold buffers, and would miss at 0.714 ns.
     - serious
     - Chain starts are a class of their own. Each chain starts on the register nearest its ``scan_in``, held beside the port, and shift hold there is built from LVT buffers that later setup repair leaves alone.
     - Sign-off ``slack`` of ``trg_fast`` in modes func and shift at SS, TT and FF in the record run of 5dce2c8 and the release runs of 3662e38 and a2ba69d: the chain starts are the worst class at +11.8 ps (func, SS), hold +10.1 ps at FF. The class table of runs/fast_grade.rst.
   * - 12
     - IR checked with the 1.1 GHz SRAM power. The SRAMs are written every cycle, so their power follows the clock, and the unit's own drop would exceed its 1% share.
     - serious
     - 6.4 mW per SRAM, and M9 straps at half the pitch of release 1.0 under the same feed rows, in every level (Specification, sections Power grid and Speed grade).
     - Sign-off ``ir`` of ``trg_fast`` with 6.4 mW per SRAM in the record run of 5dce2c8 and the release runs of 3662e38 and a2ba69d: 0.97% on ``VDD`` with the denser straps, against 1.31% with the straps of 1.0 on a routed trial.
   * - 13
     - Core reset indication too short. 16 core cycles last 11.4 ns at 0.714 ns, less than a ring cycle, two synchronizer stages and the crossing bound (12.7 ns).
     - serious
     - 21 core cycles, 15.0 ns at 0.714 ns (Ring crossing, section Resets), in ``trg`` and ``trg_eco`` too.
     - ``make sim-stretch`` and ``make sim-stretch-1-0``: one- and two-cycle core resets at every core edge around a request in flight, eight clock phases, the crossing's first stages resolved either way. 21 cycles pass at 0.714 and 0.909 ns. The 16 cycles of 1.0 did not fail in any run, which reasoning explains (one ring cycle plus the window, 4.7 ns, suffices), and copies with 6 and 2 cycles fail. ``+test=core_reset`` at 0.714 ns passes.
   * - 14
     - Class estimates too kind. Taken from ``trg`` rather than the updated kit, without the 30 ps uncertainty, and without the level-advance loop.
     - serious
     - Classes counted on the grade's own placed timing at 0.714 ns on the updated kit, budgets less the uncertainty, and the level-advance loop reported as a class of its own.
     - The run record of the first placed timing at 0.714 ns, with every failing endpoint counted by class (runs/fast_grade.rst).
   * - 15
     - Utilization above 56% in the fixed outline.
     - minor
     - Reported beside the 56% of the floorplan of ``trg``, with global route required to end without overflow.
     - The floorplan check of ``trg_fast``: 57.5% at the floorplan, 64.7% routed. The global route leaves no gcell edge over its capacity and 12 edges one track into the router's 25% reserve, and the detailed route no violation.
   * - 16
     - The outline goal limits area only, so another aspect ratio or pin order would pass.
     - minor
     - A [frozen] table against the layout of ``trg`` holds the outline, pins and pin order, and the project's check the SRAM placement.
     - Sign-off ``frozen`` of ``trg_fast`` (0 changes in pins, pin order and outline) and ``make check-fast`` (SRAMs and die as in ``trg``, no banned cell).
   * - 17
     - The node checker's ring-reset window misreads an idle word. Its rule lets the two words in the node's output stages leave after ``ring_rst_n`` is sampled low and requires idle from the third, but it ended the window early when the first word was idle, dropped the held request there, and flagged the response header that legally left in the second word. ``+test=resets`` failed from 0.714 to 0.83 ns (``unexpected word 1 90000003 on ring_out``, ring cycle 536 at 0.714 ns) and passed from 0.86 ns, where the answer comes a ring cycle later. The ring bench of four units failed at 0.714 ns on its own stimulus: ``core_resets`` placed two timed reads 16 core periods apart, possibly in adjacent ring cycles, and ``same_address`` gave an overtaking response only with a 9-cycle answer.
     - serious
     - The checker judges both words of the window by the usual rules, idle or not, checks a response header in the second against the held request and records it as cut when its data word falls in the third cycle (Interface, section Node behaviour; Ring crossing, sections Latency and Resets). The ring bench places its timed reads by ring cycle, with a second core reset where the window spans two ring cycles, and two rounds of ``same_address`` make a response overtake another at any answer time of 8 ring cycles or more. No rule of the checker was relaxed; the rest of tb/ stays locked.
     - ``make sim-sweep``: ``+test=resets`` at eight core periods from 0.714 to 0.909 ns, seeds 1 to 3, both simulators, 48 of 48 pass (30 failed before). ``make sim-node-faults``: copies of the RTL whose node keeps ``ring_out_valid`` high in the third cycle of a ring reset, or sends a response header in the window with no request held, fail with the checker's messages at 0.714 and 0.909 ns. The ring bench at 0.714 and 0.909 ns. The release run of a2ba69d (release 1.2, runs/release_1_2.rst): ``trg``, ``trg_eco`` and ``trg_fast`` each end in SIGNOFF PASS with their bench, gate-level, coverage (99.6% of lines, 99.1% of branches) and mutant runs (30 of 30, 20 of 20), and ``tb/pending`` is empty (runs/node_checker.rst).

Spare cells and metal-only ECOs
-------------------------------

Finding 18 comes from reading the layouts of release 1.2, and findings 19 to 23
from a review of the plan's section on spare cells against the requirements
and the sign-off command's notes on ECOs. The runs named here are recorded in
runs/spare_islands.rst, runs/spare_trials.rst and runs/release_1_3.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - no.
     - finding and failing case
     - severity
     - fix
     - covered by
   * - 18
     - No spare cells. The base layers of all three levels hold no spare cell, so any functional fix after the masks are made needs a new base.
     - serious
     - 31 islands of spare cells in the base layers of every level, created after the first global placement (Specification, section Spare cells). The first functional change is made as a metal-only ECO.
     - ``make spare-islands`` on each level's final layout in the record run of d9dddd9 and the release run of fa37be8: 31 islands, 1,006 spares, every check of the report passing, and its failing-input test (``make test-spare-islands``, in CI). The sign-off trial of each level below.
   * - 19
     - Spare flops off the chains. The scan check fails on a scan flop that is on no chain, and a fix that takes a spare flop would leave its register unscanned or cut a chain.
     - serious
     - Spare flops are scan flops stitched with the other registers (D tied, scan enable on ``scan_en``), counted in the balance of chains 0 to 14, ring spares on chain 15. A register that falls out keeps its clock and scan links with its D on an island tie.
     - The floorplan and scan check (16 chains, core 613 to 614 flops, ring 173) and the scan shift through all 16 chains on every level in the record and release runs, and on each level's sign-off trial netlist.
   * - 20
     - Spare flops only on the free tree. Most registers sit behind a stage's gates, a spare on the free tree loads while disarmed, and a ring-tree spare taken for core logic makes an unsynchronized crossing.
     - serious
     - Each island holds a flop on each gated branch of the stages that it serves and one on the free tree, and the ring node's island two on the ring tree, all sinks of their tree. The ECO stage takes only a flop of the replaced register's clock branch, traced in the layout.
     - The sign-off trial of each level: a spare on stage 7's entry branch (stage 4 on ``trg_fast``) and a ring-tree spare take a register's place, and ``equiv``, ``rtl``, ``crossings``, ``clocks`` and ``slack`` (hold at FF) pass. The ring spare that took a listed crossing register needed its own crossing entry.
   * - 21
     - No slack for a metal-only fix on ``trg_fast``. A spare costs about 50 ps at SS against +11.8 to +68 ps on the grade's classes, a metal-only change cannot resize or swap Vt, and the router also moves untouched nets.
     - serious
     - A cost trial on each level and class, the slack that a fix may use stated in the specification, LVT buffers beside the sequencer and the tap strips, and the untouched nets and clock nets held as special wiring while the touched nets are routed.
     - ``make spare-cost`` on each level (Specification, section Metal-only ECO): a pair costs 28 to 59 ps at SS; on ``trg_fast`` the worst tap (-1.8 ps) and shelf (-26.9 ps) paths need a new base, the level-advance loop and chain ends keep +19.9 and +17.1 ps. Before the held wiring the router moved 11 untouched nets in one trial; after it, the wiring check finds only touched nets changed in every run, and an empty patch gives the start DEF byte for byte.
   * - 22
     - Island sizes do not add up. One gated register with reset empties an island of 25 cells over eleven kinds, and a 20 um reach needs about 30 islands.
     - serious
     - Islands sized from three worked fixes (a gated register with reset and read-back, a 4-bit compare, a hold mux), two of each kind at least, and the grid derived from the floorplan.
     - The island report: 31 islands of 31 to 38 cells, gates within 22.2 to 25.5 um of a spare of each kind, flops within 21 um on the free tree and up to 68.6 um on a gated branch (registers placed outside their stage's column). Area 131 um2, 113 more clock sinks, and utilization 1.2 to 1.3 points higher routed, in the record run.
   * - 23
     - Cells that fall out. Disconnected cells float, a new tie breaks the base layers, and the kit ECO's stage removes fill and legalizes, which a metal-only stage must not do.
     - serious
     - A cell that falls out keeps its inputs and has only its output cut, a dropped register's D goes to the nearest island tie, the ECO adds no cell, and the metal-only ECO is a stage of its own (``flow/metal_eco.tcl``).
     - Sign-off ``frozen`` of each level's trial with the base layers, pins, pin order, outline and the M8 and M9 grid kept: cells_added, cells_removed, cells_moved and cells_resized 0, 40 nets rerouted. ``structure`` passes. A copy with one spare moved one site fails ``base_layers``.
