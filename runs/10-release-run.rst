Whole run of make signoff
=========================

``make signoff NUM_THREADS=8`` ran on a clean clone of commit 3a27542 with an
empty ``build/`` and an empty ``HOME``, in 29 minutes, and again on commit
c656223, after the bench gained the fast-ring run, in 24 minutes, and a third
time on 07287cf, after the own checks were tidied, in 25 minutes. It builds
the partition to GDS and views, then the top on the partition's routed views,
runs the sign-off command on each level with ``--record``, and then every own
check.

==============  =======  ==============================================================
step            time, s  result
==============  =======  ==============================================================
layout-pol      70       GDS, views and picture
layout-top      99       GDS, views and picture
signoff-pol     435      SIGNOFF OPEN, 26 passed, open: mutants (24 of 30)
signoff-top     841      SIGNOFF OPEN, 27 passed, open: levels
floorplan-pol   2        pass, 52.3% at the floorplan
floorplan-top   2        pass
flat-timing     13       pass, setup +66.1 ps, hold +8.6 ps
port-clocks     8        pass, largest difference 17.1 ps
scan-flush      285      pass, 4 and 20 chains
x-check         0        pass at both levels
vt-share        1        pass, SLVT 9.9% and 8.9%
ir-split        3        pass, VDD 0.92%, VSS 0.93%
==============  =======  ==============================================================

The lock check is not applicable in a clone outside the project's folder,
since the specification's lock is not beside it; it passes in the project's
own checkout. The partition's figures equal those of run 09 to the last digit.
The top changed in two ways since run 09: the return stage of the ring masks
its outputs with the synchronized reset, and the top's synthesis, floorplan
and placement read the routed partition's views instead of the placed
abstract.

=========================  ===========  ===========
top figure                 run 09       this run
=========================  ===========  ===========
func setup, SS             +100.9 ps    +73.8 ps
hold, FF                   +9.7 ps      +9.5 ps
shift setup, SS            +342 ps      +226 ps
own cells, synthesized     30,031       29,932
placed cells               40,076       39,832
wire length                309,294 um   295,849 um
flat setup, SS             +67.5 ps     +66.1 ps
flow setup at 0.96969 ns   +45.2 ps     +18.6 ps
=========================  ===========  ===========

The routed views carry the clock-to-output of the routed partition, which the
placed abstract, with its ideal clock, did not. The flat setup slack,
which was always read with the routed views, moved by only 1.4 ps. With the
clock at 0.96969 ns flat timing gives +18.6 ps of setup, the margin that
rev B's ECO starts from, against +20.0 ps inside the partition.

Every figure of the second and third runs equals the first, and so do both layout
pictures, except the partition's mutant score, which rose from 24 to 25 of 30
with the run ``ring_fast`` (runs/07-mutants.rst).

In the first run the sign-off command's mutant draw of the top found five
survivors, two of them in the top's own logic, and passed with 28 of 30 and
17 of 20.
