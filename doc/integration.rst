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
     - at least two core cycles
     -
   * - ``ring_rst_n``
     - ring-domain reset, active low, asynchronous
     - at least one ring cycle
     -

Both clocks and both resets enter at the centre of the north edge. Each reset
is synchronized inside the unit and may be asserted alone. A core reset shorter
than two core cycles may be missed as a whole. What a reset of each domain does
at the ports is given in Interface, section Resets. A ring reset of one unit
drops the frames that are passing through it at the time, so the master must
treat a response that does not return as lost.

Scan
----

The unit has 16 mux-D scan chains, reached through ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]`` on the north edge. Chains 0 to 14
hold the core domain and chain 15 the ring domain. In functional operation
``scan_en`` must be held at 0. In shift both clocks run at 10 ns from the
tester, and the scan ports have a budget of 4 ns in and out. The order and
polarity of the flip-flops in each chain are read from the netlist. The SRAM
contents are not kept through a shift.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the unit's M9 straps. They are 1.6 um
wide, run from the north to the south edge over the whole core, and repeat
every 10.8 um for each net, with the two nets 5.4 um apart. The chip grid lands
on them from straps on the Pad layer that cross the unit at most 32 um apart on
each rail. The unit's own grid was derived for that landing distance, and
fewer landings raise its drop quickly (Specification, section Power grid).

The static IR drop limit of 3% is shared. The unit's grid takes 1% from the
landings down to its cells, and the chip grid may drop 2% (12.6 mV at 0.63 V)
from its bumps to the landings. The unit was sized for an estimated 75 mW, about
119 mA on each rail at 0.63 V. The measured power of the sustained workload
replaces this figure once it exists.

The abstract obstructs M1 to M9 over the whole unit. The chip may route across
the unit only on the Pad layer.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/trg/views``.
It takes the routed database, its DEF and parasitics and the merged GDS as
they stand, so make rebuilds them first only when their sources have changed.
On the current layout the target takes about half a minute.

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
   * - ``trg_func.sdc``, ``trg_shift.sdc``, ``trg_common.sdc``
     - the constraints of modes ``func`` and ``shift``, with the port budgets
       given here. Each mode file sources the common file from its own folder.
   * - ``trg_pins.csv``
     - every signal pin with its edge, its place along that edge (west to
       east), its direction, layer and centre in um

Each timing model is written in a session that has its corner alone loaded,
because with several corners loaded the fast model can take the slow
clock-to-output and hide hold misses at the chip level. The constraints are
read with ``::timing_view`` set to 1, which leaves the clock ports without a
driving cell, so that no arc of a model includes a driver's delay. The models
leave out the exceptions between the two clocks, which start and end at
registers inside the unit. Mode ``shift`` has no model and is timed from the
netlist and parasitics with ``trg_shift.sdc``.

The common constraints source ``/opt/signoff/sdc.tcl``, which sets the port
budgets against the mean clock arrival at the unit's registers. A chip-level
run that reads the SDC views needs that file at the same path.

The target fails unless the abstract agrees with the routed DEF in size and
in the name, direction, layer and shape of every pin, every signal pin lies on
an edge, and each timing model reads in OpenSTA with exactly the pins of the
pin order as its ports. On the current layout these are 2,289 pins on the
south edge and 105 on the north edge.

``make eco-views`` writes the same set for the kit-update ECO into
``build/trg_eco/views``, from the ECO's routed database under the updated
kit: its timing models are characterized with the reduced libraries, and its
parasitics come from the extraction rules with the higher M1 to M5
capacitance. The abstract and the pin order of the ECO equal those of the
frozen design, so the chip takes the ECO's views in place of the frozen ones
without a change to its floorplan or wiring.

The SRAM macro has only a typical timing view and is timed with a 10% derate.
Every figure in the timing models that rests on it is an estimate.
