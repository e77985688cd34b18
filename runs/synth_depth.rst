Holding-queue depth at the first synthesis
==========================================

The first synthesis of the full RTL was run at each holding-queue depth to
choose ``HOLD_FLITS``, which the statement of work names as the parameter
that moves the size most. The runs used the synthesis script of the flow
(slow corner, registers kept by name, functional constraints) on the RTL at
commit ``a1bf562``.

.. list-table::
   :header-rows: 1

   * - ``HOLD_FLITS``
     - Cells
     - Flops
     - Logic cells
     - SLVT share
   * - 1
     - 22,446
     - 9,271
     - 13,175
     - 0.6%
   * - 2
     - 26,608
     - 11,327
     - 15,281
     - 0.4%
   * - 3
     - 28,948
     - 13,383
     - 15,565
     - 0.5%

Depth 3 is nearest to the stated 50,000 cells and was chosen. It is still
far below, as review finding DR-10 predicted: a depth step adds about 2,000
flops of one 1024-bit beat register pair and their clock gates, and
nothing else in the block grows with it. The specification records the
corrected planned size of about 29,000 cells at synthesis. No logic was
added to reach a size.

Depth 1 does not keep the throughput. The registered ``arb_ready`` cannot
see the beat that is being taken in the same cycle, so with room for one
flit the ingress takes a flit every four cycles. Depths 2 and 3 give one
flit every two cycles. The statement of work accepts depths from one to
three with throughput unchanged, so depth 1 is a known miss of the design,
listed in the specification.
