Runs
====

Each row is one run of the flow on the full design. Setup and hold are the
worst slack at the slow and fast corners, area is standard-cell area
without fill, and DRC counts the sign-off deck's markers beyond those of a
stock block. A dash means the stage was not reached or not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``place_1``, first placement
     - working tree before ``a9223eb``
     - placement
     - -101.2
     - -1004.8
     - -
     - 0
     - -
     - 4,776 (synthesis)
   * - ``place_2``, placement with repair
     - ``72661b7``
     - placement
     - +97.0
     - 0
     - -
     - 0
     - -
     - -
   * - ``a0_signoff_1``, first whole sign-off
     - ``9f4266b``
     - routed, GDS, sign-off
     - +56.9
     - 0
     - +5.4
     - 0
     - 1,165
     - 7,925
   * - ``a0_route_3``, via stacks capped at eight rows
     - ``83ec5d6``
     - routed, GDS, ``--only drc``
     - -
     - 0
     - -
     - 0
     - 380
     - -
   * - ``a0_route_2``, reset synchronizer without test bypass
     - ``72661b7``
     - routed, GDS
     - +27.6
     - 0
     - +6.1
     - 0
     - -
     - 7,952

   * - ``a0_signoff_2``, second whole sign-off, macros as black boxes
     - ``bb8c9c9``
     - routed, GDS, sign-off
     - +29.0
     - 0
     - +5.6
     - 0
     - 0
     - 7,988

   * - ``a0_signoff_3``, A0 sign-off, SIGNOFF PASS
     - ``7e519db``
     - routed, GDS, sign-off
     - +29.0
     - 0
     - +5.6
     - 0
     - 0
     - 7,988

   * - ``b0_signoff_1``, B0 sign-off, record missing
     - ``d7371c3``
     - B0 ECO, GDS, sign-off
     - +31.2
     - 0
     - +5.6
     - 0
     - 0
     - 7,988
   * - ``b0_signoff_2``, B0 sign-off with ``--record``, SIGNOFF PASS
     - ``d7371c3``
     - B0 ECO, GDS, sign-off
     - +31.2
     - 0
     - +5.6
     - 0
     - 0
     - 7,988

   * - ``closure_1``, 12 um middle channel, hold cells, new clock gates
     - ``4c579c3``
     - routed, GDS (flow reports)
     - +45.8
     - 0
     - +4.7
     - 0
     - -
     - 7,597

   * - ``a0_signoff_4``, closure layout, SIGNOFF FAIL (rtl reader, record)
     - ``4c579c3``
     - routed, GDS, sign-off
     - +40.7
     - 0
     - +1.7
     - 0
     - 0
     - 7,604
   * - ``a0_signoff_5``, readable scheduler compare, SIGNOFF FAIL (pending
       row); spare-cell script failed (one flop a cluster)
     - ``ecdcfe8``
     - routed, GDS, sign-off
     - +40.7
     - 0
     - +1.7
     - 0
     - 0
     - 7,604
   * - ``a0_signoff_6``, two spare flops a cluster, SIGNOFF PASS
     - ``13aac14``
     - routed, GDS, sign-off
     - +3.7
     - 0
     - +0.1
     - 0
     - 0
     - 7,856
   * - ``a0_signoff_7``, 8 ps hold margin in the routed ECO, SIGNOFF PASS
     - ``2d29f3d``
     - routed, GDS, sign-off
     - +3.1
     - 0
     - +3.0
     - 0
     - 0
     - 7,866
   * - ``b0_signoff_3``, B0 on the layout of ``2d29f3d``, stopped
       (equiv, rtl, gatesim failed on ``rdata_q[5]``)
     - ``2d29f3d``
     - B0 ECO, GDS, sign-off
     - -
     - 0
     - -
     - 0
     - 0
     - -
   * - ``b0_signoff_4``, B0 with the read polarity query
     - ``9b40506``
     - B0 ECO, GDS, sign-off
     - +5.6
     - 0
     - +3.0
     - 0
     - 0
     - 7,866
   * - ``b1_signoff_1``, first B1, two faults not caught
     - working tree before ``60dc70e``
     - B1 ECO, GDS, sign-off
     - +5.6
     - 0
     - +3.0
     - 0
     - 0
     - 7,866
   * - ``b1_signoff_2``, B1 with the expiry-slot checks
     - ``60dc70e``
     - B1 ECO, GDS, sign-off
     - +5.6
     - 0
     - +3.0
     - 0
     - 0
     - 7,866
   * - ``c0_trials``, trials 0 to 4r of the C0 layout
     - ``6af18fd`` to ``98ee9bf`` with trial patches
     - routed, GDS, ``--only power`` (trials 0 and 3 also timing)
     - +25.2 to +72.9 (flow)
     - 0
     - -1.7 to +2.6
     - 0
     - -
     - 7,300 to 7,811
   * - ``c0_signoff_1``, C0, disk full during the fault builds
     - ``98ee9bf``
     - C0 layout, GDS, sign-off
     - +72.9
     - 0
     - +2.6
     - 0
     - 0
     - 7,336
   * - ``c0_signoff_2``, C0
     - ``98ee9bf``
     - C0 layout, GDS, sign-off
     - +72.9
     - 0
     - +2.6
     - 0
     - 0
     - 7,336
   * - ``c1_signoff_1``, C1 ECO, first sign-off
     - ``fcf68ef``, ``6548021``
     - C1 ECO, GDS, sign-off; ``equiv`` undecided on one register
     - +28.8
     - 0
     - +2.6
     - 0
     - 0
     - 7,336
   * - ``c1_signoff_2``, C1
     - ``f78d822``
     - C1 ECO, GDS, sign-off
     - +28.8
     - 0
     - +2.6
     - 0
     - 0
     - 7,336
   * - release 1.3, C1 part (clean checkout)
     - ``895444a``
     - C1 ECO, GDS, sign-off with ``--release``
     - +28.8
     - 0
     - +2.6
     - 0
     - 0
     - 7,336
   * - ``d0_baseline``, the C1 RTL at 833 ps on the C0 layout
     - ``24cd2d0``
     - routed, GDS, ``--only timing`` and ``--only power``
     - -66.0
     - -1,028
     - +2.6
     - 0
     - -
     - 7,475 (flow)
   * - D0 trials t1 to tA, payload gates at the leaves
     - ``28f29b1`` to ``babc667`` with trial settings
     - routed, GDS; ``--only power`` on t3b, t4b and tA
     - +3.2 to +35.8 (flow)
     - 0
     - +1.8 to +2.3 (flow)
     - 0
     - -
     - 7,401 to 7,534 (flow)
   * - ``d0_signoff_1``, D0
     - ``3130059``
     - D0 layout, GDS, sign-off
     - +35.8
     - 0
     - +1.9
     - 0
     - 0
     - 7,458
   * - ``d0_signoff_2``, D0 with the repaired RTL, port skew missed
     - ``320652b``
     - D0 layout, GDS, sign-off
     - +39.5
     - 0
     - +1.7
     - 0
     - 0
     - 7,419
   * - ``d0_signoff_3``, D0 with the repaired RTL
     - ``e9c325f``
     - D0 layout, GDS, sign-off
     - +40.4
     - 0
     - +1.6
     - 0
     - 0
     - 7,420

Records
-------

- ``a0_signoff_4.rst``: the sign-off of the closure layout and its two
  misses, with its report lines in ``a0_signoff_4.txt``
- ``a0_signoff_5.rst``: the run that found one spare flop a cluster
- ``a0_signoff_6.rst``: the two-flop layout and its larger clock tree
- ``a0_signoff_7.rst``: the A0 sign-off that passed, with its five worst
  setup and hold paths, and its report lines in ``a0_signoff_7.txt``
- ``b0_signoff_4.rst``: the B0 sign-off of that layout, with the ECO's
  read-polarity miss of ``b0_signoff_3``, and its report lines in
  ``b0_signoff_4.txt``
- ``b1_signoff_2.rst``: the B1 sign-off of that layout, with the moved
  inputs, the worst paths and the first run's misses (``b1_signoff_1``),
  and its report lines in ``b1_signoff_2.txt``
- ``c0_power_baseline.rst``: the B1 power check, the power-groups script
  against it, and the C0 levers sized on B1
- ``c0_correlation.rst``: the flow's timing against the sign-off's on the
  same databases, its causes and the C0 margins
- ``c0_trials.rst``: the C0 trial layouts, their power and timing, the
  payload-gate fence trials and the simulated candidate fix of the write
  bus on NOP traffic
- ``c0_signoff_2.rst``: the C0 sign-off that passed, with the first run's
  miss, the before-and-after table against B1, the five worst paths, and
  its report lines in ``c0_signoff_2.txt``
- ``llrb_c0.png``, ``llrb_c0_floorplan.png``, ``llrb_c0_spares.txt``: the
  routed and floorplan pictures and the spare map of the C0 layout of
  ``98ee9bf``, which is the layout of release 1.2. The map is the final
  layout stage's (``build/c0/reports/spares.txt``). Its farthest flop,
  33.2 um, is measured from each cell's lower-left corner to the mean of a
  cluster's corners, and the project's spares script measures 32.7 um on
  the same DEF from cell centres, which is the figure that the README and
  ``c0_signoff_2.rst`` give
- ``c1_signoff_2.rst``: the C1 sign-off that passed, with the first run's
  undecided register, the table against C0, the worst path, power by group
  and idle power with ``arb_last`` moving, and the C1 checks of the same
  build, with its report lines in ``c1_signoff_2.txt``
- ``llrb_c1_spares.txt``: the spare map of the C1 layout, which marks the
  seven cells that C1 uses (written by the C1 ECO from its database)
- ``d0_baseline.rst``: the C1 RTL at 833 ps on the C0 layout, its
  failing endpoints by unit and cause, the flag path and the OCV share
- ``d0_signoff_1.rst``: the D0 sign-off that passed, with the table
  against C1 and the baseline, the worst paths, power by group, the idle
  runs and the first run's port skew miss, with its report lines in
  ``d0_signoff_1.txt``; the trials are in ``doc/stepping_d0.rst``
- ``d0_signoff_3.rst``: the D0 sign-off of the repaired RTL that passed,
  with the table against ``d0_signoff_1``, the worst paths, the port skew
  miss of ``d0_signoff_2`` and its cause, and the D0 checks of the same
  build, with its report lines in ``d0_signoff_3.txt``
- ``clock_pins.rst``: the A0 to C1 layouts timed with the 20 ps allowed
  between the clock pins, and the skew that each meets
- ``llrb_d0.png``, ``llrb_d0_floorplan.png``, ``llrb_d0_spares.txt``: the
  routed and floorplan pictures and the spare map of the D0 layout of
  ``e9c325f`` (the map is the final layout stage's)
- ``release_1_3.rst``: the clean-checkout release run of commit
  ``895444a`` for A0, B0, B1, C0 and C1, with the C1 timer, write-bus and
  long lockstep runs of the same make run, the C1 seed draws with what each
  survivor is, and the comparison of the release build with the working
  build, with the report lines in ``release_1_3_a0.txt``,
  ``release_1_3_b0.txt``, ``release_1_3_b1.txt``, ``release_1_3_c0.txt`` and
  ``release_1_3_c1.txt``
- ``release_1_2.rst``: the clean-checkout release run of commit
  ``a44392b`` for A0, B0, B1 and C0, and the C0 seed draws with what each
  survivor is, with the report lines in ``release_1_2_a0.txt``,
  ``release_1_2_b0.txt``, ``release_1_2_b1.txt`` and ``release_1_2_c0.txt``
- ``release_1_1.rst``: the clean-checkout release run of commit
  ``0a6506e`` for A0, B0 and B1, the seed draws of all three and what each
  survivor of release 1.0's draws got, with the report lines in
  ``release_1_1_a0.txt``, ``release_1_1_b0.txt`` and ``release_1_1_b1.txt``
- ``release_1.rst``: the clean-checkout release run of commit ``aee0a1a``
  and the seed draws, with the report lines in ``release_1_a0.txt`` and
  ``release_1_b0.txt``
- ``llrb_a0.png``, ``llrb_a0_floorplan.png``: the routed and the floorplan
  pictures of the layout of ``2d29f3d``

- ``holding_depth.rst``: full throughput at holding-queue depths 1 to 3
- ``idle_power_groups.rst``: idle and workload power of the first layout
  by cell group, unit and register bank
- ``closure_1.rst``: the outline, hold repair and idle-power changes, with
  the floorplan pictures before and after (``closure_1_before.png``,
  ``closure_1_after.png``)

- ``synth_depth.rst``: first synthesis at each holding-queue depth
- ``place_1.rst``: the output-mask fan-out at the first placement
- ``a0_signoff_1.rst``: the first whole sign-off of the routed A0 layout,
  with its report lines in ``a0_signoff_1.txt``
- ``a0_signoff_2.rst``: the second whole sign-off, with the DRC fix for the
  SRAM abstract, coverage, mutants and the project's scripts on the routed
  layout, with its report lines in ``a0_signoff_2.txt``
- ``a0_signoff_3.rst``: the A0 sign-off that passed, with its report
  lines in ``a0_signoff_3.txt``
- ``b0_signoff_2.rst``: the B0 sign-off that passed, with the first
  run's miss, and its report lines in ``b0_signoff_2.txt``
- ``signoff.csv``: the main figures of ``a0_signoff_7`` (rows ``llrb``),
  ``b0_signoff_4`` (rows ``llrb_b0``), ``b1_signoff_2`` (rows
  ``llrb_b1``) and ``c0_signoff_1`` (rows ``llrb_c0``), written by the
  sign-off's ``--record``
- ``llrb_a0_spares.txt``: the A0 spare-cell map, every cluster with its
  cells, masters and places, a copy of ``reports/spares.txt`` that the
  finishing stage (``flow/finish.tcl``) writes, from the layout of commit
  ``2d29f3d``
