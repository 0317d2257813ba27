Verification scripts
====================

Two gate-level checks are not made by the sign-off command and are run by the
project's own scripts: a scan shift simulation through every chain, and a
four-state simulation in which no control output of ``trg`` may be unknown
after reset. Each has a make target, and a second target that runs it on a
damaged input and passes only if the check fails there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it runs
   * - ``scan-sim``
     - traces the chains in the netlist and shifts known patterns through all
       16 of them
   * - ``scan-sim-broken``
     - the same on a copy of the netlist with one chain cut, which must fail on
       that chain alone
   * - ``reset-sim``
     - the four-state reset run on the RTL (``reset-sim-rtl``) and on the
       netlist (``reset-sim-netlist``)
   * - ``reset-sim-broken``
     - both reset runs with ``core_rst_n`` held high, which must fail with
       ``trig_out`` unknown

The netlist is given by the make variable ``GATE_NETLIST``. By default it is
written from the placed database of the flow, and any later netlist can be
given instead. ``make signoff`` runs ``scan-sim``
and ``reset-sim`` on the routed netlist. The cells are simulated with the
kit's Verilog models and the SRAM with the testbench's model of
``fakeram_256x128``. The kit has models of its RVT cells only, so the LVT
cells, which have the same functions, use a copy of those models under their
own names, made in the build folder. Cell delays and timing checks are off.

Scan shift
----------

The chains are traced in the netlist from each ``scan_out`` back to its
``scan_in`` through scan flip-flops (in at ``SI``, out at ``QN``), buffers and
inverters. This gives each chain's length and whether its output is inverted,
which it is when the chain holds an odd number of flip-flops and inverters,
because the ``SDFH`` cells have only a ``QN`` output. The trace fails on a
chain that is open or passes any other cell, and on a register that is on no
chain or on more than one, since the design has full scan.

The testbench holds ``scan_en`` at 1, runs ``core_clk`` and ``ring_clk`` in
phase at the shift period of 10 ns, and shifts into all 16 chains at once.
With ``L`` the length of the longest chain, each chain gets ``2L`` alternating
bits, then ``2L + 1`` bits that are all zero but for a single one in the
middle (a walking one), then ``L`` pseudo-random bits of its own. Every bit that comes out is compared with the
bit that went in one chain length earlier, inverted where the chain inverts.
The single one also measures each chain's length and inversion in the
simulation, and both must equal the trace.

The check shows that every chain is connected from its input to its output,
that ``scan_en`` reaches every scan flip-flop and the test enable of every
clock gate (a gated register that does not shift breaks its chain), and that
both clocks reach every register in shift. It does not check timing in shift,
which is left to sign-off's timing in mode ``shift``, nor capture with
``scan_en`` at 0, test patterns or fault coverage. It does not compare the
order of the registers on a chain with the flow's stitching, nor check that a
chain stays in one clock domain or does not end on a synchronizer's first
stage. The SRAMs are not on the chains and are not checked.

``scan-sim-broken`` cuts the scan input of the middle flip-flop of chain 7
(``GATE_BROKEN_CHAIN``) in a copy of the netlist, with the script in
``tests/cases/``, and runs the testbench with the lengths traced in the intact
netlist. The run must fail on chain 7 alone. On the placed netlist it fails
with every bit of that chain unknown at the output:

.. code-block:: text

   chain  7: length 606 inverted 0, measured length -1 inverted x, 3036 bits checked, 3036 wrong
   scan shift FAIL: 1 of 16 chains

Four-state reset
----------------

The simulator runs in four states, so every register and the SRAM contents
start unknown. The taps are unknown while the unit is not being given traffic,
and the ring inputs carry unknown ``ring_in_start`` and ``ring_in_data`` in
idle cycles. Both resets are held low for 48 ns (12 ring cycles), and the ring
reset ends three ring cycles after the core reset. From the fourth edge of its
own clock after its reset pin went low, each domain's outputs are checked
between edges:

- ``trig_out`` is never X or Z, and it is low while the core reset lasts.
- ``ring_out_valid`` and ``ring_out_start`` are never X or Z, and
  ``ring_out_valid`` is low while the ring reset lasts.
- ``ring_out_data`` is never X or Z while ``ring_out_valid`` is 1.

After the resets the testbench reads ``STATUS`` for the number of comparators,
sets level 0 to match the valid bit of stage 0 with a prescale of 1, sets the
alignment delay of stage 0 to 31 and arms the unit with random taps running.
It then forwards a request addressed to the next node, applies a core reset
alone in mid-traffic with a request that must be answered ``NOT_READY``,
configures and arms the unit again, and applies a ring reset alone while a
frame passes, after which a read must be answered ``OK``. The run passes when
no check fails and ``trig_out`` has been high exactly twice, once after each
arming. Because the longest delay is used, the whole alignment line and the
sequencer's blind window after arming lie on the path from the taps to
``trig_out``, which is the case of the stale hits after re-arm (Design review,
finding 1).

The check shows that the resets clear every register that reaches a control
output, in the RTL and in the netlist, where the synthesized reset logic and
the clock gates are simulated with their own cells. Registers that are left
unknown but do not reach these outputs are not found, and no snapshot is read,
since SRAM contents are unknown until written. The taps are random with a
fixed seed. Short resets, resets at other phases of the two clocks and accesses
right after a reset are left to the functional testbench.

``reset-sim-broken`` holds ``core_rst_n`` high from the start, so the core
registers are never reset. Both runs must fail with ``trig_out`` unknown; on
the RTL and on the placed netlist the first failure is at 48.177 ns, the first
time that the output is checked.

Results
-------

On the placed netlist with three comparators per stage (9,267 registers):

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - length
     - output inverted
     - scan shift
   * - 0 to 5
     - core
     - 607
     - yes
     - pass
   * - 6 to 14
     - core
     - 606
     - no
     - pass
   * - 15
     - ring
     - 171
     - yes
     - pass

The four-state reset run passes on the RTL and on the placed netlist, with
``trig_out`` high at 520.857 ns and 1017.171 ns in both. Each run takes a few
seconds: about 4 s for ``scan-sim`` and 2 s for ``reset-sim`` once the
netlist is written.

Testbench runs on the RTL only
------------------------------

The sign-off command runs the twelve runs of the self-checking testbench
(``tb/trg_tb.sv``, the plusargs in ``design.json``) on the RTL and on the
netlists. Three more benches, and two sets of runs of the testbench, are run
by the project on the RTL alone, in Verilator and in the simulator, because
they are too long for gate level, need more than one unit, force registers of
the RTL by name, or sweep core periods and faulted copies of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it runs
   * - ``sim-ring``
     - ``tb/trg_ring_tb.sv``, four units on one ring with the testbench as
       ring master, runs ``same_address``, ``core_resets`` and
       ``ring_resets``
   * - ``sim-long``
     - ``+test=prescale_wrap`` of ``tb/trg_tb.sv``, 2^20 matches through a
       prescale of 0, about 2^20 core cycles
   * - ``sim-stretch``
     - ``tb/trg_reset_stretch_tb.sv``, one- and two-cycle core resets at
       every core edge around a request in flight, at 0.714 ns and 0.909 ns,
       with the first stages of the crossing's synchronizers resolved either
       way (runs/bench_reset_stretch.rst); ``sim-stretch-1-0`` runs it at
       0.714 ns on a copy with the stretch of release 1.0
   * - ``sim-sweep``
     - ``+test=resets`` of ``tb/trg_tb.sv`` at core periods 0.714, 0.75,
       0.78, 0.81, 0.83, 0.86, 0.889 and 0.909 ns with seeds 1 to 3; another
       case with ``SIM_SWEEP_TEST``
   * - ``sim-node-faults``
     - ``+test=resets`` at 0.714 and 0.909 ns on copies of the RTL with a
       fault planted in the ring node around a ring reset
       (``tests/cases/faulty_node.py``): each must fail with the node
       checker's message for its fault, and the target fails on a copy that
       passes (``SIM_NODE_FAULTS=none``) or fails otherwise

Both benches take their ring master's node checker, request matching and
clocks from ``tb/trg_bench_pkg.sv`` and ``tb/trg_bench_clocks.sv``, so the
single unit and each unit on the ring are checked by the same code against
the reference model.

The node checker judges a ring reset by the node's two-stage output: in the
first two ring cycles after ``ring_rst_n`` is sampled low the two words
already in the output stages leave and are judged by the usual rules, idle or
not, so a response header in the second is checked against the held request
and its data word, cut in the third cycle, is recorded as a cut header. From
the third cycle ``ring_out_valid`` must stay low and every record of the node
is dropped (Design review, finding 17; runs/node_checker.rst).

``make sim`` runs the twelve runs and the first two of these in both
simulators, and ``make ci`` runs those two, ``sim-sweep`` and
``sim-node-faults`` in the simulator. The speed grade's
sign-off runs the twelve runs with ``+period_ns=0.714`` (``design_fast.json``).
Each was seen to fail on copies of the RTL broken at the point that it checks
(runs/bench_ring_prescale.rst), and ``+test=reset_capture`` on the RTL before
the SRAM hold in reset (runs/core_reset_sram.rst).
