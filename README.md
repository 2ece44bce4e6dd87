# weisshorn-ulc

weisshorn-ulc is the cross-polarized uplink eigenbeam combiner of a 64T64R LTE
radio unit, built in ASAP7. Four hardened copies of the partition `ulc_pol`
each take the eight column streams of one polarization and one 60 MHz carrier
group, apply a slot-frozen eigenbeam and track the dominant eigenvector of
every 8-PRB subband with a rank-one PAST recursion. The top level `ulc_top`
pairs the two polarization beams of each group, accumulates their 2x2
correlation per subband and slot, and solves and applies a regularized 2x2
MMSE combiner. Rev A runs at 983.04 MHz; rev B is to reach 1,031.25 MHz by
timing ECO on the routed databases.

![Routed top level: the four partitions in a row over the band of the top's logic and SRAMs, cells coloured by unit](doc/layout_top.png)

The routed top (523.6 x 144.7 um) with its cells coloured by unit, drawn by
`make picture-top` in the `make signoff` run of commit 0c74a86.
`doc/layout_top_band.png` shows the band of the top's logic and SRAMs, and
`doc/layout_pol.png` one partition.

The design is **not signed off**. `make signoff` on a clean checkout of commit
0c74a86 takes both levels to GDS and gives SIGNOFF OPEN at each: the
partition's mutant score is pending, and the top's `levels` check is open
behind the partition. Every own check passes, and rev A's hand-off package
builds. The RTL is frozen at commit 1796646. Rev B's timing ECO is under way
and not yet recorded.

## Targets and results

Figures are from the `make signoff` run of commit 0c74a86 on a clean checkout
(whole sign-off of each level with `--record`, written to `runs/signoff.csv`;
record in `runs/12-reva-closure.rst`), unless the source column says otherwise.

| target | specification | partition `ulc_pol` | top `ulc_top` | source |
|---|---|---|---|---|
| core clock, rev A | 983.04 MHz (1.01725 ns), SS, 5% OCV, 30 ps | setup +73.3 ps | setup +73.8 ps | sign-off, func |
| hold, 8 ps uncertainty | SS and FF | +9.5 ps (FF) | +9.5 ps (FF) | sign-off |
| scan shift | 100 MHz | setup +761 ps | setup +226 ps | sign-off, shift |
| flat timing across the hierarchy | no negative slack | | setup +66.1 ps, hold +8.6 ps | `make flat-timing` |
| rev B clock | 1,031.25 MHz (0.96969 ns) by ECO | +25.8 ps (flow +20.0 ps) | +26.2 ps (flow +18.6 ps, flat +18.6 ps) | rev A layouts, sign-off slack check on a scratch rev B configuration (runs/11-revb-margin.rst); estimates |
| throughput | 54.0 M/s, at most 18 cycles | 18 cycles, 54.6 M/s | 18 cycles, 54.6 M/s | bench workload runs |
| cells, estimate | about 25,000 / 16,000 own | 25,000 | 16,000 own | requirements |
| cells, plan at freeze | | 25,000 (`N_CMUL` = 2) | 30,000 own synthesized, 40,000 placed | specification, Planned size |
| cells, measured | | 21,854 synthesized, 25,223 routed | 29,932 own synthesized, 39,832 routed, 117,318 at all levels | sign-off size, levels |
| SLVT share | at most 32%, 28% at rev A | 9.9% | 8.9% | `make vt-share`, routed netlists |
| utilization | partition 52% at the start | 52.3% at floorplan (with taps and scan flops), 54.8% routed | | floorplan check, sign-off |
| outline | strip about 4:1, channels at most 10 um; frozen goals 13,245 and 75,774 um2 | 123.876 x 106.92 um (13,244.8 um2) | 523.584 x 144.72 um (75,773.1 um2), 3.62:1, channels 8.316 um | sign-off goals, floorplan |
| static IR drop | 3% per rail, 1.5% a level | 0.28% | 0.80% | sign-off |
| IR drop of both levels | 3% per rail | VDD 0.92%, VSS 0.93% | | `make ir-split` |
| clocks at the port registers across the pins | within 30 ps | | largest difference 17.1 ps | `make port-clocks` |
| power (workload, TT) | | 15.5 mW | 91.5 mW | sign-off, estimate (typical-only SRAM views) |
| DRC, LVS, routing | clean | 0, pass, 0 violations | 0, pass, 0 violations | sign-off |
| scan chains | every chain flushes | 4 chains | 20 chains | `make scan-flush` |
| control outputs after reset | none unknown | pass | pass | `make x-check` |
| coverage | 90% lines and branches | 99.6% / 99.1% | 100% / 99.8% | sign-off |
| mutants | 26 of 30, 14 of 20 | 25 of 30 (pending), 16 of 20 | 28 of 30, 17 of 20 | sign-off |
| pin order | committed, held by the floorplan check | `flow/config/ulc_pol_pins.toml` | `flow/config/ulc_top_pins.toml` | `make check-floorplan-pol`, `-top` |
| hand-off package | GDS, LEF, Liberty, netlist, SPEF, SDC, pins, timing | built | built | `make handoff-reva` |

## Status

Closed: the specification, interface, integration notes and review table
(doc/), the bit-exact model and its cases, the full RTL (frozen at 1796646),
both benches, constraints for `func` and `shift`, the flow from synthesis to
GDS and views at both levels with the top built on the routed partition's
views, the committed pin order, `make signoff`, rev A's hand-off package
(`make handoff-reva`), and the own checks of scan, four-state reset, flat
timing, clocks at the port registers, SLVT share, IR split and floorplan.

Open, each listed in `signoff/pending`:

- `ulc_pol:mutants:all`: 25 of 30 mutants caught, 26 needed. The five
  survivors change no output by a reading of the RTL and in cycle-by-cycle
  comparisons of every output over the 12 runs from four start states, though
  no proof of the sign-off command decided them (runs/07-mutants.rst). The
  top's `levels` check stays open while the partition is.

Not done yet: rev B's timing ECO rounds, its sign-off and hand-off, and the
release. Power and IR figures rest on typical-only SRAM models and are
estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), integration notes, design review, verification, constraints, flow, layout pictures |
| `rtl/` | SystemVerilog: `common/`, `pol/` (partition), `top/`, simulation models of the SRAMs and the clock gate in `models/` |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | self-checking testbenches of the partition and the top |
| `tests/cases/` | case files written by `model/gen_cases.py`, and the bad inputs of the own checks |
| `flow/` | constraints (`sdc/`), stage scripts and settings of the layout flow |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Use

The test command is `make ci` (about 10 minutes on 8 threads), which CI runs
through `.ci/run`. `make signoff` rebuilds both levels from a clean checkout to
GDS and views, runs the sign-off command on each and then every own check
(about an hour on 8 threads), applies the rev B ECO rounds and builds both revisions' hand-off packages; it fails until the design is signed off.
Other targets: `make place-pol` and `make place-top` run a level through
global placement, `make bench` runs both benches in both simulators, and
`make cases` regenerates the case files from the model.

Tools: the synthesis, layout, simulation and equivalence tools and how each
step calls them are listed in `tools/README.rst`. The project also needs the
installed sign-off command `signoff`, whose verdict alone signs the design off,
OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to
`build/`, which may be a link to a cache folder.
