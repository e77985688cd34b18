Release 1.1 runs
================

Release 1.1 is commit ``0a6506e``. It keeps the A0 layout of commit
``2d29f3d`` and the B0 ECO of release 1.0, and adds the B1 ECO of commit
``f9695ce`` with the testbench of commit ``60dc70e``, signed off in run
``b1_signoff_2``.

Clean-checkout release run
--------------------------

The release run cloned commit ``0a6506e`` into a new folder with an empty
``build/`` link and an empty ``HOME``, and ran ``make signoff THREADS=10
SIGNOFF_ARGS=--release`` in one make run of 2 hours 11 minutes. It
rebuilt A0, B0 and B1 from the committed files and ended with exit 0.
The rebuilt A0 routed netlist and DEF are byte for byte those of release
1.0 (run ``a0_signoff_7``), and the B0 and B1 DEF files those of runs
``b0_signoff_4`` and ``b1_signoff_2``. Report lines are in
``release_1_1_a0.txt``, ``release_1_1_b0.txt`` and ``release_1_1_b1.txt``.

.. code-block:: text

   SIGNOFF PASS llrb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff-scripts: 7 passed, 0 failed
   SIGNOFF PASS llrb_b0: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS llrb_b1: 31 passed; not applicable: antenna, rebuilt, levels

The A0 part compared its record (21 of 21 figures) and caught both planted
ingress faults. The project's seven scripts passed (utilization 57.66%
with die aspect 1.594, SLVT 2.10%, spare cells 2.59%, reset, scan shift,
clock slew, idle power 8.93%). The B0 part rebuilt the ECO (21 and 7 spare
cells), proved it equal to the B0 RTL, passed the layer XOR against A0 and
the XOR's self-test, and caught its four planted faults. The B1 part
rebuilt the ECO (six gate inputs moved, no spare cell), proved it equal to
the B1 RTL, passed the layer XOR against B0, wrote its views, and caught
its three planted faults. The frozen and goals checks of B0 and B1 found
no cell added, removed, moved or resized. Setup and hold at SS and FF are
+3.1 and +3.0 ps for A0 and +5.6 and +3.0 ps for B0 and B1, as recorded.
The mutant draw of the default seed caught 27 of 30 and 17 of 20 on A0.

Seed draws
----------

Each draw was run on the layouts of the release with ``signoff run
signoff/llrb.toml --only drc,mutants --seed N`` (``llrb_b0.toml`` for B0,
``llrb_b1.toml`` for B1) and an ``--out`` of its own. The DRC of each
draw covers 114 of the die's 570 windows. The mutant part of the A0 draws
ran once more with ``--only mutants`` after the testbench model fix of
commit ``3a96af7``, and that of the B1 draws after the B1 testbench of
commit ``60dc70e``. Both reruns caught the same mutants as the first runs.

.. list-table::
   :header-rows: 1

   * - Layout, seed
     - DRC markers beyond a stock block's
     - Mutants caught, main draw and control
     - Survivors
   * - A0, seed 11
     - 0 (72,728 stock markers in 14 rules, not judged)
     - 27 of 30, 18 of 20
     - ``llrb_csr.sv:334``, ``llrb_scheduler.sv:454``,
       ``llrb_clock_gate.sv:10``; ``llrb_scheduler.sv:444``,
       ``llrb_ingress.sv:97``
   * - A0, seed 23
     - 0 (70,169 in 13 rules)
     - 27 of 30, 18 of 20
     - ``llrb_slice.sv:58``, ``llrb_ingress.sv:141``,
       ``llrb_csr.sv:191``; ``llrb_csr.sv:264``, ``llrb_ingress.sv:167``
   * - B0, seed 11
     - 0 (72,759 in 14 rules)
     - 27 of 30, 18 of 20
     - as A0 seed 11
   * - B0, seed 23
     - 0 (70,205 in 13 rules)
     - 27 of 30, 18 of 20
     - as A0 seed 23
   * - B1, seed 11
     - 0 (72,758 in 14 rules)
     - 27 of 30, 18 of 20
     - as A0 seed 11
   * - B1, seed 23
     - 0 (70,206 in 13 rules)
     - 27 of 30, 18 of 20
     - as A0 seed 23

Every draw meets its bar (85% in each part). In release 1.0 the B0 draw
of seed 11 caught 25 of 30 and 17 of 20. The B0 and B1 copies have the
same survivors at lines one apart where the patches add a line.

What each survivor of release 1.0's draws got:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``llrb_scheduler.sv:168``, the compare that frees the go-back-N
       pointer stuck at 0
     - caught by ``test=goback``: an acknowledge behind a pass's pointer
       (``go-back-N pass broken: 119 replayed where 129 was due``)
   * - ``llrb_scheduler.sv:106``, bit 1 of the distance inverted in the
       sorted insertion
     - caught by ``test=selective``: a request two below a queued entry
       (``selective replay of 610 ahead of 608``)
   * - ``llrb_scheduler.sv:149``, the reset of ``update_q`` stuck off
     - caught by ``test=core_reset``: the first flit must leave equally
       late after core resets of 8 to 11 cycles
   * - ``llrb_ingress.sv:210``, ``ready_q`` stuck at 1 in ``beat_next``
     - caught by ``test=flow_control``: a beat 1 held back under the
       almost-full flag must be taken with one entry free
   * - ``llrb_scheduler.sv:454``, the timer's count condition stuck at 1
     - not caught. In B1 no port shows it, and in A0 and B0 only a wrap
       after a long hold-off does. The B1 stale-header case does not
       catch it on B1, and on B0 that case fails with or without it
   * - ``llrb_slice.sv:58``, ``llrb_ingress.sv:141``,
       ``llrb_ingress.sv:167``, ``llrb_ingress.sv:136``,
       ``llrb_ingress.sv:97``, ``llrb_csr.sv:191``, ``llrb_csr.sv:264``,
       ``llrb_csr.sv:334``, ``llrb_scheduler.sv:444``,
       ``llrb_clock_gate.sv:10``
     - no port can show them: each opens a clock gate more often, acts
       only on a beat that waits in the input register, which the built
       depth never makes, writes the stored sequence number, which is
       never read back, or acts in a cycle whose result is never loaded.
       The reasons are in the specification's known weaknesses

The four caught mutants were each seen to fail on a copy of the RTL with
the mutant applied by hand, and the whole bench passes on the RTL.
