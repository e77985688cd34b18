A0 sign-off with the readable scheduler compare
===============================================

Run ``a0_signoff_5`` is the whole sign-off of the closure layout of run
``a0_signoff_4`` after the scheduler's serial-number compare was rewritten
for the second RTL reader (commit ``ecdcfe8``). The synthesized netlist
and every layout stage came out unchanged, so the GDS is the one of
commit ``4c579c3``. It was made with ``make signoff THREADS=12
SIGNOFF_ARGS=--record``.

It gave SIGNOFF FAIL with 28 checks passed. The one failure was the
pending row itself:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 490 s
   PASS  slack        36 of 36 items passed, 554 s
   PASS  drc          3 of 3 items passed, 1169 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row llrb:record: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared

The project's scripts ran after it. Six passed (utilization 57.37% placed
with die aspect 1.594, SLVT 1.59%, reset, scan shift, clock slew, idle
power 9.54%). The spare-cell script failed every cluster:

.. code-block:: text

   spares: miss: cluster 0 has 1 SDFH, needs 2
   spares: FAIL 2.63 % spares in 144 clusters, farthest flop 21.8 um, on build/llrb/final.def 144 cluster faults

The closure work had cut the spare flops to one a cluster for idle power.
The statement of work asks for two scan flops in each cluster (section
Requirements), so the layout was rebuilt with two (commit ``13aac14``) and
signed off again in run ``a0_signoff_6``. The B0 flow of this run was
stopped at its layer XOR, and its figures in ``runs/signoff.csv`` were
not kept.

Worst paths
-----------

Five worst setup paths at SS and hold paths at FF in mode ``func``, from
the sign-off's path reports (``make worst-paths``). Every setup path
starts at ``arb_last``, the ARB/MUX beat marker, and ends on the enable of
an ingress payload clock gate (68 ps of library setup at SS). Every hold
path is a register feeding an SRAM write-data pin, the merger or a scan input.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Largest stages (ps)
   * - setup SS
     - +40.7
     - ``arb_last``
     - ``u_ingress.g_payload[14].u_gate.u_cell``
     - 29.4 ``BUFx12f``, 28.5 ``AO31x2``, 22.7 ``BUFx6f``
   * - setup SS
     - +69.0
     - ``arb_last``
     - ``u_ingress.g_payload[15].u_gate.u_cell``
     - 40.7 ``BUFx3``, 38.7 ``BUFx5``, 28.5 ``AO31x2``
   * - setup SS
     - +69.4
     - ``arb_last``
     - ``u_ingress.g_payload[13].u_gate.u_cell``
     - 40.7 ``BUFx3``, 38.7 ``BUFx5``, 28.5 ``AO31x2``
   * - setup SS
     - +70.1
     - ``arb_last``
     - ``u_ingress.g_payload[11].u_gate.u_cell``
     - 38.7 ``BUFx5``, 28.5 ``AO31x2``, 22.7 ``BUFx6f``
   * - setup SS
     - +73.6
     - ``arb_last``
     - ``u_ingress.g_payload[12].u_gate.u_cell``
     - 38.7 ``BUFx5``, 28.5 ``AO31x2``, 22.7 ``BUFx6f``
   * - hold FF
     - +1.7
     - ``u_slice3.g_group[0].write_bits_q[61]``
     - SRAM ``u_slice3.u_bank0_column0``
     - 37.5 clock to ``QN``, 15.7 ``INVx3``, 8.8 wire
   * - hold FF
     - +1.8
     - ``u_slice3.g_group[0].write_bits_q[11]``
     - SRAM ``u_slice3.u_bank0_column0``
     - 38.2 clock to ``QN``, 16.7 ``INVx3``, 7.2 wire
   * - hold FF
     - +2.3
     - ``u_slice1.g_group[0].out_bits_q[39]``
     - ``u_merger.g_payload[4].bits_q[27]``
     - 38.5 clock to ``QN``, 12.5 ``INVx1``
   * - hold FF
     - +2.9
     - ``u_slice1.g_group[0].out_bits_q[34]``
     - ``u_merger.g_payload[4].bits_q[22]``
     - 41.7 clock to ``QN``, 10.9 ``INVx1``
   * - hold FF
     - +2.9
     - ``spare_40_flop`` (scan out)
     - ``spare_25_flop/SI``
     - 30.3 clock to ``QN``, 17.4 ``HB1xp67``
