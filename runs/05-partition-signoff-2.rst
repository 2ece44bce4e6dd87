Partition sign-off, second whole run
====================================

``signoff run signoff/ulc_pol.toml --out build/signoff/ulc_pol`` on the
partition with port buffers and SRAM clock buffers: 25,504 placed cells, 54.9%
utilization, routed in 8 minutes 24 s with no overflow, router DRC or antenna
violation. 24 checks passed, among them equivalence, the RTL match, structure,
placement, macros, grid, routing, power, IR drop, DRC, LVS, clocks,
electrical, constraints and coverage.

==========================  ===========================================
figure                      value
==========================  ===========================================
func setup, SS / TT / FF    +74.3 / +174.0 / +217.0 ps
func hold, SS / TT / FF     +14.3 / +13.4 / +9.9 ps
clock latency, skew         185 ps, 19 ps; port skew 9.7 ps
clock slew (TT)             27.8 ps
power                       15.5 mW (9.5 mW of it the two SRAMs)
static IR drop              0.25% (limit 1.5%)
DRC                         0 (17,535 stock markers)
==========================  ===========================================

It failed five checks:

- ``slack``: shift-mode setup at -3.83 ns, ``scan_en`` to
  ``u_ring.g_cfg[1].held[2]/SE`` and 103 more ring_clk endpoints. The
  constraints bounded every clk to ring_clk path by a 1 ns ``set_max_delay``,
  and ``scan_en`` had an input delay of 4,250 ps on ``clk`` in shift mode. A
  false path from that arrival would remove a crossing's bound, which sign-off
  refuses, so shift mode now holds ``scan_en`` at 1 by case analysis, as func
  holds it at 0. The early check then passed both modes.
- ``crossings``: the ring node's synchronizers and held words were not listed.
  They are now, with their reasons.
- ``gatesim``: the synthesized netlist failed four runs from one random start
  (``BENCH FAIL ... expected sym 7 sb 4 data 1764f811, got ... 1621f500``),
  while the final netlist passed every start. See run 08.
- ``mutants``: see run 07.
- ``record``: no ``runs/signoff.csv`` yet.
