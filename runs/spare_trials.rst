Spare cells, metal-only ECO trials
==================================

The metal-only ECO stage of commit b6a5525 (``flow/metal_eco.tcl``, run by
``make metal-eco``, ``make eco-metal-eco`` and ``make fast-metal-eco``) was
run on copies of the routed databases of ``trg``, ``trg_eco`` and
``trg_fast`` with two kinds of patch that change no function. One puts a
spare inverter pair on the worst path of each closure class, to read what a
spare costs (``make spare-cost``). The other makes each kind of edit once and
was signed off. The layouts are those of the record run of d9dddd9 and of
release 1.3 (DEF sha256 19f2b682, d1738485 and cc8da3c0). The first sign-off
runs of the ``trg`` trial, while the stage was written, used the layout of
fd6e898, which differs only in the names of the islands and of the tie nets. A patch was applied,
routed, extracted and timed in 10 to 15 s, and the whole make target with the
netlist, the DEF comparison, the floorplan and scan check and the GDS took 20
to 43 s.

The stage first routed the touched nets with every other net's wiring loaded
as it was. In the ``trg`` tap run the router then redrew the pin access of 11
neighbouring tap ports, and in the ``trg_fast`` tap run it moved the access of
one scan-enable net to a flop pin by 72 nm; taking the next island there moved
19 nets. The DEF comparison failed both:

.. code-block:: text

   net wiring       FAIL  50700 nets, 4 changed, 2 new, 4 touched, 11 in another order, untouched but changed: tap_action[74] tap_hit_addr[99]
   net wiring       FAIL  52834 nets, 3 changed, 2 new, 4 touched, 0 in another order, untouched but changed: net223

Setting dont_touch on the other nets changed nothing. The stage now flags
every untouched net special while the router runs and clears the flag
afterwards, and a check-only pass of the router counts the violations of the
saved wiring. With that, every run below has wiring that differs only on the
nets that the patch touched, and an empty patch gives the start's DEF byte
for byte on all three levels. The comparison of the cells, pins and supply
lines that the first version of the stage's check also made is left to
sign-off's ``frozen`` check; the stage's check (``scripts/check_metal_eco.py``)
compares the signal wiring only.

Cost of one spare pair
----------------------

``tests/cases/spare_cost.tcl`` takes the worst path of a class at SS and
writes a patch that puts the nearest two free spare inverters on the net of
that path whose load lies nearest a free spare inverter. The slacks are the
flow's timer in func mode, one corner a session, on the stage's own
extraction, before (the empty patch) and after. The classes are those of the
class report (the taps from their pins, the sequencer's register paths, the
chains' last registers to ``scan_out`` in func, and the shelf as the worst core
register path that no other class takes). Distance is from the load to the
first spare inverter, routed (Manhattan).

.. list-table:: ``trg``, 0.909 ns, slack in ps
   :header-rows: 1

   * - class
     - worst path
     - distance
     - SS before, after, cost
     - FF before, after, cost
   * - tap
     - ``tap_hit_addr[106]`` to ``gen_stage[6].stage.hit_address[10]``
     - 13.5 um
     - +154.7, +114.6, 40.1
     - +294.0, +276.5, 17.5
   * - shelf
     - ``access.post_trigger_count[0]`` to ``gen_stage[4].stage.capture.freeze_remaining[6]``
     - 9.0 um
     - +139.6, +99.1, 40.5
     - +516.0, +496.1, 19.9
   * - level-advance loop
     - ``sequencer.occurrence[4]`` to ``sequencer.running``
     - 9.7 um
     - +148.9, +92.4, 56.5
     - +513.7, +488.4, 25.3
   * - chain end
     - ``gen_stage[4].stage.capture.entry[119]`` to ``scan_out[8]``
     - 7.6 um
     - +127.7, +92.9, 34.8
     - +321.5, +304.7, 16.8

.. list-table:: ``trg_eco``, 0.909 ns, slack in ps
   :header-rows: 1

   * - class
     - worst path
     - distance
     - SS before, after, cost
     - FF before, after, cost
   * - tap
     - ``tap_hit_addr[106]`` to ``gen_stage[6].stage.hit_address[10]``
     - 13.5 um
     - +154.8, +121.7, 33.1
     - +294.3, +279.4, 14.9
   * - shelf
     - ``gen_stage[2].stage.stage_reset`` to ``gen_stage[2].stage.field[69]``
     - 6.2 um
     - +135.3, +103.6, 31.7
     - +508.7, +494.5, 14.2
   * - level-advance loop
     - ``sequencer.occurrence[4]`` to ``sequencer.occurrence[11]``
     - 10.2 um
     - +135.7, +76.4, 59.3
     - +504.2, +474.7, 29.5
   * - chain end
     - ``gen_stage[4].stage.capture.entry[119]`` to ``scan_out[8]``
     - 7.6 um
     - +108.4, +74.0, 34.4
     - +314.5, +297.7, 16.8

.. list-table:: ``trg_fast``, 0.714 ns, slack in ps
   :header-rows: 1

   * - class
     - worst path
     - distance
     - SS before, after, cost
     - FF before, after, cost
   * - tap
     - ``tap_window[56]`` to ``gen_stage[0].stage.window[56]``
     - 9.3 um
     - +37.0, -1.8, 38.8
     - +137.2, +119.3, 17.9
   * - shelf
     - ``gen_stage[0].stage.compare_offset[7]`` to ``gen_stage[0].stage.field[38]``
     - 7.4 um
     - +7.8, -26.9, 34.7
     - +340.0, +323.6, 16.4
   * - level-advance loop
     - ``sequencer.occurrence[0]`` to ``sequencer.level[1]``
     - 1.7 um
     - +47.6, +19.9, 27.7
     - +364.8, +351.9, 12.9
   * - chain end
     - ``gen_stage[6].stage.align_line.line[142]`` to ``scan_out[12]``
     - 21.8 um
     - +55.1, +17.1, 38.0
     - +170.5, +151.7, 18.8

At SS every patched path stayed its class's worst. At FF the class's worst
before the patch was another path in every run, 0.6 to 44.8 ps below the
patched one, and afterwards the patched path was the worst or within 0.6 ps of
it, except on the ``trg_fast`` shelf (+295.2 ps before and after). A pair cost
28 to 59 ps at SS and 13 to 30 ps at FF, most on the level-advance loop of
``trg`` and ``trg_eco``. The patches add delay, so hold was not read.

The setup slack that a metal-only fix may use is the class's worst at SS less
the cost of one pair, which is the slack after the patch:

.. list-table:: Setup slack left at SS for a metal-only fix, ps
   :header-rows: 1

   * - class
     - ``trg``
     - ``trg_eco``
     - ``trg_fast``
   * - tap
     - +114.6
     - +121.7
     - -1.8, a new base
   * - shelf
     - +99.1
     - +103.6
     - -26.9, a new base
   * - level-advance loop
     - +92.4
     - +76.4
     - +19.9
   * - chain end
     - +92.9
     - +74.0
     - +17.1

On ``trg_fast`` the level-advance loop had a spare 1.7 um from its load. At
the level's largest cost (38.8 ps) it would keep +8.8 ps. These are the
flow's figures, and ``make spare-cost`` at bf6e145 gave every one of them
again. Sign-off's timer was not run on these patches.

Sign-off trial
--------------

``tests/cases/spare_trial.tcl`` (``trg`` and ``trg_eco``, which keep the same
names and places) and ``tests/cases/spare_trial_fast.tcl`` put an inverter
pair on the data input of one compare value register in each stage column,
give the place of a register behind a stage's entry gate to the nearest spare
flop on that gate's branch, and give the place of a ring node register to
``spare_c34_2_ff_ring0``. Each took 18 spares and rerouted 40 nets, with no
router violation:

.. code-block:: text

   metal eco: spare_c7_1_ff_s7_entry takes the place of gen_stage[7].stage.capture.entry[75]$_SDFF_PP0_ on gen_stage[7].stage.capture.entry_gate.gate_cell, 0.6 um away, with 1 functional loads
   metal eco: spare_c34_2_ff_ring0 takes the place of ring_node.request_data[17]$_DFFE_PP_ on ring_clk, 1.4 um away, with 1 functional loads
   metal eco: 18 spares used, 40 nets rerouted, 0 router violations
   net wiring       pass  50700 nets, 24 changed, 16 new, 40 touched, 0 in another order
   scan chains                  pass  16 chains, core 613 to 614 flops, ring 173 flops

On ``trg_fast`` the gated spare takes the place of
``gen_stage[4].stage.capture.entry[84]`` and the ring spare that of
``ring_node.ring_out_data[15]``. The wiring check must fail when one touched
net is left off its list, and does (``make test-check-metal-eco``):

.. code-block:: text

   net wiring       FAIL  50700 nets, 24 changed, 16 new, 39 touched, 0 in another order, untouched but changed: _01291_

The floorplan and scan check passed on all three trial DEFs, and the scan
shift through all 16 chains (3,071 bits each, none wrong) and the four-state
reset run passed on all three trial netlists (``make metal-eco-gate``).

Each trial was signed off with its own configuration
(``signoff/trg_trial.toml``, ``trg_eco_trial.toml``, ``trg_fast_trial.toml``),
whose ``[frozen]`` table starts from the level's routed DEF and keeps the base
layers, the pins, the pin order, the outline and the layers M8, V8 and M9,
with the level's own synthesized netlist as ``files.synth``. Each run took the
twelve checks below with 4 jobs and its own ``--out``, on the trial folders
made at bf6e145:

.. code-block:: text

   signoff run signoff/trg_trial.toml -D build=build/trg_spare_trial -D start=build/trg \
       --only frozen,equiv,rtl,structure,crossings,routing,drc,lvs,parasitics,slack,clocks,electrical -j 4 --out build/signoff_trg_trial

.. list-table:: Sign-off trials
   :header-rows: 1

   * - level
     - checks
     - frozen figures
     - setup SS, hold FF
     - time
   * - ``trg``
     - 12 of 12 pass
     - 0 cells added, removed, resized or moved, 40 nets rerouted, 0 changes on M8, V8 and M9
     - +147.1, +10.8 ps (as the base)
     - 37 min
   * - ``trg_eco``
     - 12 of 12 pass
     - 0 cells added, removed, resized or moved, 40 nets rerouted, 0 changes on M8, V8 and M9
     - +141.5, +11.4 ps
     - 39 min
   * - ``trg_fast``
     - 12 of 12 pass
     - 0 cells added, removed, resized or moved, 40 nets rerouted, 0 changes on M8, V8 and M9
     - +11.8, +9.3 ps (+9.4 in the base)
     - 41 min

.. code-block:: text

   PASS  structure    6 of 6 items passed, 44 s
   PASS  frozen       7 of 7 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  crossings    8 of 8 items passed, 279 s
   PASS  parasitics   3 of 3 items passed, 419 s
   PASS  electrical   13 of 13 items passed, 420 s
   PASS  slack        36 of 36 items passed, 423 s
   PASS  routing      6 of 6 items passed, 614 s
   PASS  drc          3 of 3 items passed, 1459 s
   PASS  equiv        6 of 6 items passed, 1465 s
   PASS  rtl          6 of 6 items passed, 1478 s
   PASS  clocks       16 of 16 items passed, 2209 s
   SIGNOFF PARTIAL trg_trial (not signed off): 12 passed; not run: lock, design, bench, ...

A copy of the ``trg`` trial's DEF with ``spare_s3a_inv3`` moved one site
(54 nm) east fails the frozen check of the same configuration:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 107 s
           fail base_layers: 2 changes: spare_s3a_inv3 (INVx2_ASAP7_75t_R gone from 87.642 14.31 MX), spare_s3a_inv3 (INVx2_ASAP7_75t_R new at 87.696 14.31 MX)

The stage refuses the same edit in a patch. The database will not move a
locked cell (ODB-0359), and once the patch unlocks it the stage stops with
``metal eco: base layers changed at 1 cells (spare_s3a_inv3)``.

Earlier runs
------------

Two sign-off runs of the ``trg`` trial were made while the stage was written,
on copies of the layout of fd6e898. In the first, each tie net carried the
name of its tie cell, so the written netlist was unreadable for the netlist
checks and those 96 nets had no parasitics:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 95 s
           error run: yosys exited with 1: .../frozen/start.v:307531: ERROR: Cannot add cell `\spare_c00_tie0' because a signal with the same name was already created at .../frozen/start.v:48140.7-48140.21!
   FAIL  parasitics   0 of 3 items passed, 377 s
   SIGNOFF FAIL trg_trial (not signed off): 6 passed; failed: equiv, rtl, structure, crossings, frozen, parasitics

Commit 5f4d017 names the tie nets after their tie with ``_lo``. The second run,
on a copy with the tie nets renamed in the same way, passed eleven checks and
failed ``crossings``:

.. code-block:: text

   FAIL  crossings    5 of 7 items passed, 395 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_c342_ff_ring0 (ring_clk) to ring_node.u_bridge.access_wdata[17] (core_clk).

The ring spare had taken the place of a request word register, which the
common crossing list names by its own name. A spare that takes a crossing
register's place must be listed beside it in the ECO's configuration, and
``signoff/trg_trial.toml`` and ``signoff/trg_eco_trial.toml`` do so.

Not run
-------

Sign-off ran only the twelve checks above on the trials, so the bench, the
gate-level bench, power, IR drop, the SDC and constraint checks and the other
layout checks were not run on any trial layout. The cost patches were timed
by the flow's timer only.
