A0 sign-off
===========

The whole sign-off of the routed A0 layout gave SIGNOFF PASS in run
``a0_signoff_3``, made with ``make signoff THREADS=10`` on commit
``7e519db``. The layout is that of run ``a0_signoff_2`` (commit
``bb8c9c9``), and every figure equals that run's. The ``record`` check
compared 21 figures with ``runs/signoff.csv`` and found them within 2%.
The testbench of this run includes the queue-full step at sequence
numbers 528 to 575 (commit ``22d55ee``), which the bench check of
``a0_signoff_2`` did not have. The report lines are in
``a0_signoff_3.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, both modes
     - +29.0 ps
   * - Hold slack, FF, both modes
     - +5.6 ps
   * - Static drop
     - 1.56% (9.8 mV)
   * - Clock slew, typical
     - 47.3 ps
   * - Port skew
     - 29.7 ps
   * - Workload power at SS
     - 140.4 mW
   * - DRC markers beyond a stock block's
     - 0
   * - Coverage, lines and branches
     - 100% and 100%
   * - Mutants caught, main draw and control
     - 29 of 30, 19 of 20

The project's seven scripts passed after it on the same layout. The DRC
deck ran on 116 of the die's 580 windows, as the sign-off draws them.
