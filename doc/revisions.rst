weisshorn-ulc revisions
=======================

weisshorn-ulc is delivered in five revisions of both levels, the partition
``ulc_pol`` and the top ``ulc_top``. Rev A and rev B are the two revisions that
the block is built for. Rev A runs ``clk`` at 983.04 MHz (1.01725 ns), and rev
B at 1,031.25 MHz (0.96969 ns), the fronthaul's 25.78125 Gb/s line clock
divided by 25. Rev C, rev D and rev E keep rev B's clock. Each revision after
rev A is made on the routed databases of the one before it by a stage in
``eco/``, so ``make signoff`` rebuilds all five from the RTL frozen at commit
1796646. Each revision has a sign-off configuration for each level
(``signoff/ulc_pol.toml`` and ``signoff/ulc_top.toml`` for rev A,
``signoff/ulc_pol_revb.toml`` and so on), with the specification's limits, its
own goals and, from rev B on, a ``[frozen]`` table, and a hand-off package of
its own (``make handoff``).

========  ============  ======================================  ===============================================
revision  ``clk``       change                                  allowed
========  ============  ======================================  ===============================================
rev A     983.04 MHz    the design, from the RTL to GDS         the RTL is frozen at commit 1796646
rev B     1,031.25 MHz  one timing ECO round a level, on rev    sizing, Vt swaps, buffering and placement moves
                        A's routed databases                    of at most 4% of rev A's standard cells over all
                                                                rounds; no logic change and no new flop
rev C     1,031.25 MHz  the clock of each of the 14 SRAMs       the 14 SRAM clock branches and at most 1% of rev
                        gated by its chip enable, a             B's standard cells; each SRAM clock within 5 ps
                        functional ECO on rev B's databases     of rev B's at SS and FF
rev D     1,031.25 MHz  spare-cell clusters and decap fill on   cells added only; no rev C cell added, removed,
                        rev C's databases; the base for         resized or moved; SRAM and port-register clocks
                        tapeout of the line-clock part          within 1 ps of rev C's
rev E     1,031.25 MHz  the read-only register ``REV`` at       metal and vias only, M1 to M3 and V1 to V2; no
                        0x03 of every ring node reads 1, from   cell added, removed, resized or moved; clocks
                        rev D's spares                          within 1 ps of rev D's
========  ============  ======================================  ===============================================

The outline, the pins and their order, the macros, the power grid and the
clock tree outside the 14 SRAM branches are the same in all five revisions.
The timing views and the netlists differ, and a chip must take both from the
same revision (integration notes, section Revisions).

Rev A
-----

Rev A is the design built from the frozen RTL to GDS and views. The partition
is hardened once and placed four times in the top, and the top is built on the
routed partition's views (the Physical flow and the Clock tree, routing and
hand-off documents). It is timed at 1.01725 ns with an SLVT share of at most
28%.

Rev B
-----

Rev B was reached by one timing ECO round at each level on rev A's routed
databases (Physical flow, section Timing ECO, and the run records "Rev B,
partition round 1" and "Rev B, top round 1"). The RTL, outline, pins, macros,
power grid and clock tree stay as rev A has them. Each round's netlist is
proved equivalent to rev A's final netlist, and each level is checked by the
sign-off command at 0.96969 ns under the SLVT cap of 32%. The ECO scripts go
with rev B's hand-off package.

Rev C
-----

Rev C gates the clock of each SRAM with its chip enable, because the SRAM's
Liberty charges the same energy on each rising clock edge whatever its enable
is. The frozen RTL stays as it is. Make applies the patch
``eco/revc_sram_clock_gate.patch`` to a copy, and a functional ECO replaces the
buffer in front of each SRAM clock pin by a clock gate on rev B's routed
databases. Each rev C netlist is proved equivalent to the patched RTL. The
workload's power at TT falls from 16.0 to 10.5 mW in the partition and from
94.8 to 55.9 mW at the top with its partitions, against goals of 11.0 and 60.0
mW (specification, section Rev C: SRAM clock gating).

Rev D
-----

Rev D adds clusters of spare cells, so that a later logic fix needs new metal
masks only, and fills the gaps of the rows with decap cells. The clusters stand
on a 25 um lattice over the partition's core (23 clusters, 299 cells) and the
top's band (38 clusters, 494 cells), 13 cells each. The stage runs on copies
of rev C's routed databases, adds no repair and moves no rev C cell
(specification, section Rev D: spare cells and decap fill). Rev D is the base
for tapeout of the line-clock part.

Rev E
-----

Rev E adds the read-only register ``REV`` at address 0x03 of every ring node.
Its bits 3:0 read the level's metal revision, 1 at rev E, and rev A to rev D
read 0 there. The register is built from rev D's spare cells by a metal-only
ECO that adds, removes, resizes and moves no cell. It rewires 5 spares in the
partition and 7 at the top. The RTL change is a second patch on rev C's patched
copy, with a patch of the benches beside it. The change keeps to the five masks
M1 to M3 and V1 to V2 at both levels, and the configurations freeze V3, M4 and
every layer above (specification, section Rev E: metal revision register; run
record "Rev E on five masks and release 1.5").

Results
-------

The figures are from the ``make signoff`` run of release 1.5 on a clean
checkout of commit 3e10590, with the sign-off command's figures in
``runs/signoff.csv`` and the own checks named in the source column. The figures
that ``runs/signoff.csv`` does not hold are quoted in run record "Rev E on five
masks and release 1.5", section Figures beyond the record. Rev A is timed at
1.01725 ns and rev B to rev E at 0.96969 ns. Power and IR drop rest on typical-
only SRAM views and are estimates. Rev A to rev D came out with release 1.4's
figures.

``ulc_pol``, the figures of one partition:

============================  ========================  =============  =============  ===============  ===============  =================  ==========================
figure                        specification             rev A          rev B          rev C            rev D            rev E              source
============================  ========================  =============  =============  ===============  ===============  =================  ==========================
verdict                       SIGNOFF PASS              OPEN: mutants  OPEN: mutants  OPEN: mutants    OPEN: mutants    OPEN: mutants      sign-off
setup, SS ``func``            983.04 MHz, rev B to rev  +73.3 ps       +44.3 ps       +43.2 ps         +42.9 ps         +42.9 ps           sign-off
                              E 1,031.25 MHz; 5% OCV,
                              30 ps
hold, 8 ps uncertainty        SS and FF                 +9.5 ps (FF)   +10.4 ps (FF)  +9.2 ps (FF)     +9.2 ps (FF)     +9.2 ps (FF)       sign-off
setup, SS ``shift``           100 MHz                   +761 ps        +760 ps        +762 ps          +760 ps          +760 ps            sign-off
cells touched                 rev B at most 4% of rev                  39 (0.15%): 6  6 (0.024%): 4    299 (1.2%)       0: 5 spares        sign-off ``frozen`` and
                              A's cells, all rounds;                   added, 33      added, 2         added, 0         rewired, no cell   goals
                              rev C at most 1% of rev                  resized, 0     removed, 0       removed,         added, removed,
                              B's                                      moved          resized, 0       resized or       resized or moved
                                                                                      moved            moved
equivalence                   rev B against the frozen                 rev A's final  the patched      rev C's netlist  the rev E patched  ``make equiv-revb-pol``,
                              netlist, rev C to rev E                  netlist,       RTL, proved      and the patched  RTL, proved,       ``equiv-revc-pol`` and so
                              against the patched RTL                  proved                          RTL, proved,     unused spares      on; sign-off ``equiv``,
                                                                                                       spares left out  left out           ``rtl``
``REV`` at 0x03               the metal revision: 0 at  0              0              0                0                1                  benches, sign-off
                              rev A to rev D, 1 at rev                                                                                     ``bench`` and ``equiv``
                              E
masks changed                 rev E: metal and vias                                                                     M1 to M3, V1 to    stage's ``masks.txt``,
                              only, M1 to M3 and V1 to                                                                  V2 (release 1.4:   ``make reve-wires-pol``,
                              V2                                                                                        M1 to M5, V1 to    sign-off ``frozen``
                                                                                                                        V4)
wire added, removed           rev E: branches to the                                                                    M2 41.7 and 1.2    ``make reve-wires-pol``
                              spares, trims of the                                                                      um, M3 61.5 and
                              pins given up                                                                             1.4 um; 12 nets,
                                                                                                                        longest new wire
                                                                                                                        17.3 um
frozen items                  ports, logic, clock                      0 changes      0 changes        0 changes        0 changes,         sign-off ``frozen``
                              tree, pins, pin order,                                  beyond the 2     beyond the 299   placement and
                              outline unchanged; rev C                                SRAM branches    spare cells,     base layers too,
                              outside the SRAM                                                         placement too    M4 to M9 and V3
                              branches                                                                                  to V9 unchanged;
                                                                                                                        logic not kept
clock arrivals                rev C's SRAMs within 5                                  SRAMs within     SRAMs and 214    SRAMs and 214      ``make
                              ps of rev B's, SS and                                   2.3 ps           port registers   port registers     revc-arrivals-pol``,
                              FF; rev D and rev E                                                      within 0.13 ps   within 0.03 ps     ``revd-``,
                              within 1 ps of the                                                                                           ``reve-arrivals-pol``
                              revision before, port
                              registers too
spare clusters                25 um lattice over the                                                   23 clusters of   as rev D; 5        ``make
                              core, every site within                                                  13 cells, every  spares used,       spare-lattice-pol``,
                              25 um; rev E every site                                                  site within      every site within  ``spare-lattice-reve-pol``
                              within 50 um of a free                                                   22.5 um          26.2 um of a free
                              spare of each kind                                                                        spare of each
                                                                                                                        kind
decap fill                    every gap that a decap                                                   23,255 cells,    23,255 cells,      ``make decap-count-pol``,
                              fits; count kept by                                                      5,161.5 um2      equal to rev D     ``decap-count-reve-pol``
                              later stages
throughput                    54.0 M/s, at most 18      18 cycles,     18 cycles,     18 cycles, 57.3  18 cycles, 57.3  18 cycles, 57.3    bench workload run
                              cycles                    54.6 M/s       57.3 M/s       M/s              M/s              M/s
cells                         about 25,000, also the    21,854         25,229 routed  22,068           25,530 routed    22,130             sign-off ``size``,
                              plan at freeze            synthesized,                  synthesized                       synthesized from   ``placement``
                              (``N_CMUL`` = 2)          25,223 routed                 from the                          the rev E RTL,
                                                                                      patched RTL,                      25,530 routed
                                                                                      25,231 routed
SLVT share                    at most 32%, 28% at rev   9.9%           9.9%           9.9%             9.8%             9.8%               ``make vt-share``,
                              A                                                                                                            ``vt-share-revb`` and so
                                                                                                                                           on
utilization                   52% at the start          52.3% at the   54.8%          54.8%            55.2%            55.2%              floorplan check, sign-off
                                                        floorplan,                                                                         ``placement``
                                                        54.8% routed
outline                       about as tall as wide;    123.876 x      the same       the same         the same         the same           sign-off goals
                              13,245 um2 frozen         106.92 um
                                                        (13,244.8
                                                        um2)
static IR drop                1.5% a level              0.28%          0.29%          0.22%            0.22%            0.22%              sign-off, estimate
power, TT workload            rev C goal 11.0 mW        15.5 mW        16.0 mW        10.5 mW          10.5 mW          10.5 mW            sign-off, estimate
DRC, LVS, routing             clean                     0, pass, 0     0, pass, 0     0, pass, 0       0, pass, 0       0, pass, 0         sign-off
scan chains                   every chain flushes       4 chains       4 chains       4 chains         4 chains, 46     4 chains, 46       ``make scan-flush``,
                                                                                                       spare flops      unused spare       ``scan-flush-revb`` and so
                                                                                                       left out         flops left out     on
control outputs after reset   none unknown              RTL and        netlist pass   patched RTL and  netlist pass,    netlist pass,      ``make x-check``,
                                                        netlist pass                  netlist pass,    spares left out  unused spares      ``x-check-netlist`` and so
                                                                                      SRAM clocks                       left out           on
                                                                                      known
coverage, lines and branches  90%                       99.6%, 99.1%   the same       the same         the same         99.6%, 99.1%       sign-off
mutants, all and control      26 of 30, 14 of 20        25 of 30       the same       25 of 30 from    as rev C         25 of 30 from the  sign-off
                                                        (pending), 16                 the patched RTL                   rev E RTL and
                                                        of 20                         (pending), 16                     benches
                                                                                      of 20                             (pending), 16 of
                                                                                                                        20
pin order                     committed, held by the    committed      the same       the same         the same         the same           ``make
                              floorplan check                                                                                              check-floorplan-pol``;
                                                                                                                                           sign-off ``frozen``
hand-off package              GDS, LEF, Liberty,        built          built, with    built, with the  built, with the  built, with the    ``make handoff``
                              netlist, SPEF, SDC,                      the ECO        patch and the    spare-cell       patches, the
                              pins, timing                             scripts        ECO scripts      table and the    stage scripts,
                                                                                                       stage scripts    the spare-cell
                                                                                                                        table with the
                                                                                                                        spares in use,
                                                                                                                        the gates of
                                                                                                                        ``REV`` and the
                                                                                                                        changed masks
============================  ========================  =============  =============  ===============  ===============  =================  ==========================

``ulc_top``, the top's own cells unless a row says otherwise:

============================  ========================  =============  =============  ===============  ===============  =================  ==========================
figure                        specification             rev A          rev B          rev C            rev D            rev E              source
============================  ========================  =============  =============  ===============  ===============  =================  ==========================
verdict                       SIGNOFF PASS              OPEN: levels   OPEN: levels   OPEN: levels     OPEN: levels     OPEN: levels       sign-off
setup, SS ``func``            983.04 MHz, rev B to rev  +73.8 ps       +48.2 ps       +47.2 ps         +47.2 ps         +47.2 ps           sign-off
                              E 1,031.25 MHz; 5% OCV,
                              30 ps
hold, 8 ps uncertainty        SS and FF                 +9.5 ps (FF)   +10.5 ps (FF)  +10.3 ps (FF)    +10.3 ps (FF)    +10.3 ps (FF)      sign-off
setup, SS ``shift``           100 MHz                   +226 ps        +226 ps        +226 ps          +227 ps          +226 ps            sign-off
flat timing                   no negative slack across  setup +66.1    setup +39.3    setup +35.8 ps,  setup +35.5 ps,  setup +35.5 ps,    ``make flat-timing``,
                              the hierarchy             ps, hold +8.6  ps, hold       hold +10.2 ps    hold +10.2 ps    hold +10.2 ps      ``flat-timing-revb`` and
                                                        ps             +11.0 ps                                                            so on
cells touched                 rev B at most 4% of rev                  22 (0.06%): 2  20 (0.050%): 14  494 (1.2%)       0: 7 spares        sign-off ``frozen`` and
                              A's cells, all rounds;                   added, 19      added, 6         added, 0         rewired, no cell   goals
                              rev C at most 1% of rev                  resized, 1     removed, 0       removed,         added, removed,
                              B's                                      moved          resized, 0       resized or       resized or moved
                                                                                      moved            moved
equivalence                   rev B against the frozen                 rev A's final  the patched      rev C's netlist  the rev E patched  ``make equiv-revb-top``,
                              netlist, rev C to rev E                  netlist,       RTL, proved      and the patched  RTL, proved,       ``equiv-revc-top`` and so
                              against the patched RTL                  proved                          RTL, proved,     unused spares      on; sign-off ``equiv``,
                                                                                                       spares left out  left out           ``rtl``
``REV`` at 0x03               the metal revision: 0 at  0              0              0                0                1                  benches, sign-off
                              rev A to rev D, 1 at rev                                                                                     ``bench`` and ``equiv``
                              E
masks changed                 rev E: metal and vias                                                                     M1 to M3, V1 to    stage's ``masks.txt``,
                              only, M1 to M3 and V1 to                                                                  V2 (release 1.4:   ``make reve-wires-top``,
                              V2                                                                                        M1 to M4, V1 to    sign-off ``frozen``
                                                                                                                        V3)
wire added, removed           rev E: branches to the                                                                    M2 137.4 and 1.3   ``make reve-wires-top``
                              spares, trims of the                                                                      um, M3 35.5 and
                              pins given up                                                                             0.9 um; 18 nets,
                                                                                                                        longest new wire
                                                                                                                        26.7 um
frozen items                  ports, logic, clock                      0 changes      0 changes        0 changes        0 changes,         sign-off ``frozen``
                              tree, pins, pin order,                                  beyond the 6     beyond the 494   placement and
                              outline unchanged; rev C                                SRAM branches    spare cells,     base layers too,
                              outside the SRAM                                                         placement too    M4 to M9 and V3
                              branches                                                                                  to V9 unchanged;
                                                                                                                        logic not kept
clock arrivals                rev C's SRAMs within 5                                  weight SRAM of   SRAMs and 322    SRAMs and 322      ``make
                              ps of rev B's, SS and                                   group 0 +5.7 ps  port registers   port registers     revc-arrivals-top``,
                              FF; rev D and rev E                                     late at SS,      within 0.10 ps   within 0.04 ps     ``revd-``,
                              within 1 ps of the                                      +6.7 ps late at                                      ``reve-arrivals-top``
                              revision before, port                                   FF (pending);
                              registers too                                           the others
                                                                                      within 4.0 ps
spare clusters                25 um lattice over the                                                   38 clusters in   as rev D; 7        ``make
                              band, every site within                                                  the band, every  spares used,       spare-lattice-top``,
                              25 um; rev E every site                                                  site within      every site within  ``spare-lattice-reve-top``
                              within 50 um of a free                                                   23.0 um          30.4 um of a free
                              spare of each kind                                                                        spare of each
                                                                                                                        kind
decap fill                    every gap that a decap                                                   34,591 cells,    34,591 cells,      ``make decap-count-top``,
                              fits; count kept by                                                      7,667.9 um2      equal to rev D     ``decap-count-reve-top``
                              later stages
throughput                    54.0 M/s, at most 18      18 cycles,     18 cycles,     18 cycles, 57.3  18 cycles, 57.3  18 cycles, 57.3    bench workload run
                              cycles                    54.6 M/s       57.3 M/s       M/s              M/s              M/s
own cells                     about 16,000; plan at     29,932         39,834 routed  30,451           40,336 routed    30,216             sign-off ``size``,
                              freeze 40,000 placed      synthesized,                  synthesized                       synthesized from   ``placement``
                                                        39,832 routed                 from the                          the rev E RTL,
                                                                                      patched RTL,                      40,336 routed
                                                                                      39,842 routed
placed cells of all levels    about 116,000             140,724, 21%   140,750, 21%   140,766, 21%     142,456, 23%     142,456, 23%       sign-off ``placement`` of
                                                        over           over           over             over             over               each level, four
                                                                                                                                           partitions and the top
logic cells of all levels     not set                   117,318        117,318        118,693          118,693          118,706            sign-off ``levels``
                                                                                                                                           (synthesized, buffers
                                                                                                                                           and ties aside)
SLVT share                    at most 32%, 28% at rev   8.9%           8.9%           8.9%             8.8%             8.8%               ``make vt-share``,
                              A                                                                                                            ``vt-share-revb`` and so
                                                                                                                                           on
outline                       strip about 4:1,          523.584 x      the same       the same         the same         the same           sign-off goals
                              channels at most 10 um;   144.72 um
                              75,774 um2 frozen         (75,773.1
                                                        um2), 3.62:1,
                                                        channels
                                                        8.316 um
static IR drop                1.5% a level              0.80%          0.83%          0.48%            0.48%            0.48%              sign-off, estimate
IR drop of both levels        3% a rail                 VDD 0.92%,     VDD 0.95%,     VDD 0.67%, VSS   VDD 0.67%, VSS   VDD 0.67%, VSS     ``make ir-split``,
                                                        VSS 0.93%      VSS 0.97%      0.66%            0.67%            0.67%              ``ir-split-revb`` and so
                                                                                                                                           on, estimate
port-register clocks          within 30 ps across the   17.1 ps        17.1 ps        17.1 ps          17.1 ps          17.1 ps            ``make port-clocks``,
                              pins                                                                                                         ``port-clocks-revb`` and
                                                                                                                                           so on
power, TT workload            rev C goal 60.0 mW with   91.5 mW        94.8 mW        55.9 mW          55.9 mW          55.9 mW            sign-off, estimate
                              the partitions
DRC, LVS, routing             clean                     0, pass, 0     0, pass, 0     0, pass, 0       0, pass, 0       0, pass, 0         sign-off
scan chains                   every chain flushes       20 chains      20 chains      20 chains        20 chains, 76    20 chains, 76      ``make scan-flush``,
                                                                                                       spare flops      unused spare       ``scan-flush-revb`` and so
                                                                                                       left out         flops left out     on
control outputs after reset   none unknown              RTL and        netlist pass   patched RTL and  netlist pass,    netlist pass,      ``make x-check``,
                                                        netlist pass                  netlist pass,    spares left out  unused spares      ``x-check-netlist`` and so
                                                                                      SRAM clocks                       left out           on
                                                                                      known
coverage, lines and branches  90%                       100%, 99.8%    the same       the same         the same         100%, 99.8%        sign-off
mutants, all and control      26 of 30, 14 of 20        28 of 30, 17   the same       28 of 30, 17 of  as rev C         28 of 30, 17 of    sign-off
                                                        of 20                         20                                20
pin order                     committed, held by the    committed      the same       the same         the same         the same           ``make
                              floorplan check                                                                                              check-floorplan-top``;
                                                                                                                                           sign-off ``frozen``
hand-off package              GDS, LEF, Liberty,        built          built, with    built, with the  built, with the  built, with the    ``make handoff``
                              netlist, SPEF, SDC,                      the ECO        patch and the    spare-cell       patches, the
                              pins, timing                             scripts        ECO scripts      table and the    stage scripts,
                                                                                                       stage scripts    the spare-cell
                                                                                                                        table with the
                                                                                                                        spares in use,
                                                                                                                        the gates of
                                                                                                                        ``REV`` and the
                                                                                                                        changed masks
============================  ========================  =============  =============  ===============  ===============  =================  ==========================

The pin order of each level is committed in ``flow/config/ulc_pol_pins.toml``
and ``flow/config/ulc_top_pins.toml``. The flat timing check links both
levels' netlists as one design and reads the flow's own extraction of the top
and of each of the four partitions. The top's power includes its four
partitions.

Open items
----------

No level of any revision is signed off. In the release 1.5 run the sign-off
command gave SIGNOFF OPEN for all ten configurations: ``ulc_pol`` at every
revision on its mutant score alone (25 of 30, 26 needed), and ``ulc_top`` at
every revision on its ``levels`` check alone, which stays open while the
partition is open. Every other check of the command passed or had nothing to
judge. The command gave N/A, with its reason, for ``antenna`` (the kit has no
antenna rules), ``frozen`` at rev A (nothing is frozen), ``levels`` at the
partition (it holds no hardened block), ``rebuilt`` and ``faults`` (none
listed), ``record`` (figures written, not compared) and ``lock``, which found
no copy of the specification's locked files beside the release checkout.
``signoff lock`` compares them in development, and it passed there. Each open
item is listed in ``signoff/pending`` with its figure.

- ``ulc_pol:mutants:all`` and ``ulc_pol_revb:mutants:all``: 25 of 30 mutants
  caught, 26 needed. Both revisions have the frozen RTL and the same draw. The
  five survivors change no output by a reading of the RTL, and no output
  changed in the cycle-by-cycle comparisons over the 12 runs from four start
  states. The rows start with "tool:". At version 1.6d the command runs its
  mutant proofs under CPU limits of 20 s and 12 s with ``patience`` at 4, 10 or
  100, though its help says that the setting multiplies every tool's time-out.
  The same proof commands, rerun outside the sign-off with 1,800 s (run record
  "Mutants", section Proofs given more time (release 1.4)), prove 22 to change
  no output in 25 s. 13 and 23 satisfy the first of the command's RAM-pin
  models, but its second model was still undecided after 1,800 s. 26 and 30
  stay undecided or give traces at points that are not ports. No proof showed a
  survivor to change a port. No replacement was drawn, so no new test was
  needed.
- ``ulc_pol_revc:mutants:all``, ``ulc_pol_revd:mutants:all`` and
  ``ulc_pol_reve:mutants:all``: the draw from the patched RTL, also 25 of 30,
  with the same "tool:" reason. Four survivors are rev A's. The fifth, 33 in
  the tracker's normalizing shift (``ulc_pol_track.sv:268``), changes nothing
  after the update's U, which is 0 with or without it. Its proof ends
  UNDECIDED after 654 to 694 s when rerun.
- ``revc-arrivals-top``: the late clock of ``u_group0.u_comb.u_weight_ram``
  arrives 5.7 ps after rev B's at SS and 6.7 ps after it at FF, over the 5 ps
  of the specification, and its early clock 0.8 and 3.0 ps. The other
  thirteen SRAMs stay within 4.0 ps. Its gate and that of
  ``u_group0.u_corr.u_ac_ram`` share a feed of the clock tree (a BUFx4f with
  70 ps of slew), which their larger clock pins slow, and no faster gate
  exists (run record "Rev C and release 1.1"). No path into or out of that
  SRAM loses more than 6 ps of slack, and all timing passes.

The release 1.5 run tried the "tool:" rows again, and the command's proof
limits were unchanged. Its proof command lines in
``build/signoff/ulc_pol/mutants/proofs`` carry ``--cpu=20`` (53 proofs) and
``--cpu=12`` (15 RAM-pin proofs). Every own check passes but
``revc-arrivals-top``.

Caveats
-------

- Power and IR drop rest on typical-only SRAM models and are estimates
  (integration notes, section Typical-only SRAM views).
- Rev D's decaps have no Liberty model, and no dynamic drop analysis was
  made, so neither their benefit nor their leakage is measured.
- At the top, a ``REV`` term without the ring-reset clear would not show in
  the bench, because the next node is in reset too. The top's term rests on
  the proof against the rev E patched RTL.
- At the top, rev E takes only the V2 via of ``_17706_`` off the flop's pin,
  which the net no longer drives, and leaves the other eight elements of its
  rev D wire (M2 to M4) on the inverter ``_43229_``'s output as a stub, so that
  V3 and M4 stay unchanged.
- The join of the chip's grid to the top's M7 straps is not analysed at this
  level (integration notes, section IR drop).

The integration notes (section Open items) list these with the items that
concern the chip around the top, such as the coupling of chip wires over it.

What is built
-------------

The specification, interface, integration notes and design review (doc/), the
bit-exact model and its cases, the RTL (frozen at commit 1796646), both
benches, the constraints of ``func`` and ``shift`` at both periods and the flow
from synthesis to GDS and views at both levels, with the top built on the
routed partition's views, are in place, with the committed pin order. So are
rev B's ECO rounds, rev C's patch and clock-gate ECO, rev D's spare-cell stage,
rev E's patches and metal-only stage (``eco/``), ``make signoff`` over all ten
configurations and the hand-off packages of the five revisions, which build.
Rev C's change is a patch applied to a copy of the RTL, and rev D takes it as
it is. Rev E's ``REV`` register is a second patch on that copy, with its bench
patch beside it. The design review's rev C findings C1 to C7, rev D findings
D1 to D9 and rev E findings E1 to E8 are in the design review, with the run or
check that covers each.

Checks by revision
------------------

Rev E's ``REV`` term was proved equal to the patched RTL at both levels, and
the benches read ``REV`` at every node of every revision: 0 at rev A to rev D
and 1 at rev E, with rev E's cases of a write to 0x03, a ring reset during a
read of it and frames to other hops right after one. The own checks of scan,
four-state reset (on the RTL and the routed netlists, with the SRAM clock
probe from rev C on), flat timing, clocks at the port registers, SLVT share,
IR split and floorplan run at every revision. Rev D and rev E add the lattice
distance, the decap count and the clock arrivals against the revision
before, and rev E its views against rev D's and the wire that it adds and
removes (``make reve-wires-pol`` and ``-top``, from the DEFs).

``make ci`` applies the rev C patch and runs the rev C benches of both levels
(rev D's are the same), applies the rev E patches and runs the rev E benches of
both levels, validates the rev D and rev E configurations and runs the bad
cases of rev D's and rev E's own checks. ``make signoff`` rebuilds both levels
from a clean checkout to GDS and views, applies the rev B ECO rounds, the rev C
clock-gate ECO, the rev D spare-cell stage and the rev E metal-only stage, runs
the sign-off command on all ten configurations and every own check, and builds
the five hand-off packages. In CI on a clean checkout of commit 3ab10e3, the
partition's step with the mutant draw (``signoff-pol-function``: design, bench,
mutants and coverage) took 141 s (run record "Rev E on five masks and release
1.5"). In CI on a clean clone of commit 70b155f, which passed 32 steps in 15
minutes, that step took 130 s and the top's 259 s. ``patience = 4`` leaves that
step's cost as it was, since the command does not apply the setting to its
proofs.

Hand-off packages
-----------------

Each package holds each level's GDS, LEF, Liberty at the slow, typical and
fast corners, routed netlist, extraction for each corner, one SDC per mode,
pin table and the worst paths of the sign-off's timing reports (Physical flow,
section Hand-off package). Rev B's adds the ECO scripts, rev C's the patch
and the ECO scripts, rev D's each level's spare-cell table and the stage
scripts. Rev E's adds both patches, the stage scripts, the spare-cell table
with the spares in use, the gates of ``REV``, the changed masks and nets,
``wire_by_layer.tsv`` and ``tapped_nets.tsv``.

Pictures
--------

``doc/layout_top.png`` is the routed top (523.6 x 144.7 um) with its cells
coloured by unit, drawn by ``make picture-top`` from rev A. Rev B and rev C
differ only in the cells of their ECOs. ``doc/layout_top_band.png`` shows the
band of the top's logic and SRAMs, and ``doc/layout_pol.png`` one partition.
``doc/layout_pol_revd.png`` and ``doc/layout_top_band_revd.png`` show rev D
with its spare clusters in black. ``doc/change_pol_reve.png`` and
``doc/change_top_reve.png`` show the wires that rev E adds, by layer, and those
that it removes, hatched, over the cells around them, with the spares in use
in black (``make picture-reve``). The change pictures were drawn by commit
3ab10e3, which draws vias too, from the release 1.5 run's DEFs.

Releases
--------

Each release is one clean ``make signoff`` run on 8 threads with
``--record``, whose figures go to ``runs/signoff.csv`` and a run record.

=======  =======  ======================================  =========  ================
release  commit   content                                 run        steps passed,
                                                                      open
=======  =======  ======================================  =========  ================
1.0      0ad0cd2  rev A and rev B                         54 min     23, 4
1.1      94256e0  rev C added                             77 min     35, 7
1.2      87ed967  rev D added                             117 min    54, 9
1.3      b66e82b  rev E added                             150 min    73, 11
1.4      eb3ad78  ``patience = 4`` in the partition       157 min    73, 11
                  configurations
1.5      3e10590  rev E's route on M1 to M3 and V1 to V2  175 min    75, 11
=======  =======  ======================================  =========  ================

Release 1.5 redoes rev E's route so that the metal-only change keeps to the
five masks M1 to M3 and V1 to V2 at both levels, where release 1.4 changed M1
to M5 and V1 to V4 in the partition and M1 to M4 and V1 to V3 at the top. Each
changed net keeps every rev D wire that still serves it. A tapped net gains
only a branch from the spare's input to its nearest M2 or M3 segment, and a tie
net loses only the branch to each pin that a spare gave up. Rev E's function,
spares, patches and benches, and everything of rev A to rev D, are as before.
Its run built rev A of both levels from the RTL to GDS, applied the four later
stages, ran the sign-off command whole on all ten configurations with
``--record`` and every own check on the five revisions, and built the five
hand-off packages. The 11 open steps are the ten verdicts and ``revc-arrivals-
top``. Of rev E's rows in ``runs/signoff.csv``, only the power's fifth digit
and the wire length (-1 um and +5 um) differ from release 1.4's, while the
route's masks, wire and arrivals changed as the run record gives them. Each
release's run record is in ``runs/`` (run records "Release 1.0", "Rev C and
release 1.1", "Rev D and release 1.2", "Rev E and release 1.3", "Release 1.4"
and "Rev E on five masks and release 1.5").
