Physical flow
=============

The block is laid out as one partition, ``ulc_pol``, hardened once and placed
four times in the top, ``ulc_top``. Each level runs the same stages under make:
synthesis, floorplan, power grid, scan flop swap and global placement with scan
stitching. The stage scripts are in ``flow/scripts``, the settings of each level
in ``flow/config/LEVEL.tcl`` (grouped by stage) and the constraints in
``flow/sdc`` (see doc/constraints.rst). The tools that run each stage are named
in ``tools/README.rst``. Results go to ``build/flow/LEVEL``, with an ``.odb``
and a ``.def`` after every layout stage.

Make targets
------------

=======================  ================================================================
target                   result
=======================  ================================================================
``synth-pol``            ``synth/netlist.v``, mapped to the slow corner, LVT, RVT and SLVT
``floorplan-pol``        ``2_1_floorplan``, ``2_2_pdn`` and ``2_3_scan`` (scan flops swapped)
``place-pol``            ``3_1_stitch`` and ``3_2_place``, with ``3_2_place.v`` and reports
``abstract-pol``         ``abstract/ulc_pol.lef``, ``ulc_pol_slow.lib``, ``ulc_pol_fast.lib``
``equiv-pol``            proof of ``3_2_place.v`` against the RTL
``check-floorplan-pol``  the placed partition against the floorplan and scan targets
``synth-top`` ...        the same stages for the top, on the routed partition's views
=======================  ================================================================

The top is built on the views of the routed partition (``views/``), so its
synthesis, floorplan and placement see the clock-to-output of the partition's
built tree. ``POL_VIEWS=abstract`` builds it on the abstract of the placed
partition instead, which serves only to start the top early.

A stage runs again only when the content of its inputs changes. Each stage keeps
a file of SHA-256 sums of its inputs (the RTL and file list, scripts, settings,
constraints and the sums of the stage before) and rewrites it only when a sum
differs, so a new date alone starts nothing. ``NUM_THREADS`` (8 by default)
sets the threads of every tool.

Partition floorplan
-------------------

The outline follows from the synthesized netlist. ``flow/scripts/outline.py``
adds up the LEF area of every cell, with each flop that the scan step will swap
counted at the size of its scan twin, and the two SRAMs. The core is that area
over 52%, 0.86 times as tall as it is wide, rounded up to whole sites and rows,
and the die adds 1.08 um on each side for the pins.

=================================  ==================
quantity                           value
=================================  ==================
cells after the scan swap          21,854, 3,512 um2
SRAMs, 2 x 33.25 x 46.8 um         3,112 um2
core at 52%                        121.716 x 104.76 um
die                                123.876 x 106.92 um
=================================  ==================

The figures are those of the frozen RTL.

The two ``fakeram7_64x256`` are found by their master name and stand on the
core's west and east edges, centred in height. All their pins are on the left
edge, so the west one is mirrored (MY) and the east one is not, and both pin
faces look at the datapath between them. Rows stop 1.08 um from each SRAM. A
4.32 um strip beside each pin face is held to 40% density during global
placement, to leave room for the hold buffers of the SRAM inputs, and is
cleared before legalization, which would treat it as a hard blockage.

Taps are placed every 25 um by the tap command. Rows narrower than 14 um that
it leaves without a tap get one at each end from ``short_rows.tcl``.

Partition pins
--------------

The pin order of each level is kept in ``flow/config/LEVEL_pins.toml``. It
lists the port groups of every edge in their order along the edge, and for each
group its ports from west to east or from south to north, its layer, its pitch
and the rule that places it. ``flow/scripts/pins.py`` gives every pin its place
from that file and the floorplan stage places them, so a change of order is a
change of that one file and runs the floorplan again. The floorplan check holds
the placed pins of each level to its own file: every port on its group's edge
and layer, in the listed order, no closer than the group's pitch, and no port
missing or added. North and south pins are on M5, east and west pins on M4.

======  =================================================  ==================================================
edge    pins                                               placement
======  =================================================  ==================================================
north   ``fe_data``, ``fe_valid``, ``fe_first``,            spread over the datapath between the SRAMs
        ``fe_sb``, ``fe_sym``, ``fe_ready``
south   ``bm_*``, ``clk``, ``rst_n``, ``ring_clk``,         beam bus west of ``clk``, which is at the centre,
        ``ring_rst_n``, ``scan_en``, ``scan_in``,           test, ring clock and reset pins east of it
        ``scan_out``
east    ``ring_in``, ``ring_in_sof``                        under the SRAM
west    ``ring_out``, ``ring_out_sof``                      at the same heights as the east pins
======  =================================================  ==================================================

The ring flows from east to west, so equal heights on both sides make each
hop a straight wire across one channel of the top.

Power grid
----------

The partition has rails on M1 and M2, straps of 0.12 um on M5 and 0.288 um on
M6 at a pitch of 5.4 um, and its supply pins on the M6 straps. Each SRAM's
supplies are M4 bars, reached by M5 straps over the macro. The top adds M7
straps of 0.544 um at a pitch of 10.8 um over the whole strip. They are its
supply pins, and they join each partition's M6 straps through a macro grid.
Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um to keep the cut
spacing rule. The stage stops if a supply pin is left without a net or a grid
fails ``check_power_grid``, and placement checks again after repair.

Scan
----

After the power grid, every ``DFFHQN`` flop becomes the ``SDFH`` flop of the
same drive and threshold (``DFFLQN`` becomes ``SDFL``), with ``SE`` on
``scan_en``. ``DFFHQx4`` has no scan twin, so synthesis does not use it. Flops
inside ``ulc_sync`` instances stay plain, which synthesis keeps as a module of
its own for that reason, and so no chain can end on a synchronizer stage.

After a first global placement the flops of each clock are split into vertical
stripes of equal count, one a chain, and walked in rows of 2 um, turning at each
row. Each chain is turned so that it ends at the flop nearest its ``scan_out``
pin, because that path is timed in ``func``. ``SDFH`` has only ``QN``, so each
stage inverts, which shifting does not mind.

=========  ================================  ================================
level      ``clk``                           ``ring_clk``
=========  ================================  ================================
partition  3 chains, ports 0 to 2            1 chain, port 3
top        3 chains, ports 16 to 18          1 chain, port 19
=========  ================================  ================================

Top ports 4p to 4p+3 are the chains of partition ``u_polp``.

Placement
---------

Placement runs with the slow and fast corners loaded and the clock wires
estimated on M5. After the stitch, a timing-driven global placement starts from
the first one, then the design rules and setup are repaired against 969.69 ps
and the cells are legalized. Setup repair runs twice, first aiming 20 ps past
the period and then at it, which left the top's worst path 90 ps better than
one pass on one version of the RTL. Repair may use SLVT cells, and afterwards the SLVT
cells with the most slack go back to LVT until they are at most 27% of the
cells, below rev A's limit of 28%. The stage reports slack at 969.69 ps and at
1017.25 ps for both corners, the 20 worst paths with their depth in cells, the
cell counts by threshold and the utilization. It stops on a macro outside the
die, off the placement grid or overlapping another, and on any finding of
``check_setup``.

Top floorplan
-------------

The top is a strip with the four partitions in a row along its north edge,
``u_pol0`` at the west end. The channels have no rows and carry wires only.
Twelve rows (3.24 um) above the partitions hold the ``fe*`` port buffers, and
a band of 32.40 um below them holds the top's logic and its six
``fakeram7_128x64``. Each group's three SRAMs stand on the core's south edge
under the partition column that the group sits under, group 0 under ``u_pol1``
and group 1 under ``u_pol2``, 30.24 um apart. The first is mirrored so that the
pin faces of the first two look at each other, and the third faces the logic
between it and the second.

The band is taller than the plan's 25 um because the top's own logic came out
at about twice its estimate. Over an SRAM only M6 and a narrow strip of M2 and
M4 pass along the band, and the partitions above it own M1 to M6, so a band of
25.92 um with SRAMs 15.12 um apart left 18,467 global-route edges over
capacity. At 32.40 um and 30.24 um the same placement routed with none (see
runs/). Partitions and SRAMs stand on the M4 and M5 track grid, 0.432 um in x
and 2.16 um in y, because pins off that grid lost router access.

==================================  ===============================================
quantity                            value
==================================  ===============================================
partition pitch                     132.192 um, channels of 8.316 um
core height                         3.24 + 106.92 + 32.40 = 142.56 um
die                                 523.584 x 144.72 um, 3.62 to 1
==================================  ===============================================

The ``fe*`` pins stand straight over the matching partition pins, read from
the partition's LEF. ``fh0_*`` and ``fh1_*`` are on the south edge
under their groups, ``clk`` and ``rst_n`` at its centre, and the ring, scan and
scan enable pins on the east edge beside the band. The top routes M2 to M7.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed level and its settings to the
targets: utilization at the partition's floorplan within 3 points of 52%, no
row or cell within an SRAM's 1.08 um keep-out, every pin on its edge, SRAM pin
faces turned to their centre, the chain count per clock with lengths within
10% of each other and every scan flop in a chain, no layer above M6 in the
partition or M7 in the top, channels of at most 10 um and a strip between 3.5
and 4.5 times as long as it is tall. ``tests/test_check_floorplan.py`` runs it
on ``tests/cases/floorplan_bad`` and expects it to fail.

Layout pictures
---------------

The pictures show the routed floorplan against the data flow. Standard cells
are coloured by unit and explained in a legend, SRAMs and partitions are
outlined with their instance names (the top's SRAMs are named in the band
only), and the pins are marked on their edges and labelled by group. In the
partition and in the band of the top, each instance is also named where its
cells are densest. Supply straps, filler and tap cells are not drawn.

``make picture-pol`` draws ``layout.png`` of the partition, and
``make picture-top`` draws ``layout.png`` of the whole top and
``layout_band.png``, the band below the partitions cut into a west and an east
half. Both read ``final.def`` and ``final.v`` of the level and run
``flow/scripts/picture.py`` in KLayout's Python. ``doc/layout_pol.png``,
``doc/layout_top.png`` and ``doc/layout_top_band.png`` are copies of these
files.

Only registers, clock gates and SRAMs keep their hierarchical names after
synthesis. Every other cell takes the instance of the registers that its output
reaches, found by walking back from the register inputs through the routed
netlist. The nearest instance is taken, and among instances at the same depth
the most common one. Cells that reach no register, such as output port buffers,
take the instance of the registers that drive them. At the top, the buffers
between the ports and the partitions' pins are a unit of their own. The clock
trees and the scan enable tree serve every unit and stay grey. In the rev A
layouts 2.3% of the partition's cells and 2.6% of the top's are grey, nearly
all of them buffers of these trees.

Timing ECO
----------

Rev B runs ``clk`` at 969.69 ps (1,031.25 MHz) and is reached by timing ECO
rounds on rev A's routed databases, the partition first and then the top. A
round may resize cells, swap them between the L, R and SL flavours of one
footprint, add buffers and place the cells that it adds or resizes. It changes
no logic and adds no flop. The RTL, outline, pins and their order, macros,
power grid and clock tree stay as rev A has them, so rev A's scripts and
database are untouched and ``make`` still builds rev A.

Each round is an OpenROAD script, ``eco/LEVEL_roundN.tcl``, which make applies
to a copy of the routed database of the stage before (rev A's ``6_final.odb``
for round 1). It sets the level's margins and cell budget, with the reasons
that the paths give, and runs the steps below from ``eco/round.tcl``. Make first times that copy in each mode and corner, one session
each, with ``eco/paths.tcl`` and the start's own extraction (``6_final.spef``),
and keeps the reports and the slack of every end under ``reports/start``. The
round then reads the database with both corners, the same extraction and the
constraints at the rev B period, and:

#. removes the fillers and opens an incremental global route;
#. repairs setup up to its margin with ``scan_en`` held low, by sizing,
   threshold swaps and buffering only, with the clock tree under
   ``dont_touch`` and no pin swap, cloning, remapping, cell move or register
   copy;
#. puts one ``BUFx2`` in front of each register or macro data pin whose hold
   slack at the fast corner, in func or shift, is under the hold margin;
#. legalizes with every unchanged cell ``LOCKED``, so that only the added and
   resized cells can move, and sets them ``PLACED`` again afterwards;
#. removes the wires of every net on an added or resized cell (a threshold swap
   keeps its footprint and its wires), closes the incremental global route and
   routes again.

The round stops on a router marker, an antenna violation, a signal net without
wires, or more touched cells than its budget of about 1% of the level's
standard cells. It writes ``5_route.odb`` to ``build/flow_revb/LEVEL``, and the
flow's own ``finish.tcl``, ``views.tcl`` and ``gds.py`` then run on that
folder, so that it holds the same files as rev A's folder. The top's round and
views are timed with the rev B partition's views, and its GDS merges the rev B
partition's GDS. A stage runs again when the content of its inputs changes, as
in rev A's flow.

=========  =============  ============  ===========
level      setup margin   hold margin   cell budget
=========  =============  ============  ===========
partition  40 ps          11 ps         250
top        40 ps          11 ps         400
=========  =============  ============  ===========

The margins follow from the paths of rev A's databases at 969.69 ps, as the run
records of the rounds show. The hold ends are taken from the sessions of one
corner because, with both corners loaded, the port budgets count from a
register that suits both corners at once, which at the top's fast corner lies
5 ps early and makes paths from the ports look shorter than sign-off finds
them.

=======================  ============================================================
target                   result
=======================  ============================================================
``revb-pol``             round 1 of the partition, its GDS and views
``revb-top``             round 1 of the top on the rev B partition, its GDS and views
``equiv-revb-pol``       proof of the round's ``final.v`` against rev A's, register by
                         register, with every port compared
``equiv-revb-top``       the same for the top, with the partitions and SRAMs as boxes
``vt-share-revb``        SLVT share of both rev B netlists, against 32%
=======================  ============================================================

Each level has a sign-off configuration of its own for rev B
(``signoff/LEVEL_revb.toml``). It includes the locked limits, reads the design
description at 0.96969 ns, sets the functional period of 969.69 ps through the
mode's variables and freezes ports, logic, clock tree, pins, pin order and
outline against rev A's final DEF. The locked clock entry binds the period bar
at 1.01725 ns, because the first entry that matches binds, so rev B's period
is held by the design's ``target_ns`` and a goal on ``period_ns``. A second goal
keeps the cells added, resized and moved over all rounds under 4% of rev A's
routed standard cells.

Rev C clock-gate ECO
--------------------

Rev C's change is RTL, so it comes as a patch
(``eco/revc_sram_clock_gate.patch``) that ``make rtl-revc`` applies to a copy of
the frozen RTL in ``build/rtl_revc``. A hunk that no longer applies stops the
build. The copy is synthesized with the same script and settings as rev A
(``build/synth_revc``), the top with rev A's partition views as rev A's
synthesis read them, which gives sign-off's ``equiv`` and the size check their
netlist and the equivalence proof its hints.

``make revc-pol`` and ``revc-top`` run ``eco/ulc_pol_revc.tcl`` and
``ulc_top_revc.tcl``, each a few settings and ``eco/revc_gates.tcl``, on a copy
of rev B's final database, then the flow's final stage, GDS and views. The top
is timed with the rev C partition's views. The script and its rules are
described in the specification, section Rev C: SRAM clock gating. It stops on
an SRAM clock pin that is not the one sink of a buffer, on a count over its
budget of 1% of the level's standard cells, and on a router marker, antenna
violation or unrouted net. ``eco/revc_timing.tcl`` times rev B's database and
rev C's at each corner in a session of its own, and ``make revc-arrivals-pol``
and ``revc-arrivals-top`` compare the SRAM tables. ``make equiv-revc-pol`` and
``equiv-revc-top`` prove each rev C netlist against the patched RTL.

The rev C configurations (``signoff/LEVEL_revc.toml``) read the patched copy
and its synthesis, take the rev C partition's views at the top, and freeze
ports, logic, clock tree, pins, pin order and outline against rev B's final
DEF, with the replaced buffers, the new gates and the SRAMs whose clock net
changes listed under ``except``. Their goals hold the period at 0.96969 ns, the
cells added, removed, resized and moved under 1% of rev B's routed standard
cells, and the power at 11.0 mW for the partition and 60.0 mW for the top with
its partitions.

Rev D spare-cell stage
----------------------

``make revd-pol`` and ``revd-top`` run ``eco/ulc_pol_revd.tcl`` and
``ulc_top_revd.tcl``, each a few settings and ``eco/revd_spares.tcl``, on a copy
of rev C's final database, then GDS and views. The top is timed with the rev D
partition's views. The stage has no RTL of its own: the configurations read
rev C's patched copy and its synthesis. Its rules are in the specification,
section Rev D: spare cells and decap fill. In order, the stage

- records every signal net's wire and removes the fillers by master name, so
  that decaps, which the kit also calls spacers, stay in any later stage,
- sets out the lattice and places each cluster's cells nearest its point with
  every rev C cell locked,
- holds the clock nets and every net within 60 ps of the setup limit or 25 ps
  of the hold limit at a load, the worse of SS and FF on rev C's parasitics,
  as special wiring, which the router neither moves nor routes again,
- connects each cluster's tie net, fills every gap that a decap fits with
  decaps and routes the tie nets by incremental global and detailed route,
- moves a spare that the router can't reach or that a held wire crosses to a
  free place nearby, its old places barred, and routes again, up to 12 rounds,
- releases the held nets, compares every wire with its record, and times the
  nets that made way on a new extraction; one that comes within those margins
  of a limit and lost more than 0.5 ps gets its rev C wire back and is held
  for another route,
- fills the rest with fillers, writes the database, the DEF and a netlist
  without any master that has no signal pin, checks the final wires and
  extracts them.

It stops on a rev C cell removed, resized or moved, a held wire that changed,
a router marker, an antenna violation or an unrouted net.
``eco/revd_timing.tcl`` writes each SRAM's and port register's clock arrival
for rev C's database and rev D's at each corner in a session of its own, and
``make revd-arrivals-pol`` and ``revd-arrivals-top`` compare them within
1 ps. ``make equiv-revd-pol`` and ``equiv-revd-top`` prove each rev D netlist,
with the spare cells left out by their ``spare_`` names, against the patched
RTL and against rev C's netlist. ``make spare-lattice-pol``, ``-top``,
``decap-count-pol`` and ``-top`` run the lattice and decap checks
(verification document, section Rev D checks).

The rev D configurations (``signoff/LEVEL_revd.toml``) read the patched copy and
its synthesis, take the rev D partition's views at the top, and freeze ports,
logic, clock tree, pins, pin order, outline and placement against rev C's
final DEF, with ``spare_*`` under ``except``. Their goals hold the period at
0.96969 ns, the rev C cells removed, resized and moved at 0, the cells added
at least at the lattice's count (299 and 494), and the power at rev C's goals.

Rev E metal-only stage
----------------------

``make rtl-reve`` copies rev C's patched RTL to ``build/rtl_reve`` and applies
``eco/reve_rev_register.patch``, and ``make tb-reve`` copies the benches to
``build/tb_reve`` and applies ``eco/reve_bench.patch``. ``make reve-pol`` and
``reve-top`` synthesize the patched RTL, run ``eco/ulc_pol_reve.tcl`` and
``ulc_top_reve.tcl`` on a copy of rev D's final database, then GDS, views and
the spare-cell table. Each settings file names the rev D nets that the term
taps, the gates by kind with their inputs, and the pin that moves
(specification, section Rev E: metal revision register). ``eco/reve_rewire.tcl``

- records every cell with its master, place, orientation and status, fillers
  and decaps included, and every signal net's wire,
- checks that each named net and pin is in rev D's database,
- takes for each gate the nearest free spare of its kind to the moved pin,
- lists what each net gains and gives up: a spare's input leaves its tie net
  for its source, and the moved pin leaves its net for the last gate,
- takes each changed rev D net's wire apart into its elements (each segment,
  via and patch that the router wrote as a path of its own) with the nodes at
  which they meet (``eco/reve_wires.tcl``),
- for a net that gains a spare's input (a tapped net), picks the M2 or M3
  segment nearest to that input for the new branch to join,
- for a net that gives up a pin (a tie net, or the net of the moved pin),
  takes off the elements that lead only to that pin, from the pin up to where
  the branch meets the part that the kept pins and the joined segment still
  use; where the branch climbs to V3 or above it stops below, so the rest
  stays on the net as a stub, and an element left on a pin that the net gives
  up stops the stage,
- holds every net but the changed ones as special wiring, the trimmed nets in
  their trimmed form, and removes the fillers by master name,
- holds each tapped net's own wire too, sets its other pins aside and lays a
  block pin over the joined segment, so that the router routes only the new
  branch from the spare's input to that segment,
- keeps a track clear on each side of every clock wire on M2 and M3 with
  obstructions, so that no new wire runs beside a clock wire,
- moves the spares' inputs onto their sources, gives each gate an output net
  (``reve_<gate>``) and moves the pin onto the last gate, then routes the new
  nets and the branches by incremental global and detailed route with M3 as
  the top layer,
- accepts only the router's markers between a tapped net's held wire and its
  set-aside pins and those at the keep-outs, then removes the keep-outs, joins
  each branch to its net's kept wire, puts the set-aside pins back and releases
  the held nets, comparing every one with its record or trimmed record,
- writes each changed net's role, elements removed and layers, the masks of
  the revision, the wire added and removed by layer with the longest new wire,
  and each tapped net's load and its driver's slack before and after
  (``reports/changed_nets.txt``, ``masks.txt``, ``wire_by_layer.txt``,
  ``tapped_nets.txt``, and ``elements_<net>.txt`` for each rev D net), and the
  gates with their spares (``rev_gates.txt``),
- puts every filler back under its own name, master and place, and writes the
  database, the DEF, the netlist and the extraction as rev D's stage does.

It stops on a cell added, removed, moved or changed, a held wire that changed,
any other router marker, an antenna violation, an unrouted net or a marker of
the router's checker on the final layout. It has no fallback: a branch or trim
that needs a layer above M3 stops it. ``make reve-wires-pol`` and ``-top``
count the change again from rev D's and rev E's DEFs with
``scripts/wire_change.py``: the nets changed, the masks, the wire by layer and
each net's new wire. ``make picture-reve`` draws the wires that the change
adds, by layer, and those that it removes, hatched.
``scripts/spare_table.py`` writes ``reports/spare_cells.tsv`` with each spare's
use, the net it drives and that net's loads, and ``spares_unused.txt``, the
names that the proofs, the scan flush and the four-state check leave out.
``make reve-arrivals-pol`` and ``-top`` compare the arrivals with rev D's
within 1 ps. ``make equiv-reve-pol`` and ``-top`` prove each rev E netlist,
without its unused spares, against the rev E patched RTL. The proof of rev D
against rev C's netlist does not apply, since address 0x03 differs by design.

The rev E configurations (``signoff/LEVEL_reve.toml``) read the patched copy,
its synthesis and bench, take the rev E partition's views at the top, and
freeze ports, clock tree, pins, pin order, outline, placement and base layers
against rev D's final DEF, with ``layers`` naming the metal and via layers
that the route left as they were. ``logic`` is not frozen, because the
function changes. Their goals hold the period at 0.96969 ns, the cells added,
removed, resized and moved at 0, and the power at rev C's and rev D's goals.

Hand-off package
----------------

``make handoff-reva`` packages each level for chip integration in
``build/handoff/reva/LEVEL`` from the routed database and sign-off reports of
the last ``make signoff``, which it does not rerun. The package holds the GDS,
the LEF, Liberty at the slow, typical and fast corners, the routed netlist, the
sign-off's extraction for each corner, one SDC per mode, the pin table
(``pins.csv``), the three worst paths of each path group of every sign-off
setup and hold report, and ``README.txt`` with the commit, the sign-off verdict
and the SHA-256 sum and source of every file. Each SDC is written by
``write_sdc`` in ps and fF from a timer session on the routed layout with all
three corners loaded, so its port delays count from the register nearest the
mean clock arrival at all of them rather than at each corner alone, as in the
sign-off. ``scripts/handoff.py`` stops on an input that
is missing or differs from what the sign-off judged, and on a package that does
not read back: functional worst slacks in OpenSTA more than 30 ps from the
sign-off's, Liberty pins other than the LEF's, or a GDS whose top cell or size
differs from the LEF. In scan shift the clock gates' enables are held high, and
OpenSTA with the kit's clock-gate views then stops the clock at them, so a
reader needs gate views without that condition to time the shift paths behind
the gates. Rev B to rev E call the same script with their own flow folders and
sign-off configurations, and ``--extra`` adds their ECO scripts, rev C's with
the patch, rev D's with each level's spare-cell table (``spare_cells.tsv``:
cluster, instance, cell and location in um), and rev E's with both patches, the
table with each spare's use and the net it drives, the gates of ``REV``, the
changed nets, the list of changed masks, the wire added and removed by layer
and the tapped nets' load and slack.

Results
-------

Global placement, slow corner, from ``make place-pol place-top`` on the RTL of
the time of writing, with ideal clocks.

==========================  ==============  ==============
figure                      ``ulc_pol``     ``ulc_top``
==========================  ==============  ==============
cells after synthesis       22,072          30,166 own
cells after placement       24,497          33,716
setup WNS at 969.69 ps      26.9 ps         -69.6 ps
setup TNS at 969.69 ps      0               -1,399 ps
setup WNS at 1017.25 ps     66.1 ps         -22.1 ps
SLVT share                  14.5%           7.8%
utilization                 53.9%           (partitions as macros)
equivalence with the RTL    equivalent      not proved
==========================  ==============  ==============

The top's worst paths at 969.69 ps are inside its two complex multipliers
(``u_group*.u_cmul``), 14 to 17 cells deep through RVT full adders, and the
repair stops there although SLVT is far under its cap. The same module meets
timing inside the partition. This document covers the flow up to global
placement.
