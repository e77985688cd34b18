Timing of the released layouts with the allowance between the clock pins
=========================================================================

The specification allows the rising edges of ``core_clk`` and ``axi_clk``
to differ by up to 20 ps at the block pins and asks for 20 ps more setup
and hold uncertainty on every path between the two clocks. The
constraints of A0 to C1 leave that out, so their layouts were closed and
signed off with the two edges equal. D0 carries it in its own constraints
(``constraints/llrb_clock_pins.sdc``, sourced by
``constraints/llrb_d0_func.sdc``).

``make clock-pins-timing`` runs the sign-off's timing check alone on each
released layout, with its own constraints and the allowance file added in
mode ``func`` (``signoff/clock_pins/``). The layouts were the rebuilt A0,
B0, B1, C0 and C1 of the working build, which equal releases 1.0 to 1.3,
timed with the configurations of commit ``320652b``. These runs were
stopped once the ``slack`` check had given its verdict, so their
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks did not
finish; the released layouts passed those checks in their own sign-offs. The inter-clock uncertainty
replaces the 28 and 8 ps of the common constraints on those paths, as the
path reports show (``inter-clock uncertainty 0.0280`` in the hold
reports).

.. code-block:: text

   llrb     FAIL  slack  35 of 36 items passed
            fail hold/func/FF: -0.006206 ns, u_csr.write_strobe_q[1]/QN to u_csr.timeout_write_q[1]/D; 3 of 29435 endpoints miss, by 0.01225 ns in all
   llrb_b0  FAIL  slack  35 of 36 items passed
            fail hold/func/FF: -0.006206 ns, u_csr.write_strobe_q[1]/QN to u_csr.timeout_write_q[1]/D; 3 of 29436 endpoints miss, by 0.01225 ns in all
   llrb_b1  FAIL  slack  35 of 36 items passed
            fail hold/func/FF: -0.006206 ns, u_csr.write_strobe_q[1]/QN to u_csr.timeout_write_q[1]/D; 3 of 29436 endpoints miss, by 0.01225 ns in all
   llrb_c0  FAIL  slack  35 of 36 items passed
            fail hold/func/FF: -0.00294 ns, u_csr.counter_q[5][30]/QN to u_csr.rdata_q[30]/D; 7 of 27800 endpoints miss, by 0.01408 ns in all
   llrb_c1  FAIL  slack  35 of 36 items passed
            fail hold/func/FF: -0.003011 ns, u_csr.counter_q[5][30]/QN to u_csr.rdata_q[30]/D; 7 of 27801 endpoints miss, by 0.01458 ns in all

Every miss is a hold path between the clocks at FF: the AXI write strobes
into the timer limit and the write response into ``bresp`` in A0, B0 and
B1, and the counters into the AXI read data in C0 and C1. Setup between
the clocks keeps more than 340 ps at SS in every layout, and every other
item of the check passed. With the uncertainty that each layout meets,
the skew at the pins that it tolerates is 20 ps less its worst hold miss.

========  ==========================  =====================
Layout    Worst hold between clocks   Skew at the pins met
========  ==========================  =====================
A0        -6.2 ps                     13 ps
B0, B1    -6.2 ps                     13 ps
C0, C1    -3.0 ps                     17 ps
========  ==========================  =====================

The layouts are frozen, so the integration notes give these skews for
the released steppings. The D0 layout is closed with the allowance (its
run record gives the figures).

The worst paths between the clocks were read from the check's path reports
(``setup.rpt`` and ``hold.rpt`` of each corner). The shift mode has no
allowance, since the tester drives both pins with aligned edges.
