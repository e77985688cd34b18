D0 sign-off, run d0_signoff_1
=============================

The D0 layout of commit ``3130059`` (``make d0-final``, eight threads, and
``make d0-handoff``) gave SIGNOFF PASS in run ``d0_signoff_1``::

   signoff run signoff/llrb_d0.toml -j 8 --record

   SIGNOFF PASS llrb_d0: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

The run wrote the D0 rows of ``runs/signoff.csv``. Its report lines are in
``d0_signoff_1.txt``. The layout is that of trial ``tA``
(``doc/stepping_d0.rst``, section Trials): the routed DEF and netlist of
the two builds are byte-equal. The routed picture is ``llrb_d0.png``, the
floorplan picture ``llrb_d0_floorplan.png`` and the spare map
``llrb_d0_spares.txt``.

Before and after
----------------

C1 is run ``c1_signoff_2`` at 943 ps; the baseline is run
``d0_baseline``, the C1 RTL on the C0 layout at 833 ps.

=====================================  ==============  ==============  ===============
Figure                                 C1              Baseline        D0
=====================================  ==============  ==============  ===============
Core clock                             943 ps          833 ps          833 ps
Setup at SS, sign-off                  +28.8 ps        -65.953 ps      +35.818 ps
Hold at FF, sign-off                   +2.6 ps         +2.587 ps       +1.869 ps
Port skew at SS (limit)                20.3 ps (47.2)  29.4 ps (41.7)  21.2 ps (41.7)
Clock pin slew at TT (limit 60 ps)     48.4 ps         41.9 ps         48.6 ps
Standard-cell power at SS              37.93 mW        45.29 mW        44.84 mW
Same, C1 at the same energy per cycle  42.94 mW        --              --
Idle share of full load                9.50%           --              11.14%
Clock tree buffers (flow)              1,358           2,509           1,652
Payload gates                          32              32              169
Cells at synthesis                     26,864          27,324          27,324
Cell area, sign-off                    7,336 um2       --              7,457.6 um2
Die                                    53,674 um2      53,704 um2      53,704 um2
Static drop, VDD and VSS               1.47%           --              2.04%, 1.55%
Mutants, main draw and control         27/30, 17/20    --              27/30, 17/20
=====================================  ==============  ==============  ===============

The D0 goals: setup +35.818 ps against at least +10 ps, and 44.835 mW of
standard-cell power (``power_mw - macro_power_mw`` = 149.22 - 104.38)
against at most 46.0 mW. Flit cycles 2, replay latency 8 cycles, die
53,704 um2.

Worst paths
-----------

From ``make worst-paths`` on this run (SS setup, FF hold):

=====  =========  =============================================  ==========================================
Check  Slack      Start                                          End
=====  =========  =============================================  ==========================================
setup  +35.8 ps   ``arb_last``                                   ``u_ingress.g_payload[28].u_gate.u_cell_copy11``
setup  +41.3 ps   ``arb_last``                                   ``u_ingress.g_payload[28].u_gate.u_cell_copy1``
setup  +42.2 ps   ``arb_last``                                   ``u_ingress.g_payload[25].u_gate.u_cell_copy6``
hold   +1.9 ps    ``u_ingress.g_payload[21].bits_q[19]``         ``u_ingress.g_payload[21].bits_q[28]`` (SI)
=====  =========  =============================================  ==========================================

Every setup endpoint under +60 ps is a payload gate enable or a PHY
receive input register (``make d0-endpoint-causes D0_CAUSE_BOUND=60``: 76
and 3 endpoints). The enable paths take 8 to 11 stages from ``arb_last``,
about 190 ps of cells, and the copies' clock pins come 71 to 101 ps ahead
of the mean register arrival, against 148 to 194 ps for the gates of the
baseline. The worst copy drives two registers at the east end of the
payload area, 170 um from the west edge. The worst hold path is a scan
shift path between two payload registers under one copy.

Power by group
--------------

From ``make power-groups`` on this layout and the run's parasitics,
against C1's groups (``build/power_c1``, same script) scaled by 943/833:

==================================  ================  ================  ==========
Group                               C1 at 833 ps      D0                Difference
==================================  ================  ================  ==========
Standard cells                      42.92 mW          44.82 mW          +1.90 mW
Tree above the gates, with the      0.84 mW (55)      1.99 mW (371)     +1.15 mW
copies' delay buffers
Clock gates                         0.35 mW (248)     1.02 mW (385)     +0.67 mW
Data buffers                        13.20 mW          14.14 mW          +0.95 mW
Hold buffers inside                 0.06 mW (249)     0.15 mW (654)     +0.10 mW
Hold buffers from the inputs        0.29 mW (1,525)   0.30 mW (1,560)   +0.01 mW
Tree below the gates                5.22 mW           4.88 mW           -0.34 mW
Ungated tree branch                 1.13 mW           0.78 mW           -0.36 mW
Registers behind open gates         16.97 mW          16.70 mW          -0.27 mW
==================================  ================  ================  ==========

The copies and their delay buffers cost about 1.8 mW, which the smaller
tree below the gates and the ungated branch win back in part. The rest is
repair for the shorter period. The idle run of the project's script reads
4.994 mW of 44.819 mW (11.14%). With 25% gaps in the NOP traffic it reads
4.900 mW with ``arb_last`` held and 4.901 mW with it moving in every cycle
of a gap (``make d0-idle-moving``), and C1 reads 3.503 and 3.504 mW in the
same runs (``make c1-idle-moving``, equal to run ``c1_signoff_2``). D0's
idle share is higher than C1's, because the gate copies and their delay
buffers are clocked in every cycle.

Other checks of the same build
------------------------------

- ``make d0-scripts``: 7 passed, 0 failed. Utilization 57.48% placed
  (start 54%), die aspect 1.579; SLVT 4.53% of 41,458 cells; spares 2.52%
  in 126 clusters, farthest flop 33.0 um; 11 of 11 control outputs known
  after reset; 32 of 32 chains shift 8,553 bits; no clock-path slew limit
  in the constraints; idle 11.14%.
- ``make d0-lockstep-long``: 228 of 228 runs, 182.5 million cycles at
  depths 1 to 3, 0 port mismatches, 0 macro mismatches.
- ``make d0-handoff``: GDS, LEF, netlist, Liberty and SPEF at SS, TT and
  FF, and the SDC of both modes, checked; the slow view reads +55.6 ps of
  setup with ideal input drivers.
- Faults: ``c1_timer_wraps`` and ``c1_timer_counts_below_limit`` caught by
  the bench at 833 ps, ``d0_gate_copy_enable`` caught by the equivalence
  (8 of 12,620 registers' next states differ).

What failed
-----------

A first whole sign-off, on a layout that kept A0's input register lead
of 12 ps, failed the port skew check by 2.5 ps (``0.044137 ns (at most
0.04165), u_ingress.header_q[11]``) and had no ``runs/signoff.csv`` row;
every other check passed. The lead of 4 ps of trial ``tA`` was taken from
it. During the trials, two flow runs were started on the same build
folder while a stopped run's sub-make went on, so their results are not
listed in the stepping document's trials.

Seed draws
----------

The draws of seeds 11 and 23 ran on the same build (``signoff run
signoff/llrb_d0.toml --only drc,mutants --seed N -j 4``, each with its own
``--out``). Both passed ``drc`` with no marker class beyond a stock
block's, and ``mutants`` with the bars of the limits:

=======  ===================  ==============  ==============================
Draw     DRC markers (stock)  Main draw       Control
=======  ===================  ==============  ==============================
default  68,437               27 of 30        17 of 20
11       68,169               28 of 30        17 of 20
23       67,367               27 of 30        18 of 20
=======  ===================  ==============  ==============================

The counts equal those of C1's draws in release 1.3, since the RTL is the
same. The survivors are of the classes listed for C1 there: the CSR read
address, the replay timer's count condition, clock gates opened more
often, the payload select loaded in every cycle, the stall flag and the
top gate of a waiting beat, and a slice's macro address bit.
