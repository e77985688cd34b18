D0 sign-off, run d0_signoff_3
=============================

The D0 layout of commit ``e9c325f`` (``make signoff-d0 THREADS=8
SIGNOFF_ARGS=--record``) gave SIGNOFF PASS in run ``d0_signoff_3``::

   signoff run signoff/llrb_d0.toml -j 8 --record

   SIGNOFF PASS llrb_d0: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

This is the first D0 layout of the repaired RTL (``d0/rtl.patch``) and
the first with the 20 ps allowance between the clock pins in its
constraints. The run wrote the D0 rows of ``runs/signoff.csv``, and its
report lines are in ``d0_signoff_3.txt``. The routed picture is
``llrb_d0.png``, the floorplan picture ``llrb_d0_floorplan.png`` and the
spare map ``llrb_d0_spares.txt``.

Before and after
----------------

Run ``d0_signoff_1`` is the D0 layout of commit ``3130059``, on the C1
RTL without the allowance.

=====================================  ===============  ===============
Figure                                 d0_signoff_1     d0_signoff_3
=====================================  ===============  ===============
Setup at SS, sign-off                  +35.818 ps       +40.433 ps
Hold at FF, sign-off                   +1.869 ps        +1.633 ps
Hold between the clocks at FF          (no allowance)   +3.9 ps with 28 ps
Port skew at SS (limit 41.65 ps)       21.2 ps          16.8 ps
Standard-cell power at SS              44.835 mW        43.941 mW
Idle share of full load                11.14%           11.81%
Payload gates                          169              138
Cells at synthesis                     27,324           27,594
Cell area, sign-off                    7,457.6 um2      7,420.5 um2
Die                                    291.222 x        291.654 x
                                       184.410 um       184.410 um
Static drop, VDD                       2.04%            1.77%
Mutants, main draw and control         27/30, 17/20     27/30, 17/20
=====================================  ===============  ===============

The D0 goals: setup +40.433 ps against at least +10 ps, and 43.941 mW of
standard-cell power (``power_mw - macro_power_mw`` = 148.163 - 104.222)
against at most 46.0 mW. Flit cycles 2, replay latency 8 cycles, die
53,784 um2. The synthesized netlist grew by 270 cells with the repair,
and the floorplan widened the die by 0.432 um.

Worst paths
-----------

From the run's path reports (``signoff/scripts/worst_paths.py``):

=====  ========  =====================================  =====================================
Check  Slack     Start                                  End
=====  ========  =====================================  =====================================
setup  +40.4 ps  ``arb_data[15]``                       ``u_ingress.header_q[15]``
setup  +43.3 ps  ``phy_rx_seq[2]``                      ``u_header_decoder.seq_q[2]``
hold   +1.6 ps   ``u_slice0.g_group[3].capture_bits_q   ``u_slice0.g_group[3].out_bits_q[38]``
                 [38]``
hold   +2.1 ps   ``u_slice2.g_word[5].g_group[3]        ``u_slice2.g_word[3].g_group[3]
                 .word_bits_q[42]``                     .word_bits_q[16]``
=====  ========  =====================================  =====================================

The worst setup path takes 131.7 ps in a hold buffer on the
``arb_data[15]`` input. Between the clocks, with 48 ps of setup and 28 ps
of hold uncertainty, every path meets setup and hold (the ``slack`` check
passed), and the worst paths between the clocks in the path reports are
core_clk to axi_clk at +3.9 ps of hold at FF and +107.9 ps of setup at
SS.

What failed
-----------

Run ``d0_signoff_2``, on the first layout of the repaired netlist, failed
only the port skew check::

   fail port_skew/func/SS/core_clk: 0.080224 ns (at most 0.04165),
     u_ingress.g_payload[23].bits_q[13]$_DFF_P_/CLK at 0.3448, mean 0.425;
     29 of 2112 port registers over

Two copies of payload gate 23 had been hung on tree nets two and three
levels below the root, because every leaf net within reach was full or
too late, and six rounds of delay buffers left their registers 87 ps
early (the clock tree stage's report read ``registers -87.0 to 17.1 ps
from the aim``). ``pick_tap`` now skips a net more than four delay buffers
ahead of a copy's aim (commit ``e9c325f``). The next layout read ``-11.8
to 17.1 ps from the aim``, with up to five copies on one net, and passed.
Every other check of ``d0_signoff_2`` passed, its five faults among them,
and it wrote ``runs/signoff.csv`` rows that this run renewed.

Other checks of the same build
------------------------------

- ``make d0-scripts``: 7 passed, 0 failed. Utilization 57.35% placed
  (start 54%), die aspect 1.582; SLVT 6.98% of 40,393 cells; spares 2.57%
  in 126 clusters, farthest flop 32.6 um; 11 of 11 control outputs known
  after reset; 32 of 32 chains shift 8,552 bits; no clock-path slew limit
  in the constraints; idle 11.81% (5.188 of 43.927 mW).
- ``make d0-idle-moving``: with 25% gaps in the NOP traffic, 5.091 mW
  (11.59%) with ``arb_last`` held and 5.092 mW (11.59%) with it moving.
- Faults: ``c1_timer_wraps``, ``c1_timer_counts_below_limit``,
  ``d0_pass_end_at_sent`` and ``d0_nothing_to_replay_at_sent`` caught by
  the bench at 833 ps, ``d0_gate_copy_enable`` caught by the equivalence.
- ``make d0-depth-bench``: 9 of 9 runs at depths 1 to 3 (``workload``,
  ``flow_control`` with the waiting-beat reads, ``idle``; clean-checkout
  run below);
  ``make d0-depth-faults``: both count faults caught at depth 1.
- ``make d0-bench-c1``: the ``goback``, ``timer``, ``flow_control`` and
  random runs fail on the C1 RTL, the first at ``new flit 176 inside a
  go-back-N pass at 173, which ends at 175``. The receiver run reads
  ``flit 456 corrupted, 941 flits delivered, 37 NAKs`` on C1, and
  ``1399 flits delivered, 1 NAKs`` on D0 (sign-off bench).
- ``make d0-equivalence-c1``: the C1 routed netlist against the D0 RTL
  ends NOT-EQUIVALENT (exit 1, 66 s).
- ``make check-a0-release``, ``check-c0-release``, ``check-c1-release``:
  the rebuilt A0, C0 and C1 equal releases 1.0, 1.2 and 1.3.

- ``make power-groups`` on this layout and the run's parasitics: 43.927
  mW of standard cells in 12 groups, the units adding up to the design
  total; the table by group is in ``doc/stepping_d0.rst``.

Clean checkout
--------------

A clean clone of commit ``25ba261`` (code as ``e9c325f``) with an empty
``build/`` link and an empty ``HOME`` ran the D0 part of ``make signoff``
under the release bars (``make signoff-d0 THREADS=12
SIGNOFF_ARGS=--release``, then ``d0-scripts``, ``d0-idle-moving``,
``d0-depth-bench``, ``d0-depth-faults``, ``d0-bench-c1``,
``d0-equivalence-c1`` and ``check-c1-release``) in 49 minutes::

   SIGNOFF PASS llrb_d0: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels
   signoff-scripts: 7 passed, 0 failed
   depth-bench: 9 passed, 0 failed
   d0-depth-faults: 2 of 2 caught

Its D0 netlists at synthesis and routed, and its placed and routed DEF
files, are byte-equal to those of this run, and the ``record`` check
found every figure within 2% of ``runs/signoff.csv``. The idle runs and
the D0 testbench on the C1 RTL gave the figures above. The last two
targets failed there, because neither built the C0 layout and the C1 ECO
that they read when run outside ``make signoff``. With the C0 layout made
their prerequisite (commits ``cff570a`` and ``86452de``), both passed in
the same clone: the rebuilt C1 equals release 1.3, and the C1 routed
netlist is NOT-EQUIVALENT to the D0 RTL.

Not run on this layout: the long lockstep set, which compares D0 with C1
and no longer applies.

Seed draws
----------

The draws of seeds 11 and 23 ran on the same build (``signoff run
signoff/llrb_d0.toml --only drc,mutants --seed N -j 3``, each with its own
``--out``). Both passed ``drc`` with no marker class beyond a stock
block's, and ``mutants`` with the bars of the limits:

=======  ===================  ==============  ==============================
Draw     DRC markers (stock)  Main draw       Control
=======  ===================  ==============  ==============================
default  69,085               27 of 30        17 of 20
11       68,901               28 of 30        17 of 20
23       68,284               27 of 30        18 of 20
=======  ===================  ==============  ==============================

Every survivor changes no port at the built depth. Most are of the
classes listed for C1 in release 1.3: the CSR read address, the replay
timer's count condition, clock gates opened more often (the timer, the
payload gates on a NOP beat 1, the header gate of a NOP), the payload
select loaded in every cycle, the stall flag and the top gate of a
waiting beat, a slice's macro address bit and the stored sequence number
of a beat 1 (``data0`` inverted as the load condition of the open
flit's number). Seed 23 adds one: the slice's write flag set in every
cycle that is not a replay (``beat_valid`` stuck at 1 in ``write``). The
macros stay disabled in idle cycles, since their enable comes from
``access``, but the slice's delay, capture and output registers load.
Planted by hand in a copy of the D0 RTL, it passed ``test=workload``,
``idle``, ``goback`` and random seed 1, whose check that every idle PHY
cycle is zero held, so the output merge masks it and it costs power only.
