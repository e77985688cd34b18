Ammer-LLRB integration notes
============================

Ammer-LLRB is delivered as a hard block, ``llrb``, with its GDS, LEF,
Liberty, netlist, SPEF and SDC. The die is 294.030 x 184.410 um, fixed at
RTL freeze and kept by the B0 and B1 respins. The C0 stepping is a new
layout on a die of 291.060 x 184.410 um. Its pins are on the same sides in
the same order, the ARB/MUX and PHY pins at the same heights, and the pins
of the south edge closer together by the 2.97 um of width that C0 lost.
The C1 respin keeps the C0 die, pins and cells and changes metal only.
The D0 stepping, the 1.2 GHz speed grade of C1, is a new layout on a die
of 291.654 x 184.410 um, with the pins on the same sides in the same order.
The block uses every
layer up to M9, M1 to M7 for signals and M8 and M9 for its grid, so no chip
signal can be routed over it. The ports and registers are specified in
``doc/interface.rst``.

Pins
----

=======  =================================================================
Side     Ports
=======  =================================================================
west     ``arb_valid``, ``arb_last``, ``arb_data``, ``arb_ready``, on M4
         and M6
east     ``phy_tx_*``, ``phy_rx_*``, ``phy_retrain``, on M4 and M6
south    ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n`` near the
         middle, the scan ports further east, and ``s_axi_*`` east of the
         macro block, all on M5 and M7
=======  =================================================================

Every port is registered inside the block behind one buffer. The chip side
of a port path may take up to 425 ps for the ARB/MUX in both directions,
470 ps for the PHY outputs, 520 ps for the PHY inputs and 750 ps for
AXI4-Lite, counted from the mean clock arrival at the block's registers.

Clocks
------

``core_clk`` runs at 1.06 GHz (943 ps). You must derive ``axi_clk``
(1,886 ps) from ``core_clk`` by dividing by two outside the block, with
every rising edge of ``axi_clk`` on a rising edge of ``core_clk``. The two
rising edges may differ by at most 20 ps at the block pins on D0, because
every path between the two clocks inside the block is single-cycle and is
timed with that allowance. The constraints of the earlier steppings leave
the allowance out, and their layouts meet hold between the clocks only
with less skew at the pins, as below. Setup between the clocks has more
than 340 ps in each of them. The block balances both trees to the same
insertion delay, so match the chip's insertion to the two pins as well.

==========  ==============  ================================================
Stepping    Skew at pins    Worst hold between the clocks at FF with 20 ps
==========  ==============  ================================================
A0, B0, B1  13 ps           -6.2 ps, ``bresp`` and ``timeout_write`` paths
C0, C1      17 ps           -3.0 ps, read data from the counters
D0          20 ps           +3.9 ps
==========  ==============  ================================================

D0 runs ``core_clk`` at 1.2 GHz (833 ps) and ``axi_clk`` at 600 MHz
(1,666 ps), with the same rules. The port delays outside the block are the
same in time as for the other steppings, so the chip side of each port
path must meet them at the faster clock too.

In scan shift, drive both clock pins from the tester at 100 MHz with
aligned edges.

Resets
------

Both resets are asserted low and asynchronous. Each is synchronized in its
own domain, on assertion as well as release, so its clock must run while
the reset is asserted. Hold ``core_rst_n`` low for at least 8 ``core_clk``
cycles and ``axi_rst_n`` for at least 8 ``axi_clk`` cycles. Either reset
can be applied alone, and the two can overlap in any order. Their effects
are given in ``doc/interface.rst`` (section Resets).

A core reset loses every unacknowledged flit and restarts numbering at 0,
so apply it only together with a reinitialization of the link. It can
also cut a flit on the PHY port between its two beats, and the PHY must
discard such a half flit. An AXI reset drops a response that is still
owed, so reset the AXI master or its interconnect port at the same time.

The reset pins pass the synchronizers in test mode too, so a reset
acts three clock cycles after the pin.

Power
-----

The block draws about 140 mW at full load at SS, 98 mW of it in the
macros and 42 mW in the standard cells (sign-off power check of run
``a0_signoff_7``). C0 draws about 136 mW, 37.9 mW of it in the standard cells (run
``c0_signoff_2``). The macro
share is an estimate from a typical-only SRAM model. The sign-off adds the
3 mW that the specification states for each macro to the macro's own
Liberty power, about 3.1 mW, so the macro share and the static-drop figure
rest on about twice the stated macro power. Its supply pins in the LEF are
its M9 straps, 2 um wide, with each rail repeating every 8 um. Place the
bumps, or the chip grid's connections, on these straps at a pitch of 40 um
or less for each rail over the whole block, VDD and VSS in a checkerboard.
The static drop is judged with a 12 um pad at each bump. The
specification's limit of 3% static drop per rail at 0.63 V is this block's
share, measured from its M9 straps, and the chip's drop above M9 adds to
it.

Logical PHY
-----------

The PHY has no per-beat handshake and must take every beat with
``phy_tx_valid`` high. ``phy_tx_almost_full`` must be high while the
transmit FIFO has room for 8 beats or fewer. The PHY must accept up to 8
beats after the first cycle in which the flag is high at the pins. The
block sends at most 7 by design.

For every data flit the PHY must write ``phy_tx_seq`` into the sequence
number field (beat 0 bits 15:6) and then compute CRC (beat 1 bits
975:912) and FEC (beat 1 bits 1023:976, driven as zero) over the whole
flit, so a replay carries its original number. It must compute CRC and FEC
for NOP flits too and leave their header bits as they are, because these
carry the acknowledges for the other direction. Decoded receive headers
must arrive at most one in any two consecutive cycles. While
``phy_retrain`` is high, the PHY should retrain the link.

A parity error in a replayed flit only sets ``STATUS`` bit 4. The CRC that
the PHY computes covers the corrupted data, so the host cannot detect it.

In A0 and B0 an acknowledge or NAK that frees nothing, such as a repeat of
the last acknowledge, holds off a replay timer expiry in its slot (see
Ammer-LLRB interface, section Errata). A link partner that repeats its
last acknowledge in every slot holds the timeout replay off for as long as
it does so. With these steppings, make sure that the partner leaves at
least one slot free of such headers in every ``REPLAY_TIMEOUT`` cycles. B1
corrects the erratum, and its expiry is held off only by an acknowledge or
NAK that frees a flit or starts a pass. In A0, B0, B1 and C0, program
``REPLAY_TIMEOUT`` to 0xFFFE or less, because at 0xFFFF the timer can
wrap and expire after twice the limit. C1 corrects that erratum, so every
limit up to 0xFFFF can be used with it.

In A0 to C1 a go-back-N pass leaves out up to three new flits that leave
the port after the header and ahead of the pass (see Ammer-LLRB interface,
section Errata). A link partner whose receiver discards every flit after
a gap until the replay arrives then finds a new gap after each pass, and
at full load the link does not settle until the load stops. With these
steppings, use a partner that keeps the flits after a gap or asks for
each missing flit by selective NAK. D0 replays every flit that left ahead
of the pass.

ARB/MUX
-------

A beat is taken at every rising edge at which ``arb_valid`` and
``arb_ready`` are both high. The ARB/MUX must hold ``arb_valid``,
``arb_last`` and ``arb_data`` until the beat is taken. ``arb_ready`` is
registered and does not depend on ``arb_valid``. It can fall between the
two beats of a flit, and it stays low for NOP flits as well while 256
flits are held. A flit is two beats in consecutive cycles at full rate,
one flit every two cycles.

After a core reset the block discards a first beat that has ``arb_last``
high, so the ARB/MUX can either finish the flit that the reset cut or
start a new one.

AXI4-Lite slave
---------------

The slave has 8 address bits at word addresses (bits 1:0 are ignored), 32
data bits and byte strobes, and no ``awprot`` or ``arprot``. It holds one
write and one read at a time. ``s_axi_awready`` and ``s_axi_wready`` are
high while no write is in progress, address and data can arrive in either
order, and each ready stays low after its handshake until the write
response is accepted. ``s_axi_arready`` stays low from a read handshake
until the read response is accepted. Responses come a few ``axi_clk``
cycles later, with no fixed latency.

An address outside the map answers DECERR. A write to a read-only register
is ignored and answers OKAY. During a core reset every access answers
SLVERR and writes have no effect.

Scan
----

Tie ``scan_en`` and ``scan_mode`` low in functional operation. The only
other mode is scan shift, in which both are held at 1 and the tester may
take 3 ns of the 10 ns period at each port. ``scan_mode`` opens every
clock gate. ``scan_in[31:0]`` and ``scan_out[31:0]`` serve 32 chains of at
most 500 flops, chains 0 to 30 on ``core_clk`` and chain 31 on
``axi_clk``. The reset synchronizer flops are on no chain. Capture is not
timed at speed. The chain order is in the hand-off netlist.

Hand-off views
--------------

``make handoff`` writes the A0 views into ``build/llrb/handoff/`` from the
routed and repaired database of ``make final``. ``make b0-handoff`` writes
the B0 views into ``build/b0/handoff/`` from the database of the B0 ECO,
with the same recipe and the same check, and ``make b1-handoff`` writes
the B1 views into ``build/b1/handoff/`` from the database of the B1 ECO.
The three sets have the same file names, cell name, outline and pins, so
the views of a later stepping take the place of the earlier ones at the
top. ``make c0-handoff`` writes the C0 views into ``build/c0/handoff/``
with the same recipe, file names and cell name. Their outline is C0's, so
the block's place at the top and the chip's connections to the south pins
must follow it. ``make c1-handoff`` writes the C1 views into
``build/c1/handoff/`` in the same way, on C0's outline and pins.
``make d0-handoff`` writes the D0 views into ``build/d0/handoff/`` with the
same file names and cell name, on D0's outline. Its Liberty models and SDC
are at 833 ps, so a top that takes D0 must be timed with D0's clocks. Each
view is written in a session of its own, and a
Liberty model and its SPEF file are written in a session that has only
their corner loaded. With several corners in one session, the fast model
would take the slow clock-to-output delays and hide hold misses at the top.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``llrb.gds``
     - Layout of the block, a copy of ``final.gds`` of the layout.
   * - ``llrb.v``
     - Netlist of the routed block with its scan chains, a copy of
       ``final.v`` of the layout.
   * - ``llrb.lef``
     - Abstract with the 2,246 signal pins, ``VDD`` and ``VSS`` on the M9
       straps, and an obstruction over the whole outline on every layer
       from M1 to M9.
   * - ``llrb_slow.lib``, ``llrb_typical.lib``, ``llrb_fast.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), timed on the extracted wires
       with propagated clocks.
   * - ``llrb_slow.spef``, ``llrb_typical.spef``, ``llrb_fast.spef``
     - Parasitics of every signal net with coupling capacitance, extracted
       with the extraction rules of the ASAP7 platform.
   * - ``llrb_func.sdc``, ``llrb_shift.sdc``
     - Constraints of the functional and the scan shift mode, written out
       after the project's constraints were read on the extracted wires.
   * - ``llrb_func_model.sdc``
     - The functional constraints without their ``set_driving_cell``
       lines, from which the timing models are written, so that no
       driving cell on the clock port is counted into every arc.
   * - ``check.txt``
     - Sizes and pin counts from the check of the views.

The timing models contain the derates of the functional mode (5% on cells
and nets, 10% on the macros). Apply no further derate to the ``llrb`` cell
at the top.

The port budgets in the SDC files refer to a register clock pin of the
netlist (``-reference_pin``), chosen nearest the mean clock arrival over
the three corners. These files therefore time the block from ``llrb.v``
and its SPEF, not from a Liberty model.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

The notes below hold for the A0, B0 and B1 views alike.

The GDS holds the 16 ``fakeram_256x128`` macros as black boxes. Their cell
is empty, because the kit has no layout for the macro, and the block's own
checks drew each macro from its LEF abstract. You must merge the memory's
own layout into that cell at the top before DRC, LVS and tape-out.

The netlist has no supply ports. Connect ``VDD`` and ``VSS`` at the top to
the supply pins of the LEF.

The timing models leave out every path exception that has ``-through`` or
``-to``. In the functional constraints the only such exception is the
false path to ``scan_out[31:0]``, so the models carry clock-to-output arcs
to those pins. Keep a false path to ``scan_out`` in the functional mode of
the top, or the arcs will be timed against whatever the scan outputs
drive. The exceptions with ``-from`` only are kept. ``scan_in`` has no
arcs, and the reset inputs keep their one-period bound and have no hold
check.

The timing models are written with ideal drivers at the inputs, because
their constraints have no ``set_driving_cell``. The registers behind the
ARB/MUX and PHY inputs are clocked about 12 ps ahead of the mean clock
arrival, so the block meets input hold even with ideal drivers. The
margin is small at TT and FF, and the hold arcs of the models carry it to
the top, so you must time input hold at the top with the real drivers and
wires at every corner. If the chip drives an input with no delay at all
and its clock arrives late at the block, add delay on the chip side until
the hold arcs are met.

==============================================  ========  ========  ========
Worst slack with ideal input drivers            A0        B0        B1
==============================================  ========  ========  ========
Hold at SS                                      +9.5 ps   +9.4 ps   +9.4 ps
Hold at TT                                      +2.8 ps   +2.8 ps   +2.8 ps
Hold at FF                                      +2.1 ps   +2.0 ps   +2.0 ps
Setup at SS                                     +34.8 ps  +34.8 ps  +34.8 ps
==============================================  ========  ========  ========

The figures are those that ``make handoff``, ``make b0-handoff`` and
``make b1-handoff`` print for the layout of commit ``2d29f3d`` and its B0
and B1 ECOs, in a session of one corner each. The first layout, whose input registers had no lead, read
-11.7 ps of input hold at SS with ideal drivers.

The three SPEF files are the same, because the kit has one process model
and so one set of extraction rules. Every net carries the same total
capacitance in all three, and they differ only in where a few hundred of
the 1.5 million coupling capacitances attach along their nets. The corners
therefore differ in cell delay alone. If your chip is signed off at RC
corners, add the margin for the block's wires at the top, because the
files carry none.

The macros have a typical timing view only (0.70 V, 25 C), which the
project reads at every corner under the 10% macro derate. No arc of the
timing models passes through a macro, because every path from an input to
a macro and from a macro to an output starts or ends at a register. The
figures that rest on the macro view are therefore the block's internal
ones, and they are estimates. These are the SS and FF slack of the paths
into and out of the macros and the 98 mW of macro power. When the memory's
own SS and FF views are available, time the block again from ``llrb.v``
and its SPEF with them, and redo the power estimate.

Check of the views
~~~~~~~~~~~~~~~~~~

The check at the end of each hand-off target fails
unless every file is present and not empty, the abstract and each model
read back with the port names of the netlist, each SPEF file ends with its
last net, and each SDC file is complete and creates both clocks. An SDC
file cut at the end of a line after its clocks still passes the check.
