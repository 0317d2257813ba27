Kit-update ECO, first whole sign-off run
========================================

The ECO of commit 11613b9 was run on the frozen routed database of commit
269d608 (frozen DEF sha256 6da8dce3) and signed off whole with
``make eco-signoff`` at commit bb49ea3. It ended in **SIGNOFF PASS trg_eco**,
29 checks passed, in 75 minutes on 8 threads.

The frozen layout held 9,236 ``SDFHx1`` flip-flops (R and L), 1,780
``OAI22x1`` and one ``AOI22x1``, and no other cell that the updated kit bans.
The ECO stage swapped every flip-flop to ``SDFHx2`` of its own threshold
voltage and split every four-input gate into its non-inverting x2 twin and an
``INVx1``, then legalized and handed the database to the frozen flow's route
steps under the derived kit. A first version also repaired timing inside the
ECO stage before the route steps did the same, which gave +167.7 ps at the
flow's last report; the route steps' repair alone gave +127.6 ps with less
change, and was kept.

.. list-table:: Flow reports, func at SS unless named
   :header-rows: 1

   * - stage
     - WNS
     - worst hold
     - other
   * - frozen layout under the updated kit, placement estimates
     - +122.1 ps
     - +15.4 ps
     - 50,530 signal nets unrouted, 0 banned cells left
   * - global route and repair
     - +123.9 ps
     - +16.8 ps
     - no overflow, 96% in the tightest area
   * - detailed route and fill
     - +127.6 ps
     - +7.2 ps
     - 0 router violations

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 247 s
   PASS  slack        36 of 36 items passed, 327 s
   PASS  corners      17 of 17 items passed, 329 s
   PASS  ir           2 of 2 items passed, 2773 s
   PASS  clocks       16 of 16 items passed, 4154 s
   SIGNOFF PASS trg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Frozen design against the ECO, whole sign-off runs
   :header-rows: 1

   * - figure
     - frozen (0c96f14)
     - ECO
   * - setup slack func, SS / TT / FF
     - +169.9 / +258.6 / +301.9 ps
     - +150.6 / +249.2 / +291.8 ps
   * - setup slack shift, SS
     - +603.2 ps
     - +604.0 ps
   * - hold slack, SS / FF, both modes
     - +17.0 / +8.2 ps
     - +16.7 / +7.4 ps
   * - IR drop VDD / VSS at TT
     - 0.99% / 0.59%
     - 0.96% / 0.54%
   * - power on the workload
     - 58.9 mW
     - 58.9 mW
   * - placed cells, cell area
     - 47,084, 7,319 um2
     - 48,946, 7,539 um2
   * - synthesized cells
     - 37,795
     - 39,756 (the RTL under the updated kit)
   * - banned cells
     - 11,017
     - 0
   * - cells resized, added, moved, removed
     -
     - 11,572, 1,862, 7,098, 0
   * - nets rerouted
     -
     - 39,340

The ``[frozen]`` table keeps the pins, the pin order and the outline, and all
three show no change. The project's own checks all passed on the ECO's layout:
no banned instance and the eight SRAMs where they were (``make check-eco``,
which fails on the frozen layout and on a copy with one SRAM moved), the
floorplan and scan chain rules, SLVT 0.0%, the clock report at three corners
(port registers within 20.9 ps of the mean at SS), the scan shift through all
16 chains and the four-state reset run on the ECO's netlist, and the derived
kit's check with its failing-input test.

The first whole run of the gate-level checks in the ECO's folder went wrong:
their nested make did not inherit a guard and rebuilt the ECO's folder from
the floorplan after the sign-off command had finished. The Makefile was
corrected (commits 4d3596c and 62a5283), the ECO was rebuilt to the same
DEF (sha256 2e523ba8, as sign-off recorded it), and the project's checks
were run again on it and passed.

Not checked: the ECO keeps the clock tree's cells and the power grid, but
neither is in the ``[frozen]`` table, because every flip-flop was resized and
moved sinks count as changes there. The macros are compared by the project's
own check.
