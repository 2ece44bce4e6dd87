Rev E on five masks and release 1.5
===================================

Release 1.3's rev E builds ``REV`` at address 0x03 from rev D's spares
without touching a cell, but it changed M1 to M5 and V1 to V4 in the
partition and M1 to M4 and V1 to V3 at the top (run record "Rev E and
release 1.3"). Its stage routed every changed net anew, so the tapped nets
and the tie nets lost their old wires, some of which ran on M4 and M5. A
metal-only change is paid for by the masks that it changes. Rev E has not been
taped out, so its route was redone to keep the change on M1 to M3 and V1 to
V2. Its function, spares, patches and benches stay as they were.

The stage was developed on 8 threads on copies of rev D's databases in the
development build, whose rev D DEFs are byte for byte those of release 1.4.
Whole sign-off runs of both rev E configurations on the development layouts
gave the verdicts of release 1.4 (OPEN on the partition's mutant row and the
top's ``levels`` check), with ``frozen`` passing on V3 and above.
Release 1.5 then rebuilt all five revisions from a clean checkout of commit
3e10590. The figures below are from the release run unless a row says
otherwise; "release 1.4" columns are from release 1.4's build (commit
eb3ad78), measured with the same scripts.

Method
------

``eco/reve_wires.tcl`` takes each changed rev D net's wire apart into its
elements. The router writes each segment, via and patch as a path of its
own, and the elements meet at nodes (a layer and a point; a node inside a
segment joins it too). The stage then treats each net by what it gains and
gives up:

- A tapped net (a source that gains a spare's input) keeps its whole wire. The
  M2 or M3 segment nearest to the spare's input is the one that the new branch
  joins. For the route, the net's own wire is held as special wiring of the
  net, its other pins are set aside (disconnected), and a block pin is laid
  over that segment. The router then sees a net of the spare's input and the
  block pin, and routes only the branch. The branch is then joined to the
  kept wire, the block pin is removed and the pins go back on the net.
- A net that gives up a pin (a tie net, or the net of the moved pin) loses
  the elements that lead only to that pin, up to where the branch meets the
  part that its kept pins, and a joined segment, still use. An element is
  taken off when at most one of its nodes still holds a kept pin, the joined
  segment or another element. Where the branch climbs to V3 or above, the trim
  stops below it and the rest stays on the net as a stub. An element that
  still touches a pin that the net gives up stops the stage.
- The gates' output nets are new and are routed whole.

Every other net is held as special wiring, as before, and the router's top
layer is M3. While the tapped nets' pins are set aside, their held wires meet
those pins as shapes of no net, and the router reports markers there (58 in
the partition and 74 at the top). The stage accepts only those, checks the
assembled layout with the router's checker, and stops on any marker there.

First trial: without keep-outs
------------------------------

The first development run of this method routed clean with M1 to M3 and V1
to V2 at both levels, but ``make reve-arrivals-pol`` read every ``ring_clk``
register of the partition 0.20 to 0.21 ps later at SS (0.11 ps at FF; 0.08 ps
at the top). The limit is 1 ps, and release 1.3's route kept within 0.06 ps.
The extraction showed the cause: ``clknet_leaf_1_ring_clk`` gained 0.36 fF of
coupling from the new M3 branches that ran beside it. The stage now lays
obstructions a track wide on each side of every clock wire on M2 and M3 while
it routes (10,831 in the partition and 21,646 at the top) and removes them
after. The router's markers at those obstructions are fixed shapes against
fixed shapes, and the stage accepts them. The arrivals then moved by at most
0.03 ps in the partition and 0.04 ps at the top.

A bad input
-----------

With the top layer set to M2 in a copy of the top's settings, which holds V2
and M3, the stage stopped on the net of the moved pin, as it should::

  reve: element e6 (M2 277843 30888 277871 30906) still touches a pin that the net gives up

That element is the V2 via that lands on the rev D flop's ``D`` pin. That pin
has an M2 shape of its own, so only the V2 via cuts it off.

Before and after
----------------

"Release 1.4" is rev E as release 1.3 and 1.4 built it, "release 1.5" the new
route. Wire figures are from ``make reve-wires-pol`` and ``-top``
(``scripts/wire_change.py`` on rev D's and rev E's DEFs), and they equal the
stage's own count (``reports/wire_by_layer.txt``). Segment length is along
the axis, in um; vias and patches are counted.

===========================  ======================  ======================  ======================  ======================
figure                       ``ulc_pol`` release     ``ulc_pol`` release     ``ulc_top`` release     ``ulc_top`` release
                             1.4                     1.5                     1.4                     1.5
===========================  ======================  ======================  ======================  ======================
masks changed                M1 to M5, V1 to V4      M1 to M3, V1 to V2      M1 to M4, V1 to V3      M1 to M3, V1 to V2
nets changed                 12                      12                      18                      18
M2 added, removed            55.533, 6.085 um        41.715, 1.224 um        152.685, 11.484 um      137.412, 1.314 um
M3 added, removed            68.274, 7.812 um        61.473, 1.350 um        45.396, 9.183 um        35.475, 0.882 um
M4 added, removed            0, 8.136 um             0, 0                    0, 11.556 um            0, 0
M5 added, removed            0, 0.384 um             0, 0                    0, 0                    0, 0
V1 added, removed            29, 24                  17, 12                  33, 26                  25, 18
V2 added, removed            118, 28                 55, 6                   151, 35                 113, 4
V3 added, removed            0, 6                    0, 0                    0, 13                   0, 0
V4 added, removed            0, 2                    0, 0                    0, 0                    0, 0
patches added, removed       7, 6                    6, 0                    6, 8                    8, 0
longest new wire             20.871 um, ``_22103_``  17.280 um, ``_22103_``  27.882 um,              26.730 um,
                                                                             ``reve_address_top``    ``reve_address_top``
setup, SS ``func``           +42.9 ps                +42.9 ps                +47.2 ps                +47.2 ps
hold, FF ``func``            +9.2 ps                 +9.2 ps                 +10.3 ps                +10.3 ps
largest clock arrival move   0.06 ps                 0.03 ps                 0.06 ps                 0.04 ps
===========================  ======================  ======================  ======================  ======================

In the partition the new route keeps 69 of the tie net's 97 elements and takes
28 off, and the moved pin's net ``_23339_`` loses its three elements at
``_41024_`` B while its branch joins the M3 segment above them, so its M4 and
M5 wires stay. At the top the tie nets of x10y1 and x11y1 lose 7 of 107 and 27
of 80 elements. ``_17706_``, the net of the moved pin ``D``, drives no load
after the change, and its whole wire led to that pin. Only its V2 via on the
pin is taken off, and the other eight elements (M2, V2, M3, V3, M4, V3, M3)
stay on the inverter ``_43229_``'s output as a stub. Taking them off would
change V3 and M4.

The tapped nets' load (slow corner, wire and pins) and their drivers' worst
slack, from the stage's ``reports/tapped_nets.txt`` (rev D and release 1.5)
and from ``eco/reve_nets.tcl`` on release 1.4's rev E database. The drivers'
setup slack is in the ``ring_clk`` domain (10 ns).

===========  =========  ============  ============  ===============  ===============  ==============  ==============
net          rev D      release 1.4   release 1.5   setup, 1.4       setup, 1.5       hold, 1.4       hold, 1.5
===========  =========  ============  ============  ===============  ===============  ==============  ==============
partition
``_03964_``  2.898 fF   +3.530 fF     +3.484 fF     +9,269.2 ps      +9,270.7 ps      +44.0 ps        +43.8 ps
``_03965_``  2.867 fF   +4.147 fF     +3.940 fF     +9,288.8 ps      +9,291.9 ps      +46.4 ps        +45.8 ps
``_22103_``  1.370 fF   +3.672 fF     +3.391 fF     +9,244.5 ps      +9,248.5 ps      +78.9 ps        +78.4 ps
``_23323_``  1.860 fF   +3.755 fF     +3.909 fF     +4,374.5 ps      +4,373.4 ps      +81.9 ps        +82.7 ps
``_23327_``  1.615 fF   +3.127 fF     +3.292 fF     +4,441.8 ps      +4,441.2 ps      +57.6 ps        +58.2 ps
``_23339_``  1.891 fF   +1.893 fF     +1.572 fF     +4,413.3 ps      +4,413.7 ps      +58.4 ps        +57.7 ps
top
``_04854_``  2.483 fF   +4.060 fF     +3.787 fF     +9,288.7 ps      +9,291.5 ps      +46.2 ps        +45.2 ps
``_04855_``  1.655 fF   +3.381 fF     +3.254 fF     +9,305.4 ps      +9,306.8 ps      +39.5 ps        +39.0 ps
``_04856_``  2.296 fF   +5.703 fF     +4.915 fF     +9,227.0 ps      +9,234.4 ps      +63.0 ps        +60.4 ps
``_04857_``  2.416 fF   +5.060 fF     +4.966 fF     +9,231.4 ps      +9,232.7 ps      +47.1 ps        +46.8 ps
``_17496_``  1.653 fF   +3.126 fF     +3.916 fF     +9,209.0 ps      +9,202.2 ps      +66.4 ps        +68.6 ps
``_17632_``  1.626 fF   +3.636 fF     +3.654 fF     +9,384.4 ps      +9,379.6 ps      +67.1 ps        +66.8 ps
``_17692_``  3.198 fF   +4.940 fF     +5.393 fF     +4,081.6 ps      +4,073.6 ps      +100.6 ps       +102.5 ps
``_17705_``  1.308 fF   +4.397 fF     +4.589 fF     +4,081.6 ps      +4,073.6 ps      +71.8 ps        +73.7 ps
===========  =========  ============  ============  ===============  ===============  ==============  ==============

The new branches are about as long as the old routes were, since the spares
are the same and the sources lie about 8 um (partition) and 10 to 16 um (top)
from their clusters. The stage still takes the nearest free spare of each kind
to the moved pin, and no other choice was tried, so the spare-cell table and
the lattice figures are unchanged.

The views written again from the new rev E databases keep LEFs equal to rev
D's and the same pins and arcs (``make reve-views-pol``, ``-top``). At SS the
setup of ``ring_in_sof`` to ``ring_clk`` moves by +42.1 ps in the partition
and +101.1 ps at the top (release 1.4: +41.0 and +93.1 ps), and the
``ring_clk`` minimum period by +41.6 and +43.4 ps (release 1.4: +40.5 and
+42.2 ps), against budgets of 5 ns and 10 ns. No ``clk`` arc moves.

Release 1.5
-----------

Release 1.5 is commit 3e10590. ``make signoff NUM_THREADS=8`` ran on a clean
checkout of it in 175 minutes. It rebuilt the five revisions of both levels,
ran the sign-off command whole with ``--record`` on all ten configurations,
ran every own check and built the five hand-off packages. 75 steps passed
(73 before, and the two new ``reve-wires-pol`` and ``-top``) and 11 are open,
as in release 1.4:

- the ten verdicts, all SIGNOFF OPEN: the partitions on the mutant row alone
  (25 of 30 caught), the tops on ``levels`` alone, which follows the
  partition;
- ``revc-arrivals-top``: 5.7 ps against 5 ps, listed as before.

Rev E's final DEFs of both levels from the release run are byte for byte those
of the last development run. Rev A to rev D came out with release 1.4's
figures: every row of ``runs/signoff.csv`` for them is unchanged. In rev E's
rows, the power moved in the fifth digit (10.49 to 10.4899 mW in the
partition, 55.9154 to 55.9153 mW at the top) and the wire length by -1 um and
+5 um, from the new branches; setup (+42.9 and +47.2 ps), hold (+9.2 and
+10.3 ps), shift setup (+760 and +226 ps), static IR drop (0.22% and 0.48%)
and every other figure are release 1.4's. ``frozen`` passed with V3, M4 and
every layer above held, placement and base layers kept, no cell added,
removed, resized or moved, and 12 and 18 nets rerouted. DRC, LVS and routing
passed at both levels, and the stage's own antenna check found no violation.

Every own check of rev E passed: the proofs of both netlists against the rev E
patched RTL (``make equiv-reve-pol``, ``-top``), the arrivals (0.03 and
0.04 ps), the views, the lattice (unchanged figures), the decap count (23,255
and 34,591, equal to rev D's), the scan flush, the four-state check of the
routed netlists, flat timing, the clocks at the port registers, the SLVT share
and the IR split. The hand-off packages of rev E now carry
``wire_by_layer.tsv`` and ``tapped_nets.tsv`` besides the masks and changed
nets.

The mutant rows that start with "tool:" were tried again in this run. The
command's proof command lines in ``build/signoff/ulc_pol/mutants/proofs``
still carry ``--cpu=20`` (53 proofs) and ``--cpu=12`` (15 RAM-pin proofs)
with ``patience = 4``, and every partition draw caught 25 of 30 again, so
the rows stay as they were.

CI (``.ci/run`` with an empty HOME) on a clean checkout of 3ab10e3, which adds
the via drawing to the change pictures, passed 32 steps in 18 minutes while
the release ran; its partition step with the mutant draw took 141 s.
``doc/change_pol_reve.png`` and ``doc/change_top_reve.png`` were drawn by
``flow/scripts/picture_change.py`` of that commit from the release run's DEFs:
the added wires by layer (M2 red, M3 green), the added vias as black frames,
what was removed hatched, and the spares in use in black.

Figures beyond the record
-------------------------

``--record`` writes only some of the sign-off figures to
``runs/signoff.csv``. The release run's other figures that the documents cite
are these, read from each configuration's ``report.json`` and from the own
checks' output in the log of ``make signoff``. Rows from "SLVT share" down are
own checks; "added, removed, resized, moved; nets" is the ``frozen`` check's
count of cells and rerouted nets against the revision before.

``ulc_pol``:

========================================  ====================  ====================  ====================  ====================  ====================
figure                                    rev A                 rev B                 rev C                 rev D                 rev E
========================================  ====================  ====================  ====================  ====================  ====================
setup, SS ``shift``                       0.76143 ns            0.760458 ns           0.762249 ns           0.760126 ns           0.760126 ns
static IR drop                            0.279%                0.293%                0.221%                0.223%                0.223%
lines, branches covered                   99.62%, 99.13%        99.62%, 99.13%        99.62%, 99.13%        99.62%, 99.13%        99.63%, 99.14%
mutants, control mutants caught           83.33%, 80.00%        83.33%, 80.00%        83.33%, 80.00%        83.33%, 80.00%        83.33%, 80.00%
placed cells                              25,223                25,229                25,231                25,530                25,530
utilization                               54.80%                54.80%                54.81%                55.17%                55.17%
DRC, routing violations                   0, 0                  0, 0                  0, 0                  0, 0                  0, 0
``lvs``                                   pass                  pass                  pass                  pass                  pass
added, removed, resized, moved; nets                            6, 0, 33, 0; 86       4, 2, 0, 0; 10        299, 0, 0, 0; 54      0, 0, 0, 0; 12
SLVT share (``vt-share``)                 9.9% (2,485 of        9.9% (2,498 of        9.9% (2,500 of        9.8% (2,500 of        9.8% (2,500 of
                                          25,223)               25,229)               25,231)               25,530)               25,530)
scan chains (``scan-flush``)              4 chains, 4,080       4 chains, 4,080       4 chains, 4,080       4 chains, 4,080       4 chains, 4,080
                                          flops, 0 wrong        flops, 0 wrong        flops, 0 wrong        flops, 0 wrong        flops, 0 wrong
clock arrival, largest move                                                           2.3 ps                0.13 ps               0.03 ps
lattice, worst distance                                                                                     22.52 um              26.24 um
decaps, cells and area                                                                                      23,255, 5,161.466     23,255, 5,161.466
                                                                                                            um2                   um2
========================================  ====================  ====================  ====================  ====================  ====================

``ulc_top``:

========================================  ====================  ====================  ====================  ====================  ====================
figure                                    rev A                 rev B                 rev C                 rev D                 rev E
========================================  ====================  ====================  ====================  ====================  ====================
setup, SS ``shift``                       0.226321 ns           0.226343 ns           0.226211 ns           0.226628 ns           0.226082 ns
static IR drop                            0.799%                0.826%                0.480%                0.479%                0.479%
lines, branches covered                   100.00%, 99.79%       100.00%, 99.79%       100.00%, 99.79%       100.00%, 99.79%       100.00%, 99.79%
mutants, control mutants caught           93.33%, 85.00%        93.33%, 85.00%        93.33%, 85.00%        93.33%, 85.00%        93.33%, 85.00%
placed cells                              39,832                39,834                39,842                40,336                40,336
utilization                               81.79%                81.79%                81.80%                81.90%                81.90%
DRC, routing violations                   0, 0                  0, 0                  0, 0                  0, 0                  0, 0
``lvs``                                   pass                  pass                  pass                  pass                  pass
logic cells of all levels                 117,318               117,318               118,693               118,693               118,706
added, removed, resized, moved; nets                            2, 0, 19, 1; 48       14, 6, 0, 0; 100      494, 0, 0, 0; 140     0, 0, 0, 0; 18
SLVT share (``vt-share``)                 8.9% (3,536 of        8.9% (3,546 of        8.9% (3,552 of        8.8% (3,552 of        8.8% (3,552 of
                                          39,832)               39,834)               39,842)               40,336)               40,336)
scan chains (``scan-flush``)              20 chains, 21,768     20 chains, 21,768     20 chains, 21,768     20 chains, 21,768     20 chains, 21,768
                                          flops, 0 wrong        flops, 0 wrong        flops, 0 wrong        flops, 0 wrong        flops, 0 wrong
clock arrival, largest move                                                           6.7 ps                0.10 ps               0.04 ps
lattice, worst distance                                                                                     23.00 um              30.35 um
decaps, cells and area                                                                                      34,591, 7,667.943     34,591, 7,667.943
                                                                                                            um2                   um2
flat setup SS, hold FF (``flat-timing``)  0.0661, 0.0086 ns     0.0393, 0.0110 ns     0.0358, 0.0102 ns     0.0355, 0.0102 ns     0.0355, 0.0102 ns
largest difference (``port-clocks``)      17.15 ps              17.14 ps              17.14 ps              17.12 ps              17.12 ps
VDD, VSS of both levels (``ir-split``)    0.92%, 0.93%          0.95%, 0.97%          0.67%, 0.66%          0.67%, 0.67%          0.67%, 0.67%
========================================  ====================  ====================  ====================  ====================  ====================

The clock arrival row gives the largest move of an SRAM's or a port register's
late or early clock at SS or FF against the revision before. Rev C's check
compares the SRAMs alone, with a limit of 5 ps, and rev D's and rev E's compare
the port registers too, with a limit of 1 ps. The lattice row gives rev D's
worst distance of a site to a cluster and rev E's worst distance to a free
spare of each kind. Every own check passed except ``revc-arrivals-top``.

In that run ``signoff-pol`` took 570 s and ``signoff-top`` 1,218 s for rev A
(430 to 511 s and 814 to 1,012 s for the later revisions), ``scan-flush`` 263
to 298 s a revision, and ``handoff`` 869 s for the five packages.

Not checked
-----------

At the top, a ``REV`` term without the ring-reset clear is invisible to the
bench, since the next node is in reset too, so the top's term rests on the
proof, as before. ``_17706_``'s stub of eight elements stays on an output
without a load. The branches' coupling to nets other than clocks was not
bounded beyond the timing and the arrivals above. The decaps' benefit and
leakage stay unmeasured, as at rev D.
