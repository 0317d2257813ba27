Spare cells in the base layers
==============================

Release 1.2 had no spare cell in any level, so a functional fix after the base
layers were made would have needed a new base (Design review, finding 18).
Commit fd6e898 adds a stage to the flow of every level that creates 31 islands
of spare cells after the first global placement, before the chains are
stitched and the trees are built (Specification, section Spare cells). The RTL,
the constraints, the testbench and the outline are those of release 1.2.

Islands
-------

The first build of ``trg`` with the islands routed with no router violation
and the flow's worst setup slack went from +124.8 to +139.5 ps. The first
sign-off run of the speed grade, on ``structure`` and ``crossings`` only,
stopped at the netlist reader:

.. code-block:: text

   ERROR crossings    0 of 1 items passed, 16 s
           error run: yosys exited with 1: .../layout/final.v:259721: ERROR: Cannot add cell `\spare_c00_tie0' because a signal with the same name was already created at .../layout/final.v:50256.7-50256.21!

Each tie net carried the name of its tie cell. From 5f4d017 the tie nets are
named ``<tie>_lo`` and the channel islands ``c<stages>_<index>``, and the
layouts did not otherwise change.

The island report (``make spare-islands``, ``scripts/spare_islands.py``) of
each level's final layout at d9dddd9 gives the same count and mix on all
three: 31 islands, 1,006 spare cells (96 ties, 124 inverters, 124 XNOR2, 93
AND2, 62 each of NAND2, NOR2, OR2, XOR2, AO21, OA21 and AO22, 22 LVT buffers,
113 flip-flops, of which 31 on the free tree, 5 on each gated branch of each
stage and 2 on the ring tree), 131 um2. Every gate input is on a tie of its
own island, no gate output drives anything, the largest tie has 20 loads, every
flip-flop is on the branch that its name gives with D tied and scan enable on
``scan_en``, and every spare is fixed.

.. list-table:: Largest Manhattan distance to a spare, um (farthest cell)
   :header-rows: 1

   * - kind
     - ``trg``
     - ``trg_eco``
     - ``trg_fast``
   * - gate kinds (inverter to AO22)
     - 22.6 to 25.5 (an input buffer of stage 7 to ``s7a``)
     - 22.6 to 25.5
     - 22.2 to 24.9
   * - LVT buffer
     - 110.1
     - 110.1
     - 110.0
   * - flip-flop on the free tree
     - 21.1
     - 21.1
     - 20.7
   * - flip-flop on a gated branch
     - 14.7 to 68.6 (stage 4's pipeline branch)
     - 14.7 to 68.6
     - 15.1 to 58.2 (stage 4's entry branch)
   * - flip-flop on the ring tree
     - 18.6
     - 18.6
     - 24.4

The gate kinds miss the grid's aim of 20 um because the tap strip under the
first row holds no island, so the tap registers and input buffers at the south
edge lie up to 25.5 um from one. The flip-flop figures above 30 um come from
registers that the placer put outside their stage's column: alignment-line
registers of stage 3 at (45.3, 96.4) um in the channel of stages 1 and 2, and
of stage 4 at (153.8, 68.9) um in the channel of stages 5 and 6. The limits of
the report's check (27, 72 and 115 um) sit about 5% above these figures, and
a copy of a layout with one island removed and one gate input moved to a
functional net fails it (``make test-spare-islands``, in CI):

.. code-block:: text

   spare gate inputs            FAIL  1 not on a tie of their own island (spare_s5b_nand20 A on _00001_)
   spare counts                 FAIL  s3a missing
   spare reach                  FAIL  10 kinds beyond their limit (inv 32.59; nand2 32.75; nor2 32.59; and2 31.24), 43046 cells and 9267 registers measured

Chain starts of the speed grade
-------------------------------

With the spare flops among the sinks the trees came out differently, and the
flow's final report of ``trg_fast`` showed three chain starts missing setup in
func at SS, the worst by 24.3 ps (``scan_in[13]`` through five hold buffers to
``gen_stage[7].stage.request_address[8]``). Shift hold at FF on that path,
read in a session with the fast corner alone, was +41.6 ps, so about 30 ps of
the hold delay was not needed. Global-route repair had added two of the
buffers on routed estimates. Commit 3725c09 makes the route stage of
``trg_fast`` take the hold buffers nearest each chain start's register out
again once the layout is extracted, as long as shift hold at FF keeps its
10 ps margin, and route their nets anew. It took out 18 buffers on 14 of the
16 chain starts (the commit message says 20, which is wrong). The flow's
chain-start class went from -24.3 to +30.8 ps, and sign-off's shift hold at FF
is +9.4 ps at ``scan_in[0]``. The worst class of ``trg_fast`` is now the shelf
(the field selector of stage 0, +11.8 ps at sign-off).

Record run
----------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` on a clean checkout of d9dddd9
with an empty build folder took 118 minutes and ended with exit status 0. The
layouts equal those of the working tree, bit for bit (``trg`` DEF sha256
19f2b682).

.. code-block:: text

   SIGNOFF PASS trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trg_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project script passed on each level: the floorplan and scan check, the
Vt check, the clock report, the island report, the scan shift through all 16
chains and the four-state reset run, and for ``trg_eco`` and ``trg_fast`` the
kit, ECO and grade checks with their failing-input tests. Coverage (99.6% of
lines, 99.1% of branches) and mutants (30 of 30, 20 of 20) are as before.
runs/signoff.csv was written again (fa37be8).

.. list-table:: Figures before (release 1.2) and after (record run of d9dddd9)
   :header-rows: 1

   * - figure
     - ``trg``
     - ``trg_eco``
     - ``trg_fast``
   * - setup, func, SS
     - +156.9, +147.1 ps
     - +141.7, +141.0 ps
     - +11.8, +11.8 ps (chain start, now the shelf)
   * - hold, FF
     - +9.4, +10.8 ps
     - +13.3, +11.3 ps
     - +10.1, +9.4 ps
   * - port registers from the mean arrival, SS
     - 13.4, 14.1 ps
     - 14.3, 15.3 ps
     - 11.2, 8.9 ps
   * - static drop VDD / VSS
     - 0.64 / 0.41, 0.62 / 0.49%
     - 0.65 / 0.41, 0.63 / 0.50%
     - 0.97 / 0.58, 1.03 / 0.55%
   * - power on the workload, TT
     - 59.1, 59.2 mW
     - 59.1, 59.2 mW
     - 75.0, 75.1 mW
   * - placed cells besides taps and SRAMs
     - 46,969, 48,042
     - 48,774, 49,884
     - 48,944, 50,166
   * - utilization, routed
     - 63.8, 65.0%
     - 65.6, 66.9%
     - 64.7, 66.0%
   * - cell area (sign-off)
     - 7,310, 7,451 um2
     - 7,526, 7,674 um2
     - 7,423, 7,575 um2
   * - LVT share
     - 2.0, 2.2%
     - 1.9, 2.3%
     - 14.0, 8.9%
   * - timed endpoints
     - 48,693, 49,032
     - 48,693, 49,032
     - 48,693, 49,032

The islands are fixed before the timing-driven placement, so the placer
arranged the logic around them, and the trees, their repair and the hold
buffers came out differently. That moved setup and hold by a few picoseconds
on every level, and the skew at the port registers by at most 2.3 ps. The
placed cells grew by the 1,006 spares and by 67 to 216 tree and repair cells,
and the 113 spare flip-flops add 339 timed endpoints and about 0.1 mW of clock
power. The wire length fell by 1.2% on ``trg`` and ``trg_eco`` and 0.2% on
``trg_fast``. On ``trg_fast`` the repair swapped fewer cells to LVT (8.9%
against 14.0%).

Utilization at the floorplan is unchanged (55.9% for ``trg``, 57.5% for
``trg_fast`` in the outline of ``trg``), because the islands come after the
floorplan. Routed, the islands' 131 um2 and the repair add 1.2 to 1.3 points.
The global route of ``trg_fast`` ends with no overflow and 5 gcell edges one
or two tracks into the router's 25% reserve, all with free tracks (12 edges in
release 1.2), and the detailed route with no violation.

The speed grade's own static drop on VDD is 1.03%, 0.03 points over the
unit's 1% share of the 3% limit (0.97% in release 1.2). The worst nodes lie
in the rows at the core's west edge, 6 to 8 um west of the first VDD strap
on M9 (x = 10.26 um), which are fed sideways through M8, M6 and M5 and where
the tree's leaf buffers of stage 0 stand (7.19 mV at
``clkbuf_leaf_19__10301_``, (2.9, 14.3) um, and 6.8 mV in the same edge rows at
73.2 um). In release 1.2 the worst node was a leaf buffer in the same strip
(6.76 mV at (2.7, 67.8) um). The grid has no margin there, and the share is not
met on ``trg_fast``. The 3% limit that sign-off holds is met on every level.
