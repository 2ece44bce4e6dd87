Rev D and release 1.2
=====================

Rev D adds spare-cell clusters and decap fill to rev C's routed databases of
both levels (the specification, section Rev D: spare cells and decap fill).
The stage was developed with ``make revd-pol`` and ``make revd-top`` on 8
threads on copies of rev C's databases, rebuilt on this machine from the
commit of release 1.1, which gave rev C's released figures. Release 1.2 then
rebuilt all four revisions from a clean checkout of commit 87ed967 in 117
minutes on 8 threads: 54 steps passed, and the nine open are the eight
sign-off verdicts (OPEN on the partition's mutant row and the tops' levels
behind it) and rev C's ``revc-arrivals-top``, as in release 1.1. The figures
below come from the release run and equal those of the last development run.

The stage
---------

The first stage removed the fillers, placed the clusters, filled the gaps with
decaps and routed the tie nets with every other wire free to move. The router
made way for the ties by moving 29 to 35 nets, whose wires crossed the spares'
Metal2 obstructions and pin access. Twelve lost between 1 and 2.7 ps of setup
slack at a load, all with more than 60 ps left. Giving those nets rev C's
wires back from a record of each wire put them across the new tie wires
again: 33 router markers.

The second stage held every rev C net as special wiring, which the router
neither moves nor routes again. No wire moved, but the placer then keeps a
cell off any place where a held wire crosses its shapes, and the spare flops,
whose Metal2 lies under the partition's dense routing, went up to 35 um from
their points. Ten of the 23 clusters spread over 10 to 52 um.

The stage as released places the clusters on the cells alone and holds only
the clock nets and the nets within 60 ps of the setup limit or 25 ps of the
hold limit at a load, the worse of SS and FF on rev C's parasitics: 5,399 of 27,207 nets in the
partition and 5,780 of 42,723 at the top. The free nets make way, a spare that
a held wire still blocks moves to a free place nearby with its old places
barred, and the route runs again. A net that made way and then lies within
those margins of a limit, having lost more than 0.5 ps, gets rev C's wire back
and is held for another route.

=============================================  ====================  ====================
figure                                         ``ulc_pol``           ``ulc_top``
=============================================  ====================  ====================
lattice, clusters                              5 x 5, 23             21 x 2, 38
points in an SRAM keep-out, dropped            2                     4
spare and tie cells added                      299                   494
spares moved for the router, rounds            5, 3                  4, 2
nets held                                      5,399                 5,780
nets that made way                             31                    102
largest setup loss at a load of such a net     1.7 ps                3.7 ps
least setup and hold slack of such a net       62.8 ps, 26.1 ps      88.4 ps, 33.7 ps
nets given rev C's wire back                   0                     0
rev C cells removed, resized, moved            0                     0
router markers, antenna violations             0, 0                  0, 0
largest cluster spread (half-perimeter)        8.1 um                11.6 um
farthest site from a full cluster              22.5 um               23.0 um
decap cells, area                              23,255, 5,162 um2     34,591, 7,668 um2
fillers removed, fillers after the route       192,533, 13,943       286,520, 20,923
=============================================  ====================  ====================

The path that gives a wire back ran once with a stricter test criterion (every
loss over 0.5 ps, whatever the slack) in place of the margins. It gave 36 nets
their rev C wires in four passes, held them and routed the ties around them,
and stopped at the limit of 12 route rounds with two spares still to move.
With the released margins no net comes near a limit, and the path is not
taken.

The lattice check first took a cluster as full only within 10 um of spread,
and the top's cluster ``x14y0``, beside the ``u_b_ram`` SRAM of group 1, spread
over 11.6 um. The bound is now half the pitch, 12.5 um, so that no spare of a
full cluster lies more than 37.5 um from any site. The check fails with the
south-west cluster of the partition removed (4,537 sites over 25 um, the
farthest 35.2 um).

Density
-------

Standard-cell area in 10 um bins, fillers, decaps and taps left out
(``scripts/density_bins.py`` on rev C's and rev D's final DEFs):

=================================  =============  ==============  ==============
bin (lower left, um)               level          rev C           rev D
=================================  =============  ==============  ==============
(60, 50)                           ``ulc_pol``    69.1%           71.1%
(40, 50)                           ``ulc_pol``    68.5%           68.5%
(170, 20)                          ``ulc_top``    71.5%           71.5%
(210, 20)                          ``ulc_top``    64.2%           66.1%
=================================  =============  ==============  ==============

The densest bin of the partition, in the centre among the state registers,
gains 2 points from its cluster, and the top's densest keeps its figure.

Timing and arrivals
-------------------

``eco/revd_timing.tcl`` wrote the clock arrival of each SRAM and port register
of rev C's and rev D's final databases, one corner a session, and ``make
revd-arrivals-pol``, ``-top`` compared them:

=================  ======  ======  ==========================  ==========================
level              kind    rows    largest shift, SS           largest shift, FF
=================  ======  ======  ==========================  ==========================
``ulc_pol``        SRAM    2       +0.07 ps                    +0.03 ps
``ulc_pol``        port    214     +0.13 ps                    +0.06 ps
``ulc_top``        SRAM    6       +0.07 ps                    +0.03 ps
``ulc_top``        port    322     +0.10 ps                    +0.05 ps
=================  ======  ======  ==========================  ==========================

The tie wires add a little coupling to their neighbours, which the arrivals
and the slacks show as tenths of a picosecond.

Sign-off
--------

=============================  ==================  ==================  ==================  ==================
figure                         ``ulc_pol`` rev C   ``ulc_pol`` rev D   ``ulc_top`` rev C   ``ulc_top`` rev D
=============================  ==================  ==================  ==================  ==================
verdict                        OPEN: mutants       OPEN: mutants       OPEN: levels        OPEN: levels
setup, SS ``func``             +43.2 ps            +42.9 ps            +47.2 ps            +47.2 ps
hold, FF ``func``              +9.2 ps             +9.2 ps             +10.3 ps            +10.3 ps
power, TT workload             10.49 mW            10.49 mW            55.91 mW            55.92 mW
static IR drop                 0.22%               0.22%               0.48%               0.48%
cells added (goal)             --                  299 (299)           --                  494 (494)
nets rerouted                  --                  54                  --                  140
=============================  ==================  ==================  ==================  ==================

``nets rerouted`` is the sign-off command's count against rev C's DEF: the 23
and 38 tie nets and the 31 and 102 nets that made way. Both levels meet every
rev D goal, and their verdicts are open on the partition's mutant row alone,
as at rev C.

Proofs
------

``make equiv-revd-pol`` and ``equiv-revd-top`` proved each rev D netlist, with
its 299 and 494 spare cells and their tie nets left out by name, equal to the
patched RTL (mode replace, ``scan_en`` held at 0) and to rev C's netlist
register by register (mode strict), each in under 20 s on 4 threads. The
sign-off command's ``equiv``, ``rtl`` and ``frozen`` passed at both levels;
``frozen`` allows the spare flops as 46 and 76 changes of logic and clock tree
under ``except``.

The scan flush found every rev C flop on its chain, with the 46 and 76 spare
flops left out by name, and failed, as it must, with nothing left out. The
four-state check of the routed netlists, with the spares left out, found no
unknown control output after reset. The SLVT share is 9.8% and 8.8%, the
spares adding LVT cells only.

Not checked
-----------

The kit's Liberty has no decap model, and no dynamic drop analysis was made,
so the decaps' benefit and their leakage are not measured; the static drop
does not see them. No metal-only fix was tried on a cluster. The path that
gives a net rev C's wire back was taken only in the test described above, not
in the release run. The spare flops' clock pins are tied low, so a fix that
uses one must also wire its clock from a leaf of the tree, whose load and skew
were not studied.
