Ammer-LLRB B0 respin
====================

B0 is a metal-only respin of the routed A0 database. It makes the two
changes of the B0 stepping in ``doc/interface.rst`` (section B0 stepping)
and nothing else. The first change drops a selective NAK that repeats the
most recently queued request. The second adds a sticky full-buffer stall
bit at ``STATUS`` bit 5. Both are built from the spare cells and tie-offs
that the A0 layout left in place, so no base cell is added, moved or
resized, and nothing below M1 changes. Each change may take at most 30
gates.

The A0 RTL in ``rtl/`` is frozen. The B0 RTL change is the patch
``eco/b0_rtl.patch``, which make applies to a copy. The ECO script, its
equivalence proof and its sign-off work from that copy and from the A0
routed database.

Building the B0 RTL
-------------------

Run::

   make b0-rtl

The target is defined in ``eco/eco.mk``. It copies ``rtl/`` to
``build/b0/rtl/``, applies the patch there and writes
``build/b0/design.json``, which is ``design.json`` with every source path
pointing at the copy. Give that file to synthesis, to the equivalence check
and to the B0 sign-off configuration in place of ``design.json``.

The target fails if any hunk of the patch does not apply exactly, with
fuzz or at another line, or if the patch looks already applied. Any of
these means that ``rtl/`` is no longer the A0 RTL that the patch was
written against. The target then leaves no copy behind.

The patch keeps every A0 register under its A0 name. It adds one register,
``u_csr.status_q[5]``, and changes the next state of one,
``u_header_decoder.push_q``.

Spare cells
-----------

The ECO script takes its spares and A0 nets by query, so it follows a
rebuilt A0 layout. Each gate of change 1 comes from the nearest free
cluster to the nets it reads, and all gates of change 2 from the one
cluster nearest ``u_csr.status_q[4]``. Where a register has no inverter on
its ``QN``, a spare ``nand2_2`` gives its true value. The script prints
the spares and nets that it took in ``build/b0/logs/b0_eco.log``. The
cluster numbers, net names and slacks in the rest of this document are
those of the first A0 layout (commit ``bb8c9c9``), which had 145
clusters with flops named ``flop0`` and ``flop1``.

The current A0 layout holds 135 spare clusters of eleven cells. The last
nine clusters lie around the scheduler (six) and the CSR block (three), and
the others on a grid over the core. Each cell is named ``spare_<cluster>_<role>``, and the map of
every cluster with its cells and places is written to
``build/llrb/reports/spares.txt`` by the final layout stage.

============  =======================  =============================================
Role          Cell                     Use
============  =======================  =============================================
``nand2``     ``NAND2x1_ASAP7_75t_R``
``nand2_2``   ``NAND2x1_ASAP7_75t_R``   also an inverter, with both inputs on one net
``nor2``      ``NOR2x1_ASAP7_75t_R``
``xor2``      ``XOR2x1_ASAP7_75t_R``
``aoi22``     ``AOI22x1_ASAP7_75t_R``
``mux_ao22``  ``AO22x1_ASAP7_75t_R``   with ``mux_inv`` a 2:1 mux, or an AND2 or OR2
``mux_inv``   ``INVx1_ASAP7_75t_R``
``inv``       ``INVx1_ASAP7_75t_R``
``flop``      ``SDFHx1_ASAP7_75t_L``   on a ``core_clk`` leaf and in a core chain
``flop_2``    ``SDFHx1_ASAP7_75t_L``   the same
``tie``       ``TIELOx1_ASAP7_75t_R``  drives ``spare_<cluster>_tie_low``
============  =======================  =============================================

Every logic input and every flop ``D`` is on the cluster's tie-low net, and
the outputs of the logic cells are open. The flops have a ``QN`` output
only, so a spare flop used as a register gives its value inverted. Their
``SI`` and ``SE`` stay as the scan stitch left them.

The spare cells and their tie nets are marked dont-touch in the database,
and the database refuses to connect or disconnect a pin of a dont-touch
instance. The ECO script must therefore clear the mark on each cell and tie
net that it rewires, and only on those.

Change 1, repeated selective NAK
--------------------------------

A selective NAK whose sequence number equals ``LAST_SELECTIVE`` while its
valid bit is set is not queued. The patch compares the header with the
record in the compare stage of the header decoder and clears the next state
of ``push_q``:

.. code-block:: systemverilog

   assign repeated = last_selective_valid & header_seq == last_selective_seq;
   push_q <= is_selective & held_sent & ~repeated;

The record changes only at the end of an update stage, so it holds the same
value in the compare stage as at the push one cycle later. A repeated NAK
is always for a held and sent flit, because the valid bit is cleared when
that flit is freed. With ``push_q`` low the request never reaches the
queue, so it is counted neither in ``DROPPED`` nor as an overflow, and it
does not set ``STATUS`` bit 2, even when the queue is full.
``SELECTIVE_NAKS`` still counts it.

The compare is placed in the compare stage rather than at the queue for
timing. In the update stage ``push_q`` drives the queue insertion and the
slot choice with 167 ps of slack at the slow corner. A compare of
``decoded_seq`` with the record there would add seven gate levels behind
the same clock edge, about 200 ps by the delays of these cells.

These A0 nets are used. The header sequence number is the D input of
``u_header_decoder.decoded_seq_q[i]``, which keeps its polarity, so each net
below is ``header_seq[i]``. The record flops give their values inverted on
``QN``.

==============================  ==========================  ===================================================
Signal                          A0 net                      Driver in the A0 routed netlist
==============================  ==========================  ===================================================
``header_seq[0]``               ``net2515``                 ``rebuffer2515/Y``
``header_seq[1]``               ``_17176_``                 ``_33232_/Y``
``header_seq[2]``               ``net2596``                 ``rebuffer2596/Y``
``header_seq[3]``               ``net2503``                 ``rebuffer2503/Y``
``header_seq[4]``               ``net2506``                 ``rebuffer2506/Y``
``header_seq[5]``               ``net2509``                 ``rebuffer2509/Y``
``header_seq[6]``               ``net2500``                 ``rebuffer2500/Y``
``header_seq[7]``               ``net2511``                 ``rebuffer2511/Y``
``header_seq[8]``               ``net2589``                 ``rebuffer2589/Y``
``header_seq[9]``               ``net2518``                 ``rebuffer2518/Y``
``~record_seq_q[i]``, i = 0..9  ``_00039_`` to ``_00048_``  ``u_scheduler.record_seq_q[i]$_DFFE_PP_/QN``
``record_valid_q``              ``_29242_``                 ``_44833_/Y``, the inverter on ``QN`` (``_13242_``)
A0 next state of ``push_q``     ``_29303_``                 ``_44894_/Y`` (AND2x2), whose only load is
                                                            ``u_header_decoder.push_q$_DFF_P_/D``
==============================  ==========================  ===================================================

The gates take ten clusters within about 22 um of ``push_q``: the six
beside the scheduler and grid clusters 27, 40, 41 and 143. The new nets
are named here for the table only.

======================  =======  ===================================  ================
Gate                    Cell     Inputs                               Output
======================  =======  ===================================  ================
``spare_140_xor2``      XOR2x1   ``net2515``, ``_00039_``             ``equal_0``
``spare_41_xor2``       XOR2x1   ``_17176_``, ``_00040_``             ``equal_1``
``spare_141_xor2``      XOR2x1   ``net2596``, ``_00041_``             ``equal_2``
``spare_136_xor2``      XOR2x1   ``net2503``, ``_00042_``             ``equal_3``
``spare_138_xor2``      XOR2x1   ``net2506``, ``_00043_``             ``equal_4``
``spare_137_xor2``      XOR2x1   ``net2509``, ``_00044_``             ``equal_5``
``spare_139_xor2``      XOR2x1   ``net2500``, ``_00045_``             ``equal_6``
``spare_40_xor2``       XOR2x1   ``net2511``, ``_00046_``             ``equal_7``
``spare_27_xor2``       XOR2x1   ``net2589``, ``_00047_``             ``equal_8``
``spare_143_xor2``      XOR2x1   ``net2518``, ``_00048_``             ``equal_9``
``spare_141_nand2``     NAND2x1  ``equal_0``, ``equal_1``             ``differ_0_1``
``spare_136_nand2``     NAND2x1  ``equal_2``, ``equal_3``             ``differ_2_3``
``spare_138_nand2``     NAND2x1  ``equal_4``, ``equal_5``             ``differ_4_5``
``spare_139_nand2``     NAND2x1  ``equal_6``, ``equal_7``             ``differ_6_7``
``spare_27_nand2``      NAND2x1  ``equal_8``, ``equal_9``             ``differ_8_9``
``spare_141_nor2``      NOR2x1   ``differ_0_1``, ``differ_2_3``       ``equal_0_3``
``spare_139_nor2``      NOR2x1   ``differ_4_5``, ``differ_6_7``       ``equal_4_7``
``spare_41_nand2``      NAND2x1  ``equal_0_3``, ``equal_4_7``         ``differ_0_7``
``spare_140_nor2``      NOR2x1   ``differ_0_7``, ``differ_8_9``       ``repeated``
``spare_140_nand2``     NAND2x1  ``repeated``, ``_29242_``            ``push_allowed``
``spare_141_mux_ao22``  AO22x1   A1 ``_29303_``, A2 ``push_allowed``  ``push_q`` D
======================  =======  ===================================  ================

Each XOR2 takes the true header bit and the inverted record bit, so its
output is high where the two bits are equal. The B inputs of the AO22 stay
on ``spare_141_tie_low``, which makes it an AND2. The AO22 output goes to
``u_header_decoder.push_q$_DFF_P_/D`` in place of ``_29303_``.

Change 1 takes 21 gates against the limit of 30: 10 XOR2, 7 NAND2, 3 NOR2
and 1 AO22 with a tie-off. No inverter is needed, because both polarities
of the record and of its valid bit exist in A0.

Change 2, sticky full-buffer stall bit
--------------------------------------

``STATUS`` bit 5 is set in every ``core_clk`` cycle in which a full buffer
holds off a new flit and is cleared by writing 1 to it. The patch widens
``status_q`` to six bits and sets bit 5 from ``count_event_q[6]``, the
registered event that ``FULL_STALLS`` counts, so the bit and the counter
see the same cycles. It is cleared from ``status_write_q`` and
``write_data_q[5]``, and a stall in the cycle of the clear keeps it set, as
for the other bits. The core reset clears it. The read mux takes it in
bit 5 of ``STATUS``, which reads as 0 in A0.

A ``core_clk`` flop holds the bit, because a stall of one cycle can fall
between two ``axi_clk`` edges. These A0 nets are used.

==============================  ===========  =======================================================
Signal                          A0 net       Driver in the A0 routed netlist
==============================  ===========  =======================================================
``count_event_q[6]``            ``_18057_``  ``_34101_/Y``, the inverter on ``QN`` (``_13259_``) of
                                             ``u_csr.count_event_q[6]$_SDFF_PP0_``
``status_write_q``              ``_17495_``  ``_33544_/Y``, the inverter on ``QN`` (``_13256_``)
``write_data_q[5]``             ``_17416_``  ``_33472_/Y``, the inverter on ``QN`` (``_00382_``)
core reset, high in reset       ``net2890``  ``rebuffer2890/Y``, the reset term of ``status_q[4:0]``
read address is not ``STATUS``  ``_17017_``  ``_33073_/Y`` (OR2x2 of ``read_address_q``)
``read_value[5]`` of A0         ``_17082_``  ``_33138_/Y``, whose only load is ``_33139_/A2``
==============================  ===========  =======================================================

The gates take cluster 13, which lies about 6 um from the read mux of bit
5. Its ``flop1`` is on ``clknet_leaf_220_core_clk``, the leaf that also
clocks ``status_write_q`` and ``count_event_q[6]``, and its ``QN`` already
drives the ``SI`` of ``u_merger.header_q[0]``, which stays.

=====================  =======  =======================================================  =====================
Gate                   Cell     Inputs                                                   Output
=====================  =======  =======================================================  =====================
``spare_13_inv``       INVx1    ``spare_13_flop1_qn``                                    ``stall_status``
``spare_13_nand2``     NAND2x1  ``_17495_``, ``_17416_``                                 ``no_clear``
``spare_13_aoi22``     AOI22x1  A1 ``stall_status``, A2 ``no_clear``, B1 B2 ``_18057_``  ``status_low``
``spare_13_nor2``      NOR2x1   ``status_low``, ``net2890``                              ``spare_13_flop1`` D
``spare_13_mux_inv``   INVx1    ``_17017_``                                              ``status_select``
``spare_13_mux_ao22``  AO22x1   A1 ``stall_status``, A2 ``status_select``,               ``_33139_/A2``
                                B1 B2 ``_17082_``
``spare_13_flop1``     SDFHx1   D from ``spare_13_nor2``                                 ``spare_13_flop1_qn``
=====================  =======  =======================================================  =====================

The flop stores the bit and gives it inverted on ``QN``, and ``spare_13_inv``
restores it for the hold term and the read mux. ``spare_13_mux_ao22``
drives ``_33139_/A2`` in place of ``_17082_``.

Synthesis and repair may build the gate before ``rdata_q[5]`` so that its
read input carries the complement of bit 5. On the layout of commit
``2d29f3d`` that gate is a NOR2, and its read input ``_17046_`` is low when
bit 5 reads 1. The ECO script holds the gate's other inputs at each value
in turn until the read input alone decides the register's next state, and
prints which polarity it found. For the complement it uses one AO22,
``A1`` and ``B1`` on the read input, ``A2`` on the flop's ``QN`` and ``B2``
on the not-``STATUS`` decode, so the input stays high only while the bit
is clear or another address is read, and no ``mux_inv`` is needed. The
first version of the script assumed the true polarity, and on that layout
the sign-off's ``equiv``, ``rtl`` and ``gatesim`` checks and the project's
B0 equivalence check all failed on ``rdata_q[5]`` (run ``b0_signoff_3``).

Change 2 takes 6 gates and one spare flop against the limit of 30, all from
one cluster, with its ``xor2`` and ``flop0`` left spare.

In the patched RTL the flop is ``u_csr.status_q[5]``. The equivalence check
pairs registers by behaviour, so it needs no renaming. The ECO script keeps
the name ``spare_13_flop1``. Given the register's name instead
(``B0_FLOP_NAME``), the flop counts in the frozen check as one cell removed
and one added, and ``placement`` and ``clock_tree`` fail there.

Timing
------

Change 1 is the tight one. Its gates sit on the NAK-to-queue path of the
slot loop, where the AND of the A0 next state (``_29303_``) reaches
``push_q`` after the window check of the header. The figures below are at
the slow corner in the functional mode. The A0 column comes from the
routed database with extracted wires. The other two come from the same
database with every wire estimated from placement, before and after the
connections of the tables above. The new wires are not routed, so the B0
column is an estimate.

============================================  =============  =============  =============
Endpoint                                      A0, extracted  A0, placement  B0, placement
============================================  =============  =============  =============
``u_header_decoder.push_q`` D                 164.2 ps       158.8 ps       104.5 ps
compare path through ``spare_140_nor2``                                     255.7 ps
``u_scheduler.position_q`` D, worst           139.3 ps       138.0 ps       137.8 ps
``u_scheduler.ends_pass_q`` D                 144.8 ps       147.1 ps       143.2 ps
``u_scheduler.frees_record_q`` D              179.5 ps       179.4 ps       173.4 ps
``u_header_decoder.stale_q`` D                163.7 ps       160.7 ps       156.9 ps
``u_header_decoder.decoded_seq_q`` D, worst   512.1 ps       523.6 ps       517.2 ps
``u_csr.status_q[5]`` D (``spare_13_flop1``)                                583.3 ps
``u_csr.rdata_q[5]`` D                        485.2 ps       479.1 ps       450.0 ps
============================================  =============  =============  =============

The worst B0 path to ``push_q`` is the A0 one through the window check,
lengthened by the AO22 and its detour through cluster 141 (47 ps). The
compare tree starts from ``header_seq``, which settles about 400 ps before
the A0 next state, so its seven levels leave more slack than the A0 path.
The XOR2 inputs add a little load to the ``header_seq`` nets, which costs
the other compare-stage endpoints up to 6 ps. Change 2 has over 400 ps of
slack on every path.

The ECO script times the routed B0 database with extracted wires at every
corner and stops, leaving no views, on a setup or hold miss. After routing,
the worst slack of the block is unchanged, and the push path keeps 112.4 ps
of setup slack, close to the estimate. ``rdata_q[5]`` loses most of its
hold slack to the shorter path through the AO22 and still keeps 14.1 ps.

========================  ==================  ==================
Endpoint                  A0, setup and hold  B0, setup and hold
========================  ==================  ==================
Block, SS                 28.1 ps, 14.3 ps    28.1 ps, 14.3 ps
Block, FF                 229.3 ps, 10.1 ps   229.3 ps, 10.1 ps
Block, TT                 156.3 ps, 14.4 ps   156.3 ps, 14.4 ps
``push_q`` D              164.2 ps, 55.9 ps   112.4 ps, 66.3 ps
compare path                                  269.8 ps
``status_q[5]`` D                             585.4 ps, 54.0 ps
``rdata_q[5]`` D          485.2 ps, 30.9 ps   483.7 ps, 14.1 ps
========================  ==================  ==================

Setup is at SS and hold at FF, in the functional session with the shift
paths added, from ``build/b0/reports/eco_summary.txt``. The sign-off times
both modes on its own.

The respin
----------

Run::

   make b0

after ``make final``. The ECO stage (``eco/b0_eco.tcl``) reads the A0
database and never writes it. It finds every net of the tables above by
query from register and pin names, never by the generated net names,
which change whenever A0 is rebuilt, and it stops if a query does not find
exactly one net. It clears the dont-touch mark on the cells and tie nets
that it uses only, makes the connections, and routes the changed nets
incrementally. No cell is added, removed, moved or resized.

========================  ======================================================
Result                    Value
========================  ======================================================
Change 1                  21 gates: 10 XOR2, 7 NAND2, 3 NOR2, 1 AO22
Change 2                  6 gates and one spare flop, all from cluster 13
Nets                      27 new, 40 A0 and tie nets rewired, 70 with wires
                          unlike A0, 3 of them neighbours that the router moved
Cells                     0 added, removed, moved or resized
DRC after routing         0 from the router, 0 from the check of the whole block
Antennas, wiring          0, 0
========================  ======================================================

``make b0-gds`` streams ``build/b0/final.gds`` with the A0 merge script.
``make b0-xor`` compares every layer of the A0 and B0 GDS flat
(``eco/layer_xor.py``) and fails where a layer below M1 differs, V0
included. The B0 respin differs on M2 to M7 and V1 to V6 only, by 2.3 to
7.3 um2 a metal layer, and every layer from the wells to M1, as well as M8,
M9 and every pin and label layer, is the same. ``make b0-xor-selftest``
shows the XOR passing a change of metal and failing an added active shape
and an added V0 cut, on small layouts that it writes at run time.

``make b0-equivalence`` proves ``build/b0/final.v`` equal to the patched RTL,
with ``scan_en`` and ``scan_mode`` held at 0. ``make signoff-b0`` runs the
B0 sign-off with ``signoff/llrb_b0.toml``, which includes the A0 limits,
reads the B0 RTL and testbench from ``build/b0/``, freezes ports, clock
tree, placement, base layers, pins and outline against the A0 DEF, sets
goals of no cell added, removed, resized or moved, and plants four faults
of the two changes that the B0 testbench must catch.

Checks of the patched RTL
-------------------------

The patched copy was synthesized with the project's synthesis script and
settings, on two threads, into ``build/b0/synth/``. The A0 RTL gave the
same netlist as ``build/llrb/1_synth.v`` with the same run on two threads,
so the difference below is due to the patch.

============================  ========  ========  ==========
Synthesis                     A0        B0        Difference
============================  ========  ========  ==========
Cells                         28,782    28,853    +71
Registers                     13,382    13,383    +1
Logic cells                   15,400    15,470    +70
Area with macros              27,456.0  27,464.8  +8.8 um2
Slack by the layout estimate  0.3 ps    1.6 ps
============================  ========  ========  ==========

A new synthesis rebuilds the whole block, and about 300 cells changed type
across the design, so the 70 logic cells are not the size of the ECO. The
gate counts of the two changes above are.

The A0 testbench was built under Verilator on the B0 copy, with the bench
model of the SRAM in ``tb/fakeram_256x128.v`` and the clock gate model in
``tb/cells/``, and each run of ``design.json`` was run once. The bench
expects A0 behaviour, so three runs fail on B0. The same build on the A0
RTL passes all twelve.

================  ====  ===================================================================
Run               B0    Cause
================  ====  ===================================================================
``workload``      pass
``idle``          pass
``selective``     fail  The repeated and duplicate request cases expect two replays and see
                        one. The model keeps the second request queued, so later cases are
                        not drained, and ``DROPPED`` reads 2 fewer (7 against 9), because
                        B0 does not count the dropped repeats.
``goback``        pass
``limits``        fail  ``STATUS`` reads bit 5 set after a full-buffer stall (0x20 and
                        0x28), where the model expects it clear.
``timer``         pass
``flow_control``  pass
``core_reset``    pass
``axi_reset``     pass
``both_resets``   pass
``registers``     pass
``random``,       fail  A selective NAK for 725 in cycle 6156 repeats the request of cycle
seed 1                  6133, whose replay left in cycle 6141. B0 drops it and the model
                        expects a replay.
================  ====  ===================================================================

Every error in the three runs traces to one of the two changes. The B0
tests replace these expectations.

A trial B0 netlist was made from the A0 routed netlist with exactly the
connections of the tables above. The equivalence check proved it equal to
the patched RTL, with ``scan_en`` and ``scan_mode`` held at 0. The same
check found a difference with the true record bit 9 (``_17369_``) in place
of ``_00048_``, and with the unchanged A0 netlist. The trial is not the
ECO. The ECO script must still make the connections in the routed
database, route them and prove its own netlist.

Open points
-----------

- The flow places six extra clusters beside the scheduler, so change 1
  also takes grid clusters 27, 40 and 41 and the CSR cluster 143, up to
  22 um from ``push_q``.
- The queries of the ECO script follow the structure of the A0 netlist
  (the inverters on register outputs, the gate before ``rdata_q[5]`` and
  its polarity). If A0 is rebuilt they stop with an error rather than take
  a wrong net, and the plan's net names above change. The polarity query
  was added after a rebuilt A0 showed that a net can be right and its
  sense wrong, so the equivalence check of the B0 netlist must pass before
  a B0 layout is used.
- In B0 a genuine second request for a flit whose replay was lost on the
  link matches the record and is dropped. The replay timer recovers it.
