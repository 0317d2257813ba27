Release 1.4
===========

The release run is ``make release`` on a clean checkout of commit 6b5eebd
(tag ``v1.4``), with an empty build folder. It rebuilt ``trg``, ``trg_eco``
and ``trg_fast`` to GDS from the RTL with the SRAM hold in reset, ran the
sign-off command whole with its release bars on each, each followed by the
project's own scripts, and then wrote the three sets of hand-off views with
their checks and the failing-input tests of those checks. It took
126 minutes (01:23 to 03:29 UTC) on 8 threads and ended with exit status
0 from make. A run of CI on a clean clone of the same commit ran beside it
while ``trg`` was built and signed off.

.. code-block:: text

   SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three levels are signed off. ``tb/pending`` is empty and
``signoff/pending`` does not exist, so nothing was open. Against release 1.3
the commit holds the SRAM hold in reset (d61b15d), the testbench case
``+test=reset_capture`` and its place in the sign-off bench (0c17599,
8d1d570, 7c041be), documents, and runs/signoff.csv from the record run of
e86f039 (runs/core_reset_sram.rst). The flow, the constraints, the outline and
the spare islands are those of release 1.3.

The three layouts are those of the record run of e86f039, bit for bit: DEF
sha256 67957117 (``trg``), 1ad84c52 (``trg_eco``) and 0b06f387
(``trg_fast``). The commits between e86f039 and 6b5eebd change
runs/signoff.csv alone. The ``record`` check held every figure of the three
levels to runs/signoff.csv and passed on each.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - figure
     - ``trg`` (0.909 ns)
     - ``trg_eco`` (0.909 ns)
     - ``trg_fast`` (0.714 ns)
   * - setup slack func, SS / TT / FF
     - +141.7 / +241.4 / +291.9 ps
     - +124.7 / +234.4 / +286.2 ps
     - +20.5 / +88.4 / +124.8 ps
   * - setup slack shift, SS / TT / FF
     - +633.9 / +729.6 / +774.2 ps
     - +620.3 / +723.9 / +775.7 ps
     - +426.6 / +527.5 / +582.2 ps
   * - hold slack, SS / TT / FF
     - +31.8 / +18.7 / +8.3 ps
     - +34.6 / +23.6 / +14.2 ps
     - +37.1 / +20.1 / +8.2 ps
   * - IR drop VDD / VSS at TT
     - 0.64% / 0.56%
     - 0.66% / 0.56%
     - 0.95% / 0.62%
   * - worst VDD node
     - ``gen_stage[0].stage.window[131]`` (3.807, 5.13)
     - ``gen_stage[0].stage.window[12]`` (2.970, 7.83)
     - ``gen_stage[0].stage.compare_mask[56]`` (2.970, 41.85)
   * - power at TT on the workload
     - 59.4 mW
     - 59.4 mW
     - 75.1 mW
   * - placed cells, cell area
     - 48,269, 7,467 um2
     - 50,192, 7,694 um2
     - 49,899, 7,572 um2
   * - clock skew, port skew (sign-off)
     - 37.6, 21.3 ps
     - 40.5, 23.5 ps
     - 41.4, 28.9 ps
   * - frozen pins, pin order, outline
     - not applicable
     - 0 changes
     - 0 changes
   * - bench runs, gate-level runs
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
   * - mutants caught
     - 30 of 30 (2 equivalent, 4 set aside), 20 of 20
     - 30 of 30 (2 equivalent, 4 set aside), 20 of 20
     - 30 of 30 (2 equivalent, 4 set aside), 20 of 20
   * - lines and branches covered
     - 99.6%, 99.1%
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - DRC markers not judged (stock rules)
     - 39,110
     - 42,405
     - 44,504

The lines and branches not covered are the same two on every level
(``rtl/trg_access.sv`` lines 183 and 193). The mutant check set aside mutants
8, 19, 20 and 29 by its own rule, without proof, and caught all 30 that it
drew on every level:

.. code-block:: text

   set aside 8: rtl/trg_sram.sv:16: '~hold' stuck at 1, in the logic of gen_stage[6].stage.capture.memory.memory
   set aside 19: rtl/trg_stage.sv:150: bit 99 of a constant inverted in 'if (stage_reset) begin', in the logic of gen_stage[5].stage.window

Mutant 8 is the chip-enable half of the new hold, which no test can see
(runs/core_reset_sram.rst). Mutant 19 survived in release 1.3 and has no
test, for the reason in the README's section Closed and open.

Project scripts
---------------

The project's scripts passed on all three levels:

- the floorplan and scan check on each level: 16 chains, core chains of 613
  to 614 flip-flops, the ring chain 173, 9,207 core and 173 ring scan flops,
  the SRAMs and die as in ``trg`` on ``trg_eco`` and ``trg_fast``, and 65.1%,
  67.1% and 66.0% routed utilization;
- ``check-vt``: 0.0% SLVT on every level; 98.0% RVT and 2.0% LVT on ``trg``,
  98.1% and 1.9% on ``trg_eco``, 92.5% and 7.5% on ``trg_fast``;
- the clock report: the port registers lie within 15.9, 9.5 and 7.9 ps of the
  mean clock arrival at SS, TT and FF in ``trg`` (bound 45.5 ps), within
  16.0, 9.4 and 8.1 ps in ``trg_eco``, and within 13.4, 10.0 and 8.0 ps in
  ``trg_fast`` (bound 35.7 ps), over 9,215 core and 173 ring registers;
- the island report on each level's own layout: 31 islands, 1,006 spare
  cells, every check passing, gates within 25.5 um (``trg``, ``trg_eco``) and
  24.7 um (``trg_fast``) of a spare of each kind;
- the scan shift simulation through all 16 chains of each routed netlist and
  the four-state reset run on the RTL and on each routed netlist;
- ``check-kit`` with its failing-input test, and ``check-eco`` and
  ``check-fast`` with theirs (0 banned cells, SRAMs and die as in ``trg``;
  the failing-input tests report 10,985 banned instances and one SRAM
  moved).

Views
-----

Every constraint view gave the routed database's worst setup and hold slack
exactly, and every port within 0.001 ps, on all 18 views. The abstracts and
pin orders of ``trg_eco`` and ``trg_fast`` equal those of ``trg``, and each
Liberty view has the 2,394 signal pins of the pin order. The three view sets
took about 21 minutes together.

.. code-block:: text

   trg      func   slow     pass   setup   135.372   135.372   0.000  hold    31.840    31.840   0.000  ports   0.001 scan_out[8]
   trg_eco  func   fast     pass   setup   282.910   282.909   0.000  hold    14.360    14.360   0.000  ports   0.001 scan_in[8]
   trg_fast func   slow     pass   setup    21.203    21.203   0.001  hold    40.235    40.235   0.000  ports   0.001 tap_action[95]
   trg_fast shift  fast     pass   setup   580.762   580.762   0.000  hold     9.551     9.550   0.000  ports   0.001 ring_in_start
   pins                 pass  2396 in the frozen abstract, 2396 in the eco's
   pin order            pass  2394 signal pins

The failing-input tests saw the view check fail on a tap budget 5 ps late on
each level (``ports 5.001 tap_window[2025]``, ``5.000 tap_window[2020]`` and
``5.000 tap_window[1785]``) and the comparison fail on ``trig_out`` moved one
M5 track in the abstracts of ``trg_eco`` and ``trg_fast`` (``trig_out has
other shapes than the frozen pin``).

The views' figures come from OpenROAD's extraction of the routed DEF, not
from the sign-off command's own. The speed grade's worst func setup at SS
reads +21.2 ps there (+20.5 ps in sign-off), and its least hold +9.6 ps in
shift at FF (+8.2 ps in sign-off); both are positive.

What failed or went unchecked
-----------------------------

- Nothing failed in the run, and every target is met. The static drop of
  ``trg_fast`` on ``VDD`` is 0.95% at TT, within the unit's 1% share by 0.05
  points, in the rows at the core's west edge that the first ``VDD`` strap on
  M9 feeds sideways; the grid there is unchanged.
- The chip-enable half of the SRAM hold is seen by no test (mutant 8, set
  aside), and ``+test=reset_capture`` reads word 0 of three places a stage
  with no ring request held during the reset (runs/core_reset_sram.rst).
- The DRC deck ran on 55 of the die's 273 windows on each level and does not
  judge the markers in the 12 rules that stock blocks break too. ASAP7 has no
  LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device, and the kit has no antenna rules.
- The SRAM's timing, power and IR figures are estimates, since it has only a
  typical timing view and a flat power figure.
- The release run does not run the metal-only ECO trials. Their costs and
  sign-off trials were measured on the layouts of release 1.3
  (runs/spare_trials.rst) and were not repeated on these layouts.
- The ring bench of four units, the prescale wrap, the reset stretch bench,
  the resets sweep and the faulted-node runs are not among the runs that the
  sign-off command makes on the netlists; they run on the RTL.
