Clock tree, routing and hand-off
================================

The back end of each level continues from the placed database
``3_2_place.odb`` and runs three stages under make: the clock tree, routing,
and the final database. The GDS and the hand-off views are made from the final
database. The stages read the slow and fast corners, write an ``.odb`` and a
``.def`` to ``build/flow/LEVEL``, and run again only when the content of their
inputs changes, as the earlier stages do (doc/flow.rst). The scripts are
``cts.tcl``, ``route.tcl``, ``finish.tcl``, ``views.tcl``, ``gds.py`` and
``picture.py`` in ``flow/scripts``, and the targets are in ``flow/backend.mk``.

========================  ===================================================================
target                    result
========================  ===================================================================
``cts-pol``               ``4_cts``, with ``reports/4_cts_timing.txt``
``route-pol``             ``5_1_grt``, ``5_route`` and ``6_final``, ``final.def``, ``final.v``,
                          ``6_final.spef``
``gds-pol``               ``final.gds``
``views-pol``             ``views/``: LEF, Liberty at each corner, netlist, SPEF, SDC
``picture-pol``           ``layout.png``, the partition coloured by unit (``picture-top`` adds ``layout_band.png``)
``cts-top`` ...           the same for the top, timed with the partition's views
========================  ===================================================================

Clock tree
----------

A buffer is first put on each switching port. The clock pins of the SRAMs are
then taken off the clock net, because the tree builder would give them a
separate macro tree, clocked well ahead of the registers. ``clk`` and
``ring_clk`` get one tree each, built of LVT buffers (``BUFx4f`` to
``BUFx16f``, root ``BUFx16f``) with a skew limit of 40 ps and a slew limit of
60 ps at the register pins. Clock wires are estimated on M5, which has a little
over a third of the resistance that the platform assumes for clocks.

Each SRAM clock pin is then driven by a ``BUFx12f`` placed 2.5 um outside its
pin face and fed from the net that feeds the leaf buffer nearest to the pin.
This clocks the SRAM at the depth of the registers around it. The pin is 25 fF.
Joined straight to a leaf, it slowed the register pins of that leaf past
sign-off's limit of 60 ps at the typical corner.

Once the tree stands, the constraints are read again with
``::clock_tree_built`` set, and port delays then count from the registers' mean
clock arrival. Design rules are repaired with ``scan_en`` free, which buffers
its tree, and with 10% of each slew limit in hand. Setup is repaired against
rev B's 969.69 ps (``ULC_CLK_PERIOD``) with ``scan_en`` held low, as in the
functional mode. With ``scan_en`` free, the repair spent itself on the enable
at the functional period, which shift mode does not need, and left the top's
datapath 105 ps worse. The SLVT share is then brought under its cap as in
placement. Hold is repaired at both corners with a margin of 10 ps and
``scan_en`` free, to cover the shift paths too.

Routing
-------

Signals route on M2 to M6 in the partition and M2 to M7 at the top, and the
clock trunks from M5 up. Global routing reduces the capacity of each layer by
25% and must end without overflow, or the stage stops. Design rules, setup and
hold are repaired again on the global routes, which are then updated where
cells changed. Antennas are checked after global and detailed routing. ASAP7
has no antenna rules and no diode cell, and the check finds nothing to repair.

The router reaches a macro pin only where the pin lies on a track of its layer.
The M4 and M5 tracks have a pitch of 48 nm from the same offset in the
partition and in the top. An SRAM must therefore stand at a y that is a
multiple of 2.16 um (rows of 0.27 um and the M4 pitch), and a partition
instance at such a y and at an x that is a multiple of 0.432 um (sites of
0.054 um and the M5 pitch). An SRAM 18 nm off this grid left all 505 of its
pins without access.

The final stage fills the gaps in the rows with ``FILLER`` and ``FILLERxp5``
cells of all three thresholds, since a filler must match the implant of its
neighbours. It writes the database and the DEF before extraction, which drops
the router's patches. It then runs the router's checker on the final wires,
extracts with the platform's rules, and times both periods at both corners with
the SPEF read for each corner.

GDS
---

``gds.py`` reads the final DEF with KLayout through the platform's layer map
and takes the layout of each cell from the kit's GDS files, keeping the cells
as instances. Pins are written on datatype 251 and their labels on datatype 2
of their metal. The ``fakeram7`` SRAMs have no layout and stay empty cells,
which sign-off treats as black boxes. At the top, ``ulc_pol`` is the
partition's ``final.gds``. The script stops if any other cell is left without
a layout.

Hand-off views
--------------

The views are written from the routed database and its SPEF, in a separate
run for each corner, because with several corners loaded the fast view took
the slow clock-to-output. The constraints are read without ``set_driving_cell``
(``ULC_NO_DRIVERS``), since the timing model would otherwise add the port's
driving cell to the arcs. ``scan_en`` is left free, and the models keep the
shift paths.

==========================  =============================================================
file                        content
==========================  =============================================================
``LEVEL.lef``               abstract with the routing layers blocked over the die, and pins
``LEVEL_slow.lib``          timing model at SS, 0.63 V, 100 C, clocks propagated
``LEVEL_fast.lib``          timing model at FF
``LEVEL_typical.lib``       timing model at TT
``LEVEL.v``                 final netlist without fill and tap cells
``LEVEL.spef``              extracted parasitics, one set for both corners
``LEVEL.sdc``               the constraints as read with the tree built, at 1017.25 ps
==========================  =============================================================

Results
-------

Both levels from ``make route-pol route-top`` on the RTL of the time of
writing, and from sign-off's own extraction in ``signoff run``. The top is
timed with the routed partition's views.

================================  ===========  ===========  ===========  ===========  ===========  ===========
figure                            ``ulc_pol``                            ``ulc_top``
--------------------------------  -------------------------------------  -------------------------------------
\                                 clock tree   routed       sign-off     clock tree   routed       sign-off
================================  ===========  ===========  ===========  ===========  ===========  ===========
setup WNS at 969.69 ps, SS        21.4 ps      20.0 ps      not run      10.6 ps      45.2 ps      not run
setup WNS at 1017.25 ps, SS       69.0 ps      67.5 ps      73.3 ps      58.2 ps      92.8 ps      100.9 ps
hold WNS, SS                      21.1 ps      25.3 ps      27.0 ps      20.3 ps      18.5 ps      19.3 ps
hold WNS, FF                      8.8 ps       9.1 ps       9.5 ps       10.0 ps      10.3 ps      9.7 ps
global route overflow             --           0            --           --           0            --
router violations                 --           0            0            --           0            0
placed cells                      --           --           25,223       --           --           40,076
utilization                       --           --           54.8%        --           --           81.8%
clock latency, skew (SS)          --           --           191, 14 ps   --           --           305, 26 ps
IR drop                           --           --           0.28%        --           --           0.80%
================================  ===========  ===========  ===========  ===========  ===========  ===========

The SRAM views are typical only, and paths that touch an SRAM are estimates.
The top's utilization counts the partitions as macros.

The first floorplan of the top did not route. Its band of 25.92 um left about
18,500 gcell edges over capacity, all on the horizontal layers, at the pin
faces of the SRAMs. Over an SRAM only M6 and a 4.3 um strip of M2 and M4 pass,
and the partitions take M1 to M6 above the band, so a lighter layer adjustment
(0.05) still left 10,400 edges over. A band of 32.4 um with 30.24 um between
the SRAMs of a group routes without overflow.
