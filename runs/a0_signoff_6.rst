A0 sign-off with two spare flops a cluster
==========================================

Run ``a0_signoff_6`` is the whole sign-off of the layout that ``make
final`` builds at commit ``13aac14``, where each spare cluster has two
scan flops again (run ``a0_signoff_5`` found one). It was made with ``make
signoff THREADS=12 SIGNOFF_ARGS=--record`` and gave SIGNOFF PASS with 28
checks passed. The project's seven scripts passed after it. The B0 flow of
the same make run was stopped before its ECO, because the next change
below rebuilds A0.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 523 s
   PASS  drc          3 of 3 items passed, 1065 s
   SIGNOFF PASS llrb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   spares: PASS 2.60 % spares in 135 clusters, farthest flop 21.0 um, on build/llrb/final.def
   idle_power: PASS 8.93 % (3.750 of 41.970 mW standard-cell power) on build/llrb/final.v

What changed with the second flop
---------------------------------

The cluster holds eleven cells now, so the 3% share gives 135 clusters
instead of 144, on another grid, and the detailed placement around them
changes everywhere. The clock tree builder then built a different
``core_clk`` tree from the same settings: 2,648 buffers with 1,776 leaves
of 7.7 sinks on average, most of them ``BUFx4``, where the one-flop layout
had 1,688 clock-tree cells in all. Repair added about 1,600 buffers more.
The cause inside the tree builder was not found.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a0_signoff_4`` (one flop)
     - ``a0_signoff_6`` (two flops)
   * - Instances without fill
     - 49,195
     - 51,971
   * - Clock-tree cells
     - 1,688
     - 2,668
   * - Cell area (um2)
     - 7,604
     - 7,856
   * - Setup at SS, hold at FF (ps)
     - +40.7, +1.7
     - +3.7, +0.1
   * - Idle standard-cell power
     - 9.54%
     - 8.93%

Idle power fell as a share because the workload power rose more (41.970
against 40.101 mW); the idle power itself fell from 3.826 to 3.750 mW.

Worst paths
-----------

From ``make worst-paths`` on this run's reports, mode ``func``. The shift
mode gives the same hold paths and over 6 ns of setup slack.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Largest stages (ps)
   * - setup SS
     - +3.7
     - ``arb_last``
     - ``u_ingress.g_payload[14].u_gate.u_cell``
     - 28.0 ``AO31x2``, 26.7 ``INVx11``, 25.7 ``OA22x2``
   * - setup SS
     - +18.3
     - ``arb_last``
     - ``u_ingress.g_payload[15].u_gate.u_cell``
     - 31.5 ``BUFx3``, 28.0 ``AO31x2``, 27.7 ``INVx1``
   * - setup SS
     - +19.3
     - ``arb_last``
     - ``u_ingress.g_payload[12].u_gate.u_cell``
     - 31.5 ``BUFx3``, 28.0 ``AO31x2``, 27.7 ``INVx1``
   * - setup SS
     - +24.1
     - ``arb_last``
     - ``u_ingress.g_payload[0].u_gate.u_cell``
     - 28.3 ``BUFx6f``, 28.0 ``AO31x2``, 27.7 ``INVx1``
   * - setup SS
     - +24.5
     - ``arb_last``
     - ``u_ingress.g_payload[1].u_gate.u_cell``
     - 28.3 ``BUFx6f``, 28.0 ``AO31x2``, 27.7 ``INVx1``
   * - hold FF
     - +0.1
     - ``u_slice1.g_group[3].capture_bits_q[5]``
     - ``u_slice1.g_group[3].out_bits_q[5]``
     - 38.0 clock to ``QN``, 8.3 ``INVx1``
   * - hold FF
     - +1.2
     - ``u_slice3.g_group[2].out_bits_q[48]``
     - ``u_merger.g_payload[14].bits_q[46]``
     - 36.2 clock to ``QN``, 8.5 ``INVx1``
   * - hold FF
     - +1.2
     - ``u_slice3.g_group[2].out_bits_q[26]``
     - ``u_merger.g_payload[14].bits_q[24]``
     - 36.3 clock to ``QN``, 8.3 ``INVx1``
   * - hold FF
     - +1.4
     - ``u_slice3.g_group[2].out_bits_q[3]``
     - ``u_merger.g_payload[14].bits_q[1]``
     - 36.1 clock to ``QN``, 8.5 ``INVx1``
   * - hold FF
     - +1.5
     - ``u_slice1.g_group[2].capture_bits_q[43]``
     - ``u_slice1.g_group[2].out_bits_q[43]``
     - 34.8 clock to ``QN``, 14.7 ``INVx1``

The setup paths run from ``arb_last`` to the enables of the ingress
payload clock gates. A gate sits near the top of the tree (184 ps of
latency at SS against 404 ps at the port budget's reference register),
and its enable needs 75 ps of setup, so the 425 ps input budget leaves
about 195 ps for the nine stages. The hold paths are short register to
register paths in the slices and into the merger.

The flow's own report after its ECO read +10.9 ps setup and +4.2 ps hold,
so the sign-off read setup 7 ps and hold 4 ps worse. The next layout
(commit after ``13aac14``) pads hold to 8 ps in the routed ECO to cover
that gap. Next to try for setup: a later clock at the ingress payload
gates, by a delay buffer on their clock pins after the tree, since their
enables come straight from the ports.
