Ammer-LLRB protocol models
==========================

The retry rules of the block are checked in two Murphi models, and the
scheduler RTL follows their decisions. The message model follows the
headers and flits between the block and the host one message at a time. The
pipeline model follows the scheduler cycle by cycle, with its two-cycle
slot, its tables and the bank use of every cycle. Both run at the smallest
size at which requests collide, and both keep the serial-number rule of the
block: ``a`` comes before ``b`` when ``(b - a) mod N`` is between 1 and
``N/2 - 1``, with a window of at most a quarter of the sequence space.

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
``ack``, ``launch`` (the next new flit to be chosen), ``send`` (the first
new flit not yet at the link), ``next``, the buffer slots, the sorted
selective queue, the go-back-N pass (pointer and end) and the
``LAST_SELECTIVE`` record with its valid bit. Every flit that the block
chooses, new or replayed, waits in the port until the link has room. The
port stands for the stages between the slot decision and the PHY pins,
and a new flit is sent when it leaves the port. The replay timer is a
free expiry, allowed while a sent flit is unacknowledged and no pass is in
progress.

The link from the port to the host is a FIFO that can lose or corrupt any
flit. The host sends only what a real receiver would send, and its
headers reach the block in order through a channel of bounded size. The
start state chooses one of two hosts:

- The holding host delivers in order, holds flits that arrive after a
  gap, and discards copies. It sends an acknowledge of the last delivered
  flit at any time, a NAK of the last delivered flit after a corrupted
  flit or while it holds a flit beyond a gap, and a selective NAK for a
  missing flit when it holds a later one. It runs with A0 and with B0.
- The go-back-N host delivers in order and discards every other flit, as
  a CXL receiver discards every flit after a gap until the replay
  arrives. It sends an acknowledge of the last delivered flit at any
  time and a NAK of the last delivered flit after a corrupted or
  discarded flit. It sends no selective NAK, so the revision makes no
  difference to it and it runs with B0 alone.

A flit carries its sequence number and the lap of the sequence space in
which it was numbered, so that the host can tell a flit from the one that
had its number a wrap earlier. For the go-back-N host, the first and the
last flit of each go-back-N pass are also marked, so that the model can
check what follows a pass.

=======================  =====  ===========================================
Parameter                Value  Block at full size
=======================  =====  ===========================================
sequence numbers         12     1024
window (held flits)      3      256
selective queue          2      16
port                     1      stages from slot decision to PHY pins, up
                                to three new flits
link to the host         1      PHY FIFO and link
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
- Order: the host delivers every flit in order, once. New flits reach the
  link in the order of their numbers ("new flits leave out of order"). The
  queue sends its valid requests in ascending serial order ("selective
  replays leave out of order"). A pass ends at the first flit not chosen
  when it started ("a pass ends at the first flit not chosen when it
  started"), and no replay is read from a free slot ("a flit is sent from
  a free slot").
- Go-back-N: when every flit of a pass has reached the go-back-N host
  intact, the next flit that arrives is the one the host expects or a
  copy ("the go-back-N host finds a flit missing after a whole pass"). A
  pass must therefore hold every new flit that leaves ahead of it.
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
the same as one that the host did not send. The port holds one flit, so
at most one new flit is on its way when a pass starts. The go-back-N host
takes the flit that it expects whenever it arrives, where a CXL receiver
waits for the replay. A NAK of the last sent flit that starts no pass
while a new flit is on its way therefore costs this host nothing, and
only the pipeline model checks that case.

Pipeline model
--------------

``model/llrb_pipeline.m`` follows the scheduler one ``core_clk`` cycle at a
time. Every rule is one cycle, with its inputs chosen freely: a beat from
the ARB/MUX when ``arb_ready`` is high, ``phy_tx_almost_full``, a receive
header in the update cycle of a slot, and whether the host receives the
flit that leaves the port intact or corrupted. The host is the holding
host of the message model and sees a flit when its beat 1 leaves the
port.

The slot has two cycles and the model follows the timing of the
specification, section Slot and pipeline. A flit chosen in the update
cycle ``d`` has its beat 1 at the pins in cycle ``d+6``, as in the block.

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
slot after     the flit passes the output stages
third slot     beat 1 leaves the port in the update cycle (``d+6``), and a
               new flit is then sent
=============  ============================================================

A header that arrives in the compare cycle of a slot carries the same
number as one in the update cycle and meets the same compare stage, so
the model takes headers in update cycles only and loses no case. The host
does not repeat an acknowledge of ``ack``, which changes nothing. A new
flit counts as sent in the cycle in which its beat 1 leaves, ahead of the
update stage of that cycle, where the block counts it from the next
cycle. Up to two new flits are therefore on their way when a pass starts,
against three in the block.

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
``HOLD_FLITS``           2      3 (1 to 3)
``REPLAY_TIMEOUT``       2      0x1000 at reset
decision to beat 1       6      6 (beat 1 at the pins in cycle ``d+6``)
revision                 B0     A0 and B0
=======================  =====  ===========================================

It checks the properties of the message model that concern the block and
the holding host, and these:

- Every new flit is written to its bank no later than its beat 1 leaves
  ("a flit is sent before it is written"), and every replay read finds
  its own flit in the slot ("a replay reads a slot that does not hold its
  flit").
- No two accesses meet on one bank in one cycle ("two accesses meet on
  one bank"). New flits leave in the order in which they were taken.
- Every new flit that is on its way to the port when a NAK or a timer
  expiry is taken is in the pass that it starts ("a new flit leaves ahead
  of a pass and outside it"). A NAK or expiry that starts no pass must
  find no new flit on its way.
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
an acknowledge of the last flit of a pass before the pass reads it, a
stale head, and a write that loses its bank to a read.

The model runs B0 only. A0 differs in queueing a repeat of the last
request, which the message model checks for both revisions. The model also
leaves out NOP flits, lost flits (a physical link delivers every flit,
possibly corrupted), the go-back-N host, the 8-beat bound after
``phy_tx_almost_full``, the registers and counters, and resets. Beat 0
of a flit is not written before its beat 1 is taken.

Results
-------

Both models pass at the sizes above on four threads. Run times vary from
run to run with the load on the machine.

===============  ===========  ============  ========
Model            States       Rules fired   Time
===============  ===========  ============  ========
llrb_messages    8,253,144    37,781,208    97 s
llrb_pipeline    1,982,400    14,367,312    78 s
===============  ===========  ============  ========

Every mutant fails with its named property. The whole of ``make model``,
mutants included, takes about eight minutes, most of it in the two
``RECORD_CLEARED_ON_FREE`` mutants (109 s and 130 s), whose
counterexamples need a full wrap of the sequence space. Every other
mutant fails in under a second.

The sizes were cut to reach these times. The message model at 8 numbers
and a window of 2 is far smaller, but a window of 2 cannot hold an
acknowledged request and a waiting one at once. With a link of two flits
behind the port the message model has 21,128,352 states and runs for
325 s, so the link holds one flit. The port and the link then hold two
flits between the block and the host, of which only the one on the link
has been sent. A message model at 16 numbers, a window of 4 and a queue
of 3 did not finish in ten minutes. The pipeline model runs B0 alone and
corrupts flits instead of losing them, which keeps it well inside the
limit.

Findings and decisions
----------------------

Each finding names the rule of the interface document, the case, and
what the models assume. The scheduler RTL must follow the decisions.

1. **A pass skips flits that an acknowledge frees.** The rule that an
   acknowledge "does not cut the replay short" can be read as a pass that
   still reads every flit up to its end. Such a pass reads slots that are
   already free, and a free slot can be refilled by a new flit before the
   pass reaches it (``protocol_ack_during_pass``). Decision: when ``ack``
   passes the pass pointer, the pointer moves to ``ack+1``. A flit whose
   read was chosen before the acknowledge took effect is sent whole.

2. **An acknowledge can reach the last flit of a pass before the pass
   reads it.** A pass ends at the first flit not chosen when it started
   (finding 13), so it holds the new flits that were on their way to the
   port. These leave ahead of the pass, and the host can acknowledge the
   last of them while the pass waits. Every acknowledged flit has been
   sent and every sent flit lies before the end, so ``ack`` never passes
   the end of a pass. With only finding 1, however, the pointer moves to
   ``ack+1``, which is the end, and the slot reads a flit that was never
   chosen (``protocol_ack_past_pass_end``). Decision: in each update stage
   the pass ends at once if ``ack`` is at or after ``end - 1`` in serial
   order, before any pointer move. Both models take this rule.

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
   ``S`` during a pass as a new pass from ``S+1`` to the first flit not
   chosen, after the flit already chosen, with the queue flushed
   (``protocol_selective_in_pass``).

10. **A NAK with nothing to replay starts no pass.** A NAK whose next
    flit is ``launch`` names the last chosen flit, which has been sent, so
    no new flit is on its way. It frees the flits up to it and flushes the
    queue, but has no flit to replay. The models start no pass for it, and
    it is not counted as a replay without progress. A NAK of the last sent
    flit while new flits are on their way starts a pass over them
    (finding 13).

11. **A stale head uses its slot.** The slot loop reads only the head, so
    a head found stale is dropped and no flit starts in that slot. This
    costs one slot for each stale request and no order.

12. **A NAK that frees flits and starts a pass leaves the count at 1.** It
    clears the count of replays without progress and then adds one for
    its pass. The models do not include the count, so this is a decision
    only.

13. **A pass covers the new flits on their way to the port.** Up to three
    new flits chosen in the update stages before a pass are still between
    the slot decision and the PHY pins when the pass starts, and they
    leave ahead of it. A pass that ends at the first unsent flit, with
    the same test for a NAK with nothing to replay, leaves them out. A
    CXL go-back-N receiver has discarded them after its gap, finds a new
    gap after the pass and NAKs again, so at full load the link does not
    settle. In the pipeline model a timer expiry with flit 0 sent and
    flit 1 on its way starts a pass over flit 0 alone. In the message
    model the same expiry meets a go-back-N host that has lost flits 0
    and 1. The pass brings flit 0, and the host then finds flit 2 beyond
    the missing flit 1 (``protocol_pass_misses_flits_in_flight``).
    Decision: a pass ends at ``launch``, the first flit not chosen when
    it starts, and a NAK leaves nothing to replay only when its next flit
    is ``launch``. A new flit is written to its bank in the two cycles
    after it is chosen, so a pass reads it after the write. The steppings
    before D0 end a pass at the first unsent flit (interface document,
    section Errata).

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
   * - acknowledge of the last flit of a pass
     - ``END_PASS_AT_ACK`` mutant and a cover of both models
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
   * - pass leaves out new flits on their way
     - ``PASS_END_AT_SENT`` mutant of both models
     - ``protocol_pass_misses_flits_in_flight``
