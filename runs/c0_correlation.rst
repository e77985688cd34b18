Flow against sign-off timing, before and after the C0 settings
==============================================================

The flow's reading of setup at SS and hold at FF was compared with the
sign-off's on the same routed databases, path by path over the sign-off's
20 worst setup paths at SS and 20 worst hold paths at FF of mode ``func``,
with the same start and end points. The gap is the flow's slack less the
sign-off's. The readings were made in scratch sessions on the databases of
A0 (``build/llrb/final.odb``, sign-off ``a0_signoff_7``) and B1
(``build/b1/final.odb``, sign-off ``b1_signoff_2``), before the settings
were moved into the flow at commit ``5067a19``.

==============================================  ========  =======  =======  =======  =======  =======
B1, reading                                     Setup SS  Gap      Mean 20  Hold FF  Gap      Mean 20
==============================================  ========  =======  =======  =======  =======  =======
Flow of release 1.1 (router's extraction)       +10.94    +5.39    -0.38    +8.13    +5.15    +4.90
OpenROAD extraction, one SPEF for all corners   +7.10     +1.55    +1.09    +2.91    -0.07    -0.03
and the constraints read after the SPEF (C0     +4.28     -1.27    -1.16    +2.91    -0.07    -0.03
ECO reading)
One corner a session in OpenROAD (C0 closing)   +5.55     0.00     0.00     +2.98    0.00     0.00
Sign-off                                        +5.55                       +2.98
==============================================  ========  =======  =======  =======  =======  =======

On A0 the flow of release 1.1 read +10.94 ps against +3.08 ps (gap +7.86
ps, mean +2.41 ps) and hold +8.13 ps against +2.98 ps (gap +5.15 ps). The
C0 ECO reading gave +4.28 ps (gap +1.20 ps, mean +0.89 ps) and hold +2.91 ps
(gap -0.07 ps). Over every endpoint the C0 ECO reading was at most 1.5 ps
better than sign-off for setup and 0.9 ps for hold (a macro ``we_in`` pin),
against up to 17.1 ps and 11.6 ps with the router's extraction.

Causes
------

The router's extraction gave 5.4% more capacitance than OpenROAD's with the
same rules, 7.9% on clock nets, and spreads it along the wire, where
OpenROAD puts each segment's capacitance and coupling at its far node. On
B1's worst setup path it gave +3.84 ps of gap (launch clock +4.53, data
nets +5.33, data cells -1.61, capture clock -5.51, setup time +1.11 ps)
and on the hold paths +5.27 ps, mostly in clock skew. Register-to-register
setup paths went the other way, 8 to 14 ps worse. OpenROAD's extraction
with the platform's rules and via resistance gave a SPEF byte-identical to
the sign-off's on both layouts.

The constraints were read on placement wires, so the reference register
of the port budgets, the one nearest the mean clock arrival, was picked on
estimates. On routed wires it sits 2.8 ps below the mean, which gave +2.82
ps of the setup gap on the path from ``arb_last``. About 160 registers lie
within 0.1 ps of the mean, and their late latencies span 5 ps, so which one
is picked moves port paths by up to about 1.3 ps between two timers.

No share came from the cell and net derates, the 10% macro derate (which
matches all three corners' macro views in one session), the clock
uncertainty, clock reconvergence, the early macro latency (taken off once
the tree is built) or one SPEF for all corners (the three sign-off SPEFs are
identical, since ASAP7 has one rule set).

Margins
-------

The residual gap of the ECO reading sets the C0 ECO margins: setup 12 ps
(the 10 ps goal with 2 ps over the largest residual of 1.5 ps) and hold 1.5
ps (over the largest residual of 0.9 ps), in place of A0's 0 and 8 ps.

On the C0 layout
----------------

On C0 layouts, with the same readings as above (run ``c0_trials``, run
``c0_signoff_2``):

===============================================  ===============  ===============
Layout and reading                               Flow, setup SS   Sign-off, setup
                                                 and hold FF      SS and hold FF
===============================================  ===============  ===============
Trial 0, B1 RTL, flow of release 1.1             +25.2, +8.0 ps   +38.2, -1.7 ps
Trial 3, C0 settings, closing lines              +55.1, +2.6 ps   +55.1, +2.6 ps
C0 of commit ``98ee9bf``, closing lines          +72.9, +2.6 ps   +72.9, +2.6 ps
===============================================  ===============  ===============

In trial 0 the flow of release 1.1 read hold at the fast corner 9.7 ps
better than the sign-off, which failed it. Its setup reading was 13 ps
worse than the sign-off's. Its path was not traced and the database is no
longer kept; the router's timer reads output port paths with a reference
pin up to 57 ps worse, which is one candidate. With the C0 settings the
closing lines equal the sign-off's to the tenth of a picosecond on both
layouts.
