Ammer-LLRB interface
====================

Ammer-LLRB sits between the ARB/MUX and the logical PHY of the transmit
side of a CXL 3 link layer. It stores every data flit that it passes on
until the link partner acknowledges it, and replays stored flits when the
partner asks for them. This document gives what you see at the ports and
registers of the block, with enough detail to verify it. The plan in
``doc/spec.rst`` explains how the block does it.

Every port is registered inside the block, with only a buffer between the
pin and its flop. Cycle numbers below are ``core_clk`` cycles, and cycle 0
is the cycle in which an input is at the pins.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.06 GHz (943 ps); 1.2 GHz (833 ps) in D0
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, asserted low, asynchronous
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``core_clk`` divided by two, rising edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     -
     - AXI reset, asserted low, asynchronous
   * - ``arb_valid``
     - in
     - 1
     - core
     - A beat is offered on ``arb_data``
   * - ``arb_last``
     - in
     - 1
     - core
     - The beat is beat 1, the last of its flit
   * - ``arb_data``
     - in
     - 1024
     - core
     - Beat data
   * - ``arb_ready``
     - out
     - 1
     - core
     - The block takes a beat in every cycle in which ``arb_valid`` and
       ``arb_ready`` are both high
   * - ``phy_tx_valid``
     - out
     - 1
     - core
     - A beat is on ``phy_tx_data``; the PHY takes every valid beat
   * - ``phy_tx_last``
     - out
     - 1
     - core
     - The beat is beat 1
   * - ``phy_tx_data``
     - out
     - 1024
     - core
     - Beat data
   * - ``phy_tx_seq``
     - out
     - 10
     - core
     - Sequence number of the flit on the port, valid with both beats of a
       data flit, zero on a NOP flit
   * - ``phy_tx_almost_full``
     - in
     - 1
     - core
     - The PHY's transmit FIFO has room for 8 beats or fewer
   * - ``phy_rx_valid``
     - in
     - 1
     - core
     - A decoded receive header is on ``phy_rx_type`` and ``phy_rx_seq``
   * - ``phy_rx_type``
     - in
     - 2
     - core
     - 00 none, 01 acknowledge, 10 NAK (go-back-N), 11 selective NAK
   * - ``phy_rx_seq``
     - in
     - 10
     - core
     - Sequence number that the header names
   * - ``phy_retrain``
     - out
     - 1
     - core
     - Request to retrain the link, high while the count of replays
       without progress is above its threshold
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     -
     -
     - axi
     - AXI4-Lite write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     -
     -
     - axi
     - AXI4-Lite write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     -
     -
     - axi
     - AXI4-Lite write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     -
     -
     - axi
     - AXI4-Lite read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     -
     -
     - axi
     - AXI4-Lite read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: opens every clock gate; 0 in functional operation
   * - ``scan_in``
     - in
     - 32
     -
     - Scan chain inputs; chains 0 to 30 are on ``core_clk``, chain 31 on
       ``axi_clk``
   * - ``scan_out``
     - out
     - 32
     -
     - Scan chain outputs

AXI4-Lite has no ``awprot`` or ``arprot`` on this block, because no
register depends on the protection type.

Flit format
-----------

A flit is 256 bytes, sent as two beats of 1024 bits, beat 0 first. The
fields follow the 256-byte flit of the CXL 3.0 specification (section on
the 256B flit header).

.. list-table::
   :header-rows: 1

   * - Field
     - Beat
     - Bits
     - Use in the block
   * - Flit type
     - 0
     - 1:0
     - 00 is a NOP flit; any other value is a data flit
   * - Other header fields
     - 0
     - 5:2
     - passed on unchanged
   * - Sequence number field
     - 0
     - 15:6
     - passed on unchanged; the PHY writes ``phy_tx_seq`` into it
   * - Payload
     - 0, 1
     - beat 0 1023:16, beat 1 911:0
     - stored and passed on
   * - CRC
     - 1
     - 975:912
     - stored and passed on
   * - FEC
     - 1
     - 1023:976
     - not stored, driven as zero

The logical PHY writes ``phy_tx_seq`` into the sequence number field of a
data flit and then computes CRC and FEC over the whole flit, for data and
NOP flits alike. A replayed flit therefore carries its original number, and
the host can tell a replay from a new flit.

ARB/MUX port
------------

A beat is taken at every rising edge of ``core_clk`` at which ``arb_valid``
and ``arb_ready`` are both high. Beat 0 has ``arb_last`` low and beat 1 has
it high. ``arb_ready`` can fall between the two beats of a flit, and
``arb_valid`` can be low between the two beats of a flit.

A data flit gets the next sequence number, modulo 1024, when its beat 0 is
taken, and is stored. ``POINTERS`` and ``OCCUPANCY`` count it from the
second cycle after its beat 0 is at the pins. A NOP flit gets no number and
is not stored, but it is passed on in its place among the new flits. On a
NOP flit only beat 0 bits 15:0 leave the block; every other bit of both
beats is driven as zero.

``arb_ready`` is low:

- while 256 flits are held, for every flit, NOPs included, from the beat 0
  after the one that filled the buffer (the beat 1 of a flit whose beat 0
  was taken is always taken);
- while the holding queue has no room for another flit, which happens
  while a replay is pending or in progress and while
  ``phy_tx_almost_full`` holds new flits back;
- during a core reset, from the cycle after the synchronized reset is seen
  until the cycle after the logic is released (see Resets).

Sustained throughput is one flit every two cycles, with ``arb_valid`` held
high, no replays and ``phy_tx_almost_full`` low.

PHY transmit port
-----------------

The block drives one beat in every cycle in which ``phy_tx_valid`` is high.
The two beats of a flit are in consecutive cycles. Between flits there can
be idle cycles with ``phy_tx_valid`` low, in which ``phy_tx_data``,
``phy_tx_last`` and ``phy_tx_seq`` are zero.

Replays go out ahead of new flits. A replay is pending from the slot that
acts on its header or on the timer expiry until it has been sent, and new
flits wait while it is pending. New flits already on their way when the
block takes the header, whose beats reach the pins up to 7 cycles after
it, still leave ahead of the replay. A flit that has started on the port
always finishes. New flits leave in the order in which they were taken,
NOPs included.

Once the block has registered ``phy_tx_almost_full`` high, it starts no new
flit at the port, new or replayed. At most 8 beats follow the first cycle
in which the flag is high at the pins. The PHY must accept them.

Receive headers
---------------

A header is taken in every cycle in which ``phy_rx_valid`` is high and
``phy_rx_type`` is not 00. At most one header arrives in any two
consecutive cycles. Sequence numbers compare in serial-number order: ``a``
comes before ``b`` when ``(b - a) mod 1024`` is between 1 and 511.

The block keeps an acknowledge pointer ``ack``, the last acknowledged
sequence number, and ``next``, the number that the next data flit will get.
The held flits are ``ack+1`` to ``next-1``. A flit is sent once its beat 1
has been at the port. A header names a sent flit if that flit's beat 0 was
at the pins in the header's cycle or earlier.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Header
     - Outcome
   * - Acknowledge ``S``
     - If ``S`` is held and sent, every flit up to and including ``S`` is
       freed and ``ack`` becomes ``S``. An acknowledge of ``ack`` itself
       changes nothing. Any other ``S`` is ignored and sets ``STATUS``
       bit 3.
   * - NAK ``S``
     - If ``S`` is ``ack`` or a held and sent flit, flits up to ``S`` are
       freed, the selective queue is flushed, and a go-back-N pass replays
       the flits after ``S`` (see below). Otherwise it is ignored and sets
       ``STATUS`` bit 3.
   * - Selective NAK ``S``
     - If ``S`` is held and sent, and the queue has room, ``S`` is queued
       for one replay. If the queue is full, the request is dropped,
       counted in ``DROPPED`` and sets ``STATUS`` bit 2, and the replay
       timer recovers it. A request for a flit that is not held or not
       sent is stale, also when the queue is full. It is dropped, counted
       in ``DROPPED`` and sets ``STATUS`` bit 3.

A go-back-N pass sends its flits in ascending order from ``S+1`` to the
newest new data flit that has left the port before the first replayed beat
of the pass. This includes the new flits that were already on their way to
the port when the header was taken. They leave ahead of the pass, and the pass
then replays them too, so a NAK that names the last sent flit while new
flits are on their way starts a pass. An acknowledge during the pass moves
the pass on to ``ack+1``, so freed flits are skipped, and the pass ends as
soon as ``ack`` reaches its last flit. A flit whose read has already been
chosen is sent whole. A NAK during a pass starts the pass again from the
flit after the one it names. A NAK that leaves nothing to replay starts no
pass.

Queued selective requests are replayed in serial-number order, whatever
order they arrived in. A queued request whose flit has been acknowledged
before its turn is dropped when it reaches the head, counted in
``DROPPED`` and sets ``STATUS`` bit 3. A request for a flit that is already
queued is queued again, and the flit is replayed twice.

The block records the most recently queued selective request and its valid
bit (register ``LAST_SELECTIVE``). The valid bit is cleared when that flit
is freed by an acknowledge or a NAK, and by the core reset.

Requests that meet:

- A selective NAK that arrives during a go-back-N replay is queued as
  above and replayed after that pass ends, even if the pass also sends
  that flit. The host discards the copy.
- A NAK flushes the selective queue, including requests that arrived
  before it. The go-back-N pass covers them.
- An acknowledge that frees a flit in the middle of its replay does not
  cut the replay short. A flit whose beat 0 is on the port is always sent
  whole.
- A read and a write on one bank in one cycle: the read goes first, and
  the write waits in the holding queue. This is invisible at the ports
  except as a later ``arb_ready``.

Replay timer
------------

The timer counts ``core_clk`` cycles while at least one sent flit is
unacknowledged. It restarts from zero on every acknowledge or NAK that
frees a flit and whenever a replay pass starts, and it is held from the
start of a pass until the last flit of the pass has been chosen. When it
reaches ``REPLAY_TIMEOUT``, a go-back-N pass starts as for a NAK of
``ack``, so every unacknowledged data flit that leaves the port before the
first replayed beat is replayed, and the timeout counter and status bit
are set. A NAK and an expiry in the same slot give one pass, which is the
NAK's, and ``TIMEOUTS`` does not count it.

The first beat of a timeout replay reaches the pins no sooner than
``REPLAY_TIMEOUT`` minus 10 cycles and no later than ``REPLAY_TIMEOUT``
plus 16 cycles, plus the cycles in which ``phy_tx_almost_full`` holds the
port. The bound counts from the header that last restarted the timer or,
after a pass, from the first beat of the last flit of the pass at the
pins.

Every go-back-N pass, from a NAK or a timeout, adds one to the count of
replays without progress, which saturates at 15. An acknowledge or NAK that
frees a flit clears the count. ``phy_retrain`` is high while the count is
above ``RETRAIN_THRESHOLD``. Selective replays do not count. A write to
``RETRAIN_THRESHOLD`` takes effect in a cycle between the write's data
handshake and its response, as one to ``REPLAY_TIMEOUT`` does.

Latency
-------

A selective NAK at the pins in cycle 0, with no replay pending and
``phy_tx_almost_full`` low, gives the first beat of its replay at the pins
in cycle 10 at the latest, after any flit already started on the port.

Resets
------

Each reset pin is synchronized into its own domain. Assertion is
synchronized too, so every flop of a domain leaves and enters reset at a
clock edge. Within a domain the ports are closed one cycle before the logic
behind them is reset and are opened one cycle after it is released, so no
transfer is taken while that logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Effect
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Empties the buffer and the selective queue, clears all retry state,
       counters, thresholds and the replay timer setting to their reset
       values, lowers ``arb_ready``, ``phy_tx_valid`` and ``phy_retrain``.
       AXI accesses during it answer SLVERR.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - Lowers every AXI ready and valid output and returns the AXI channels
       to idle. Traffic, registers and thresholds are unchanged. A write
       whose address and data were both taken before the ports closed is
       performed, and its response is lost.

After a core reset, if the first beat that the ingress takes has
``arb_last`` high, it is the remainder of a flit cut by the reset and is
discarded. A first beat with ``arb_last`` low is beat 0 of a new flit and is
kept. The first data flit after a core reset gets sequence number 0, and
``ack`` is 1023.

The first access after either reset, in its first cycle with ready high,
is taken normally.

Registers
---------

Registers are 32 bits wide at word addresses. All of them are clocked by
``core_clk`` and cleared only by the core reset. A write honours
``s_axi_wstrb`` byte by byte. A write to a read-only register is ignored
and answers OKAY. An address outside the table answers DECERR, and address
bits 1:0 are ignored. While the core domain is in reset every access
answers SLVERR, and writes have no effect. A write is judged in the cycle
in which both its address and its data have been taken. Bits that the
table does not list read as zero, and writes to them are ignored. A read
and a write of one register that meet are ordered write first if the
write's response was given first, and are otherwise free in order.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``STATUS``
     - W1C
     - bit 0 replay timeout, bit 1 retrain requested, set when
       ``phy_retrain`` rises, bit 2 selective queue overflow, bit 3 stale
       header, bit 4 parity error in a replayed flit; bits 31:5 reserved
       (B0 uses bit 5, see below). A bit is set by its event and cleared by
       writing 1; an event in the cycle of the clear leaves the bit set.
   * - 0x04
     - ``OCCUPANCY``
     - RO
     - bits 8:0 flits held (0 to 256), bits 20:16 requests in the selective
       queue (0 to 16), bit 24 replay in progress, high while a go-back-N
       pass runs or a selective request waits in the queue
   * - 0x08
     - ``POINTERS``
     - RO
     - bits 9:0 ``next``, bits 25:16 ``ack``
   * - 0x0C
     - ``LAST_SELECTIVE``
     - RO
     - bits 9:0 most recently queued selective request, bit 31 its valid
       bit
   * - 0x10
     - ``REPLAY_TIMEOUT``
     - RW
     - bits 15:0 timer limit in ``core_clk`` cycles, reset value 0x1000;
       a written 0 is stored as 1
   * - 0x14
     - ``RETRAIN_THRESHOLD``
     - RW
     - bits 3:0 replays without progress allowed, reset value 2
   * - 0x18
     - ``FLITS_SENT``
     - RO
     - data flits sent for the first time
   * - 0x1C
     - ``FLITS_REPLAYED``
     - RO
     - flits sent again by a replay
   * - 0x20
     - ``ACKS``
     - RO
     - acknowledges received
   * - 0x24
     - ``NAKS``
     - RO
     - NAKs received
   * - 0x28
     - ``SELECTIVE_NAKS``
     - RO
     - selective NAKs received
   * - 0x2C
     - ``DROPPED``
     - RO
     - selective requests dropped, on a full queue or as stale
   * - 0x30
     - ``TIMEOUTS``
     - RO
     - replay timer expiries
   * - 0x34
     - ``FULL_STALLS``
     - RO
     - ``core_clk`` cycles in which a full buffer held off a new flit

Counters are 32 bits and wrap.

B0 stepping
-----------

The B0 stepping changes two things and nothing else at the ports.

- A selective NAK whose sequence number equals ``LAST_SELECTIVE`` while its
  valid bit is set is dropped rather than queued. It is counted in
  ``SELECTIVE_NAKS`` as before, but not in ``DROPPED``, and it does not
  set ``STATUS`` bit 2, even when the queue is full. The record and the
  queue are left as they were.
- ``STATUS`` bit 5 is a sticky full-buffer stall bit. It is set in every
  ``core_clk`` cycle in which a full buffer holds off a new flit (the same
  condition that ``FULL_STALLS`` counts), and is cleared by writing 1 to it.
  As with the other bits, a stall in the cycle of the clear leaves it set.

B1 stepping
-----------

The B1 stepping keeps both changes of B0 and corrects the replay timer
erratum below. Nothing else changes at the ports.

- An expiry is held off only by an acknowledge or NAK that restarts the
  timer in the same slot: one that frees a flit, or a NAK that starts a
  pass. An acknowledge of ``ack`` itself and a stale acknowledge or NAK no
  longer hold it off, so the timeout replay starts when ``REPLAY_TIMEOUT``
  is reached, and ``TIMEOUTS`` and ``STATUS`` bit 0 are set, as the
  section Replay timer states.

C0 stepping
-----------

The C0 stepping is a new layout with the function of B1, which it matches
cycle for cycle at every port and register, errata included.

C1 stepping
-----------

The C1 stepping is a metal-only respin of C0. It corrects the replay
timer at the largest limit and changes nothing else at the ports. With
``REPLAY_TIMEOUT`` at 0xFFFE or less, written at any time, C1 is C0 cycle
for cycle.

- The timer never counts past 0xFFFF. With ``REPLAY_TIMEOUT`` at 0xFFFF it
  stays full from the cycle after it reaches 0xFFFF until it restarts, so
  the timeout replay comes within the bound of section Replay timer, as
  for every other limit.
- The timer compares its count with the limit that the register holds in
  each cycle, and a new limit never changes the count. The full state
  follows the count one cycle late, so the count passes the limit by one
  and then holds while the timer is full (at 0xFFFF it holds at 0xFFFF).
  A limit written while the timer runs or is full takes effect in a cycle
  between the write's data handshake and its response. If the new limit
  is at or below the count, the timer is full and expires in the next slot
  that can take an expiry, so the timeout replay then follows the write,
  not the restart. If it is above the count, the timer counts on from
  where it stands and expires when the count reaches the new limit. In
  earlier steppings the same rule holds while the limit stays at 0xFFFE
  or less.

D0 stepping
-----------

The D0 stepping is the faster speed grade of C1, a new layout for a core
clock of 1.2 GHz (833 ps) and an AXI4-Lite clock of 600 MHz (1,666 ps).
It corrects the go-back-N pass content and the register counts of a
waiting beat 0 (see Errata), and is otherwise C1 cycle for cycle at every
port and register. Every latency in cycles is that of C1: a selective NAK
yields its first replayed beat at most 8 cycles after it is at the pins,
and the PHY sees up to eight beats after it raises
``phy_tx_almost_full``. Times that the document gives in cycles therefore
shrink with the clock. The replay timer counts ``core_clk`` cycles, so a
``REPLAY_TIMEOUT`` written for C1 gives a timeout 12% shorter in time on
D0.

Errata
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Erratum
     - Steppings
     - Description and workaround
   * - Replay timer held off by stale headers
     - A0, B0. Corrected in B1, C0, C1 and D0.
     - The timer does not expire in a slot that holds any acknowledge or
       NAK, including an acknowledge of ``ack`` itself and a stale
       acknowledge or NAK. A link partner that repeats an old acknowledge
       in every slot holds the timeout replay off for as long as it does
       so, and flits that it has lost are not resent. The first slot
       without an acknowledge or NAK after the timer has reached
       ``REPLAY_TIMEOUT`` expires it as usual. To avoid the hold-off, the
       link partner must leave at least one slot free of acknowledges and
       NAKs that free nothing in every ``REPLAY_TIMEOUT`` cycles. A partner
       that acknowledges only newly received flits meets this. Software
       can recognize the condition when ``OCCUPANCY`` shows held flits,
       ``ack`` in ``POINTERS`` does not move and ``TIMEOUTS`` stays still
       for longer than ``REPLAY_TIMEOUT``.
   * - Replay timer at the largest limit
     - A0, B0, B1, C0. Corrected in C1 and D0.
     - With ``REPLAY_TIMEOUT`` at 0xFFFF the timer counts once past the
       limit and wraps to 0, so it is full for one cycle only. When that
       cycle is not the update stage of a slot, no expiry happens and the
       timer counts again from 0, and the timeout replay comes after twice
       the limit. Every smaller limit holds the timer full until the
       expiry. To avoid it, program ``REPLAY_TIMEOUT`` to 0xFFFE or less.
   * - Go-back-N pass without the flits on their way
     - A0, B0, B1, C0, C1. Corrected in D0.
     - A pass ends at the first flit whose beat 1 had not been at the port
       when the pass started, and a NAK of the last sent flit starts no
       pass, also while new flits are on their way. Up to three new flits
       that leave after the header and ahead of the pass are therefore
       never replayed, at every holding-queue depth. For example, with
       data flits at full rate and the beat 0 of flit ``n`` at the pins in
       cycle 29+2n after reset, a NAK 14 at the header pins in cycle 81
       gives new flits 26 to 29 in cycles 81 to 87, replays of 15 to 26 in
       cycles 89 to 111 and new flit 30 in cycle 113, and flits 27 to 29
       are left out. A timeout pass misses flits in the same way. A
       go-back-N receiver at full load, which discards every flit after a
       gap until the replay arrives, finds a new gap after every pass and
       NAKs again, so the link does not settle while the load lasts. In
       the testbench's go-back-N receiver run (one corrupted flit near
       cycle 1,000 and full load for 3,000 cycles, part of ``test=goback``
       on D0), C1 gives 37 NAKs and 941 flits delivered (``make
       d0-bench-c1``), against one NAK and 1,399 flits on D0. Each pass delivers flits that the next
       acknowledge or NAK frees, so the count of replays without progress
       never passes 1, and ``phy_retrain`` does not rise at a
       ``RETRAIN_THRESHOLD`` of 1 or more. The block has no workaround,
       and the link recovers when the load stops. A link partner avoids
       the loop if it keeps the flits after a gap or asks for each missing
       flit by selective NAK.
   * - Register counts of a waiting beat 0
     - A0, B0, B1, C0, C1 at a holding-queue depth of 1. Corrected in D0.
     - With ``HOLD_FLITS`` at 1, a data beat 0 can be taken and then wait
       in the block for room in the holding queue, for example when
       ``phy_tx_almost_full`` rises. Until it moves on, ``next`` in
       ``POINTERS`` and the held flits in ``OCCUPANCY`` read one less. For
       example, with flit 10's beat 0
       taken in cycle 42 and the flag high from about cycle 41, both read
       10 instead of 11. The flit still leaves with its own number, so
       only the register reads are wrong. The steppings are built at a
       depth of 3, where no beat waits, and are not affected.
