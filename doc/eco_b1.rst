Ammer-LLRB B1 respin
====================

B1 is a metal-only respin of the routed B0 database. It corrects the
replay timer erratum of A0 and B0 (Ammer-LLRB interface, section Errata)
and changes nothing else. In A0 and B0 an acknowledge or NAK of any kind
holds off an expiry in its slot, a stale one included. In B1 only an
acknowledge or NAK that restarts the timer does, which is the rule of the
interface's replay-timer section: one that frees a flit, or a NAK that
starts a pass.

The A0 RTL in ``rtl/`` and the B0 patch stay as released. The B1 RTL
change is the patch ``eco/b1_rtl.patch``, which applies to the B0 copy.

Building the B1 RTL
-------------------

Run::

   make b1-rtl

The target (``eco/b1.mk``) builds the B0 copy first, copies
``build/b0/rtl/`` and ``build/b0/tb/`` to ``build/b1/``, applies
``eco/b1_rtl.patch`` and ``eco/b1_tb.patch`` there and writes
``build/b1/design.json``. As for B0, it fails and leaves no copy if a hunk
applies with an offset or fuzz, or not at all.

The change
----------

The scheduler's expiry no longer reads the header's acknowledge and NAK
events. It reads the decoded free and NAK of the same header, which the
header decoder registers in the same compare stage:

.. code-block:: systemverilog

   assign expire = timer_full_q & ~pass_q & sent_last_q != ack_q & ~decoded_free & ~decoded_nak;

A freeing acknowledge restarts the timer, and a NAK of ``ack`` or of a held
and sent flit starts a pass, so either still wins over the expiry and
``TIMEOUTS`` does not count that slot. An acknowledge of ``ack`` itself and
a stale acknowledge or NAK neither free a flit nor start a pass, so the
expiry now goes ahead in their slot. The scheduler's ``header_ack`` and
``header_nak`` inputs are removed. The events still feed the ``ACKS`` and
``NAKS`` counters.

The ECO
-------

In the B0 netlist the events reach the expiry through their registers'
inverted outputs only. Synthesis built the term ``~ack & ~nak`` into three
AND4 gates, one for each copy of the expiry logic. Since ``free_q`` and
``nak_q`` exist with the same polarity on ``QN``, the change moves six gate
inputs and needs no spare cell.

=================  ========================  ====================================  ============================
Gate input         Cell                      B0 net                                B1 net
=================  ========================  ====================================  ============================
``_32928_/A``      ``AND4x1_ASAP7_75t_SL``   ``_13257_``, ``ack_event_q`` QN       ``_13311_``, ``free_q`` QN
``_32928_/B``      ``AND4x1_ASAP7_75t_SL``   ``_13256_``, ``nak_event_q`` QN       ``_13255_``, ``nak_q`` QN
``_44589_/D``      ``AND4x1_ASAP7_75t_R``    ``_13257_``                           ``_13311_``
``_44589_/C``      ``AND4x1_ASAP7_75t_R``    ``_13256_``                           ``_13255_``
``_44738_/D``      ``AND4x1_ASAP7_75t_R``    ``_13257_``                           ``_13311_``
``_44738_/C``      ``AND4x1_ASAP7_75t_R``    ``_13256_``                           ``_13255_``
=================  ========================  ====================================  ============================

The register names are those of ``u_header_decoder``. The net and gate
names are those of the B0 layout of commit ``9b40506`` and change whenever
A0 is rebuilt, so the ECO script (``eco/b1_eco.tcl``) finds them by query.
It takes every load of the two event registers' ``QN`` nets, and of any
inverter on them, and sorts each by the registers that its fan-out reaches.
A load that reaches only CSR registers serves the event counters and
stays. A load that reaches scan inputs alone is a link of the scan chain
(here a hold buffer before ``u_header_decoder.stale_q/SI``) and stays too.
Every other load serves the expiry and moves to the same value of the new
register: a load on ``QN`` to its ``QN``, a load on an inverter's output to
the output of the new register's inverter nearest to it. A load that
reaches both the counters and other registers stops the script, because it
cannot be moved alone. The first version of the script sorted by the
scheduler's registers alone, and stopped, because the expiry's results
reach the slot choice in the merger, the slices and the holding queue. The
second moved the scan hold buffer too, and the scan exclusion followed.

The two flops lie within 12 um of the three gates, and the four nets are
routed again incrementally. The router touched no other net.

========================  ======================================================
Result                    Value
========================  ======================================================
Change                    6 gate inputs moved, 0 spare cells, 0 new nets
Nets                      4 rewired, 4 with wires unlike B0, no neighbour moved
Cells                     0 added, removed, moved or resized
DRC after routing         0 from the router, 0 from the check of the whole block
Antennas, wiring          0, 0
========================  ======================================================

Timing
------

The ECO script times the B0 and B1 databases with extracted wires at every
corner, in the functional session with the shift paths added, and stops on
a miss. The block's worst slacks do not change (setup 10.9 ps at SS, hold
8.1 ps at FF in this extraction), because the moved inputs keep over
150 ps of setup slack.

======================  ==================  ==================
Moved input             B0, setup and hold  B1, setup and hold
======================  ==================  ==================
``_32928_/A``           210.3 ps, 55.7 ps   163.1 ps, 55.4 ps
``_32928_/B``           218.0 ps, 55.1 ps   151.2 ps, 82.3 ps
``_44589_/D``           391.7 ps, 78.2 ps   313.3 ps, 72.5 ps
``_44589_/C``           396.4 ps, 77.0 ps   317.9 ps, 95.4 ps
``_44738_/D``           280.5 ps, 67.9 ps   238.5 ps, 69.2 ps
``_44738_/C``           287.5 ps, 66.4 ps   228.3 ps, 98.4 ps
======================  ==================  ==================

Setup is at SS and hold at FF, from ``build/b1/reports/eco_summary.txt``.
The decoded free and NAK settle later than the events, because their
registers drive 7 and 18 loads, which costs the expiry up to 67 ps of
setup slack.

The B1 testbench
----------------

The B1 testbench patch (``eco/b1_tb.patch``) adds two groups of checks to
``test=timer``, with ``REPLAY_TIMEOUT`` at 100. The reference model
already follows the interface's rule and needed no change.

- Stale headers in every slot: while six sent flits wait, the host sends
  an acknowledge of ``ack``, then an acknowledge below ``ack``, then a NAK
  below ``ack`` in every slot. The timeout replay of the six flits must
  start within a cycle of the expiry measured without headers, and
  ``TIMEOUTS`` and ``STATUS`` bit 0 must be set.
- Headers in the slot of the expiry: a NAK of ``ack`` and an acknowledge
  that frees three of six flits arrive so that the update stage sees them
  in the slot of the expiry and in the slot before it. The NAK must give
  one pass with ``TIMEOUTS`` unchanged, and the acknowledge no replay,
  with the timer restarting from it.

On the B0 RTL and on the B0 routed netlist (gate-level simulation of the
sign-off with the B1 testbench) the first group fails with ``replay timer
did not expire``. All twelve runs pass on B1. The three faults that
``signoff/llrb_b1.toml`` plants (the expiry held off by a stale header,
and an expiry beside a NAK or beside a freeing acknowledge) each fail
``test=timer``.

The respin
----------

Run::

   make b1

after ``make b0``. ``make b1-gds`` streams ``build/b1/final.gds``, and
``make b1-xor`` compares it flat with the B0 GDS and fails where a layer
below M1 differs (``eco/layer_xor.py``, with the self-test of
``make b0-xor-selftest``). ``make b1-equivalence`` proves
``build/b1/final.v`` equal to the B1 RTL with ``scan_en`` and
``scan_mode`` held at 0. ``make b1-handoff`` writes the B1 views.
``make signoff-b1`` runs the B1 sign-off with ``signoff/llrb_b1.toml``,
which includes the A0 limits, reads the B1 RTL and testbench from
``build/b1/``, freezes ports, clock tree, placement, base layers, pins and
outline against the B0 DEF, sets goals of no cell added, removed, resized
or moved, and plants three faults of the change that the B1 testbench must
catch.

The B1 equivalence check, run on the B0 netlist instead, ends without a
proof (exit 2, 6,502 points that differ with registers paired by name or
behaviour), so the target fails on the unchanged layout.
