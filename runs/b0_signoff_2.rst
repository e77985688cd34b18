B0 sign-off
===========

B0 is the metal-only respin of the A0 routed database (``doc/eco_b0.rst``).
``make signoff-b0`` built it and ran its sign-off with
``signoff/llrb_b0.toml``, which includes the A0 limits, reads the patched
RTL and testbench from ``build/b0/``, freezes the A0 layout and plants
four faults of the two changes.

The first run, ``b0_signoff_1`` (commit ``d7371c3``), passed 30 checks and
failed ``record`` only, because ``runs/signoff.csv`` had no row for B0 yet::

   FAIL  record  run runs/signoff.csv has no row for llrb_b0: run once with
                 --record, and commit it

The second run, ``b0_signoff_2``, repeated it with
``SIGNOFF_ARGS=--record`` on the same build and commit, wrote the B0 rows
of ``runs/signoff.csv`` and gave SIGNOFF PASS with 30 checks passed. Its
report lines are in ``b0_signoff_2.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``a0_signoff_3``)
     - B0 (``b0_signoff_2``)
   * - Setup slack, SS, both modes
     - +29.0 ps
     - +31.2 ps
   * - Hold slack, FF, both modes
     - +5.6 ps
     - +5.6 ps
   * - Static drop
     - 1.56%
     - 1.56%
   * - Workload power at SS
     - 140.4 mW
     - 140.4 mW
   * - DRC markers beyond a stock block's
     - 0
     - 0
   * - Cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
   * - Nets rerouted against A0
     - none
     - 71
   * - Mutants caught, main draw and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Planted faults caught
     - none planted
     - 4 of 4

The frozen check found no change to the ports, clock tree, placement,
base layers, pins, pin order and outline of the A0 DEF. The equivalence
check proved the B0 netlist equal to the resynthesized patched RTL, and
the bench, gate-level simulation, coverage and mutants ran on the B0 RTL
and testbench. The four planted faults (compare without the valid bit, a
repeat counted as dropped, the sticky bit cleared by any write or set by
the wrong event) each made a bench run fail. The mutant draw landed on no
line of the two changes, so those faults stand in for mutants there.

Outside the sign-off, ``make b0-xor`` found no layer below M1 changed
(``build/b0/reports/layer_xor.txt``: M2 to M7 and V1 to V6 differ by 0.05
to 7.3 um2 a layer), and the B0 equivalence target (now ``make
b0-equivalence``) proved the B0 netlist equal to the patched RTL
(``tools/logs/b0_equivalence.txt``).
