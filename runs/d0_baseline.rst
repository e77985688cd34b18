D0 baseline: the C1 RTL at 833 ps on the C0 layout
===================================================

The baseline is the C1 RTL, with no D0 patch, synthesized against the 833
ps constraints and laid out with the C0 floorplan and settings. It was
built on commit ``24cd2d0`` with::

   make d0-final D0_SETTINGS=c0/settings.tcl THREADS=8

and copied to ``build/d0_base``. Its routed database was then timed by the
sign-off (run ``d0_base_timing``, ``signoff run signoff/llrb_d0.toml
--only timing -j 8 --out build/signoff/d0_base_timing``) and its power
measured (run ``d0_base_power``, ``--only power -j 4``). The endpoint
listing below comes from ``flow/endpoint_causes.tcl`` and
``flow/endpoint_causes.py`` on the routed DEF with the sign-off's SS
parasitics of run ``d0_base_timing``: every setup endpoint under +100 ps,
one path each, with common-path pessimism removal.

Figures
-------

==================================  ==============  ===========================
Figure                              Baseline        C1 (run ``c1_signoff_2``)
==================================  ==============  ===========================
Cells at synthesis                  27,324          26,864
Setup at SS, sign-off               -65.953 ps      +28.8 ps at 943 ps
Hold at FF, sign-off                +2.587 ps       +2.6 ps
Endpoints under 0 ps, under +10 ps  32, 32          0, 0
Port skew at SS (limit 41.65 ps)    29.4 ps         20.3 ps (limit 47.15 ps)
Clock tree buffers                  2,509           1,358 (C0)
Standard-cell power                 45.29 mW        37.93 mW, 42.94 at 833 ps
==================================  ==============  ===========================

The sign-off's verdict line for setup::

   fail setup/func/SS: -0.065953 ns (at least 0), arb_last to
   u_ingress.g_payload[24].u_gate.u_cell/ENA; 32 of 27804 endpoints miss,
   by 1.028 ns in all

Standard-cell power is ``power_mw - macro_power_mw`` = 149.692 - 104.403
mW. C1's 37.93 mW at 943 ps is 42.94 mW at the same energy per cycle at 833
ps, so the baseline draws 2.35 mW more than C1 scaled. Most of it is the
clock tree, which the tree builder made 1,151 buffers larger than C0's on
this placement.

Endpoints by unit and cause
---------------------------

A path's cause is the clock skew where the capture clock comes more than 25
ps before the launch clock (for an input, before the mean arrival that the
port delay counts from), else wire where wire is over 30% of the data
delay, else fanout over 24, else logic depth.

=================  =====  =========  ===================================
Unit and cause     Count  Worst ps   Endpoints
=================  =====  =========  ===================================
ingress, skew      32     -66.0      the 32 payload gate enables
ingress, skew      18     +62.9      held count, input registers
slice 0, skew      1      +42.2      parity error register
header decoder     13     +53.0      PHY receive input registers
hold queue         2      +71.2      flit registers
merger, skew       1      +71.2      ``almost_full_q`` from
                                     ``phy_tx_almost_full``
slices 1 to 3      6      +72.2      parity error and macro inputs
CSR, scheduler     4      +86.9      counters, pass end
=================  =====  =========  ===================================

Only the payload gate enables miss the 10 ps goal. Every register to
register path has at least +42.2 ps, so the up to 35 ps that the plan
allowed for them is not needed here.

The payload gate enables
~~~~~~~~~~~~~~~~~~~~~~~~

Every one of the 32 failing endpoints is the ``ENA`` pin of an ingress
payload gate, reached from ``arb_last`` or ``arb_valid``. The worst::

   clock network delay (propagated)        409.9   mean register arrival
   input external delay                    425.0
   arb_last to ENA, 10 stages              187.0   two logic, eight repeaters
   capture: gate clock pin                 223.1   191 ps before the mean
   library setup time (ICGx1, RVT)          67.5
   slack                                   -66.0

=========================  ==================  ==============================
Part of the path           Over the 32 paths   Cause
=========================  ==================  ==============================
Gate clock before the      148 to 194 ps       each gate sits above a tree of
mean arrival                                   its own, two to three levels,
                                               for 32 registers spread over up
                                               to 50 by 56 um
Data, pin to enable        141 to 201 ps       8 to 10 stages, of which 2 are
                                               logic; the rest drive 33 loads
                                               along the west edge
OCV share of the capture   11.6 to 14.1 ps     5% of the early gate clock; no
clock                                          common path with the input
=========================  ==================  ==============================

The clock of the gates is the largest part. The tree builder reports it
for the whole block: ``core_clk reaches a clock gate or divider 222.3 ps
before its last register``.

The flag path
~~~~~~~~~~~~~

``phy_tx_almost_full`` into ``u_merger.almost_full_q`` is at +71.2 ps,
not at the -34.1 ps that the plan derived from the C0 sign-off. The path
is one hold cell (89.2 ps) and 13.8 ps of wire, and its register is
clocked 72.8 ps ahead of the mean arrival. It needs no change.

OCV on the register paths
~~~~~~~~~~~~~~~~~~~~~~~~~

With common-path pessimism removed, the OCV share of the listed register
to register paths is 17 to 32 ps where launch and capture share only the
upper tree (the slice parity paths: 26.9 ps on the worst, with 14.9 ps
given back), and it is fully given back where they share a long trunk (the
CSR counters, 47 to 55 ps given back). The 30 to 40 ps that the plan
estimated for branches that share only the root is the upper end of what
was measured.

What the baseline decides
-------------------------

The failing paths are in one place and have one main cause, the early
gate clock. The D0 closing therefore starts with the clock structure of
the payload gates, not with the RTL. The power goal is close at this
tree size, so a fix that also keeps the tree near C0's size is preferred.
