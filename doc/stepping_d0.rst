Ammer-LLRB D0 stepping
======================

D0 is the 1.2 GHz speed grade of the block, a new full-layer layout closed
at a core clock of 833 ps and an AXI4-Lite clock of 1,666 ps. Its RTL is
C1's with two repairs: a go-back-N pass replays the new flits that were
already on their way to the port when it started, and ``POINTERS`` and
``OCCUPANCY`` count a taken data beat 0 that waits in the input register.
Every other port and register behaves as in C1, cycle for cycle. The
closing comes from the clock structure of the ingress payload gates and
from the flow settings, which the baseline run showed to be where the time
was lost (run ``d0_baseline``), and the paths between the two clocks are
timed with the 20 ps that the specification allows between the clock
pins.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``make d0-rtl``
     - ``build/d0/rtl/`` and ``build/d0/tb/``: the C1 copies, with
       ``d0/rtl.patch`` and ``d0/tb.patch`` applied, and a ``design.json``
       at 833 ps, so that every testbench run takes ``+period_ns=0.833``
   * - ``make d0-synth``
     - ``build/d0/1_synth.v``, against ``constraints/llrb_d0_func.sdc``
   * - ``make d0-place``, ``make d0-final``
     - the layout in ``build/d0/``, through the A0 stage scripts with
       ``d0/settings.tcl`` read after ``flow/settings.tcl``
   * - ``make d0``
     - the routed layout and its pictures
   * - ``make d0-handoff``
     - the hand-off views in ``build/d0/handoff/`` and their check
   * - ``make signoff-d0``
     - the layout, its views and ``signoff run signoff/llrb_d0.toml``
   * - ``make d0-scripts``
     - the project's seven sign-off scripts on the D0 layout
   * - ``make d0-depth-bench``, ``make d0-depth-faults``
     - the testbench at holding-queue depths 1, 2 and 3 with the register
       reads of a waiting beat 0, and the two faults of that count, which
       the depth-1 run must catch
   * - ``make d0-equivalence``, ``make d0-equivalence-c1``
     - the placed netlist against the D0 RTL, and the C1 routed netlist
       against it, which must be found different
   * - ``make d0-idle-moving``
     - idle power with ``arb_last`` still and moving in the NOP gaps
   * - ``make d0-endpoint-causes``
     - setup endpoints under a bound at SS, by unit and cause

RTL and testbench
-----------------

A go-back-N pass ends at the limit that it takes when it starts, and the
scheduler's test for a NAK with nothing to replay compares with the same
number. In C1 both are ``sent_next``, the first flit whose beat 1 has not
been at the port. Up to three new flits chosen in the update stages
before the pass are then still in the five cycles between the slot
decision and the pins. They leave ahead of the pass and fall outside it,
so a go-back-N receiver, which discards them, finds a new gap after every
pass. ``d0/rtl.patch`` takes both from ``launch``, the number of the next
new flit to be chosen. A new flit is written to its bank in the two
cycles after it is chosen, so a pass, whose first read comes later, always
reads it after the write.

At a holding-queue depth of 1, a granted data beat 0 can wait in the input
register for room, and ``llrb_ingress`` counts ``next`` only when the beat
moves on. The patch adds a registered flag of such a waiting beat to the
``next`` and held counts that the registers report. The built depth is 3,
where no beat waits, so the change shows only in the depth runs.

``d0/tb.patch`` adds the checks to the C1 testbench, whose files are
locked. The ``goback`` run also sends NAKs ten flits behind the last one
sent and of the last sent flit at full rate, and runs a go-back-N receiver
at full load with one corrupted flit, which must settle with one NAK. The
``timer`` run adds timeout passes at full rate, and the ``flow_control``
run reads ``POINTERS`` and ``OCCUPANCY`` while the flag holds a taken beat
0 (``test=waiting_registers``, also run alone at depths 1 to 3). The
reference model ends a pass at the last flit that leaves ahead of its
first replayed beat, and the random run sends NAKs during passes and close
together. The sign-off's faults ``d0_pass_end_at_sent`` and
``d0_nothing_to_replay_at_sent`` put back C1's pass end and test, and
``make d0-depth-faults`` the C1 counts.

The lockstep check of D0 against C1 ran while the D0 RTL was C1's. It
stays in ``d0/d0_lockstep.mk``, outside the build and CI, because D0 now
differs from C1 by design.

Payload gates at the leaves
---------------------------

The 32 ingress payload gates decide from the beat type at the ARB/MUX pins
whether the payload register loads, so that NOP beats leave it unclocked.
In the baseline each gate stood above a tree of its own, two or three
buffer levels for 32 registers spread over up to 50 by 56 um, and the tree
builder clocked the gate that much earlier: 148 to 194 ps ahead of the mean
arrival, from which the port budget of ``arb_valid`` and ``arb_last``
counts. The enable path itself is two gates of logic and up to eight
repeaters.

The flow now does three things for the gates that ``leaf_gates`` names:

1. Before the tree is built, each gate is split by location. Its registers
   are cut into clusters of up to eight within 12 um, and each cluster gets
   a copy of the gate at its centre, on the same clock, enable and test
   enable (``split_clock_gates`` in ``flow/gate_split.tcl``). The 32 gates
   become 138 in the D0 layout.
2. After the tree is built, the buffers that the tree builder put below
   each copy are taken out, so that the copy drives its registers
   directly, and the copy is moved onto a nearby tree net whose arrival,
   with the copy's own delay, brings its registers to the mean register
   arrival less ``leaf_gate_lead``. A net is suitable if it is not later
   than that aim and at most four delay buffers ahead of it, since a net
   near the root leaves the registers early after every round. Of the
   suitable nets within 30 um, one with fewer than three copies is taken
   first, so that its own registers keep their slew, else the least
   loaded one; a farther net would make the registers late by its wire. Delay buffers in front of a copy make
   up what the chosen net lacks, in rounds, because every added load slows
   the net that others share, and tree buffers left without a load are
   removed (``gates_to_leaves``).
3. The copies are the low-Vt ``ICGx4``, whose enable setup is about 20 ps
   shorter than the RVT ``ICGx1``'s, and they, their delay buffers and
   their wiring are kept out of later repair.

In the layout of commit ``3130059`` the copies' clock pins came 71 to 101
ps ahead of the mean register arrival, against 148 to 194 ps for the
baseline's gates, and the worst enable had +35.8 ps. In the D0 layout of
run ``d0_signoff_3`` the five worst setup paths at SS are inputs,
``arb_data[15]`` into the header register through a hold buffer at +40.4
ps and the PHY receive sequence inputs from +43.3 ps.

Equivalence and the other sign-off checks see only gates with the same
enable and clock, so the change needs no exception. The copies are made
at the clock tree stage, so ``make d0-equivalence``, which CI runs on the
placed netlist, sees the 32 gates of the RTL; the sign-off's equivalence
check of the routed layout sees the copies. The fault
``d0_gate_copy_enable`` moves one copy's enable onto its test enable in
the routed DEF, and that check must refuse it.

Flow settings
-------------

``d0/settings.tcl`` is read after ``flow/settings.tcl`` and sets again only
what D0 changes. Every new step of the flow scripts is off at A0's values,
so A0 and C0 build exactly as released.

============================  ==========  ===================  =========================================
Setting                       A0          D0                   Reason
============================  ==========  ===================  =========================================
``routed_parasitics``         router      ``openroad``         as C0: the sign-off's extraction
``eco_setup_margin``          0 ps        12 ps                as C0: the 10 ps goal and the gap
``eco_hold_margin``           8 ps        1.5 ps               as C0
``leaf_gates``                none        the payload gates    the early gate clock (above)
``leaf_gate_cell``            ICGx4 RVT   ICGx4 SLVT           20 ps less enable setup
``leaf_gate_lead``            12 ps       0 ps                 12 ps more for the enables; the payload
                                                               registers then need hold cells on more
                                                               of their inputs (Results)
``clock_max_skew``            30 ps       40 ps                leaves out the refinement pass below the
                                                               gates, which gave trees of 2,346 to 2,660
                                                               buffers on the D0 placements
``input_register_lead``       12 ps       4 ps                 at a 40 ps bound, 12 ps put input
                                                               registers up to 44 ps ahead of the mean,
                                                               over the 41.65 ps port skew limit
``strong_input_ports``        none        ``arb_valid``,       repair had given ``arb_last`` a BUFx2 at
                                          ``arb_last``         its port, 51 ps on every enable path
============================  ==========  ===================  =========================================

Trials
------

Each trial is a whole layout from the D0 netlist, judged by the ECO's
closing lines (OpenROAD extraction, one corner a session) and, where
listed, by a sign-off power check of its routed database. Port skew is the
flow's reading at SS, which equalled the sign-off's on the baseline. The trial
settings differ from those above only where the table says.

=====  =================================================  ======  ==========  =========  ========
Trial  Change against the baseline                        Tree    Setup SS,   Port skew  Cells mW
                                                                  hold FF ps  ps
=====  =================================================  ======  ==========  =========  ========
base   C0 settings                                        2,509   -66.0, 2.6  29.4       45.29
t1     gates split and hung on the leaves, registers      1,368   +12.3, 2.3  54.3
       kept at their former arrival
t2     registers aimed at the mean less 12 ps             1,368   +3.2, 1.9   31.4
t3b    as t2, lead 0 ps, strong input buffers             2,346   +26.6, 2.0  26.8       46.83
t4b    as t3b, skew bound 40 ps                           1,668   +30.2, 1.8  44.3       44.56
tA     as t4b, three copies a net, input lead 4 ps        1,652   +35.8, 1.9  21.3       44.84
=====  =================================================  ======  ==========  =========  ========

Judged after the clock tree, where the baseline read -140.8 ps, splitting
the gates without moving them to the leaves (clusters of 8 or 16
registers, placed by the tree builder) gained 22 and 8 ps and left the
gates about as early as before, and 64 or 128 gate groups in the RTL
gained 42 and 36 ps. Neither was taken further. In t1
the registers kept the arrival that the tree builder had given them, up to
54 ps ahead of the mean, which broke the port skew limit; t2 aims them at
the mean. In t4b a leaf net took so many copies that its own registers had
a slew of 146 ps and came 44 ps early, which tA's limit of three copies a
net removes.

Results
-------

The D0 layout of commit ``e9c325f``, with the repaired RTL and the
allowance between the clock pins, gave SIGNOFF PASS in run
``d0_signoff_3`` with both D0 goals, and the project's seven scripts
passed on it (``runs/d0_signoff_3.rst``). C1's figures are those of run
``c1_signoff_2`` at 943 ps. The payload gates became 138, and the tree
builder's 1,306 buffers take 285 delay buffers in front of the copies.

=========================================  ================  ================
Figure                                     C1                D0
=========================================  ================  ================
Standard-cell power at SS                  37.93 mW          43.94 mW
Setup at SS, sign-off                      +28.8 ps at 943   +40.4 ps
Hold at FF, sign-off                       +2.6 ps           +1.6 ps
Hold between the clocks at FF, 20 ps more  -3.0 ps           +3.9 ps
Port skew at SS, sign-off                  20.3 ps           16.8 ps
Idle share of full load                    9.50%             11.81%
Clock-tree buffers (flow)                  1,358             1,306
=========================================  ================  ================

Power by group is the power-groups script's on each routed database with
its sign-off parasitics (``make power-groups POWER_RESULTS=build/d0
POWER_PARASITICS=build/signoff/llrb_d0/parasitics
POWER_CONFIG=signoff/llrb_d0_modes.toml``), C1's scaled to 833 ps, with
the cell counts in parentheses.

=========================================  ================  ================
Group                                      C1 at 833 ps      D0
=========================================  ================  ================
Standard cells                             42.92 mW          43.93 mW
Tree above the gates and delay buffers     0.84 mW (55)      2.04 mW (413)
Clock gates                                0.35 mW (248)     0.92 mW (354)
Data buffers                               13.20 mW          13.57 mW
Tree below the gates                       5.22 mW           4.33 mW
Ungated tree branch                        1.13 mW           0.87 mW
Registers behind open gates                16.97 mW          16.90 mW
Hold buffers from the inputs               0.29 mW (1,525)   0.30 mW (1,582)
=========================================  ================  ================

The margin to the power goal is 2.06 mW. The copies and their delay
buffers cost about 1.8 mW, which the smaller tree below the gates and the
ungated branch win back in part. They are clocked in every cycle, so idle
power rises more than full load. Hold at FF has 1.6 ps, on a scan shift
path between two slice registers.
