Ammer-LLRB C1 respin
====================

C1 is a metal-only respin of the routed C0 database. It makes two
changes and nothing else. The replay timer stops at 0xFFFF, which corrects
the erratum of every earlier stepping at a ``REPLAY_TIMEOUT`` of 0xFFFF
(Ammer-LLRB interface, sections C1 stepping and Errata). The write bus from
the ingress to the slice write words now moves only on data beats, so NOP
traffic no longer toggles it while ``arb_last`` moves with ``arb_valid``
low, after a core reset or after a data flit.

The C0 RTL (``make c0-rtl``) stays as released, and so does the C0
testbench. The C1 changes are the patches ``eco/c1_rtl.patch`` and
``eco/c1_tb.patch``, which ``make c1-rtl`` applies to copies in
``build/c1/``. As for B0 and B1, the target fails and leaves no copy if a
hunk applies with an offset or fuzz, or not at all.

The RTL changes
---------------

Change 1 blocks the timer's increment while ``timer_q`` is 0xFFFF:

.. code-block:: systemverilog

   end else if (~pass_q & sent_last_q != ack_q & ~timer_full_q & timer_q != 16'hFFFF) begin
     timer_q <= timer_q + 16'd1;

``timer_full_q`` follows the timer one cycle late, so in C0 the timer
counts once past the limit. At 0xFFFF that count wrapped to 0. In C1 the
timer stays at 0xFFFF, and ``timer_full_q`` stays set until the update
stage restarts the timer. At any limit of 0xFFFE or less the timer never
reaches 0xFFFF while it counts, because it is full one count after the
limit, so C1 equals C0 there in every cycle. A timer that counts only
while below the limit would be cheaper, but it differs from C0 when the
limit is raised in the cycle in which the timer has just become full, so
it is not used.

Change 2 takes every term of the write bus from registers that load only
on data beats:

.. code-block:: systemverilog

   always_ff @(posedge clk) begin
     if (data0) begin
       open_seq_q <= next_q;
     end
   end

   always_ff @(posedge clk) begin
     if (payload_enable) begin
       payload_last_q <= arb_last;
     end
   end

   assign push_seq  = payload_last_q ? open_seq_q : next_q;
   assign push_data = payload_last_q ? {top_q, payload_q[975:0]} : payload_q[999:0];

``open_seq_q`` loaded on every accepted beat 0, NOP flits included, and the
bus selects came from ``last_q``, which follows ``arb_last`` in every cycle
without a stall. ``payload_last_q`` loads with the payload register, whose
gate opens on data beats at the pins and in the core reset, so it always
gives the type of the beat that the payload register holds. On every data
beat pushed it equals ``last_q``, and ``open_nop_q`` is low on a data beat
1, so the pushed words and their parity are those of C0. A beat 1 with no
open flit, which follows a core reset that cut a flit, still loads the
payload register as in C0, and then moves the bus once without a push.

The register is a port register, since it takes ``arb_last`` at the same
edge as ``last_q``. The other choice, a register loaded at the push with
the type of the next data beat, keeps off the pins but changes in the
cycle after every data flit, which moves the bus outside a push, and it
would need a reset term.

The ECO
-------

``eco/c1_eco.tcl`` reads the routed C0 database and its extracted wires,
finds every net and cell below by query, checks that each spare is as the
layout stage left it, makes the connections and routes the changed nets
incrementally. It stops if a query does not find exactly one answer. The
names in the tables are those of the C0 layout of release 1.2, whose
netlist and DEF ``make check-c0-release`` holds to their release hashes.

Change 1
~~~~~~~~

Synthesis built the timer's hold term as an AND2 (``_41575_``) of the
clear term and a no-increment term (``_18508_``, high while a pass runs,
the timer is full or nothing waits), and it drives the next state of every
bit. The incrementer's carry into bit 15 exists inverted on ``_27431_``,
low exactly when bits 14:0 are all ones. The script finds the hold term as
the AND2 of the two nets that reach the next state of nearly every bit,
and the carry as the second input of the XNOR that gives bit 15 from its
own value. It checks both by their logic values with the registers held
by case analysis.

=====================  ======  ================================================  =======================
Gate                   Cell    Inputs                                            Output
=====================  ======  ================================================  =======================
``spare_25_nor2``      NOR2x1  ``_27431_``, QN of ``timer_q[15]`` (``_12351_``)  ``c1_timer_full_count``
``spare_25_mux_ao22``  AO22x1  A1 A2 ``_18508_``, B1 B2 ``c1_timer_full_count``  ``c1_timer_stop``
=====================  ======  ================================================  =======================

The AO22 is an OR2 with both inputs of each pair on one net, and its
output replaces ``_18508_`` at ``_41575_/B`` only. The timer's clock gate
keeps its C0 enable: with the timer at 0xFFFF and the gate open, the hold
term keeps the value. Change 1 takes 2 gates from cluster 25, about 2 um
from the AND2.

Change 2
~~~~~~~~

Each bit of ``open_seq_q`` has an AO32 as its next state, which keeps the
bit on B1 B2 and loads A2 A3 on A1. The script moves A1 of all ten to the
data beat 0 term (``net4446``, the AND of the accepted beat 0 and the
inverted NOP decode, which the gate of ``top_q`` reads), and B2 to its
complement from a spare inverter. In five bits synthesis had shared the
bus field (``push_seq``) as the load value, which equals ``next_q`` on
every accepted beat 0. Those A2 A3 pairs move to the true value of
``next_q``, so the next state no longer reads ``last_q``.

The select flop is a spare flop with an AOI22 as its enable mux. It stores
the select, and its QN gives the complement, which the AOI22 feeds back.
The payload enable's root (``_18335_``) and its first inverter
(``net13299``) give both polarities of the enable, and ``net13286`` gives
``arb_last`` inverted.

====================  =======  =================================================  ======================
Gate                  Cell     Inputs                                             Output
====================  =======  =================================================  ======================
``spare_10_inv``      INVx1    ``net4446``                                        ``c1_data_beat0_n``
``spare_15_aoi22``    AOI22x1  A1 ``_18335_``, A2 ``net13286``, B1 ``net13299``,  ``c1_select_next``
                               B2 ``spare_15_flop_2_qn``
``spare_15_flop_2``   SDFHx1   D ``c1_select_next``                               ``spare_15_flop_2_qn``
``spare_6_inv``       INVx1    ``spare_15_flop_2_qn``                             ``c1_select_west``
``spare_10_mux_inv``  INVx1    ``net12435`` (output of ``remap12608``)            ``c1_select_east``
====================  =======  =================================================  ======================

The loads of ``last_q`` are sorted by the registers that their fan-out
reaches. One that reaches only the write bus registers (the slice write
words and the holding-queue parity) moves to the select, and one that
reaches none stays. The next state of ``open_seq_q`` is left out of the
sort, because its selects move as above. The top-bits select, the AND2
of ``last_q`` and the inverted ``open_nop_q`` (``_33043_``), also feeds the
write-word enables, so it stays, and the script follows its output
instead, where the INVx8 at the root of the select tree of the 24 top
bits (``remap12608``) moves. The ten ``push_seq`` AO32s and the two
inverters that give them the complement move in the east group.

The flop's x1 output cannot drive the 160 um to the east group, whose
first trial run missed setup at SS by 95.5 ps with 477 ps of slew at QN.
The east inverter therefore reads the complement of the select from the
output of ``remap12608``, which the select now drives. Change 2 takes 4
gates and one spare flop, from clusters 6, 10 and 15, and moves 43 gate
inputs.

Choosing the select flop
~~~~~~~~~~~~~~~~~~~~~~~~

The flop's input path starts at ``arb_last`` with 0 ps of minimum input
delay from the mean clock arrival, so its hold is the binding check. Its
enable is the payload enable, which sets the worst setup path of C0
(+72.9 ps at SS at sign-off), so it must sit near that tree. The script
takes every cluster with a free flop and AOI22 within 40 um of a net of
each enable polarity and of an inverted ``arb_last`` net, and picks the
flop with the earliest leaf arrival at FF. Of each enable polarity it
takes the net with the most setup slack within that reach.

===================  ================  ================  =================
Flop                 Leaf arrival, FF  Leaf arrival, SS  From ``arb_last``
===================  ================  ================  =================
``spare_15_flop_2``  231.7 ps          395.0 ps          33.9 um
``spare_16_flop``    231.9 ps          395.2 ps          36.9 um
``spare_14_flop``    232.5 ps          391.7 ps          10.5 um
``spare_27_flop``    232.6 ps          391.8 ps          23.2 um
===================  ================  ================  =================

The mean arrival at the registers is 225.1 ps at FF and 395.1 ps at SS, so
every candidate lies within the 47 ps of port skew, and at SS the
candidates differ by 3.5 ps at most, so the choice by FF costs setup
little. The arrivals are the mean of early and late, as the project's
clock reports give them. Before the script was
written, the leaf arrivals and the port paths beside the candidates were
read on the extracted C0 wires. ``last_q``, which takes ``arb_last`` at the
same edge, had +52.6 ps of hold at FF and +122.6 ps of setup at SS, and
the payload enable +72.7 ps of setup at SS. The script then estimates the
new paths on the C0 placement before it routes them. The table gives those
estimates beside the C0 figures and the routed C1 result.

=======================  =============  =============  =============  =============
End, setup SS / hold FF  C0, extracted  C0, placement  C1, placement  C1, extracted
=======================  =============  =============  =============  =============
select flop D                                          210.8 / 13.5   236.5 / 5.7
payload gate enables     72.1 / 102.0   28.9 / 112.1   -0.2 / 123.4   49.7 / 110.9
slice 3 write words      276.4 / 37.8   231.1 / 45.0   125.3 / 45.0   156.9 / 37.9
holding queue parity     142.4 / 68.1   135.8 / 61.7   -71.7 / 61.7   28.6 / 68.1
``open_seq_q``           449.2 / 33.3   469.7 / 38.3   472.2 / 37.8   458.3 / 33.3
``timer_q``              259.6 / 41.8   256.0 / 41.8   55.6 / 41.8    59.6 / 41.8
``timer_full_q``         279.4 / 11.6   270.8 / 11.2   270.8 / 15.3   279.4 / 15.6
``last_q``               122.0 / 52.6   101.0 / 51.1   80.3 / 48.5    108.9 / 48.9
=======================  =============  =============  =============  =============

Figures in ps, from ``build/c1/reports/eco_summary.txt``. The placement
estimate reads the payload enable 43 ps worse than the extraction in C0
already, so its C1 figure of -0.2 ps was taken as a loss of about 20 ps
against C0, which the routed result confirms. The holding-queue parity
path is the select, the ``push_seq`` AO32 and the parity tree of column 7,
and it is the worst path of C1.

Results
-------

Run::

   make c1

after ``make c0-final``. ``make c1-gds`` streams ``build/c1/final.gds``
with the C0 merge script, and ``make c1-xor`` compares it flat with the C0
GDS and fails where a layer below M1 differs (``eco/layer_xor.py``, with
the self-test of ``make b0-xor-selftest``). ``make c1-equivalence`` proves
``build/c1/final.v`` equal to the C1 RTL with ``scan_en`` and ``scan_mode``
held at 0, and ``make c1-equivalence-c0`` runs the same proof on the C0
routed netlist and fails unless it ends with a difference. ``make
c1-handoff`` writes the C1 views, ``make c1-scripts`` runs the project's
scripts on C1, and ``make signoff-c1`` runs the sign-off with
``signoff/llrb_c1.toml``, which includes the C0 limits, freezes ports,
clock tree, placement, base layers, pins and outline against the C0 DEF,
sets goals of no cell added, removed, resized or moved, and plants five
faults of the two changes.

====================  =======================================================
Result                Value
====================  =======================================================
Change 1              2 gates: 1 NOR2, 1 AO22, cluster 25; 1 gate input moved
Change 2              4 gates and 1 spare flop: 1 AOI22, 3 INV, clusters 6,
                      10 and 15; 43 gate inputs moved
Nets                  6 new, 27 C0 and tie nets rewired, 48 with wires unlike
                      C0, 15 of them neighbours that the router moved
Cells                 0 added, removed, moved or resized
DRC after routing     0 from the router, 0 from the check of the whole block
Antennas, wiring      0, 0
Layer XOR against C0  no layer below M1 differs
Setup, ECO timing     +28.6 ps at SS, one corner a session +28.8 ps
Hold, ECO timing      +2.6 ps at FF, as in C0
Equivalence           C1 netlist equal to the C1 RTL; C0 netlist not equal
                      (exit 1)
Sign-off              SIGNOFF PASS in run ``c1_signoff_2``: setup +28.8 ps
                      at SS, hold +2.6 ps at FF, 37.928 mW of standard-cell
                      power
====================  =======================================================

The sign-off's own proof compares the routed netlist with a synthesis of
the C1 RTL. A fresh synthesis builds the parity tree of column 7, whose
inputs change select, differently from the C0 tree that the respin keeps,
and the proof left ``u_hold_queue.parity_q[7]`` undecided. ``make
c1-synth`` therefore builds the C1 RTL like the C0 run, from the choices
that the C0 synthesis writes (``tools/README.rst``), and the proof then
passes (run ``c1_signoff_2``, ``runs/c1_signoff_2.rst``).

Tests
-----

==================================================  ====================================================
Case                                                Where and result
==================================================  ====================================================
``REPLAY_TIMEOUT`` 0xFFFF: timeout replay within    ``test=timer``; passes on the C1 RTL and routed
the bound, ``TIMEOUTS`` and ``STATUS`` bit 0 set    netlist, fails on the C0 RTL and routed netlist
                                                    (``make c1-timer-netlists``)
Limit raised in the full cycle at 101 and 102, and  ``test=timer``, both slot phases, against the
from 0xFFFE to 0xFFFF; 0xFFFF at a count near       stated rule; the timer that counts only below the
0x8000; limits lowered below the count              limit fails the raise sweep
Core reset in each cycle of a data flit, then       ``test=core_reset``; RTL, and the routed netlist in
replayed rows compared and parity error clear       the sign-off's ``gatesim``
C1 against C0 at every port, limits up to 0xFFFE    ``make c1-lockstep`` (CI), ``make c1-lockstep-long``
written mid-count, depths 1 to 3                    (228 runs)
Directed write-bus case after a data flit and       ``make c1-writebus`` (CI): C1 0 moves in 649
after a core reset                                  windows, C0 moves in every one
Write-bus stillness over the long set               0 moves on C1 beyond the allowed cases
Planted faults, two of change 1 and three of        sign-off ``faults``, 5 of 5 caught; the change 2
change 2                                            faults by ``make c1-writebus``
==================================================  ====================================================

The directed case counts moves from the cycle after the last data push.
In that cycle the parity bits of the pushed word load, and after a beat 0
with a gap the sequence field steps to the next number, so a move of those
two fields there is not counted, as the specification's C1 rule allows.

The spare map of C1, with the used cells marked, is
``build/c1/reports/spares.txt``, and a copy from the layout of the sign-off
record is in ``runs/``.
