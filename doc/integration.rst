Integration
===========

The unit ``trg`` is delivered as a hard block and is instantiated once in each
of the chip's four pipes. It has no parameters at the chip level. The number of
comparators per stage is fixed when the block is hardened and reads back from
``STATUS[27:24]``. Each instance is placed beside its pipe with its long south
edge facing the pipeline, where the taps and ``trig_out`` are, and its north
edge facing the ring, clock, reset and scan wiring. Outline, pins and macro
placement are the same in the frozen design and in the kit-update ECO, so the
chip floorplan does not change between the two deliveries.

Taps
----

Each match-action stage of the pipe drives one tap every core cycle. Stage
``s`` (0 to 7, in pipeline order) is wired to these bits.

.. list-table::
   :header-rows: 1

   * - port
     - bits of stage ``s``
     - content
   * - ``tap_window``
     - ``[256s+255:256s]``
     - header-vector window
   * - ``tap_hit_addr``
     - ``[16s+15:16s]``
     - table-hit address
   * - ``tap_action``
     - ``[12s+11:12s]``
     - action index
   * - ``tap_hit``
     - ``[s]``
     - table hit
   * - ``tap_valid``
     - ``[s]``
     - tap valid

The pins lie on the south edge in stage order, stage 0 at the west, with each
stage's 286 pins together above its own column and ``trig_out`` between stages
3 and 4. They use M5 and M7. The pin order view gives every pin's edge, layer
and position, and the chip's tap wiring should follow the same order so that
no tap crosses another stage's field.

The taps are launched by the stages' registers on ``core_clk``. Counted from
the mean clock arrival at the unit's registers, a tap must reach its pin within
455 ps of the edge and must not change earlier than 50 ps after it. The chip's
clock tree therefore balances the stages' launching registers against the
unit's own clock latency, which the timing model gives (an insertion near
300 ps is planned). There is no back-pressure, and a tap is presented in every
cycle whether valid or not.

Trigger-out
-----------

``trig_out`` goes to the pipe's mirror hook. It is high for exactly one core
cycle per trigger and is driven straight from a register. It leaves the pin
within 499 ps of the clock edge (the period less the 410 ps output budget),
which leaves the chip 410 ps for the wire, the hook's setup and the clock skew
between the unit and the hook.

The trigger is high 6 + d core cycles after the cycle in which the deciding
tap was at the unit's pins, where ``d`` is the alignment delay of the stage
that saw the packet last (Specification, section Pipeline and latency). The
hook must hold the packet for the specification's limit of 7 + d cycles after
its tap reached the unit.

Ring
----

The units of the four pipes and the chip's ring master form one ring on
``ring_clk``. Each unit's ``ring_out_valid``, ``ring_out_start`` and
``ring_out_data`` drive the next unit's ``ring_in`` ports, and the last unit
drives the master. Every link (master to the first unit, unit to unit, and the
last unit to the master) passes one chip register on ``ring_clk``. The unit's
ring budgets leave the chip 1.6 ns at each end of a link, and a unit may take
the remaining 2.4 ns at each of its own ends, so two units joined pin to pin
would not close timing.

A request for the ``k``-th unit from the master (the first unit is 0) carries
the hop count ``k``. Each unit decrements the hop count of a request that it
passes on and takes a request whose hop count is 0. A unit sends its own
responses with hop count 0 and raises the hop count of every response that it
passes on by one, so on a ring of four units a response from unit ``k``
reaches the master with hop count ``3 - k``. The master must match a response
to its request by this hop count together with the address, because the units
share one register map and their responses can overtake one another. The hop
count field has 4 bits, so one ring can hold up to 16 units.

.. list-table::
   :header-rows: 1

   * - unit on the ring
     - hop count of its requests
     - hop count of its responses at the master
   * - first
     - 0
     - 3
   * - second
     - 1
     - 2
   * - third
     - 2
     - 1
   * - fourth
     - 3
     - 0

The ring bench of four units (``make sim-ring``) joins four units in this
way, with one register on every link, and checks the hop counts in the table,
a unit in core reset answering ahead of another unit's held response, and
ring resets of each unit cutting the frames that it forwards.

Each unit passes every word on in exactly two ring cycles and each link
register adds one, so any frame goes round a ring of four units in 13 ring
cycles (52 ns) besides the master's own latency. A request answered at once
(``BUSY``, ``NOT_READY`` or ``BAD_REQUEST``) comes back in that time. Any other
response waits in its unit for the first gap of two or more idle cycles on the
unit's ``ring_in``, so the master must leave such gaps for the responses to
return. The frame format and the status codes are in Interface, section Ring.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - functional
     - scan shift
   * - ``core_clk``
     - the pipe's core clock
     - 1.1 GHz
     - 100 MHz from the tester
   * - ``ring_clk``
     - the ring clock, asynchronous to ``core_clk``
     - 250 MHz
     - 100 MHz from the tester
   * - ``core_rst_n``
     - core-domain reset, active low, asynchronous
     - always taken when low across two rising edges of ``core_clk``, taken or missed as a whole when low across one
     -
   * - ``ring_rst_n``
     - ring-domain reset, active low, asynchronous
     - at least one ring cycle
     -

Both clocks and both resets enter at the centre of the north edge. Each clock
has its own tree inside the unit. The chip balances its own registers on the
unit's taps, ``trig_out`` and ring links against the mean insertion delay
below, because the port budgets count from that mean. The figures come from
``make clock-report`` in the release run of commit 6b5eebd (release 1.4), on
the routed layout with extracted parasitics, one corner a session, over the
registers clocked on the rising edge. Port registers are those that a port reaches or
is driven from. The speed grade has its own tree (section Speed grade).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion
     - spread over all registers
     - port registers within
   * - ``core_clk``
     - SS
     - 274.4 ps
     - 258.2 to 301.5 ps
     - 15.9 ps of the mean
   * - ``core_clk``
     - TT
     - 201.4 ps
     - 191.6 to 221.7 ps
     - 9.5 ps
   * - ``core_clk``
     - FF
     - 160.0 ps
     - 151.9 to 178.5 ps
     - 7.9 ps
   * - ``ring_clk``
     - SS
     - 76.3 ps
     - 75.6 to 77.1 ps
     - 0.8 ps
   * - ``ring_clk``
     - TT
     - 55.4 ps
     - 54.7 to 56.2 ps
     - 0.8 ps
   * - ``ring_clk``
     - FF
     - 43.7 ps
     - 43.0 to 44.6 ps
     - 0.8 ps

The core tree has 9,215 registers on the rising edge, 2,317 of them port
registers and 111 of them spare flip-flops, and the ring tree 173, with 88
port registers and 2 spares. The SRAMs hang on the core tree and are not
counted here.

Each reset is synchronized inside the unit and may be asserted alone.

A reset of the core domain alone disarms the unit and clears the sequencer,
the stages' pointers and entry counts and every core register, and
``trig_out`` stays low. The SRAM contents stay in place but count as empty.
From 3 ring cycles after ``core_rst_n`` is first sampled low until 21 core
cycles after the reset ends, the ring node answers every request for the unit
with ``NOT_READY``. It forwards all other frames throughout, so the rest of the
ring works on. The chip must then write the unit's configuration again before
arming it.

A reset of the ring domain alone holds ``ring_out_valid`` low and drops any
frame passing through the unit, together with a held request and its
response. Units downstream drop the cut frame and take the next whole one.
The core domain keeps its configuration, arming and capture, and the trigger
goes on working, so a ring reset can be used to clear a stuck ring without
losing a snapshot. The master must treat a response that does not return as
lost.

The exact behaviour, including the first cycle after each reset, is given in
Interface, section Resets.

Scan
----

The unit has 16 mux-D scan chains, reached through ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]`` on the north edge. Chains 0 to 14
hold the core domain and chain 15 the ring domain. The chains were stitched by
location, so each core chain serves a strip of the core about 13 um wide, and
its ports lie above that strip. Each chain's input and output pins lie side by
side on M5, the input to the west, except that the four pins of chains 15 and
7 interleave.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flip-flops
     - ``scan_in`` pin, x in um
   * - 0 to 6
     - core
     - 614 each
     - 8.508, 21.564, 34.572, 47.628, 60.684, 73.740, 86.796
   * - 7 to 11
     - core
     - 614 each
     - 105.372, 112.860, 125.916, 138.972, 152.028
   * - 12 to 14
     - core
     - 613 each
     - 165.036, 178.092, 191.148
   * - 15
     - ring
     - 173
     - 105.276

From west to east the north edge carries chains 0 to 6, then ``core_clk``,
``core_rst_n``, ``scan_en``, ``ring_rst_n`` and ``ring_clk`` near the centre,
then chains 15, 7 and 8 to 14. The pin order view gives every position. The
longest chain, 614 flip-flops, takes 6.14 us to load at 100 MHz. The chains
hold the spare flip-flops of the spare-cell islands among the others.

In functional operation ``scan_en`` must be held at 0. In shift both clocks
run at 10 ns from the tester, and the scan ports have a budget of 4 ns in and
out. The scan flip-flops have only an inverted output, so a chain inverts at
some cells, and the order and polarity of the flip-flops in each chain are read
from the netlist. The SRAM contents are not kept through a shift.

Power
-----

Signals use M1 to M7. M8 and M9 carry only the unit's supply, and the supply
pins ``VDD`` and ``VSS`` are the unit's M9 straps. They are 1.6 um wide, run
from the north to the south edge over the whole core, and repeat every 5.4 um
for each net, with the two nets 2.7 um apart (the first ``VSS`` strap at
x = 7.56 um and the first ``VDD`` strap at x = 10.26 um), in every level.
Release 1.0 had them every 10.8 um. Below them an M8 mesh, M6 and M5 straps
and the M1 rails reach every cell and SRAM.

The chip grid lands on the M9 straps from horizontal straps on the Pad layer.
The unit's IR analysis assumes four feed rows, at y = 16, 48, 80 and 112 um
from the south edge, each crossing every M9 strap of both nets, so that each
rail is fed at 4 x 35 or 36 points at most 32 um apart. The chip grid must place its
Pad straps of both nets over these rows, or closer together, and join every
M9 strap that they cross. Fewer landings raise the unit's drop quickly. With
the rows 64 um apart the M9 step alone would drop about 0.6% (Specification,
section Power grid).

The static IR drop limit of 3% is shared. The unit's grid takes 1% from the
landings down to its cells, and the chip grid may drop 2% (12.6 mV at 0.63 V)
from its bumps to the landings. With the four feed rows the unit's own drop is
0.64% on ``VDD`` and 0.56% on ``VSS`` at the typical corner, for the sustained
workload's power of 59.4 mW (release run of commit 6b5eebd, release 1.4).
Of that power, 41.1 mW is the SRAMs', from the estimate of 5 mW for each.
The chip should budget the unit at the 75 mW, 119 mA a rail at 0.63 V, for
which the grid was sized.

The abstract obstructs M1 to M9 over the whole unit. The chip may route across
the unit only on the Pad layer.

Estimates
---------

The SRAM macro has only a typical timing view and a flat power estimate. These
figures rest on it and are estimates:

* the slack of every path that starts or ends at an SRAM, at every corner,
  which is timed from the typical view with a 10% derate in place of the 5%
  used elsewhere,
* the minimum period of the timing models, where it is set by an SRAM path,
* 40 mW of the unit's power (51 mW in the speed grade), and so the IR drop and
  the current per rail.

The port budgets, the timing models' port arcs and the clock insertion delays
do not pass through an SRAM and are not estimates.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/trg/views``,
``make eco-views`` those of the kit-update ECO into ``build/trg_eco/views``,
and ``make fast-views`` those of the speed grade into
``build/trg_fast/views``. Each takes the routed database, its DEF and
parasitics and the merged GDS as they stand, so make rebuilds them first only
when their sources have changed. Each target takes about ten minutes, most of
it in writing and checking the constraint views. ``make release`` runs all
three after the sign-off of the three levels. The figures below come from the
views that the release run of commit 6b5eebd (release 1.4) wrote, of the
layouts that the record run of e86f039 signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``trg.gds``
     - the unit's layout, copied from the GDS merge. The SRAM macros are empty
       cells, because the kit's SRAM has no drawn layout.
   * - ``trg.lef``
     - the abstract: the outline of 200.016 x 127.44 um, the 2,394 signal pins
       on M5 and M7, the supply pins ``VDD`` and ``VSS`` as their M9 straps,
       and obstructions over the whole outline on every layer in use
   * - ``trg_slow.lib``, ``trg_typical.lib``, ``trg_fast.lib``
     - the timing model of mode ``func`` at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C): setup and hold at every input,
       clock-to-output at every output, the clock insertion delay, minimum
       period and pulse width, pin capacitance and limits
   * - ``trg.v``
     - the final netlist with the scan chains stitched, without fill, decap
       and tap cells
   * - ``trg_slow.spef``, ``trg_typical.spef``, ``trg_fast.spef``
     - the parasitics extracted from the routed layout. The kit has one set
       of extraction rules, so the three files hold the same extraction.
   * - ``trg_func_slow.sdc`` to ``trg_shift_fast.sdc``
     - the constraints of modes ``func`` and ``shift`` at each corner, six
       files that read alone, with the port budgets given as figures
   * - ``trg_pins.csv``
     - every signal pin with its edge, its place along that edge (west to
       east), its direction, layer and centre in um

Each timing model is written in a session that has its corner alone loaded,
because with several corners loaded the fast model can take the slow
clock-to-output and hide hold misses at the chip level. The models are written
with ``::timing_view`` set to 1, which leaves the clock ports without a
driving cell, so that no arc includes a driver's delay. The data inputs keep
theirs, which does not change the models: the three models of ``trg`` written
on the layout of release 1.1 with no driving cell on any input were identical
to the released ones, byte for byte. The models leave out the exceptions
between the two clocks, which start and end at registers inside the unit. Mode
``shift`` has no model and is timed from the netlist, the parasitics and its
constraint views.

Constraint views
^^^^^^^^^^^^^^^^

The project's constraints count the port budgets from the clock arrival at
the register nearest the mean arrival of the unit's registers, which a script
of the sign-off command finds on the routed tree. The constraint views give
these budgets as figures instead, so a chip-level run needs no file outside
the views. Each view is written from the mode's constraints on the routed
database at its corner, so the figures differ by corner. Otherwise it keeps
the clocks, uncertainty, derates, case analysis, drivers, loads and
exceptions of the project with their comments. The clocks are propagated,
and the clock ports keep their driving cell.

An input figure is the budget plus the reference register's late arrival for
``-max`` and its early arrival for ``-min``. An output figure is the budget
less the late arrival for ``-max`` and less the early arrival for ``-min``,
which is how OpenSTA reads an output budget against a reference pin. The views
are written in OpenROAD from the routed DEF and its parasitics, because the
chip reads them in OpenSTA and the flow's timer gives some compound cells more
delay than OpenSTA on the same tables (an ``AO32x1`` arc of a crossing path,
58.2 against 52.8 ps).

.. list-table:: Reference arrival in ps, early and late
   :header-rows: 1

   * - corner
     - ``core_clk``, frozen
     - ``ring_clk``, frozen
     - ``core_clk``, ECO
     - ``ring_clk``, ECO
     - ``core_clk``, speed grade
     - ``ring_clk``, speed grade
   * - slow
     - 253.859, 295.142
     - 69.055, 83.559
     - 251.632, 298.256
     - 69.572, 84.059
     - 220.668, 261.376
     - 71.951, 86.795
   * - typical
     - 185.213, 217.461
     - 50.489, 60.421
     - 186.600, 216.629
     - 50.680, 60.621
     - 164.951, 192.552
     - 52.031, 62.175
   * - fast
     - 148.288, 171.631
     - 39.996, 47.509
     - 147.722, 172.637
     - 40.088, 47.572
     - 132.244, 155.007
     - 41.096, 48.744

The targets fail unless each constraint view gives the routed database's
worst setup and hold slack within 1 ps, and every port except the clocks its
own slack within 1 ps. The view is read in OpenSTA with only the netlist, the
parasitics of its corner, the kit's libraries of that corner and the SRAM's
library. For the ECO and the speed grade these are the reduced libraries. The
database is read in OpenROAD from the routed DEF and its parasitics, with the
project's constraints as the flow reads them on the routed tree. Every view
of the three levels gave the database's worst setup and hold slack exactly
and every port within 0.001 ps.

.. list-table:: Worst slack in ps of the routed database, which each view gives exactly
   :header-rows: 1

   * - mode
     - corner
     - setup, frozen
     - hold, frozen
     - setup, ECO
     - hold, ECO
     - setup, speed grade
     - hold, speed grade
   * - func
     - slow
     - 135.37
     - 31.84
     - 116.78
     - 33.72
     - 21.20
     - 40.24
   * - func
     - typical
     - 242.31
     - 18.93
     - 233.76
     - 23.14
     - 89.88
     - 23.75
   * - func
     - fast
     - 292.31
     - 9.56
     - 282.91
     - 14.36
     - 125.07
     - 12.88
   * - shift
     - slow
     - 630.14
     - 31.84
     - 618.94
     - 33.72
     - 422.81
     - 38.63
   * - shift
     - typical
     - 728.98
     - 18.93
     - 723.14
     - 23.14
     - 525.21
     - 22.49
   * - shift
     - fast
     - 773.71
     - 9.56
     - 775.03
     - 14.36
     - 580.76
     - 9.55

``make test-check-sdc-views`` shows the check failing on a copy of
``trg_func_slow.sdc`` whose tap budget is 5 ps later, for each level. The
views were first written in the flow's timer, which gives some compound cells
more delay than OpenSTA on the same tables (an ``AO32x1`` arc of a crossing
path, 58.2 against 52.8 ps). The views of mode ``shift``, whose worst paths are
such crossings, then missed the database by 1.8 to 8.0 ps, so they are now
written in OpenROAD. These figures differ from the sign-off command's by its
own extraction (setup of mode ``func`` at SS: 141.7 ps for the frozen design
and 20.5 ps for the speed grade).

The targets also fail unless the abstract agrees with the routed DEF in size
and in the name, direction, layer and shape of every pin, every signal pin
lies on an edge, and each timing model reads in OpenSTA with exactly the pins
of the pin order as its ports. On the current layout these are 2,289 pins on
the south edge and 105 on the north edge.

ECO views
^^^^^^^^^

The ECO's timing models are characterized with the reduced libraries, and its
parasitics come from the extraction rules with the higher M1 to M5
capacitance. After writing them, ``make eco-views`` compares the ECO's
abstract and pin order with those of the frozen design, which ``make views``
must have written. The comparison covers the macro's size and class, every
pin's name, direction, use, layer and shapes, the obstructions and the pin
order, and it fails on any difference. Both deliveries agree in all of them,
so the chip takes the ECO's views in place of the frozen ones without a change
to its floorplan or wiring. ``make test-compare-views`` shows the comparison
failing on a copy of the ECO's abstract with ``trig_out`` one M5 track
further east.

The SRAM macro has only a typical timing view and is timed with a 10% derate.
Every figure in the timing models that rests on it is an estimate (section
Estimates).

Speed grade views
^^^^^^^^^^^^^^^^^

``make fast-views`` writes the speed grade's views, with Liberty from the
reduced libraries at SS, TT and FF, and compares its abstract and pin order
with those of the frozen design by the ECO's comparison. The three levels
agree in all of it, supply pins included, so the chip takes the grade's views
in place of those of ``trg`` without a change to its floorplan or wiring.
``make test-compare-fast-views`` shows the comparison failing on a copy of the
grade's abstract with ``trig_out`` one M5 track further east.

Metal-only fixes
^^^^^^^^^^^^^^^^

Every level holds 31 islands of spare cells (Specification, section Spare
cells). A functional fix after the base layers are made is a metal-only ECO on
them: it keeps every cell and its place, the pins, the pin order, the outline
and the grid on M8 and M9, so the abstract and the pin order do not change. The
chip takes the fix's GDS, netlist, parasitics, timing models and constraint
views, which are written as for a release.

Speed grade
-----------

``trg_fast`` takes the place of ``trg`` in the chip's faster pipes. It has the
same outline (200.016 x 127.440 um), pins, pin order and SRAM placement, the
same ports, modes and latency (6 + d cycles), and ``core_clk`` at 1.4 GHz
(0.714 ns) in mode ``func``. The ring clock stays at 250 MHz and both clocks
at 100 MHz in shift. The port budgets are the same in time as for ``trg``, so
the chip's wiring to the unit does not change. The core reset indication to
the ring lasts 21 core cycles in every level (Ring crossing, section Resets),
so a request 10 ring cycles after ``core_rst_n`` is first sampled high is
answered normally at both clocks.

.. list-table:: Clock insertion of the speed grade, release run of 6b5eebd
   :header-rows: 1

   * - clock
     - corner
     - mean insertion
     - spread over all registers
     - port registers within
   * - ``core_clk``
     - SS
     - 241.0 ps
     - 227.5 to 274.7 ps
     - 13.4 ps of the mean
   * - ``core_clk``
     - TT
     - 178.7 ps
     - 168.7 to 203.5 ps
     - 10.0 ps
   * - ``core_clk``
     - FF
     - 143.6 ps
     - 135.6 to 163.9 ps
     - 8.0 ps
   * - ``ring_clk``
     - SS
     - 79.4 ps
     - 78.8 to 80.4 ps
     - 0.9 ps
   * - ``ring_clk``
     - TT
     - 57.1 ps
     - 56.4 to 58.0 ps
     - 0.9 ps
   * - ``ring_clk``
     - FF
     - 44.9 ps
     - 44.1 to 45.8 ps
     - 0.9 ps

The bound on the port registers is 35.7 ps, 5% of the period. The grade's
clock gates are LVT, so its gated and free branches scale alike between
corners.

The grade draws 75.1 mW on the sustained workload at TT, of which 52.3 mW are
the SRAMs' at the estimate of 6.4 mW each, and the chip should budget it at
1.26 times the figure of ``trg``. Its grid and supply pins are those of
``trg``, and with the same four feed rows the unit's own drop is 0.95% on
``VDD`` and 0.62% on ``VSS``, within the unit's 1% share. The worst nodes lie
in the rows at the core's west edge that the first ``VDD`` strap on M9
(x = 10.26 um) feeds sideways, where the margin is 0.05 points. With the
straps of release 1.0, every 10.8 um, the drop was 1.31% on ``VDD``.
