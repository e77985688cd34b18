Release 1.2 runs
================

Release 1.2 is commit ``a44392b``. It keeps the A0 layout of release 1.0
and the B0 and B1 ECOs of release 1.1, and adds the C0 stepping: a
full-layer layout of the B1 function with the C0 RTL patch and flow
settings of commit ``98ee9bf``, signed off in run ``c0_signoff_2``
(``doc/stepping_c0.rst``). C0 has the errata of B1.

Clean-checkout release run
--------------------------

The release run cloned commit ``a44392b`` into a new folder with an empty
``build/`` link and an empty ``HOME``, and ran ``make signoff THREADS=10
SIGNOFF_ARGS=--release`` in one make run of 2 hours 58 minutes. It
rebuilt A0, B0, B1 and C0 from the committed files and ended with exit 0.
``make check-a0-release`` in the same make run found the rebuilt A0 routed
netlist and DEF equal to release 1.0's hashes. The B0 and B1 routed DEF
files and netlists, and the C0 netlist at synthesis, placed DEF, routed
DEF and routed netlist, are byte for byte those of the working build that
runs ``b0_signoff_4``, ``b1_signoff_2`` and ``c0_signoff_2`` read. The
C0 GDS file differs from the working build's only in the time stamps of
its library and structure headers: with those left out, both files hold
the same 11,797,078 records (a one-off comparison of the records, whose
script is not kept in the project). Report lines are in ``release_1_2_a0.txt``,
``release_1_2_b0.txt``, ``release_1_2_b1.txt`` and ``release_1_2_c0.txt``.

.. code-block:: text

   SIGNOFF PASS llrb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff-scripts: 7 passed, 0 failed
   same_views: PASS, 2 views equal those in signoff/a0_release.sha256
   SIGNOFF PASS llrb_b0: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS llrb_b1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS llrb_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff-scripts: 7 passed, 0 failed

Each sign-off's lock check passed with the testbench and both testbench
patches in the lock (3 items for A0 and C0). The A0 part compared its
record (21 of 21 figures) and caught both planted ingress faults, and the
project's seven scripts passed on A0 (utilization 57.66% with die aspect
1.594, SLVT 2.10%, spare cells 2.59%, reset, scan shift, clock slew, idle
power 8.93%, with 3.748 of 41.984 mW against 3.751 of 41.987 mW in the
release 1.1 run). The B0 and B1 parts rebuilt their ECOs, proved them
equal to their RTL, passed their layer XORs and the XOR's self-test, and
caught their four and three planted faults; their frozen checks found no
cell added, removed, moved or resized.

The C0 part compared its record (22 of 22 figures), met both C0 goals
(``cell_power_mw`` 37.918 mW against 38.0, ``setup_slack_ns`` 0.0729 ns
against 0.010) and caught its three planted faults. Every figure of its
line equals run ``c0_signoff_2``'s: setup +72.9 ps at SS, hold +2.6 ps at
FF, power 135.96 mW, die 53,674 um2, 26,772 cells at synthesis. The
project's seven scripts passed on C0 (utilization 57.40% with die aspect
1.578, SLVT 1.84% of 39,083 cells, spare cells 2.65% in 126 clusters with
the farthest flop 32.7 um away, reset, scan shift, clock slew, idle power
9.53%). The default mutant draw caught 27 of 30 and 17 of 20 on each
level.

Setup and hold at SS and FF are +3.1 and +3.0 ps for A0, +5.6 and +3.0 ps
for B0 and B1, and +72.9 and +2.6 ps for C0, as recorded.

C0 seed draws
-------------

Each draw was run on the C0 layout of the working build, whose DEF the
release run rebuilt byte for byte, with ``signoff run
signoff/llrb_c0.toml --only drc,mutants --seed N -j 4`` and an ``--out``
of its own, while the release run ran. The DRC of each draw covers 114 of
the die's 570 windows. The draws of A0, B0 and B1 are those of release
1.1 (``release_1_1.rst``); their layouts are unchanged.

.. list-table::
   :header-rows: 1

   * - Layout, seed
     - DRC markers beyond a stock block's
     - Mutants caught, main draw and control
     - Survivors
   * - C0, default draw (release run)
     - 0 (67,643 stock markers in 14 rules, not judged)
     - 27 of 30, 17 of 20
     - ``llrb_slice.sv:83``, ``llrb_clock_gate.sv:10``,
       ``llrb_ingress.sv:115``; ``llrb_hold_queue.sv:105``,
       ``llrb_ingress.sv:139``, ``llrb_ingress.sv:85``
   * - C0, seed 11
     - 0 (67,090 in 14 rules)
     - 28 of 30, 18 of 20
     - ``llrb_csr.sv:335``, ``llrb_scheduler.sv:453``;
       ``llrb_scheduler.sv:443``, ``llrb_ingress.sv:100``
   * - C0, seed 23
     - 0 (66,458 in 13 rules)
     - 27 of 30, 18 of 20
     - ``llrb_slice.sv:68``, ``llrb_ingress.sv:144``,
       ``llrb_csr.sv:191``; ``llrb_csr.sv:265``, ``llrb_ingress.sv:170``

Every draw meets its bar (85% in each part). Line numbers are those of the
C0 RTL copy (``make c0-rtl``). Each survivor falls in a class that the
specification's known weaknesses give reasons for, and none was run
through the bench by hand in this release:

- ``llrb_slice.sv:83`` (bit 2 of slice 1's macro address inverted for
  writes and reads alike), ``llrb_ingress.sv:115`` (``open_nop_q`` stuck
  at 0), ``llrb_clock_gate.sv:10`` (a gate's ``scan_mode`` stuck at 1,
  which opens it in every cycle), ``llrb_hold_queue.sv:105`` (a header
  gate opened on every flit's first push), ``llrb_ingress.sv:139`` (the stored sequence
  number) and ``llrb_ingress.sv:85`` (the header of a waiting beat) are the
  default draw's survivors of A0, B0 and B1 at the lines that the C0 patch
  moved;
- ``llrb_csr.sv:335`` and ``llrb_csr.sv:191``: bit 2 of the read address
  held at 0 in the mapped-range compare, and the read address hold path;
- ``llrb_scheduler.sv:453``: the timer's count condition, shown at no port
  in B1;
- ``llrb_scheduler.sv:443``, ``llrb_csr.sv:265`` and
  ``llrb_ingress.sv:144``: a clock gate opened more often (the timer gate,
  the ``REPLAY_TIMEOUT`` register's gate, a payload enable open on every
  beat 1);
- ``llrb_slice.sv:68``: a slice write enable that rises in idle cycles,
  while the macros' chip enable is low;
- ``llrb_ingress.sv:100`` and ``llrb_ingress.sv:170``: the stall flag's
  reset and the top gate of a beat that waits, which the built depth never
  makes.
