Rev B, top round 1
==================

Round 1 of the top ran on a copy of rev A's routed top
(``build/flow/ulc_top/6_final.odb`` of the ``make signoff`` run in
runs/10-release-run.rst), timed with the views of the rev B partition from
run 13, by ``make revb-top NUM_THREADS=4`` on the working tree on top of
929bf2b. The level took about a minute to GDS, which merges the rev B
partition's GDS, and views. ``signoff run signoff/ulc_top_revb.toml`` then
gave SIGNOFF OPEN, 29 checks passed, open: ``levels`` and ``record``.

As in the partition, rev A's top already met 0.96969 ns, and the round lifts
the slowest tail and the hold ends under rev A's margin. Rev A's top was timed
at 0.96969 ns in func and shift, slow corner for setup and fast for hold, one
mode and corner a session, with the flow's extraction and the sign-off
command's and rev A's partition views, and again with the rev B partition's
views and the flow's extraction before the round, which gave the same worst
setup and hold ends.

===================================================================  ============  ==============
worst setup ends, func, slow corner                                  flow's SPEF   sign-off SPEF
===================================================================  ============  ==============
``u_group0.u_solve.u_recip.e16_4[3]`` to ``se_low_5[14]``            +18.6 ps      +25.9 ps
``u_group1.u_corr.acc_bre[9]`` to ``acc_c[38]``                      +21.3 ps      +28.6 ps
``u_group0.u_solve.u_recip`` to ``se_low_5[15]``                     +22.7 ps      +29.4 ps
``u_group0.u_solve.u_recip`` to ``se_low_5[10]``                     +25.3 ps      +32.3 ps
``u_group0.u_solve.u_recip`` to ``se_low_5[11]``                     +27.3 ps      +33.9 ps
===================================================================  ============  ==============

The flow's extraction reads these five 6.6 to 7.3 ps below the sign-off
command's, and hold ends within 1.0 ps. Ten ends lie under +40 ps, seven of
them in the two solvers' reciprocals, 22 under +45 ps and 37 under +50 ps,
so the top takes the partition's setup margin of 40 ps. Flat timing of rev A
at 0.96969 ns gave +18.6 ps of setup on the first of these paths, the tightest
figure of rev A at the rev B clock.

The worst hold end was the scan hop from ``u_group0.phase[8]`` into
``u_group0.u_corr.acc_c[43]/SI`` (+8.6 ps, +9.5 ps by sign-off), and the only
other end under the 11 ps margin was ``u_group0.u_corr.acc_bim[44]/SI``
(+10.7 ps). The partitions' input pins have +14.3 ps at least
(``u_pol2/fe_data[5]``) against the hold checks of the rev B partition's
views. In flat timing of rev A the top's own hold ends under 15 ps read exactly
as the top alone, so the margin is the partition's 11 ps.

Edits
-----

``repair_timing -setup -setup_margin 40``, restricted as in the partition,
changed 19 cells: 16 threshold swaps (10 LVT to SLVT, 6 RVT to LVT) and 3
larger sizes (``AO332x1`` to ``x2``, ``XOR2x1`` to ``x2`` and the scan flop
``u_group1.u_solve.u_recip.e16_4[10]`` from ``SDFHx1`` to ``SDFHx2``). A
``BUFx2_ASAP7_75t_R`` went in front of each of the two ``SI`` pins.
Legalization moved one cell, the larger ``AO332x2``, one row (0.27 um) up.

Two earlier versions of the round added more. The first gave 22 partition
pins two buffers each (46 added), because the data pins of the registers
already include the pins of the partitions, whose views have timing checks,
and the round added the macro pins again. With each pin taken once it still
buffered those 22 pins (``fe_data``, ``fe_first``, ``fe_sb`` and ``fe_sym``
bits of ``u_pol0`` and ``u_pol2``, +9.3 to +10.9 ps), which were under the
margin only in the round's session with both corners loaded. There the input
budgets of the top's ports count from the register that suits both corners at
once (``u_group0.u_solve.k_b``), whose clock arrives 5 ps before that of the
register chosen with the fast corner alone (``u_group1.phase[3]``). The round
now takes its hold ends from make's timing of the start, one mode and corner a
session, as sign-off times it, and those pins have +14.3 ps there. Neither
earlier version was signed off whole.

The frozen check against rev A's ``final.def``:

=================  =====
figure             count
=================  =====
``cells_added``    2
``cells_resized``  19
``cells_moved``    1
``cells_removed``  0
``nets_rerouted``  48
=================  =====

The round touched 22 cells, 0.06% of rev A's 39,832 routed standard cells of
the top's own, against 4% (1,593 cells) for all rounds. Detailed routing ended
with no marker after two passes (14 and 0 violations), no antenna violation
and no net without wires.

Equivalence
-----------

``make equiv-revb-top`` proved rev B's ``final.v`` equal to rev A's, register
by register from the first frame, with every port compared, ``scan_en`` free,
and the six SRAMs and four partitions compared at their pins: EQUIVALENT,
exit 0. In the sign-off run ``equiv`` (against rev A's synthesized netlist)
and ``rtl`` passed, the latter with 570 of 17,321 compare points resting on
20,000 random cycles.

Results
-------

The rev A column is the slack check of the scratch configuration in
runs/11-revb-margin.rst, the flow's report of rev A's ``6_final`` and
``scripts/flat_timing.py`` on rev A's two levels with ``ULC_CLK_PERIOD=969.69``.
The rev B column is the whole sign-off run, the flow's report of rev B's
``6_final`` and the same flat timing on both rev B levels.

=====================================  ===================  ===================
figure at 0.96969 ns                   rev A                rev B, round 1
=====================================  ===================  ===================
func setup, SS / TT / FF               +26.2 / 222.7 /      +48.2 / 222.7 /
                                       267.9 ps             267.9 ps
func hold, SS / TT / FF                +20.8 / 15.1 /       +23.6 / 17.0 /
                                       9.5 ps               10.5 ps
shift setup, SS                        +226.3 ps            +226.3 ps
shift hold, FF                         +9.5 ps              +10.5 ps
flow report, setup slow / hold fast    +18.6 / 8.6 ps       +41.1 / 11.2 ps
flat timing, setup SS / hold FF        +18.6 / 8.6 ps       +39.3 / 11.0 ps
SLVT share, ``scripts/vt_share.py``    8.9% (3,536)         8.9% (3,546)
placed cells                           39,832               39,834
power, workload at TT                  91.5 mW (1.01725)    94.8 mW
router violations, DRC, LVS            0, pass, pass        0, pass, pass
=====================================  ===================  ===================

Rev A's power is that of its own sign-off at 1.01725 ns. Clock latency
(304.7 ps), skew (26.7 ps), port skew (9.3 ps) and clock slew (24.6 ps) are
unchanged, and static IR drop is 0.83% against rev A's 0.80%. Flat setup is
now tightest inside a partition, +39.3 ps from ``u_pol0``'s multiplier slot 0
(``b_re[13]`` to ``rr_high[21]``), and flat hold on a scan hop in the same
multiplier (``b_re[10]`` to ``b_re[7]``, +11.0 ps).

Open
----

``levels`` stays open because the rev B partition's whole run says OPEN (run
12). ``record`` has no rows for ``ulc_top_revb`` in ``runs/signoff.csv`` until
a whole run with ``--record`` writes them (``ulc_top_revb:record:run`` in
``signoff/pending``).

The release run of commit 0ad0cd2 (run 15) repeated this round on a clean
checkout with 8 threads and gave the same database, counts and figures. With
``--record`` its ``record`` check had figures to write, so it was no longer open.
