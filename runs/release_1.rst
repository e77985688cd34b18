Release 1.0 runs
================

Release 1.0 is commit ``aee0a1a``. Its layout is the one of commit
``2d29f3d`` with the B0 ECO of commit ``9b40506``, signed off in runs
``a0_signoff_7`` and ``b0_signoff_4``.

Clean-checkout release run
--------------------------

The release run cloned commit ``aee0a1a`` into a new folder with an empty
``build/`` link and an empty ``HOME``, and ran ``make signoff THREADS=10
SIGNOFF_ARGS=--release``. The rebuilt routed netlist and DEF equal those of
run ``a0_signoff_7`` line for line. The A0 part gave SIGNOFF PASS under the
release bars, with the record compared this time (report lines in
``release_1_a0.txt``):

.. code-block:: text

   PASS  faults       2 of 2 items passed, 74 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS llrb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The make run was stopped after the A0 sign-off, and its two remaining
parts were started side by side in the same clone so that both would end
within the session: ``make signoff-scripts`` (the project's seven
scripts) and ``make signoff-b0 SIGNOFF_ARGS=--release``.

All seven scripts passed (utilization 57.66% with die aspect 1.594, SLVT
2.10%, spare cells 2.59%, reset, scan shift, clock slew, idle power
8.93%). The B0 part rebuilt the ECO (21 and 7 spare cells, as in run
``b0_signoff_4``), proved it with ``make b0-equivalence``, passed the
layer XOR and its self-test, wrote the B0 views, and gave SIGNOFF PASS
under the release bars (report lines in ``release_1_b0.txt``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 323 s
   PASS  faults       4 of 4 items passed, 208 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS llrb_b0: 31 passed; not applicable: antenna, rebuilt, levels

Seed draws
----------

The sign-off draws 114 of the die's 570 DRC windows and 50 mutants (30
over all modules, 20 in control logic) from its default seed. Each draw
below was run with ``signoff run signoff/llrb.toml --only drc,mutants
--seed N`` (``signoff/llrb_b0.toml`` for B0) and its own ``--out`` on the
A0 layout of commit ``2d29f3d`` and its B0 ECO, with the testbench of the
release.

.. list-table::
   :header-rows: 1

   * - Layout, seed
     - DRC windows, markers beyond a stock block's
     - Mutants caught, main draw and control
   * - A0, seed 11
     - 114, 0 (72,728 stock markers in 14 rules, not judged)
     - 26 of 30, 17 of 20
   * - A0, seed 23
     - 114, 0 (70,169 stock markers in 13 rules, not judged)
     - 26 of 30, 17 of 20
   * - B0, seed 11
     - 114, 0 (72,759 stock markers in 14 rules, not judged)
     - 25 of 30, 17 of 20: the main draw misses its 85% bar
   * - B0, seed 23
     - 114, 0 (70,205 stock markers in 13 rules, not judged)
     - 26 of 30, 17 of 20

The four draws cover windows beyond the default ones, and none found a
marker. The B0 draw of seed 11 failed the mutant check (83.3% against at
least 85%). Its survivors are those of A0 seed 11 that fall in B0's draw
and two more in the scheduler's serial-number compares:
``llrb_scheduler.sv:168``, the compare that frees the go-back-N pointer
stuck at 0, and ``llrb_scheduler.sv:106``, bit 1 of the distance inverted
in the sorted insertion of the selective queue. Neither has a better test
yet, and this is an open item of the release.

Surviving mutants of seed 11, with what a port shows of each:

- ``llrb_csr.sv:334``, ``read_address_q[2]`` stuck at 0 in the compare
  of the mapped range: no address changes side of the compare, so no port
  shows it.
- ``llrb_scheduler.sv:454``, the timer's count condition stuck at 1: shows
  only when the timer is held full by stale acknowledges, which the
  testbench does not send (see the replay timer in the specification's
  known weaknesses).
- ``llrb_clock_gate.sv:10``, a clock gate's test enable stuck at 1: the
  gate is open more often, which changes power alone.
- ``llrb_csr.sv:249``, ``write_data_q[0]`` stuck at 0 in the clear of
  ``STATUS``: writing 1 to bit 0 no longer clears it. A check in
  ``test=registers`` that sets the timeout bit and clears it catches it
  (commit ``f27e4cd``, after the release).
- ``llrb_scheduler.sv:444``, the timer gate's enable with the timer full:
  the register loads its own value, so no port shows it.
- ``llrb_scheduler.sv:170``, the head-free compare inverted: an
  acknowledge below the queue head while the queue drains shows it. A
  check in ``test=selective`` catches it (commit ``f27e4cd``, after the
  release). With that testbench the A0 draw of seed 11 catches 27 of 30
  and 18 of 20, and the B0 draw of seed 11 still 25 of 30.
- ``llrb_ingress.sv:97``, the reset of ``stall_q`` inverted: no run makes a
  granted beat wait for room at the built depth, the one uncovered branch.

Surviving mutants of seed 23, not yet examined: ``llrb_slice.sv:58``
(``beat_valid`` stuck at 1 in the write enable), ``llrb_ingress.sv:210``
(``ready_q`` stuck at 1 in ``beat_next``), ``llrb_ingress.sv:141``
(``~open_nop`` stuck at 1 in ``pin_data``), ``llrb_csr.sv:191``
(``read_address_q[6]`` stuck at 0), ``llrb_csr.sv:264`` (the timeout
gate's enable stuck at 1), ``llrb_scheduler.sv:149`` (the reset of
``update_q`` stuck off) and ``llrb_ingress.sv:167`` (the reset term of the
top gate's enable inverted).
