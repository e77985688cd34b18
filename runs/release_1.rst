Release 1.0 runs
================

Seed draws
----------

The sign-off draws 114 of the die's 570 DRC windows and 50 mutants (30
over all modules, 20 in control logic) from its default seed. Each draw
below was run with ``signoff run signoff/llrb.toml --only drc,mutants
--seed N`` and its own ``--out`` on the A0 layout of commit ``2d29f3d``.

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
  ``STATUS``: writing 1 to bit 0 no longer clears it. A check that sets
  the timeout bit and clears it catches it; it is not yet in the tree.
- ``llrb_scheduler.sv:444``, the timer gate's enable with the timer full:
  the register loads its own value, so no port shows it.
- ``llrb_scheduler.sv:170``, the head-free compare inverted: an
  acknowledge below the queue head while the queue drains shows it. A
  check in ``test=selective`` catches it; it is not yet in the tree.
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
