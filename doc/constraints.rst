Timing constraints
==================

The unit is timed in two modes, ``func`` and ``shift``. Each mode has its own
constraint file, ``constraints/trg_func.sdc`` and ``constraints/trg_shift.sdc``.
Both create their clocks, set what is special to the mode, and read
``constraints/trg_common.sdc`` for what the modes share. Times are in ps and
capacitances in fF, the units of the ASAP7 standard-cell libraries. Every
step of the flow and sign-off read the same files. The core period is the
level's, given in ps by the environment variable ``CORE_PERIOD``: 909 for
``trg`` and ``trg_eco``, 714 for the speed grade ``trg_fast``. Each level's
sign-off configuration sets it in its modes, and make sets it for the flow.
The files stop with an error where it is missing.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 909 ps, 714 ps in ``trg_fast``
     - 10000 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 4000 ps
     - 10000 ps

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.
The two clocks are asynchronous in both modes. They are related by no clock
group, so that every path between them keeps a bound (see Crossings below).

In ``func``, ``scan_en`` is held at 0 by case analysis. In ``shift`` it is a
timed input with the scan budget, so that the enable net, the test enables of
the clock gates and the registers behind the gates are timed and repaired in
shift. No port is held at one value in both modes.

On-chip variation is modelled by derates of 0.95 (early) and 1.05 (late) on
the delays of every cell and net. The SRAM ``fakeram_256x128`` has a typical
timing view only, so its cell delays are derated by 0.90 and 1.10 instead.
Every slack that depends on an SRAM path is therefore an estimate.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, as the
specification asks. The delays are written with the arrival given by
``at_mean_arrival`` from the sign-off helper. Before the clock tree exists this
is the plain clock, and after it the clock with the register whose arrival is
nearest the mean as ``-reference_pin``. Every input is driven by
``BUFx2_ASAP7_75t_R``, and every output drives 10 fF. The Liberty timing views
are written with the Tcl variable ``::timing_view`` set to 1, which leaves the
two clock ports without a driving cell, so that no arc of a view includes the
driver's delay. The hand-off SDC views resolve the reference pin's arrival
into figures, one file a mode and corner, so that they read without the
sign-off helper (Integration, section Constraint views).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode
     - input max / min
     - output max / min
     - left inside
   * - ``tap_*``
     - ``core_clk``
     - both
     - 455 / 50
     -
     - 424
   * - ``trig_out``
     - ``core_clk``
     - both
     -
     - 410 / 0
     - 469
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - both
     - 1600 / 50
     - 1600 / 0
     - 2370
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - ``func``
     - 455 / 50
     - 410 / 0
     - 424, 469
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - ``func``
     - 455 / 50
     - 410 / 0
     - 3515, 3560
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - ``shift``
     - 4000 / 0
     - 4000 / 0
     - 5970
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - ``shift``
     - 4000 / 0
     - 4000 / 0
     - 5970

The last column is the time left inside the block in the setup check, the
period less the port delay and the setup uncertainty. For a tap this is
909 - 455 - 30 = 424 ps, from the mean clock arrival to the tap register's data
pin, including the input buffer, the route from the south edge and the
register's setup time. For ``trig_out`` it is 909 - 410 - 30 = 469 ps, which
holds the trigger register's clock-to-output delay, the route to the pin at the
south centre and the output buffer. At the speed grade's 714 ps these are
229 ps and 274 ps. The ring ports have 4000 - 1600 - 30 =
2370 ps each way. A port register whose clock arrives away from the mean gains
or loses that difference, and sign-off bounds how far the port registers may
lie from the mean.

On the hold side a tap's minimum input delay of 50 ps must cover the tap
register's hold time, the hold uncertainty of 8 ps and the lateness of its
clock against the mean. Outputs have a minimum output delay of 0, so the
clock-to-output delay alone meets hold at the pin.

Chains 0 to 14 hold the core registers and chain 15 the ring registers, so each
scan port is timed against the clock of its chain. ``scan_en`` is timed against
``core_clk`` in shift, since nearly all the registers and every clock gate it
reaches are in the core domain. Its paths to the ring registers are then timed
as ordinary one-cycle paths from ``core_clk`` to ``ring_clk``. This takes the
tester to drive both clocks in phase in shift, as the test program must. The
paths keep their hold check, so the flow repairs hold on them as on every
other shift path.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous. Each feeds only the first
stage of the two-flop synchronizer of its own domain. They have no input delay,
and a maximum delay of one core period (the specification's limit for
asynchronous inputs) bounds the path from the pin to that stage.

Crossings
---------

Every register path between the two clocks ends at a synchronizer or at a
register that takes a held word on a synchronized toggle. The ring-domain
registers ``request_toggle`` and ``ring_clear`` cross into the core domain,
and the core-domain registers ``response_toggle`` and ``core_not_ready`` cross
into the ring domain, each into a two-flop synchronizer. The request word
(``request_write``, ``request_address``, ``request_data``) and the result word
(``result_status``, ``result_data``) are qualified by those toggles, as the
Ring crossing document describes in its section Handshake.

Each such path is bounded by ``set_max_delay -ignore_clock_latency`` at one
core period and has its hold check removed. A word and its toggle leave their registers on
the same edge, or the word earlier. The toggle is caught by the first
synchronizer stage on some edge E of the receiving clock, and the word is taken
on edge E + 2 at the earliest. With every bit bounded at one core period, the
word has settled by edge E + 1 in the core domain, and long before E + 1 in the
ring domain, so it is never sampled while it changes. Clock latency is left out
because the two trees are unrelated, and a hold check has no meaning between
unrelated clocks.

The bounds start at the registers of each clock, not at the clock. A bound
from the clock would also cover ports timed against it, such as ``scan_en``
into the ring registers in shift, and replace their 4000 ps budget with
one core period.

Exceptions
----------

Each exception stands in the constraint files with its reason above it.

.. list-table::
   :header-rows: 1
   :widths: 42 10 48

   * - exception
     - mode
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - scan is idle in functional operation
   * - ``set_max_delay`` of one core period from ``core_rst_n`` and ``ring_rst_n``
     - both
     - asynchronous pins into their synchronizers
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency`` from the registers of
       each clock to the other clock
     - both
     - asynchronous crossings, bounded as described under Crossings
   * - ``set_false_path -hold`` on the same paths
     - both
     - no hold relation between asynchronous clocks

There is no multicycle path, no false path between registers of one clock and
no clock group.

Use in the flow
---------------

Synthesis and placement read ``constraints/trg_func.sdc`` before the clock tree
is built, when the port delays are given against the plain clock. After the
tree the flow sets ``::clock_tree_built`` to 1 and reads the file again, so
that the port delays move to the mean arrival of the built tree ahead of
timing repair. The shift mode file is read in the same way wherever the flow
times both modes.

Sign-off entries
----------------

The sign-off configuration of level ``trg`` names the two modes with their
files, lists the crossings above under ``[[crossing]]`` (the reset pins with
scheme ``reset``, the four toggles and reset indications with scheme
``synchroniser``, the two words with scheme ``qualified``), and lists scan
under ``[[inserted]]`` with ``scan_en`` held at 0 and the ports ``scan_in*``
and ``scan_out*`` added in the layout.

The early sign-off run (lock, sdc, constrained and exceptions in both modes, at
every corner) passes on the synthesized netlist and on the placed design with
its scan chains stitched. It judges neither slack nor the reference pins,
which only the whole run sees. The crossing entries are judged only by the
``crossings`` check of the whole run, on the routed netlist. It passed on all
three levels in the release runs of commits 3662e38 and a2ba69d (7 of 7
items on each).
