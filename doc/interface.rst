Interface
=========

This is what the unit ``trg`` shows at its ports and through its registers.
Every number that a test needs is given here once. Cycle and edge numbers are
those of the core clock unless the ring clock is named. ``C`` stands for the
parameter ``COMPARATORS`` (3 to 6), and ``W = 8 * (C + 2)`` for the width of
the aligned hit vector.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core-domain reset, active low, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring-domain reset, active low, synchronized inside
   * - ``tap_window``
     - in
     - 2048
     - header-vector window, stage ``s`` on bits ``[256s+255:256s]``
   * - ``tap_hit_addr``
     - in
     - 128
     - table-hit address, stage ``s`` on bits ``[16s+15:16s]``
   * - ``tap_action``
     - in
     - 96
     - action index, stage ``s`` on bits ``[12s+11:12s]``
   * - ``tap_hit``
     - in
     - 8
     - table hit, bit ``s`` for stage ``s``
   * - ``tap_valid``
     - in
     - 8
     - tap valid, bit ``s`` for stage ``s``
   * - ``trig_out``
     - out
     - 1
     - trigger pulse to the mirror hook, one core cycle wide
   * - ``ring_in_valid``
     - in
     - 1
     - ring word valid
   * - ``ring_in_start``
     - in
     - 1
     - ring word is a frame header
   * - ``ring_in_data``
     - in
     - 32
     - ring word
   * - ``ring_out_valid``, ``ring_out_start``, ``ring_out_data``
     - out
     - 1, 1, 32
     - the same, towards the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

All taps and ``core_rst_n`` are sampled on the rising edge of ``core_clk``.
The ring ports and ``ring_rst_n`` are sampled and driven on the rising edge of
``ring_clk``. Every functional output is driven straight from a register. The
scan ports are present in the RTL with ``scan_out`` at 0 and ``scan_in``
unread. The chains are inserted in the layout (Specification, section Scan),
and each ``scan_out`` is then driven by the last register of its chain.

Taps and trigger-out
--------------------

Each stage ``s`` presents one tap in every core cycle: 256 window bits, a
16-bit hit address, a 12-bit action index, ``tap_hit[s]`` and
``tap_valid[s]``. There is no back-pressure, and every tap is taken while the
unit is armed. While the unit is disarmed the taps are ignored.

Window word ``w`` (0 to 7) of stage ``s`` is ``tap_window[256s+32w+31:256s+32w]``.
Window byte ``b`` (0 to 31) is ``tap_window[256s+8b+7:256s+8b]``.

Comparators
^^^^^^^^^^^

Stage ``s`` has ``C`` ternary comparators. Comparator ``k`` takes the 32-bit
field that starts at byte ``offset`` of the window: field bit ``j`` is window
bit ``(8 * offset + j) mod 256``. Offsets 0 to 28 lie inside the window, and
29 to 31 wrap round to its start. The comparator hits when the tap is valid and
every field bit whose mask bit is 1 equals its value bit::

    hit[k] = tap_valid[s] & (((field ^ value) & mask) == 0)

A mask of zero therefore hits on every valid tap.

Aligned hit vector
^^^^^^^^^^^^^^^^^^

Each stage contributes ``C + 2`` bits, delayed by its alignment delay ``d``
(0 to 31). Stage ``s`` holds bits ``[(C+2)s + C+1 : (C+2)s]`` of the aligned
vector:

.. list-table::
   :header-rows: 1

   * - bit in the stage's group
     - meaning
   * - 0 to C-1
     - comparator hits ``hit[k]``
   * - C
     - table hit, ``tap_hit[s] & tap_valid[s]``
   * - C+1
     - ``tap_valid[s]``

The bits of a tap sampled on edge ``t`` at stage ``s`` reach the aligned
vector on edge ``t + 3 + d_s``. Stages whose delays differ by the difference of
their arrival times therefore line up the bits of one packet.

Sequencer and latency
^^^^^^^^^^^^^^^^^^^^^

Levels 0 to ``L`` are in use, where ``L`` is ``SEQUENCE.last_level``. Level
``l`` matches when every bit of the aligned vector whose mask bit is 1 equals
its value bit. The sequencer starts at level 0 with a count of zero. On each
match of the current level the count rises by one, and on the ``N``-th match
the sequencer advances to the next level with a count of zero, where ``N`` is
the level's ``PRESCALE`` (0 stands for 2^20). After the last level advances,
the level stays at ``L`` and ``OCCURRENCE`` reads 0. A match counts only for the level
that is current in its cycle. When level ``L`` advances, ``trig_out`` is high
for exactly one core cycle, ``STATUS.triggered`` is set, and the sequencer
holds, ignoring all matches, until the unit is armed again.

Latency is counted in core cycles from the cycle in which a tap is on the pins
(the cycle that ends at edge ``t``) to the cycle in which ``trig_out`` is high.
If the tap that completes the last level's count is sampled on edge ``t`` at
the stage with the largest delay among the stages whose bits decide the match,
``trig_out`` is high in the cycle that begins at edge ``t + 5 + d``, where ``d``
is that stage's delay. The latency is ``6 + d`` cycles, against the
specification's limit of ``7 + d``. In general the aligned vector on edge ``a``
gives ``trig_out`` high in the cycle that begins at edge ``a + 2``.

Arming
^^^^^^

A write of 1 to ``CONTROL.arm`` arms the unit, also when it is armed already
(re-arm). It takes effect on one core edge ``E`` before the write's response
leaves the unit. Arming clears the sequencer (level 0, count 0, triggered 0),
sets every stage capturing with an empty buffer (write pointer and entry count
0), and opens the stages' clock gates. It also clears every stage's freeze
count and frozen state, so a re-arm while stages still count towards their
freeze abandons the snapshot of the earlier trigger, and every stage captures
afresh. A stage that is capturing still writes the entry due on edge ``E``, at
its old write pointer.

The pipeline registers keep old values while the unit is disarmed, so fresh
data reach each point of the pipeline only some cycles after ``E``:

- The first tap taken is the one sampled on edge ``E + 1``.
- The sequencer does not act on edges ``E + 1`` to ``E + 36``, and acts
  first on edge ``E + 37``, on the level matches of the aligned vector of edge
  ``E + 35``. A tap sampled on edge ``t`` at a stage of delay ``d`` can therefore count
  only if ``t >= E + 32 - d``. With ``d = 31`` this is the first tap taken.
- Capture writes nothing on edges ``E + 1`` and ``E + 2``. The first entry
  written is the tap sampled on edge ``E + 1``, and it carries the start flag.

Arming wins over a trigger from the previous arming. A trigger that the
sequencer raises on edge ``E - 1`` or ``E`` drives ``trig_out`` as usual, but
``STATUS.triggered`` reads 0 after ``E``, and the stages start capturing with
no freeze pending.

A write of 0 to ``CONTROL.arm`` disarms the unit on edge ``E``. Capture in
every stage stops after the write on edge ``E``, the sequencer stops, and the
stages' gates close. The buffers keep their entries and can be read. A
disarm keeps ``STATUS.triggered``, the level, ``OCCURRENCE`` and each stage's
entry count as they were.

Capture and freeze
^^^^^^^^^^^^^^^^^^

While a stage is capturing it writes one 128-bit entry on every core edge
into its 256-entry circular buffer, whether the tap is valid or not. The entry
of a tap sampled on edge ``t`` is written on edge ``t + 2``.

.. list-table::
   :header-rows: 1

   * - entry bits
     - contents
   * - ``[31:0]``
     - window word ``STAGE_CONFIG.word0``
   * - ``[63:32]``
     - window word ``STAGE_CONFIG.word1``
   * - ``[95:64]``
     - window word ``STAGE_CONFIG.word2``
   * - ``[111:96]``
     - hit address
   * - ``[123:112]``
     - action index
   * - ``[124]``
     - valid
   * - ``[125]``
     - table hit (not qualified by valid)
   * - ``[126]``
     - trigger: ``trig_out`` was high in the cycle in which the entry was written
   * - ``[127]``
     - start: the first entry after arming

The stages take the trigger from a copy of the trigger register, loaded on the
same edge, so they see it in the cycle in which ``trig_out`` is high. Stage ``s`` then writes ``POST_TRIGGER.count + STAGE_CONFIG.offset``
more entries and freezes. A frozen stage writes nothing until it is armed
again. A stage that is still counting towards its freeze when the unit is
disarmed stops at the disarm and does not report frozen. This holds also
when its last entry before the freeze is the write on edge ``E``. A stage that
froze earlier goes on reporting frozen after a disarm. In the frozen buffer, with depth 0 for the newest entry:

- the entry with the trigger flag lies at depth ``count + offset_s``;
- the entry of the tap of stage ``s`` that took part in the trigger (sampled on
  edge ``a - 3 - d_s``, where ``a`` is the edge of the aligned vector that
  matched) lies at depth ``count + offset_s + d_s + 4``.

With ``offset_s = 31 - d_s`` that packet lies at depth ``count + 35`` in every
stage, and a count of up to 220 keeps it in every buffer.

Snapshot readout
^^^^^^^^^^^^^^^^

Entries are read by depth, one 32-bit word per ring read, at address
``0x8000 + 0x400 * s + 4 * depth + word`` (word 0 holds bits ``[31:0]``).
``STAGE_STATUS.entries`` gives how many entries were written since arming, up
to 256. A depth at or beyond that count holds an entry from before arming.
Depth ``d`` reads place (write pointer - 1 - ``d``) mod 256, and the write
pointer restarts at 0 on arming and on a core reset. A read of a stage that is
capturing is answered with status ``CAPTURING`` and data 0, without an SRAM
read, so capture never loses a cycle.

Ring
----

The ring carries two-word frames in ring-clock cycles. A word is valid when
``ring_*_valid`` is 1. The header word has ``ring_*_start`` at 1 and is
followed in the next cycle by the data word with ``ring_*_start`` at 0. A
cycle with valid at 0 is idle.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - ``[31:28]``
     - opcode: ``0x1`` read, ``0x2`` write; bit 31 marks a response (``0x9``, ``0xA``)
   * - ``[27:24]``
     - status of a response, 0 in a request
   * - ``[23:20]``
     - hop count
   * - ``[19:16]``
     - 0
   * - ``[15:0]``
     - register address

The data word holds the write data of a write request and the read data of a
read response whose status is ``OK``. It is 0 in every other frame that the
unit makes. The data word of a read request is ignored, and so are the other
bits of an idle cycle.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - done
   * - 1
     - ``BUSY``
     - the node already holds a request
   * - 2
     - ``NOT_READY``
     - the core domain is in reset
   * - 3
     - ``ARMED``
     - a configuration write was refused because the unit is armed
   * - 4
     - ``CAPTURING``
     - a snapshot read of a stage that is still capturing
   * - 5
     - ``BAD_REQUEST``
     - unknown opcode, an address that is not mapped, or a write to a read-only register

Node behaviour
^^^^^^^^^^^^^^

Every word is on ``ring_out`` exactly two ring cycles after it was on
``ring_in``, unless the node takes it or replaces it as below. The node never
stalls or drops a passing frame.

- A response is forwarded with its hop count raised by one, and held at 15
  once it gets there. Its other bits are unchanged.
- A request with a hop count other than 0 is forwarded with the hop count
  decremented by one.
- A request with a hop count of 0 is taken. Its two cycles leave ``ring_out``
  idle, unless the node answers it at once, in which case its response takes
  those same two cycles.

A header that is not followed by a data word in the next cycle, and a data
word that follows no header, are not frames. The node drops them, and
``ring_out`` is idle in their cycles. This is what a node sees of a frame that
a ring reset of the unit upstream cut after its header.

The node answers at once, in this order of precedence: ``NOT_READY`` while the
core domain is in reset, ``BUSY`` while it holds an earlier request, and
``BAD_REQUEST`` for an opcode other than read or write. Otherwise it holds the
request, passes it to the core domain, and sends the response when the result
has come back. A response header holds the request's opcode with bit 31 set,
the status, a hop count of 0 and the request's address. At the ring master
the hop count of a response is therefore the number of units that it passed on
the way, which tells the units apart. Responses from different units can
arrive in any order, since a unit in reset answers at once while another waits
for its core domain and for a gap.

A held request's response goes into the first two consecutive idle cycles on
``ring_in`` after its result is back: its header leaves in the first of them
and its data word in the second. The node sees both cycles of a gap before it
commits the first, so a gap of one idle cycle is never used. The node holds one
request at a time and is free again once that response has left. A request
whose header directly follows that gap is taken.

Registers
---------

Addresses are 32-bit word addresses. Writes to any register but ``CONTROL``
are refused with ``ARMED`` while the unit is armed. Reads are allowed at any
time. Bits not named read 0 and are ignored on write. Every field is 0 after
a core reset, but ``STATUS.C``, which is a constant.

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 48

   * - address
     - register
     - access
     - fields
   * - ``0x0000``
     - ``CONTROL``
     - RW
     - ``[0]`` arm
   * - ``0x0001``
     - ``STATUS``
     - RO
     - ``[0]`` armed, ``[1]`` triggered, ``[3:2]`` current level, ``[15:8]`` frozen stages, ``[23:16]`` capturing stages, ``[27:24]`` ``C``
   * - ``0x0002``
     - ``SEQUENCE``
     - RW
     - ``[1:0]`` last_level
   * - ``0x0003``
     - ``POST_TRIGGER``
     - RW
     - ``[7:0]`` count
   * - ``0x0004``
     - ``OCCURRENCE``
     - RO
     - ``[19:0]`` matches of the current level so far
   * - ``0x0010 + 8l``
     - ``LEVEL_VALUE_LOW`` (level ``l``, 0 to 3)
     - RW
     - aligned-vector value bits ``[31:0]``
   * - ``0x0011 + 8l``
     - ``LEVEL_VALUE_HIGH``
     - RW
     - value bits ``[W-1:32]`` in ``[W-33:0]``
   * - ``0x0012 + 8l``
     - ``LEVEL_MASK_LOW``
     - RW
     - mask bits ``[31:0]``
   * - ``0x0013 + 8l``
     - ``LEVEL_MASK_HIGH``
     - RW
     - mask bits ``[W-1:32]`` in ``[W-33:0]``
   * - ``0x0014 + 8l``
     - ``LEVEL_PRESCALE``
     - RW
     - ``[19:0]`` N, the every-Nth prescale (0 stands for 2^20)
   * - ``0x0100 + 0x20s``
     - ``STAGE_CONFIG`` (stage ``s``)
     - RW
     - ``[4:0]`` delay, ``[12:8]`` offset, ``[18:16]`` word0, ``[22:20]`` word1, ``[26:24]`` word2
   * - ``0x0101 + 0x20s``
     - ``STAGE_STATUS``
     - RO
     - ``[8:0]`` entries (0 to 256), ``[16]`` capturing, ``[17]`` frozen
   * - ``0x0108 + 0x20s + 4k``
     - ``COMPARE_OFFSET`` (comparator ``k < C``)
     - RW
     - ``[4:0]`` byte offset
   * - ``0x0109 + 0x20s + 4k``
     - ``COMPARE_VALUE``
     - RW
     - 32-bit value
   * - ``0x010A + 0x20s + 4k``
     - ``COMPARE_MASK``
     - RW
     - 32-bit mask, 1 compares the bit
   * - ``0x8000 + 0x400s + 4depth + word``
     - snapshot
     - RO
     - word ``word`` of the entry at depth ``depth``

Every other address (the comparator words of ``k`` from ``C`` to 5, and the
fourth word ``0x010B + 0x20s + 4k`` of each comparator, among them), a write to
a read-only register and a write to the snapshot space are answered with
``BAD_REQUEST``. This holds whether or not the unit is armed: ``BAD_REQUEST``
takes precedence over ``ARMED``.

Resets
------

Both resets are active low. ``ring_rst_n`` must be held low across at least
one rising edge of ``ring_clk``. ``core_rst_n`` low across one rising edge of
``core_clk`` is taken or missed as a whole, by both domains. Low across two
rising edges, it is always taken. The resets enter their domains through
two-flop synchronizers. A domain enters reset on the second rising edge of its
clock after the edge that first samples its reset pin low. It leaves reset on
the second rising edge of its clock after the edge that first samples its
reset pin high, and the first transfer that it takes is the one sampled on
that edge. All registers are reset synchronously, and the SRAM contents are
never cleared.

A reset of the core domain alone disarms the unit and clears the sequencer,
the stages' pointers and entry counts, and every register. The SRAM contents
stay in place but count as empty (``entries`` is 0). From the edge on which
the domain enters reset, ``trig_out`` is low and no entry is written. The ring
node goes on forwarding other frames. A request whose header is on ``ring_in``
3 or more ring cycles after ``core_rst_n`` is first sampled low is answered
``NOT_READY``, until at least 21 core cycles after the reset ends. One taken
earlier is a held request (below). A request whose header is on ``ring_in`` 10
or more ring cycles after ``core_rst_n`` is first sampled high is never
answered ``NOT_READY``.

A reset of the ring domain alone keeps ``ring_out_valid`` low, drops any
partial frame, and drops a held request and its response. A request that the
core domain has already received may still take effect. The core domain keeps
its configuration, arming and capture.

A request that the core domain has completed is never executed again, however
short a core reset that follows it. A request held when either domain resets
is answered at most once: with its result if that reached the ring domain
first, with ``NOT_READY`` after a core reset, or not at all after a ring
reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - snapshot read of a stage that is capturing
     - ``CAPTURING`` with data 0, without an SRAM read; capture goes on
   * - snapshot read of a frozen stage while the unit is still armed
     - ``OK`` with the entry
   * - second request while the node holds one
     - the second is answered ``BUSY`` in its own two cycles; the first completes
   * - configuration write while armed
     - ``ARMED``, the register is unchanged; ``CONTROL`` writes are always taken
   * - trigger on the edge at which a disarm takes effect
     - ``trig_out`` is still high for one cycle and ``STATUS.triggered`` is set; the stages stop at the disarm and do not freeze from it
   * - arm write while armed
     - a re-arm, as described under Arming
   * - arm write while stages count towards their freeze after a trigger
     - a re-arm: the counts and frozen states are cleared, every stage captures
       afresh from edge ``E + 1``, and the earlier snapshot is abandoned
   * - snapshot read after a re-arm or a core reset
     - ``STAGE_STATUS.entries`` counts the entries written since; deeper
       entries are from before and are returned as they are
   * - core reset shortly after a request completed
     - the request is not executed again
   * - ring request during a core reset
     - ``NOT_READY`` in its own two cycles; other frames pass
   * - request held when a reset starts
     - answered at most once, as described under Resets
   * - response ready while frames pass
     - it waits for the first two consecutive idle cycles on ``ring_in``
