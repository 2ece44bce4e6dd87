Placement of both levels
========================

``make place-pol place-top`` on the RTL with two multipliers. Global placement
is timing driven with the slow and fast corners loaded, clock wires estimated
on M5 and setup repaired against rev B's 969.69 ps. Figures are at the slow
corner with ideal clocks.

==========================  ==============  ==============
figure                      ``ulc_pol``     ``ulc_top``
==========================  ==============  ==============
cells after synthesis       22,072          30,166 own
cells after placement       24,497          33,716
setup WNS at 1017.25 ps     +66.1 ps        -22.1 ps
setup WNS at 969.69 ps      +26.9 ps        -69.6 ps
setup TNS at 969.69 ps      0               -1,399 ps
SLVT share                  14.5%           7.8%
utilization                 53.9%           partitions as macros
==========================  ==============  ==============

Both levels are within 5% of the period at 1017.25 ps. The top's worst paths
lie inside the two group multipliers (``u_group*.u_cmul``), 14 to 17 cells deep
through RVT full adders, for example ``u_group1.u_cmul.b_re[4]`` to
``rr_low[19]`` at -69.6 ps (969.69). The same module meets timing in the
partition, and the clock tree stage later recovered these paths (runs 04 and
06), so the RTL was left as it is.

The placed partition was proved equal to the RTL (``make equiv-pol``, about 30
s). The top's proof does not conclude, because its synthesis stages hold
``ulc_pol`` as an undefined module.
