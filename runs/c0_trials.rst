C0 trial layouts
================

Each trial is a whole C0 layout (``make c0-final``, four threads, eight for
routing) judged by the flow's closing figures and by a sign-off power check
of its routed database (``signoff run signoff/llrb_c0.toml --only power``,
with ``--only power,timing`` where timing is listed). The first trials ran
on the C0 build of commit ``6af18fd`` with RTL patches and settings that were
not committed in that form; the last one is the committed C0 of commit
``98ee9bf``. Standard-cell power is ``power_mw - macro_power_mw``.

=====  ========================================  ==============  ======  =======  ========  ==============  ===============  ===============
Trial  RTL                                       Flow            Tree    Buffers  Cell um2  Flow setup SS,  Sign-off cells   Sign-off setup
                                                                                            hold FF (ps)    mW               SS, hold FF (ps)
=====  ========================================  ==============  ======  =======  ========  ==============  ===============  ===============
0      B1                                        A0 settings     2,569   7,081    7,810.5   +25.2, +8.0     41.86            +38.2, -1.7
1      three write words a slice                 A0 settings     2,212   6,068    7,428.1   +38.3, +7.9     38.36
2      as 1, and 32 payload gates                A0 settings     1,384   5,672    7,342.2   +49.7, +8.0     37.12
3      as 2                                      C0 timing       1,384   5,652    7,341.2   +55.1, +2.6     37.12            +55.1, +2.6
4      a word for each position, 32 gates        C0 timing       1,358   6,139    7,329.4   +72.9, +2.6     37.92
4b     as 4                                      skew bound 50   1,731   6,055    7,300.2
4r     as 4                                      power recovery  1,358   6,202    7,320.9   +48.4, +1.8     37.83
=====  ========================================  ==============  ======  =======  ========  ==============  ===============  ===============

Trials 0 to 2 read setup and hold with the router's extraction, trials 3
to 4r with the C0 reading (closing lines, one OpenROAD session a corner).
In trial 0 the flow read hold at the fast corner 9.7 ps better than
sign-off, which failed it at -1.7 ps. In trial 3 the closing reading equals
the sign-off's to 0.1 ps, and every timing check of the sign-off passed.

Trial 1 removed the entry stage: the entries and the write register (5.75
mW in trial 0) became three words a slice and three entries (3.24 mW), and
the tree lost 357 buffers and 1.4 mW, while the word select added 1.27 mW
of logic. Trial 2 differs from trial 1 only by the 32 payload gates, yet
its tree has 828 buffers less: the tree builder's refinement below the
gates (run ``c0_power_baseline``) cost little on that placement. Trial 4
is the design adopted after the design review (finding C0-R1): it draws
0.8 mW more than trial 3 in the workload window, which has no almost-full
cycle, because it clocks 192 take-select flops and has six word D pins on
each bus bit, but it keeps its saving under the flag rate of full load,
where trial 3 loses it.

Trial 4b leaves out the tree refinement with a skew bound of 50 ps and got
a larger tree on this placement (1,731 buffers against 1,358). Trial 4r
gives the setup slack that the margin leaves to power behind the clock
tree (``repair_timing -recover_power`` with a 30 ps margin) and saved 0.09
mW for 24 ps of setup slack. Neither is used.

Placement fences for the payload gates
--------------------------------------

Fencing each payload gate and its registers in a box beside its
``arb_data`` pins bounded every gate's register spread (13 um half
perimeter, against up to 180 um) and raised the worst payload gate-enable
slack at global route in three placement draws from +15.3, +3.2 and +73.2
ps to +67.1, +96.4 and +106.7 ps (32 gates). It cost 400 to 490 hold cells
on the payload inputs, up to 3.1% of cell area, and port-register skew of
up to 42.6 ps against the 47 ps limit, and one of the three draws got the
larger tree (2,316 buffers). With the power goal the nearer one, the
fence is not used, and its flow change was not committed.

Write bus on NOP traffic
------------------------

After the release run of release 1.2 had started on commit ``a44392b``, a
candidate fix of the write-bus toggle on NOP traffic (specification, Known
weaknesses) was simulated on a copy of the C0 RTL and not laid out. It
changes one condition in the ingress: ``last_q`` and ``header_q`` load
only when ``~stall & arb_valid``, in place of ``~stall``, so that the
selects of the pushed word hold while ``arb_last`` moves with
``arb_valid`` low. The lockstep set against B1 (``make c0-lockstep-long``
with the runs ``idle:31-34:100000 reset:1041-1044:1000000
random:1001-1004:1000000`` at depths 1 to 3) gave 0 port mismatches and 0
invariant errors in all 36 runs, and the write bus moved 0 to 2 times in
each idle run's NOP-only window, against 494 and 602 times in the two
failing runs of the C0 RTL. Four of the 36 runs still fail the check,
against two of the same runs on the C0 RTL. Read from the RTL, and not
traced in a waveform, the remaining moves are the one change of the
selects when the first NOP beat 0 after a data flit is taken, which the C0
RTL makes earlier, when ``arb_last`` falls with ``arb_valid`` low. A bus that stays still across that beat needs a select
register that only data beats load. The fix is left for a later stepping;
release 1.2 keeps the C0 RTL of commit ``98ee9bf``.
