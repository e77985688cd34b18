Second whole sign-off of A0
===========================

The whole sign-off ran on the routed A0 layout of commit ``bb8c9c9`` with
``make signoff THREADS=10 SIGNOFF_ARGS=--record``. Every check passed
except ``record``, which failed only because its pending row was still
listed while the run wrote the first ``runs/signoff.csv``. The row is
removed. The report lines are in ``a0_signoff_2.txt``.

The layout is the one of the first run with three changes: the reset
synchronizers without a test bypass (commit ``72661b7``), the grid's via
stacks capped at eight rows (commit ``83ec5d6``), and the SRAM macros
streamed as empty cells (commit ``bb8c9c9``).

DRC
---

The first run counted 380 markers of M4.S.2 after the via fix, all
between a signal pin of an SRAM and the M4 supply strap of the same macro,
24 nm apart::

   rule/M4.S.2  380 of 'Min. horizontal spacing between M4 : 40nm' at
                (232.79, 104.22) in llrb ... stock blocks have none

The GDS merge had built each macro cell from its LEF, so the cell carried
the abstract's pin shapes, and the sign-off took the macro as drawn and
judged them. The kit has no layout for the macro. With the cell left
empty, as in the stock flow, the sign-off takes the macro as a black box
drawn from its LEF pins and leaves the abstract's own gaps out. ``lvs``
traces every wire to those pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a0_signoff_1``
     - ``a0_signoff_2``
   * - DRC markers beyond a stock block's
     - 1,165
     - 0
   * - Setup slack, SS (ps)
     - +56.9
     - +29.0
   * - Hold slack, FF (ps)
     - +5.4
     - +5.6
   * - Static drop
     - 1.47% (9.2 mV)
     - 1.56% (9.8 mV)
   * - Clock slew, typical (ps)
     - 32
     - 47.3
   * - Port skew (ps)
     - 23
     - 29.7
   * - Power, workload at SS (mW)
     - 140
     - 140.4
   * - Coverage, lines and branches
     - not run
     - 100% and 100%
   * - Mutants caught, main and control
     - not run
     - 29 of 30, 19 of 20

The setup slack fell from +56.9 to +29.0 ps, the clock slew rose and the
drop rose a little, with the layout changes of commits ``72661b7`` and
``83ec5d6``. All three stay inside their limits. The paths that touch the
SRAMs are estimates, because the macro has a typical view only.

Function
--------

Every bench run passed, gate-level simulation passed on the synthesized
and routed netlists from four start states, and coverage reached every
line and branch. The bench check of this run started before the
queue-full step at sequence numbers 528 to 575 was added (commit
``22d55ee``), and the mutant check ran after it. Survivor 2 (bit 9 of a
selective queue entry) is caught by that step. Survivors 13 and 96 change
no output. One lets the payload and holding-queue registers clock on a NOP's
beat 1, and the other writes a wrong number into the stored sequence
field, which nothing reads. Both are listed in the specification's known
weaknesses.

The project's scripts
---------------------

``make signoff-scripts`` ran after the sign-off on the routed layout and
its parasitics. All seven passed: utilization 57.54% at placement against
the 54% start, SLVT 1.36% of 44,963 cells, spares 2.43% with the farthest
flop 32.7 um from a cluster, no control output unknown after reset, all 32
scan chains shift, no clock-path slew limit in the constraints, and idle
standard-cell power 14.92% of the workload's (6.310 of 42.281 mW at SS),
close to the 15% limit.

Not checked
-----------

The DRC deck ran on 116 of the die's 580 windows, as the sign-off draws
them. The kit has no antenna rules. No hardened block or planted fault is
listed, so ``levels`` and ``faults`` are not applicable.
