Rev C and release 1.1
=====================

Rev C gates the clock of each of the 14 SRAMs with its chip enable, as a
functional ECO on rev B's routed databases (the specification, section Rev C:
SRAM clock gating). The ECO was developed on copies of rev B's databases from
the release 1.0 run, with ``make revc-pol`` and ``make revc-top`` on 8
threads, and release 1.1 then rebuilt rev A, rev B and rev C from a clean
checkout. The ECO figures below come from the release run, which gave the
same layouts as the last development run.

The ECO
-------

In rev B each SRAM clock pin hangs on one ``BUFx12f_ASAP7_75t_L``
(``sram_clkbuf*``), fed from a net of the register tree, with the SRAM's pin
as its one sink. ``eco/revc_gates.tcl`` checks that, removes the buffer and
creates the wrapper's gate in its place under the RTL's names, with its
enable on the output of the chip-enable logic found through the buffers and
hold cells before ``ce_in``, and its test enable on a new tie-low cell. The
gate's drive and threshold are tried against the buffer's arrival at the
SRAM pin, late at SS and early at FF, on the placement's wire estimate.

=============================================  ====================  ========================  ========================
SRAM                                           replaced buffer       enable from               feed
=============================================  ====================  ========================  ========================
``u_state.u_frozen_ram``                       ``sram_clkbuf4201``   ``_24605_/Y``             ``clknet_4_3__f_clk``
``u_state.u_work_ram``                         ``sram_clkbuf4202``   ``_23988_/Y``             ``clknet_4_5__f_clk``
``u_group0.u_comb.u_weight_ram``               ``sram_clkbuf5844``   ``_32504_/Y``             ``clknet_6_6__f_clk``
``u_group0.u_corr.u_ac_ram``                   ``sram_clkbuf5845``   ``_32650_/Y``             ``clknet_6_6__f_clk``
``u_group0.u_corr.u_b_ram``                    ``sram_clkbuf5846``   ``_32650_/Y``             ``clknet_6_9__f_clk``
``u_group1.u_comb.u_weight_ram``               ``sram_clkbuf5847``   ``_32799_/Y``             ``clknet_6_10__f_clk``
``u_group1.u_corr.u_ac_ram``                   ``sram_clkbuf5848``   ``_32940_/Y``             ``clknet_1_1__f_clk``
``u_group1.u_corr.u_b_ram``                    ``sram_clkbuf5849``   ``_32940_/Y``             ``clknet_6_12__f_clk``
=============================================  ====================  ========================  ========================

Every branch took ``ICGx8DC_ASAP7_75t_SL``. An ICG cell delays the clock more
than the buffer at the SRAM's 25 fF: on the partition's working SRAM the
estimate read +91 ps late for ``ICGx1_ASAP7_75t_SL``, +11 ps for
``ICGx5_ASAP7_75t_SL`` and -1 ps for ``ICGx8DC_ASAP7_75t_SL``. Only the
gates of the DC family come near the buffer, and their clock pin takes
5.9 fF against the buffer's 2.3 fF, which slows each feed and all its other
sinks a little.

Five runs came before the one released.

1. The first routed each feed anew and chose each gate alone.
   ``u_group0.u_comb.u_weight_ram`` moved +8.3 ps, because its gate had been
   chosen before the gate of its neighbour on the same feed. The choice now
   tries every gate with the others as last chosen, then the four nearest
   again at their legal places.
2. With that choice the feeds, still routed anew, moved
   ``u_group1.u_corr.u_b_ram`` by +5.2 ps, its feed ``clknet_6_12__f_clk``
   having come out 12% longer (80.5 to 90.2 um). The feeds now keep their
   wires, which the router extends to the gate's clock pin.
3. The third met the 5 ps at every SRAM (+4.7 ps the worst), but sign-off's
   ``electrical`` failed at the top: group 1's correlation enable comes from an
   ``INVx1_ASAP7_75t_L`` 140 um from the two gates, and their ``ENA`` pins saw
   0.40 ns of slew against Liberty's 0.32 ns. An enable whose gates read more
   than 160 ps on the estimate now gets a ``BUFx4f_ASAP7_75t_R`` beside its
   driver for the gates' pins, which group 1's two enables took. The setup
   slack into ``u_group1.u_corr.u_ac_ram``, 57 ps with the long wire, is then
   224 ps, against rev B's 236.
4. With those buffers ``u_group0.u_comb.u_weight_ram`` came out at +5.7 ps.
   Setting the gate's clock pin on the buffer's old input pin moved the gate
   further off and gave +16.1 ps.
5. Placing the tie cells after the gates left the gate in the same place,
   5.5 um from the buffer's, since the free room at the buffer's place is
   narrower than the gate, and the arrival at +5.7 ps.

The miss is the feed's. ``clknet_6_6__f_clk`` is driven by a
``BUFx4f_ASAP7_75t_L`` with 70 ps of slew and carries the gates of both
``u_group0.u_comb.u_weight_ram`` and ``u_group0.u_corr.u_ac_ram``, so its two
extra loads of 3.7 fF (5.94 against 2.26 fF) make its sinks 9.8 ps later at SS, of which the faster gate wins
back 4. The gates of 2.2 fF are 12 ps slower themselves, and a larger feed
buffer would change the clock tree outside the SRAM branches. The item is
listed in signoff/pending as ``revc-arrivals-top``.

=============================  ========================================
branch (SS, late)              arrival of the SRAM clock, rev B to rev C
=============================  ========================================
feed driver output             282.8 to 290.5 ps, slew 69.8 to 90.5 ps
gate or buffer input           287.6 to 297.4 ps
SRAM pin                       330.7 to 336.4 ps, slew 28.2 to 40.6 ps
=============================  ========================================

SRAM clocks and paths
---------------------

``make revc-arrivals-pol`` and ``revc-arrivals-top`` compare the tables of
``eco/revc_timing.tcl``, one corner a session on the flow's extraction, of
rev B's database and rev C's. Arrivals and slack are in ps. "in" is the worst
path into the SRAM's data, address and enable pins, "out" the worst path
from its read data, and the gate's columns are the clock-gating checks at its
``ENA``, all at the rev B period of 969.69 ps.

The tables of ``make revc-arrivals-pol`` and ``revc-arrivals-top`` in the
release run. Each arrival is given late and then early, and each slack as rev
B's and then rev C's::

  sram                               corner         arrival           rev C       shift  in setup  in hold  out setup  out hold  gate setup  gate hold
  u_state.u_frozen_ram.u_ram         SS       211.5   180.6   210.7   178.3  -0.8  -2.3  148>64   124>125   569>570   192>190         111.8      218.9
  u_state.u_work_ram.u_ram           SS       213.1   180.4   213.0   179.0  -0.1  -1.4  186>183   91>95    492>492   172>170         129.6      238.6
  u_state.u_frozen_ram.u_ram         FF       119.2   102.8   119.7   101.9  +0.5  -0.9  494>457   29>28    626>625   186>185         493.1      112.4
  u_state.u_work_ram.u_ram           FF       122.6   105.0   123.3   104.4  +0.7  -0.6  526>523   24>26    578>577   180>179         520.7      119.6
  u_group0.u_comb.u_weight_ram.u_ram SS       330.7   287.1   336.4   287.9  +5.7  +0.8  162>163   93>108   414>408   242>242         587.7      237.1
  u_group0.u_corr.u_ac_ram.u_ram     SS       328.9   285.6   332.4   284.6  +3.5  -1.0  446>445  110>106    91>87    223>222         584.8      236.2
  u_group0.u_corr.u_b_ram.u_ram      SS       318.6   277.7   320.4   276.4  +1.8  -1.3  410>409  141>139   189>187   230>228         546.5      213.5
  u_group1.u_comb.u_weight_ram.u_ram SS       323.6   281.6   326.3   280.9  +2.7  -0.7  149>146  138>138   303>302   318>316         577.9      213.9
  u_group1.u_corr.u_ac_ram.u_ram     SS       134.6   117.6   134.6   116.2  +0.0  -1.4  236>224  248>249   125>127    63>60          369.3      439.9
  u_group1.u_corr.u_b_ram.u_ram      SS       319.5   278.8   322.7   279.3  +3.2  +0.5  532>523  121>120   282>281   224>223         537.0      255.5
  u_group0.u_comb.u_weight_ram.u_ram FF       189.4   165.7   196.1   168.7  +6.7  +3.0  538>541   16>20    550>544   215>218         770.5      114.6
  u_group0.u_corr.u_ac_ram.u_ram     FF       187.7   164.2   191.7   165.0  +4.0  +0.8  646>647   26>22    351>347   208>209         771.4      112.1
  u_group0.u_corr.u_b_ram.u_ram      FF       182.1   159.5   183.8   159.2  +1.7  -0.3  663>663   39>38    442>440   218>217         746.7      102.0
  u_group1.u_comb.u_weight_ram.u_ram FF       184.8   161.5   187.5   161.9  +2.7  +0.4  501>500   36>34    504>502   251>251         758.3      105.3
  u_group1.u_corr.u_ac_ram.u_ram     FF        81.4    71.2    82.9    71.1  +1.5  -0.1  551>547   98>98    400>399   126>125         628.1      230.4
  u_group1.u_corr.u_b_ram.u_ram      FF       182.6   160.0   186.4   161.7  +3.8  +1.7  718>715   30>27    492>489   213>214         727.5      127.4

The setup slack into ``u_state.u_frozen_ram`` falls from 148 to 64 ps at SS.
Its worst path ends at ``ce_in``, whose enable net now also reaches the gate's
``ENA`` pin, with a longer wire and 142 ps of slew on the estimate, under the
limit for an enable buffer. The slack stays well positive, and the gating
setup at that gate is 112 ps.

A separate run of ``eco/revc_timing.tcl``, made to read the DEF, on the
sign-off command's layouts and extraction of the release run
(``build/signoff/LEVEL_revb`` and ``LEVEL_revc``, ``layout/final.def`` with
``parasitics/SS.spef`` and ``FF.spef``, one corner a session), gave the late
clock of ``u_group0.u_comb.u_weight_ram`` +5.4 ps at SS and +6.5 ps at FF,
its early clock +0.5 and +2.9 ps, and every other SRAM within 4.0 ps at both
levels.

Counts
------

=====================  ============  ============
figure                 ``ulc_pol``   ``ulc_top``
=====================  ============  ============
cells added            4             14
cells removed          2             6
cells resized, moved   0, 0          0, 0
nets rerouted          10            100
feeds extended         2             5
touched share          0.024%        0.050%
=====================  ============  ============

The touched share counts added, removed, resized and moved cells over rev B's
25,229 and 39,834 routed standard cells, against 1%. The partition's added
cells are two gates and two ties, the top's six gates, six ties and two
enable buffers. The ECO destroyed the wires of 6 and 18 nets, the new cells'
own. The frozen check counts every net whose wires differ from rev B's, and
at the top the router also moved wires of its neighbours, 100 nets in all.
SLVT cells rose by the 8 gates, to 9.9% and 8.9% of the levels' cells.

Power
-----

Lines of the sign-off power reports (``power/instances.tsv``, TT, the
workload at 969.69 ps), in mW:

==================================================  ==========  ==========
instance                                            rev B       rev C
==================================================  ==========  ==========
``u_state.u_work_ram.u_ram``, internal              2.774       0.0111
``u_state.u_work_ram.u_ram``, leakage               0.129       0.129
``u_state.u_frozen_ram.u_ram``, internal            2.774       0.0086
``u_state.u_frozen_ram.u_ram``, leakage             0.129       0.129
partition gates, each                               --          0.0016, 0.0017
``u_group0.u_comb.u_weight_ram.u_ram``, internal    2.776       0.0328
``u_group1.u_comb.u_weight_ram.u_ram``, internal    2.776       0.0328
top correlation SRAMs, internal, each               2.774       0.0124
top SRAMs, leakage, each                            0.129       0.129
top gates, each                                     --          0.0018 to 0.0026
partition, ``power_mw``                             16.05       10.49
top with its partitions, ``power_mw``               94.76       55.91
==================================================  ==========  ==========

The power check found activity on all 107,920 pins of the partition and all
163,983 of the top, so no gated clock net was timed at the full rate, and its
list of pins without activity is empty at both levels. The partition's
internal power falls from 9.27 to 3.73 mW, its clock power from 1.18 to
1.15 mW. The top's own SRAMs fall from 17.42 to 0.89 mW. The figures are
estimates, since the SRAMs have typical views only, and they include the
configured 2.0 and 1.0 mW per SRAM, which gating does not change.

Release 1.1
-----------

Release 1.1 is commit 94256e0. ``make signoff`` ran once on a clean checkout of
it, with 8 threads and an empty home folder, in 77 minutes. It built rev A of
both levels from the RTL to GDS, applied rev B's rounds and rev C's ECO, ran
the sign-off command whole with ``--record`` on the six configurations, ran
every own check on the three revisions and built the three hand-off packages.
35 steps passed and 7 stayed open: the six sign-off verdicts, which are SIGNOFF
OPEN on listed rows alone, and ``revc-arrivals-top``, which is listed.
``signoff run --record`` left ``runs/signoff.csv`` as it was, so every recorded
figure repeated. Rev A's and rev B's final DEF and netlists have the same
SHA-256 sums as in release 1.0.

=================  ==============================  =============================================
configuration      verdict                         open
=================  ==============================  =============================================
``ulc_pol``        SIGNOFF OPEN                    mutants (25 of 30, 26 needed)
``ulc_top``        SIGNOFF OPEN                    levels (the partition is OPEN)
``ulc_pol_revb``   SIGNOFF OPEN                    mutants (the same draw as rev A)
``ulc_top_revb``   SIGNOFF OPEN                    levels (the rev B partition is OPEN)
``ulc_pol_revc``   SIGNOFF OPEN                    mutants (25 of 30 from the patched RTL)
``ulc_top_revc``   SIGNOFF OPEN                    levels (the rev C partition is OPEN)
=================  ==============================  =============================================

Rev A's and rev B's figures are those of release 1.0 (runs 12 to 15). In rev C,
``frozen`` found no change of ports, logic, clock tree, pins, pin order or
outline beyond the listed exceptions (2 and 6 changes of logic, 6 and 18 of
the clock tree, every exception matched), and every goal passed.

=========================  ================  ================  ================  ================
figure                     ``ulc_pol`` B     ``ulc_pol`` C     ``ulc_top`` B     ``ulc_top`` C
=========================  ================  ================  ================  ================
period                     969.69 ps         969.69 ps         969.69 ps         969.69 ps
func setup SS              +44.3 ps          +43.2 ps          +48.2 ps          +47.2 ps
func hold FF               +10.4 ps          +9.2 ps           +10.5 ps          +10.3 ps
shift setup SS             +760.5 ps         +762.2 ps         +226.3 ps         +226.2 ps
flat setup / hold                                              +39.3 / +11.0 ps  +35.8 / +10.2 ps
cells touched of rev B's   --                6 (0.024%)        --                20 (0.050%)
equivalence                to rev A,         to the patched    to rev A,         to the patched
                           EQUIVALENT        RTL, EQUIVALENT   EQUIVALENT        RTL, EQUIVALENT
SLVT share                 9.9%              9.9%              8.9%              8.9%
static IR drop, worst      0.29%             0.22%             0.83%             0.48%
IR of both levels                                              0.95%, 0.97%      0.67%, 0.66%
port-register clocks                                           17.1 ps           17.1 ps
power, TT workload         16.0 mW           10.5 mW           94.8 mW           55.9 mW
mutants, all and control   25/30, 16/20      25/30, 16/20      28/30, 17/20      28/30, 17/20
=========================  ================  ================  ================  ================

``make equiv-revc-pol`` and ``equiv-revc-top`` proved the final netlists
EQUIVALENT to the patched RTL, with ``scan_en`` held low and the scan outputs
left out. Sign-off's ``equiv`` proved every output, register, clock, reset and
macro input equal to the patched RTL's synthesis. Its ``rtl`` check proved
3,476 of 4,098 and 4,899 of 5,472 register next states against the RTL and
rested the others (multiplier and accumulator bits) on 64 random runs of
20,000 cycles with no difference. ``gatesim`` passed every bench run on both
netlists of both levels from three random starts and from all ones.

The rev C partition's mutant draw keeps four of rev A's five survivors and
adds one in the tracker's normalizing shift, listed in signoff/pending with
its reading. The draw held one mutant of an SRAM enable, ``u_state.freeze_2``
stuck at 1 in ``frozen_ce``, which the command set aside as a change of a
RAM's idle pins, so that case of finding C6 was drawn but not tested. The
benches stay as released for rev C, so no test for it is added.

Every own check passed on rev C but ``revc-arrivals-top``, listed as pending:
flat timing, port-register clocks, scan flush of all 4 and 20 chains, the
four-state check of the patched RTL and of both levels' netlists with the
SRAM probe, SLVT share, IR split and the arrival comparison of the partition.
The hand-off package of rev C holds the patch and the ECO scripts.

Two ``make signoff`` runs came before the release. The first, on b76eff5,
passed every step of rev A and rev B with the figures above and every rev C
step but ``scan-flush-revc`` and the listed arrival miss. The scan harness
would not build, because Liberty gives the clock gates no function and the
harness had a model of ``ICGx1_ASAP7_75t_R`` alone. 01ca7c9 gives every gate
that a netlist places that model under its own name, and the rev C chains then
flushed. The second, on fb04c05, was stopped during the top's sign-off, when a
reading of the change found that the arrival comparison read only the late
arrival at SS and the early one at FF, and let an untimed gating check pass.
94256e0 compares both arrivals at both corners and fails on an untimed check,
which added the late arrival at FF of the group 0 weight SRAM (+6.7 ps) to the
pending row.

Not checked
-----------

As in release 1.0: power and IR rest on typical-only SRAM views, LVS traces
metal to the cells' pins without device extraction, the kit has no antenna
rules, and the chip's grid over the top's M7 straps is not analysed. The
sign-off command takes no SLVT limit, so the cap rests on the own count alone.
The SRAM arrivals of ``make revc-arrivals-pol`` and ``-top`` are read on the
flow's extraction, and on the sign-off command's only in the separate run
described under SRAM clocks and paths. What the SRAMs hold after a shift is not checked, at any revision.
The new survivor of the partition's mutant draw has no test, since the benches
stay as released for rev C.
