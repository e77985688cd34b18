First whole sign-off of A0
==========================

The whole sign-off ran once on the routed A0 layout of commit ``9f4266b``,
built by ``make final`` from a clean clone. It gave SIGNOFF FAIL with 20
checks passing. The report lines are in ``a0_signoff_1.txt``. The lock
check was not applicable in that clone, because the clone had no locked
limits beside it. It passes in the project checkout.

Timing passed in both modes at every corner: setup +56.9 ps at SS and hold
+5.4 ps at FF, port skew 23 ps, clock slew 32 ps at the typical corner,
static drop 1.47% (9.2 mV). Equivalence, the RTL match, LVS, routing,
placement, grid, power and the port budgets passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause
     - Fix
   * - bench, gatesim, coverage, mutants
     - ``test=both_resets`` and ``test=random`` report a new flit sent
       ahead of a go-back-N replay
     - not settled: the testbench's model and the scheduler disagree on
       when an acknowledge ends a pass
     - open; coverage and mutants cannot run until every run passes
   * - structure
     - 22 unread inputs
     - AXI address bits 1:0, write data bits 31:16 and strobes 3:2, which
       no register uses
     - listed under ``[[allow]]`` with the reason
   * - crossings
     - ``core_rst_n`` reaches 691 clock-gate enables
     - the test-mode bypass of the reset synchronizer let the pin reach
       the domain resets past the synchronizer
     - bypass removed (commit ``72661b7``); the pin now reaches the first
       stage only
   * - drc
     - M4.S.2 (404), M6.W.2 (630), V7.M7.EN.1 (131)
     - the M5 to M8 via stacks filled the 1.6 um M8 straps, drawing M6
       landings of 1.5 um and V7 rows past the M7 ends; the M4 gaps lie
       inside the SRAM abstract between its pins and its own supply strap
     - stacks capped at eight rows (commit ``83ec5d6``): M6.W.2 and
       V7.M7.EN.1 none, M4.S.2 380 by ``--only drc``; M4.S.2 open
   * - record
     - no row in ``runs/signoff.csv``
     - first run
     - to be recorded on the first run that passes
