Partition sign-off, first whole run
===================================

``signoff run signoff/ulc_pol.toml`` on the first routed partition, with
``make route-pol gds-pol views-pol`` before it. Two faults of the back end
showed.

Port buffers. ``signoff --only slack,electrical`` failed ``electrical``: 19
ports met logic with no buffer. ``buffer_ports`` now runs at the start of the
clock tree stage, and the item passed.

Clock slew. ``clocks`` failed slew at the typical corner: 61.7 ps at
``u_track.g_slot[0].u_cmul.p[56]/CLK`` against 60 ps, 21 of 4,094 pins over.
The SRAM clock pins had been joined straight to the nearest leaf net of the
register tree, and a pin of 25 fF took a BUFx6f leaf with 21 registers from
about 13 fF to 39 fF, 90 ps of slew at SS. Each SRAM clock pin now gets a
BUFx12f of its own, fed from the net that feeds that leaf buffer, so the SRAM
sits at the depth of the registers. The worst clock pin slew at SS then fell to
43 ps (an ICG), and the SRAM clock pins to 26 ps.

Setup repair after the tree. With ``scan_en`` free, as placement has it, the
repair spent itself on ``scan_en`` to every SE pin at the functional period.
Setup is now repaired with ``scan_en`` held low, as sign-off's func mode has
it, and hold with ``scan_en`` free, so that the shift paths are covered too. At
the top this took the tree stage from -88.6 ps to +16.8 ps at 969.69 ps.

===================  ==========  ==========
top, 4_cts (ps)      scan_en     scan_en
                     free        held low
===================  ==========  ==========
969.69 slow setup    -88.6       +16.8
1017.25 slow setup   -41.0       +45.4
slow hold            +21.5       +6.8
fast hold            +6.3        +5.9
===================  ==========  ==========
