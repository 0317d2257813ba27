Speed grade at 0.714 ns
=======================

``trg_fast`` is the RTL of ``trg`` implemented anew at a core clock of
0.714 ns on the updated kit, in the outline, pins and SRAM placement of
``trg`` (Specification, section Speed grade). This record follows its closure
from the flow of ``trg`` to the layout that the record run of commit 5dce2c8
signed off. The class of a failing setup endpoint is read from the ends of
its worst path: chain starts from ``scan_in``, chain ends to ``scan_out``,
taps, ``trig_out``, ring ports, the sequencer's level-advance loop, and the
shelf of all other register paths. The flow's stage reports count them
(``reports/*.classes.rpt``), and ``scripts/timing_classes.py`` counts them on
the sign-off command's timing table of mode ``func`` at SS.

First placed timing
-------------------

The first run took the flow of ``trg`` unchanged, with the outline of ``trg``
given and the constraints at 0.714 ns, on the derived kit (RVT and LVT cells,
the SRAMs' placement and the pins as in ``trg``). Synthesis at 0.714 ns gave
40,035 cells, 9,267 of them registers, and reported the clock missed by 9 ps
on its own estimate, on the path from ``sequencer.trigger`` to ``trig_out``.
The utilization at the floorplan is 57.5% by the specification's definition,
beside the 56% that sized the outline of ``trg``.

.. list-table:: Failing endpoints and worst slack by class, flow of ``trg`` at 0.714 ns
   :header-rows: 1

   * - class
     - first placement
     - global route
     - sign-off (func, SS)
   * - chain starts
     - 0 (+26.3 ps)
     - 4, -19.1 ps
     - 2, -21.1 ps
   * - chain ends
     - 0 (+14.0 ps)
     - 0 (+31.5 ps)
     - 0 (+65.5 ps)
   * - taps
     - 2, -38.9 ps
     - 0 (+32.6 ps)
     - 0 (+15.3 ps)
   * - ``trig_out``
     - 0 (+58.6 ps)
     - 0 (+45.5 ps)
     - 0 (+78.0 ps)
   * - level-advance loop
     - 0 (+54.1 ps)
     - 0 (+54.5 ps)
     - 0 (+57.2 ps)
   * - shelf
     - 74, -81.1 ps
     - 0
     - 0 (+14.8 ps)

The plan expected five classes. At the first placement, before any timing
repair, only the taps and the shelf failed. The shelf's worst paths ran from
the field selectors' offset registers through fanout buffers of 18 to 22
loads. Timing repair after the clock tree met it, and the level-advance loop
never failed. The chain starts were the only class that failed at global
route and at sign-off: the port ``scan_in[2]`` met its first register about
80 um away (12.3 fF on the input buffer) behind three hold buffers, and the
input budget counts from the late arrival of the reference register while the
first register captures on its own early arrival, which costs 40 ps at SS. The
chain ends passed with 65 ps to spare at sign-off. The
sign-off command also failed the layout on 101 ports that met logic without a
buffer, because the timing repair had merged their input buffers into the
gates behind them.

Fixes
-----

Each fix went in at the cause that the reports showed.

- Chain starts and ends. Each chain starts and ends on the register nearest
  its scan port, held in a 2.16 um box beside the port (beside the SRAM where
  one lies under the port), and the slices share out the other registers. The
  shift hold buffers that the tree stage adds are LVT and are marked so that
  the last setup repair leaves them as they are.
- Taps. The 286 tap registers of each stage and the gates that hold them in
  reset stand in a strip 12 um high along the south edge under the stage's
  column, where its pins are.
- Clock gates. The 16 clock gates take the LVT of the tree's buffers. With the
  RVT gates of the RTL, the port registers behind them sat up to 27 ps from
  the mean arrival at SS; with LVT gates, 9 ps.
- Port buffers. Every port buffer is kept through timing repair. This holds
  for every level, since two tap ports of ``trg`` had lost theirs too.
- Setup after hold. Hold repair took setup slack that it did not see, once
  leaving the trigger's broadcast to the stages 107 ps short, so the tree
  stage repairs setup once more after both hold repairs, keeping every hold
  buffer. This holds for every level.
- Shelf and level-advance loop. Synthesis at 0.714 ns with RVT and LVT and
  the flow's sizing met both. No SLVT cell was needed.
- Grid. With the M9 straps of release 1.0, every 10.8 um, and 6.4 mW per
  SRAM, sign-off measured a static drop of 1.31% (9.19 mV), worst along the
  west edge. The grade's M9 straps stand at half the pitch, which gave 0.97%
  (6.76 mV).

.. list-table:: Attempts, each signed off with ``--only slack,electrical`` or ``power,ir`` on its routed layout
   :header-rows: 1
   :widths: 40 30 30

   * - change on top of the one before
     - sign-off setup, func SS
     - other
   * - flow of ``trg``
     - -21.1 ps at a chain start
     - 101 ports without a buffer
   * - tap strips, chain ends beside their ports, LVT clock gates, port
       buffers kept
     - -4.8 ps at a chain start
     - every other check of ``slack`` passes
   * - LVT shift hold buffers
     - +6.0 ps at a chain start
     - all 36 slack items pass; drop 1.31%
   * - M9 straps at half the pitch
     - the tree stage ended at -107.4 ps on the trigger broadcast after hold
       repair; with setup repaired after hold, -1.2 ps at a chain start
     -
   * - shift hold buffers kept from the last setup repair
     - +11.8 ps at a chain start
     - all 36 slack items pass, hold +10.1 ps at FF; drop 0.97%

One more change was tried and left out: moving each tap's port buffer into
its strip. It took the gcell edges above the global router's reserve from 12
to 1, but the flow then saw the chain starts at -10.1 ps after global route,
with six LVT hold buffers on the worst of them, four from the tree stage and
two from global route, where four RVT ones had served.

.. list-table:: Failing endpoints and worst slack by class, signed-off layout
   :header-rows: 1

   * - class
     - first placement
     - global route
     - sign-off (func, SS)
   * - chain starts
     - 0 (+142.0 ps)
     - 0 (+6.7 ps)
     - 0 (+11.8 ps)
   * - chain ends
     - 0 (+51.1 ps)
     - 0 (+36.1 ps)
     - 0 (+71.0 ps)
   * - taps
     - 0 (+80.8 ps)
     - 0 (+55.1 ps)
     - 0 (+54.2 ps)
   * - ``trig_out``
     - 0 (+57.3 ps)
     - 0 (+52.0 ps)
     - 0 (+86.6 ps)
   * - level-advance loop
     - 0 (+60.8 ps)
     - 0 (+57.0 ps)
     - 0 (+68.1 ps)
   * - shelf
     - 60, -60.9 ps
     - 0
     - 0 (+58.6 ps)

The shelf still fails at the first placement, where no timing repair has run.

After the grade's record run the denser M9 straps became the grid of every
level (commit b563a5b), because the ECO of ``trg`` read 1.01% with the old
straps. The grade's settings then give the same values, and its layout is the
same bit for bit (DEF sha256 10246d0c).

``trg`` against ``trg_fast``
----------------------------

The figures of ``trg`` come from the record run of commit bfa626f, those
of ``trg_fast`` from the record run of 5dce2c8, both from the sign-off command
on the routed layouts unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - ``trg``, 0.909 ns
     - ``trg_fast``, 0.714 ns
   * - setup, func SS / TT / FF
     - +156.9 / +255.6 / +301.4 ps
     - +11.8 / +81.0 / +118.6 ps
   * - setup, shift SS / TT / FF
     - +639.2 / +726.8 / +772.1 ps
     - +422.8 / +525.3 / +581.1 ps
   * - hold, func SS / TT / FF
     - +32.0 / +19.7 / +9.4 ps
     - +39.3 / +20.7 / +10.1 ps
   * - hold, shift SS / TT / FF
     - +32.0 / +19.7 / +9.4 ps
     - +36.2 / +20.7 / +10.1 ps
   * - worst class at sign-off (func, SS)
     - chain ends, +156.9 ps
     - chain starts, +11.8 ps
   * - cells by threshold voltage
     - 98.0% RVT, 2.0% LVT, 0.0% SLVT
     - 86.0% RVT, 14.0% LVT, 0% SLVT
   * - placed cells and cell area
     - 46,969, 7,310 um2
     - 48,944, 7,423 um2
   * - utilization, floorplan / routed
     - 55.9% / 63.8%
     - 57.5% / 64.7%
   * - core clock insertion SS / TT / FF
     - 256.8 / 188.6 / 150.5 ps
     - 261.4 / 193.7 / 155.4 ps
   * - port registers from the mean, SS / TT / FF
     - 13.4 / 9.1 / 7.5 ps (bound 45.5)
     - 11.2 / 8.3 / 7.7 ps (bound 35.7)
   * - power on the workload, TT
     - 59.1 mW, 41.1 mW of it the SRAMs'
     - 75.0 mW, 52.3 mW of it the SRAMs'
   * - static drop VDD / VSS
     - 0.64% / 0.41%
     - 0.97% / 0.58%

The clock insertion and port-register figures are ``make clock-report``.

Benches at 0.714 ns
-------------------

The locked testbench ran at ``+period_ns=0.714`` in Verilator on the RTL. Ten
of its eleven runs pass. ``+test=resets`` fails with ``unexpected word 1
90000003 on ring_out (core edge 3004, ring cycle 536)``, with the stretch of
16 cycles as with 21, and in the sign-off runs on both netlists. A trace of
that step showed the unit answering a held read 8 ring cycles after the
request, 6.98 ns from ``request_toggle`` to ``response_toggle``. At 0.909 ns
the round trip is 8.2 to 9.1 ns and the answer comes after 9 ring cycles. Ring
crossing, section Latency, allows 8 or 9, and the bench's node checker
expects 9 where a ring reset falls on the answer. It fails from 0.714 to
0.81 ns and passes from 0.86 ns up (the simulator, seed 1).

The locked ring bench of four units at 0.714 ns passes ``ring_resets`` and
fails ``same_address``, with ``no response overtook another``, because with
the 8-cycle answer unit 1 takes the gap that unit 0 leaves and no response
overtakes another. Interface, section Node behaviour, leaves the order free.
It also fails ``core_resets`` with ``ring cycles 317 and 318 are not free for
a timed frame`` and ends on its watchdog, with either stretch. The cause is
the bench's own scheduling. After a core reset it places two timed reads, the
first in the first ring cycle sampled at least 2 core periods after the reset
is sampled high, and the second in the last ring cycle sampled within 18 core
periods of it. At 0.714 ns these 16 core periods are 11.4 ns, less than three
ring cycles, so at some phases the two reads fall in adjacent ring cycles.
For unit 2 they were due at the unit in ring cycles 323 and 324, so the
master's two-word frames for them, from cycles 316 and 317, overlap. The
bench then stops placing frames, and the run ends on its watchdog. At
0.909 ns they fell three cycles apart for each unit (334 and 337 for unit 2),
and the run passes. A copy of the bench that only prints these cycles showed
this. The failure arises in the bench before either frame reaches the unit.
``+test=core_reset`` of the testbench passes at 0.714 ns.

What failed or went unchecked
-----------------------------

- The grade cannot pass sign-off whole while the testbench is locked: its
  ``resets`` case, and with it coverage and mutants, stand in ``tb/pending``.
  The coverage and mutant figures of the RTL come from ``trg`` at 0.909 ns.
- The chain starts keep 11.8 ps at SS. The flow's timer runs both corners in
  one session, where the reference register for the port budgets is the one
  nearest the mean at both corners together, so it asks for more shift hold
  delay at FF than sign-off shows a need for (sign-off's shift hold at FF on
  the chain starts is +10.4 to +34.2 ps).
- The global route ends with 12 gcell edges one track into the router's 25%
  reserve, each with free tracks, and the detailed route leaves no violation.
- The trials of the table above were run on working copies before their
  changes were committed, at the commits named in runs/runs.csv with
  ``-dirty``.
- Every whole sign-off run used seed 1 for the mutants and DRC windows.
