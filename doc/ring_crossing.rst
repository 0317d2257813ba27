Ring crossing
=============

The ring node ``trg_ring_node`` runs on ``ring_clk``. It holds one request
addressed to the unit and passes it to the access engine on ``core_clk``
through ``trg_ring_bridge``, which is the core-domain half of the node. Every
signal that crosses between the two clocks is a single bit from a register,
taken through a two-flop ``trg_sync``, or a held register bus whose only
reader is enabled by one of those synchronized bits. Register names below are
those of the RTL, relative to ``trg_ring_node``.

Ring stage
----------

Every word passes an input register (``input_valid``, ``input_start``,
``input_data``) and an output register (``ring_out_valid``, ``ring_out_start``,
``ring_out_data``), so it leaves exactly two ring cycles after it arrived. A
header in the input register is decoded together with the word on
``ring_in``. It counts as a frame only when that word is a data word, and the
same look at ``ring_in`` decides whether a held response may start, because
both cycles of the gap are then known.

Words that do not form a frame are dropped and their slots leave idle:

- a header that is not followed by a data word, whatever its opcode and hop
  count (a request with hop count 0 is neither taken nor answered);
- a data word that does not follow a header.

A dropped word does not count as an idle cycle when the node looks for a gap
for its response.

Handshake
---------

A request is passed to the core with a two-phase toggle and its result comes
back with a second toggle. The held request and the result stay in their
registers while the toggles cross.

.. list-table:: Synchronized bits
   :header-rows: 1
   :widths: 26 12 32 30

   * - source register
     - to
     - synchronizer
     - meaning
   * - ``request_toggle``
     - core
     - ``u_bridge.u_request_sync``
     - a new held request, on each change
   * - ``ring_clear``
     - core
     - ``u_bridge.u_ring_clear_sync``
     - the ring reset, stretched
   * - ``u_bridge.response_toggle``
     - ring
     - ``u_response_sync``
     - the result is in ``result_status`` and ``result_data``, on each change
   * - ``u_bridge.core_not_ready``
     - ring
     - ``u_not_ready_sync``
     - the core reset, stretched

.. list-table:: Held data
   :header-rows: 1
   :widths: 36 34 30

   * - held registers
     - loaded into
     - enabled by
   * - ``request_write``, ``request_address``, ``request_data``
     - ``u_bridge.access_write``, ``u_bridge.access_address``,
       ``u_bridge.access_wdata``
     - ``u_bridge.issue``, from ``u_request_sync``
   * - ``u_bridge.result_status``, ``u_bridge.result_data``
     - ``response_status``, ``response_data``
     - ``response_arrived``, from ``u_response_sync``

The synchronizers' reset input is tied low, so nothing but their clock and
the foreign bit reaches the first stage. The crossing paths are bounded at one
core period (0.909 ns) in the constraints.

The request registers are loaded at the latest on the ring edge that moves
``request_toggle``. The bridge loads them into its access registers on the
edge after the toggle has passed both stages, which is at least two core
periods (1.82 ns) after that ring edge, while the data arrive within one. They
do not change again until the response has left the ring, or until a ring
clear while no request is held. The result registers are loaded on the core
edge that moves ``response_toggle``, and the ring takes them at least two
ring cycles later. They change only when the next request completes, which
cannot start before the ring has taken the result, or under a ring clear,
while the ring side is ignoring the toggle.

The bridge issues one access at a time. A request toggle that moves while it
waits for ``access_done`` is issued after that access completes.

Latency
^^^^^^^

With an idle ring, the response header of every held request is on
``ring_out`` 8 or 9 ring cycles after the request header was on ``ring_in``.
This holds for refusals (``CAPTURING``, ``ARMED``, ``BAD_REQUEST`` for an
address) and snapshot reads alike, because the engine answers each after the
same fixed number of core cycles. The path is the input register and the data
word (two ring cycles), ``u_request_sync`` and the issue (three core cycles),
the engine, ``u_response_sync`` and the result capture (three ring cycles), and
the gap decision and output register (two ring cycles). A busy ring adds the
wait for a gap of two idle cycles.

Resets
------

The node clears its ring side on ``ring_reset`` and its core side on
``core_reset``. Each side also sees the other side's reset through its own
synchronizer, stretched so that it cannot be missed:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - indication
     - stretch
     - set
   * - ``u_bridge.core_not_ready``
     - 21 core cycles
     - from the core edge after ``core_reset`` rises until 21 core cycles
       after it falls, by ``u_bridge.stretch_count``
   * - ``ring_clear``
     - 8 ring cycles
     - from the ring edge after ``ring_reset`` rises until 8 ring cycles after
       it falls, by ``clear_count``

While ``u_bridge.core_not_ready`` or the synchronized ``ring_clear`` is high,
the bridge copies ``request_toggle`` into ``request_seen`` and issues nothing,
so a toggle that moves during either reset is never executed. While the ring
side sees ``core_not_ready``, or holds no issued request, it copies the
synchronized ``response_toggle`` into ``response_seen`` and takes no result.

Core reset alone
^^^^^^^^^^^^^^^^

The bridge drops its access state (``busy``, ``discard``, the access
registers), and the engine clears on the same reset. The ring goes on
forwarding and answers every request addressed to the unit with
``NOT_READY`` while it sees ``core_not_ready``. It sees it for a header on
``ring_in`` 3 or more ring cycles after ``core_rst_n`` is first sampled low on
core edge ``q0``: two core edges to ``core_not_ready``, 0.9 ns on the crossing
path, then up to one ring cycle, the two synchronizer stages and one ring edge
lost to metastability, less the ring cycle in which the header waits in the
input register (1.8 + 0.9 + 12 - 4 = 10.7 ns, about 2.7 ring cycles at
0.909 ns). A held request that has no result yet is answered with
``NOT_READY`` in the next gap. A result that reached the ring before
``core_not_ready`` is sent as it is, and a toggle change that arrives after it
is ignored.

``response_toggle`` and the result registers are cleared by the ring clear
only, never by the core reset. A toggle that moved back on a core reset could
reach the ring before ``core_not_ready`` does, and would look like a result.

The stretch is sized for the fastest core clock that the unit supports,
0.714 ns. After a one-cycle core reset ``core_not_ready`` is high for 21 core
cycles, 15.0 ns at 0.714 ns and 19.1 ns at 0.909 ns. A request toggle that the
bridge ignored because it moved during the indication must be answered by the
ring, so the indication must reach the ring's synchronizer while the ring holds
that request. 21 cycles cover a ring cycle, the two synchronizer stages and the
crossing bound at 0.714 ns (4 + 8 + 0.714 = 12.7 ns). The 16 cycles of release
1.0 gave 11.4 ns at 0.714 ns, short of that bound.

The bound is the safe one, not the least that works. The ring acts on the
indication at every ring edge while it holds the request, and the synchronizer
delays the indication without shortening it, so one ring cycle plus the
crossing window (4.7 ns) is enough for one clean sample. The reset stretch
bench (``tb/trg_reset_stretch_tb.sv``) places one- and two-cycle core resets
at every core edge around a request in flight, in eight phases of the two
clocks, and resolves the first stages of the three synchronizers to either
value inside the crossing window. The release 1.0 stretch passed it at
0.714 ns in both simulators, and copies with 6 and 2 cycles failed, which
agrees with that reasoning. The longer stretch keeps the margin that 1.0 had at
0.909 ns.

After ``core_rst_n`` is first sampled high on core edge ``c0``,
``core_reset`` falls one core cycle later and ``core_not_ready`` 21 core
cycles after that, 20.0 ns after ``c0`` at 0.909 ns. With 0.9 ns on the
crossing path and one ring edge lost to metastability, the first stage of
``u_not_ready_sync`` holds 0 from 24.9 ns after ``c0`` at the latest. A
request header on ``ring_in`` in a ring cycle that starts after that point is
never answered ``NOT_READY``. This is about 6 ring cycles against the
interface specification's 10 (section Resets), a margin of 15.1 ns. At
0.714 ns the point lies 20.4 ns after ``c0``.

Ring reset alone
^^^^^^^^^^^^^^^^

``ring_out_valid`` is low while ``ring_reset`` is high, and the input and
output registers, the decode flags and the held request are cleared, so a
partial frame and a held request with its response are dropped. The node
takes words again on the first ring edge after ``ring_reset`` falls. A request
taken while ``ring_clear`` is still high is held and issued once it falls.

``request_toggle`` is cleared one ring cycle after ``ring_clear`` rises, so the
bridge sees the clear before it sees the toggle move back. On the synchronized
clear the bridge clears ``response_toggle`` and the result registers, and if
an access is in progress sets ``discard``, so that its ``access_done`` is
accepted without a result. That access may still take effect, as the
interface specification allows. The eight cycles of ``ring_clear`` after the
reset cover the clear reaching the core and the cleared ``response_toggle``
reaching the ring before a new request can be issued.

Both resets
^^^^^^^^^^^

Each side applies both rules. A held request is answered at most once: with
its result if ``response_toggle`` reached the ring first, with ``NOT_READY``
if ``core_not_ready`` did, and not at all if the ring was reset. No request is
issued twice, because the bridge issues only on a change of
``request_toggle`` and the ring moves it once for each request.
