Rev E and release 1.3
=====================

Rev E adds the read-only register ``REV`` at address 0x03 of every ring node,
made from rev D's spare cells by a metal-only stage on rev D's routed
databases of both levels (the specification, section Rev E: metal revision
register). The stage was developed with ``make reve-pol`` and ``make
reve-top`` on 8 threads on copies of rev D's databases, rebuilt on this
machine from the commit of release 1.2: rev D's figures came out as released,
and its stage moved 31 and 102 nets and five spares in the partition, as
there. Release 1.3 then rebuilt all five revisions from a clean checkout of
commit b66e82b in 150 minutes on 8 threads: 73 steps passed, and the eleven
open are the ten sign-off verdicts (OPEN on the partition's mutant row and the tops' ``levels``
check behind it) and rev C's ``revc-arrivals-top``, as in release 1.2. Rev E's
final DEFs from the release run are byte for byte those of the last
development run, and the figures below come from the release run.

Insertion point
---------------

Rev D's netlists hold no ``read_word`` net, so the term was placed at the D
side of ``u_ring.ring_out[0]`` by reading each level's netlist from that
register back. In the partition the register's D comes from a NOR2 of the
clear (ring reset or a dropped frame) and the inverted outgoing bit, and the
term enters at the NOR2's second input, so the clear covers it. At the top the
flop's D comes from an inverter after an OA211 that already folds the clear
in, so the term must carry it itself: it taps ``_17692_``, the inverted read
select of byte 2 with the ring reset, the dropped frame, the start of frame
and byte 1 in it.

The first top term was wrong. Its last gate was an AOI22 that gave the flop's
inverted polarity, read from an assumed ``QN`` output; the flop's ``QN`` goes
through an inverter to the next node, so the register holds the byte true.
``make equiv-reve-top`` refused it::

  Verdict: NOT-EQUIVALENT (exit 1)
  Found difference for PO: u_pol3.ring_in[0] (index 0)
  the designs differ at u_pol3.ring_in[0] in frame 125

The corrected term ends in an OAI22 with its inputs paired (a NAND2 of the old
bit's complement and the term's), so the register takes the old bit or the
term, and was proved equal to the patched RTL.

==========================  ==============================  ==============================
figure                      ``ulc_pol``                     ``ulc_top``
==========================  ==============================  ==============================
spares used                 5: NOR2 x2, NAND2, INV, AOI22   7: NAND2 x3, NOR2 x2, AOI22,
                                                            OAI22
clusters                    x3y1                            x11y1 (6), x10y1 (1)
pin moved                   ``_41024_`` B                   ``u_ring.ring_out[0]`` D
rev D cell left unloaded    none                            ``_43229_`` (inverter)
nets changed                12                              18
nets held                   27,223                          42,750
route attempts, top layer   1, M3                           1, M3
masks changed               M1 to M5, V1 to V4              M1 to M4, V1 to V3
layers unchanged            V5 to M9, V9                    V4 to M9, V9
cells added, removed,       0                               0
resized, moved
fillers put back            13,943                          20,923
router markers, antennas    0, 0                            0, 0
==========================  ==============================  ==============================

Every changed net was routed anew with the router's top layer at M3, and the
route was clean at the first attempt at both levels, so the fallbacks (a
higher top layer, another spare) were not taken. The masks reach above M3
because the tapped nets and the tie nets lose their old wires, some of which
ran on M4 and M5. Keeping a tapped net's wire and letting the router add a
branch was tried in the partition: the router routed the whole net again and
the masks came out the same, so the stage destroys each changed net's wire.
``doc/change_pol_reve.png`` and ``doc/change_top_reve.png`` (``make
picture-reve``) show the changed nets' wires by layer (M1 blue, M2 red, M3
green, M4 purple, M5 orange) over the cells, with the spares in use in black.

Lattice after the change
------------------------

``make spare-lattice-reve-pol``, ``-top``: every site stays within 22.5 um and
23.0 um of a cluster, and each kind's farthest site from a free spare of it:

=====================  ==============  ==============  ==============  ==============
kind                   ``ulc_pol`` D   ``ulc_pol`` E   ``ulc_top`` D   ``ulc_top`` E
=====================  ==============  ==============  ==============  ==============
INVx2                  24.57 um        24.68 um        24.73 um        24.73 um
NAND2x2                24.35 um        24.35 um        24.62 um        29.92 um
NOR2x2                 24.25 um        24.79 um        26.35 um        29.48 um
AOI22x1                25.54 um        26.24 um        24.84 um        30.08 um
OAI22x1                25.00 um        25.00 um        25.60 um        30.35 um
XOR2x2                 24.68 um        24.68 um        24.79 um        24.79 um
BUFx2                  25.22 um        25.22 um        25.00 um        25.00 um
SDFHx2                 24.25 um        24.25 um        24.19 um        24.19 um
=====================  ==============  ==============  ==============  ==============

The limit is 50 um. ``make spare-lattice-reve-rejects-bad`` used up the 14
NAND2 spares within 45 um of the partition's ring node in a copy of its DEF,
and the check failed with a site 87.3 um from the nearest free NAND2. Within
40 um, 11 spares used, the farthest site was 50.0 um, and the check passed,
so the bad case takes 45 um.

Timing, arrivals and views
--------------------------

=================  ======  ======  ==========================  ==========================
level              kind    rows    largest shift, SS           largest shift, FF
=================  ======  ======  ==========================  ==========================
``ulc_pol``        SRAM    2       +0.00 ps                    +0.00 ps
``ulc_pol``        port    214     +0.06 ps                    +0.03 ps
``ulc_top``        SRAM    6       +0.01 ps                    +0.01 ps
``ulc_top``        port    322     +0.06 ps                    +0.03 ps
=================  ======  ======  ==========================  ==========================

The views written again from rev E's databases have LEFs equal to rev D's and
the same pins and arcs. Their figures move in the ``ring_clk`` domain:
``ring_in_sof`` setup to ``ring_clk`` by +41.0 ps at SS in the partition and
+93.1 ps at the top, since the start of frame now also feeds the new gates,
against a budget of 5 ns, and the ``ring_clk`` minimum period by +40.5 ps and
+42.2 ps, against 10 ns. Other ring pins move by at most 1.9 ps, from the
coupling of the rerouted nets. No ``clk`` arc moves. The review had expected no
Liberty change at all, since ``ring_out`` comes from a port register; the
setup of ``ring_in_sof`` was the exception.

Sign-off
--------

=============================  ==================  ==================  ==================  ==================
figure                         ``ulc_pol`` rev D   ``ulc_pol`` rev E   ``ulc_top`` rev D   ``ulc_top`` rev E
=============================  ==================  ==================  ==================  ==================
verdict                        OPEN: mutants       OPEN: mutants       OPEN: levels        OPEN: levels
setup, SS ``func``             +42.9 ps            +42.9 ps            +47.2 ps            +47.2 ps
hold, FF ``func``              +9.2 ps             +9.2 ps             +10.3 ps            +10.3 ps
setup, SS ``shift``            +760 ps             +760 ps             +227 ps             +226 ps
power, TT workload             10.49 mW            10.49 mW            55.92 mW            55.92 mW
static IR drop                 0.22%               0.22%               0.48%               0.48%
cells added, removed,          299, 0, 0, 0        0, 0, 0, 0          494, 0, 0, 0        0, 0, 0, 0
resized, moved
nets rerouted                  54                  12                  140                 18
synthesized cells (patched     22,068              22,130              30,451 own          30,216 own
RTL)
=============================  ==================  ==================  ==================  ==================

``nets rerouted`` is the sign-off command's count against the previous
revision's DEF: at rev E the 12 and 18 changed nets of the stage and no other.
``frozen`` passed with placement and base layers kept and the unchanged layers
listed, and the goals of no cell touched, the period and the power were met
at both levels. Both verdicts are open only on the partition's mutant row and
the top's ``levels`` check behind it, as at rev D. The rev E synthesis, which
serves the proofs and sign-off's ``equiv`` only, has 62 cells more than rev C's
in the partition and 235 fewer at the top; the layout keeps rev D's cells.

Proofs and own checks
---------------------

``make equiv-reve-pol`` and ``equiv-reve-top`` proved each rev E netlist, with
its 294 and 487 unused spares and tie cells left out by the names of its
spare-cell table, equal to the rev E patched RTL (mode replace, ``scan_en``
held at 0). The proof of rev D against rev C's netlist has no counterpart, as
address 0x03 differs by design. The scan flush, the four-state check of the
routed netlists, flat timing, the clocks at the port registers, the SLVT share
(9.8% and 8.8%), the IR split and the decap count (23,255 and 34,591, equal to
rev D's) passed on rev E.

Not checked
-----------

The stage's fallbacks, a higher top layer and another spare after a pin
without access, were not taken in any run. At the top, a ``REV`` term without
the ring-reset clear is invisible to the bench, since the next node is in
reset too, so the top's term rests on the proof. The rev D inverter
``_43229_`` at the top drives no load after the change. The decaps' benefit
and leakage stay unmeasured, as at rev D.

Later
-----

Release 1.5 redid this route so that the change keeps to M1 to M3 and V1 to
V2: each changed net keeps the rev D wires that still serve it, and the
tapped nets' branches are routed alone. The method, and the way it differs
from the trial above, are in run record "Rev E on five masks and release 1.5".
