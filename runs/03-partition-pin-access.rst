Partition routing: SRAM pin access
==================================

The first clock tree and route of the partition (``flow/scripts/cts.tcl`` and
``route.tcl`` on the placement with three multipliers) reached global routing
with no overflow, setup +50.9 ps at 1017.25 ps and hold +16.5 ps. Detailed
routing then stopped::

  [ERROR DRT-0073] No access point for u_state.u_frozen_ram.u_ram/wd_in[...]

505 pins of the mirrored frozen SRAM had no access point. The SRAM row stood
at y = 32.670 um, which put its M4 pins 30 nm off the 48 nm M4 track grid, and
mirrored, no M5 track fell inside them either. Moving the macro in x (1.134,
1.188 and 1.242 um) and ``detailed_route -spread_off_track`` did not help; a
y of 32.688 um did.

Fix: the SRAMs stand at a y that is a multiple of 2.16 um, the least common
multiple of the 0.27 um row and the M4 pitch (``macros_ulc_pol.tcl``). The top
later met the same fault on its SRAMs and partitions (run 06), and its macros
snap to 0.432 um in x and 2.16 um in y. After the fix the partition routed
with no router DRC and no antenna violation.
