B1 power baseline and the C0 levers
===================================

Run ``b1_power`` is a sign-off power check of the B1 database
(``signoff run signoff/llrb_b1.toml --only power -j 4 --out
build/signoff/b1_power``, commit ``848cf01``, the layout of release 1.1).
Its figures equal those of the whole B1 sign-off ``b1_signoff_2``, and its
instance table is the same line for line.

==================  ==========
Figure              mW
==================  ==========
``power_mw``        140.015
``macro_power_mw``  98.017 (50.017 from Liberty and 16 x 3.0)
Standard cells      41.998
==================  ==========

C0's 38.0 mW therefore needs 4.0 mW less.

Power groups against the sign-off
---------------------------------

``make power-groups`` was run on the same database and the sign-off's
parasitics (commit ``7c11729``)::

   make power-groups POWER_RESULTS=build/b1 POWER_PARASITICS=build/signoff/b1_power/parasitics \
     POWER_GROUPS_BUILD=build/power_b1 POWER_CONFIG=signoff/llrb_b1.toml THREADS=4

It reads 41.986 mW of standard cells, 0.012 mW under the sign-off. The
script of release 1.1 read 41.989 mW on the same database. The gap of
about 0.9 mW seen before lay in the macro figure, which left out the 3 mW
adder and read a macro output that the kit's model leaves unknown while
the macro is idle. The causes, found by comparing the two instance by
instance:

============================================================  =========  =========  ==========================================
Cause                                                         Cells mW   Macros mW  Action
============================================================  =========  =========  ==========================================
Clocks in the session: ungated clock pins took the SDC's      +0.003     +0.048     clocks taken out of the session once a
frequency, not the trace's, whose 1 ps step gives 0.944 ns                          tree stands
Unknown states of the four-state trace on 821 cells           -0.009     --         left, see below
Other random data in the two simulations                      -0.003     --         left, noise
Idle macro output: held in the project's model, random in     --         -0.822     left, no effect on cell power
the sign-off's two-state run
Macro adder of 3 mW each                                      --         -48.0      now added from the limits
============================================================  =========  =========  ==========================================

Port drivers and loads, the parasitics and the libraries made no
difference above 0.0001 mW once the activity was the same. The four-state
trace leaves 0.009 mW, which a two-state run from a random start would
remove.

Levers by group and unit
------------------------

From ``build/power_b1/workload_groups.txt``, workload window at SS:

==============================  ======  =======
Group                           Cells   mW
==============================  ======  =======
Registers behind open gates     12,463  16.692
Data buffers                    14,566  12.516
Tree below the gates            2,374   6.756
Other logic                     10,028  2.648
Ungated tree branch             244     1.051
Tree above the gates            58      0.795
Ungated registers               646     0.784
Hold buffers                    2,472   0.484
Clock gates                     225     0.236
==============================  ======  =======

The data buffers draw 10.920 mW in switching and 1.545 mW inside the
cells. By unit, the holding queue draws 6.639 mW, the slices 5.396 to
6.558 mW each, the merger 4.811 mW and the ingress 4.286 mW.

==================================================  ======  =======
Register bank                                       Flops   mW
==================================================  ======  =======
``u_hold_queue.g_entry[*].g_group[*].bits_q``       6,108   3.309
``u_slice*.g_group[*].write_bits_q``                1,024   2.426
``u_slice*.g_group[*].capture_bits_q``              1,024   2.307
``u_slice*.g_group[*].out_bits_q``                  1,024   2.248
``u_ingress.g_payload[*].bits_q``                   1,024   2.224
``u_merger.g_payload[*].bits_q``                    1,008   2.069
``u_slice*.g_group[*].delay_bits_q``                1,024   1.932
spare flops                                         270     0.301
==================================================  ======  =======

The holding-queue entries with their 96 gates and the 1,169 tree buffers
below them draw 4.428 mW, and the buffers from the ingress into them 1,271
cells at 1.440 mW. Every streaming beat is clocked into the ingress
register, an entry and the slice write register. Removing the entry stage
is the largest lever (C0 write words).

The tree below the gates has 2,369 core_clk buffers under 224 gates. Its
growth from 1,688 buffers in an earlier layout was traced on the A0
placement: it comes from a refinement pass that the tree builder makes
below the gates whenever the skew bound is 35 ps or less (A0 uses 30), at
a cost that depends on the placement (189 buffers on the earlier layout,
745 on A0). Leaving out the spare flops removes only about 90 buffers,
and the cluster size and diameter do not bind. Every bound from 15 to 35
ps gives the identical 2,648-buffer tree on A0, and every bound from 40
to 100 ps a 1,903-buffer one.

The bus repeaters of the largest groups are those from the slice write
registers to the macros (2,093 cells, 3.853 mW), from the ingress into the
entries (1,271, 1.440 mW), from the write registers to the delay registers
(809, 1.048 mW) and from the capture to the out registers (1,089, 1.044
mW). Input hold is no lever: the input registers lead the mean clock
arrival by 12 ps and the hold buffers from inputs draw 0.223 mW.

The idle run draws 3.748 mW, 8.93% of full load.
