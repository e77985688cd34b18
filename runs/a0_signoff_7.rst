A0 sign-off of the closure layout, SIGNOFF PASS
===============================================

Run ``a0_signoff_7`` is the whole sign-off of the layout that ``make
final`` builds at commit ``2d29f3d``: the 12 um middle channel, the kit's
hold cells, the input registers ahead of the mean, the new clock gates,
two spare flops a cluster and hold padded to 8 ps in the routed repair
ECO. It was made with ``make signoff THREADS=12 SIGNOFF_ARGS=--record``,
which renewed the ``llrb`` rows of ``runs/signoff.csv``. It gave SIGNOFF
PASS with 29 checks passed, the two planted held-beat faults caught among
them, and the project's seven scripts passed. The report lines are in
``a0_signoff_7.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 578 s
   PASS  drc          3 of 3 items passed, 1153 s
   PASS  faults       2 of 2 items passed, 163 s
   SIGNOFF PASS llrb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   idle_power: PASS 8.93 % (3.751 of 41.987 mW standard-cell power) on build/llrb/final.v

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a0_signoff_6``
     - ``a0_signoff_7``
   * - Setup at SS (ps)
     - +3.7
     - +3.1
   * - Hold at FF (ps)
     - +0.1
     - +3.0
   * - Cell area (um2)
     - 7,856
     - 7,866
   * - Standard cells in the routed netlist
     - 43,446
     - 43,625
   * - Idle standard-cell power
     - 8.93%
     - 8.93%

The wider hold margin of the routed ECO moved the fast-corner hold from
+0.1 to +3.0 ps for 179 hold cells. The flow's report read +8.1 ps, so
the sign-off still reads the fast corner about 5 ps worse than the
flow's extraction. Setup lost 0.6 ps on the same input path.

Other figures of the run: static drop 1.82% (11.5 mV), clock skew 72.9 ps
and port skew 20.8 ps, wire length 888,945 um, lines 100% and branches
99.6% covered, mutants 27 of 30 and 17 of 20 caught, DRC clean on the 114
windows drawn, spare cells 2.59% with the farthest flop 21.0 um from a
cluster.

Worst paths
-----------

From ``make worst-paths`` on this run's reports, mode ``func``. The shift
mode gives the same hold paths and +6,396 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Largest stages (ps)
   * - setup SS
     - +3.1
     - ``arb_last``
     - ``u_ingress.g_payload[14].u_gate.u_cell``
     - 28.0 ``AO31x2``, 26.7 ``INVx11``, 25.7 ``OA22x2``
   * - setup SS
     - +17.7
     - ``arb_last``
     - ``u_ingress.g_payload[15].u_gate.u_cell``
     - 31.5 ``BUFx3``, 28.0 ``AO31x2``, 27.7 ``INVx1``
   * - setup SS
     - +18.7
     - ``arb_last``
     - ``u_ingress.g_payload[12].u_gate.u_cell``
     - 31.5 ``BUFx3``, 28.0 ``AO31x2``, 27.7 ``INVx1``
   * - setup SS
     - +23.5
     - ``arb_last``
     - ``u_ingress.g_payload[0].u_gate.u_cell``
     - 28.3 ``BUFx6f``, 28.0 ``AO31x2``, 27.7 ``INVx1``
   * - setup SS
     - +23.9
     - ``arb_last``
     - ``u_ingress.g_payload[1].u_gate.u_cell``
     - 28.3 ``BUFx6f``, 28.0 ``AO31x2``, 27.7 ``INVx1``
   * - hold FF
     - +3.0
     - ``u_slice1.g_group[2].capture_bits_q[57]``
     - ``u_slice1.g_group[2].out_bits_q[57]``
     - 35.5 clock to ``QN``, 12.4 ``INVx2``
   * - hold FF
     - +4.0
     - ``u_slice1.g_group[2].capture_bits_q[19]``
     - ``u_slice1.g_group[2].out_bits_q[19]``
     - 35.2 clock to ``QN``, 15.9 ``INVx1``
   * - hold FF
     - +4.4
     - ``u_slice1.g_group[2].capture_bits_q[28]``
     - ``u_slice1.g_group[2].out_bits_q[28]``
     - 39.7 clock to ``QN``, 9.1 ``INVx1``
   * - hold FF
     - +4.7
     - ``u_slice1.g_group[3].capture_bits_q[44]``
     - ``u_slice1.g_group[3].out_bits_q[44]``
     - 33.6 clock to ``QN``, 13.4 ``INVx1``
   * - hold FF
     - +4.8
     - ``u_slice3.g_group[2].out_bits_q[8]``
     - ``u_merger.g_payload[14].bits_q[6]``
     - 37.3 clock to ``QN``, 10.6 ``INVx1``

The setup paths run from ``arb_last`` to the enables of the ingress
payload clock gates, whose clock arrives near the top of the tree, as
``a0_signoff_6.rst`` explains. The hold paths are the slice read-data
registers, two stages apart, in slice 1.

What was not checked, and what to try next
------------------------------------------

- The deck ran on 114 of the 570 windows. The seed draws of the release
  record cover others.
- Paths that touch the SRAMs are estimates, because the macro has a
  typical timing view only.
- Setup margin is 3.1 ps on one input path. Next to try: a delay buffer
  on the clock pin of the ingress payload gates after the tree, with the
  input hold of the payload registers rechecked, since those registers
  sit behind the same gates.
- The ``core_clk`` tree has 2,648 buffers, about 1,000 more than the
  one-flop layout's. Next to try: read the tree builder's clustering on
  this placement before any change of its settings.
