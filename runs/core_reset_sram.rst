SRAM writes while the core domain enters reset
==============================================

A core reset while stages captured wrote every capturing stage's SRAM on two
edges of the reset. The runs below were made on the RTL of release 1.3
(commit 4d89f9e, unchanged since 704d34d) and on the mended RTL of d61b15d,
with the testbench case of 0c17599, and the three levels were laid out again
and signed off in the record run of the commit named under Layouts and
sign-off. "Both simulators" is Verilator and the team's simulator.

The fault
---------

For a pin first sampled low on core edge ``q0``, the core domain enters reset
on ``q0 + 2``, and ``trig_out`` and the sequencer are low and clear from that
edge. The column's ``stage_reset`` is a register behind ``core_reset``, so the
capture state of each stage clears one edge later, on ``q0 + 3``. The macro's
chip enable was ``write_enable | read_enable`` and its write enable
``write_enable``, and the entry clock gate is held open in reset, so every
stage that was capturing wrote its macro on ``q0 + 2`` and ``q0 + 3`` with the
entries of the taps sampled on ``q0`` and ``q0 + 1``. The two places after the
newest entry no longer held what they held when the reset began, against the
rule that the contents stay in place (Interface, section Resets). Frozen
stages and a disarmed unit were not written.

Clearing the registered ``write_enable`` from ``core_reset`` would not have
been enough, because the macro samples it on ``q0 + 2`` before it clears.
Gating with ``core_reset`` alone would not have been enough either: after a
one-edge reset ``core_reset`` is low again on ``q0 + 3``, while
``stage_reset`` and ``write_enable`` are still high.

The mend
--------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - change
   * - d61b15d
     - ``trg_sram`` takes a ``hold`` input that forces the macro's chip and
       write enables low, and ``trg_capture`` drives it with ``core_reset |
       stage_reset``. ``core_reset`` covers the edge on which the domain
       enters reset and ``stage_reset`` the edge after a one-edge reset. No
       port of ``trg`` changes.
   * - 0c17599
     - ``+test=reset_capture`` in ``tb/trg_tb.sv``, described below; no
       existing case or check changed.
   * - 8d1d570, 7c041be
     - the case joins ``make sim`` and the sign-off bench of every level
       (``design.json``, ``design_fast.json``), as the twelfth run.

The SRAM contents are the only core state that must survive a core reset.
Every other core register (the sequencer, the access engine, the bridge's
core side, each column's configuration, pipeline, capture state and response)
is cleared by the reset, and the ring domain is written by the core only
through the bridge handshake, whose core side is cleared by ``core_reset``
itself. A column's response register can still load on ``q0 + 2``, but it
clears on ``q0 + 3``, and the engine, which clears on ``q0 + 2``, holds no
request to take it for. Nothing else is written on the lagging edge and then
relied on, so no other register was changed.

The test
--------

``+test=reset_capture`` drives taps whose window word 0 at stage ``s`` is the
number of the edge that samples the tap, XOR ``s << 28``. Level 0 matches
every valid tap with a prescale of 300, so the trigger comes 336 edges after
arming, which gives the arming edge, and every buffer has wrapped by then. The
pin is then held low on exactly the chosen edges, and after the not-ready
time word 0 of each stage's newest pre-reset entry and of the two places after
it is read and compared with the stamps that were there when the reset began.

.. list-table::
   :header-rows: 1
   :widths: 10 18 32 14 26

   * - round
     - ``POST_TRIGGER.count``
     - ``STAGE_CONFIG.offset``, stages 0 to 7
     - reset
     - stages
   * - 1, 2, 3
     - 255
     - 31 in every stage
     - 1, 2, 3 edges, 3, 120 and 270 edges after the trigger
     - all capturing
   * - 4, 5
     - 8
     - 0, 31, 6, 12, 13, 31, 10, 14
     - 1, 2 edges, 20 edges after the trigger
     - 0, 2 and 6 frozen, 3 freezing on the edge before the domain enters
       reset, 4 and 7 due to freeze on the edges that the reset takes, 1 and
       5 capturing

On the RTL of 4d89f9e the case fails with 62 errors in both simulators at
0.909 and 0.714 ns: two places in each of the eight stages in rounds 1 to 3,
and in stages 1, 4, 5 and 7 in rounds 4 and 5. The frozen stages and stage 3
read back as they should.

.. code-block:: text

   BENCH FAIL reset_capture: stage 0 depth 173 reads 0x000004bf, expected 0x000003bf, after a core reset of 1 edge (core edge 1407, ring cycle 319, 1279237)
   BENCH FAIL reset_capture: stage 0 depth 172 reads 0x000004c0, expected 0x000003c0, after a core reset of 1 edge (core edge 1455, ring cycle 330, 1323237)
   BENCH FAIL reset_capture: stage 4 depth 156 reads 0x400021c3, expected 0x400020c3, after a core reset of 1 edge (core edge 9416, ring cycle 2139, 8559237)
   run reset_capture: 62 errors

On the RTL of d61b15d it passes in both simulators at 0.909 and 0.714 ns, and
at ``COMPARATORS`` 3 and 6 (the 6 on a copy of the RTL with that default,
since the bench does not set parameters), in 0.1 to 0.7 s a run. The eleven
other runs pass in Verilator on the mended RTL.

Each term of the hold was taken out in turn on a scratch copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - copy
     - result
     - why
   * - ``.hold(reset)``, without ``core_reset``
     - fails, 32 errors
     - every round writes on ``q0 + 2``
   * - ``.hold(core_reset)``, without ``stage_reset``
     - fails, 11 errors
     - the one-edge resets of rounds 1 and 4 write on ``q0 + 3``
   * - hold one edge early
     - fails, 34 errors
     - the newest pre-reset entry is lost

A copy that gates only the write enable and leaves the chip enable as it was
passes the case (the simulator only), because the contents stay the same; the
chip-enable half of the hold is seen by no test. The last two copies were run
in the simulator only, the first two in both simulators.

Layouts and sign-off
--------------------

The three levels were laid out again from the mended RTL by the unchanged
flow: ``trg`` from synthesis, ``trg_eco`` as the kit-update ECO of the new
``trg``, and ``trg_fast`` from synthesis at 0.714 ns. No setting changed. The
record run, ``make signoff SIGNOFF_ARGS="-j 8 --record"`` at commit e86f039
(00:01 to 01:23 UTC, 8 threads, exit status 0), signed off each level and
wrote runs/signoff.csv, committed at 6b5eebd:

.. code-block:: text

   SIGNOFF PASS trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trg_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``record`` check is not applicable in a run that writes the record.
Sign-off runs of each level before it, on the same layouts, had failed only
``record`` on ``trg`` and ``trg_eco``, whose wire length lay 3.1% above the
figure of release 1.3 (415,815 against 403,134 um on ``trg``, limit 2%), and had passed on
``trg_fast``.

.. list-table:: Before (release run of fa37be8, release 1.3) and after (record run of e86f039)
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``trg``
     - ``trg_eco``
     - ``trg_fast``
   * - setup func SS / TT / FF, ps
     - +147.1 / +246.6 / +292.0 before, +141.7 / +241.4 / +291.9 after
     - +141.0 / +246.9 / +296.9, +124.7 / +234.4 / +286.2
     - +11.8 / +93.5 / +129.6, +20.5 / +88.4 / +124.8
   * - setup shift SS, ps
     - +640.6, +633.9
     - +633.0, +620.3
     - +432.9, +426.6
   * - hold SS / TT / FF, ps
     - +33.1 / +19.4 / +10.8, +31.8 / +18.7 / +8.3
     - +41.0 / +21.8 / +11.3, +34.6 / +23.6 / +14.2
     - +35.4 / +19.1 / +9.4, +37.1 / +20.1 / +8.2
   * - IR drop VDD / VSS at TT
     - 0.62 / 0.49%, 0.64 / 0.56%
     - 0.63 / 0.50%, 0.66 / 0.56%
     - 1.03 / 0.55%, 0.95 / 0.62%
   * - power on the workload
     - 59.2, 59.4 mW
     - 59.2, 59.4 mW
     - 75.1, 75.1 mW
   * - placed cells, cell area
     - 48,042, 7,451 um2; 48,269, 7,467 um2
     - 49,884, 7,674 um2; 50,192, 7,694 um2
     - 50,166, 7,575 um2; 49,899, 7,572 um2
   * - LVT share, SLVT share
     - 2.2%, 0%; 2.0%, 0%
     - 2.3%, 0%; 1.9%, 0%
     - 8.9%, 0%; 7.5%, 0%
   * - clock skew, port skew (sign-off), ps
     - 29.4, 20.8; 37.6, 21.3
     - 28.3, 20.9; 40.5, 23.5
     - 40.2, 28.4; 41.4, 28.9
   * - mutants caught
     - 29 of 30, 30 of 30
     - 29 of 30, 30 of 30
     - 29 of 30, 30 of 30
   * - bench runs, gate-level runs
     - 11 and 22, 12 and 24
     - 11 and 22, 12 and 24
     - 11 and 22, 12 and 24

The mend gates each macro's two enables and carries ``core_reset`` to all
eight columns' macros. Synthesis of ``trg`` gives 37,876 cells against 37,804
(sign-off's ``synth_cells``). ``trg_fast``'s least setup slack rose from +11.8 to
+20.5 ps and its drop on ``VDD`` fell from 1.03% to 0.95% with the new
placement, so the unit's own 1% share is met on every level again. The least
hold slack is +8.2 ps on ``trg_fast`` and +8.3 ps on ``trg``, at FF in either
mode. Coverage is 99.6% of lines and 99.1% of branches on every level, the
same two lines of ``rtl/trg_access.sv`` as before. The mutant check set aside
mutants 8, 19, 20 and 29 by its own rule and caught all 30 that it drew on
every level, so mutant 19, which survived in release 1.3, was not drawn.

Every project script passed on each level in the same run: the floorplan and
scan check, ``check-vt``, the clock report (port registers within 15.9, 16.0
and 13.4 ps of the mean at SS on ``trg``, ``trg_eco`` and ``trg_fast``, bounds
45.5 and 35.7 ps), the island report (gates within 25.5 um of a spare on
``trg`` and ``trg_eco`` and 24.7 um on ``trg_fast``, flip-flops on their own
branch within 65.5 and 67.1 um), the scan shift through all 16 chains and the
four-state reset run on the RTL and each routed netlist, and ``check-kit``,
``check-eco`` and ``check-fast`` with their failing-input tests.

What failed or went unchecked
-----------------------------

- Nothing failed in the record run.
- The chip-enable half of the hold is seen by no test, as above; the mutant
  check sets such mutants aside as changing only a RAM's idle pins.
- The case reads word 0 only, at three places a stage, so a write to another
  place or of other bits during the reset would go unseen. It holds no ring
  request during the reset and does not reset the core in the two edges after
  arming. The reference model does not hold the SRAM contents, so the other
  cases accept any data at a depth beyond ``STAGE_STATUS.entries``.
- ``COMPARATORS`` 6 was run on a copy of the RTL with that default.
