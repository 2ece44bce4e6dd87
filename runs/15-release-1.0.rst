Release 1.0
===========

Release 1.0 is commit 0ad0cd2. ``make signoff`` ran once on a clean checkout of
it, with 8 threads and an empty home folder, in 54 minutes. It built rev A of
both levels from the RTL to GDS and views, ran the sign-off command whole on
``ulc_pol`` and ``ulc_top`` with ``--record``, applied round 1 of the rev B ECO
to each level (runs 13 and 14), proved each round's netlist equal to rev A's
final netlist, ran the sign-off command whole on ``ulc_pol_revb`` and
``ulc_top_revb`` with ``--record``, ran every own check on both revisions and
built the hand-off packages of both. 23 steps passed and 4 stayed open: the
four sign-off verdicts, which are SIGNOFF OPEN. ``runs/signoff.csv`` now holds
the rev B figures too.

Rev A's layouts have the same sums as in the closure run (run 12), and rev B's
the same as those of runs 13 and 14, so those records' figures stand.

Verdicts
--------

=================  ==============================  =============================================
configuration      verdict                         open
=================  ==============================  =============================================
``ulc_pol``        SIGNOFF OPEN, 26 passed         mutants (25 of 30, 26 needed)
``ulc_top``        SIGNOFF OPEN, 27 passed         levels (the partition is OPEN)
``ulc_pol_revb``   SIGNOFF OPEN, 27 passed         mutants (the same draw as rev A)
``ulc_top_revb``   SIGNOFF OPEN, 28 passed         levels (the rev B partition is OPEN)
=================  ==============================  =============================================

Every other check passed, or had nothing to judge: lock (no lock outside the
project checkout), antenna (no antenna rules in the kit), rebuilt, faults and
record (figures written), and ``frozen`` in rev A, which freezes nothing. In rev
B, ``frozen`` found 0 changes of ports, logic, clock tree, pins, pin order and
outline at both levels, and every goal passed: ``period_ns`` 0.96969 (at most
0.96969), the touched share 0.0015 and 0.00055 (at most 0.04), the outline
13,245 and 75,773 um2, and 57.3 M/s at 18 cycles.

Rev B
-----

=========================  ================  ================  ================  ================
figure                     ``ulc_pol`` A     ``ulc_pol`` B     ``ulc_top`` A     ``ulc_top`` B
=========================  ================  ================  ================  ================
period                     1017.25 ps        969.69 ps         1017.25 ps        969.69 ps
func setup SS              +73.3 ps          +44.3 ps          +73.8 ps          +48.2 ps
func hold FF               +9.5 ps           +10.4 ps          +9.5 ps           +10.5 ps
shift setup SS             +761.4 ps         +760.5 ps         +226.3 ps         +226.3 ps
flat setup / hold                                              +66.1 / +8.6 ps   +39.3 / +11.0 ps
cells added, resized,      --                6, 33, 0          --                2, 19, 1
moved
equivalence to rev A       --                EQUIVALENT        --                EQUIVALENT
SLVT share                 9.9%              9.9%              8.9%              8.9%
static IR drop, worst      0.28%             0.29%             0.80%             0.83%
IR of both levels                                              0.92%, 0.93%      0.95%, 0.97%
port-register clocks                                           17.1 ps           17.1 ps
power, TT workload         15.5 mW           16.0 mW           91.5 mW           94.8 mW
=========================  ================  ================  ================  ================

The worst setup path of rev B's partition runs from ``conj_1`` of multiplier
slot 1 to its product ``p[32]``, and the reciprocal's paths that rev A had as
worst are now above it. At the top the worst is still inside
``u_group0.u_solve.u_recip``. The worst hold ends of rev B are data hops of
``u_in`` (partition) and ``u_align`` (top), each above 10 ps.

Own checks
----------

Every own check passed at both revisions: floorplan and pin order, flat
timing, port-register clocks, scan flush (4 and 20 chains, the same lengths
and polarity at rev B), the four-state check of the RTL and of both
revisions' routed netlists, SLVT share (against 28% at rev A and 32% at rev
B), IR split, both hand-off packages (rev B's with ``eco/``), and the hand-off
builder's 7 bad inputs.

Not checked
-----------

As in run 12: power and IR rest on typical-only SRAM views, LVS traces metal
to the cells' pins without device extraction, the kit has no antenna rules,
and the chip's grid over the top's M7 straps is not analysed. The sign-off
command takes no SLVT limit, so the cap rests on the own count alone.
