# weisshorn-ulc

weisshorn-ulc is the cross-polarized uplink eigenbeam combiner of a 64T64R LTE
radio unit, built in ASAP7. Four hardened copies of the partition `ulc_pol`
each take the eight column streams of one polarization and one 60 MHz carrier
group, apply a slot-frozen eigenbeam and track the dominant eigenvector of
every 8-PRB subband with a rank-one PAST recursion. The top level `ulc_top`
pairs the two polarization beams of each group, accumulates their 2x2
correlation per subband and slot, and solves and applies a regularized 2x2
MMSE combiner. Rev A runs at 983.04 MHz, and rev B at 1,031.25 MHz, reached by
one timing ECO round on rev A's routed databases at each level. Rev C is rev B
with the clock of each of the 14 SRAMs gated by its chip enable, a functional
ECO on rev B's routed databases that takes the workload's power from 94.8 to
55.9 mW. Rev D, the base for tapeout of the line-clock part, is rev C with
clusters of spare cells on a 25 um lattice for metal-only fixes and decap
cells in the gaps of the rows, added on rev C's routed databases without
touching a rev C cell. Rev E adds the read-only register `REV` at address 0x03
of every ring node, which reads the level's metal revision (1; 0 on rev A to
rev D), built from rev D's spare cells by a metal-only ECO that adds, removes,
resizes and moves no cell and changes only the five masks M1 to M3 and V1 to
V2. The five revisions are delivered.

![Routed top level: the four partitions in a row over the band of the top's logic and SRAMs, cells coloured by unit](doc/layout_top.png)

The routed top (523.6 x 144.7 um) with its cells coloured by unit, drawn by
`make picture-top` from rev A (rev B and rev C differ only in the cells of their ECOs). `doc/layout_top_band.png`
shows the band of the top's logic and SRAMs, and `doc/layout_pol.png` one
partition. `doc/layout_pol_revd.png` and `doc/layout_top_band_revd.png` show
rev D with its spare clusters in black, and `doc/change_pol_reve.png` and
`doc/change_top_reve.png` the wires that rev E adds, by layer, and those that
it removes, hatched, over the cells around them, with the spares in use in
black (`make picture-reve`).

**Release 1.5 is commit 3e10590 (tag `v1.5`).** It redoes rev E's route so
that the metal-only change keeps to the five masks M1 to M3 and V1 to V2 at
both levels, where release 1.4 changed M1 to M5 and V1 to V4 in the partition
and M1 to M4 and V1 to V3 at the top. Each changed net keeps every rev D wire
that still serves it: a tapped net gains only a branch from the spare's input
to its nearest M2 or M3 segment, and a tie net loses only the branch to each
pin that a spare gave up. The rev E configurations freeze V3, M4 and every
layer above. Rev E's function, spares, patches and benches, and everything of
rev A to rev D, are as before. `make signoff` on a clean checkout of it ran
the whole flow:

- built rev A of both levels from the RTL to GDS;
- applied the rev B ECO rounds, the rev C clock-gate ECO, the rev D
  spare-cell stage and the rev E metal-only stage;
- ran the sign-off command whole on all ten configurations with `--record`,
  and every own check on the five revisions;
- built the five hand-off packages.

It took 175 minutes with 8 threads. 75 steps passed and 11 are open: the ten
verdicts and rev C's listed SRAM arrival (run record "Rev E on five masks and
release 1.5" in `runs/`). Rev A to rev D came out with release 1.4's figures;
rev E's differ only in the power's fifth digit and the wire length (-1 um and
+5 um). This README and the run records were written after that run, from its
figures; the change pictures come from commit 3ab10e3, which draws vias too.
Earlier releases are 1.4 (eb3ad78, `v1.4`), 1.3 (b66e82b, `v1.3`), 1.2
(87ed967, `v1.2`), 1.1 (94256e0, `v1.1`) and 1.0 (0ad0cd2, `v1.0`).

## Status of sign-off

**No level of any revision is signed off.** In the release 1.5 run (commit
3e10590), the sign-off command gave SIGNOFF OPEN for all ten configurations:

- `ulc_pol` at rev A to rev E, on its mutant score alone (25 of 30, 26
  needed);
- `ulc_top` at rev A to rev E, on its `levels` check alone, which stays open
  while the partition is open.

Rev A and rev B do not give SIGNOFF PASS at either level, so the design is
**not signed off**. The partition's survivors are listed as pending with a
reason that starts with "tool:". At version 1.6d the command keeps its
mutant proofs at 20 s and 12 s of CPU with `patience` at 4, 10 or 100, though
its help says that the setting multiplies every tool's time-out. The same
proof commands were rerun outside the sign-off with 1,800 s (run record "Mutants"):

- 22 is proved to change no output in 25 s;
- 13 and 23 satisfy the first of the command's RAM-pin models, but its second
  model was still undecided after 1,800 s;
- 26 and 30 (and rev C's 33) stay undecided, or give traces at points that are
  not ports;
- no proof showed any survivor to change a port.

No replacement was drawn, so no new test was needed. Every other check of the
sign-off command passes at every level. Every own check passes but one: in
rev C, the late clock of the top's group 0 weight SRAM arrives 5.7 ps after
rev B's at SS and 6.7 ps after it at FF, against a limit of 5 ps. That check is
listed as pending. Rev D keeps every SRAM and port-register clock within
0.13 ps of rev C's, and rev E keeps them within 0.04 ps of rev D's. The
hand-off packages of the five revisions build. The RTL is frozen at commit
1796646. Rev C's change is a patch in `eco/`, applied to a copy, and rev D
takes it as it is. Rev E's `REV` register is a second patch on that copy, with
its bench patch beside it.

## Targets and results

Figures are from the `make signoff` run of release 1.5 (commit 3e10590) on
a clean checkout, written by `signoff run --record` to `runs/signoff.csv`,
unless the source column says otherwise. Rev A is timed at 1.01725 ns, rev B
to rev E at 0.96969 ns. Rev A to rev D equal release 1.4's figures.

| target | specification | `ulc_pol` rev A | `ulc_pol` rev B | `ulc_pol` rev C | `ulc_pol` rev D | `ulc_pol` rev E | `ulc_top` rev A | `ulc_top` rev B | `ulc_top` rev C | `ulc_top` rev D | `ulc_top` rev E | source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| verdict | SIGNOFF PASS | OPEN: mutants | OPEN: mutants | OPEN: mutants | OPEN: mutants | OPEN: mutants | OPEN: levels | OPEN: levels | OPEN: levels | OPEN: levels | OPEN: levels | sign-off |
| core clock | 983.04 MHz (1.01725 ns); rev B 1,031.25 MHz (0.96969 ns); SS, 5% OCV, 30 ps | setup +73.3 ps | setup +44.3 ps | setup +43.2 ps | setup +42.9 ps | setup +42.9 ps | setup +73.8 ps | setup +48.2 ps | setup +47.2 ps | setup +47.2 ps | setup +47.2 ps | sign-off, func |
| hold, 8 ps uncertainty | SS and FF | +9.5 ps (FF) | +10.4 ps (FF) | +9.2 ps (FF) | +9.2 ps (FF) | +9.2 ps (FF) | +9.5 ps (FF) | +10.5 ps (FF) | +10.3 ps (FF) | +10.3 ps (FF) | +10.3 ps (FF) | sign-off |
| scan shift | 100 MHz | setup +761 ps | setup +760 ps | setup +762 ps | setup +760 ps | setup +760 ps | setup +226 ps | setup +226 ps | setup +226 ps | setup +227 ps | setup +226 ps | sign-off, shift |
| flat timing across the hierarchy | no negative slack |  |  |  |  |  | setup +66.1, hold +8.6 ps | setup +39.3, hold +11.0 ps | setup +35.8, hold +10.2 ps | setup +35.5, hold +10.2 ps | setup +35.5, hold +10.2 ps | `make flat-timing`, `flat-timing-revb`, `-revc` |
| ECO cells touched | at most 4% of rev A's standard cells, all rounds; rev C at most 1% of rev B's |  | 39 (0.15%): 6 added, 33 resized, 0 moved | 6 (0.024%): 4 added, 2 removed, 0 resized, 0 moved | 299 (1.2%) added, 0 removed, resized or moved | 0: 5 spares rewired, no cell added, removed, resized or moved |  | 22 (0.06%): 2 added, 19 resized, 1 moved | 20 (0.050%): 14 added, 6 removed, 0 resized, 0 moved | 494 (1.2%) added, 0 removed, resized or moved | 0: 7 spares rewired, no cell added, removed, resized or moved | sign-off frozen and goals |
| equivalence of the ECO netlist | proved against the frozen netlist; rev C against the patched RTL |  | rev A's final netlist, proved | the patched RTL, proved | rev C's netlist and the patched RTL, proved, spares left out | the rev E patched RTL, proved, unused spares left out |  | rev A's final netlist, proved | the patched RTL, proved | rev C's netlist and the patched RTL, proved, spares left out | the rev E patched RTL, proved, unused spares left out | `make equiv-revb-pol`, `-top`, `equiv-revc-pol`, `-top`; sign-off equiv, rtl |
| `REV` at 0x03 | the level's metal revision: 0 at rev A to rev D, 1 at rev E | 0 | 0 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 1 | benches, sign-off bench and equiv |
| masks changed | metal and vias only, M1 to M3 and V1 to V2 | | | | | M1 to M3, V1 to V2 (release 1.4: M1 to M5, V1 to V4) | | | | | M1 to M3, V1 to V2 (release 1.4: M1 to M4, V1 to V3) | stage `masks.txt`, `make reve-wires-pol`, `-top`, sign-off frozen |
| wire added, removed by rev E | only branches to the spares and the trim of the pins they give up | | | | | M2 41.7 and 1.2 um, M3 61.5 and 1.4 um; 12 nets, longest new wire 17.3 um | | | | | M2 137.4 and 1.3 um, M3 35.5 and 0.9 um; 18 nets, longest new wire 26.7 um | `make reve-wires-pol`, `-top` |
| frozen ports, logic, clock tree, pins, pin order, outline | unchanged; rev C outside the SRAM branches |  | 0 changes | 0 changes beyond the 2 SRAM branches | 0 changes beyond the 299 spare cells, placement too | 0 changes, placement and base layers too, M4 to M9 and V3 to V9 unchanged; logic not kept |  | 0 changes | 0 changes beyond the 6 SRAM branches | 0 changes beyond the 494 spare cells, placement too | 0 changes, placement and base layers too, M4 to M9 and V3 to V9 unchanged; logic not kept | sign-off frozen |
| SRAM clock arrival against rev B; rev D against rev C | within 5 ps at SS and FF; rev D within 1 ps, port registers too |  |  | within 2.3 ps | SRAMs and 214 port registers within 0.13 ps | SRAMs and 214 port registers within 0.03 ps of rev D |  |  | weight SRAM of group 0 +5.7 ps late at SS and +6.7 ps late at FF (pending), the others within 4.0 ps | SRAMs and 322 port registers within 0.10 ps | SRAMs and 322 port registers within 0.04 ps of rev D | `make revc-arrivals-pol`, `-top`, `revd-arrivals-pol`, `-top` |
| spare clusters | 25 um lattice over the partition's core and the top's band, every site within 25 um |  |  |  | 23 clusters of 13 cells, every site within 22.5 um | as rev D; 5 spares used, every site within 26.2 um of a free spare of each kind |  |  |  | 38 clusters in the band, every site within 23.0 um | as rev D; 7 spares used, every site within 30.4 um of a free spare of each kind | `make spare-lattice-pol`, `-top` |
| decap fill | every gap that a decap fits; count kept by later stages |  |  |  | 23,255 cells, 5,162 um2 | 23,255 cells, equal to rev D |  |  |  | 34,591 cells, 7,668 um2 | 34,591 cells, equal to rev D | `make decap-count-pol`, `-top` |
| throughput | 54.0 M/s, at most 18 cycles | 18 cycles, 54.6 M/s | 18 cycles, 57.3 M/s | 18 cycles, 57.3 M/s | 18 cycles, 57.3 M/s | 18 cycles, 57.3 M/s | 18 cycles, 54.6 M/s | 18 cycles, 57.3 M/s | 18 cycles, 57.3 M/s | 18 cycles, 57.3 M/s | 18 cycles, 57.3 M/s | bench workload runs |
| cells, estimate | about 25,000 / 16,000 own | 25,000 |  |  |  |  | 16,000 own |  |  |  |  | requirements |
| cells, plan at freeze |  | 25,000 (`N_CMUL` = 2) |  |  |  |  | 30,000 own synthesized, 40,000 placed |  |  |  |  | specification, Planned size |
| cells, measured |  | 21,854 synthesized, 25,223 routed | 25,229 routed | 22,068 synthesized from the patched RTL, 25,231 routed | 25,530 routed | 22,130 synthesized from the rev E RTL, 25,530 routed | 29,932 own synthesized, 39,832 routed | 39,834 routed | 30,451 own synthesized, 39,842 routed | 40,336 routed | 30,216 own synthesized, 40,336 routed | sign-off size |
| cells of all levels | about 116,000 |  |  |  |  |  | 117,318 synthesized logic cells | 117,318 | 118,693 | 118,693 | 118,706 | sign-off levels |
| SLVT share | at most 32%, 28% at rev A | 9.9% | 9.9% | 9.9% | 9.8% | 9.8% | 8.9% | 8.9% | 8.9% | 8.8% | 8.8% | `make vt-share`, `vt-share-revb`, `-revc` |
| utilization | partition 52% at the start | 52.3% at floorplan, 54.8% routed |  |  |  |  |  |  |  |  |  | floorplan check, sign-off |
| outline | strip about 4:1, channels at most 10 um; frozen goals 13,245 and 75,774 um2 | 123.876 x 106.92 um (13,244.8 um2) | the same | the same | the same | the same | 523.584 x 144.72 um (75,773.1 um2), 3.62:1, channels 8.316 um | the same | the same | the same | the same | sign-off goals |
| static IR drop | 1.5% a level | 0.28% | 0.29% | 0.22% | 0.22% | 0.22% | 0.80% | 0.83% | 0.48% | 0.48% | 0.48% | sign-off |
| IR drop of both levels | 3% per rail |  |  |  |  |  | VDD 0.92%, VSS 0.93% | VDD 0.95%, VSS 0.97% | VDD 0.67%, VSS 0.66% | VDD 0.67%, VSS 0.67% | VDD 0.67%, VSS 0.67% | `make ir-split`, `ir-split-revb`, `-revc` |
| clocks at the port registers across the pins | within 30 ps |  |  |  |  |  | 17.1 ps | 17.1 ps | 17.1 ps | 17.1 ps | 17.1 ps | `make port-clocks`, `port-clocks-revb`, `-revc` |
| power (workload, TT) | rev C goals 11.0 mW and 60.0 mW with the partitions | 15.5 mW | 16.0 mW | 10.5 mW | 10.5 mW | 10.5 mW | 91.5 mW | 94.8 mW | 55.9 mW | 55.9 mW | 55.9 mW | sign-off, estimate (typical-only SRAM views) |
| DRC, LVS, routing | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off |
| scan chains | every chain flushes | 4 chains | 4 chains | 4 chains | 4 chains, 46 spare flops left out | 4 chains, 46 unused spare flops left out | 20 chains | 20 chains | 20 chains | 20 chains, 76 spare flops left out | 20 chains, 76 unused spare flops left out | `make scan-flush`, `scan-flush-revb`, `-revc` |
| control outputs after reset | none unknown | RTL and netlist pass | netlist pass | patched RTL and netlist pass, SRAM clocks known | netlist pass, spares left out | netlist pass, unused spares left out | RTL and netlist pass | netlist pass | patched RTL and netlist pass, SRAM clocks known | netlist pass, spares left out | netlist pass, unused spares left out | `make x-check`, `x-check-netlist`, `-revb`, `x-check-revc`, `x-check-netlist-revc` |
| coverage | 90% lines and branches | 99.6% / 99.1% | the same | the same | the same | 99.6% / 99.1% | 100% / 99.8% | the same | the same | the same | 100% / 99.8% | sign-off |
| mutants | 26 of 30, 14 of 20 | 25 of 30 (pending, tool: proof limits), 16 of 20 | the same (pending) | 25 of 30 (pending, tool: proof limits), 16 of 20, from the patched RTL | the same as rev C (pending) | 25 of 30 (pending), 16 of 20, from the rev E RTL and benches | 28 of 30, 17 of 20 | the same | 28 of 30, 17 of 20 | the same as rev C | 28 of 30, 17 of 20 | sign-off |
| pin order | committed, held by the floorplan check | `flow/config/ulc_pol_pins.toml` | the same | the same | the same | the same | `flow/config/ulc_top_pins.toml` | the same | the same | the same | the same | `make check-floorplan-pol`, `-top`; sign-off frozen |
| hand-off package | GDS, LEF, Liberty, netlist, SPEF, SDC, pins, timing | built | built, with the ECO scripts | built, with the patch and the ECO scripts | built, with the spare-cell table and the stage scripts | built, with the patches, the stage scripts, the spare-cell table with the spares in use, the gates of `REV` and the changed masks | built | built, with the ECO scripts | built, with the patch and the ECO scripts | built, with the spare-cell table and the stage scripts | built, with the patches, the stage scripts, the spare-cell table with the spares in use, the gates of `REV` and the changed masks | `make handoff` |

## Status

Closed: the specification, interface, integration notes and review table
(doc/), the bit-exact model and its cases, the full RTL (frozen at 1796646),
both benches, constraints for `func` and `shift` at both periods, the flow from
synthesis to GDS and views at both levels with the top built on the routed
partition's views, the committed pin order, rev B's ECO rounds, rev C's patch
and clock-gate ECO, rev D's spare-cell stage and rev E's patches and metal-only
stage (`eco/`), `make signoff` over all ten configurations, the hand-off
packages of the five revisions (`make handoff`, rev D's with a spare-cell table
per level, rev E's with the used spares, the gates of `REV` and the changed
masks), and the own checks of scan, four-state reset (RTL and routed netlists,
with the SRAM clock probe from rev C on), flat timing, clocks at the port
registers, SLVT share, IR split and floorplan at every revision, with rev D's
and rev E's lattice distance, decap count and clock arrivals against the
revision before, and rev E's views against rev D's. Rev E's change keeps to
M1 to M3 and V1 to V2 at both levels, held by the sign-off command's
`frozen` layers; `make reve-wires-pol` and `-top` count the wire that it adds
and removes from the DEFs.

Rev E's `REV` term was proved equal to the patched RTL at both levels, and
the benches read `REV` at every node of every revision: 0 at rev A to rev D, 1
at rev E, with rev E's cases of a write to 0x03, a ring reset during a read of
it and frames to other hops right after one.

Open, each listed in `signoff/pending`:

- `ulc_pol:mutants:all` and `ulc_pol_revb:mutants:all`: 25 of 30 mutants
  caught, 26 needed. Both revisions have the frozen RTL, so both have the same
  draw. The five survivors change no output by a reading of the RTL, and no
  output changed in the cycle-by-cycle comparisons over the 12 runs. The
  command's proofs do not decide them within its fixed limits, and
  `patience` does not lengthen those limits, so the row starts with "tool:".
  The proofs rerun outside the sign-off are in run record "Mutants". The
  release 1.5 run tried the rows again, and the command's proof limits were
  unchanged. The top's `levels` check stays open at every revision while the
  partition is open.
- `ulc_pol_revc:mutants:all`, `ulc_pol_revd:mutants:all` and
  `ulc_pol_reve:mutants:all`: the draw from the patched RTL, also 25 of 30.
  Four survivors are rev A's. The fifth, in the tracker's normalizing shift
  (`ulc_pol_track.sv:268`), changes nothing after the update's U, which is 0
  with or without it. Its proof ends UNDECIDED after 650 to 690 s when rerun. These rows also start with "tool:".
- `revc-arrivals-top`: the late clock of `u_group0.u_comb.u_weight_ram`
  arrives 5.7 ps after rev B's at SS and 6.7 ps at FF, over the 5 ps of the
  specification. Its gate and a neighbour's share a weak feed of the clock
  tree, which their larger clock pins slow, and no faster gate exists (run
  record "Rev C and release 1.1"). No path into or out of that SRAM loses more than
  6 ps of slack, and all timing passes.

The design review's rev C findings C1 to C7, rev D findings D1 to D9 and rev E
findings E1 to E8 are in the design review, with the run or check that covers
each. Power and IR figures rest on typical-only SRAM models and are estimates.
Rev D's decaps have no Liberty model and no dynamic drop analysis was made, so
neither their benefit nor their leakage is measured. At the top, a `REV` term
without the ring-reset clear would not show in the bench, because the next
node is in reset too, so the top's term rests on the proof. At the top, rev E
takes only the V2 via of `_17706_` off the flop's pin, which the net no longer
drives, and leaves the rest of its rev D wire on the inverter's output as a
stub, so that V3 and M4 stay unchanged. The join of the
chip's grid to the top's M7 straps is not analysed at this level
(doc/integration.rst).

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

The test command is `make ci` (11 to 18 minutes on 8 threads; 18 minutes on
commit 3ab10e3 while a `make signoff` ran beside it), which CI runs
through `.ci/run`. Its partition step with the mutant draw
(`signoff-pol-function`: design, bench, mutants, coverage) took 141 s in that
run and the top's 285 s. `patience = 4` leaves that step's cost as it was,
since the command does not apply the setting to its proofs. It also applies the rev C patch, runs the rev C benches of
both levels (rev D's are the same), applies the rev E patches and runs the
rev E benches of both levels, validates the rev D and rev E configurations and
runs the bad cases of rev D's and rev E's own checks. `make signoff` rebuilds
both levels from a clean checkout to GDS and views, applies the rev B ECO
rounds, the rev C clock-gate ECO, the rev D spare-cell stage and the rev E
metal-only stage, runs the sign-off command on all ten configurations and
every own check, and builds the hand-off packages of the five revisions
(175 minutes on 8 threads); it fails until the design is signed off.
Other targets: `make place-pol` and `make place-top` run a level through
global placement, `make bench` runs both benches in both simulators, and
`make cases` regenerates the case files from the model.

Tools: the synthesis, layout, simulation and equivalence tools and how each
step calls them are listed in `tools/README.rst`. The project also needs the
installed sign-off command `signoff`, whose verdict alone signs the design off,
OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to
`build/`, which may be a link to a cache folder.
