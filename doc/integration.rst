weisshorn-ulc integration
=========================

``ulc_top`` is placed in the chip as one hard macro, a strip of 523.584 by
144.72 um between the front end to the north and the fronthaul to the south.
It holds the four hardened partitions ``u_pol0`` to ``u_pol3`` in a row along
its north edge and, in a band below them, its own logic and six
``fakeram7_128x64``. Each level is handed off with its GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF, constraints by mode, pin table and sign-off
timing reports. The views are described in Clock tree, routing and hand-off,
section Hand-off views, and these notes give what the chip needs beyond them.
Ports, handshakes, registers and resets are defined in the interface
specification, which is cited here rather than repeated.

Figures come from the ``make signoff`` run of release 1.3 on a clean
checkout: the sign-off of both levels at the five revisions and the flat
timing, port-clock, IR split, scan flush, lattice and decap checks that it
runs. Rev A's to rev D's figures are those of releases 1.0 to 1.2, which that
run gave again.
Positions are in um from the lower left corner of the top's die, with the top
in R0.

Revisions
---------

Five revisions are delivered, each with its own hand-off package. Rev A runs
``clk`` at 983.04 MHz (1.01725 ns). Rev B runs it at 1,031.25 MHz, the
fronthaul's 25.78125 Gb/s line clock divided by 25, with a period of 969.69 ps.
Rev B was reached by one timing ECO round at each level on rev A's routed
databases (the Flow document, section Timing ECO). Rev C is rev B at the same
clock with the clock of each SRAM gated by its chip enable, a functional ECO on
rev B's routed databases (the specification, section Rev C: SRAM clock
gating). Rev D is rev C with clusters of spare cells and decap fill, a stage on
rev C's routed databases that moves no rev C cell (the specification, section
Rev D: spare cells and decap fill), and is the base for tapeout of the
line-clock part. Rev E is rev D with the register ``REV`` at address 0x03 of
every ring node, built from rev D's spares by a metal-only ECO: its base
layers are rev D's, and only metal and via shapes change (the specification,
section Rev E: metal revision register). The outline, pins and their order,
macros, power grid and the clock tree outside the 14 SRAM branches are the
same in all five, so the outline, pin, reset, ring and scan data below hold
for every revision.

==============================  =====================  =====================  =====================  ======================  =====================
item                            rev A                  rev B                  rev C                  rev D                   rev E
==============================  =====================  =====================  =====================  ======================  =====================
``clk`` period in ``func``      1017.25 ps             969.69 ps              969.69 ps              969.69 ps               969.69 ps
port budgets on ``clk``         406.9 ps in,           387.9 ps in,           as rev B               as rev B                as rev B
                                457.8 ps out           436.4 ps out
partition cells, routed         25,223                 25,229 (6 buffers      25,231 (2 buffers      25,530 (299 spare       25,530 (5 spares
                                                       added, 33 cells        replaced by gates, 2   and tie cells added)    rewired, no cell
                                                       resized)               ties added)                                    added or moved)
top's own cells, routed         39,832                 39,834 (2 added, 19    39,842 (6 buffers      40,336 (494 spare       40,336 (7 spares
                                                       resized, 1 moved)      replaced by gates, 6   and tie cells added)    rewired, no cell
                                                                              ties and 2 enable                              added or moved)
                                                                              buffers added)
SRAM clocks                     free-running           free-running           gated by ``ce``        as rev C                as rev C
spare clusters                  none                   none                   none                   23 a partition, 38 in   as rev D, 5 and 7
                                                                                                     the top's band          spares in use
decap cells, area               none                   none                   none                   23,255 and 5,161.5 um2  as rev D
                                                                                                     a partition, 34,591
                                                                                                     and 7,667.9 um2 at the
                                                                                                     top
power, TT workload              15.5 and 91.5 mW       16.0 and 94.8 mW       10.5 and 55.9 mW       10.5 and 55.9 mW        10.5 and 55.9 mW
``REV`` (0x03) reads            0x0000                 0x0000                 0x0000                 0x0000                  0x0001
GDS, netlist, SPEF, Liberty     rev A's                rev B's                rev C's                rev D's                 rev E's
==============================  =====================  =====================  =====================  ======================  =====================

The power row gives the partition and the whole top, partitions included. A
chip built for one revision can take another's views without a change of
floorplan or grid, but the timing views and the netlists differ and must come
from the same revision.

Outline
-------

=====================  ===========================  ===========================
item                   ``ulc_top``                  ``ulc_pol``
=====================  ===========================  ===========================
die                    523.584 x 144.720 um         123.876 x 106.920 um
die area               75,773 um2                   13,245 um2
core                   521.424 x 142.560 um         121.716 x 104.760 um
core inset             1.08 um on every side        1.08 um on every side
length to height       3.62 to 1                    1.16 to 1
signal routing         M2 to M7                     M2 to M6
pin layers             M4 (east), M5 (north,        M4 (east, west), M5
                       south), M7 (supplies)        (north, south), M6
                                                    (supplies)
=====================  ===========================  ===========================

The partitions and SRAMs stand at fixed places in the top. Origins are the
lower left corners of the placed outlines.

=========================================  ===================  ===================  ===========
instance                                   content              origin (x, y)        orientation
=========================================  ===================  ===================  ===========
``u_pol0``                                 polarization 0,      1.296, 32.400        R0
                                           group 0
``u_pol1``                                 polarization 0,      133.488, 32.400      R0
                                           group 1
``u_pol2``                                 polarization 1,      265.680, 32.400      R0
                                           group 0
``u_pol3``                                 polarization 1,      397.872, 32.400      R0
                                           group 1
``u_group0.u_comb.u_weight_ram.u_ram``     group 0 weights      140.184, 2.160       MY
``u_group0.u_corr.u_ac_ram.u_ram``         group 0, a and c     187.164, 2.160       R0
``u_group0.u_corr.u_b_ram.u_ram``          group 0, b           234.090, 2.160       R0
``u_group1.u_comb.u_weight_ram.u_ram``     group 1 weights      272.700, 2.160       MY
``u_group1.u_corr.u_ac_ram.u_ram``         group 1, a and c     319.680, 2.160       R0
``u_group1.u_corr.u_b_ram.u_ram``          group 1, b           366.606, 2.160       R0
=========================================  ===================  ===================  ===========

The partitions stand at a pitch of 132.192 um with channels of 8.316 um and
span y = 32.400 to 139.320. The SRAMs are 16.72 by 21.60 um. The rows above
the partitions hold the ``fe*`` port buffers, and the band below them the
top's logic.

Keep-outs and routing over the top
----------------------------------

The LEF abstract blocks M1 to M7 and the threshold implant layers over the
whole die, with no opening between the M7 straps. The chip may route over the
top on M8 and M9 only. The top's parasitics were extracted with nothing above
M7, so the coupling of chip wires over it is not in the top's SPEF or in its
timing views.

The signal pins lie on the platform's M4 and M5 tracks (pitch 48 nm, offset
12 nm). They stay on the chip's tracks, laid with the same offsets, when the
top is placed in R0 with its origin at an x that is a multiple of 0.432 um and
a y that is a multiple of 2.16 um. A mirrored placement puts them half a pitch
off the tracks. The top places its own
partitions and SRAMs by the same rule, because pins off that grid lost router
access (see Clock tree, routing and hand-off, section Routing).

Pins
----

North and south pins are M5 shapes of 0.024 by 0.084 um at the die edge, and
east pins M4 shapes of 0.084 by 0.024 um. Neighbouring pins stand 0.384 um
apart, except ``clk`` and ``rst_n``, which are 0.768 um apart. The exact
position of every pin is in the pin table of the hand-off.

================================================  =====  =====  ===================
pins                                              edge   layer  span (um)
================================================  =====  =====  ===================
``fe0_*``: data, valid, first, sb, sym, ready     north  M5     x 48.396 to 77.580
``fe1_*``                                         north  M5     x 180.924 to 210.108
``fe2_*``                                         north  M5     x 313.452 to 342.636
``fe3_*``                                         north  M5     x 445.980 to 475.116
``fh0_*``: data, valid, sb, sym, ready            south  M5     x 166.668 to 183.180
``clk``                                           south  M5     x 261.804
``rst_n``                                         south  M5     x 262.572
``fh1_*``                                         south  M5     x 340.476 to 356.988
``ring_clk``                                      east   M4     y 7.404
``ring_rst_n``                                    east   M4     y 7.788
``ring_in[7:0]``, ``ring_in_sof``                 east   M4     y 8.172 to 11.244
``ring_out[7:0]``, ``ring_out_sof``               east   M4     y 11.628 to 14.700
``scan_en``                                       east   M4     y 15.084
``scan_in[19:0]``                                 east   M4     y 15.468 to 22.764
``scan_out[19:0]``                                east   M4     y 23.148 to 30.444
================================================  =====  =====  ===================

Each ``feN`` group lies above the ``fe_*`` pins of ``u_polN``. The west edge
has no pins.

Power
-----

The supply pins are the top's M7 straps, which run north to south over the
whole strip, partitions included.

=======================  ====================  ====================
item                     ``VDD``               ``VSS``
=======================  ====================  ====================
layer, direction         M7, vertical          M7, vertical
straps                   49                    49
width                    0.544 um              0.544 um
pitch                    10.8 um               10.8 um
first strap, left edge   x = 3.480             x = 2.808
last strap, left edge    x = 521.880           x = 521.208
extent                   y = 1.071 to 143.649  y = 1.071 to 143.649
=======================  ====================  ====================

Each ``VSS`` strap lies 0.128 um west of a ``VDD`` strap. Below M7 the top
has rails of 0.018 um on M1 and M2 and, in the row areas, vertical straps of
0.12 um on M5 and horizontal straps of 0.288 um on M6, both at a pitch of 5.4
um. Each partition's supply pins are its M6 straps (0.288 um at a pitch of 5.4
um, 20 a rail), which the top's M7 straps reach through V6. The top's V6 arrays
use a cut pitch of 0.34 by 0.08 um, because arrays at the stock pitch broke
the cut spacing rule.

The chip joins its grid to the top with horizontal M8 straps across the
strip and V7 vias onto the M7 straps. Every one of the 49 straps of each rail
must be reached, since the top's analysis takes all of them as sources. The
pitch of the M8 straps and the cut pitch of the V7 arrays are the chip's
choice and must pass the chip's DRC. This join was not built or checked at
this level.

IR drop
~~~~~~~

The static analysis of each level holds every supply pin shape at the ideal
supply of 0.7 V, with the power of the workload run at TT. That power is
15.5 mW for each partition and 91.5 mW for the whole top, partitions
included, at rev A, 16.0 mW and 94.8 mW at rev B, and 10.5 mW and 55.9 mW at
rev C, rev D and rev E, whose gated SRAMs draw their clock energy only in the cycles
with ``ce`` high. The SRAM power in it is what the typical Liberty view and the
configured 2.0 mW for each ``fakeram7_64x256`` and 1.0 mW for each
``fakeram7_128x64`` give. Because the drops of the levels add, the
specification's limit of 3% per rail is shared as 1.5% for the partition and
1.5% for the top. Percentages are of 0.7 V.

=========================================  ====  =====  ===================  ===================  ===================  ===================  ===================
figure                                     rail  limit  rev A                rev B                rev C                rev D                rev E
=========================================  ====  =====  ===================  ===================  ===================  ===================  ===================
partition, own grid (sign-off)             VDD   1.5%   0.25% (1.77 mV)      0.27% (1.85 mV)      0.22% (1.54 mV)      0.22% (1.55 mV)      0.22% (1.55 mV)
partition, own grid (sign-off)             VSS   1.5%   0.28% (1.96 mV)      0.29% (2.05 mV)      0.22% (1.54 mV)      0.22% (1.56 mV)      0.22% (1.56 mV)
top, worst point (sign-off)                VDD   1.5%   0.79% (5.55 mV)      0.82% (5.74 mV)      0.47% (3.27 mV)      0.47% (3.27 mV)      0.47% (3.27 mV)
top, worst point (sign-off)                VSS   1.5%   0.80% (5.59 mV)      0.83% (5.78 mV)      0.48% (3.36 mV)      0.48% (3.35 mV)      0.48% (3.35 mV)
top, at the partitions' pins (IR split)    VDD          0.66% (``u_pol0``)   0.69% (``u_pol0``)   0.45% (``u_pol0``)   0.45% (``u_pol0``)   0.45% (``u_pol0``)
top, at the partitions' pins (IR split)    VSS          0.65% (``u_pol0``)   0.68% (``u_pol0``)   0.44% (``u_pol0``)   0.44% (``u_pol0``)   0.44% (``u_pol0``)
both levels (IR split)                     VDD   3%     0.92%                0.95%                0.67%                0.67%                0.67%
both levels (IR split)                     VSS   3%     0.93%                0.97%                0.66%                0.67%                0.67%
=========================================  ====  =====  ===================  ===================  ===================  ===================  ===================

At rev A and rev B the top's worst points lie at the weight SRAM of group 0
(``VDD``) and the ``b`` SRAM of group 1 (``VSS``). At rev C, with the SRAMs
gated, both lie at the leaf clock buffer ``clkbuf_leaf_47_clk`` of the band
(x = 135.2 um). The split gives the chip's grid no share of the 3%. Any drop in
the chip's grid at the top's M7 straps, along them between the M8 crossings,
and in the V7 vias adds to every figure above, and the specification's limit
holds at the cells only while that drop stays within what the two levels leave
unused: 2.08% on ``VDD`` and 2.07% on ``VSS`` at rev A, 2.05% and 2.03% at rev
B, 2.33% and 2.34% at rev C, 2.33% and 2.33% at rev D and rev E. A chip that may carry rev A or rev B must keep to
their smaller room.

Clocks
------

============  ===========  ===========  ============  ============  ============  ============
clock         edge, layer  position     mode          rev A         rev B         rev C
============  ===========  ===========  ============  ============  ============  ============
``clk``       south, M5    x 261.804    func          1017.25 ps    969.69 ps     969.69 ps
``clk``       south, M5    x 261.804    shift         10 ns         10 ns         10 ns
``ring_clk``  east, M4     y 7.404      func, shift   10 ns         10 ns         10 ns
============  ===========  ===========  ============  ============  ============  ============

``ring_clk`` is asynchronous to ``clk``. Each clock has one tree in the top,
which feeds the partitions' clock pins and the top's own registers, and each
partition has a tree of its own behind its pin. The port budgets below count
from the mean clock arrival at the top's registers, so the chip must clock the
registers that meet the top's ports at that arrival. The table gives the
mean arrival at the top's port registers from the sign-off run, counted from
the clock pin.

=============================================================  ======  ================  ================  ================
figure                                                         corner  rev A             rev B             rev C
=============================================================  ======  ================  ================  ================
``clk``, mean arrival at the 95 port registers                 SS      304.7 ps          304.7 ps          306.0 ps
``clk``, mean arrival at the 95 port registers                 TT      222.5 ps          222.5 ps          223.3 ps
``clk``, mean arrival at the 95 port registers                 FF      176.9 ps          176.9 ps          177.5 ps
``clk``, largest distance of a port register from mean         SS      9.1 ps            9.1 ps            14.4 ps
``clk``, largest distance of a port register from mean         FF      9.3 ps            9.3 ps            9.1 ps
``ring_clk``, mean arrival at the 56 port registers            SS      287.0 ps          287.0 ps          287.1 ps
``ring_clk``, mean arrival at the 56 port registers            TT      220.8 ps          220.7 ps          220.9 ps
``ring_clk``, mean arrival at the 56 port registers            FF      183.0 ps          182.9 ps          183.1 ps
``ring_clk``, largest distance of a port register from mean    SS      3.8 ps            3.8 ps            3.8 ps
``ring_clk``, largest distance of a port register from mean    FF      3.2 ps            3.2 ps            3.2 ps
``clk``, earliest and latest sink of the top's tree            SS      113.2, 336.2 ps   113.2, 336.2 ps   113.2, 339.8 ps
``ring_clk``, earliest and latest sink of the top's tree       SS      187.0, 293.1 ps   187.0, 293.1 ps   187.1, 293.2 ps
=============================================================  ======  ================  ================  ================

Sign-off holds the port registers at 5% of the period (50.9 ps at rev A, 48.5 ps
at rev B and rev C) on ``clk`` in ``func`` and 0.5 ns otherwise. The rev B rounds left the
trees as they were. The earliest and latest sinks are from the
final stage's latency report, with the timing derates applied, and the
earliest ``clk`` sink is the clock pin of ``u_pol1``. The port-clock check
compares the clock arrival on both sides of every partition pin and finds at
most 17.1 ps between them at all three revisions (SS, ring inputs of
``u_pol3``), against its limit of 30 ps.

In rev C each SRAM's clock passes its gate, whose clock pin loads the tree
net that fed the replaced buffer a little more. The registers on those feed
nets see their clock up to 5.7 ps later at SS in the partition and up to
14 ps off the mean at the top's port registers of ``u_group0.u_comb``, within
the specification's 5% of the period (48.5 ps). The SRAM clock arrivals
against rev B are given in the run record "Rev C and release 1.1". Thirteen
are within 4.0 ps. The late clock of the weight SRAM of group 0 at the top
moves 5.7 ps at SS and 6.7 ps at FF, over the specification's 5 ps.

Port budgets
~~~~~~~~~~~~

The budgets are those of the constraints, arranged as in Constraints, section
Port budgets of the top. Every ``-min`` delay is 0. Every input, the clocks
included, is driven by ``BUFx4_ASAP7_75t_R``, and every output drives 3 fF.
Both clocks have a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.

===========================================  ==========  ======  ======================  ================  ================
ports                                        clock       mode    budget                  rev A             rev B
===========================================  ==========  ======  ======================  ================  ================
``feN_data``, ``_valid``, ``_first``,        ``clk``     func    input, 40% of period    406.9 ps          387.9 ps
``_sb``, ``_sym``
``feN_ready``                                ``clk``     func    output, 45% of period   457.8 ps          436.4 ps
``fhG_data``, ``_valid``, ``_sb``, ``_sym``  ``clk``     func    output, 45% of period   457.8 ps          436.4 ps
``fhG_ready``                                ``clk``     func    input, 40% of period    406.9 ps          387.9 ps
``ring_in*``                                 ring_clk    both    input                   5000 ps           5000 ps
``ring_out*``                                ring_clk    both    output                  5000 ps           5000 ps
``scan_in`` 0 to 2, 4 to 6, 8 to 10,         ``clk``     func    input 40%, output 45%   406.9, 457.8 ps   387.9, 436.4 ps
12 to 14, 16 to 18 and ``scan_out`` alike
``scan_en``                                  ``clk``     func    input, 40% of period    406.9 ps          387.9 ps
``scan_in``, ``scan_out`` 3, 7, 11, 15, 19   ring_clk    both    input 40%, output 45%   4000, 4500 ps     4000, 4500 ps
every port on ``clk``                        ``clk``     shift   input 40%, output 45%   4000, 4500 ps     4000, 4500 ps
``rst_n``, ``ring_rst_n``                    own clock   both    input delay 0, bounded  1000 ps           1000 ps
                                                                 inside by max delay
===========================================  ==========  ======  ======================  ================  ================

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis,
so neither mode times a change of it, and no capture mode is constrained. The
reset bound of 1.0 ns ignores clock latency and covers every path from the pin
to the synchronizers of the top and of every partition. The reset pins have no
hold check and no port budget.

Resets
------

Both resets are active low and asynchronous, and each level synchronizes each
of them with its own two flops. The interface specification, section Resets,
defines what each reset does alone and with the other.

==============  ============  ==============================================  ========================================
reset           clock         minimum length                                  after release
==============  ============  ==============================================  ========================================
``rst_n``       ``clk``       8 ``clk`` cycles low, with ``clk`` running      ``feN_ready`` rises after the later
                                                                              release, within the time that the
                                                                              interface specification gives
                                                                              (section Resets)
``ring_rst_n``  ``ring_clk``  4 ``ring_clk`` cycles low, and 2 ``clk``        frames are taken from 8 ``ring_clk``
                              cycles where ``ring_clk`` is the faster clock   cycles after the top node's release
==============  ============  ==============================================  ========================================

The resets may be asserted and released in any order. Assertion and release
take effect two cycles after the pin on the level's own clock. The core waits
for the ring to leave reset before it fetches its settings and initializes, so
``feN_ready`` rises only after both resets are released. A frame that starts
within 8 ``ring_clk`` cycles of the top node's release is dropped whole, and
the chip's ring master starts its first frame after that time. Settings
written over the ring while ``rst_n`` is low are used by the initialization
that follows its release.

Control ring
------------

The ring carries four-byte frames, one byte a ``ring_clk`` cycle, with
``ring_in_sof`` high on the first byte. It enters and leaves on the east edge.
The top's own node takes each byte first. The ring then runs through the
partitions from east to west, entering each at its east edge and leaving at
its west edge across one channel. The return register ``ulc_ring_ret``
carries it back along the band to ``ring_out``, which is registered.

====  ====================  ===================================================
hop   node                  ring enters from
====  ====================  ===================================================
0     top, ``u_ring``       ``ring_in``, ``ring_in_sof`` on the east edge
1     ``u_pol3``            the top's node
2     ``u_pol2``            ``u_pol3``
3     ``u_pol1``            ``u_pol2``
4     ``u_pol0``            ``u_pol1``
--    ``ulc_ring_ret``      ``u_pol0``, and drives ``ring_out`` on the east edge
====  ====================  ===================================================

A byte takes six ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. The
frame format, hop counts and registers are given in the interface
specification, section Control ring.

Scan
----

The top has 20 scan chains with ports on the east edge. In ``shift`` both
clocks run at 10 ns (100 MHz) and ``scan_en`` is 1. Each chain shifts on one
clock only. Lengths and polarity are from the scan flush run. An inverted
chain gives at ``scan_out`` the complement of the bits that entered at
``scan_in``.

===============  ========================  ============  ======  ==========
scan port        chain                     clock         flops   polarity
===============  ========================  ============  ======  ==========
4p, p = 0 to 3   chain 0 of ``u_polp``     ``clk``       1,326   true
4p + 1           chain 1 of ``u_polp``     ``clk``       1,326   true
4p + 2           chain 2 of ``u_polp``     ``clk``       1,324   true
4p + 3           chain 3 of ``u_polp``     ``ring_clk``  104     true
16, 17, 18       top's own                 ``clk``       1,775   inverted
19               top's own                 ``ring_clk``  123     inverted
===============  ========================  ============  ======  ==========

The scan flush run shifted a pattern and a walking one through every chain
of the routed netlist and found no wrong cycle. Capture is not simulated.

Spare cells and decaps
----------------------

Rev D holds clusters of spare cells for metal-only fixes and decap cells in the
gaps of the rows. Every cluster has the same 13 cells, all LVT:

=====================  =====  ==========================================
cell                   count  pins
=====================  =====  ==========================================
INVx2_ASAP7_75t_L      2      ``A`` to ``Y``
NAND2x2_ASAP7_75t_L    2      ``A``, ``B`` to ``Y``
NOR2x2_ASAP7_75t_L     2      ``A``, ``B`` to ``Y``
AOI22x1_ASAP7_75t_L    1      ``A1``, ``A2``, ``B1``, ``B2`` to ``Y``
OAI22x1_ASAP7_75t_L    1      ``A1``, ``A2``, ``B1``, ``B2`` to ``Y``
XOR2x2_ASAP7_75t_L     1      ``A``, ``B`` to ``Y``
BUFx2_ASAP7_75t_L      1      ``A`` to ``Y``
SDFHx2_ASAP7_75t_L     2      ``CLK``, ``D``, ``SE``, ``SI`` to ``QN``
TIELOx1_ASAP7_75t_L    1      ``L``, the cluster's net ``spare_<cluster>_tie_low``
=====================  =====  ==========================================

Every input of a spare, the flops' clocks too, is on the cluster's tie net,
and every output is open. A fix cuts the inputs it needs from the tie net in
metal and wires them to the logic, and a spare flop's ``CLK`` then goes to a
leaf net of the tree. The clusters stand on a 25 um lattice: 23 in each
partition, in all four instances, and 38 in the top's band, none in the
channels or the port-buffer rows, so every site of those regions lies within
25 um of a cluster's cells (22.5 um at most in the partition and 23.0 um in
the band). ``spare_cells.tsv`` in the rev D package lists every spare by
cluster, instance, cell and place. A repair wire of 25 um adds about 11 ps to
an x2 driver at SS, and a fix at the worst distance needs about 40 ps of setup
slack.

The decaps are the kit's DECAPx1 to DECAPx10 of the three thresholds, 23,255
cells of 5,161.5 um2 in each partition and 34,591 of 7,667.9 um2 in the top's own
rows, in every gap that one fits. They are physical cells and in no netlist.
The kit's Liberty has no decap model and no dynamic drop analysis was made, so
neither their benefit nor their leakage is measured. A later stage on rev D
must remove fillers by master name only, since the kit's decaps are spacers
like the fillers, and ``make decap-count-pol``, ``-top`` compare a database's
decap count with rev D's.

Each SRAM's and port register's clock arrival is within 0.13 ps of rev C's at
SS and FF in the partition and 0.10 ps at the top, no rev C cell was added,
removed, resized or moved, and every clock net keeps rev C's wires. The tie
route moved 31 nets in the partition and 102 at the top, each with more than
60 ps of setup and 25 ps of hold slack, and none lost more than 1.7 ps (3.7 ps
at the top) of setup slack at a load.

Rev E takes the first spares. ``REV`` bit 0 of each level's ring node is built
from five spares of cluster x3y1 in the partition and six of x11y1 and one of
x10y1 in the top's band (the specification, section Rev E: metal revision
register). Their inputs left the tie net and their outputs drive the term,
and the spares keep their ``spare_`` names. ``spare_cells.tsv`` in the rev E
package marks each spare used or free, with the net it drives and that net's
loads, and ``rev_gates.tsv`` gives each gate of the term. The lattice check
reads the nets: after rev E every site lies within 26.2 um of a free spare of
each kind in the partition (rev D: 25.5 um) and within 30.4 um in the band
(rev D: 26.4 um), against a limit of 50 um, so a later metal revision finds
every kind near any place. ``masks.txt`` lists the layers whose shapes rev E
changed: M1 to M3 and V1 to V2 at both levels, five masks. Each changed net
keeps every rev D wire that still serves it: a tapped net gains only a branch
from the spare's input to its nearest M2 or M3 segment, and a tie net loses
only the branch to each pin that a spare gave up. ``_17706_`` at the top, which
lost its only load, keeps its wire from the inverter ``_43229_`` as a stub up
to its V2 via, which was taken off the flop's pin. The sign-off configurations
freeze V3, M4 and every layer above. No cell was added, removed, resized or
moved at either level, and each SRAM's and port register's clock arrival is
within 0.04 ps of rev D's.

Sign-off timing
---------------

Rev A is timed at 1.01725 ns and rev B at 0.96969 ns, with 5% OCV, SS being
0.63 V and 100 C. Flat timing uses the flow's own extraction, and the other
rows use sign-off's.

=======================================  ======  ======  ===========  ===========  ==================================
figure                                   mode    corner  rev A        rev B        worst path at rev A
=======================================  ======  ======  ===========  ===========  ==================================
top, setup                               func    SS      +73.8 ps     +48.2 ps     inside ``u_group0.u_solve.u_recip``
top, hold                                func    FF      +9.5 ps      +10.5 ps     ``u_group0.phase[8]`` to a scan input
top, setup at an output                  func    SS      +168.0 ps    +141.9 ps    ``scan_out[1]``
top, hold at an output                   func    FF      +44.3 ps     +44.3 ps     ``fh1_data[16]``
top, setup                               shift   SS      +226.3 ps    +226.3 ps    ``ring_rst_n`` to ``u_pol0``
top, flat with the partitions, setup     func    SS      +66.1 ps     +39.3 ps     inside ``u_group0.u_solve.u_recip``
top, flat with the partitions, hold      func    FF      +8.6 ps      +11.0 ps     ``u_group0.phase[8]`` to a scan input
top, flat with the partitions, setup     shift   SS      +234.1 ps    +234.1 ps    ``ring_rst_n`` to ``u_pol0``
partition, setup                         func    SS      +73.3 ps     +44.3 ps     inside ``u_track.u_recip``
partition, hold                          func    FF      +9.5 ps      +10.4 ps     ``ring_in[5]`` to ``u_ring``
partition, setup                         shift   SS      +761.4 ps    +760.5 ps    ``rst_n`` to ``u_rst_sync``
=======================================  ======  ======  ===========  ===========  ==================================

The top is timed in sign-off with the partitions' Liberty views of the same
revision, and flat timing links the routed netlists of both levels with the
partition's SPEF on every instance. TNS is zero in every row. At rev B the
worst setup paths are still in the reciprocals of the tracker and the solvers,
and the worst hold ends are scan and data hops of a few picoseconds more than
rev A's, since the rounds buffered every end under 11 ps.

Typical-only SRAM views
-----------------------

``fakeram7_64x256`` and ``fakeram7_128x64`` have only a typical timing and
power view, so every figure that depends on them is an estimate.

=========================================  ===================================================
figure                                     dependence on the SRAM views
=========================================  ===================================================
slack of paths into and out of an SRAM     the typical view is used at SS and FF, with a derate
                                           of 0.90 and 1.10 in place of 0.95 and 1.05
power of each level, every revision        SRAM power is what the typical view and the
                                           configured 2.0 and 1.0 mW give
IR drop, every row of its table            follows from that power
=========================================  ===================================================

The worst paths in the sign-off timing table touch no SRAM.

Open items
----------

The design is not signed off. In the ``make signoff`` run of release 1.5 each
level is SIGNOFF OPEN at every revision: the partition on its mutant score
alone, the top on its ``levels`` check alone, which stays open while the
partition is.

======================================  ==================================================
item                                    state
======================================  ==================================================
partition mutants, every revision       25 of 30 caught, 26 needed, listed as pending
top ``levels`` check, every revision    open while the partition's run is open
rev C clock of group 0's weight SRAM    5.7 ps after rev B's at SS, against 5 ps, listed
                                        as pending
rev D decaps                            no Liberty model and no dynamic drop analysis:
                                        benefit and leakage not measured
rev E ``REV`` term at the top           a missing ring-reset clear would not show in the
                                        bench; the term rests on the proof against the
                                        patched RTL
rev E stub of ``_17706_``               eight elements of rev D's wire (M2 to M4) stay
                                        on an output without a load, so that V3 and M4
                                        stay unchanged
chip grid to the M7 straps              not built or checked at this level
chip wires over the top                 coupling not in the top's parasitics
change of ``scan_en``, capture          not timed
======================================  ==================================================

The five surviving mutants of the partition change no output by a reading of
the RTL and in cycle-by-cycle comparisons of every output. The sign-off
command's proofs do not decide them within its limits, and rerun with 1,800 s
only survivor 22 was proved to change no output (run record "Mutants"). Rev C's
draw from the patched RTL keeps four of them and adds one, in the normalizing
shift of the tracker, which changes the shift only where the update's U is 0
with or without it, so no output changes. Rev D and rev E have rev C's draw.
The top's own mutant draw passes with 28 of 30 and 17 of 20.
