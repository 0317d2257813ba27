Release 1.2
===========

The release run is ``make release`` on a clean checkout of commit a2ba69d
(tag ``v1.2``), with an empty build folder. It rebuilt ``trg``, ``trg_eco``
and ``trg_fast`` to GDS, ran the sign-off command whole with its release
bars on each, each followed by the project's own scripts, and then wrote the
three sets of hand-off views with their checks and the failing-input tests
of those checks. It took 165 minutes (02:44 to 05:30 UTC) on 8 threads and ended with exit
status 0 from make. Runs of the simulators at low thread counts (the
record of runs/node_checker.rst) ran beside it in its first half hour.

.. code-block:: text

   SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three levels are signed off. ``tb/pending`` is empty and
``signoff/pending`` does not exist, so nothing was open. Against release 1.1
the commit changes the testbench's node checker, the ring bench of four units,
the make targets of the simulators and documents (Design review, finding
17; runs/node_checker.rst); the RTL, constraints, flow and settings are those
of 3662e38. The sign-off bench of ``trg_fast`` now passes its ``resets`` case
at 0.714 ns:

.. code-block:: text

   run/test=resets,period_ns=0.714 pass BENCH PASS
   synth/test=resets,period_ns=0.714 pass passes from seed1, seed2, seed3, ones
   final/test=resets,period_ns=0.714 pass passes from seed1, seed2, seed3, ones

The three layouts are those of release 1.1 and of the record runs, bit for
bit: DEF sha256 17d3fddc (``trg``) and 5b22a653 (``trg_eco``) as at bfa626f,
and 10246d0c (``trg_fast``) as at 5dce2c8. The ``record`` check held every
figure of the three levels to runs/signoff.csv and passed on each, the bench
cycles among them (402,454 on ``trg`` and ``trg_eco``, 465,685 on
``trg_fast``), so runs/signoff.csv was not written again.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - figure
     - ``trg`` (0.909 ns)
     - ``trg_eco`` (0.909 ns)
     - ``trg_fast`` (0.714 ns)
   * - setup slack func, SS / TT / FF
     - +156.9 / +255.6 / +301.4 ps
     - +141.7 / +248.6 / +298.0 ps
     - +11.8 / +81.0 / +118.6 ps
   * - setup slack shift, SS / TT / FF
     - +639.2 / +726.8 / +772.1 ps
     - +629.3 / +727.8 / +774.2 ps
     - +422.8 / +525.3 / +581.1 ps
   * - hold slack, SS / TT / FF
     - +32.0 / +19.7 / +9.4 ps
     - +34.5 / +22.5 / +13.3 ps
     - +36.2 / +20.7 / +10.1 ps
   * - IR drop VDD / VSS at TT
     - 0.64% / 0.41%
     - 0.65% / 0.41%
     - 0.97% / 0.58%
   * - power at TT on the workload
     - 59.1 mW
     - 59.1 mW
     - 75.0 mW
   * - placed cells, cell area
     - 46,969, 7,310 um2
     - 48,774, 7,526 um2
     - 48,944, 7,423 um2
   * - frozen pins, pin order, outline
     - not applicable
     - 0 changes
     - 0 changes
   * - bench runs, gate-level runs
     - 15 of 15, 22 of 22
     - 15 of 15, 22 of 22
     - 15 of 15, 22 of 22
   * - mutants caught
     - 30 of 30 (2 equivalent, 3 set aside), 20 of 20
     - 30 of 30 (2 equivalent, 3 set aside), 20 of 20
     - 30 of 30 (2 equivalent, 3 set aside), 20 of 20
   * - lines and branches covered
     - 99.6%, 99.1%
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - DRC markers not judged (stock rules)
     - 39,069
     - 42,099
     - 44,393

The setup figure of a mode is the least of its register and output items;
for ``trg`` in func at SS the output item (``scan_out[8]``, +156.9 ps) is
below the register item (+170.3 ps). The lines and branches not covered are
the same two on every level (``rtl/trg_access.sv`` lines 183 and 193).

The project's scripts passed on all three levels: the floorplan and scan
check, ``check-vt`` (0.0% SLVT on every level; 98.0% RVT and 2.0% LVT on
``trg``, 98.1% and 1.9% on ``trg_eco``, 86.0% and 14.0% on ``trg_fast``),
the clock report, the scan shift simulation through all 16 chains (606 or
607 registers each, 3,036 bits checked per chain, 0 wrong) and the
four-state reset run on the RTL and on each routed netlist, ``check-kit``
with its failing-input test, and ``check-eco`` and ``check-fast`` with
theirs (0 banned cells, SRAMs and die as in ``trg``; the failing-input tests
report 10,996 banned instances and one SRAM moved). The port registers lie
within 13.4, 9.1 and 7.5 ps of the mean clock arrival at SS, TT and FF in
``trg`` (bound 45.5 ps), within 14.3, 9.4 and 7.6 ps in ``trg_eco``, and
within 11.2, 8.3 and 7.7 ps in ``trg_fast`` (bound 35.7 ps).

Every constraint view gave the routed database's worst setup and hold slack
exactly, and every port within 0.001 ps, on all 18 views. The abstracts and
pin orders of ``trg_eco`` and ``trg_fast`` equal those of ``trg``, and each
Liberty view has the 2,394 signal pins of the pin order:

.. code-block:: text

   trg      func   slow     pass   setup   155.022   155.022   0.000  hold    32.771    32.771   0.000  ports   0.000 ring_in_start
   trg_eco  func   fast     pass   setup   294.965   294.965   0.000  hold    13.020    13.020   0.000  ports   0.001 scan_out[3]
   trg_fast func   slow     pass   setup    13.846    13.846   0.000  hold    38.411    38.411   0.000  ports   0.000 ring_in_data[31]
   trg_fast func   fast     pass   setup   119.157   119.157   0.000  hold     9.960     9.960   0.000  ports   0.000 scan_in[15]
   pins                 pass  2396 in the frozen abstract, 2396 in the eco's
   pin order            pass  2394 signal pins

The failing-input tests saw the view check fail on a tap budget 5 ps late on
each level (``ports 5.000 tap_action[29]``, ``tap_hit_addr[86]`` and
``tap_action[8]``) and the comparison fail on ``trig_out`` moved one M5 track
in the abstracts of ``trg_eco`` and ``trg_fast`` (``trig_out has other
shapes than the frozen pin``). Every view line and test result equals that
of release 1.1.

What failed or went unchecked
-----------------------------

- Nothing failed. The limit of release 1.1 that misstated the requirements,
  the locked testbench's ``resets`` case at 0.714 ns, was a fault of the
  bench's node checker and is mended; its five ``tb/pending`` rows are gone.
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
- ``trg_fast``'s chain starts keep +11.8 ps of func setup at SS, the least of
  any class, because the flow's two-corner timer over-repairs shift hold
  there; its global route leaves 12 gcell edges one track into the router's
  25% reserve, with no router violation.
- The ring bench of four units, the prescale wrap, the reset stretch bench,
  the resets sweep and the faulted-node runs are not among the runs that the
  sign-off command makes on the netlists; they run on the RTL
  (runs/node_checker.rst).
- The SDC views give the routed database's figures as OpenROAD extracts it,
  which differ from the sign-off command's own extraction: the worst func
  setup of ``trg`` at SS reads +155.0 ps in the views and +156.9 ps in
  sign-off.
