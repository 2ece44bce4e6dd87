# weisshorn-ulc

weisshorn-ulc is the cross-polarized uplink eigenbeam combiner of a 64T64R LTE
radio unit, built in ASAP7. Four hardened copies of the partition `ulc_pol`
each take the eight column streams of one polarization and one 60 MHz carrier
group, apply a slot-frozen eigenbeam and track the dominant eigenvector of
every 8-PRB subband with a rank-one PAST recursion. The top level `ulc_top`
pairs the two polarization beams of each group, accumulates their 2x2
correlation per subband and slot, and solves and applies a regularized 2x2
MMSE combiner. The block is delivered in two revisions, rev A at 983.04 MHz,
and rev B at 1,031.25 MHz, reached by one timing ECO round on rev A's routed
databases at each level. Rev C (SRAM clocks gated by their chip enables), rev
D (spare cells and decap fill) and rev E (a metal-only revision register)
follow, each built on the routed databases of the revision before, and are
described in [doc/revisions.rst](doc/revisions.rst).

![Routed top level: the four partitions in a row over the band of the top's logic and SRAMs, cells coloured by unit](doc/layout_top.png)

The routed top, 523.6 x 144.7 um, with its cells coloured by unit (rev A).

## Targets and results

Figures are from the `make signoff` run of release 1.5 (commit 3e10590) on a
clean checkout. The sign-off command's figures are recorded in
`runs/signoff.csv` and in run record "Rev E on five masks and release 1.5",
and the own checks are named in the source column. Rev A is timed at 1.01725
ns, rev B at 0.96969 ns.

| target | required | `ulc_pol` rev A | `ulc_pol` rev B | `ulc_top` rev A | `ulc_top` rev B | source |
| --- | --- | --- | --- | --- | --- | --- |
| verdict | SIGNOFF PASS | OPEN: mutants | OPEN: mutants | OPEN: levels | OPEN: levels | sign-off |
| setup, SS, 5% OCV, 30 ps | 983.04 MHz; rev B 1,031.25 MHz | +73.3 ps | +44.3 ps | +73.8 ps | +48.2 ps | sign-off, `func` |
| hold, 8 ps | SS and FF | +9.5 ps (FF) | +10.4 ps (FF) | +9.5 ps (FF) | +10.5 ps (FF) | sign-off |
| scan shift | 100 MHz | +761 ps | +760 ps | +226 ps | +226 ps | sign-off, `shift` |
| flat timing of both levels | no negative slack | | | setup +66.1, hold +8.6 ps | setup +39.3, hold +11.0 ps | `make flat-timing`, `flat-timing-revb` |
| ECO cells touched | at most 4% of rev A's | | 39 (0.15%): 6 added, 33 resized | | 22 (0.06%): 2 added, 19 resized, 1 moved | sign-off `frozen` |
| ECO netlist | proved against rev A's | | proved | | proved | `make equiv-revb-pol`, `-top` |
| frozen ports, logic, clock tree, pins, pin order, outline | unchanged | | 0 changes | | 0 changes | sign-off `frozen` |
| throughput | 54.0 M/s, at most 18 cycles | 18 cycles, 54.6 M/s | 18 cycles, 57.3 M/s | 18 cycles, 54.6 M/s | 18 cycles, 57.3 M/s | bench workload |
| cells | about 25,000 a partition, 16,000 own at the top, 116,000 placed in all | 21,854 synthesized, 25,223 routed | 25,229 routed | 29,932 own synthesized, 39,832 routed; 140,724 placed in all, 21% over | 39,834 routed; 140,750 placed in all, 21% over | sign-off `size`, `placement` |
| SLVT share | at most 32% (28% at rev A) | 9.9% | 9.9% | 8.9% | 8.9% | `make vt-share`, `vt-share-revb` |
| outline | partition about square, top about 4:1, channels at most 10 um | 123.876 x 106.92 um, 52.3% at the floorplan | the same | 523.584 x 144.72 um, 3.62:1, channels 8.316 um | the same | sign-off goals, floorplan check, integration notes |
| static IR drop, estimate | 1.5% a level, 3% a rail for both | 0.28% | 0.29% | 0.80%; both levels 0.92% (VDD), 0.93% (VSS) | 0.83%; 0.95%, 0.97% | sign-off, `make ir-split` |
| port-register clocks | within 30 ps across the pins | | | 17.1 ps | 17.1 ps | `make port-clocks` |
| DRC, LVS, routing | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off |
| scan chains | every chain flushes | 4 chains | 4 chains | 20 chains | 20 chains | `make scan-flush` |
| control outputs after reset | none unknown | RTL and netlist pass | netlist pass | RTL and netlist pass | netlist pass | `make x-check`, `x-check-netlist` |
| coverage, lines and branches | 90% | 99.6%, 99.1% | the same | 100%, 99.8% | the same | sign-off |
| mutants, all and control | 26 of 30, 14 of 20 | 25 of 30 (pending), 16 of 20 | the same | 28 of 30, 17 of 20 | the same | sign-off |
| hand-off package | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, timing | built | built, with the ECO scripts | built | built, with the ECO scripts | `make handoff` |

## Status

The design is **not signed off**. In the release 1.5 run the sign-off command
gave SIGNOFF OPEN at both levels of every revision, and every other check of
the command passed or had nothing to judge (each such N/A is listed in
doc/revisions.rst). The partition is open on its mutant score alone, 25 of 30
caught where 26 are needed. Its pending row starts with "tool:", because the
command runs its mutant proofs under fixed CPU limits that `patience` does not
lengthen. The proofs rerun outside the sign-off with longer limits are in run
record "Mutants". The top is open on its `levels` check alone, which stays
open while the partition is. Of the own checks, only `revc-arrivals-top`
fails, since in rev C one SRAM clock arrives 5.7 ps after rev B's against 5
ps. At rev A the design places 140,724 cells at all levels, 21% over the
required size of about 116,000, because the top's own logic took 39,832 cells
against an estimate of 16,000 (specification, section Planned size). The open
items of the sign-off are listed in `signoff/pending`, the runs in `runs/`, and
rev C to rev E's figures, the caveats and the earlier releases in [doc/revisions.rst](doc/revisions.rst).

Every figure here and in doc/revisions.rst was read against its source, the
release 1.5 run's reports and logs or the run record named.

## Use

The test command is `make ci`, which CI runs through `.ci/run` (15 minutes on 8
threads with an empty HOME on a clean clone of commit 70b155f). `make signoff`
rebuilds every level of the five revisions from a clean checkout to GDS, runs
the sign-off command and every own check, and builds the hand-off packages (175
minutes on 8 threads in release 1.5's run). It fails until the design is signed
off. `make handoff` builds the packages from the last `make signoff` (869 s in
that run). `make place-pol` and `make place-top` run a level through global
placement, `make bench` runs both benches in both simulators, and `make cases`
regenerates the case files from the model. The other targets are listed in
`doc/flow.rst` and `doc/verification.rst`.

The synthesis, layout, simulation and equivalence tools, and the step that
each runs, are listed in `tools/README.rst`. The project also needs the
installed sign-off command `signoff`, whose verdict alone signs the design
off, OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to
`build/`, which may be a link to a cache folder.

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, revisions, design review, verification, constraints, flow, layout pictures |
| `rtl/` | SystemVerilog of the partition, the top, common units and simulation models |
| `model/` | bit-exact reference model and case generator |
| `tb/`, `tests/cases/` | self-checking testbenches, case files and the own checks' bad inputs |
| `flow/`, `eco/` | constraints, layout stages and settings; the stages and patches of rev B to rev E |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, pending items; design descriptions for the sign-off command |
| `scripts/` | own checks, hand-off scripts and the step lists of `make ci` and `make signoff` |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
