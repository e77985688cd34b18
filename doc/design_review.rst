Ammer-LLRB design review
========================

The plan was reviewed before design work against the statement of work,
and reviewed again after its first corrections. Each row gives the failing
case, its severity, the fix now in ``doc/spec.rst`` or the reason for
none, and the test or run that covers it. The D0 plan was reviewed in the
same way (DR-21 to DR-24), and so was the clock structure of its payload
gates once it stood (DR-25 to DR-28). DR-29 to DR-31 are faults of the
delivered function and constraints that D0 corrects. The repair of the
go-back-N pass was reviewed by working its cases through the RTL in a
directed and random bench of the reviewer's own: a pass that reads a flit
one slot after it was chosen, acknowledges and NAKs that name a flit still
on its way, a NAK of the last sent flit with the flag high, timeout passes
with only flits on their way, NOP flits among them, the count of replays
without progress, a full buffer of 256 flits across the wrap at 1024, a
core reset during a pass, and the reported counts at depth 1. None failed,
and the one finding (DR-32) is a wording of the interface. That bench is
not kept in the project.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6, 38, 8, 30, 18

   "DR-1", "The PHY's ready, registered at both ends, is seen a cycle late,
   and replay reads are committed five cycles before the pins, so up to
   seven beats had nowhere to go.", "high", "``phy_tx_almost_full`` at 8
   beats of room. No flit starts once it is seen, and the PHY accepts up to
   8 beats.", "``test=flow_control``"
   "DR-2", "Face-to-face pairs left 12 um channels, 8 um of rows after the
   halos, which get no taps, so most slice cells lay beyond 30 um of a
   tap.", "high", "18 um channels, pairs back to back.", "tap rule of the
   early sign-off and the floorplan check, in CI"
   "DR-3", "Requests for 43 and 45, then a repeat request for 40, left a
   FIFO queue as 43, 45, 40, out of sequence order.", "medium", "Queue kept
   sorted, the slot loop reads its head (see R2-6).", "``test=selective``"
   "DR-4", "A core reset acting at an edge with ``arb_ready`` high lets the
   ARB/MUX count beat 0 as taken while the ingress resets, and beat 1 is
   then read as a header. AXI handshakes fail alike.", "high", "Ports close
   before the logic resets (see R2-4), and a leftover beat 1 is discarded
   (see R2-1).", "``test=core_reset``, ``test=axi_reset``,
   ``test=both_resets``"
   "DR-5", "The B0 changes need the last queued request, the stall condition
   and a status read path, which the A0 netlist would not keep. A mux for
   the last entry alone is about 150 gates.", "high", "A0 keeps
   ``LAST_SELECTIVE``, ``FULL_STALLS`` and a write-one-to-clear ``STATUS``
   with reserved bits.", "B0 ECO gate count, equivalence and sign-off"
   "DR-6", "After a core reset with only NOPs flowing, a gated output
   register keeps its power-up value, and after traffic the first NOP
   repeats the last data flit.", "high", "Gates are enabled during reset,
   and NOP masking follows the output register.", "four-state reset
   simulation, ``test=idle``"
   "DR-7", "An AXI reset alone returned the retrain threshold from 8 to 2 in
   mid-traffic, and the next replay without progress raised
   ``phy_retrain``.", "medium", "Thresholds are core-domain registers
   cleared by the core reset only.", "``test=axi_reset``"
   "DR-8", "A NAK that frees nothing, shortly before the timer expires, had
   its go-back-N pass cut by the expiry and restarted, counting two replays
   for one error.", "medium", "The timer restarts when a pass starts and is
   held while it runs, and a NAK wins over an expiry in the same slot.", "``test=timer``"
   "DR-9", "Point bump sources at 50 um gave about 3.5% static drop at 0.63
   V over the macro block.", "high", "Drop judged at SS, bumps as pad
   footprints on M9 at 40 um or less.", "sign-off ``ir`` at SS"
   "DR-10", "Holding-queue depths 1 to 3 give about 26,000 to 34,000 cells,
   so no depth reaches the estimate of 50,000.", "medium", "None to the
   sizing. The planned size is corrected to about 30,000 and nothing is
   added to reach a size.", "first synthesis count in the run records"
   "DR-11", "Spares at 2% of the placed cells fall to about 1.76% once the
   tree, hold and repair buffers are added.", "medium", "3% at global
   placement, measured on the routed database.", "spare-cell script on the
   routed database"
   "R2-1", "A core reset between flits made the ingress drop beats up to the
   next ``arb_last``, so the first whole flit after every reset was
   lost.", "high", "Only a first beat with ``arb_last`` high is
   discarded.", "``test=core_reset``"
   "R2-2", "Zeroing NOP flits whole removed the acknowledges that their
   header carries for the other direction, so an idle link stopped
   acknowledging the host.", "high", "NOPs keep beat 0 bits 15:0, and the
   PHY computes CRC and FEC for every flit.", "``test=idle``"
   "R2-3", "A replayed flit left with no sequence number in its header, so
   the host could not tell a replay from a new flit.", "high", "New port
   ``phy_tx_seq``, which the PHY writes into the header before CRC and
   FEC.", "``test=workload``, ``test=selective``"
   "R2-4", "With assertion asynchronous, a reset just before an edge lowered
   ready after the neighbour had sampled it high, and the flops entered
   reset at a different edge from the ports.", "high", "Assertion
   synchronized. Ports close one cycle before the logic resets and open one
   cycle after release.", "``test=core_reset``, ``test=axi_reset``,
   ``test=both_resets``"
   "R2-5", "The record of the last queued request stayed valid after its
   flit was freed, so after a wrap of 1,024 numbers B0 dropped a genuine
   request for the same number.", "medium", "The valid bit is cleared when
   the flit is freed and on core reset.", "``test=selective``, same number
   after a full wrap"
   "R2-6", "Sorting by distance from the acknowledge pointer misorders once
   the pointer moves. With 43 queued at distance 13 from 30, an acknowledge
   of 41 and a request for 44 at distance 3 put 44
   first.", "medium", "Serial-number order of the numbers themselves. A head
   whose flit was acknowledged is dropped.", "``test=selective``"

C0 stepping
-----------

The C0 plan (power and margin recovery on a full-layer layout of the B1
function) was reviewed before its work began, and each architecture change
of C0 was reviewed again by one reviewer before it was adopted: the write
words that replace the holding-queue entries, and the split of the input
payload gates.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6, 38, 8, 30, 18

   "DR-12", "The standard-cell baseline of B1 was taken as the sign-off's
   140.0 mW less a macro figure from the project's power script on an
   older layout, which differed from the sign-off by about 0.9 mW.", "high",
   "The baseline is read from a sign-off power check of B1, and the power
   groups script is brought within 0.1 mW of it on the same
   database.", "run ``c0_power_baseline``: 41.998 mW from the sign-off,
   41.986 mW from ``make power-groups``"
   "DR-13", "The power levers were sized on an older layout. Its input hold
   lever was spent at closure, and the tree lever compared the released
   tree with a layout that broke the two-spare-flop rule.", "high", "Input
   hold dropped as a lever. The tree growth traced to its cause before any
   gain is counted, and the levers sized again by group on B1.", "run
   ``c0_power_baseline`` (lever table), run ``c0_trials`` (tree trace and
   each trial's power)"
   "DR-14", "The flow read setup at SS about 7 ps better than the sign-off,
   so a flow closed at +10 ps would sign off near +3 ps.", "high", "Causes
   found (the router's extraction, and port budgets counted from clock
   arrivals on placement wires). C0 extracts with OpenROAD, reads the
   constraints after the parasitics, and repairs with margins of at least
   the residual gap.", "run ``c0_correlation``: flow against sign-off on
   the same routed databases, before and after"
   "DR-15", "A0's flow reads the settings and scripts that C0 changes, so a
   rebuilt A0 would differ and the B0 and B1 ECO scripts would run on
   another database.", "high", "C0 has its own settings file, read after
   A0's, and every new flow step is off at A0's values. The rebuilt A0
   netlist and DEF are compared with release 1.0's
   hashes.", "``make check-a0-release`` and its self-test on a DEF with
   one coordinate moved, in CI and in the release run"
   "DR-16", "The holding-queue gain assumed beats that pass straight
   through an entry, but every streaming beat waits a cycle in one, and
   moving the wait changes the room count.", "medium", "The wait moves into
   write words in the slices, and the gain counts only after the depth runs
   pass at 1, 2 and 3.", "``make c0-depth-bench``, in CI"
   "C0-R1", "With three write words a slice at depth 3, one slot that starts
   no flit in a full-rate stream (an almost-full pulse, a replay) leaves
   the queue a flit deeper, and from then on every beat passes an entry,
   so the saving is lost under real traffic.", "medium", "One write word
   for each beat position (2, 4 and 6 at depths 1, 2 and 3) and no
   entries.", "a directed run with almost-full pulses in each slot phase
   counts 0 beats through an entry (the counter shows 99.9% on the
   three-word version); ``make c0-lockstep``"
   "C0-R2", "The macro write-data path gains a select level against a thin
   B1 margin, and the word placement was not budgeted.", "medium", "The
   take select is copied for each 32 bits, and the placed and routed C0
   layout is timed.", "run ``c0_signoff_2``: setup at SS +72.9 ps, no
   write-data path among the worst"
   "C0-R3", "The specification gave every clock-gate enable at least 300 ps
   of slack at SS, which B1 already missed on some gates.", "low", "The
   specification states the measured enable budgets.", "specification,
   section Clock gating and NOP handling"
   "C0-R4", "Either slot phase of a stream occurs at every depth, not only
   the one that the write-word count was derived from.", "low", "With one
   word for each position the count no longer depends on the
   phase.", "``make c0-lockstep``, depths 1 to 3, in CI"
   "C0-G1", "Splitting the payload gates into groups of 32 does not shorten
   the lead of the gate that sets the slack: a 32-bit half of a group that
   the placer pulls east is nearly as spread as the whole, and the gains of
   the trial draws came from an earlier enable and a smaller tree.", "medium",
   "The split stays for its shallower trees where groups stay compact. A
   fence for each gate beside its pins bounds the spread but cost hold
   cells, area and port skew, and is not used. The sign-off of C0 is the
   check.", "run ``c0_trials`` (fence trials), run ``c0_signoff_2``: the
   payload gate path at +72.9 ps"
   "C0-G2", "The trial figures compared placements whose clock trees fell
   into two sizes, about 1,400 and 2,300 buffers, so before and after were
   not matched.", "low", "Trials are listed with their tree
   size.", "run ``c0_trials``"
   "C0-G3", "The specification gave the payload enable the 300 ps slack
   rule of the register enables.", "low", "The payload enable has its own
   budget in the specification.", "specification, section Clock gating and
   NOP handling"

C1 stepping
-----------

The plan of the C1 respin (Ammer-LLRB C1 respin) was reviewed against the
requirements, the RTL, the C0 patch and the released records before the
patch and the ECO were written.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6, 38, 8, 30, 18

   "DR-17", "With a select register as the only change, data flit N is
   pushed in cycles p and p+1, and at the first NOP beat 0 in p+2
   ``open_seq_q`` loads N+1 and ``open_nop_q`` rises, since both load on
   every accepted beat 0, so in p+3 the sequence bits move and the top-bits
   select switches.", "high", "Every term of the bus loads only on data
   beats: ``open_seq_q`` on the data beat 0 term, and both selects from
   ``payload_last_q``, without ``open_nop_q``.", "``make c1-writebus``: C1
   still in 649 of 649 windows, C0 moves in all; ``make c1-lockstep-long``:
   0 bus moves in 228 runs; self-test mutant ``open_seq``"
   "DR-18", "No port shows the write-bus change, so a fault that restores
   the C0 select passes the testbench, the idle-power row passes on C0
   too, and the long stillness set caught C0 in two of 228 runs
   only.", "high", "A directed case holds ``arb_valid`` low for ten cycles
   or more after a data flit and after a core reset while ``arb_last``
   changes every cycle, then sends NOP flits, and counts bus moves. The
   change-2 faults name it as their command, and idle power is recorded
   with ``arb_last`` still and moving.", "``make c1-writebus`` at depths 1
   to 3; faults ``c1_sequence_select_from_last``,
   ``c1_open_seq_on_every_beat0``, ``c1_select_every_cycle`` in the C1
   sign-off; ``make c1-idle-moving``"
   "DR-19", "A timer that counts only below the limit (limit 101, count 101
   at update stage u, limit 102 from u+1) expires at u+4 where C0 expires at
   u+2, passes the 0xFFFF case and equivalence, and random writes almost
   never show it.", "high", "The increment is blocked only at 0xFFFF, the
   interface states the rule for limit writes in C1, and the C1 testbench
   judges by it.", "``test=timer``: raise sweeps 101 to 102 and 102 to 103
   in both slot phases, 0xFFFE to 0xFFFF, 0xFFFF at a count near 0x8000 and
   limits lowered below the count; fault ``c1_timer_counts_below_limit``"
   "DR-20", "A select loaded from ``arb_last`` at the edge of ``last_q`` is a
   port register, and a spare flop on a late leaf fails input hold without
   delay cells. Loaded at the push instead, it needs a reset term, or the
   first flit after a core reset is stored with beat 0 bits 1023:976
   wrong.", "medium", "The select loads with the payload register from
   ``arb_last``. The spare flop is chosen by its leaf arrival at FF among
   the clusters within 40 um of the payload enable and ``arb_last``. The
   leaf arrivals and the neighbouring port paths were read on the extracted
   C0 wires before the script was written, and the script estimates the new
   paths on the placement before it routes them (hold 13.5 ps, routed 5.7
   ps). No delay cell was needed.", "C1 ECO report and sign-off ``slack`` and ``clocks``;
   ``test=core_reset``: a core reset in each cycle of a data flit, then
   replayed rows compared, on the RTL and the routed netlist"
   "DR-21", "The plan let the synthesized cell area grow by 54,500 /
   53,674, about 1.5%, over C0. Utilization counts the 22,472 um2 of
   macros, which do not grow, so the cells have about 446 um2 of room,
   about 6.8%, and the plan would have called the outline full.", "medium",
   "The room is about 446 um2, 6.5 to 7% less the die-to-core margin, and
   synthesis is not pushed toward area.", "sign-off ``placement`` and
   ``goals`` (die 53,784 um2) and the utilization script, run
   ``d0_signoff_3``"
   "DR-22", "At 833 ps the ``arb_valid`` gate-enable path is at -37.1 ps and
   the ``phy_tx_almost_full`` path at -34.1 ps, so fixes sized to 37 ps
   leave them under the 10 ps goal, register paths at +85 ps need 35 ps, and
   the AXI budget falls by 220 ps.", "medium", "Each shortfall is stated
   against the 10 ps goal, and the baseline lists the failing endpoints by
   unit and cause. It found only the 32 gate enables short, by up to 76 ps,
   the flag path at +71.2 ps and every register path at +42.2 ps or
   more.", "runs ``d0_baseline`` and ``d0_signoff_3``"
   "DR-23", "With the flag high at the pins in cycle t, beats reach the
   pins up to t+7, eight beats if the beat of cycle t counts, and one added
   stage makes nine.", "high", "Zero or one beat of margin, judged by the
   locked testbench's PHY, and no stage between the slot decision and the
   pins. D0 adds none.", "``test=flow_control`` at ``+period_ns=0.833``;
   ``make d0-depth-bench``"
   "DR-24", "Sign-off reads the launch clock late and the capture clock
   early, so two branches that share only the root cost about 39.5 ps, not
   20.", "medium", "The plan gives 30 to 40 ps and asks for the figure with
   common-path pessimism removal.", "run ``d0_baseline``: 17 to 32 ps on
   register paths between branches, and fully given back on long shared
   trunks"
   "DR-25", "The payload registers take ``arb_data`` straight from the
   pins. At their aim of the mean arrival, the 5% late derate of a capture
   clock of about 380 ps and the 8 ps uncertainty exceed what an input
   buffer and a short wire give, so input hold needs cells, and the plan
   gave the opposite reason for ``leaf_gate_lead`` 0.", "medium", "The
   lead stays 0 for the 12 ps that it gives the enables, and the reason is
   corrected. Hold is repaired by the flow and met at sign-off; the hold
   cells on the inputs number 1,582, against 1,525 in C1 (power
   groups).", "sign-off ``slack`` hold at FF and power groups, run
   ``d0_signoff_3``"
   "DR-26", "Where every suitable tree net within reach already carries
   three copies, the least loaded one still takes the next, so the limit of
   three is not kept, and a crowded leaf net can slow its own registers (a
   146 ps slew in one trial).", "medium", "Not enforced: the D0 layout has
   up to five copies on one net. Looking farther made the registers late
   by the wire. A net more than four delay buffers ahead of a copy's aim
   is never taken, because its registers stay early (80 ps from the mean
   against a port skew limit of 41.65 ps in run ``d0_signoff_2``). The sign-off's clock slew limit at
   TT and port skew judge the result.", "sign-off ``clocks`` (slew at TT,
   port skew), run ``d0_signoff_3``"
   "DR-27", "A tree buffer whose loads were all copies that moved away is
   left driving nothing and toggles in every cycle.", "low", "Buffers left
   without a load are removed, up the tree. None was left in the D0
   layout.", "the clock tree stage's report"
   "DR-28", "The copies are made at the clock tree stage, so the
   equivalence of the placed netlist in CI never sees them, and the fault
   that moves a copy's enable is injected in the routed DEF.", "low",
   "Stated in the stepping document. The sign-off's equivalence of the
   routed layout sees the copies, and the fault is judged there.",
   "sign-off ``equiv`` and ``faults`` (``d0_gate_copy_enable``)"
   "DR-29", "A go-back-N pass ends at the first flit whose beat 1 has not
   been at the port, so the up to three new flits chosen before the pass
   leave ahead of it and are never replayed. A go-back-N receiver at full
   load finds a new gap after every pass (37 NAKs against one in the
   testbench's receiver run).", "high", "D0 ends the pass and judges a
   NAK with nothing to replay at ``launch``, the next new flit to be
   chosen. A0 to C1 keep it as an erratum.", "``test=goback``,
   ``test=timer``, random run; faults ``d0_pass_end_at_sent`` and
   ``d0_nothing_to_replay_at_sent``; ``make d0-bench-c1``; protocol
   models"
   "DR-30", "At depth 1 a granted data beat 0 that waits in the input
   register is left out of ``POINTERS`` and ``OCCUPANCY`` until it moves
   (next 10 and held 10 for 11).", "low", "D0 adds a registered flag of
   the waiting beat to both counts. The built depth is 3, where no beat
   waits.", "``test=waiting_registers`` at depths 1 to 3 in ``make
   d0-depth-bench``; ``make d0-depth-faults``"
   "DR-31", "No functional constraint carries the 20 ps allowed between
   the clock pins, so hold between the clocks was closed with the edges
   equal (A0 to C1 miss it by up to 6.2 ps at FF).", "medium", "D0's
   constraints add 20 ps of setup and hold uncertainty between the
   clocks. The frozen layouts keep theirs, and the integration notes give
   the skew that each meets.", "sign-off ``slack`` of D0; ``make
   clock-pins-timing``"
   "DR-32", "After a NAK during a pass, the replays of the old pass are
   the last data flits before the new pass's first beat, so a pass end
   read as the last data flit before it is ambiguous.", "low", "The
   interface names the newest new data flit that has left the port.",
   "``test=goback``, random run"
