Release 1.3
===========

The release run is ``make release`` on a clean checkout of commit fa37be8
(tag ``v1.3``), with an empty build folder. It rebuilt ``trg``, ``trg_eco``
and ``trg_fast`` to GDS with their spare-cell islands, ran the sign-off
command whole with its release bars on each, each followed by the project's
own scripts, and then wrote the three sets of hand-off views with their
checks and the failing-input tests of those checks. It took 318 minutes
(11:15 to 16:33 UTC) on 8 threads and ended with exit status 0 from
make. Two runs of CI on clean clones of later commits of main, which change
only documents and run records, ran beside it: one while ``trg_eco`` was
signed off, one while the views were written.

.. code-block:: text

   SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three levels are signed off. ``tb/pending`` is empty and
``signoff/pending`` does not exist, so nothing was open. Against release 1.2
the commit adds the spare-cell islands to the flow of every level (commit
fd6e898), the speed grade's chain-start hold trim (3725c09), the island report
(5f4d017), the metal-only ECO stage and its trials (b6a5525, bf6e145) and the
record run's figures (fa37be8). The RTL, the testbench, the constraints and
the outline are those of release 1.2 (Design review, findings 18 to 23;
runs/spare_islands.rst, runs/spare_trials.rst).

The three layouts are those of the record run of d9dddd9, bit for bit: DEF
sha256 19f2b682 (``trg``), d1738485 (``trg_eco``) and cc8da3c0
(``trg_fast``). The commits between d9dddd9 and fa37be8 add the metal-only
ECO stage, its check, trial patches, sign-off configurations and make targets,
none of which the build of a level runs, and runs/signoff.csv. The ``record`` check held
every figure of the three levels to runs/signoff.csv and passed on each, so
runs/signoff.csv was not written again.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - figure
     - ``trg`` (0.909 ns)
     - ``trg_eco`` (0.909 ns)
     - ``trg_fast`` (0.714 ns)
   * - setup slack func, SS / TT / FF
     - +147.1 / +246.6 / +292.0 ps
     - +141.0 / +246.9 / +296.9 ps
     - +11.8 / +93.5 / +129.6 ps
   * - setup slack shift, SS / TT / FF
     - +640.6 / +732.3 / +776.1 ps
     - +633.0 / +729.9 / +776.7 ps
     - +432.9 / +531.6 / +585.0 ps
   * - hold slack, SS / TT / FF
     - +33.1 / +19.4 / +10.8 ps
     - +41.0 / +21.8 / +11.3 ps
     - +35.4 / +19.1 / +9.4 ps
   * - IR drop VDD / VSS at TT
     - 0.62% / 0.49%
     - 0.63% / 0.50%
     - 1.03% / 0.55%
   * - worst VDD node
     - ``clkbuf_5_3__f_core_clk`` (4.698, 49.41)
     - the same
     - ``clkbuf_leaf_19__10301_`` (2.916, 14.31)
   * - power at TT on the workload
     - 59.2 mW
     - 59.2 mW
     - 75.1 mW
   * - placed cells, cell area
     - 48,042, 7,451 um2
     - 49,884, 7,674 um2
     - 50,166, 7,575 um2
   * - clock skew, port skew (sign-off)
     - 29.4, 20.8 ps
     - 28.3, 20.9 ps
     - 40.2, 28.4 ps
   * - frozen pins, pin order, outline
     - not applicable
     - 0 changes
     - 0 changes
   * - bench runs, gate-level runs
     - 15 of 15, 22 of 22
     - 15 of 15, 22 of 22
     - 15 of 15, 22 of 22
   * - mutants caught
     - 29 of 30 (2 equivalent, 2 set aside), 20 of 20
     - 29 of 30 (2 equivalent, 2 set aside), 20 of 20
     - 29 of 30 (2 equivalent, 2 set aside), 20 of 20
   * - lines and branches covered
     - 99.6%, 99.1%
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - DRC markers not judged (stock rules)
     - 38,506
     - 41,462
     - 45,296

The lines and branches not covered are the same two on every level
(``rtl/trg_access.sv`` lines 183 and 193), as in release 1.2. The mutant
check passed on each level with 96.7% against its limit of 85%. It set aside
mutants 20 and 29 by its own rule, without proof, and drew mutant 19, which
survived on every level:

.. code-block:: text

   survivor 19 (all): rtl/trg_stage.sv:150: bit 99 of a constant inverted in 'if (stage_reset) begin', in the logic of gen_stage[5].stage.window (Yosys's $mux, pin B, bit 99 of 256)

In release 1.2 the command set aside mutants 19, 20 and 29 and caught 30 of
30; runs/spare_islands.rst records 30 of 30 for the record run of d9dddd9
too, a run whose logs did not survive. The RTL and the testbench are those of
release 1.2, so the difference lies in which mutants the command set aside.
Mutant 19 changes the reset value of a bit of the stage's tap window register,
which no test can observe (the README's section Closed and open gives why),
and it has no test; ``tb/`` stays locked in this release.

Project scripts
---------------

The project's scripts passed on all three levels:

- the floorplan and scan check on each level: 16 chains, core chains of 613
  to 614 flip-flops, the ring chain 173, 9,207 core and 173 ring scan flops,
  the SRAMs and die as in ``trg`` on ``trg_eco`` and ``trg_fast``, and 66.0%
  routed utilization on ``trg_fast``;
- ``check-vt``: 0.0% SLVT on every level; 97.8% RVT and 2.2% LVT on
  ``trg``, 97.7% and 2.3% on ``trg_eco``, 91.1% and 8.9% on ``trg_fast``;
- the clock report: the port registers lie within 14.1, 7.3 and 5.9 ps of the
  mean clock arrival at SS, TT and FF in ``trg`` (bound 45.5 ps), within
  15.3, 8.3 and 5.9 ps in ``trg_eco``, and within 8.9, 7.0 and 7.3 ps in
  ``trg_fast`` (bound 35.7 ps), over 9,215 core and 173 ring registers;
- the island report on each level's own layout: 31 islands, 1,006 spare
  cells, every check passing (``spare reach pass  0 kinds beyond their
  limit``);
- the scan shift simulation through all 16 chains of each routed netlist
  (613 or 614 registers a core chain, 173 on the ring chain, 3,071 bits
  checked per chain, 0 wrong) and the four-state reset run on the RTL and on
  each routed netlist;
- ``check-kit`` with its failing-input test, and ``check-eco`` and
  ``check-fast`` with theirs (0 banned cells, SRAMs and die as in ``trg``;
  the failing-input tests report 10,994 banned instances and one SRAM
  moved).

Views
-----

Every constraint view gave the routed database's worst setup and hold slack
exactly, and every port within 0.001 ps, on all 18 views. The abstracts and
pin orders of ``trg_eco`` and ``trg_fast`` equal those of ``trg``, and each
Liberty view has the 2,394 signal pins of the pin order. Each level's views
took about 23 minutes, against 10 in release 1.2, with CI running beside
them:

.. code-block:: text

   trg      func   slow     pass   setup   139.815   139.815   0.000  hold    34.217    34.217   0.000  ports   0.000 ring_out_data[31]
   trg_eco  func   fast     pass   setup   292.896   292.896   0.000  hold    10.034    10.034   0.000  ports   0.000 ring_out_data[31]
   trg_fast func   slow     pass   setup     7.913     7.913   0.000  hold    40.025    40.025   0.000  ports   0.001 scan_in[15]
   trg_fast shift  fast     pass   setup   583.507   583.507   0.000  hold     8.707     8.707   0.000  ports   0.001 tap_action[89]
   pins                 pass  2396 in the frozen abstract, 2396 in the eco's
   pin order            pass  2394 signal pins

The failing-input tests saw the view check fail on a tap budget 5 ps late on
each level (``ports 5.000 tap_window[2046]``, ``tap_window[2029]`` and
``tap_action[54]``) and the comparison fail on ``trig_out`` moved one M5 track
in the abstracts of ``trg_eco`` and ``trg_fast`` (``trig_out has other
shapes than the frozen pin``).

The views' figures come from OpenROAD's extraction of the routed DEF, not
from the sign-off command's own. The speed grade's worst func setup at SS
reads +7.9 ps there (+11.8 ps in sign-off), and its least hold +8.7 ps in
shift at FF (+9.4 ps in sign-off); both are positive.

What failed or went unchecked
-----------------------------

- Nothing failed in the run. One target is not met: the static drop of
  ``trg_fast`` on ``VDD`` is 1.03% at TT, within the 3% limit that the
  sign-off command holds but 0.03 points over the unit's own 1% share of it
  (0.97% in release 1.2). The worst nodes lie in the rows at the core's west
  edge, fed sideways from the first ``VDD`` strap on M9 at x = 10.26 um
  (runs/spare_islands.rst). No fix has been tried; the chip grid has 1.97%
  above the grade rather than 2% until the unit's grid is mended there.
- Mutant 19 survived on every level (29 of 30 caught, above the limit of
  85%); it has no test, for the reason given above.
- The DRC deck ran on 55 of the die's 273 windows on each level and does not
  judge the markers in the 11 rules that stock blocks break too. ASAP7 has no
  LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device, and the kit has no antenna rules.
- The mutant check set aside mutants 19, 20 and 29 by its own rule, without
  proof, and drew others. Mutant 19, the reset value of a window bit of the
  tap register, can be caught by no test (the README's section Closed and
  open gives why) and has none.
- The SRAM's timing, power and IR figures are estimates, since it has only a
  typical timing view and a flat power figure.
- The release run does not run the metal-only ECO trials. Their sign-off
  trials ran twelve checks on copies of the same three layouts
  (runs/spare_trials.rst); the bench, the gate-level bench, power and IR drop
  were not run on the trial layouts.
- The ring bench of four units, the prescale wrap, the reset stretch bench,
  the resets sweep and the faulted-node runs are not among the runs that the
  sign-off command makes on the netlists; they run on the RTL
  (runs/node_checker.rst).
- The SDC views give the routed database's figures as OpenROAD extracts it,
  which differ from the sign-off command's own extraction: the worst func
  setup of ``trg`` at SS reads +139.8 ps in the views and +147.1 ps in
  sign-off.
