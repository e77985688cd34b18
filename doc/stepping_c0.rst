Ammer-LLRB C0 stepping
======================

C0 is a full-layer stepping with the function of B1 at every port. It
keeps the B1 RTL, changes how a streaming beat is stored on its way to the
macros and how the input payload register is gated, and is laid out again
with flow settings of its own. Standard-cell power falls from 42.0 mW in B1
to 37.92 mW at SS on the workload, and setup slack at SS rises from
+5.6 ps to +72.9 ps.

================.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``make c0-rtl``
     - ``build/c0/rtl/`` and ``build/c0/tb/``: the B1 copies, with ``c0/rtl.patch`` applied to the RTL. A hunk that needs an offset or fuzz stops the target.
   * - ``make c0-synth``
     - ``build/c0/1_synth.v``
   * - ``make c0-place``
     - placement in ``build/c0/``, through the A0 stage scripts with ``c0/settings.tcl`` read after ``flow/settings.tcl``
   * - ``make c0-final``
     - routed and repaired database, ``final.def``, ``final.v``, ``final.gds``
   * - ``make c0-handoff``
     - the hand-off views in ``build/c0/handoff/``
   * - ``make c0-depth-bench``
     - the testbench at holding-queue depths 1, 2 and 3
   * - ``make c0-lockstep``
     - the lockstep check of the C0 RTL against B1's (``c0-lockstep-long`` for the long set)
   * - ``make c0-equivalence``
     - the placed netlist against the C0 RTL
   * - ``make signoff-c0``
     - the layout, its views and ``signoff run signoff/llrb_c0.toml``
   * - ``make c0-scripts``
     - the project's seven sign-off scripts on the C0 layout

The testbench of C0 is the B1 testbench, which is locked for C0.

Write words
-----------

In B1 every data beat is clocked three times on its way to the macros:
into the ingress payload register, into a holding-queue entry, where it
waits at least a cycle because beat 0 is popped no earlier than beat 1 is
pushed, and into the slice write register, from which the macros are
written. The entries alone drew 3.3 mW, and 4.4 mW with their gates and
tree (run ``c0_power_baseline``).

In C0 each slice holds one write word for every beat position of the
holding queue, 2 x ``HOLD_FLITS`` words (2, 4 and 6 at depths 1, 2 and 3).
A data beat pushed into position ``p`` loads straight into word ``p`` of
the four slices, and waits there until the slot decision pops it. In the
next cycle the macros write the word that a one-hot take select names,
through an AND-OR in the slice, and the word may load again at the end of
that cycle. The holding queue keeps no payload. Its pointers, counts, NOP
types and headers, the room count, ``expect_start``, the handling of
``phy_tx_almost_full``, the scheduler and the merger are those of B1.

============  ==========================================  ==========================================
Cycle         B1                                          C0
============  ==========================================  ==========================================
0             beat 0 of flit X at the pins                beat 0 at the pins
1             X0 in the payload register, into an entry   X0 in the payload register, into word p
2             X1 into the next entry                      X1 into word p+1, X0 parity into slice 3
3             slot takes X, X0 into the write register    slot takes X, take selects load p
4             macros write X0                             macros write X0 from word p
5             macros write X1                             macros write X1 from word p+1
============  ==========================================  ==========================================

The beats reach the PHY pins in cycles 8 and 9 in both. A push never lands
on a word that the macros have not written yet: the macros write a word in
the cycle after its pop, and the room count, which is B1's, lets a push in
cycle ``c`` find at most 2 x ``HOLD_FLITS`` - 1 positions held, so its
position was popped in cycle ``c`` - 1 or earlier.

The take select is copied so that each copy drives 32 bits (8 copies in a
slice), and the copies load from a one-hot copy of the pop pointer, so
that the pointer loop carries no extra load. The column parity that the
ingress computes is registered in the holding queue and loads into slice 3
one cycle after its word, because the parity tree and the crossing to
slice 3 do not fit in one cycle. It is in time because a beat is written
no earlier than the second cycle after its push. The ingress now selects
``push_seq`` and the beat 1 top bits from ``last_q`` and ``open_nop_q``,
which agree with B1's selects on every pushed data beat and hold the write
bus still while only NOP flits flow.

Every new clock gate is enabled during the core reset, and the take
select, the words and the parity register load during it, so they are
known when it ends.

========================================  ========  ========
Register at depth 3                       B1        C0
========================================  ========  ========
Holding-queue entries                     6,108     none
Slice write register                      1,024     none
Write words and their parity bits         --        6,108
Take select copies and select registers   --        212
Flops in all                              13,389    12,574
Clock gates                               225       248
Cell area at synthesis                    5,441     5,158 um2
========================================  ========  ========

A first version with three words a slice and entries for the other
positions lost its saving under real traffic. At depth 3, once one slot in
a full-rate stream starts no flit (an almost-full pulse or a replay), the
queue stays one flit deeper, and every later beat passes an entry. A
directed run counted 99.9% of the beats through an entry after one pulse
(design review finding C0-R1). With a word for every position no beat
passes an entry at any depth.

Input payload gates
-------------------

The ingress gates its payload register on data beats with an enable
decoded from the pins in the same cycle, which must be set up at each
gate's clock pin. A gate's clock arrives ahead of its registers by the
tree below it. In A0 and B1 the worst gate's 64 registers were spread over
135 um, so its tree had four levels and its clock came 178 ps ahead of the
mean register arrival, which left the path from ``arb_last`` at +5.6 ps in
B1.

C0 gates the payload register in 32 groups of 32 flops. The enable, its
reset term and every register's data bit are unchanged. A smaller group
keeps its registers closer and its tree shallower where the placer does
not pull the group apart. The split does not bound the worst gate, since a
32-bit half of a group that the placer pulls east is nearly as spread as
the whole (design review finding C0-G1). A placement fence for each gate
beside its pins bounds every group, but in trials it cost about 400 hold
cells, up to 3% of cell area and port-register skew of up to 43 ps against
47 ps, and it moved the clock tree into its larger form in one of three
placements, so C0 does not use it (run ``c0_trials``). In the C0 layout
the worst payload gate path, from ``arb_valid`` to the enable of group 29,
is the worst setup path of the block at +72.9 ps at SS.

Flow settings
-------------

``c0/settings.tcl`` is read after ``flow/settings.tcl`` and sets again
only what C0 changes. Each new step of the flow scripts is off at A0's
values, so A0 builds exactly as released.

=========================  ======================  ======================  ===========================================
Setting                    A0                      C0                      Reason
=========================  ======================  ======================  ===========================================
``routed_parasitics``      ``router``              ``openroad``            extract routed wires as sign-off does, and
                                                                           read the constraints after them
``eco_setup_margin``       0 ps                    12 ps                   the 10 ps goal and the residual gap
``eco_hold_margin``        8 ps                    1.5 ps                  the residual gap at the fast corner
=========================  ======================  ======================  ===========================================

The flow read setup at SS about 5 to 8 ps and hold at FF about 5 ps better
than sign-off on the same database. Two causes made the gap. The router's
own extraction gives 5.4% more capacitance (7.9% on clock nets) and spreads
it along the wire, where OpenROAD's extraction with the platform's rules,
which is what sign-off reads, puts it at the far node of each segment.
That gave +3.8 ps of the setup gap and +5.3 ps of the hold gap on B1's
worst paths. The constraints were read on placement wires, so the port
budgets counted from a mean clock arrival that the routed wires moved,
which gave +2.8 ps of setup on the path from ``arb_last``. Derates, the
macro derate, clock uncertainty and reading one SPEF for all three corners
made no difference. With ``routed_parasitics openroad`` each routed DEF is
extracted by OpenROAD with the platform's rules and via resistance, its
SPEF serves every corner, the ECO reads the constraints after it, and the
ECO's result is timed again in one OpenROAD session a corner (the
``closing`` lines of ``build/c0/reports/eco_summary.txt``). On B1 and A0
that reading was within 1.5 ps of sign-off for setup and 1 ps for hold over
every endpoint, which sets the ECO margins (run ``c0_correlation``).

The clock tree of A0 grew from 1,688 to 2,648 buffers through a refinement
pass that the tree builder makes below the clock gates whenever the skew
bound is 35 ps or less, at a cost that depends on the placement. The spare
flops account for about 90 buffers of it, and the cluster size and
diameter do not bind. C0 keeps A0's tree settings, because on the C0
placement the pass costs little: the C0 tree has 1,358 buffers. A bound
of 50 ps, which leaves the pass out, gave 1,731 buffers on the same
placement (run ``c0_trials``).

Results
-------

The C0 layout of commit ``98ee9bf`` gave SIGNOFF PASS in run
``c0_signoff_2``, and the project's seven scripts passed on it. The table
compares it with B1, whose layout is A0's. Power by group comes from
``make power-groups`` on each routed database with its sign-off
parasitics.

=========================================  ================  ================
Figure                                     B1                C0
=========================================  ================  ================
Standard-cell power, sign-off              41.998 mW         37.918 mW
Registers behind open gates                16.692 mW         14.994 mW
Data buffers                               12.516 mW         11.651 mW
Tree below the gates                       6.756 mW          4.609 mW
Other logic                                2.648 mW          3.486 mW
Tree above the gates and ungated branch    1.846 mW          1.747 mW
Hold buffers                               0.484 mW          0.306 mW
Holding queue, unit                        6.639 mW          0.478 mW
Slices, four units                         23.672 mW         26.108 mW
Clock-tree buffers                         2,668             1,358
Hold cells                                 2,472             1,774
Mean insertion delay at SS, flow           370.1 ps          395.1 ps
Clock skew, port skew (sign-off)           72.9 ps, 20.8 ps  84.4 ps, 23.8 ps
Routed wire length                         889,326 um        858,976 um
Cell area                                  7,866 um2         7,336 um2
Setup at SS, flow / sign-off               +10.9 / +5.6 ps   +72.9 / +72.9 ps
Hold at FF, flow / sign-off                +8.1 / +3.0 ps    +2.6 / +2.6 ps
Idle share of full load                    8.93%             9.53%
=========================================  ================  ================

The B1 flow figures are the ECO's with the router's extraction, the C0 ones
the closing lines. Judged before routing, the same power-groups script
read 32.02 mW for C0 at placement against 34.54 mW for A0, and 37.77 mW
after the clock tree against 41.44 mW, both on estimated wires.

The margin to the power goal is 0.08 mW. The testbench's workload window
has no almost-full cycle, where the first version of the write words
measured 0.8 mW less, and the tree builder's refinement moved the tree of
the same RTL by several hundred buffers between placements in the trials.
The long lockstep set fails two of its runs on a write bus that toggles on
NOP traffic (specification, Known weaknesses), which costs power only.
