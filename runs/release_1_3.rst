Release 1.3 runs
================

Release 1.3 is commit ``895444a``. It keeps the A0 layout of release 1.0,
the B0 and B1 ECOs of release 1.1 and the C0 layout of release 1.2, and
adds the C1 stepping: a metal-only ECO on the routed C0 database that stops
the replay timer at 0xFFFF and holds the write bus still on NOP traffic
(``doc/eco_c1.rst``), signed off on the working build in run
``c1_signoff_2``.

Clean-checkout release run
--------------------------

The release run cloned commit ``895444a`` into a new folder with an empty
``build/`` link and an empty ``HOME``, and ran ``make signoff THREADS=10
SIGNOFF_ARGS=--release`` in one make run of 4 hours 9 minutes. It rebuilt
A0, B0, B1, C0 and C1 from the committed files and ended with exit 0.
Report lines are in ``release_1_3_a0.txt``, ``release_1_3_b0.txt``,
``release_1_3_b1.txt``, ``release_1_3_c0.txt`` and ``release_1_3_c1.txt``.

.. code-block:: text

   SIGNOFF PASS llrb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff-scripts: 7 passed, 0 failed
   SIGNOFF PASS llrb_b0: 31 passed; not applicable: antenna, rebuilt, levels
   same_views: PASS, 2 views equal those in signoff/a0_release.sha256
   SIGNOFF PASS llrb_b1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS llrb_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff-scripts: 7 passed, 0 failed
   same_views: PASS, 2 views equal those in signoff/c0_release.sha256
   SIGNOFF PASS llrb_c1: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-scripts: 7 passed, 0 failed
   netlist_run +test=timer on build/c0/final.v: PASS, the run fails as it must: limit 0xFFFF: no replay timer expiry within 65651 cycles
   netlist_run +test=timer on build/c1/final.v: PASS, the run passes
   c1_writebus: PASS 6 of 6 runs passed at HOLD_FLITS 1 2 3, write bus moved in 0 of 649 directed windows (C0 reference in 649)
   c1_lockstep: PASS 228 of 228 runs passed at HOLD_FLITS 1 2 3, write bus moved in 0 of 2144 directed windows (C0 reference in 2144)

``make check-a0-release`` and ``make check-c0-release`` in the same make run
found the rebuilt A0 and C0 routed netlists and DEF files equal to the
hashes of releases 1.0 and 1.2. After the run, the release build was
compared file by file with the working build that runs ``c1_signoff_2``
and the C1 checks of ``c1_signoff_2.rst`` read (a one-off comparison by
SHA-256, whose commands are not kept in the project). These are byte for
byte equal: the routed DEF files and netlists of A0, B0, B1, C0 and C1,
the C0 netlist at synthesis and placed DEF, the C1 netlist at synthesis,
and the C1 views checked (abstract, slow-corner model, ``func``
constraints). The C0 and C1 GDS files differ only in the time stamps of
their library and structure headers: with those left out, both builds
hold the same 11,797,078 (C0) and 11,799,596 (C1) records. The C1 SPEF
file differs only in its date line.

A0, B0, B1 and C0
-----------------

Every figure of these four parts equals release 1.2's
(``release_1_2.rst``): each lock check passed, A0 and C0 compared their
records (21 of 21 and 22 of 22 figures), B0 and B1 proved their ECOs
equal to their RTL, passed their layer XORs and the XOR's self-test,
caught their four and three planted faults and met their frozen goals.
The project's seven scripts passed on A0 (idle power 8.93%, 3.748 of
41.984 mW) and on C0 (idle power 9.53%, 3.611 of 37.905 mW). Setup and
hold at SS and FF are +3.1 and +3.0 ps for A0, +5.6 and +3.0 ps for B0
and B1, and +72.9 and +2.6 ps for C0, with C0's standard-cell power at
37.918 mW against its goal of 38.0.

C1
--

The C1 part applied both patches to the C0 RTL and testbench, rebuilt the
ECO by query on the routed C0 database (2 spare cells for change 1, 5 for
change 2, 44 gate inputs moved, 0 cells added, removed, moved or resized,
0 router and checker DRC violations), wrote the C1 GDS and passed its
layer XOR against C0 (M2 to M7 and V1 to V6 differ; nothing below M1)
and the XOR's self-test. The C1 routed netlist was proved equal to the C1
RTL in 26 s, and the C0 routed netlist against the C1 RTL ended with exit
1, as it must. The C1 views were written and their check passed.

``signoff run signoff/llrb_c1.toml --release`` gave SIGNOFF PASS with 31
checks passed, among them ``frozen`` (7 of 7), ``goals`` (9 of 9: the two
C0 goals and the four frozen goals among them), ``faults`` (5 of 5) and
``record`` (22 of 22 figures against the ``llrb_c1`` rows that
``c1_signoff_2`` wrote). Its figures equal ``c1_signoff_2``'s: setup
+28.8 ps at SS, hold +2.6 ps at FF, standard-cell power 37.928 mW against
38.0, total power 135.97 mW, 26,864 cells at synthesis, die 53,674 um2.
The project's seven scripts passed on C1 (utilization 57.40% with die
aspect 1.578, SLVT 1.84% of 39,083 cells, spare cells 2.65% in 126
clusters with the farthest flop 32.7 um away, reset, scan shift through
all 32 chains, clock slew, idle power 9.50% with 3.602 of 37.916 mW).

The timer case at a ``REPLAY_TIMEOUT`` of 0xFFFF failed on the C0 routed
netlist and passed on the C1 routed netlist. The directed write-bus case
passed at depths 1 to 3 with no bus move in 649 directed windows, where
the C0 reference moved in all 649. The long lockstep set passed 228 of
228 runs, 182.5 million cycles with no mismatch, no invariant error and no
write-bus move outside the cases that the specification allows (the cycle
after a push, a cut beat 1, and waiting beats at depth 1), and no move in
2,144 directed windows, where C0 moved in all of them.

C1 seed draws
-------------

The draws ran in the release clone, on its C1 build, with ``signoff run
signoff/llrb_c1.toml --only drc,mutants --seed N -j 2`` and an ``--out``
of their own, started when the make run had reached the C1 sign-off. The
DRC of each draw covers 114 of the die's 570 windows. The draws of A0, B0
and B1 are those of release 1.1 (``release_1_1.rst``) and of C0 those of
release 1.2 (``release_1_2.rst``); those layouts are unchanged.

.. list-table::
   :header-rows: 1

   * - Layout, seed
     - DRC markers beyond a stock block's
     - Mutants caught, main draw and control
     - Survivors
   * - C1, default draw (release run)
     - 0 (67,656 stock markers in 14 rules, not judged)
     - 27 of 30, 17 of 20
     - ``llrb_slice.sv:83``, ``llrb_clock_gate.sv:10``,
       ``llrb_ingress.sv:116``; ``llrb_hold_queue.sv:105``,
       ``llrb_ingress.sv:142``, ``llrb_ingress.sv:86``
   * - C1, seed 11
     - 0 (67,103 in 14 rules)
     - 28 of 30, 17 of 20
     - ``llrb_csr.sv:335``, ``llrb_scheduler.sv:454``;
       ``llrb_ingress.sv:173``, ``llrb_scheduler.sv:444``,
       ``llrb_ingress.sv:101``
   * - C1, seed 23
     - 0 (66,464 in 13 rules)
     - 27 of 30, 18 of 20
     - ``llrb_slice.sv:68``, ``llrb_ingress.sv:147``,
       ``llrb_csr.sv:191``; ``llrb_csr.sv:265``, ``llrb_ingress.sv:182``

Every draw meets its bar (85% in each part). Line numbers are those of the
C1 RTL copy (``make c1-rtl``). The draws equal those of the working build
in ``c1_signoff_2.rst`` in every count and survivor. Every survivor but
one is the C0 survivor of the same draw at the line that the C1 patch
moved, in the classes that ``release_1_2.rst`` names. The new one,
``llrb_ingress.sv:173`` in the seed 11 draw, is the enable of
``payload_last_q`` stuck at 1: it moves the write bus on NOP traffic and
changes no port at the built depth. The mutant check runs the testbench
alone, and the directed write-bus case (``make c1-writebus``, in CI and in
``make signoff``) fails on the same change, as the planted fault
``c1_select_every_cycle`` shows in every C1 sign-off. None of the
survivors was run through the bench by hand in this release.

Not checked here
----------------

The SRAM paths are estimates, as in every stepping, because the macro has
a typical timing view only. The C1 power figures come from the sign-off's
workload and the project's idle run; the idle runs with ``arb_last``
moving (``make c1-idle-moving``) were not part of the release run, and
their figures are those of ``c1_signoff_2.rst``.
