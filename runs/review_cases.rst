Cases of the second reading of the plan
=======================================

Five cases found by reading the plan against the requirements were each
given a directed check in the bench and run on the design of commit 2e371ca
(Design review, faults 13, 14 and 23 to 26). One of them changed the design.

Ring responses carried a hop count of 0 and passed other units untouched, so
the master could not tell which of four units with the same register map had
answered, and a unit in core reset answers before one that waits for its core
and a gap. From commit 77be9ce a node raises the hop count of every response
that it forwards by one, held at 15, and sends its own with 0. The ring
monitor of the bench expected the old rule, so ``+test=ring_gaps`` and
``+test=resets`` failed on the RTL until the change. The other four cases
passed on the design as it stood: the core side of the crossing takes the
request toggle as seen through a core reset and its indication, the entry
count existed, arming already cleared the freeze counts, and the node already
dropped words that form no frame. Their checks were new, so each was run once
on a copy of the RTL broken at that point and failed there.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - case
     - check (bench run)
     - broken copy that it caught
   * - 1
     - arm and configuration writes, then core resets of one and two cycles at
       three phases, with odd and even numbers of completed requests
       (``core_reset``)
     - the bridge clears its seen toggle on a core reset: the unit arms again
       and the written register keeps its value, on the odd counts
   * - 2
     - passing responses with every hop count, own held and immediate
       responses at 0, a same-address pair (``ring_gaps``)
     - responses forwarded unchanged; a count that wraps at 15; ``NOT_READY``
       sent with hop count 1
   * - 3
     - full frozen stages re-armed with a count and offset of 0 and the
       earliest trigger: 36 entries, start flag at depth 35; a core reset
       clears every count (``freeze``)
     - entries not cleared by arming; frozen not cleared by a core reset; no
       trigger flag
   * - 4
     - lone headers for this unit with data in the idle cycle behind them,
       a lone header right before a frame, lone data words, lone foreign
       headers (``ring_gaps``)
     - a header decoded without looking at the next word; dropped words
       counted as idle for the response gap
   * - 5
     - counts of 255 and 200, re-armed about 100 cycles after the trigger,
       no stage frozen 400 cycles later, a second trigger freezes at the
       right depths (``rearm``)
     - arming that does not clear the freeze count or ``triggered``; a
       freeze one entry late
   * - fault 14
     - re-arms aimed at the trigger edge until the arming edge has fallen on
       it and on the edge after it (``rearm``)
     - a freeze that wins over arming; arming that suppresses ``trig_out`` on
       its own edge

The reference model had cleared ``trig_out`` on the arming edge, against
Interface, section Arming, and was corrected with the new checks.

The eleven runs take 13.3 s in Verilator together (11 s before), against the
bench's budget of 40 s.

Not run: a count of 2^20 matches through a prescale of 0, which exceeds the
bench's budget (Design review, fault 21). The two-unit case of fault 24 is
shown with one unit and foreign responses in the bench; no run puts two units
on one ring.
