B0 sign-off of the closure layout, SIGNOFF PASS
===============================================

Run ``b0_signoff_4`` is the B0 respin of the A0 layout of commit
``2d29f3d`` (run ``a0_signoff_7``), built by ``make b0`` with the ECO
script of commit ``9b40506``, proved by ``make b0-equivalence``, with its
views from ``make b0-handoff``, and signed off with ``signoff run
signoff/llrb_b0.toml -j 9 --record``, which renewed the ``llrb_b0`` rows
of ``runs/signoff.csv``. It gave SIGNOFF PASS with 30 checks passed, the
four planted B0 faults caught among them. The report lines are in
``b0_signoff_4.txt``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 349 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 228 s
   SIGNOFF PASS llrb_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO took 21 spare cells for change 1 from ten clusters and 7 for
change 2 (six gates and one spare flop) from cluster 12. No cell was
added, removed, moved or resized, and the layer XOR against A0 found
differences in M2 to M7 and their vias alone.

The first B0 run on this layout
-------------------------------

Run ``b0_signoff_3`` used the ECO script of commit ``2d29f3d``. The
project's B0 equivalence check ended without an answer, and the sign-off
failed on one register:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 410 s
           fail final/test=limits: ... full-buffer stall: STATUS reads 00000000, expected bit 5 = 1 (cycle 586)
   FAIL  equiv        5 of 6 items passed, 692 s
           fail registers: 1 of 13432 registers' next states differ from the synthesised netlist: u_csr.rdata_q[5]
   FAIL  rtl          5 of 6 items passed, 958 s
           fail registers: 1 of 13432 registers' next states differ from the RTL: u_csr.rdata_q[5]

On this layout the gate before ``rdata_q[5]`` is a NOR2 whose read input
carries the complement of bit 5, and the script ORed the sticky bit into
it as if it were the true value. The script now finds the polarity by
case analysis and uses one AO22 on the complement (``doc/eco_b0.rst``,
section Change 2). The run was stopped after these checks.

Worst paths
-----------

From ``make worst-paths``, mode ``func``. They are the paths of A0
(``a0_signoff_7.rst``), because no B0 change lies on them. Setup reads
2.5 ps better than in A0 on the same path, from the rerouted wires near
the ingress.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
   * - setup SS
     - +5.6
     - ``arb_last``
     - ``u_ingress.g_payload[14].u_gate.u_cell``
   * - setup SS
     - +20.1
     - ``arb_last``
     - ``u_ingress.g_payload[15].u_gate.u_cell``
   * - setup SS
     - +21.2
     - ``arb_last``
     - ``u_ingress.g_payload[12].u_gate.u_cell``
   * - setup SS
     - +26.0
     - ``arb_last``
     - ``u_ingress.g_payload[0].u_gate.u_cell``
   * - setup SS
     - +26.4
     - ``arb_last``
     - ``u_ingress.g_payload[1].u_gate.u_cell``
   * - hold FF
     - +3.0
     - ``u_slice1.g_group[2].capture_bits_q[57]``
     - ``u_slice1.g_group[2].out_bits_q[57]``
   * - hold FF
     - +4.0
     - ``u_slice1.g_group[2].capture_bits_q[19]``
     - ``u_slice1.g_group[2].out_bits_q[19]``
   * - hold FF
     - +4.4
     - ``u_slice1.g_group[2].capture_bits_q[28]``
     - ``u_slice1.g_group[2].out_bits_q[28]``
   * - hold FF
     - +4.7
     - ``u_slice1.g_group[3].capture_bits_q[44]``
     - ``u_slice1.g_group[3].out_bits_q[44]``
   * - hold FF
     - +4.8
     - ``u_slice3.g_group[2].out_bits_q[8]``
     - ``u_merger.g_payload[14].bits_q[6]``

The B0 registers keep their margins in the ECO's own report: ``push_q``
+108.7 ps setup at SS, ``rdata_q[5]`` +464.1 ps, ``status_q[5]`` +619.2
ps, and at least +20.5 ps of hold at FF on every B0 end.
