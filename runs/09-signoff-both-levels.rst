Whole sign-off of both levels
=============================

``make views-pol gds-pol views-top gds-top`` rebuilt both levels from the
committed scripts, then ``signoff run signoff/ulc_pol.toml --record`` and
``signoff run signoff/ulc_top.toml --record`` ran whole (5 and 12 minutes).

The partition gave ``SIGNOFF OPEN ulc_pol (not signed off): 27 passed; open:
mutants``, the top ``SIGNOFF OPEN ulc_top (not signed off): 28 passed; open:
levels``. The top's ``levels`` item is open only because the partition's run
is OPEN.

==========================  ===============  ===============
figure                      ``ulc_pol``      ``ulc_top``
==========================  ===============  ===============
func setup, SS              +73.3 ps         +100.9 ps
hold, worst (FF)            +9.5 ps          +9.7 ps
shift setup, SS             +761 ps          +342 ps
placed cells                25,223           40,076
static IR drop              0.28%            0.80%
power (estimate)            15.5 mW          91.4 mW
wire length                 181,639 um       309,294 um
DRC, LVS                    0, pass          0, pass
==========================  ===============  ===============

Before this run the top's crossings failed because both reset pins reach the
partitions' reset pins, which are no flip-flops at the top; they are listed as
crossings into the partitions, whose own runs check their synchronizers.

The project's own checks on the same layout: every scan chain flushes at both
levels (partition 1,326, 1,326, 1,324 and 104 flops; the top's own 1,775 x 3
and 123), and flat timing of the top with each partition's SPEF gives setup
+67.5 ps and hold +9.8 ps, 33 ps less setup than hierarchical timing, on a path
inside a partition's reciprocal. The four-state check fails at the top:
``ring_out_sof`` is unknown for one ``ring_clk`` cycle after reset, because the
return register in ``ulc_ring_ret`` clears one edge later than the check
allows. It stays listed as pending.
