Release 1.1
===========

The release run is ``make release`` on a clean checkout of commit 3662e38
(tag ``v1.1``), with an empty build folder. It rebuilt ``trg``, ``trg_eco``
and ``trg_fast`` to GDS, ran the sign-off command whole with its release
bars on each, each followed by the project's own scripts, and then wrote the
three sets of hand-off views with their checks and the failing-input tests
of those checks. It took 159 minutes on 8 threads, with nothing else running,
and ended with exit status 2 from make, because the sign-off of ``trg_fast``
failed.

.. code-block:: text

   SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL trg_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

``trg`` and ``trg_eco`` are signed off. ``trg_fast`` is not. The release
bars allow no open item, and its four failed checks are the five rows of
``tb/pending``, all from one case of the locked testbench:

.. code-block:: text

   run/test=resets,period_ns=0.714 fail BENCH FAIL resets: unexpected word 1 90000003 on ring_out (core edge 3004, ring cycle 536, 2145237)
   synth/test=resets,period_ns=0.714 fail fails from seed1, seed2, seed3, ones: BENCH FAIL resets: unexpected word 1 90000003 ...
   final/test=resets,period_ns=0.714 fail fails from seed1, seed2, seed3, ones: BENCH FAIL resets: unexpected word 1 90000003 ...
   coverage run error: run test=resets,period_ns=0.714 of trg_tb does not pass ...
   mutants run error: with no mutant on, run test=resets,period_ns=0.714 of trg_tb does not pass on the RTL ...

The case expects a held read to be answered 9 ring cycles after its header,
which holds at core periods of 0.889 ns and more. At 0.714 ns the unit
answers in 8, as Ring crossing, section Latency, and Interface, section Node
behaviour, allow. The bench's node checker then drops its record of the
request on the idle word of the first cycle of a ring reset and flags the
response header that leaves in the second, although its own rule lets two
words leave after the reset is asserted. The other 14 bench cases and the
gate-level runs of every other case pass at 0.714 ns on both netlists. Every
check that does not run the bench passed on ``trg_fast``, timing, IR drop,
DRC, LVS and ``frozen`` among them.

The three layouts are those of the record runs, bit for bit: DEF sha256
17d3fddc (``trg``) and 5b22a653 (``trg_eco``) as at bfa626f, and 10246d0c
(``trg_fast``) as at 5dce2c8. Since bfa626f only documents and run records
changed. The ``record`` check held every figure of the three levels to
runs/signoff.csv and passed on each, so the figures below equal the record.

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
   * - mutants caught
     - 30 of 30 (2 equivalent, 3 set aside), 20 of 20
     - 30 of 30 (2 equivalent, 3 set aside), 20 of 20
     - not run (the resets case)
   * - lines and branches covered
     - 99.6%, 99.1%
     - 99.6%, 99.1%
     - not run (the resets case)
   * - DRC markers not judged (stock rules)
     - 39,069
     - 42,099
     - 44,393

The project's scripts passed on all three levels: the floorplan and scan
check, ``check-vt`` (0.0% SLVT on every level, 86.0% RVT and 14.0% LVT on
``trg_fast``), the clock report, the scan shift simulation through all 16
chains and the four-state reset run on the RTL and on each routed netlist,
``check-kit`` with its failing-input test, and ``check-eco`` and
``check-fast`` with theirs (0 banned cells, SRAMs and die as in ``trg``).
The port registers lie within 13.4, 9.1 and 7.5 ps of the mean clock arrival
at SS, TT and FF in ``trg`` (bound 45.5 ps), and within 11.2, 8.3 and 7.7 ps
in ``trg_fast`` (bound 35.7 ps).

Every constraint view gave the routed database's worst setup and hold slack
exactly, and every port within 0.001 ps. The abstracts and pin orders of
``trg_eco`` and ``trg_fast`` equal those of ``trg``, and each Liberty view
has the 2,394 signal pins of the pin order:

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
in the abstracts of ``trg_eco`` and ``trg_fast``.

What failed or went unchecked
-----------------------------

- ``trg_fast`` is not signed off: the locked testbench's ``resets`` case at
  0.714 ns, and with it coverage, mutants and both gate-level runs of that
  case, as above. Its coverage and mutant figures are those of the same RTL
  and bench at 0.909 ns in ``trg``.
- The DRC deck ran on 55 of the die's 273 windows on each level and does not
  judge the markers in the 11 rules that stock blocks break too. ASAP7 has no
  LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device, and the kit has no antenna rules.
- The mutant check set aside mutants 19, 20 and 29 by its own rule, without
  proof, and drew others. Mutant 19, the reset value of a window bit of the
  tap register, has no test.
- The SRAM's timing, power and IR figures are estimates, since it has only a
  typical timing view and a flat power figure.
- The ring bench of four units, the prescale wrap and the reset stretch bench
  are not among the runs that the sign-off command makes on the netlists. The
  ring bench fails ``same_address`` and ``core_resets`` at 0.714 ns
  (runs/fast_grade.rst).
- The SDC views give the routed database's figures as OpenROAD extracts it,
  which differ from the sign-off command's own extraction: the worst func
  setup of ``trg`` at SS reads +155.0 ps in the views and +156.9 ps in
  sign-off.
