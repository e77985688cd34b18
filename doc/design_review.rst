Ammer-LLRB design review
========================

The plan was reviewed before design work against the statement of work,
and reviewed again after its first corrections. Each row gives the failing
case, its severity, the fix now in ``doc/spec.rst`` or the reason for
none, and the test or run that covers it.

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
