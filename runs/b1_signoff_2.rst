B1 sign-off of the closure layout, SIGNOFF PASS
===============================================

Run ``b1_signoff_2`` is the B1 respin of the B0 layout of run
``b0_signoff_4`` (A0 layout of commit ``2d29f3d``), built by ``make b1``
with the ECO script of commit ``f9695ce``, proved by ``make
b1-equivalence``, with its views from ``make b1-handoff``, and signed off
at commit ``60dc70e`` with ``signoff run signoff/llrb_b1.toml -j 10
--record``, which wrote the ``llrb_b1`` rows of ``runs/signoff.csv``. It
gave SIGNOFF PASS with 30 checks passed. The report lines are in
``b1_signoff_2.txt``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 650 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 224 s
   SIGNOFF PASS llrb_b1: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO
-------

The change uses no spare cell. It moves six inputs of three AND4 gates
from the ``QN`` nets of ``u_header_decoder.ack_event_q`` and
``nak_event_q`` to those of ``free_q`` and ``nak_q`` (``doc/eco_b1.rst``
gives the table). The spare clusters of B0 stay as they were: 21 and 7
cells in use, the rest free. From ``build/b1/reports/eco_summary.txt``:

.. code-block:: text

   change       6 gate inputs moved, 0 spare cells
   nets         4 rewired, 4 with wires unlike B0, 0 of them untouched neighbours
   cells        0 added, 0 removed, 0 moved or resized, 661486 as in B0
   drc          0 violations left by the router, 0 by the checker on the whole block
   wiring       0 faults by metal alone
   antennas     0 violations

The layer XOR against B0 (``make b1-xor``) found differences on M2 to M6
and V1 to V5 alone, 0.09 to 0.70 um2 a metal layer, and every layer from
the wells to M1, V0, M7 to M9 and every pin and label layer the same.
``make b1-equivalence`` proved ``build/b1/final.v`` equal to the B1 RTL in
35 s. The same check on the B0 netlist against the B1 RTL ended with exit
2, a failure (``tools/logs/b1_equivalence.txt``).

Paths through the moved inputs
------------------------------

With the flow's extraction, in the ECO stage, the worst setup path through
a moved input is ``u_header_decoder.nak_q`` to the write clock gate of
``u_slice1.g_group[3]``, +151.2 ps at SS, and the worst hold path is
``u_header_decoder.free_q`` to ``u_scheduler.timeout_q``, +55.4 ps at FF
(``build/b1/reports/eco_moved_setup.txt`` and ``eco_moved_hold.txt``).
No path through them comes near the block's worst.

Worst paths
-----------

From ``make worst-paths``, mode ``func``. They are the paths of A0 and B0
(``a0_signoff_7.rst``, ``b0_signoff_4.rst``) with the same slack, because
the change lies on none of them.

========  ==========  ======================================================  ======================================================
Check     Slack (ps)  Start                                                   End
========  ==========  ======================================================  ======================================================
setup SS  +5.6        ``arb_last``                                            ``u_ingress.g_payload[14].u_gate.u_cell``
setup SS  +20.1       ``arb_last``                                            ``u_ingress.g_payload[15].u_gate.u_cell``
setup SS  +21.2       ``arb_last``                                            ``u_ingress.g_payload[12].u_gate.u_cell``
setup SS  +26.0       ``arb_last``                                            ``u_ingress.g_payload[0].u_gate.u_cell``
setup SS  +26.4       ``arb_last``                                            ``u_ingress.g_payload[1].u_gate.u_cell``
hold FF   +3.0        ``u_slice1.g_group[2].capture_bits_q[57]``              ``u_slice1.g_group[2].out_bits_q[57]``
hold FF   +4.0        ``u_slice1.g_group[2].capture_bits_q[19]``              ``u_slice1.g_group[2].out_bits_q[19]``
hold FF   +4.4        ``u_slice1.g_group[2].capture_bits_q[28]``              ``u_slice1.g_group[2].out_bits_q[28]``
hold FF   +4.7        ``u_slice1.g_group[3].capture_bits_q[44]``              ``u_slice1.g_group[3].out_bits_q[44]``
hold FF   +4.8        ``u_slice3.g_group[2].out_bits_q[8]``                   ``u_merger.g_payload[14].bits_q[6]``
========  ==========  ======================================================  ======================================================

The first B1 run
----------------

Run ``b1_signoff_1`` signed off the same layout with the first B1
testbench, whose stale-header case was written while the run went on. It
passed 29 checks and failed two:

.. code-block:: text

   FAIL  faults       1 of 3 items passed
           fail b1_expiry_beside_nak: no item of bench went from pass to fail
           fail b1_expiry_beside_free: no item of bench went from pass to fail
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for llrb_b1: run once with --record, and commit it

The stale-header case catches an expiry held off by a stale header, but
no run put a freeing acknowledge or a NAK of ``ack`` in the very slot of
an expiry, so a fault that lets either header beside the expiry passed.
The B1 testbench now places both headers in that slot and the slot before
it (commit ``60dc70e``), and each of the two faults fails ``test=timer``.
The record row was missing because B1 had not been recorded; run
``b1_signoff_2`` wrote it.
