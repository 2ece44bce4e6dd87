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

![Routed top level: the four partitions in a row over the band of the top's logic and SRAMs](doc/layout_top.png)

The routed top (524 x 145 um), drawn by `make picture-top` (`flow/scripts/picture.tcl`) at commit fa809a1. `doc/layout_pol.png` shows one partition.

The design is **not signed off**. Both levels reach GDS, and the sign-off
command gives SIGNOFF OPEN at each: the partition passes 27 checks with its
mutant score pending, and the top passes 28 with its `levels` check open behind
the partition. Rev B's timing ECO has not started.

## Targets and results

Figures are from the whole sign-off runs `signoff run signoff/ulc_pol.toml --record` and
`signoff run signoff/ulc_top.toml --record` on commit fa809a1 (recorded in
`runs/signoff.csv`) unless the source column says otherwise.

| target | specification | partition `ulc_pol` | top `ulc_top` | source |
|---|---|---|---|---|
| core clock, rev A | 983.04 MHz (1.01725 ns), SS, 5% OCV, 30 ps | setup +73.3 ps | setup +100.9 ps | sign-off, func |
| hold, 8 ps uncertainty | SS and FF | +9.5 ps (FF) | +9.7 ps (FF) | sign-off |
| scan shift | 100 MHz | setup +761 ps | setup +342 ps | sign-off, shift |
| flat timing across the hierarchy | no negative slack | | setup +67.5 ps, hold +9.8 ps | `make flat-timing` |
| rev B clock | 1,031.25 MHz (0.96969 ns) by ECO | +20.0 ps | +45.2 ps | flow report at 6_final, not sign-off; ECO not started |
| throughput | 54.0 M/s, at most 18 cycles | 18 cycles, 54.6 M/s | 18 cycles, 54.6 M/s | bench workload runs |
| cells | about 25,000 / 16,000 own | 21,854 synthesized (`N_CMUL` = 2) | 30,031 own, 117,417 at all levels | sign-off size, levels |
| SLVT share | at most 28% at rev A | 16.8% | 4.4% | placement reports |
| utilization | partition 52% at the start | 52.0% at floorplan, 54.8% routed | | flow reports |
| outline | strip about 4:1, channels at most 10 um | 123.9 x 106.9 um | 523.6 x 144.7 um, 3.62:1, channels 8.15 um | floorplan |
| static IR drop | 1.5% a level | 0.28% | 0.80% | sign-off |
| power (workload, TT) | | 15.5 mW | 91.4 mW | sign-off, estimate (typical-only SRAM views) |
| DRC, LVS, routing | clean | 0, pass, 0 violations | 0, pass, 0 violations | sign-off |
| coverage | 90% lines and branches | 99.6% / 99.1% | 100% / 99.8% | sign-off |
| mutants | 26 of 30, 14 of 20 | 24 of 30 (pending), 16 of 20 | 28 of 30, 17 of 20 | sign-off |


## Status

Closed: the specification, interface and review table (doc/), the bit-exact
model and its cases, the full RTL, both benches (16 and 15 items in sign-off),
constraints for `func` and `shift`, the flow from synthesis to GDS and views at
both levels, and a whole sign-off of each.

Open, each listed in `signoff/pending`:

- `ulc_pol:mutants:all`: 24 of 30 mutants caught, 26 needed. Five survivors
  change no output and one changes only handshake timing (runs/07-mutants.rst).
  The top's `levels` check stays open while the partition is.
- `x_check_top`: the four-state check finds the top's `ring_out_sof` unknown
  for one `ring_clk` cycle after reset from an all-X start.

Not done yet: RTL freeze, the rev B timing ECO and the hand-off
release. The top's placement still reads the placed abstract of the partition,
and its clock tree and routing the routed views. Power and IR figures rest on
typical-only SRAM models and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, verification, constraints, flow |
| `rtl/` | SystemVerilog: `common/`, `pol/` (partition), `top/`, simulation models of the SRAMs and the clock gate in `models/` |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | self-checking testbenches of the partition and the top |
| `tests/cases/` | case files written by `model/gen_cases.py`, and the floorplan check's bad case |
| `flow/` | constraints (`sdc/`), stage scripts and settings of the layout flow |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Use

The test command is `make ci` (about 10 minutes on 8 threads), which CI runs
through `.ci/run`. Other targets: `make place-pol` and `make place-top` run a
level through global placement, `make bench` runs both benches in both
simulators, and `make cases` regenerates the case files from the model.

Tools: the synthesis, layout, simulation and equivalence tools and how each
step calls them are listed in `tools/README.rst`. The project also needs the
installed sign-off command `signoff`, whose verdict alone signs the design off,
OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to
`build/`, which may be a link to a cache folder.
