Reset stretch at the 0.714 ns core clock
========================================

The bridge tells the ring domain that the core is in reset by
``core_not_ready``, which ``stretch_count`` holds high for a number of core
cycles after ``core_reset`` falls. Release 1.0 (commit b2699e1, tag
``v1.0``, with the same bridge as the freeze at c768cc7) stretched it by 16
cycles. For the speed grade with a 0.714 ns core clock the RTL now uses
``STRETCH_CYCLES = 21``. The ring clock stays at 4 ns.

Bench
-----

``tb/trg_reset_stretch_tb.sv`` drives one unit with the shared clock module,
node checker and reference model. Each trial writes ``POST_TRIGGER`` with a
new value, sends one request for the unit (a read of ``POST_TRIGGER`` or a
write of ``LEVEL_PRESCALE`` of level 1) and holds ``core_rst_n`` low for one
or two core edges. The first low edge is placed at every core edge from 3
ring cycles before the ring edge that samples the request header to 10 ring
cycles after it, when the response has left. That is offsets -16 to 57 at
0.714 ns and -13 to 45 at 0.909 ns. The ring edges walk across the core
cycle by 0.430 ns a ring cycle at 0.714 ns and 0.364 ns at 0.909 ns, so the
bench sorts the ring edge that samples the header into 8 bins of its phase in
the core cycle and runs every offset and length once in every bin. This gives
1,184 resets at 0.714 ns and 944 at 0.909 ns, and one run takes 2 to 10 s.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - rule
   * - request in flight
     - Answered exactly once, ``OK`` with its result (the value written
       before the reset, or 0 if it ran after it) or ``NOT_READY`` with data
       0. ``NOT_READY`` must not leave before the pin is sampled low. The
       response header must be on ``ring_out`` at most 24 ring cycles after the
       request header, the shared checker's limit for a held request on an
       idle ring, or by the slot of the first request after the release if
       that is later.
   * - first request after the release
     - A read of ``POST_TRIGGER`` whose header is on ``ring_in`` in the first
       ring cycle that starts 10 ring cycles after ``core_rst_n`` is first
       sampled high (Interface, section Resets) must be answered ``OK`` with 0.
       If the request in flight is still held then, the read waits for its
       answer and counts as late.
   * - answers per trial
     - Three response headers on ``ring_out`` (the write, the request and the
       read after the release), counted 12 ring cycles after the last one.
   * - every word
     - The shared node checker with the reference model.

The shared node checker opens a request on its data word, so it did not
allow ``NOT_READY`` for a request whose header came before the reset pin was
sampled low and whose data word came after. The first run failed on such a
correct answer (``response to write 0x001c: status 2 data 0x00000000 is not
what the model allows``, offset 1). The bench now allows ``NOT_READY`` for
its own request and checks its time instead. The shared package is
unchanged.

Crossing model
--------------

Simulation of the RTL has no metastability, so a short pulse is always seen.
The bench adds it at three first stages, without changing the RTL:
``ring_node.u_not_ready_sync.first_stage`` (``core_not_ready`` into the
ring), ``ring_node.u_response_sync.first_stage`` (``response_toggle`` into
the ring) and ``ring_node.u_bridge.u_request_sync.first_stage``
(``request_toggle`` into the core). It records every change of the three
source registers. When the input changed less than the window before a
sampling edge, the flop may hold the old value or the new one. The bench
picks one and forces it into the flop at the next falling edge of the same
clock, then releases it, before the second stage samples it. The window is
the crossing bound of one core period unless the run sets another.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - model
     - choice inside the window
   * - ``worst``
     - ``core_not_ready`` reads 0, so its rise is seen one ring edge late and
       its fall at once. A toggle reads its old value.
   * - ``random``
     - old or new by a generator in the bench, seeded by ``+seed``, so both
       simulators draw the same choices
   * - ``none``
     - the RTL alone

``make sim-stretch`` runs both models at 0.714 ns and 0.909 ns on the current
RTL, in Verilator and in the simulator. ``make sim-stretch-1-0`` runs both at
0.714 ns on a copy of the current RTL in ``build/sim_stretch_1_0/release``
whose bridge is release 1.0's. ``SIM_STRETCH_1_0_CYCLES=N`` sets another
stretch in that copy, in a folder of its own, for the broken copies below.

Runs
----

All runs used seed 1 and 8 phase bins. Where both simulators ran, they
printed the same summary line. Times are wall clock on the shared machine.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 10 14 14 32

   * - stretch
     - period
     - model
     - resets
     - Verilator
     - the simulator
     - first failure
   * - 21
     - 0.714
     - worst
     - 1,184
     - pass, 2.6 s
     - pass, 8.8 s
     -
   * - 21
     - 0.714
     - random
     - 1,184
     - pass, 2.9 s
     - pass, 7.0 s
     -
   * - 21
     - 0.909
     - worst
     - 944
     - pass, 2.0 s
     - pass, 7.2 s
     -
   * - 21
     - 0.909
     - random
     - 944
     - pass, 2.2 s
     - pass, 5.8 s
     -
   * - 16 (1.0)
     - 0.714
     - worst
     - 1,184
     - pass, 3.2 s
     - pass, 9.8 s
     -
   * - 16 (1.0)
     - 0.714
     - random
     - 1,184
     - pass, 2.5 s
     - pass, 10.2 s
     -
   * - 16 (1.0)
     - 0.714
     - worst, window 7.3 ns
     - 1,184
     -
     - pass
     -
   * - 16 (1.0)
     - 0.714
     - worst, window 7.5 ns
     - 1,184
     -
     - fail, 3 requests unanswered
     - ``request for 0x0003 with its header in ring cycle 13644 was not
       answered within 24 ring cycles, one-cycle core reset at offset 10,
       core_not_ready high for 11.424 ns and seen by the ring for 0 ring
       cycles``
   * - 7
     - 0.714
     - worst, random
     - 1,184
     - pass
     - pass
     -
   * - 6
     - 0.714
     - worst
     - 1,184
     - fail
     - fail, 16 unanswered
     - ``request for 0x0003 with its header in ring cycle 6251 was not
       answered within 24 ring cycles, one-cycle core reset at offset 9,
       core_not_ready high for 4.284 ns and seen by the ring for 0 ring
       cycles``
   * - 6
     - 0.714
     - random
     - 1,184
     - fail
     - fail, 3 unanswered
     - the same at ring cycle 10070, offset 15
   * - 6
     - 0.714
     - none
     - 1,184
     -
     - pass
     -
   * - 2
     - 0.714
     - worst
     - 187, stopped at 20 errors
     - fail
     - fail
     - ``request for 0x0003 with its header in ring cycle 4950 was not
       answered within 24 ring cycles, one-cycle core reset at offset 11,
       core_not_ready high for 1.428 ns and seen by the ring for 0 ring
       cycles``
   * - 2
     - 0.714
     - random
     - 225, stopped at 20 errors
     - fail
     - fail
     - the same at ring cycle 7978, offset 11

Without the error limit, the 2-cycle copy left 120 of 1,184 requests
unanswered with the worst model and 100 with none. Verilator also ran the
current RTL with seeds 2 to 5 and the random model at both periods, all
passing. Every failure in the broken copies was a lost request. Every
request that was answered got ``OK`` or ``NOT_READY``, no request was
answered twice, and on the current RTL and release 1.0's bridge, with the
crossing bound as the window, every first request after a release was
answered ``OK`` with 0, at most 9 ring cycles after its header.

``core_not_ready`` was measured on the bridge's register, and what the ring
saw is the number of ring cycles in which the node's synchronized copy
(``core_in_reset``) was high.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 18 26 22

   * - stretch
     - period
     - reset
     - ``core_not_ready``
     - ring cycles seen, worst (random)
     - resets missed
   * - 21
     - 0.714
     - one cycle
     - 14.994 ns
     - 3 to 4 (3 to 4)
     - none
   * - 21
     - 0.714
     - two cycles
     - 15.708 ns
     - 3 to 4 (3 to 5)
     - none
   * - 21
     - 0.909
     - one cycle
     - 19.089 ns
     - 4 to 5 (4 to 5)
     - none
   * - 21
     - 0.909
     - two cycles
     - 19.998 ns
     - 4 to 5 (4 to 6)
     - none
   * - 16
     - 0.714
     - one cycle
     - 11.424 ns
     - 2 to 3 (2 to 4)
     - none
   * - 16
     - 0.714
     - two cycles
     - 12.138 ns
     - 2 to 3 (2 to 4)
     - none
   * - 7
     - 0.714
     - one cycle
     - 4.998 ns
     - 1 to 2 (1 to 2)
     - none
   * - 6
     - 0.714
     - one cycle
     - 4.284 ns
     - 0 to 1 (0 to 2)
     - 65 of 592 (18), none without the model
   * - 2
     - 0.714
     - one cycle
     - 1.428 ns
     - 0 to 1
     - 490 of 592, 386 without the model
   * - 2
     - 0.714
     - two cycles
     - 2.142 ns
     - 0 to 1
     - 384 of 592, 280 without the model

Release 1.0 at 0.714 ns
-----------------------

No run made the 16-cycle stretch fail at 0.714 ns with the crossing bound as
the window, and by the following reasoning none can. After a one-cycle reset
``core_not_ready`` rises one core cycle after ``core_rst_n`` is first sampled
high and falls ``STRETCH_CYCLES`` cycles later, so it is high for 16 cycles
(11.424 ns), and for 17 after a two-cycle reset. Release 1.0's Ring crossing,
section Resets, counted one cycle more for a one-cycle reset (17 cycles,
15.5 ns at 0.909 ns) than the bench measured. The section now gives the
measured count.

The ring acts on the indication at every ring edge while it holds the
request, issued or not, and the two synchronizer stages delay the indication
without shortening it. A request is lost only if no first-stage sample reads
1 while the request is held. Under the model a sample reads 1 for certain only
if ``core_not_ready`` rose at least the window before the edge and has not yet
fallen, so a one-cycle reset can be missed only if it lasts no more than a
ring cycle plus the window: 4 + 0.714 = 4.714 ns, which is 6 cycles or fewer
at 0.714 ns. The 16-cycle stretch has 6.7 ns to spare. The 12.7 ns of a ring
cycle, two synchronizer stages and the crossing bound is therefore enough,
but more than needed. The copies agree with this boundary. With 6 cycles
(4.284 ns) the bench failed with the window and passed without it, and with
7 cycles (4.998 ns) it passed. The release's bridge failed only once the
window exceeded 11.424 - 4 = 7.42 ns, at 7.5 ns and not at 7.3 ns.

At 0.909 ns the 21-cycle stretch still meets the 10 ring-cycle bound. Every
first request after a release was answered ``OK``.

Not checked
-----------

The model leaves out metastability in the reset synchronizers, so a
one-cycle pulse is always seen by the core, which Specification, section
Clocks, resets and modes, allows it to miss. It also leaves out the
synchronizer of ``ring_clear`` and every second stage. Each reset meets one
request on an idle ring, so passing frames, ``BUSY`` and ring resets are not
combined with it, apart from the ring reset that clears the node after a lost
request in the broken copies. The clocks are ideal, the ring clock starts at
the clock module's fixed phase, and only 8 phase bins were used. The bench
does not check that a result that reached the ring before ``core_not_ready``
is sent as it is, only that no ``NOT_READY`` leaves before the pin is sampled
low. Release 1.0's bridge was not run at 0.909 ns, the current RTL was not
run with the wider windows, and no netlist was run. The bench is in neither
``make sim-ci`` nor the sign-off bench runs.
