C0 sign-off, SIGNOFF PASS
=========================

Run ``c0_signoff_2`` is the whole sign-off of the C0 layout of commit
``98ee9bf`` (``make c0-final`` and ``make c0-handoff``), run with
``signoff run signoff/llrb_c0.toml -j 10``. It gave SIGNOFF PASS with 30
checks passed, both C0 goals among them. The report lines are in
``c0_signoff_2.txt``. The project's seven scripts (``make c0-scripts``)
passed on the same layout and the run's parasitics.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 238 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS llrb_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... die_area_um2=53674 ... power_mw=135.96 ... setup_slack_ns=0.072864 hold_slack_ns=0.002571 ... cell_power_mw=37.918

.. code-block:: text

   utilization: PASS 57.40 % of the core (start 54 %, growth +3.40 points), die aspect 1.578, on build/c0/3_place.def
   slvt_share: PASS 1.84 % SLVT of 39083 cells in build/c0/final.v
   spares: PASS 2.65 % spares in 126 clusters, farthest flop 32.7 um, on build/c0/final.def
   reset_x: PASS 11 of 11 control outputs known over 406 cycles
   scan_shift: PASS 32 of 32 chains shift 8554 bits in build/c0/final.v
   clock_slew: PASS no -clock_path limit in 4 constraint files
   idle_power: PASS 9.53 % (3.611 of 37.905 mW standard-cell power) on build/c0/final.v

The first run
-------------

Run ``c0_signoff_1`` (same layout, with ``--record``, which wrote the
``llrb_c0`` rows of ``signoff.csv``) passed 28 checks and failed the
faults: the disk filled while the three fault copies compiled their
benches, and none of them ran (``make exited with 2`` in the precompiled
header). Every other figure equals run ``c0_signoff_2``'s. With the disk
cleared, the faults alone passed 3 of 3 (``--only faults``), and then the
whole run ``c0_signoff_2``.

Against B1
----------

B1 figures come from run ``b1_signoff_2`` and the B1 power check
``b1_power``. Power by group and unit comes from ``make power-groups`` on
each routed database with its sign-off parasitics (B1: 41.986 mW, C0:
37.905 mW against the sign-off's 41.998 and 37.918 mW).

=========================================  ===================  ===================
Figure                                     B1                   C0
=========================================  ===================  ===================
Standard-cell power, sign-off              41.998 mW            37.918 mW
Registers behind open gates                16.692 mW            14.994 mW
Data buffers                               12.516 mW            11.651 mW
Tree below the gates                       6.756 mW             4.609 mW
Other logic                                2.648 mW             3.486 mW
Tree above the gates and ungated branch    1.846 mW             1.747 mW
Ungated registers                          0.784 mW             0.775 mW
Hold buffers                               0.484 mW             0.306 mW
Clock gates                                0.236 mW             0.312 mW
Holding queue, unit                        6.639 mW             0.478 mW
Slices, four units                         23.672 mW            26.108 mW
Merger, unit                               4.811 mW             5.088 mW
Ingress, unit                              4.286 mW             3.809 mW
Clock-tree buffers                         2,668                1,358
Hold cells                                 2,472                1,774
Clock latency, sign-off                    375.0 ps             402.3 ps
Clock skew, port skew, sign-off            72.9 ps, 20.8 ps     84.4 ps, 23.8 ps
Clock slew, sign-off                       34.3 ps              48.4 ps
Routed wire length                         889,326 um           858,976 um
Cell area                                  7,866 um2            7,336 um2
Die                                        54,222 um2           53,674 um2
Setup at SS, flow / sign-off               +10.9 / +5.6 ps      +72.9 / +72.9 ps
Hold at FF, flow / sign-off                +8.1 / +3.0 ps       +2.6 / +2.6 ps
Static drop at SS                          1.82%                1.47%
Idle share of full load                    8.93%                9.53%
=========================================  ===================  ===================

The B1 flow figures are the ECO's reading with the router's extraction;
the C0 ones are the closing lines of one OpenROAD session a corner. The
holding queue lost its payload to the slices, where the write words now
sit, so the slice units grew by 2.4 mW while the queue fell by 6.2 mW. The
tree is smaller because the builder's refinement below the gates cost
little on this placement (``c0_trials.rst``), and the skew it buys is less:
the clock skew rose from 72.9 to 84.4 ps and the port skew from 20.8 to
23.8 ps, both within the clocks check.

Worst paths
-----------

From ``make worst-paths``, mode ``func``.

========  ==========  ===============================================  ===============================================
Check     Slack (ps)  Start                                            End
========  ==========  ===============================================  ===============================================
setup SS  +72.9       ``arb_valid``                                    ``u_ingress.g_payload[29].u_gate.u_cell``
setup SS  +75.9       ``phy_tx_almost_full``                           ``u_merger.almost_full_q``
setup SS  +82.5       ``arb_valid``                                    ``u_ingress.g_payload[27].u_gate.u_cell``
setup SS  +84.3       ``arb_valid``                                    ``u_ingress.g_payload[25].u_gate.u_cell``
setup SS  +84.4       ``arb_valid``                                    ``u_ingress.g_payload[31].u_gate.u_cell``
hold FF   +2.6        ``u_merger.stage_seq[3][2]``                     ``u_merger.seq_q[2]``
hold FF   +2.6        ``spare_16_flop_2``                              ``u_slice0.replay2_q``
hold FF   +3.3        ``u_merger.stage_seq[3][7]``                     ``u_merger.seq_q[7]``
hold FF   +3.3        ``u_slice3.address_q[4]``                        ``u_slice2.parity_error_q``
hold FF   +3.3        ``u_merger.stage_seq[3][5]``                     ``u_merger.seq_q[5]``
========  ==========  ===============================================  ===============================================

The payload gate enables stay the worst setup paths, now from
``arb_valid`` and at +72.9 ps, 63 ps above the goal. The worst hold ends
are within the 1.5 ps margin that the C0 ECO pads to, less the residual.

Mutants and survivors
---------------------

The default draw caught 27 of 30 and 17 of 20 (90% and 85%). The six
survivors are of the same kinds as B1's (``b1_signoff_2.txt``): the slice
read address, a clock-gate test enable, ``open_nop_q`` of the payload
gates, the holding queue's NOP header gate, the stored sequence number
and the stall flag. Each stands in the specification's known weaknesses
as a fault that no port shows. The testbench is locked for C0, so no test
was added for them.

Not checked in this run
-----------------------

The long lockstep set (``make c0-lockstep-long``) failed 2 of its 228 runs
on a write bus that toggles on NOP traffic while ``arb_last`` moves with
``arb_valid`` low (specification, Known weaknesses); the short set passed
33 of 33. No seed draw other than the default was run on C0, and no
clean-checkout release run of the four levels.
