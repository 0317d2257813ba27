Ring of four units and the prescale wrap
========================================

Two bench runs were added for the cases that the single-unit bench left open
(Design review, faults 13, 21 and 24). Both were run on the RTL as it stands
and pass in Verilator and in the simulator, so neither changed the design.
Each was first seen to fail on copies of the RTL broken at the point that it
checks, made in the build folder.

Four units on one ring
----------------------

``tb/trg_ring_tb.sv`` joins four units as Integration, section Ring, does,
with one register on every link, and acts as the ring master. It keeps a
reference model (``tb/trg_model.sv``) of each unit and a checker on each node,
which holds every word on the node's ``ring_out`` to the word that arrived two
ring cycles earlier (Interface, section Node behaviour). The master pairs each
response with a unit by its hop count alone, and it must then match what that
unit's checker saw it send. Requests with hop counts of 4 or more and
responses for no unit fill the ring. They must come back with their hop
counts lowered by four, or raised by four and held at 15. The taps stay idle, and ``trig_out`` of every unit is
checked against its model. ``make sim-ring`` runs the three runs in both
simulators.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - drives and checks
   * - ``same_address``
     - Three registers are written with a different value in each unit, by
       four writes in one burst. They are then read from all four units in
       bursts, in both unit orders, with frames for no unit between and
       behind the reads. Every answer must carry its own unit's value and the
       hop count 3 - k of unit k. In 3 of the 18 bursts the responses
       overtook one another (sent to units 3, 2, 1 and 0, answered by 3, 2,
       0 and 1).
   * - ``core_resets``
     - Each unit in turn is held in core reset while frames pass. A read of
       one address goes to a unit that holds it and right behind it to the
       unit in reset, and the ``NOT_READY`` must reach the master ahead of the
       held response. The pairs (in reset, holding) are (2, 0), (0, 3),
       (1, 2) and (3, 1). The pin then rises so that requests reach the node
       in the first ring cycle after the core domain leaves reset and in the
       last ring cycle within 16 core cycles of it, both answered
       ``NOT_READY``, and 10 ring cycles after the pin is first sampled high,
       answered ``OK`` with the register cleared.
   * - ``ring_resets``
     - A ring reset of three ring cycles falls on each unit at five points
       of a train of back-to-back frames that the unit forwards. At one point
       it cuts a ``CONTROL`` write of 0 for the next unit after its header,
       which is the case of fault 13, and at two others it cuts the frames
       before and after that one. The next unit, or the master behind the
       last unit, must drop every cut header, and the next unit must stay
       armed unless the write reached it whole. A read for the unit in the
       first transfer after its reset (sampled on the second ring edge after
       the pin is first sampled high) must be answered ``OK``, and a read for
       the next unit right behind it too.

The short stretch in the table of broken copies passed the first version of
``core_resets``, which probed only the first ring cycle after the reset,
because the synchronizers alone keep ``NOT_READY`` for that cycle. The probe
in the last ring cycle within 16 core cycles was added for it.

Prescale wrap
-------------

``+test=prescale_wrap`` of ``tb/trg_tb.sv`` sets level 0 to match the valid
bit of stage 6 (delay 17) with a prescale of 0, and level 1 to the same match
with a prescale of 3, and drives valid taps in counted bursts. After
2^20 - 1 matches ``OCCURRENCE`` must read 0xFFFFF at level 0. One more match
must move the level to 1 with ``OCCURRENCE`` at 0, two more must read 2, and
the third must raise ``trig_out`` on the edge that Interface, section
Sequencer and latency, gives. The run takes 2^20 core cycles, so it runs on
the RTL only (``make sim-long``) and is not among the sign-off bench runs,
which sign-off also runs on the netlists.

Run times
---------

The runs were made at commit 1e21b5a. At ff6ef1f both benches took their
node checker from one shared package. Every run then printed the same counts,
the broken copies of the hop count and the lone header failed with the same
messages, sign-off's bench check passed 15 of 15, and CI on a clean checkout of
7cce01e ran both benches in the simulator (``make sim-ci``), all passing.

Times are wall clock from one ``make sim`` on the shared machine, seed 1. The
simulator compiles and runs in one command, and its times include the
compile. Verilator builds the ring bench in about 25 s and ``tb/trg_tb.sv`` in
about 6 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - the simulator
   * - ``same_address``
     - 0.1 s
     - 0.4 s
   * - ``core_resets``
     - 0.2 s
     - 0.6 s
   * - ``ring_resets``
     - 1.9 s
     - 3.9 s
   * - ``prescale_wrap``
     - 10.5 s
     - 20.2 s

The eleven earlier runs of ``tb/trg_tb.sv`` still pass, in 9.3 s together in
Verilator and 23.3 s in the simulator.

Broken copies
-------------

Each copy replaced one RTL file. The copies of the ring node and the
crossing went through all three ring runs, and the runs not named in the
table passed on them. The first messages of each failing run are quoted.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - broken copy
     - runs that failed
     - messages
   * - the node takes a header as a frame without looking at the next word
     - ``ring_resets``
     - ``unit 1: header 20a01caa without its data word left the node as 1
       20901caa``, then ``unit 1 armed after the ring reset of unit 0 is 0x0,
       expected 0x1`` (also in Verilator)
   * - the node forwards responses with their hop counts unchanged
     - all three
     - ``unit 1: passing header changed: 1 1 90000001, expected 90100001``,
       and at the master ``response 90000001 03000000 with hop count 0 is
       none that unit 3 sent``
   * - the node's input stage stays in reset for one ring cycle after the
       ring reset ends
     - ``ring_resets``
     - ``unit 0: response to 0x0002 not placed in a gap of two idle
       cycles``, then ``no response from unit 0 to the request for 0x0002``
   * - the node holds a request while the core is in reset instead of
       answering ``NOT_READY``
     - ``core_resets``
     - ``unit 2: request taken while the core is in reset, NOT_READY
       expected``, then ``NOT_READY of unit 2 came after the held response of
       unit 0``
   * - the core reset indication is stretched by 2 core cycles instead of 16
     - ``core_resets``
     - ``unit 2: request taken while the core is in reset, NOT_READY
       expected``, then ``status from unit 2 is 0x0, expected 0x2``
   * - the sequencer's count for a prescale of 0 ends one match early
     - ``prescale_wrap``
     - ``response to read 0x0004: status 0 data 0x00000000 is not what the
       model allows``, then ``OCCURRENCE after 2^20 - 1 matches is 0x0,
       expected 0xfffff`` (also in Verilator)

The last copy passes ``+test=prescale``, which checks only that a prescale of
0 and of 2^20 - 1 gives no early trigger.

Not checked
-----------

The ring bench leaves the taps idle, so capture, triggers and snapshot reads
across several units are not exercised there. A response cut while its own
unit sends it is not aimed at, and a unit's ring reset never falls while that
unit holds a request. Neither bench run has been made on a netlist. Every
run used seed 1.
