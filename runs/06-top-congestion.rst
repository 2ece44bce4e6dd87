Top routing: the band is too low
================================

The first global route of the top (``route.tcl`` on its clock tree database)
stopped with::

  [ERROR GRT-0116] Global routing finished with congestion.
  overflow 18,839 gcell edges (M2 4,444, M4 4,045, M6 10,302, vertical 48)
  GRT-1285: 1,464 nets must cross the edge of the area from (171.6, 0.0) to (352.3, 138.5) um

The congestion map put the tightest area at 209% between the facing pin faces
of group 0's weight and ``ac`` SRAMs (x 172.3 to 187.4 um) and at the pin face
of ``u_group1.u_corr.u_b_ram``. Lowering the layer adjustment from 0.25 to 0.05
still left 10,386 edges, so the layers were not the cause. The cause is the
horizontal capacity of the 25.92 um band: over an SRAM (21.6 um tall) only M6
and a 4.3 um strip of M2 and M4 pass, and the partitions own M1 to M6 above the
band. The top's own logic, twice its estimate, needs more.

Trial floorplans, placed and globally routed in a scratch copy of the flow:

==========================  ==============  ==============
floorplan                   overflow edges  tightest area
==========================  ==============  ==============
band 25.92, gap 15.12 um    18,467          212%
band 25.92, gap 30.24 um    11,885          166%
band 32.40, gap 15.12 um    825             111%
band 32.40, gap 30.24 um    495             110%
==========================  ==============  ==============

The band's height is the main lever and the gap between the SRAMs a second
one. With a band of 32.40 um and SRAMs 30.24 um apart, the trial went through
the whole back end with no overflow after routing and no router DRC: setup
+80.0 ps at 1017.25 ps and +32.5 ps at 969.69 ps, hold +25.1 ps slow and +10.7
ps fast. Its first detailed route had stopped at 1,436 pins without access
(DRT-0073), SRAMs and partitions all off the 48 nm M4 and M5 grid; snapping
them to 0.432 um in x and 2.16 um in y cleared it.

The project's floorplan took both changes. The strip becomes about 524.2 by
145.0 um, 3.62 to 1, with channels of 8.15 um.
