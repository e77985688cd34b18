C1 sign-off, SIGNOFF PASS
=========================

Run ``c1_signoff_2`` is the whole sign-off of the C1 respin: the ECO of
``eco/c1_eco.tcl`` (commit ``fcf68ef``, with the spare map added in
``6548021``) on the routed C0 database of release 1.2, run with ``make
signoff-c1 THREADS=12 SIGNOFF_ARGS=--record`` at commit ``f78d822``. It
gave SIGNOFF PASS with 30 checks passed, both C0 goals and the four frozen
goals among them, and wrote the ``llrb_c1`` rows of ``signoff.csv``. The
report lines are in ``c1_signoff_2.txt``. The project's seven scripts
(``make c1-scripts``) passed on the same layout and the run's parasitics.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 334 s
   PASS  equiv        6 of 6 items passed
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 284 s
   SIGNOFF PASS llrb_c1: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: ... synth_cells=26864 ... power_mw=135.97 ... setup_slack_ns=0.028797 hold_slack_ns=0.002571 ... cell_power_mw=37.928

.. code-block:: text

   utilization: PASS 57.40 % of the core (start 54 %, growth +3.40 points), die aspect 1.578, on build/c0/3_place.def
   slvt_share: PASS 1.84 % SLVT of 39083 cells in build/c1/final.v
   spares: PASS 2.65 % spares in 126 clusters, farthest flop 32.7 um, on build/c1/final.def
   reset_x: PASS 11 of 11 control outputs known over 406 cycles
   scan_shift: PASS 32 of 32 chains shift 8554 bits in build/c1/final.v
   clock_slew: PASS no -clock_path limit in 4 constraint files
   idle_power: PASS 9.50 % (3.602 of 37.916 mW standard-cell power) on build/c1/final.v

The spare count of the script takes every cell named as a spare, the seven
that C1 uses among them, so the share of free spares is 2.63% (1,253 of
47,624 instances). The select flop stays on its scan chain, and the scan
shift passes through all 32 chains. The spare map with the used cells
marked is ``llrb_c1_spares.txt``.

The first run
-------------

Run ``c1_signoff_1`` (same layout, its testbench patch replaced while it
ran, without ``--record``) failed two checks. ``record`` had no ``llrb_c1``
rows yet. ``equiv`` left one register's next state undecided::

   ERROR equiv        5 of 6 items passed, 433 s
           error registers: 1 of 12610 registers' next states are undecided: u_hold_queue.parity_q[7]

The check proves the routed netlist against a fresh synthesis of the C1
RTL. The parity of column 7 is a tree of 120 inputs, and the C1 change
moves the selects of 34 of them. Built afresh, synthesis made that tree
with 42 full adders and 19 XOR2 where the C0 layout, which a metal-only
respin keeps, has 32 and 18, and the SAT search of the check ran out of
conflicts on the difference. The C1 RTL is now synthesized like the C0 run
(``synthesize -like`` with the choices of the C0 synthesis, ``tools/``),
which keeps the structure where the text is unchanged. ``--only equiv``
then passed 6 of 6 items in 78 s, and so did run ``c1_signoff_2``. The
project's own proof (``make c1-equivalence``) had found the routed netlist
equal to the RTL in both cases, in 27 s.

Against C0
----------

=============================  ====================  ====================
Figure                         C0, ``c0_signoff_2``  C1, ``c1_signoff_2``
=============================  ====================  ====================
Standard-cell power, workload  37.918 mW             37.928 mW
Total power                    135.96 mW             135.97 mW
Setup slack at SS              +72.9 ps              +28.8 ps
Hold slack at FF               +2.6 ps               +2.6 ps
Cells at synthesis             26,772                26,864
Cells placed                   39,083                39,083
Cell area                      7,335.6 um2           7,335.6 um2
Wire length                    858,976 um            859,162 um
Static drop, VDD               1.47%                 1.47% (9.27 mV)
Clock skew, port skew          84.4 ps, 23.8 ps      84.4 ps, 23.8 ps
Idle share                     9.53%                 9.50%
Mutants, default draw          27 of 30, 17 of 20    27 of 30, 17 of 20
=============================  ====================  ====================

The setup slack falls because the select now comes from a spare flop 160
um west of the sequence-field AO32s, through two x1 inverters and the
INVx8 at the root of the top-bits tree, where ``last_q`` sat beside them.
The flop's leaf is at the mean arrival at SS (395.0 against 395.1 ps; the
path below shows it with the late derate), so the loss is in the wire and
the inverters. The worst path of C1 is that one::

   setup/func/SS | 0.028797 ns (at least 0), spare_15_flop_2/QN to u_hold_queue.parity_q[7]$_DFF_P_/D

   419.0  419.0   clock network delay (propagated)
   137.6  556.6 ^ spare_15_flop_2/QN (SDFHx1_ASAP7_75t_L)
   100.0  656.6 v spare_6_inv/Y (INVx1_ASAP7_75t_R)
    43.1  699.6 ^ remap12608/Y (INVx8_ASAP7_75t_SL)
   104.3  803.9 v spare_10_mux_inv/Y (INVx1_ASAP7_75t_R)
    28.2  832.1 ^ rebuffer5664/Y (INVx3_ASAP7_75t_SL)
    54.4  886.5 ^ _38919_/Y (AO32x2_ASAP7_75t_SL)
   ...   1241.4   data arrival time, 1270.0 required

The payload enable, which set C0's worst path, lost 22 ps to the AOI22
input of the select and keeps +49.7 ps in the ECO's timing. Hold is C0's
worst path at FF, ``u_merger.stage_seq[3][2]`` to ``u_merger.seq_q[2]``,
which the ECO does not touch. In the ECO's timing the least hold through
a moved gate input is +33.8 ps (``next_q[1]`` to ``open_seq_q[1]``), and
the select flop's input hold is +5.7 ps at FF, on the path from
``arb_last`` through the payload enable's root into the AOI22 (the input
delay counts from the mean clock arrival of 209.2 ps, and the flop's leaf
arrives later).

Power by group
--------------

From ``make power-groups`` on each layout with its sign-off parasitics at
SS (``POWER_RESULTS=build/c1``, ``build/signoff/llrb_c1/parasitics``;
``build/c0``, ``build/signoff/llrb_c0/parasitics``). This script reads
the workload 0.012 mW lower than the sign-off's power check on the same
layout.

========================  ===========  ===========  =======  =========  =========  =======
Group                     C0 workload  C1 workload  change   C0 idle    C1 idle    change
========================  ===========  ===========  =======  =========  =========  =======
clock tree above gates    0.7459 mW    0.7459 mW    +0.0000  0.7459 mW  0.7459 mW  +0.0000
clock tree ungated        1.0010 mW    1.0010 mW    +0.0000  1.0010 mW  1.0010 mW  +0.0000
clock gates               0.3123 mW    0.3123 mW    +0.0000  0.0819 mW  0.0819 mW  +0.0000
clock tree below gates    4.6087 mW    4.6102 mW    +0.0015  0.0950 mW  0.0950 mW  +0.0000
registers ungated         0.7753 mW    0.7794 mW    +0.0041  0.7308 mW  0.7310 mW  +0.0002
registers gate opens      14.9939 mW   14.9938 mW   -0.0001  0.0525 mW  0.0525 mW  +0.0000
registers gate closed     0.0252 mW    0.0252 mW    +0.0000  0.3589 mW  0.3589 mW  +0.0000
hold buffers from inputs  0.2557 mW    0.2557 mW    +0.0000  0.0068 mW  0.0068 mW  +0.0000
hold buffers inside       0.0501 mW    0.0501 mW    +0.0000  0.0060 mW  0.0060 mW  +0.0000
other buffers             11.6508 mW   11.6563 mW   +0.0055  0.3696 mW  0.3610 mW  -0.0086
other logic               3.4864 mW    3.4855 mW    -0.0009  0.1623 mW  0.1623 mW  +0.0000
standard cells            37.9053 mW   37.9156 mW   +0.0103  3.6106 mW  3.6023 mW  -0.0083
========================  ===========  ===========  =======  =========  =========  =======

On the workload C1 spends 0.010 mW more. The select flop, its AOI22 and
inverters and the 160 um of new wire add 0.023 mW in the spares, and the
holding queue 0.007 mW. The ingress and slice 3 spend 0.010 and 0.009 mW
less, as their select and sequence-field nets now switch on data beats
only. At idle C1 spends 0.008 mW less, all of it in buffers. The split
between units rests on this script's grouping and was not traced further.

C1 checks of the same build
---------------------------

=============================  =============================================
Check                          Result
=============================  =============================================
``make c1-equivalence``        EQUIVALENT (exit 0), 27 s
``make c1-equivalence-c0``     the C0 routed netlist against the C1 RTL:
                               NOT-EQUIVALENT (exit 1), as it must
``make c1-xor``                no layer below M1 differs from C0; M2 to M7
                               and their vias differ
``make c1-timer-netlists``     C0 netlist fails the 0xFFFF case (no expiry
                               within 65,651 cycles); C1 netlist passes
``make c1-writebus``           6 of 6 runs, the bus moved in 0 of 649
                               windows; on C0 it moved in 649 of 649
``make c1-lockstep``           45 of 45 runs equal to C0
``make c1-lockstep-long``      228 of 228 runs equal to C0; 0 bus moves
                               outside the allowed cases; C0 moved its bus
                               in every run, and in 2 of the 12 idle windows
``make c1-lockstep-selftest``  9 passed, 0 failed
``make check-c0-release``      C0 netlist and DEF equal to release 1.2's
=============================  =============================================

In the long set at depth 1, where a data beat can wait in the input
register, C1 moved the bus 1,457,270 times when such a beat was taken, as
C0 does. These moves follow data beats, are counted and allowed
(specification, C1 stepping), and never occur at depths 2 and 3, where
they were 0. The long set reached about 110,000 timer expiries and 15,500
limits written mid-count at each depth, 100 to 104 of the expiries at
0xFFFE.

Idle power with ``arb_last`` moving
-----------------------------------

From ``make c1-idle-moving``: the idle run with 25% gaps between the NOP
flits (``+idle_gap_percent=25``), first with ``arb_last`` held and then
changing in every cycle of a gap (``+idle_last_moves``), on each layout
with its sign-off parasitics. Both run the C1 testbench.

======  ==================  ==================  ==========  ========
Layout  Idle, ``arb_last``  Idle, ``arb_last``  Difference  Share of
        held                moving                          workload
======  ==================  ==================  ==========  ========
C0      3.5088 mW           3.5108 mW           +0.0020 mW  9.26%
C1      3.5026 mW           3.5043 mW           +0.0017 mW  9.24%
======  ==================  ==================  ==========  ========

C1 is equal with and without within 0.002 mW, which is what ``arb_last``
itself costs in its input buffers, ``last_q``, ``offer_last_q`` and the
payload enable in both steppings. The bus toggling of C0 costs only 0.0003
mW more, because its terms reach the data pins of the gated slice write
words and the parity tree alone. Both shares lie far under the 15% limit.

Seed draws
----------

The draws of seeds 11 and 23 ran on the same build (``signoff run
signoff/llrb_c1.toml --only drc,mutants --seed N``, each with its own
``--out``). The release run of release 1.3 repeated them on a clean
checkout with the same counts and survivors (``release_1_3.rst``).

=================  ====================  ====================  ====================================================
Draw               DRC markers beyond a  Mutants caught, main  Survivors
                   stock block's         draw and control
=================  ====================  ====================  ====================================================
default (run       0                     27 of 30, 17 of 20    ``llrb_slice.sv:83``, ``llrb_clock_gate.sv:10``,
``c1_signoff_2``)                                              ``llrb_ingress.sv:116``; ``llrb_hold_queue.sv:105``,
                                                               ``llrb_ingress.sv:142``, ``llrb_ingress.sv:86``
seed 11            0 (67,103 stock)      28 of 30, 17 of 20    ``llrb_csr.sv:335``, ``llrb_scheduler.sv:454``;
                                                               ``llrb_ingress.sv:173``, ``llrb_scheduler.sv:444``,
                                                               ``llrb_ingress.sv:101``
seed 23            0 (66,464 stock)      27 of 30, 18 of 20    ``llrb_slice.sv:68``, ``llrb_ingress.sv:147``,
                                                               ``llrb_csr.sv:191``; ``llrb_csr.sv:265``,
                                                               ``llrb_ingress.sv:182``
=================  ====================  ====================  ====================================================

Line numbers are those of the C1 RTL copy (``make c1-rtl``). Every
survivor but one is the C0 survivor of the same draw at the line that the
C1 patch moved, in the classes that ``release_1_2.rst`` names. The new
one, ``llrb_ingress.sv:173`` in the seed 11 draw, is the enable of
``payload_last_q`` stuck at 1. It moves the write bus on NOP traffic and
changes no port at the built depth (specification, Known weaknesses).
``make c1-writebus`` fails on the same change (the lockstep self-test's
``payload_last`` mutant and the planted fault ``c1_select_every_cycle``),
but the mutant check runs the testbench alone. The default draw's
``llrb_ingress.sv:142``, the data beat 0 term inverted where
``open_seq_q`` loads, writes a wrong sequence number into word 1, which is
the class of the stored sequence number that is never read back.

Not checked here
----------------

The clean-checkout release run was made after this record, in release
1.3 (``release_1_3.rst``). The SRAM paths are
estimates, as in every stepping, because the macro has a typical timing
view only.
