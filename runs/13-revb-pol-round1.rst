Rev B, partition round 1
========================

Round 1 of rev B's timing ECO ran on a copy of rev A's routed partition
(``build/flow/ulc_pol/6_final.odb`` of the ``make signoff`` run in
runs/10-release-run.rst), by ``make revb-pol NUM_THREADS=4`` on the working
tree on top of 929bf2b. It took about 10 s to the routed database and 26 s to
GDS and views. ``signoff run signoff/ulc_pol_revb.toml`` then gave SIGNOFF OPEN,
28 checks passed, open: ``mutants`` and ``record``.

Rev A's layout already met 0.96969 ns, so the round had no failing path to
mend. It lifts the tail of the slowest paths, and the few hold ends that rev
A's repair left under its own 10 ps margin. Rev A's database was timed at
0.96969 ns in func and shift, at the slow corner for setup and the fast one
for hold, one mode and corner a session, with both the flow's extraction
(``6_final.spef``) and the sign-off command's (``parasitics/SS.spef`` and
``FF.spef``). Shift mode adds nothing: its setup slack is +758 ps on the flow's
extraction, and its hold ends are those of func.

=================================================================  ============  ==============
worst setup ends, func, slow corner                                flow's SPEF   sign-off SPEF
=================================================================  ============  ==============
``u_track.u_recip.e16_4[11]`` to ``se_high_5[23]``, ``[24]``       +20.0 ps      +24.8 ps
``u_track.g_slot[0].u_cmul.b_im[4]`` to ``ii_low[23]``             +23.8 ps      +30.1 ps
``u_track.g_slot[1].u_cmul.a_im[0]`` to ``ir_low[23]``             +24.8 ps      +32.6 ps
``u_track.u_recip`` to ``se_high_5[17]``                           +24.9 ps      +30.0 ps
``u_track.g_slot[0].u_cmul.b_re[3]`` to ``rr_low[23]``             +27.3 ps      +35.3 ps
=================================================================  ============  ==============

The flow's extraction reads the twelve worst setup ends 4.9 to 8.0 ps below
the sign-off command's, and hold ends within 0.8 ps of it. The round times
with the flow's extraction, which is the more pessimistic one for setup, is
what flat timing reads, and comes with the start database. Under +40 ps of
setup there are 19 ends, 16 of them in the reciprocal and the multipliers and
the others in ``u_track.q_scaled`` and the state lanes of ``u_state``. Under
+45 ps there are 43 and under +50 ps 77, so a setup margin of 40 ps takes the
tail up to the bulk of the paths.

Six hold ends were under 11 ps: ``u_ring.address[5]/D`` from the port
``ring_in[5]`` (+9.4 ps) and five scan hops into ``SI`` pins
(``u_in.g_buffer[0].g_quarter[1].quarter_data[40]`` +9.8 ps,
``u_track.v_selected[3].product[42]`` +10.2 ps, ``u_track.u_recip.e16_4[2]``
+10.6 ps, ``u_track.g_slot[0].u_cmul.p[44]`` and ``u_track.y_im[3]``
+10.8 ps). The hold margin of 11 ps is rev A's 10 ps and 1 ps for the wires of
the new buffers, which are not extracted when the ends are chosen. The hold
margin that a block leaves for flat timing was measured rather than assumed:
in flat timing of rev A's top at 0.96969 ns, no hold end of the partitions
under 15 ps alone read more than 0.01 ps worse than alone, so the round keeps
no margin for the hierarchy.

Edits
-----

``repair_timing -setup -setup_margin 40``, with ``scan_en`` low, no pin
swaps, cloning, remapping, cell moves or register copies and the clock tree
under ``dont_touch``, changed 33 cells and added none: 24 threshold swaps in the
same footprint (12 LVT and 1 RVT to SLVT, 11 RVT to LVT) and 9 size changes
(4 larger, among them the scan flops ``b_re[2]`` and ``b_re[3]`` of
multiplier slot 0, and 5 smaller). A ``BUFx2_ASAP7_75t_R`` went in front of
each of the six hold pins, which the round takes from make's timing of the
start, one mode and corner a session (``reports/start``), as sign-off times
it. With both corners in one session the partition read the same six ends,
but the top did not (run 14). ``repair_timing -hold -hold_margin 11`` had been
tried first: it added 266 buffers and stopped with RSZ-0060 and RSZ-0064,
with ``u_ring.address[5]`` still at +9.4 ps.

The frozen check against rev A's ``final.def``:

=================  =====
figure             count
=================  =====
``cells_added``    6
``cells_resized``  33
``cells_moved``    0
``cells_removed``  0
``nets_rerouted``  86
=================  =====

The round touched 39 cells, 0.15% of rev A's 25,223 routed standard cells,
against 4% (1,008 cells) for all rounds. Detailed routing ended with no
marker after four passes (16, 2, 1 and 0 violations), no antenna violation
and no net without wires. The round removed the wires of 40 nets, those on
added cells and on cells of another size, and the sign-off command counts 86
rerouted, so the router also changed 46 wires that the round had left in
place.

Equivalence
-----------

``make equiv-revb-pol`` proved rev B's ``final.v`` equal to rev A's, register
by register from the first frame (mode strict), with every port compared,
``scan_en`` free and the SRAMs compared at their pins: EQUIVALENT, exit 0. The
same proof was run once on the two-flop netlists of
``tests/cases/equiv_netlists``: a threshold swap with a buffer added
(``candidate_good.v``) was EQUIVALENT, and an AND gate made an OR
(``candidate_bad.v``) was NOT-EQUIVALENT, exit 1, which failed the make call. In
the sign-off run ``equiv`` (against rev A's synthesized netlist) and ``rtl``
passed, the latter with 625 of 12,871 compare points resting on 20,000 random
cycles.

Results
-------

The rev A column is the slack check of the scratch configurations in
runs/11-revb-margin.rst and the flow's report of rev A's ``6_final``. The rev B
column is the whole sign-off run and the flow's report of rev B's ``6_final``.

=====================================  ===================  ===================
figure at 0.96969 ns                   rev A                rev B, round 1
=====================================  ===================  ===================
func setup, SS / TT / FF               +25.8 / 172.5 /      +44.3 / 172.4 /
                                       191.0 ps             190.1 ps
func hold, SS / TT / FF                +27.0 / 16.8 /       +27.0 / 17.9 /
                                       9.5 ps               10.4 ps
shift setup, SS                        +761.4 ps            +760.5 ps
shift hold, FF                         +9.5 ps              +10.4 ps
flow report, setup slow / hold fast    +20.0 / 9.1 ps       +39.3 / 10.8 ps
SLVT share, ``scripts/vt_share.py``    9.9% (2,485)         9.9% (2,498)
placed cells                           25,223               25,229
power, workload at TT                  15.5 mW (1.01725)    16.0 mW
router violations, DRC, LVS            0, pass, pass        0, pass, pass
=====================================  ===================  ===================

Rev A's power is that of its own sign-off at 1.01725 ns. Clock latency
(191.1 ps), skew (14.3 ps), port skew (7.2 ps) and clock slew (27.8 ps) are
unchanged.

Open
----

``mutants`` keeps rev A's score of 25 of 30, since the mutants are drawn from
the frozen RTL (``ulc_pol_revb:mutants:all`` in ``signoff/pending``).
``record`` has no rows for ``ulc_pol_revb`` in ``runs/signoff.csv`` until a
whole run with ``--record`` writes them (``ulc_pol_revb:record:run``).

The release run of commit 0ad0cd2 (run 15) repeated this round on a clean
checkout with 8 threads and gave the same database, counts and figures. With
``--record`` its ``record`` check had figures to write, so it was no longer open.
