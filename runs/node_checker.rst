Node checker's ring-reset window and the ring bench at 0.714 ns
==============================================================

Design review, finding 17. The runs below were made on the RTL of release
1.1 (unchanged since 704d34d), before the mend with the benches of commit
39c271e and after it with those of commit a2ba69d, and name the make target
that repeats each. "Both simulators" is Verilator and the team's simulator.

The fault
---------

The node's output stages clear on the synchronized ``ring_reset``, which the
synchronizer raises two ring edges after ``ring_rst_n`` is first sampled low
(Ring crossing, section Resets, Ring reset alone). The two words already in
the output stages therefore leave in the first two ring cycles of the reset,
and the output is idle from the third. The node checker of
``tb/trg_bench_pkg.sv`` stated that rule, but it ended the window early when
the first of the two words was idle: it dropped its record of the held
request on that idle word and then judged the second word as though nothing
were held. When the held read's response header left in the second word, as
an 8-ring-cycle answer (Ring crossing, section Latency) does in the lag loop
of ``+test=resets``, the checker flagged it as ``unexpected word 1 90000003
on ring_out``. At 0.86 ns and more the answer comes a ring cycle later, in
the idle part of the reset, and the fault stayed hidden.

The ring bench of four units (``tb/trg_ring_tb.sv``) failed at 0.714 ns on its
own stimulus. ``core_resets`` placed two timed reads 16 core periods apart,
11.4 ns at 0.714 ns, which may be adjacent ring cycles, although each frame
takes two. ``same_address`` required a response to overtake another, which
its rounds gave only when the answer took 9 ring cycles.

The mend
--------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - change, and the rule that it restores
   * - 6d2c71f
     - ``node_check.check_output``: in the first two ring cycles after the pin
       is sampled low each word is judged by the usual rules, idle or not. A
       response header in the second word is checked against the held
       request, and its data word, cut in the third cycle, is recorded as a
       cut header. From the third cycle the output must be idle and every
       record is dropped, as before. Restores Interface, section Node
       behaviour (a held response goes into the first gap of two idle
       cycles), and Ring crossing, sections Latency (8 or 9 ring cycles) and
       Resets (the output stages clear on the synchronized reset).
   * - ddd04b2
     - ``same_address``: rounds 6 and 7 send the four reads back to back with
       24 busy ring cycles behind them, so units 0 to 2 wait for the end of
       the train and the upstream unit takes the first gap. In round 7 (sent
       3 2 1 0) unit 0 overtakes units 1 and 2 at any answer time of 8 ring
       cycles or more. The check and rounds 0 to 5 are unchanged. Restores
       Interface, section Node behaviour (responses arrive in any order) and
       Ring crossing, section Latency.
   * - 495a80e
     - ``core_resets``: the timed reads are placed by ring cycle. When the
       window from 2 to 18 core cycles after the pin is sampled high spans
       fewer than three ring cycles, the reset probes its start alone and a
       second core reset of the same unit probes its end; the ready read
       starts at least two cycles after the window. Restores Ring crossing,
       section Resets (the 21-cycle stretch) and Interface, sections Node
       behaviour (a header is followed by its data word in the next cycle)
       and Resets.
   * - 1f3c468, 10a2d45
     - ``tests/cases/faulty_node.py`` and ``make sim-node-faults``: faulted
       copies of the RTL for the checker's own test; ``make sim-sweep`` for
       the periods and seeds. Both join ``make ci`` in the simulator.

No rule of the checker was removed or loosened: the window's two words are
now judged by every rule that applies outside a reset, where the old code
accepted any idle word there.

Other counts in the checker
---------------------------

The rest of ``tb/trg_bench_pkg.sv`` was read for a count of ring cycles that
holds at one core period only. None was found; each count either is in ring
cycles alone or scales with the core period:

- ``in_ring_reset``, ``NODE_CYCLES`` and the taken cycle of a request count
  ring cycles of the node's own pipeline, which no core clock enters.
- ``not_ready_class``: ``NOT_READY`` is certain from the pin sampled low plus
  2 core periods (the core's reset synchronizer) and 3 ring periods (the
  ring's synchronizer and one cycle of sampling), and until 18 core periods
  after the pin is sampled high, 4 core cycles and at least one ring edge
  before the ring can see the 21-cycle stretch end. It is wrong from 11 ring
  periods after the pin is sampled high, the interface's 10 ring cycles and
  one of sampling; the crossing's own bound is 20.4 ns after the pin at
  0.714 ns and 24.9 ns at 0.909 ns, both under 10 ring cycles.
- ``READY_RING_CYCLES`` (24): a held response must leave within 24 ring
  cycles of its header once a gap is there. Its core part (the crossing, the
  start of the access and the engine) shrinks with the core period, so the bound is
  tightest at 0.909 ns, where the reset stretch bench measures at most 9
  ring cycles.
- The ring bench's ``release_core`` counts its window in core periods and
  places the reads by ring cycle since 495a80e; ``drain_ring``, the link and
  node cycles and the loss marking after a ring reset count ring cycles.

Runs before and after
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run (target)
     - before (39c271e)
     - after (a2ba69d)
   * - ``+test=resets`` at 0.714, 0.75, 0.78, 0.81, 0.83, 0.86, 0.889 and
       0.909 ns, seeds 1 to 3, both simulators (``make sim-sweep``)
     - 15 of 24 fail in each simulator: every seed from 0.714 to 0.83 ns,
       ``unexpected word 1 90000003 on ring_out`` in ring cycle 536 (0.714,
       0.75 ns), 538 (0.78), 540 (0.81) and 552 (0.83). 0.86, 0.889 and
       0.909 ns pass.
     - 24 of 24 pass in each simulator
   * - ring bench at 0.714 ns, both simulators (``make sim-ring
       SIM_PERIOD_NS=0.714``)
     - ``same_address`` fails (``no response overtook another``; every
       round came back in the order sent); ``core_resets`` fails (``ring
       cycles 317 and 318 are not free for a timed frame``, then a missing
       answer and the watchdog); ``ring_resets`` passes
     - all three pass. Round 7 came back 3 0 1 2 for each address; 3 of the
       4 core resets needed a second reset for the end of the window
   * - ring bench at 0.909 ns, both simulators
     - all three pass (round 5 came back 3 2 0 1 three times)
     - all three pass. Round 7 came back 0 1 2 3, round 5 3 2 0 1; no
       second reset was needed
   * - prescale wrap at 0.714 and 0.909 ns, both simulators (``make
       sim-long``)
     - pass
     - pass
   * - reset stretch bench at 0.714 and 0.909 ns, worst and random crossing
       windows, both simulators (``make sim-stretch``)
     - pass (1,184 and 944 resets, 0 missed, 0 missing or extra answers)
     - pass, with the same summary lines
   * - whole testbench on the RTL at 0.909 ns, both simulators (``make sim
       SIM_PERIOD_NS=0.909``)
     - 11 of 11 pass
     - 11 of 11 pass
   * - whole testbench on the RTL at 0.714 ns, both simulators
     - 10 of 11 pass; ``resets`` fails as above
     - 11 of 11 pass

Sign-off runs on the record layouts, before the release run (``signoff run
... --only``, each with its own folder, on the tree of a2ba69d):

- ``trg_fast``: bench 15 of 15, gate-level 22 of 22 (synthesized and routed
  netlists, seeds 1 to 3 and all ones), coverage 99.6% of lines and 99.1% of
  branches, mutants 30 of 30 and control mutants 20 of 20 (19, 20 and 29 set
  aside by the command's rule). Bench cycles 465,685, as in the record.
- ``trg``: bench 15 of 15, gate-level 22 of 22, coverage 99.6% and 99.1%,
  mutants 30 of 30 and 20 of 20. Bench cycles 402,454, as in the record.
- ``trg_eco``: gate-level 22 of 22. Its bench, coverage and mutant runs are
  those of ``trg``, on the same RTL and bench at the same period, and were
  run whole in the release run.

The faulted node
----------------

``make sim-node-faults`` copies ``rtl/`` into the build folder and plants one
fault in the copy's ring node (``tests/cases/faulty_node.py``); ``rtl/`` is
not changed. Each copy runs ``+test=resets`` at 0.714 and 0.909 ns, and the
target passes only where the run fails with the checker's message for that
fault. First failure of each run, the same in both simulators; the cycles
at which the pin went low were read from a print of the checker's reset
cycles added to a scratch copy of the bench for this record, not committed:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - fault
     - period
     - first failure (both simulators)
   * - ``valid_in_reset``: the output stage clears one ring cycle late, so
       ``ring_out_valid`` is still high in the third cycle of a ring reset
     - 0.714 ns
     - ``ring_out_valid high during a ring reset`` in ring cycle 156, the third of the first ring reset (pin low from cycle 154)
   * -
     - 0.909 ns
     - ``ring_out_valid high during a ring reset`` in ring cycle 168, the third of the first ring reset (pin low from cycle 166)
   * - ``response_in_window``: a response header leaves in the second cycle
       of the window with no request held
     - 0.714 ns
     - ``unexpected word 1 90000003 on ring_out`` in ring cycle 537, the second of the ring reset whose pin is low from cycle 536; the node holds no request there, and the header carries the address of its last one
   * -
     - 0.909 ns
     - ``unexpected word 1 90000003 on ring_out`` in ring cycle 570, the second of the ring reset whose pin is low from cycle 569
   * - ``none``: the unchanged copy
     - both
     - passes the bench, so the target fails (``NOT CAUGHT: the faulted copy
       passed the resets case``), as the check must on that input
