Specification
=============

The unit ``trg`` watches the eight match-action stages of one switch pipe and
decides, cycle by cycle, when a packet of interest has passed. Every core cycle
each stage presents a tap of 286 bits: a 256-bit header-vector window, a 16-bit
table-hit address, a 12-bit action index, a hit bit and a valid bit. Ternary
comparators pick fields out of each window, a programmable delay line per stage
lines up the hits that belong to one packet, and a four-level sequencer with
prescales raises ``trig_out`` towards the pipe's mirror hook. Each stage also
writes every tap into its own circular snapshot memory, which stops a
programmed number of entries after the trigger. A daisy-chained register ring
configures the unit and reads the snapshots out. One unit stands in each of the
chip's four pipes. It is implemented flat on ASAP7 with a core clock of
1.1 GHz.

The scheme follows the central trigger processors of collider experiments.
Conditions that belong to one event but arrive at different times are delayed
per input until they line up (ALICE Central Trigger Processor user
requirements, section 3.1.5 "Trigger input synchronisation and alignment", and
The ATLAS Level-1 Central Trigger System, section III-C "CTP_IN Module"). The
aligned conditions are combined by ternary match, and each combination is
prescaled to every N-th occurrence (The ATLAS Level-1 Central Trigger System,
section III-D "CTP_CORE Module", and the ALICE requirements, section 3.1.6
"Random and periodical triggers"). Snapshot memories written at full speed
keep the inputs around the decision for later readout (ALICE requirements, section
3.1.20 "On-line monitoring of the CTP"). Here the inputs are pipeline taps
instead of detector signals, and the unit adds a sequence of levels, which
chains conditions across stages and across packets.

What is seen at the ports and through the registers is specified in Interface.
This document gives the design behind it. The register map is in Interface,
section Registers, and is not repeated here.

Function
--------

Tap registers and alignment
^^^^^^^^^^^^^^^^^^^^^^^^^^^

All 2,288 tap bits are registered on one core edge. Each stage's hits then
pass a delay line of 0 to 31 cycles, held in flip-flops, so that a stage that
sees a packet early can wait for the stage that sees it last. The line is 31
registers long and its output is chosen by a 32-to-1 select with the stage's
delay ``d``. It carries ``COMPARATORS + 2`` bits per stage (the comparator
hits, the table hit qualified by valid, and valid).

Comparators
^^^^^^^^^^^

Each stage has ``COMPARATORS`` ternary comparators. Each one takes a 32-bit
field at a byte offset of 0 to 31 in the window (offsets above 28 wrap round to
the window's start) and compares it with a value under a mask. The field
selector is a five-level byte rotator of about 370 two-input selects. A
comparator hits only on a valid tap. The exact rule is in Interface, section
Comparators.

Sequencer
^^^^^^^^^

The sequencer has four levels. Each level is a ternary match of the whole
aligned hit vector (48 bits at four comparators) against its own value and
mask, with a 20-bit prescale ``N``. The current level advances on its ``N``-th
match, and an advance past the last enabled level raises ``trig_out`` for one
cycle. The sequencer then holds until it is armed again. Because all four
matches are registered every cycle, the loop that closes in one cycle is only
the choice of the current level's match, the compare of the occurrence count
and the update of level and count.

Capture
^^^^^^^

Each stage builds a 128-bit entry from three selected window words, the hit
address, the action index and four flags, and writes it every cycle into a
256-entry single-port SRAM used as a circular buffer. The trigger reaches the
stages through one register, and each stage then writes a programmed count plus
its own offset more entries and freezes. A frozen or disarmed stage can be read
over the ring.

Register ring
^^^^^^^^^^^^^

The ring node sits on a 250 MHz ring clock that is asynchronous to the core.
It forwards frames of other units with a fixed latency of two ring cycles,
takes requests addressed to this unit, passes them to the configuration access
engine in the core domain, and returns each response in the first gap of two
idle ring cycles. The frame format, the hop counts and the status codes are in
Interface, section Ring.

Pipeline and latency
--------------------

Edges are core-clock edges counted from the edge that samples the tap (edge 0),
and ``d`` is the stage's alignment delay.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - edge
     - register
     - contents
   * - 0
     - tap
     - 286 bits per stage, all eight stages on the same edge
   * - 1
     - field, entry
     - the selected 32-bit fields, and the 128-bit capture entry
   * - 2
     - hit, SRAM write
     - comparator hits qualified by valid, table hit and valid, while the entry is written at the stage's write pointer
   * - 3 + d
     - aligned
     - the stage's hit bits after the delay line
   * - 4 + d
     - level match
     - the ternary match of the aligned vector against each of the four levels
   * - 5 + d
     - sequencer, trigger
     - level, occurrence count and the trigger pulse, which drives ``trig_out`` from its own flip-flop

Latency is counted in core cycles from the cycle in which a tap is at the pins
(the cycle that ends at edge 0) to the cycle in which ``trig_out`` is high (the
cycle that begins at edge 5 + d). It is 6 + d cycles against the
specification's limit of 7 + d.

The one cycle between them is not slack. Counted in time, a tap can reach the
pins 50 ps after the edge before edge 0 (the minimum input delay), and
``trig_out`` leaves the unit a clock-to-output time after edge 5 + d, about
100 ps later at the slow corner. The trigger therefore already leaves 6 + d
cycles plus about 50 ps after the tap arrived. One more register would take it
past 7 + d cycles. No register may be added to this path, and a repeater stage
that placement needs must replace one of the existing registers (the
level-match register, for example).

Units and sizes
---------------

``COMPARATORS`` (comparators per stage, 3 to 6) is the sizing parameter. It is
planned at 4 and is fixed after the first synthesis at the value that comes
nearest 50,000 placed instances (placed cells without fill, decap or tap
cells). The coverage of the compare follows that choice. The estimates below
are for 4 comparators. The first synthesis settled the parameter at 3, which
gives the aligned vector 40 bits (the run record Choice of COMPARATORS gives
the counts).

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 16

   * - unit
     - function
     - registers
     - cells
   * - tap registers
     - 2,288 tap bits on one edge
     - 2,288
     - 3,000
   * - field selectors
     - 32 byte rotators of a 32-bit field, about 370 two-input selects each
     - 1,024
     - 12,800
   * - comparators
     - 32 ternary value and mask compares
     - 48
     - 3,000
   * - alignment lines
     - 8 lines of 31 registers, 6 bits wide, with a 32-to-1 output select
     - 1,488
     - 3,000
   * - sequencer
     - 4 levels of 48-bit value and mask, 20-bit prescale and count
     - 450
     - 1,500
   * - capture
     - 8 entry selectors, write pointers, freeze counters, SRAM wrappers
     - 1,200
     - 6,500
   * - configuration
     - comparator, stage, level and control registers, access engine
     - 2,700
     - 6,000
   * - ring node
     - ring stage, frame decode, request and response crossing
     - 300
     - 1,000

This is about 9,500 registers, 37,000 to 43,000 synthesized cells and about
7,500 um2 of cells after the scan swap. Port buffers, SRAM hold buffers, clock
trees and repair add an estimated 12,000 to 15,000 instances, so 4 comparators
may exceed 50,000 placed instances and 3 may come nearest. The planned size of
50,000 lets synthesis hold up to 75,000 logic cells.

Memories and freeze
-------------------

Each stage has one ``fakeram_256x128`` macro of the kit's platform (16.72 x
84 um, every signal pin on one long edge on M4, obstructions on M1 to M4),
behind the wrapper ``trg_sram``. The macro is single-port. It is written on
every cycle while its stage captures and is read only by the ring while its
stage is frozen or the unit is disarmed. A ring read of a stage that is still
capturing is answered at once with the status ``CAPTURING`` and no data, so
capture never loses a cycle. The macro has only a typical timing view. It is
timed with a 10% derate, and every figure that rests on it is an estimate.

The freeze depth follows from the pipeline. Let the trigger register be set on
edge ``T``. The triggering packet's tap at stage ``s`` was sampled on edge
``T - 5 - d_s`` and its entry written on edge ``T - 3 - d_s``. The entry that
carries the trigger flag is written on edge ``T + 1``, and the stage then writes
``C + offset_s`` more entries, where ``C`` is the post-trigger count (0 to 255)
and ``offset_s`` the stage's freeze offset (0 to 31). In the frozen buffer the
flagged entry lies at depth ``C + offset_s`` and the packet at depth
``C + offset_s + d_s + 4``. With ``offset_s = 31 - d_s`` the packet lies at
depth ``C + 35`` in every stage, and the 256-entry buffer keeps it for ``C`` up
to 220. The freeze counter needs 9 bits for counts up to 286.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - mode func
     - mode shift
   * - core
     - ``core_clk``
     - 0.909 ns (1.1 GHz), 0.714 ns (1.4 GHz) in the speed grade
     - 10 ns
   * - ring
     - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to the core
     - 10 ns

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock, with 5%
on-chip variation on cells and nets. In mode ``func`` the input ``scan_en`` is
held at 0. In mode ``shift`` both clocks come from the tester at 10 ns and
``scan_en`` is a timed input with the scan ports' budget of 4 ns. It is left
free there so that the enable tree, the clock gates' test enables and the
registers behind the gates are all timed and repaired in shift.

The library has no scan flip-flop with an asynchronous reset, so every register
is reset synchronously. Each reset port (``core_rst_n``, ``ring_rst_n``, active
low) enters its domain through a two-flop reset synchronizer, and each domain
can be reset alone.

A reset of the core domain alone disarms the unit and clears the sequencer, the
capture pointers and the configuration. The SRAM contents stay but count as
empty. The SRAM clock gate is open during the reset, so the wrapper holds the
macro's chip and write enables low from the edge on which the core domain
enters reset until the column's own reset, one edge later, has cleared the
capture state. No entry is written from that edge on. While the
reset lasts, taps are ignored, ``trig_out`` is low and the ring node answers
requests for this unit with ``NOT_READY`` while it keeps forwarding other
frames. The core's reset indication to the ring domain is stretched to 21 core
cycles after the reset ends, because a core reset can be shorter than one ring
cycle and the ring's synchronizer would miss it. At the fastest core clock the
unit supports (0.714 ns) that is 15.0 ns, which covers a ring cycle, the two
synchronizer stages and the crossing bound (Ring crossing, section Resets).
The stretch must also stay under about 24 core cycles at 0.909 ns, so that a
request that arrives 10 ring cycles after the reset pin is first sampled high
is never refused (Interface, section Resets). A core reset pin that is low
across only one core edge can be sampled during a transition and missed. It is
then missed by both domains, since the ring sees only the core's synchronized
reset.

A reset of the ring domain alone holds ``ring_out_valid`` low and drops any
partial frame and any held request. The core domain keeps its configuration,
arming and capture. A ring reset lasts at least one ring cycle, which the
core's synchronizer always sees. Each domain's synchronized reset also clears
the other side's handshake state, so a request in flight at either reset is
answered at most once.

Clock gating and the blind window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Clock gating idles compare and capture while the unit is disarmed. Each stage
has two gates behind the wrapper ``trg_clock_gate``, with ``scan_en`` as their
test enable. The first clocks the stage's tap, field, hit and alignment
registers. The second clocks its entry registers and the SRAM and also opens
for a ring read of the stage. Both gates of every stage are held open while the
core reset is asserted, so that the synchronous reset reaches every register
behind them.

The gated registers keep their old values while the unit is disarmed. After
arming on edge ``E``, fresh data reach the sequencer's inputs only once they
have passed the tap, field and hit registers, all 31 line registers, the
aligned register and the level-match register, 36 registers in all. The
sequencer therefore ignores the level matches on edges ``E + 1`` to ``E + 36``
and acts first on edge ``E + 37``. Capture writes nothing on edges ``E + 1`` and
``E + 2``, whose entries were built from stale taps. The exact edges are in
Interface, section Arming.

Scan
----

The design has full scan with mux-D scan flip-flops (``SDFH``). There are 16
chains. Chains 0 to 14 hold the core domain, balanced to within one flip-flop
(about 620 each), and chain 15 holds the ring domain, so no chain crosses a
clock domain. No chain ends on a synchronizer's first stage. Flip-flops are
swapped for scan flip-flops after the floorplan and stitched by location after
the first global placement. The scan ports are declared in the RTL, with
``scan_out`` tied low there, so that the RTL, the netlist and the abstract have
the same ports. The SRAM contents are not kept through a scan shift.

Floorplan
---------

The outline is a rectangle of width to height about 1.6 to 1. Utilization, by
the specification's definition, is the standard-cell area (logic, registers,
clock buffers and taps, without fill or decap) over the core area less the
macros and their keep-outs. The outline is sized for 56% at the floorplan from
the synthesized, scan-swapped netlist and is set explicitly, because the flow's
own utilization setting counts the macros. The sign-off utilization figure
counts the macros too and will read near 72%.

The core is divided into eight stage columns in stage order, stage 0 at the
west. The SRAMs stand upright in a row along the north edge, in back-to-back
pairs (0 and 1, 2 and 3, 4 and 5, 6 and 7), each pair centred on the boundary
between its two columns, with each SRAM's pin edge facing the logic strip of
its own stage. Beside the
pin edge lies a row-free keep-out for pin access and then a soft blockage
reserved for the hold buffers that the macro's 50 ps hold time needs (see Sizes
and margins). The south band under the SRAMs, about 44 um tall, holds each
stage's tap registers along the south edge under its own tap pins, with its
field selectors, comparators, alignment line and entry selector north of them.
The entry registers, write pointer and freeze counter sit in the strip beside
their SRAM's pins. Each stage's configuration registers sit in its own column.
The alignment outputs run to the sequencer at the centre of the south half,
next to ``trig_out``. The ring node and the configuration access engine sit at
the north end of the centre strip between SRAMs 3 and 4, under the ring pins.
Configuration writes and snapshot reads travel on a pipelined bus along the
columns.

The long south edge carries the taps in stage order, each stage's 286 pins
together within its column, and ``trig_out`` at the centre between stages 3
and 4. Along the south edge of about 205 um, M5 at a two-track pitch of 0.096 um
holds about 2,130 pins, fewer than the 2,289 needed, so the pins are spread
over M5 and M7 (0.128 um at two tracks). A 25.6 um column then offers about 460
places for its 286 pins. The north edge carries the ring (68 pins), the clocks
and resets (4) and the scan ports (33), 105 pins in all, with the ring and
clock pins at the centre.

Signals use M1 to M7, and M8 and M9 carry power only.

Clocking
--------

The core clock enters at the north centre and is built as one tree over all
core registers, the clock gates and the SRAM clock pins. The SRAM clock pins
hang on their stage's second gated branch next to the entry registers rather
than on a tree of their own, so that the hold of the write path depends only
on the local skew between the two. The tree is built with M5 wiring and aims at
an insertion delay near 300 ps (an estimate). Port budgets count from the mean
clock arrival at the registers, and the registers on port paths (the tap
registers, the ``trig_out`` register and the scan ports' registers) must lie
within the sign-off bound of that mean, 30 ps at this period. The tap
registers lie farthest from the root, along the whole south edge, and set the
shape of the tree.

The ring clock also enters at the north centre and gets its own small tree
over the ring node's ring-domain registers, which all sit in the centre strip.
Its insertion delay need not match the core's, because the two clocks are
asynchronous.

Power grid
----------

The grid has M1 rails with M2 followpins, M5 and M6 straps, and a mesh of M8
and M9. The M9 straps are the unit's supply pins. The chip grid lands on them
from straps on the Pad layer, which cross the unit horizontally.

The static IR drop is held to 3% of the supply on each rail. The chip grid
above the unit and the unit's own grid lie in series, so their drops add, and
the 3% is shared between them. The unit's own grid, from the landings on its
M9 straps down to every cell and SRAM pin, gets 1%, 6.3 mV at 0.63 V at the
slow corner and 7 mV at 0.7 V nominal. The chip grid, from its bumps to those
landings, gets 2% (12.6 mV at the slow corner). The unit's figure is taken with
each rail fed only at the Pad crossings assumed below, not along the whole of
its M9 straps.

Assumed power
^^^^^^^^^^^^^

The cells are estimated at about 30 pJ a cycle: about 2 fJ for each of the
9,500 registers with its share of the clock tree, and about 0.25 fJ for each of
40,000 logic cells at the activity of the sustained workload. At 1.1 GHz that
is 33 mW, taken as 35 mW. The eight SRAMs are taken at 5 mW each, 40 mW. The
unit is sized for 75 mW drawn from 0.63 V, 119 mA a rail. This overstates the
slow-corner current by about a tenth, because switching power falls with the
square of the supply. The workload's measured power replaces this estimate
once it exists.

Spread over the macros (8 x 1,404 um2) and over the rest of the core
(15,000 um2), the current density is 5.65 uA/um2 over an SRAM and
3.70 uA/um2 over the logic.

Sheet resistances
^^^^^^^^^^^^^^^^^

The larger of the kit's extraction rules and the platform's layer RC, at
minimum width and rounded up, gives these figures.

.. list-table::
   :header-rows: 1

   * - layer
     - M1
     - M2
     - M5
     - M6
     - M8
     - M9
   * - ohm per square
     - 1.27
     - 0.83
     - 0.47
     - 0.38
     - 0.40
     - 0.40

Vias are taken at 17.2 ohm a cut from V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm
for V6 and V7, and 6.3 ohm for V8, as the platform gives them.

Straps
^^^^^^

A strap of width ``w`` and sheet resistance ``R`` that collects current density
``J`` from a band ``p`` wide, and is fed at points ``L`` apart, drops
``J p L^2 R / (8 w)`` at its middle. Each level is fed by the level above it,
and the drops of the levels add.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - layer
     - width
     - pitch of one net
     - role
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - followpins on every row boundary
   * - M5
     - 0.216 um
     - 4.32 um
     - vertical, fed by M6, crosses every rail and every M4 supply bar of the SRAMs
   * - M6
     - 0.544 um
     - 10.8 um
     - horizontal, joined to M9 by stacked vias at every crossing
   * - M8
     - 1.6 um
     - 10.8 um
     - horizontal, midway between the M6 straps, joined at every M9 crossing of its own net
   * - M9
     - 1.6 um
     - 5.4 um
     - vertical, the unit's supply pins, fed from Pad straps at most 32 um apart

The two nets alternate, so a strap of the other net lies half a pitch away. M8
lies midway between the M6 straps, so that no stacked via from M6 to M9 meets
an M8 strap of the other net. Each stack is five cuts across on every level,
because wider M7 pads break the M7 width rule. The drops at the densities
above are these.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - over an SRAM, mV
     - over logic, mV
   * - rails between M5 straps 4.32 um apart
     - none
     - 0.13
   * - via stacks from M2 to M5 (8.6 uA each, one cut a level)
     - none
     - 0.40
   * - M5 between M6 straps 10.8 um apart
     - 0.77
     - 0.51
   * - M5 to M6 vias (at least 12 cuts)
     - 0.26
     - 0.17
   * - M6 between M9 straps 5.4 um apart
     - 0.16
     - 0.10
   * - stacked vias from M6 to M9 (5 x 5 cuts a level, about 0.9 ohm a stack, two for each M6 strap and 10.8 um)
     - 0.30
     - 0.20
   * - M9 between Pad crossings 32 um apart
     - 0.98
     - 0.64
   * - total
     - 2.5 (0.39%)
     - 2.2 (0.34%)

The worst point uses 2.5 mV of the unit's 6.3 mV. The rest is kept for current
that is less even than assumed, chiefly in the dense tap band, at the die's
edges, which the straps feed from one side only, and in the SRAMs, whose 5 mW
is a flat estimate. Release 1.0 had the M9 straps at 10.8 um, which doubled
the M9 terms and quadrupled the M6 term (4.2 mV at the worst point), and
measured 0.99% on the workload, worst along the west edge. At 5.4 um the measured drop is about
0.64%. The M9 step sets the landing distance. With the Pad crossings 64 um
apart it alone would drop 3.9 mV, and fed only at the unit's north and south
edges 16 mV, so the chip must land across the unit at most 32 um apart on each
rail. M5 takes about 12% of its tracks and M6 about 11%. M9 is 59% covered and
M8 30%.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - derivation
     - value
   * - tap input budget
     - 909 ps less the 455 ps input delay, 30 ps uncertainty, about 40 ps setup of a scan flip-flop at the slow corner and up to 30 ps of early clock at the register
     - about 350 ps for input buffer and wire
   * - tap hold
     - the 50 ps minimum input delay against 8 ps uncertainty and up to 30 ps of late clock at the register
     - about 12 ps before the register's own hold time
   * - ``trig_out`` budget
     - 909 ps less the 410 ps output delay and 30 ps uncertainty leaves 469 ps for up to 30 ps of late clock, about 110 ps clock to output and the output buffer. The register drives the port alone, and a second register with the same input serves the stages.
     - about 300 ps of margin
   * - latency
     - edges 0 to 5 + d, see Pipeline and latency
     - 6 + d cycles against 7 + d
   * - crossing bound
     - data and strobe of every crossing, and each asynchronous input, within one core period. The destination uses the data no earlier than two of its own edges after the strobe's first stage has sampled it.
     - 0.909 ns
   * - SRAM hold
     - 50 ps hold of the macro plus 8 ps uncertainty, met at the fast corner by up to five buffers on each of 138 inputs. The 690 buffers of 0.073 um2 at 60% density need 84 um2 along the 84 um pin edge.
     - a 1.0 um strip per SRAM
   * - outline
     - 7,500 um2 of cells at 56% need 13,390 um2, the macros with their keep-outs add about 12,400 um2, and the taps a little more, at 1.6 to 1
     - core about 205 x 128 um
   * - freeze window
     - the packet at depth ``C + 35`` in a 256-entry buffer
     - ``C`` up to 220
   * - blind window
     - 36 registers between a tap and the sequencer at ``d = 31``
     - 36 cycles after arming
   * - reset stretch
     - at least one ring cycle, two synchronizer stages and the crossing bound (12.7 ns) at 0.714 ns, and short enough for the 10 ring-cycle bound of Interface, section Resets, at 0.909 ns
     - 21 core cycles (15.0 ns at 0.714 ns, 19.1 ns at 0.909 ns)
   * - static IR drop
     - see Power grid
     - 1% in the unit, 2% above it
   * - kit-update setup margin
     - 10% more wire capacitance on M1 to M5 adds about 2.5% to a path of about 850 ps, and a banned four-input cell rebuilt from two gates adds about 15 ps at the slow corner
     - worst setup slack at least 45 ps at the slow corner in the frozen design
   * - kit-update area margin
     - each of about 9,500 scan flip-flops grows by one site (0.0146 um2) from x1 to x2, 139 um2, and the rebuilt four-input cells add about 100 um2
     - about 2 points of utilization

Kit update
----------

After the frozen design passes sign-off, the kit bans the smallest-drive
flip-flops and every four-input AOI and OAI cell, and raises wire capacitance
by 10% on M1 to M5. The derivation script reads the rule from the libraries
themselves. A flip-flop is a cell with an edge-triggered state, and each family
with more than one drive loses its smallest (``DFFHQNx1``, ``DFFLQNx1``,
``SDFHx1`` and ``SDFLx1`` in L, R and SL). The families with a single drive
(``DFFASRHQNx1``, ``DFFHQx4``, ``DFFLQx4``) keep it, because banning it
would remove the function. A four-input AOI or OAI cell is an inverted
AND-OR or OR-AND of exactly four inputs: ``AOI22``, ``AOI211``, ``AOI31``,
``OAI22``, ``OAI211`` and ``OAI31`` in every drive, and ``A2O1A1I`` and
``O2A1O1I``. That is 20 cells in each threshold voltage. The script writes the
reduced libraries, the setRC file and the extraction rules with the coupling
and fringe capacitance of M1 to M5 times 1.10 into a platform folder of the
build, where the rest of the installed kit is linked. Its own check compares
every derived file with the kit's.

The frozen design holds 9,236 ``SDFHx1`` flip-flops, 1,780 ``OAI22x1`` and one
``AOI22x1``, and no other banned cell. The ECO is a scripted stage on the
frozen routed database:

- every banned flip-flop takes the x2 drive of its own family, which has the
  same pins and is one site wider;
- every four-input AOI or OAI cell becomes its non-inverting twin in x2
  (``OA22x2``, ``AO22x2``) and an inverter of the same threshold voltage
  beside it;
- the grown and new cells are legalized, and setup, hold in both modes and
  slew are repaired under the new libraries and wire capacitance;
- the frozen flow's global route, detailed route and fill steps run
  unchanged on the result.

The resized flip-flops have new pin shapes, so every signal net is routed
again, while the outline, the pins, the macros, the power grid and the clock
tree's cells stay where they are. The RTL is unchanged, and its synthesis
under the updated kit is the reference that the ECO's netlist is proved
against. The ECO is signed off as ``trg_eco`` against the same limits, with
the frozen layout as the start of its ``[frozen]`` table. The project's own
check shows that no banned instance remains and that the macros and the
outline are as frozen. The frozen design keeps the setup and area margins
given in Sizes and margins so that the ECO can absorb both.

Speed grade
-----------

The speed grade ``trg_fast`` is the same RTL (``COMPARATORS`` = 3) with
``core_clk`` at 0.714 ns (1.4 GHz) in mode ``func``, for the chip's faster
pipes. The ring clock stays at 4 ns and shift at 10 ns, and the clocks, modes,
ports and latency (6 + d cycles) are those of ``trg``. It is synthesized and
laid out anew on the updated kit of the kit-update ECO, with no banned cell,
in the outline of ``trg`` (200.016 x 127.440 um) with its pins, pin order and
SRAM placement, so that it takes the place of ``trg`` in any pipe. One set of
mode constraints serves every level, with the core period taken from the
level.

Budgets
^^^^^^^

The port budgets are wire across the pipe, so they stay the same in time, and
the budgets inside the unit shrink by the 195 ps of the shorter period. Each
is counted from the mean clock arrival and given less the 30 ps setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - path
     - derivation
     - inside the unit
   * - tap or ``scan_in`` (mode func) to its register
     - 714 ps less the 455 ps input delay and 30 ps uncertainty
     - 229 ps
   * - register to ``trig_out`` or ``scan_out`` (mode func)
     - 714 ps less the 410 ps output delay and 30 ps uncertainty
     - 274 ps
   * - register to register, and the sequencer's level-advance loop
     - 714 ps less 30 ps uncertainty, for clock to output, logic and setup
     - 684 ps
   * - crossings and reset inputs
     - ``set_max_delay`` of one core period
     - 714 ps

The level-advance loop (the occurrence count, its compare with the level's
prescale, the level and the trigger) is one cycle and gets no register. It is
reported as a class of its own in every stage report, apart from the internal
register paths.

Each tap register stands beside its pin: the tap registers of a stage, with
the gates that hold them in reset, are placed in a strip 12 um high along the
south edge under the stage's column. Each scan chain starts and ends on the
register nearest its scan port, held in a box of 2.16 x 2.16 um beside the
port, or beside the SRAM in the way of it. Shift hold on a chain start takes
delay from the 229 ps that the functional window leaves, so it is built from
LVT buffers, whose delay grows about 2.0 times from the fast to the slow
corner against 2.2 times for RVT, and later setup repair leaves them alone. Hold
repair works on estimated wires, which left up to 41 ps of shift hold at FF on
a chain start once the layout with its spare cells was extracted. The route
stage then takes out the hold buffers nearest each chain start's register
again, while shift hold at FF keeps its 10 ps margin, and routes their nets
anew. The clock gates take the LVT of the
tree's buffers, so that gated and free branches scale alike between corners.

Threshold voltages
^^^^^^^^^^^^^^^^^^

At most 32% of the cells may be SLVT, as for every level. The grade is
synthesized from RVT and LVT at 0.714 ns and repaired with both, and uses no
SLVT.

Reset stretch
^^^^^^^^^^^^^

The core reset indication to the ring domain is stretched to 21 core cycles,
sized for 0.714 ns (Clocks, resets and modes, and Ring crossing, section
Resets). ``trg`` and ``trg_eco`` take the same RTL.

Power and grid
^^^^^^^^^^^^^^

The SRAMs are written every cycle, so their power follows the clock: 5 mW each
at 1.1 GHz gives 6.4 mW at 1.4 GHz, and the whole unit draws about 1.27 times
the power of ``trg``. With the grid of release 1.0, M9 straps every 10.8 um
for each net, the unit's own drop rose in proportion, from 0.99% to 1.31%,
above its 1% share. The M9 term of Straps carries the largest share, and the
chip's feed rows stay where they are, so the M9 straps stand at 5.4 um for
each net, twice as dense, at the same 1.6 um width. Each strap then carries
half the current, and the M9 terms halve. The M9 straps are the unit's supply
pins, and the chip's Pad straps cross all of them at the same rows. Every
level takes this grid, so ``trg`` and ``trg_eco`` keep a margin as well and the
three levels have the same supply pins. Sign-off's drop check of the grade
uses 6.4 mW per SRAM and supply points where the four feed rows cross every
M9 strap.

Spare cells
-----------

Once a level's base layers are made, a functional fix can change only metal:
the same cells in the same places, fill included, with new wires and vias on
M1 to M7. The pins, the outline and the supply grid on M8 and M9 stay as they
are. Every level therefore carries islands of spare cells in its base layers,
so that a functional change after its base layers are made can be a metal-only
ECO on them. A change that comes before then, such as the SRAM hold in reset
of release 1.4, goes into a new layout run of each level.

Spares are cells of the layout, not of the RTL. They are created after the
first global placement, before the chains are stitched and the trees are built.
Every input is tied low through a tie cell of the island's own (at most 20
inputs a tie), every gate output is left open, and the places are legalized and
locked. Gates and ties are held by dont_touch. No spare is of a kind that the
updated kit bans or of SLVT, so the libraries of every level hold them.
``trg_eco``'s kit ECO legalizes the whole block, so each level's island list is
written from its own final layout.

Spare flip-flops are scan flip-flops (``SDFHx2``) with D tied and scan enable
on ``scan_en``. They are stitched into the chains with the other registers and
count in the balance of chains 0 to 14, and the ring-tree spares sit on chain
15. Most registers that a fix would touch are behind a stage's two clock gates
(``entry_gate`` and ``pipeline_gate``), so each island holds one flip-flop on
each gated branch of every stage whose column it serves and one on the free
core tree, and the island beside the ring node holds two on the ring tree. All
of them are sinks of their tree when it is built.

Worked fixes
^^^^^^^^^^^^

The islands are sized from three fixes, not from a share of the cells.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - fix
     - cells
     - count
   * - a configuration register with synchronous reset behind a stage's gate, read back on the configuration read path
     - one flip-flop on the gated branch, two inverters (Q from QN, the write enable's complement), an AO22 hold mux, three AND2 (reset, write enable, read select), two NAND2 and a NOR2 for a 4-bit address match, and an AO21 into the read data
     - 11
   * - a 4-bit compare of two fields
     - four XNOR2, two NAND2 and a NOR2
     - 7
   * - a hold or select mux
     - an AO22 and an inverter
     - 2

An island holds the largest count of each kind over the three fixes, and two
of each kind at least. Two more inverters allow an inverter pair that delays or
repairs a path next to the register fix.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - kind
     - cell
     - per island
   * - inverter
     - ``INVx2`` (RVT)
     - 4
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - AND2
     - ``AND2x2``
     - 3
   * - OR2, XOR2
     - ``OR2x2``, ``XOR2x2``
     - 2 each
   * - XNOR2
     - ``XNOR2x2``
     - 4
   * - AO21, OA21, AO22
     - ``AO21x1``, ``OA21x2``, ``AO22x1``
     - 2 each
   * - buffer, beside the tap strips and the sequencer
     - ``BUFx4f`` (LVT)
     - 2
   * - flip-flop
     - ``SDFHx2``, one for each gated branch of the island's stages and one on the free tree
     - 3 or 5, and 2 ring-tree spares beside the ring node
   * - tie
     - ``TIELOx1``
     - one for every 20 inputs, 3 or 4

Island grid
^^^^^^^^^^^

The grid follows the floorplan. The south band between the tap strip and the
SRAM keep-outs holds two rows of one island per stage column, the first on the
upper edge of a 12 um strip kept for the tap registers and the second two
thirds of the way up the band. Each of the five channels beside and between the
SRAM pairs holds three islands spaced evenly over its height, and the channel
at the centre holds the sequencer, the access engine and, at its north end,
the ring node. The buffers stand in the first row and in the centre channel.
An island's cells are packed in rows 4.32 um wide, five or six rows high.

The grid gives 31 islands and 1,006 spare cells (2.1% of the placed
instances, 131 um2): 96 ties, 797 gates and 113 flip-flops, of which 31 are on
the free tree, five on each gated branch of each stage and two on the ring
tree. Every level has the same grid, since the floorplan and the keep-outs are
the same.

Cells in a stage column or channel lie within about 25 um of a spare of every
gate kind by Manhattan distance, more than the 20 um that the grid aims at,
because the tap strip under the first row holds no island. A register of a
stage lies mostly within 25 um of a spare flip-flop on its own branch, but the
placer puts a few registers of a stage outside its column (alignment lines of
stages 3 and 4 in the channels of stages 1 and 2 and of stages 5 and 6, some
entry registers of stage 1 in the channel of stage 0), and those stand up to
69 um from such a spare. The island report of each level gives the figures of
its own layout.

Metal-only ECO
^^^^^^^^^^^^^^

A metal-only ECO is a stage of its own on the routed database of its level,
apart from the kit-update ECO. It removes no fill, legalizes nothing and adds
no cell of any kind, ties, fill and decap included. A fix is synthesized from
the new RTL, and the changed registers' fan-in cones are mapped onto the
nearest free spares of the right kind. A spare flip-flop is taken only from
the clock branch of the register that it replaces, traced in the layout. A
cell that falls out keeps its input nets and has only its output cut, and a
register that falls out keeps its clock and scan links with its D moved to
the nearest island's tie, so every chain stays whole and no input floats.
The touched nets lose their wires and are routed again while every other net,
the clock nets included, is held as it is. The result is signed off with a
``[frozen]`` table whose start is the level's released layout and which keeps
the base layers, the pins, the pin order, the outline and the grid on M8 and
M9, with ``files.synth`` set to the new synthesized netlist. A spare that
takes the place of a register named in the crossing list is listed beside it.
The scan check and the shift simulation run on the ECO's netlist too.

A spare within reach still costs wire and gate delay. One spare inverter pair
on the worst path of each closure class, at the distance that the nearest
free spares give, cost the following in the flow's timer on extracted wires
of the release 1.3 layouts (runs/spare_trials.rst). The slack that a
metal-only fix may use is the class's worst setup slack at SS less that cost.

.. list-table:: Cost of one spare inverter pair and the setup slack left for a fix, ps
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - class
     - ``trg``
     - ``trg_eco``
     - ``trg_fast``
     - cost at FF
   * - tap
     - +154.7, pair 40.1, +114.6 left
     - +154.8, pair 33.1, +121.7 left
     - +37.0, pair 38.8, -1.8: new base
     - 15 to 18
   * - shelf
     - +139.6, pair 40.5, +99.1 left
     - +135.3, pair 31.7, +103.6 left
     - +7.8, pair 34.7, -26.9: new base
     - 14 to 20
   * - level-advance loop
     - +148.9, pair 56.5, +92.4 left
     - +135.7, pair 59.3, +76.4 left
     - +47.6, pair 27.7, +19.9 left
     - 13 to 30
   * - chain end
     - +127.7, pair 34.8, +92.9 left
     - +108.4, pair 34.4, +74.0 left
     - +55.1, pair 38.0, +17.1 left
     - 17 to 19

A pair costs 28 to 59 ps at SS. On ``trg`` and ``trg_eco`` every class keeps
more than 70 ps for the fix's own logic. On ``trg_fast`` a fix on the worst
tap paths or the worst shelf paths (the field selectors of stage 0) needs a
new base, and the level-advance loop and the chain ends keep less than 20 ps,
so a fix there must be a single gate. A metal-only change cannot resize a cell
or change its threshold voltage, so a path that misses after the fix is not
repaired by the ECO.

RTL freeze
----------

The RTL is frozen from commit c768cc7, and the outline with it. From there
the die of 200.016 x 127.440 um, at most 25,491 um2, is a target like the
others. A change to ``rtl/`` after the freeze needs a reason from a sign-off
or flow report, a review finding or a failing test, and its commit message
names that reason. Two changes have been made since. At 704d34d the core reset
indication is stretched to 21 core cycles for the speed grade (Design review,
section Speed grade, finding 13). At d61b15d every SRAM is held from the edge
on which the core domain enters reset, because a core reset while stages
captured wrote each capturing stage's buffer on two edges of the reset
(``+test=reset_capture``, runs/core_reset_sram.rst).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - target
     - limit
   * - setup and hold in every mode at the slow corner, hold also at the fast corner
     - no negative slack
   * - setup and hold uncertainty
     - 30 ps and 8 ps
   * - share of SLVT cells
     - at most 32%
   * - utilization at the floorplan, by the specification's definition
     - 56%
   * - static IR drop on each rail
     - at most 3%, of which 1% in the unit
   * - ``trig_out`` latency
     - at most 7 + d cycles
   * - throughput over the eight stages in the sustained workload (``+test=workload``)
     - at least 8.0 tap vectors per core cycle
   * - planned size
     - 50,000 placed instances
   * - die area from the RTL freeze
     - at most 25,491 um2 (200.016 x 127.440 um)
   * - banned cells after the kit-update ECO and in the speed grade
     - none
   * - core clock of the speed grade ``trg_fast``
     - 0.714 ns, in the outline, pins and SRAM placement of ``trg``
