Rev A closure
=============

``make signoff`` ran once on a clean checkout of commit 0c74a86, with 8
threads, in 29.6 minutes. It took both levels from the RTL to GDS and views,
ran the sign-off command whole on each with ``--record``, then every own check,
and built rev A's hand-off package. 12 steps passed and 2 stayed open: the two
sign-off verdicts, which are SIGNOFF OPEN. The locked limits now hold the
outline at freeze as goals on ``die_area_um2`` (13,245 and 75,774 um2), and both
levels meet them (13,244.8 and 75,773.1 um2).

The final DEF, netlist, SPEF and Liberty views of both levels have the same
sums as those of the runs of commits c656223 and 07287cf (runs/10-release-run.rst).
The pin order file, the new reasons in the constraints and the other changes
since then moved no cell, pin or wire. ``runs/signoff.csv`` came out unchanged.

Verdicts
--------

=============================  ==============================  ==============================
check                          ``ulc_pol``                     ``ulc_top``
=============================  ==============================  ==============================
verdict                        SIGNOFF OPEN, 26 passed         SIGNOFF OPEN, 27 passed
open                           mutants (25 of 30, 26 needed)   levels (the partition is OPEN)
passed                         design, bench, coverage,        the same, and mutants
                               gatesim, size, equiv, rtl,      (28 of 30, 17 of 20)
                               structure, crossings,
                               placement, macros, grid,
                               routing, power, ir, drc, lvs,
                               corners, parasitics, slack,
                               clocks, electrical, sdc,
                               constrained, exceptions, goals
not applicable                 lock (no lock outside the       lock, antenna, frozen,
                               project checkout), antenna (no  rebuilt, faults, record
                               antenna rules in the kit),
                               frozen, rebuilt, levels,
                               faults, record (figures
                               written, not compared)
=============================  ==============================  ==============================

In the project checkout the lock check passes too, giving 27 and 28 passed (sign-off run
of commit ad47bb8, and ``signoff lock``).

Worst paths
-----------

The worst path of each mode and corner, from ``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt`` of the sign-off folders. Slacks in ps. In ``shift`` the worst
setup path is a reset bound (``set_max_delay`` 1.0 ns), since the clocks have
10 ns.

=====  ======  ======  ======  ======================================================================================
level  mode    corner  slack   path
=====  ======  ======  ======  ======================================================================================
pol    func    SS      +73.3   setup, ``u_track.u_recip.e16_4[11]`` to ``u_track.u_recip.se_high_5[23]``
pol    func    SS      +27.0   hold, ``u_track.g_slot[1].u_cmul.p[36]`` to ``u_track.g_a[4].product_im[25]``
pol    func    TT      +198.6  setup, ``u_beam.out_word[30]`` to ``scan_out[0]``
pol    func    TT      +16.8   hold, ``u_track.u_recip.e16_4[3]`` to ``u_track.u_recip.e16_4[2]``
pol    func    FF      +217.2  setup, ``u_beam.out_word[30]`` to ``scan_out[0]``
pol    func    FF      +9.5    hold, ``ring_in[5]`` to ``u_ring.address[5]``
pol    shift   SS      +761.4  setup, ``rst_n`` to ``u_rst_sync/stage1``
pol    shift   all     --      hold, the same paths and slacks as in ``func``
top    func    SS      +73.8   setup, ``u_group0.u_solve.u_recip.e16_4[3]`` to ``u_group0.u_solve.u_recip.se_low_5[14]``
top    func    SS      +20.8   hold, ``u_group0.phase[8]`` to ``u_group0.u_corr.acc_c[43]``
top    func    TT      +248.9  setup, ``u_pol0`` to ``scan_out[1]``
top    func    TT      +15.1   hold, ``u_group0.phase[8]`` to ``u_group0.u_corr.acc_c[43]``
top    func    FF      +294.0  setup, ``u_pol0`` to ``scan_out[1]``
top    func    FF      +9.5    hold, ``u_group0.phase[8]`` to ``u_group0.u_corr.acc_c[43]``
top    shift   SS      +226.3  setup, ``ring_rst_n`` to ``u_pol0``
top    shift   all     --      hold, the same paths and slacks as in ``func``
=====  ======  ======  ======  ======================================================================================

Own checks
----------

========================  ==========================================================  ======
check                     figure                                                      result
========================  ==========================================================  ======
floorplan, both levels    pins in the committed order, outline, SRAM faces, chains    pass
flat timing               setup +66.1 ps (SS), hold +8.6 ps (FF), shift setup +234.1  pass
port-register clocks      largest difference 17.1 ps (``u_pol3``, ``ring_clk``, SS)   pass
scan flush                4 and 20 chains, 0 wrong cycles                             pass
four-state reset (RTL)    no unknown control output after both resets                 pass
SLVT share                partition 9.9%, top 8.9% (limit 28%)                        pass
IR split                  VDD 0.92%, VSS 0.93% (limit 3%)                             pass
hand-off package          both levels, SDC and Liberty read back, GDS box = LEF size   pass
hand-off bad inputs       7 of 7 refused, each for its own reason                     pass
========================  ==========================================================  ======

Rev B margin
------------

The layouts are those that runs/11-revb-margin.rst timed at 0.96969 ns, so its
figures stand: +25.8 ps (partition) and +26.2 ps (top) by the sign-off's slack
check on scratch rev B configurations, hold +9.5 ps, and +18.6 ps setup by
flat timing. They are estimates. Rev B's own figures come from its ECO rounds.

Review findings
---------------

=========================================  ======================================  ======================================
finding                                    before                                  after
=========================================  ======================================  ======================================
reasons of the reset exceptions            "gates the registered ready at once"    each names the synchronizer stages
                                           (partition), "gates the partitions'     that it bounds. The exception report
                                           readies at once" (top)                  counts 1 and 2 endpoints in the
                                                                                   partition, 5 and 7 at the top, all
                                                                                   first stages or partition pins, so
                                                                                   none is wider than needed
layout pictures                            supply straps over the floorplan, no    cells coloured by unit, SRAMs,
                                           band, SRAMs or logic at the top         partitions and pin groups labelled,
                                                                                   a picture of the band
                                                                                   (doc/layout_top_band.png)
planned size                               16,000 cells of the top's own           39,832 routed by unit in the
                                                                                   specification's size table, with the
                                                                                   reason from run 01
mutant row                                 five survivors listed by place          each with its mutation, changed
                                                                                   behaviour, reason and test; applied
                                                                                   alone, none changed any output in
                                                                                   any cycle of the 12 runs from four
                                                                                   start states, so no test was added
pin order                                  in the code of ``pins.py``              ``flow/config/LEVEL_pins.toml``, held
                                                                                   by the floorplan check, which fails
                                                                                   on a swapped pair
outline tables of the Flow document        partition 124.04 x 107.19 um,           the frozen 123.876 x 106.92 um and
                                           channels 8.15 um                        channels of 8.316 um as placed
=========================================  ======================================  ======================================

The pictures also showed that the placement, which is not fenced, put the
logic of group 0 in the west half of the band and that of group 1 in the east
half, with the SRAMs where planned, and the partition's two multiplier slots
apart, at the north and the south-west. The specification's floorplan text now
says so. Timing closed with that placement, so it was kept.

Not checked
-----------

Power and IR drop rest on typical-only SRAM views and are estimates. LVS traces
the GDS's metal and vias to the cells' pins and extracts no device, since the
kit has no LVS deck. The kit has no antenna rules. The join of the chip's grid
to the top's M7 straps and wires of the chip over the top are not analysed.
In the hand-off SDCs, the timer passes no clock through a clock gate whose
enable is held high in ``shift``, so registers behind such gates are untimed
there when the package is read outside sign-off.
