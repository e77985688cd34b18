Ammer-LLRB protocol models
==========================

The retry rules of the block are checked in two Murphi models before the
scheduler RTL is written. The message model follows the headers and flits
between the block and the host one message at a time. The pipeline model
follows the scheduler cycle by cycle, with its two-cycle slot, its tables
and the bank use of every cycle. Both run at the smallest size at which
requests collide, and both keep the serial-number rule of the block: ``a``
comes before ``b`` when ``(b - a) mod N`` is between 1 and ``N/2 - 1``,
with a window of at most a quarter of the sequence space.

Running the models
------------------

You run both models with ``make model``. It needs ``rumur`` (Debian
package ``rumur``). For each model, make generates the verifier in
``build/model/``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it on
four threads. A run fails if a property fails, if a cover is never hit,
if no rule is enabled in a reached state, or if it runs past five minutes.
The log of each run stays in ``build/model/<model>.log``, with the
counterexample trace if there is one.

Each model has a few rule constants at its top, set to the decided
behaviour described under Findings and decisions. ``make model`` also
builds one mutant of a model for each of these constants, with the
constant set the other way, and expects the named property to fail. This
shows that every such property can catch the fault it is meant for. The
mutants are built in ``build/model/mutants/``, and their traces are the
source of the test cases in ``tests/cases/protocol_*.txt``.

To run one model alone, use ``make build/model/llrb_messages.pass`` or
``make build/model/llrb_pipeline.pass``.

Message model
-------------

``model/llrb_messages.m`` holds the ARB/MUX, the block and the host. The
ARB/MUX offers a data flit whenever the window has room. The block keeps
``ack``, the first unsent number, ``next``, the buffer slots, the sorted
selective queue, the go-back-N pass (pointer and end) and the
``LAST_SELECTIVE`` record with its valid bit. The replay timer is a free
expiry, allowed while a sent flit is unacknowledged and no pass is in
progress. The start state chooses A0 or B0, so one run covers both
revisions.

The link from the block to the host is a FIFO that can lose or corrupt
any flit. The host delivers in order, holds flits that arrive after a
gap, and discards copies. It sends only what a real receiver would send:
an acknowledge of the last delivered flit at any time, a NAK of the last
delivered flit after a corrupted flit or while it holds a flit beyond a
gap, and a selective NAK for a missing flit when it holds a later one.
Its headers reach the block in order through a channel of bounded size.

A flit carries its sequence number and the lap of the sequence space in
which it was numbered, so that the host can tell a flit from the one that
had its number a wrap earlier.

=======================  =====  ===========================================
Parameter                Value  Block at full size
=======================  =====  ===========================================
sequence numbers         12     1024
window (held flits)      3      256
selective queue          2      16
link to the host         2      PHY FIFO and link
header channel           2      headers in flight
=======================  =====  ===========================================

The model checks these properties. A property named in quotes is the
message that the verifier prints.

- Ownership: a flit is freed only after the host has delivered it, is
  never stored over a held flit, and every held flit stays in its slot
  ("a flit is freed before the host has it", "a flit is stored over a held
  one", "every held flit is stored").
- Data: every flit that the host receives, copies included, carries its
  own content ("the host receives another flit's content").
- Order: the host delivers every flit in order, once. The queue sends its
  valid requests in ascending serial order ("selective replays leave out
  of order"), and a pass ends at the first unsent flit.
- Unexpected messages: an acknowledge or NAK that names neither ``ack``
  nor a held and sent flit, a selective NAK that names no held and sent
  flit, and a flit outside the host window are errors.
- Deadlock: while a flit is held, a flit or header is in flight, a send
  or replay can start, or the timer can expire ("some progress rule is
  enabled"). The verifier also fails on a state with no enabled rule.
  Because the timer can expire whenever a sent flit is unacknowledged,
  this finds only states in which the block is stuck, not endless
  replays without progress, which neither model checks.
- B0: the valid ``LAST_SELECTIVE`` record always names a held flit, and
  B0 never drops a request for a flit of a later lap than the one
  recorded.

The model leaves out NOP flits, beats, bank conflicts, the holding queue,
the registers and counters, resets, and the count of replays without
progress. It does not lose headers, because a lost acknowledge or NAK is
the same as one that the host did not send.

Pipeline model
--------------

``model/llrb_pipeline.m`` follows the scheduler one ``core_clk`` cycle at a
time. Every rule is one cycle, with its inputs chosen freely: a beat from
the ARB/MUX when ``arb_ready`` is high, ``phy_tx_almost_full``, a receive
header at most every second cycle, and whether the host receives the flit
that leaves the port intact or corrupted. The host is the one of the
message model and sees a flit when its beat 1 leaves the port.

The slot has two cycles and the model follows the timing of the
specification, section Slot and pipeline, with these steps:

=============  ============================================================
Cycle          Step
=============  ============================================================
any            a header at the pins is registered, and ``arb_ready`` is
               registered from the state at the end of the cycle
compare        the registered header is checked against ``ack`` and the
               sent flits, a selective request is inserted in the sorted
               queue, and ``phy_tx_almost_full`` is sampled
update         an acknowledge or NAK takes effect, the timer may expire,
               and the flit for the slot is chosen: the pass pointer, else
               the queue head, else the oldest waiting new flit
next slot      a replay reads word 0 and word 1 from its bank, one in each
               cycle
slot after     the flit is on the port, and it is sent when beat 1 leaves
=============  ============================================================

The holding queue holds every flit from the ingress until it is both
written and started. Each cycle it writes one word of its oldest unwritten
flit unless a replay read has that bank in the cycle, because a read wins
its bank. The buffer is two banks by sequence parity. The replay timer
counts cycles with a limit of 2.

=======================  =====  ===========================================
Parameter                Value  Block at full size
=======================  =====  ===========================================
sequence numbers         12     1024
window (held flits)      3      256
selective queue          2      16
``HOLD_FLITS``           2      2 (1 to 3)
``REPLAY_TIMEOUT``       2      0x1000 at reset
cycles from decision     4      6 (beat 1 at the pins in cycle ``d+6``)
to beat 1
revision                 B0     A0 and B0
=======================  =====  ===========================================

It checks the properties of the message model and these:

- Every new flit is written to its bank no later than its beat 1 leaves
  ("a flit is sent before it is written"), and every replay read finds
  its own flit in the slot ("a replay reads a slot that does not hold its
  flit").
- No two accesses meet on one bank in one cycle ("two accesses meet on
  one bank"). New flits leave in the order in which they were taken.
- The holding queue never takes a flit beyond ``HOLD_FLITS`` ("the
  holding queue overflows"), and the buffer never takes one beyond the
  window.
- The valid bit of ``LAST_SELECTIVE`` is cleared when its flit is freed,
  so B0 never drops a genuine request after a wrap.
- An acknowledge while requests wait in the queue does not break the
  replay order.
- The replay timer never expires during a pass ("the replay timer cuts a
  go-back-N pass").

Covers force the model to reach each of the known cases: a selective NAK
for a flit inside a pass, an acknowledge while requests are queued, a
request sorted ahead of an earlier one, a request for a number in its
second lap, a NAK that frees nothing one cycle before the timer expires,
a stale head, and a write that loses its bank to a read.

The model runs B0 only. A0 differs in queueing a repeat of the last
request, which the message model checks for both revisions. The model also
leaves out NOP flits, lost flits (a physical link delivers every flit,
possibly corrupted), the three stages between read capture and the pins,
the 8-beat bound after ``phy_tx_almost_full``, the registers and counters,
and resets. Beat 0 of a flit is not written before its beat 1 is taken.
With the shorter path, flits are sent two cycles earlier after their
decision than in the block, so a header window that depends on the exact
length of that path is not covered.

Results
-------

Both models pass at the sizes above on four threads. Run times vary by a
few seconds from run to run.

===============  ===========  ============  ========
Model            States       Rules fired   Time
===============  ===========  ============  ========
llrb_messages    4,996,920    25,144,848    78 s
llrb_pipeline    2,721,888    15,790,656    99 s
===============  ===========  ============  ========

Every mutant fails with its named property. The whole of ``make model``,
mutants included, takes about eight minutes, most of it in the two
``RECORD_CLEARED_ON_FREE`` mutants, whose counterexamples need a full wrap
of the sequence space.

The sizes were cut to reach these times. The message model at 8 numbers
and a window of 2 has only 240,016 states, but a window of 2 cannot hold
an acknowledged request and a waiting one at once. The pipeline model at
12 numbers took 242 s with both revisions and lost flits, so it runs B0
alone and corrupts flits instead of losing them. A message model at 16
numbers, a window of 4 and a queue of 3 did not finish in ten minutes.

Findings and decisions
----------------------

Each finding names the rule in ``doc/interface.rst``, the case, and what
the models assume. The scheduler RTL must follow the decisions.

1. **A pass skips flits that an acknowledge frees.** The rule that an
   acknowledge "does not cut the replay short" can be read as a pass that
   still reads every flit up to its end. Such a pass reads slots that are
   already free, and a free slot can be refilled by a new flit before the
   pass reaches it (``protocol_ack_during_pass``). Decision: when ``ack``
   passes the pass pointer, the pointer moves to ``ack+1``. A flit whose
   read was chosen before the acknowledge took effect is sent whole.

2. **An acknowledge can pass the end of a pass.** A pass ends at the first
   unsent flit. New flits started before the pass are still on their way
   to the port, leave after it starts, and can be acknowledged before the
   pass finishes. With only finding 1 the pointer then moves to ``ack+1``
   beyond the end and reads a flit that was never sent
   (``protocol_ack_past_pass_end``). Decision: in each update stage the
   pass ends at once if ``ack`` is at or after ``end - 1`` in serial
   order, before any pointer move.

3. **``arb_ready`` must fall whenever the holding queue is full.** The
   port rules lower ``arb_ready`` for a full holding queue only while a
   replay is pending. ``phy_tx_almost_full`` also stops new flits, so the
   queue fills with no replay pending and the next flit has nowhere to go
   (``protocol_almost_full_hold``). Decision: ``arb_ready`` is low while
   the holding queue has no room for another flit, whatever the cause.
   ``llrb_ingress`` already does this.

4. **The timer is held during a pass, and a NAK wins over an expiry in
   the same slot.** With the timer running during a pass, a NAK that frees
   nothing just before expiry has its pass cut by the expiry
   (``protocol_nak_before_timeout``). Decision: the timer restarts when a
   pass starts and holds until its last flit is chosen. When the update
   stage of a slot takes an acknowledge or NAK that restarts the timer,
   an expiry in the same stage is dropped. A NAK and an expiry in one slot
   therefore give one pass, counted once, and ``TIMEOUTS`` does not count
   it.

5. **The ``LAST_SELECTIVE`` valid bit must be cleared on free.** Without
   it, B0 drops a genuine selective NAK for a flit that has the number of
   the recorded one, a wrap later (``protocol_record_after_wrap``). The
   rule in ``doc/interface.rst`` is right, and both models check it.

6. **B0 drops a repeat request whose first replay was lost.** The record
   stays valid after its request leaves the queue, so a host that lost the
   replay and asks again is dropped, and recovery waits for a NAK or the
   timer (``protocol_b0_repeat_after_replay``). This is the B0 rule as
   agreed, and the specification lists it as a known weakness. No change
   is made. Clearing the valid bit when the request leaves the queue
   would avoid it, at the price of a change to the A0 register.

7. **The queue is sorted by serial order of the numbers.** Both models
   check the rule of ``doc/interface.rst`` with acknowledges that arrive
   while requests wait. An order by distance from ``ack`` breaks in two
   ways. With the distance kept from insertion, a later request can sort
   ahead once ``ack`` moves (design review R2-6). With the distance
   taken from the current ``ack``, an acknowledged request still in the
   queue sits at a distance of nearly 1024 and a later request is
   inserted ahead of it and of every request behind it
   (``protocol_ack_while_queued``). With a host that only requests a flit
   when it holds a later one, either case needs at least four sent flits
   with requests among them, more than the models hold, so both are
   worked by hand.

8. **No real host sends a stale header.** Headers reach the block in
   order, so an acknowledge or NAK never names a flit before ``ack`` and a
   selective NAK always names a held and sent flit. The models treat a
   stale header as an error and none occurs. Stale requests arise only at
   the queue head, when a request is acknowledged before its turn. The
   stale count and ``STATUS`` bit 3 can therefore only be covered by a
   testbench that sends stale headers on purpose.

9. **A NAK during a pass starts the pass again.** The models take a NAK
   ``S`` during a pass as a new pass from ``S+1`` to the first unsent
   flit, after the flit already chosen, with the queue flushed
   (``protocol_selective_in_pass``).

10. **A NAK with nothing to replay starts no pass.** A NAK that names the
    last sent flit frees the flits up to it and flushes the queue, but has
    no flit to replay. The models start no pass for it, and it is not
    counted as a replay without progress.

11. **A stale head uses its slot.** The slot loop reads only the head, so
    a head found stale is dropped and no flit starts in that slot. This
    costs one slot for each stale request and no order.

12. **A NAK that frees flits and starts a pass leaves the count at 1.** It
    clears the count of replays without progress and then adds one for
    its pass. The models do not include the count, so this is a decision
    only.

The models also confirm the rules that were already settled: a selective
NAK during a pass is replayed after it, an acknowledge while requests
wait keeps the serial order, a request inserted at the compare stage can
be taken by the update stage of the same slot, and every new flit is
written before its beat 1 leaves while reads win their banks.

Counterexamples and tests
-------------------------

Each counterexample and each case that the models must reach is written up
in ``tests/cases`` for a directed test. The test names are those that the
testbench will take with ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Case
     - Found by
     - Directed test
   * - pass reads a flit freed ahead of it
     - ``SKIP_FREED_IN_PASS`` mutant of both models
     - ``protocol_ack_during_pass``
   * - acknowledge passes the end of a pass
     - ``END_PASS_AT_ACK`` mutant of the pipeline model
     - ``protocol_ack_past_pass_end``
   * - holding queue full with no replay pending
     - ``READY_ON_ANY_FULL`` mutant of the pipeline model
     - ``protocol_almost_full_hold``
   * - timer cuts a pass (DR-8)
     - ``TIMER_HELD_IN_PASS`` mutant of the pipeline model
     - ``protocol_nak_before_timeout``
   * - B0 drops a request a wrap later
     - ``RECORD_CLEARED_ON_FREE`` mutant of both models
     - ``protocol_record_after_wrap``
   * - B0 drops a repeat after a lost replay
     - cover of the message model
     - ``protocol_b0_repeat_after_replay``
   * - write and read meet on one bank
     - ``READS_WIN_BANK`` mutant and a cover of the pipeline model
     - ``protocol_bank_conflict``
   * - stale request ahead of later ones
     - worked by hand against an order by distance from ``ack``
     - ``protocol_ack_while_queued``
   * - request sorted ahead of waiting ones (DR-3)
     - covers of both models
     - ``protocol_sorted_insert``
   * - selective NAK inside a pass
     - covers of both models
     - ``protocol_selective_in_pass``
