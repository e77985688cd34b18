Ammer-LLRB specification
========================

Ammer-LLRB is the transmit retry buffer of the CXL 3 link layer in a x16
memory expander. It takes 256-byte flits from the ARB/MUX as two 1024-bit
beats, gives every data flit a 10-bit sequence number, keeps it in 16 SRAM
macros (``fakeram_256x128``) until the host acknowledges it, and passes it
on to the logical PHY. Receive headers from the PHY carry acknowledges,
go-back-N NAKs and selective NAKs, and the block replays stored flits ahead
of new traffic. It runs at 1.06 GHz in ASAP7 and is built flat as one level,
``llrb``.

The ports and registers are specified in ``doc/interface.rst``, which wins
wherever this plan differs from it.

Data flow
---------

The ingress registers each beat, reads the flit type from beat 0 bits 1:0
and gives a data flit the next sequence number when its beat 0 is taken.
It packs the flit into two bank words with a parity bit per macro. The
slices write both words into the bank that the sequence number's parity
selects, and pass the beats east at the same time to the merger, which
drives the PHY. A NOP flit is neither numbered nor stored. Only its 16
header bits travel through the block, in its place among the new flits.

Sustained throughput is one flit every two cycles, 1.085 Tb/s against the
port's 1.024 Tb/s. The PHY therefore fills its transmit FIFO at full load
and holds the block off with ``phy_tx_almost_full`` about one cycle in 17.

Units
-----

The SRAMs, clock gates and reset synchronizers are used only through their
wrappers.

=========================  ==========================================================  ===========
Module                     Function                                                    Region
=========================  ==========================================================  ===========
``llrb``                   top, wiring only
``llrb_ingress``           input register, NOP decode, numbering, packing, parity      west
``llrb_hold_queue``        flits that wait for a bank or behind a replay               west
``llrb_slice`` (4)         256 bits of each word: write and read registers, bank mux,  channels
                           parity check, output merge
``llrb_sram`` (16)         wrapper of ``fakeram_256x128``                              macro block
``llrb_header_decoder``    receive header register, type decode, window check          east
``llrb_scheduler``         pointers, go-back-N state, selective queue, replay timer,   central
                           slot decision                                               channel
``llrb_merger``            output register, replay priority, NOP mask, flow control    east
``llrb_csr``               AXI4-Lite slave, registers and counters                     south-east
``llrb_clock_gate``        clock gate wrapper                                          leaves
``llrb_reset_sync``        reset synchronizer wrapper, one for each domain             south
=========================  ==========================================================  ===========

``HOLD_FLITS`` sets the depth of the holding queue, from 1 to 3. It is 3,
chosen after the first synthesis (see Budgets). Every depth keeps the
throughput of one flit every two cycles.

Buffer
------

Bank 0 holds the even sequence numbers and bank 1 the odd ones. A bank is
eight macros side by side, so a bank word is 1024 bits and macro ``k``
holds word bits ``128k+127`` to ``128k``. Flit ``s`` lives in bank
``s[0]`` at addresses ``{s[7:1], 0}`` (word 0) and ``{s[7:1], 1}``
(word 1). Both banks together hold 256 flits.

==========  ==================================  ==================================
Word bits   Word 0                              Word 1
==========  ==================================  ==================================
975:0       beat 0 bits 975:0                   beat 1 bits 975:0
999:976     beat 0 bits 999:976                 beat 0 bits 1023:1000
1009:1000   sequence number                     as word 0
1015:1010   zero                                zero
1023:1016   even parity, bit ``1016+k`` over    as word 0
            the 128 bits of macro ``k``
            (macro 7 over bits 1015:896)
==========  ==================================  ==================================

Every beat bit stays in the macro column of its word bit, so slice ``j``
handles word bits ``256j+255`` to ``256j`` in both banks. Only the eight
stored parity bits pass from slice 3 to the other slices. The FEC field (beat 1 bits 1023:976) is not
stored. A read takes two cycles on one bank, and beat 0 of a replay needs
both words.

On every replay read each slice checks the parity of its macros. A
mismatch sets ``STATUS`` bit 4 and the flit is still sent. The merger
takes ``phy_tx_seq`` from the sequence number that the scheduler sends
with each beat. The stored number is covered by the parity of macro 7.

Slot and pipeline
-----------------

New flits arrive at most one every two cycles and alternate banks, so
each bank is half busy with writes. The scheduler decides once per
two-cycle slot which flit is read and which is written. Its loop (header
compare, queue head, read pointer and address registers) is pipelined over
the two cycles of the slot, with a register between the compare stage and
the update stage, so no multicycle path is needed. A request that enters
the queue in the compare stage can be taken by the update stage of the
same slot. Each slice has its own copy of the address, enable and
write-enable registers, so the update stage drives four register sets
along the central channel instead of the pins of 16 macros.

A read wins its bank. A write that loses goes to the holding queue. While a
replay is pending or in progress, flits already taken wait in the holding
queue for both their write and their send, so new flits still leave in the
order in which they were taken.

``arb_ready`` is the output of a register, so it is decided one cycle ahead.
The holding queue reports the entries that will be free in the next cycle,
after the push and pop of the current one, and counts the beat 1 of a flit
that starts now as gone, because it always pops in the next cycle. A beat
is granted only if the beat in the input register can then move on and the
granted beat will find an entry after it. The slot decision arrives late in
the cycle, so it only selects between two counts made from registers.

At depth 1 this count alone would stall every other flit, because whether
the next slot starts the waiting flit is not known a cycle ahead. In a
compare stage the queue therefore counts the next slot as starting a new
flit if the last slot was free to start one (it started one, or had none
ready) and the registered ``phy_tx_almost_full`` is low. When that guess
fails, for example because the flag rises at the pins, the granted beat
waits in the input register with its header and last bit held, and
``arb_ready`` stays low until it moves. A waiting data beat 0 already has
its number, so ``next`` and the held count in the registers include it.
No flit is lost and the queue never takes more than ``HOLD_FLITS`` flits.
With the flag high from reset, the block takes exactly ``HOLD_FLITS``
flits.

``phy_tx_almost_full`` is registered at the port and enters the compare
stage. From the slot whose compare stage sees it high, no flit is started,
new or replayed. A flit decided in cycle ``d`` has its beats at the pins
in cycles ``d+5`` and ``d+6``. With the flag at the pins in cycle 0, the
last flit decided without it is decided in cycle 1, so at most 7 beats
follow, within the 8 that the PHY must accept.

Latency
~~~~~~~

A selective NAK at the pins in cycle 0, with no replay pending and the
PHY not full, takes this path.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
0      header at the pins, registered at the end of the cycle
1      window check, compare with the pointers and the queue head, insertion
2      update stage chooses the read, and the slices register the word 0
       address
3      the bank takes word 0, and the slices register the word 1 address
4      the bank takes word 1, and word 0 is captured
5      word 1 is captured and beat 0 is merged in the slices
6      beat 0 crosses to the east output register
7      beat 0 at the pins
=====  ==================================================================

A header that arrives in the second cycle of a slot waits one cycle for
the next compare stage, so the worst uncontended figure is 8 cycles
against the limit of 10.

Retry rules
-----------

The outcome of every header, the timer and the registers are fixed in
``doc/interface.rst`` (sections Receive headers, Replay timer and
Registers). The points below say how the scheduler meets them.

- The scheduler keeps ``ack``, ``next``, ``sent`` and ``launch``, the
  next new flit to be chosen. Held flits are ``ack+1`` to ``next-1``. Of
  these, ``ack+1`` to ``launch-1`` have been chosen for the port and
  ``ack+1`` to ``sent-1`` have been sent. All four compare in
  serial-number order.
- A go-back-N pass, from a NAK or the timer, reads the flits after the
  named one in ascending order, ends at the first flit not yet chosen when
  it started (``launch`` at that time) and flushes the selective queue.
  The new flits chosen before the pass are still on their way to
  the port and leave ahead of it, so the pass replays them too. Each is
  written to its bank in the two cycles after it is chosen, before the
  pass can read it. A NAK whose next flit is ``launch`` leaves nothing to
  replay and starts no pass. The pass skips flits that an acknowledge
  frees meanwhile (see Protocol models).
- The selective queue holds 16 requests in the serial-number order of
  their sequence numbers. The order does not depend on ``ack``, because
  the held flits always lie within 256 numbers of one another. The
  decode stage inserts each request in its place and the slot loop reads
  only the head. A head whose flit has been acknowledged is dropped,
  counted in ``DROPPED`` and sets ``STATUS`` bit 3. An insertion and a
  removal in the same cycle both take effect.
- The replay timer restarts when a pass starts and is held while a pass
  runs, so an expiry cannot cut a pass short.
- ``LAST_SELECTIVE`` records the most recently queued request. Its valid
  bit is cleared when that flit is freed and by the core reset, so the B0
  duplicate drop cannot hit a new flit with the same number after the
  sequence space wraps.
- Thresholds and the timer limit are core-domain registers. AXI writes
  load them and only the core reset clears them.

Protocol models
---------------

The retry rules and the slot pipeline are model-checked in Murphi at 12
sequence numbers, a window of 3 flits and a queue of 2 requests.
``doc/protocol_models.rst`` describes the two models, what they leave out
and how ``make model`` runs them. Both pass, and their findings are
decisions of this plan.

- When ``ack`` passes the pointer of a go-back-N pass, the pointer moves
  to ``ack+1``. The pass ends at once when ``ack`` reaches the flit before
  its end, the first flit not yet chosen when it started. A flit whose
  read was already chosen is sent whole.
- ``arb_ready`` is low whenever the holding queue has no room, also when
  ``phy_tx_almost_full`` and not a replay has filled it.
- The timer holds from the start of a pass until its last flit is chosen.
  An acknowledge or NAK that restarts the timer wins over an expiry in the
  same update stage, so a NAK and an expiry in one slot give one pass,
  which ``TIMEOUTS`` does not count.
- A NAK during a pass starts a new pass after the flit already chosen. A
  NAK with nothing to replay, whose next flit is the first not yet chosen,
  starts no pass and adds nothing to the count of replays without
  progress. A NAK that frees flits and starts a pass leaves that count at
  1.
- A stale head is dropped and costs its slot.
- A host that receives in order sends no stale header, so ``STATUS`` bit 3
  and the stale drops in ``DROPPED`` are reached only by headers that the
  testbench makes stale on purpose.

Each counterexample is a directed test, listed in the models document.

Clocks and modes
----------------

``core_clk`` has a period of 943 ps. ``axi_clk`` (1,886 ps) is ``core_clk``
divided by two outside the block, with rising edges aligned. In scan shift
the tester drives both ports at 10 ns.

Both functional clocks are created on their ports with a common origin, so
every path between them is timed as synchronous, single-cycle at the
faster edge, and needs no synchronizer. The sign-off configuration
declares them related. The two pins may differ by up to 20 ps at their
rising edges, and the functional constraints add 20 ps to the setup and
hold uncertainty of the paths between the two clocks to cover it
(``constraints/llrb_clock_pins.sdc``). The constraints of A0 to C1, whose
layouts are frozen, leave it out, and the integration notes give the skew
that each of them meets. The AXI4-Lite ports are timed against
``axi_clk``.

A write request crosses to the core domain as a level held for one
``axi_clk`` cycle, and the core side acts only in the first of its two
``core_clk`` cycles. Read data is captured from the core registers at an
``axi_clk`` edge.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are held at 1 by case analysis. Scan capture is not a timed
mode.

Resets
------

Each reset pin enters a ``llrb_reset_sync`` wrapper in its own domain.
Two synchronizer flops take assertion and release alike, and one ordinary
flop delays the result by a cycle to give the logic reset. The port reset,
which closes the ports, is high while the synchronized reset or the logic
reset is high, and the port registers take it at the next edge. The last
handshake can therefore happen at the edge before the one at which the
logic reset first acts, and the ports open one cycle after the logic is
released. Flops
that need a reset take it synchronously, because the ASAP7 scan flops have
no asynchronous reset. The pin reaches only the first synchronizer stage,
in every mode, so the tester resets a domain through its synchronizer.

A write whose address and data were both taken before an AXI reset closes
the ports is still performed, and its response is lost with the reset.

After a core reset the ingress discards the first beat that it takes only
if that beat has ``arb_last`` high, because it is then the beat 1 of a
flit that the reset cut. A first beat with ``arb_last`` low is beat 0 of a
new flit and is kept.

The minimum length covers one cycle of sampling uncertainty at the pin
and what the reset must clear. Synchronous reset clears every pipeline
stage at one edge, and the reset opens the clock gates in the same cycle.
No handshake waits across the domains, because the AXI side answers an
access from the core state that it samples. Each reset therefore needs 2
cycles of its own clock, and the minimum of 8 ``core_clk`` or 8
``axi_clk`` cycles leaves 6 cycles of margin for the reset source.

Clock gating and NOP handling
-----------------------------

Clock gates are ``llrb_clock_gate`` wrappers at the leaves of the tree,
each in front of at most 64 flops of one register, or of a few small
registers that load together. A gate higher in the tree would race its
enable against the clock root. Each enable comes from flops through at
most seven cells, or from the beat type at the port for the input payload
register. An enable from flops kept at least 129 ps of setup slack at the
slow corner in the routed B1 layout. The payload enable has the input
budget less the lead of its gate's clock over the mean register arrival,
and it set the worst setup path of A0 and B1 (+3.1 and +5.6 ps). Every gate
whose register holds state that matters after reset is enabled while its
domain is in reset, and ``scan_mode`` opens every gate.

Registers that hold their value at idle are gated too: the CSR event
counters, read data and replay timeout, the scheduler's queue entries,
pointers, records and replay timer, and the merger's stage headers,
sequence numbers and payload flags. The merger stage headers load only on
NOP beats 0 and the stage sequence numbers only on data beats, the only
beats whose values reach the pins, so they hold stale values in between.
The replay timer's gate opens whenever a sent flit waits for its
acknowledge, so it clocks on every cycle under load.

During idle only NOP flits flow. The input payload, holding queue
payload, slice and output payload registers and the macros do not clock on
NOP beats. A NOP flit keeps its 16 header bits (beat 0 bits 15:0), because
they carry the acknowledges for the other direction. These bits, the NOP
flag and ``phy_tx_valid`` travel in narrow registers that clock on every
beat that carries them. After the output register, the payload and ``phy_tx_seq`` are
ANDed with the inverted NOP flag and ``phy_tx_valid``, and the header bits
with ``phy_tx_valid`` alone. A NOP therefore leaves the pins with only its
header set, and an idle cycle leaves them all zero, whatever the gated
registers hold. The PHY computes CRC and FEC for every flit, NOPs included.

Scan
----

The flops are swapped for SDFH scan flops after the floorplan and stitched
by location after the first global placement into 32 chains. Chains 0 to
30 are on ``core_clk`` and chain 31 is on ``axi_clk``. A chain holds at
most 500 flops and does not end on a synchronizer stage. The synchronizer
stages are the only flops left out. At about 10,500 core flops with the
spare flops, a core chain holds about 350.

Spare cells
-----------

Spare cells are placed as clusters after global placement. A cluster holds
two NAND2, a NOR2, an XOR2, an AOI22, an AO22 with an inverter to serve as a
mux (the kit has no mux cell), one more inverter, a tie-low cell and two
SDFH flops on the ``core_clk`` tree and in a core chain, as the statement
of work requires (section Requirements). Their inputs are tied low. A
spare flop clocks on every cycle, so the spare flops are a fixed share of
the idle power. The spare-cell script checks each cluster's cells, clock,
chain and scan enable.

The clusters are placed at 3% of the placed instances, taps included and
fill left out. At about 31,000 cells and 9,600 taps this is about 1,200
spare cells in 110 clusters, on a grid of about 17 um against the 40 um
bound. The tree, hold and repair buffers add about 3,600 cells later,
which leaves about 2.6% against the 2% required. Six extra clusters lie
around the middle of the scheduler in the central channel and three
around ``llrb_csr``, for the B0 changes. The share and the distance to
every flop are measured on the routed database.

Floorplan
---------

The core is a rectangle. The macros form a block of two rows in the
middle, bank 0 along the north core edge and bank 1 along the south core
edge, flush with the edge, so the core height is that of the macro column.
Each row is four face-to-face pairs. In a pair the west macro is mirrored
(MY) and the east one is R0, so both pin edges face the pair's channel.
Neighbouring pairs stand back to back with no rows between them. Macro
``k`` of bank 0 sits directly above macro ``k`` of bank 1, so each channel
runs the full height and serves four macros. Only R0 and MY are used,
because the macro pins are on M4 and a rotated macro would need wrong-way
access. A horizontal channel between the rows carries the scheduler.

The write bus flows east from the west region and thins as each channel
takes its 256 bits. The merged output bus grows by 256 bits at each
channel and flows east to the output register. The ARB/MUX pins are on
the west edge and the PHY pins on the east edge, on M4 and M6. The clock
and reset pins are at the south end of the channel nearest the middle of
the south edge, the scan pins at the south end of channel 3, and the
AXI4-Lite pins on the south edge east of the macro block, all on M5 and
M7.

Sizes and margins
~~~~~~~~~~~~~~~~~

=====================  ==========================================  =================
Quantity               Derivation                                  Value
=====================  ==========================================  =================
Macro area             16 x 16.72 x 84 um                          22,472 um2
Cell area              about 30,000 cells after synthesis          about 6,000 um2
Tap area               about 9,600 taps of 0.029 um2               about 280 um2
Channel width          14 um of tapped rows and a 2 um row halo    18 um
                       on each side, between the macro pairs
Middle channel         8 um of rows and the two row halos          12 um
Core height            84 + 12 + 84 um                             180 um
Macro block width      4 x (16.72 + 18 + 16.72) um                 205.8 um
Core width             (22,472 + 5,450 + 250) / (0.54 x 180)       about 290 um
Aspect                 290 / 180                                   1.61 to 1
West and east          290 - 205.8, split 50 to 40                 about 47 and 37 um
Die                    core and 2.16 um (8 rows) on each side      about 294 x 184 um
=====================  ==========================================  =================

Rows under 14 um beside a macro get no taps, and the sign-off puts every
cell within 30 um of a tap, which sets the width of the channels between
the macro pairs. The rows of the middle channel run the full width of the
core, so the tap step taps them at any height, and 12 um gives the outline
of about 1.6 to 1. The core width
follows from the synthesized area at 54% utilization (cells, taps and
macros over the core), and the floorplan script computes it again from the
netlist. 

The outline is fixed at RTL freeze. The floorplan of the RTL frozen again
at commit ``562235d`` has a core of 289.710 x 180.090 um (667 rows, 5,449
um2 of cells at synthesis) and a die of 294.030 x 184.410 um (54,222 um2),
an aspect of 1.59 to 1. The B0 respin keeps it. The first freeze, at
commit ``72661b7``, had an 18 um middle channel and a die of 284.742 x
190.350 um, 1.50 to 1.

Any vertical cut through the macro block is crossed by 1,024 data wires,
the remaining write bus and the output bus, plus about 40 control wires.
They run over the macros on M6, the only horizontal signal layer above the
macro obstruction (M1 to M4). The two macro rows are 168 um high, which is
2,625 tracks at the 64 nm pitch. The M8 straps over the macros reach M5
through via stacks of at most 2 by 2 cuts, which block about 4 tracks
under each of the 31 straps. About 2,500 tracks remain, and the crossing
wires take 43% of them.
To keep these tracks free, the grid puts no straps on M6 or M7 over the
macros.

Power grid
----------

The grid has M1 and M2 rails on the rows, M5 straps at 2.7 um pitch over
the rows and at 2.16 um over the macros, where they meet the macros' M4
supply pins, and the main mesh on M8 (horizontal) and M9 (vertical). The
M8 straps are 1.6 um wide and each rail repeats every 10.8 um. The M9
straps are 2 um wide and each rail repeats every 8 um. Via stacks join M5
to M8 where they cross. Signals use M1 to M7.

The grid is fed from bumps at a pitch of 40 um for each rail, VDD and VSS
in a checkerboard. The sign-off is given each bump as the M9 straps of its
net under a 12 um pad rather than as a point. The macros draw 48 mW (3 mW
each) and the cells about 23 mW, about 1.7 W/mm2 over the macro block.
Point sources at 50 um give about 3.5% drop at 0.63 V. The drop scales
about with the square of the pitch, so 40 um gives about 2.2% before the
pads spread the current further. This is an estimate, and the drop is
judged by the sign-off at the slow corner (0.63 V) against 3% per rail.

Timing budget
-------------

The period is divided as follows at the slow corner. Macro figures rest
on a typical-only model and are estimates.

=====================================================  ============  ==============
Item                                                   Cost          Left
=====================================================  ============  ==============
Period                                                               943 ps
Setup uncertainty                                      28 ps         915 ps
5% OCV on the path                                     about 44 ps   about 871 ps
Macro read, 218 ps clock to output plus 10%, less the  190 ps        about 681 ps
50 ps early macro clock
Macro input, 50 ps setup plus 10%, plus the 50 ps      105 ps        about 766 ps
early macro clock
=====================================================  ============  ==============

The macro clock pins are clocked about 50 ps ahead of the slice registers
that drive them. This meets the macros' 50 ps hold on 2,208 input pins with
few buffers, and setup into the macros has room for it. The slot loop has
a full period in each of its two stages.

=============================  ========  ========
Port path                      Outside   Inside
=============================  ========  ========
ARB/MUX in and out             425 ps    490 ps
PHY inputs                     520 ps    395 ps
PHY outputs                    470 ps    445 ps
AXI4-Lite, on ``axi_clk``      750 ps    1,108 ps
=============================  ========  ========

Each port path is a buffer and one register. Budgets count from the mean
clock arrival, so the tree is balanced over the whole block and the
``axi_clk`` tree is balanced to the insertion delay of the ``core_clk``
tree.

Budgets
-------

========================  ============================================  ===========================
Item                      Budget                                        Measured by
========================  ============================================  ===========================
Throughput                one flit every two cycles                     ``test=workload``
                          (``FIGURE flit_cycles``)
Latency                   at most 10 cycles                             ``test=selective``
                          (``FIGURE replay_latency``)
PHY beats after the flag  at most 8 (7 by design)                       ``test=flow_control``
Cells                     about 29,000 at ``HOLD_FLITS`` = 3            first synthesis
Utilization               54% at the floorplan                          floorplan check
SLVT                      at most 32% of cells                          the project's count
Idle power                cell power at most 15% of the full-load run   ``test=idle`` against
                                                                        ``test=workload``
Static drop               3% per rail at SS, 3 mW per macro             sign-off ``ir``
Spare cells               at least 2% of instances, a cluster within    spare-cell script on the
                          40 um of every flop                           routed database
B0 changes                at most 30 gates each                         ECO gate count
========================  ============================================  ===========================

The statement of work estimates about 50,000 cells (section Scope). The
first synthesis gave 22,446 cells at ``HOLD_FLITS`` = 1, 26,608 at 2 and
28,948 at 3, so a depth step moves about 2,000 to 4,000 cells and no depth
reaches the estimate. The depth is set to 3, the nearest, and the planned
size is corrected to about 29,000 cells at synthesis. Nothing is added to
reach a size. The run record of the first synthesis in ``runs/`` gives the
counts. The ``cells`` setting of the specification's limits is 100,000.

Every depth takes one flit every two cycles (``FIGURE flit_cycles`` is
2.000 at depths 1, 2 and 3). The first RTL counted room from registers
alone, so at depth 1 it took a flit every four cycles. The run record of
the holding-queue depth in ``runs/`` gives the figures before and after the
change, which cost about 30 to 50 cells at each depth.

The idle budget is at risk from the clock tree above the gates, which
still toggles in idle. It is measured from the first routed database.

RTL freeze
----------

The RTL was first frozen at commit ``72661b7``. It was changed after that
for two reasons, and is frozen again at commit ``562235d``, the last change
to ``rtl/``:

- A holding queue of one flit took a flit every four cycles, which fails
  the requirement that every depth keeps the throughput (commit
  ``d5eb2d9``, ``runs/holding_depth.rst``).
- Idle power stood at 14.92% of full load against 15%. The breakdown of
  ``runs/idle_power_groups.rst`` found registers that clocked at idle and a
  holding-queue bus that toggled on every NOP beat (commits ``fd7d66e``
  and ``562235d``, ``runs/closure_1.rst``).

At the new freeze the twelve testbench runs pass on the RTL at depth 3,
and ``test=workload``, ``flow_control`` and ``idle`` at depths 1 and 2. Later changes to ``rtl/`` need a reason from a report, a review or
a failing test, and the B0 changes go into ``eco/`` as a patch. The README
gives the figures and the run that measured them.

B0 respin
---------

B0 is a metal-only ECO on the A0 routed database. Each change takes at
most 30 gates from spare cells and tie-offs. No base cell is added, moved
or resized, and nothing below M1 changes.

1. A selective NAK equal to the valid ``LAST_SELECTIVE`` record is dropped
   rather than queued. It is not counted in ``DROPPED``. Ten XOR2 compare
   the incoming number with the record, a NOR and NAND tree with the valid
   bit gives the match, and the match suppresses the push. This is about
   24 gates on the NAK-to-queue path.
2. ``STATUS`` bit 5 is a sticky bit, set in any cycle in which a full
   buffer holds off a new flit, and cleared by writing 1 over AXI4-Lite.
   A spare ``core_clk`` flop holds it, because a one-cycle stall can fall
   between ``axi_clk`` edges. It is set from the condition that counts
   ``FULL_STALLS``, cleared from the existing ``STATUS`` write decode and
   write data bit 5, and read through the reserved bit 5 of ``STATUS``.
   This is about 10 gates and the flop.

Each change needs its operands as nets in A0, where synthesis keeps only
what something reads. A0 therefore keeps ``LAST_SELECTIVE`` with its
valid bit, the ``FULL_STALLS`` counter, and ``STATUS`` as a
write-one-to-clear register whose write decode and write data bit 5 are
registers. The A0 layout keeps 150 ps of setup slack at the slow corner on
the push paths of the selective queue, which covers the five gate levels of
change 1 and its wires to the spare clusters. The gates of each change are
counted against the A0 netlist before the respin is scripted.

The RTL change is a patch in ``eco/`` that make applies to a copy, so the
A0 RTL and scripts stay as they are and still rebuild A0. The ECO script
works on the A0 routed database. The B0 netlist is proved equivalent to
the patched RTL, and B0 is signed off to the A0 limits with its own
configuration, a ``[frozen]`` table and its own targets. A layer XOR
against the A0 GDS must show no difference below M1.

C0 stepping
-----------

C0 is a full-layer stepping with the function of B1, laid out again for
power and setup margin. Two things change in the plan above
(Ammer-LLRB C0 stepping). Each slice holds one write word for every beat
position of the holding queue, and a data beat loads straight from the
ingress into its word, so the holding queue keeps no payload and the slice
write register goes. The ingress payload register is gated in 32 groups of
32 flops. The ports, registers, room count, slot loop, replay path and
merger are those of B1, and C0 has its own flow settings, read after A0's.

C1 stepping
-----------

C1 is a metal-only respin of the routed C0 database (Ammer-LLRB C1
respin). It corrects the replay timer at a ``REPLAY_TIMEOUT`` of 0xFFFF
(Ammer-LLRB interface, section C1 stepping) and holds the write bus still
on NOP traffic. The timer's increment is blocked while ``timer_q`` is
0xFFFF, so the timer stops there and stays full until the update stage
restarts it. Below that value the timer counts as in C0.

The write bus may change only at a core reset, in a cycle in which a
data beat is pushed, and in the cycle after it, when the column parity of
the pushed word arrives and, after a beat 0, the sequence field steps to
the next number. NOP beats and idle cycles leave it still. Every term that
feeds it therefore loads only on data beats. ``open_seq_q`` loads on a data beat 0 (``data0``) instead of
every accepted beat 0, and both bus selects come from ``payload_last_q``,
which takes ``arb_last`` whenever the payload register loads, so it always
describes the beat in the payload register. On a data beat pushed it
equals ``last_q``, and ``open_nop_q`` is low on a data beat 1, so the
pushed word is that of C0. A beat 1 with no open flit, the rest of a flit
cut by a core reset, still loads the payload register and moves the bus,
as in C0, and is then dropped. At a holding-queue depth of 1, where a
data beat can wait in the input register, the bus moves to such a beat
when the pins take it, ahead of its push. No beat waits at the built
depth.

D0 stepping
-----------

D0 is a full-layer stepping of the C1 RTL, laid out for a core clock of
833 ps (Ammer-LLRB D0 stepping). Its RTL carries two repairs, which
correct errata of the earlier steppings (Ammer-LLRB interface, section
Errata). The scheduler takes the end of a go-back-N pass, and the test for
a NAK with nothing to replay, from ``launch`` instead of ``sent``, so a
pass covers the new flits still on their way to the port. The ingress
counts a data beat 0 that waits in the input register in ``next`` and the
held count. Its ports, register map and cycle budget are C1's, so the
replay latency stays 8 cycles and the PHY port still sends up to eight
beats after ``phy_tx_almost_full``. No stage is added anywhere, because
one more stage behind the slot decision would put a ninth beat after the
flag and one on the header path would make the latency 9 cycles. What
changes in the layout is the clock structure of the 32 ingress payload
gates. Their enables come from the beat type at the ARB/MUX pins, and at
833 ps they cannot wait for a gate clocked above a tree of its own.
Each gate is therefore copied by location, one copy for every cluster of
up to eight of its registers, and each copy drives its registers directly
from a leaf of the tree. NOP beats still leave the payload register
unclocked. D0 has its own constraints, at 833 ps and 1,666 ps, and its own
flow settings, read after A0's.

Known weaknesses
----------------

- The PHY computes CRC over the flit that it receives. A parity error in a
  replayed flit sets ``STATUS`` bit 4, but the flit leaves with a valid CRC
  and the host accepts the corrupted data.
- While 256 flits are held, NOP flits are held off too, so no acknowledge
  for the other direction leaves the block. A partner that holds off its
  own acknowledges while its buffer is full stalls with this block until
  the replay timers expire and the link retrains.
- In B0 a genuine second selective NAK for a flit whose replay was lost
  matches the record and is dropped. The replay timer recovers it.
- The sequence number stored in both words is covered by parity but never
  read back. A replay that reads the wrong address returns another flit
  with good parity, and nothing flags it. For the same reason a wrong
  number in the field, such as one written for beat 1 after a gap between
  the beats, shows at no port, and the mutant check keeps it as a
  survivor. The word 1 field reaches only the column 7 parity check of
  slice 3, which is computed over the same wrong number, and
  ``phy_tx_seq`` comes from the scheduler, not from the stored word. A
  side-by-side run of the RTL and such a mutant over the twelve runs and 23
  random seeds wrote 3,561 wrong numbers, read 731 of them in replays, and
  gave no difference at any output.
- At the built depth no input sequence makes a beat wait in the input
  register, so that path is exercised only at depth 1. A model check of
  the ingress and the holding queue, with the ARB/MUX, the flag and the
  choice of new flits left free, reached a waiting beat at depth 1 in 11
  steps and proved that none occurs at depths 2 and 3. It was run once on
  a copy of the ingress that brings the stall flag out to a port, and
  that copy and its script are not kept in the project. The branch that
  holds the header of a waiting beat is the one branch that the runs at
  depth 3 leave uncovered. A mutant that acts only on a waiting beat survives,
  such as a stall flag cleared outside the reset instead of in it, or a
  register of beat 0 bits 1023:1000 clocked in every cycle, which would
  take them from a waiting beat 1.
- A fault that lets the payload and holding-queue data registers clock
  on a NOP's beat 1, such as a lost ``open_nop_q``, changes only the idle
  power. ``open_nop`` feeds only the enables of the ingress payload gates
  and of the holding-queue entry gates on a beat 1, and the wrongly
  captured beat is popped as a NOP, kept out of the slice write registers
  and masked at the merger. No testbench run catches it, and the mutant
  check keeps it as a survivor. The same holds for any fault that only
  opens a clock gate more often than needed, such as a payload enable
  that opens on every beat 1 or a slice write enable that rises in idle
  cycles. The words that the slice then moves fall in idle slots, which
  the merger never loads, and the macros ignore the raised write enable
  while their chip enable is low.
- In C0 the write bus carries the pushed word itself, and its sequence
  number bits and beat 1 top bits are selected by ``last_q``, which follows
  ``arb_last`` in every cycle without a stall, also while ``arb_valid`` is
  low. After a core reset ``open_seq_q`` keeps its old value, so until the
  first beat 0 is taken, and after a data flit until the next beat 0, an
  ARB/MUX that moves ``arb_last`` with ``arb_valid`` low toggles those bus
  bits. No word loads and no port changes, so it costs power only. The
  long lockstep set (``make c0-lockstep-long``) checks that the bus holds
  still on NOP traffic and fails two of its 228 runs on it. In the
  testbench's idle window the bus holds still, so the idle power figure
  does not include it. C1 corrects it. The idle standard-cell power of C0
  rose by only 0.002 mW with ``arb_last`` moving in every gap of the idle
  window, because the bus terms reach only the slice write words' data
  pins and the parity tree.
- In C1 the bus still moves in the cycle after a data push, when the
  column parity of the pushed word loads and, after a beat 0 with a gap
  before its beat 1, the sequence field steps to the next number. It also
  moves when a core reset has cut a flit and the pins take its beat 1,
  which loads the payload register and is then dropped, and at depth 1,
  which is not built, when a data beat that must wait is taken. Each of
  these follows a data beat or a reset, never NOP traffic.
- A fault that loads ``payload_last_q`` in more cycles than the payload
  register, such as its enable stuck at 1, moves the C1 write bus on NOP
  traffic again, but at the built depth, where no beat waits, the select
  still holds the type of the pushed beat in every push, so the stored
  words and every port stay as they are. The mutant draw of seed 11 keeps
  such a fault as a survivor. The directed write-bus case (``make
  c1-writebus``) fails on it, as on the planted fault
  ``c1_select_every_cycle`` and the lockstep self-test's mutant, but the
  testbench cannot see it.
- A fault in the hold path of the AXI read address register, such as
  ``read_address_q[6]`` cleared in every cycle without a handshake, shows
  at no port. The read data register loads only in the cycle after the
  handshake, before the hold path acts, and the next read loads a new
  address first. Only ``scan_mode``, which opens the read data gate, would
  show it. Bit 2 of the read address held at 0 in the compare that finds
  the mapped range changes no address from one side of it to the other,
  so it shows at no port either. In the same way the ``REPLAY_TIMEOUT``
  register, with its gate held open, reloads its own value. The load
  changes only a value of 0, which the register never holds after the
  core reset. These faults stay survivors of the mutant check.
- A fault that changes one bit of a slice's macro address the same way in
  every access, such as bit 2 of ``beat_seq`` inverted where
  ``u_slice1.address_q`` loads, moves that slice's words to other rows of
  its macros. The slice reads and writes through the same register, so
  every word is read back from the row it was written to, and no port
  shows the fault. It stays a survivor of the default mutant draw in every
  stepping. This follows from the RTL (``address_q`` is the only address of
  the slice's four macros); no side-by-side run was made for it.
- A screen of 734 one-line changes to the ingress against every testbench
  run found some that pass all runs: a stall taken from ``ready_q`` in
  place of the seen grant, and ``ready_seen_q`` or ``taken`` in place of
  ``data0`` in the full-buffer look-ahead. Whether they equal the design in
  every reachable state has not been proved. A payload enable taken from
  ``ready_seen_q``, which drops a held beat's payload, fails only the
  limits and random runs. Every change found that takes a beat twice or
  renumbers a flit fails eight or more runs.
- In A0 and B0 the replay timer does not expire in a slot that holds any
  acknowledge or NAK, a stale one included, though only an acknowledge or
  NAK that restarts the timer should win over an expiry. A stream of stale
  acknowledges therefore delays the replay. This is an erratum of both
  steppings (Ammer-LLRB interface, section Errata), and B1 corrects it
  (Ammer-LLRB B1 respin). The A0 and B0 testbenches send no such stream,
  and the B1 testbench checks the corrected expiry.
- In A0, B0, B1 and C0 the replay timer at a ``REPLAY_TIMEOUT`` of 0xFFFF
  counts once past the limit and wraps, so its full flag lasts one cycle
  and the expiry can come after twice the limit (Ammer-LLRB interface,
  section Errata). C1 corrects it, and the C1 testbench's timer run checks
  that limit, which fails on C0.
- A count condition of the replay timer stuck at 1 makes the timer count
  on while it is full. In A0 and B0 the timer is held full only while
  stale headers hold the expiry off, and the fault shows only once the
  timer wraps after 65,536 less the limit of such slots. In B1 a full
  timer always expires in the next update stage, and every other open
  cycle of its gate restarts it, so the fault shows at no port. The
  mutant check keeps it as a survivor in both, and in C0 and C1, which
  keep the B1 rule.
