Release 1.0
===========

The release run is ``make release`` on a clean checkout of commit b2699e1
(tag ``v1.0``), with an empty build folder. It rebuilt the frozen design and
the kit-update ECO to GDS, ran the sign-off command whole with its release
bars on both levels, each followed by the project's own scripts, and then
wrote both sets of hand-off views with their checks and the failing-input
tests of those checks. It took 94 minutes on 8 threads, with one other run
of 4 threads beside it for part of the time, and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two layouts are the ones signed off before, bit for bit: the frozen DEF
has sha256 6da8dce3 and the ECO's 2e523ba8, as at 0c96f14 and bb49ea3. The
RTL is unchanged since the freeze at c768cc7. Since those runs the benches
gained the ring bench of four units and the prescale wrap (both RTL only),
the benches share one node checker, the SDC views were made self-contained,
and the layout picture and the release target were added. The figures are
therefore the same, except that the sign-off command's mutant draw now sets
three mutants aside and draws others.

.. list-table:: Frozen design
   :header-rows: 1

   * - figure
     - 0c96f14
     - b2699e1, release
   * - setup slack func, SS / TT / FF
     - +169.9 / +258.6 / +301.9 ps
     - +169.9 / +258.6 / +301.9 ps
   * - setup slack shift, SS
     - +603.2 ps
     - +603.2 ps
   * - hold slack, SS / FF
     - +17.0 / +8.2 ps
     - +17.0 / +8.2 ps
   * - IR drop VDD / VSS
     - 0.99% / 0.59%
     - 0.99% / 0.59%
   * - power
     - 58.9 mW
     - 58.9 mW
   * - placed cells, cell area
     - 47,084, 7,319 um2
     - 47,084, 7,319 um2
   * - die area
     - 25,490 um2
     - 25,490 um2, goal at most 25,491 passes
   * - port registers from the mean at SS (``make clock-report``)
     - 25.0 ps
     - 25.0 ps
   * - mutants caught
     - 29 of 30, 20 of 20
     - 30 of 30 (2 equivalent, 3 set aside), 20 of 20
   * - lines and branches covered
     - 99.6%, 99.1%
     - 99.6%, 99.1%

.. list-table:: Kit-update ECO
   :header-rows: 1

   * - figure
     - bb49ea3
     - b2699e1, release
   * - setup slack func, SS / TT / FF
     - +150.6 / +249.2 / +291.8 ps
     - +150.6 / +249.2 / +291.8 ps
   * - setup slack shift, SS
     - +604.0 ps
     - +604.0 ps
   * - hold slack, SS / FF
     - +16.7 / +7.4 ps
     - +16.7 / +7.4 ps
   * - IR drop VDD / VSS
     - 0.96% / 0.54%
     - 0.96% / 0.54%
   * - power
     - 58.9 mW
     - 58.9 mW
   * - placed cells, cell area
     - 48,946, 7,539 um2
     - 48,946, 7,539 um2
   * - cells added, resized, moved
     - 1,862, 11,572, 7,098
     - 1,862, 11,572, 7,098
   * - frozen pins, pin order, outline
     - 0 changes
     - 0 changes
   * - port registers from the mean at SS (``make clock-report``)
     - 20.9 ps
     - 20.9 ps

Hold at FF stays at +8.2 ps and +7.4 ps. The project's scripts passed on
both levels: the floorplan and scan check, ``check-vt`` (0.0% SLVT), the clock
report, the scan shift simulation through all 16 chains and the four-state
reset run on the RTL and on each routed netlist, and for the ECO
``check-kit``, ``check-eco`` and the failing-input tests of both. Every
constraint view gave the routed database's worst setup and hold slack within
0.14 ps and every port's slack within 0.31 ps, and the ECO's abstract and
pin order equal the frozen design's:

.. code-block:: text

   trg      func   slow     pass   setup   144.429   144.395   0.034  hold    16.337    16.302   0.035  ports   0.266 tap_action[49]
   trg_eco  func   fast     pass   setup   291.161   291.124   0.037  hold     7.161     7.223   0.063  ports   0.128 scan_out[1]
   pins                 pass  2396 in the frozen abstract, 2396 in the eco's
   pin order            pass  2394 signal pins

The failing-input tests saw the view check fail on a tap budget 5 ps late
(``ports 5.103 tap_hit_addr[123]`` frozen, ``5.034`` ECO) and the comparison
fail on ``trig_out`` moved one M5 track.

What failed or went unchecked
-----------------------------

The first release run, at commit 50447a3 with ``--record`` added, stopped at
once on both levels with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``. Commit b2699e1 took the option
out of ``make release``. The release run's ``record`` check held every
figure of both levels to runs/signoff.csv as written by the runs of 0c96f14
and bb49ea3, and passed.

The record was then written by ``make signoff SIGNOFF_ARGS="-j 8 --record"``
on another clean checkout of b2699e1, in 75 minutes. It ended in SIGNOFF PASS
on both levels, with every project script passing, and wrote
runs/signoff.csv for both with exactly the figures already committed, so the
file did not change.

.. code-block:: text

   SIGNOFF PASS trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The DRC deck ran on 55 of the die's 273 windows on each level. Runs of the
deck alone on other draws of 55 windows passed, with ``--seed 2`` and
``--seed 3`` on the frozen layout and ``--seed 2`` on the ECO's. The deck does not judge 35,964 markers
(frozen) and 38,511 (ECO) in the 11 or 12 rules that stock blocks break too.
ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins and extracted no device, and the kit has no antenna rules.

The mutant check set aside mutants 19, 20 and 29 by its own rule, without
proof, and drew others. Mutant 19, the reset value of a window bit of the tap
register, was the survivor of every earlier run and still has no test.

The ring bench of four units and the prescale wrap are not among the runs
that the sign-off command makes on the netlists.
