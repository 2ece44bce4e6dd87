weisshorn-ulc verification
==========================

The reference model (model/) computes every beam and combined sample bit for
bit from the stream of accepted snapshots. The case generator
(model/gen_cases.py) writes stimulus and expected results into tests/cases/,
and the self-checking testbenches (tb/) replay them against the RTL in the
simulator and in Verilator. Data never depends on timing, so a bench may pace
its inputs and its ready outputs freely (by seed) and still compare exactly.

Case files
----------

Each case has a stimulus file ``NAME.in.hex`` and an expected file
``NAME.exp.hex``, one record a line in hexadecimal as ``$readmemh`` reads it.
The first line of each file is a comment that names the generator and its
command line. Records of the partition (prefix ``pol_``) are 276 bits, those of
the top (prefix ``top_``) 280 bits, with the stream number in bits 275:274
(bits 279:276 then hold the kind). Below, bit numbers are those of the
partition's record; the top's fields lie at the same places.

Stimulus records, by kind in bits 275:272:

====  ==============  ==========================================================
kind  name            fields and action
====  ==============  ==========================================================
1     snapshot        sym 271:268, sb 267:262, columns 255:0 (column i in 32i+31:32i, real part low); sent as four beats
2     reset           P0 15:0, k 19:16, rho 35:20 (top), bit 36 also ``ring_rst_n``; starts a segment: assert the reset(s), write the settings over the ring while ``rst_n`` is low, release, wait for ready
3     ring write      k 19:16, rho 35:20, bit 37 write k (to every partition), bit 38 write rho (top); write, wait for the frame to return and 300 ``clk`` cycles more
4     idle            cycles 31:0 with every valid low
5     partial         as a snapshot, but only beats 0 to (bits 257:256) are sent, with bit 258 beat 0 too without ``fe_first``; the partition discards it
6     register check  address 5:0, hop 15:8, expected value 31:16; read once every earlier expected output has arrived
15    end
====  ==============  ==========================================================

Kinds 2, 3, 4 and 6 are barriers: every stream sends all earlier records
first. A reset may still find beams and samples in flight. The outputs of a
segment that a reset ends must be a prefix of that segment's expected outputs,
and every output of the last segment must arrive.

Expected records, by kind in bits 47:44 (partition, 48 bits) or 51:48 (top, 52
bits):

====  ==============  ==========================================================
kind  name            fields
====  ==============  ==========================================================
1     output          sym 43:40, sb 37:32, data 31:0 {imag, real}; top: group in bit 44
2     segment         a new segment starts, matching the stimulus reset record
15    end
====  ==============  ==========================================================

The model applies a ring write of k or rho (kind 3) from the next slot
boundary of each stream on, and the generator puts a slot boundary after every
such record.

Reference model
---------------

The reference model (model/ulc_model.py) uses Python integers only, so every
intermediate value has the exact width and rounding of the specification. Its
functions fall into three groups.

=====================  ======================================================
part                   contents
=====================  ======================================================
arithmetic             ``recip``, ``beam``, ``track_update`` (with a trace of every step from Y to W'), ``state_pack`` and ``state_unpack`` for the 256-bit state word, ``corr_accumulate``, ``corr_normalize``, ``corr_load``, ``solve`` (with a trace), ``combine``
``PartitionModel``     one partition: tag check and ``TAGERR``, drop after reset, tracked snapshots for a given ``N_CMUL``, runs, freeze bits, k at slot boundaries, beams
``TopModel``           four partition models, the two aligners with their ``MISMATCH`` counters, correlation banks, solves, weight banks and combiners
=====================  ======================================================

The stream models take the records in stream order and produce each output as
soon as it is determined. Because no result depends on timing, this order
gives the same results as the RTL. Where the specification leaves a choice,
the model reads it as follows:

- A run is a maximal sequence of processed snapshots (pairs at the top) with
  equal (sym, sb), so the same subband in two consecutive symbols makes two
  runs.
- A snapshot with a bad tag is discarded before the drop after reset sees it.
- Every solve of a slot's sums uses the rho taken at the start of that slot,
  also the solves that the next slot's first pair queues.

The generator builds each case and runs the model on it in one pass, so the
register values of kind 6 records come from the model. It also avoids three
patterns whose results the specification leaves to timing:

- A ring write record comes at least 48 snapshots of every stream after the
  last slot boundary, so no snapshot queued before the write can start a slot
  under the new setting.
- Every slot at the top that lies between two slot boundaries has at least 100
  pairs, so the boundary solves of one slot are finished before the slot after
  next writes the same correlation bank.
- No subband has two runs in the last symbol of a slot at the top, because the
  second run's end may store its sums before the solve that the first run
  queued has read them.

Some arithmetic corners are reached by steering single snapshots. The
generator pads the stream with snapshots of another subband until the next
processed snapshot is tracked, and then searches columns for it until its
update meets a condition taken from the model's trace, such as a reciprocal
input on a truncation edge of the Newton step or a W' sum just below a rounding
step. Weights are made visible by a probe in the next slot: eight snapshots,
each with one column at (32767, 32767) and the others zero, whose beams are
wf.re + wf.im and wf.re - wf.im of that column. At the top the other
polarization of the subband is silent in both slots, so the combiner passes the
probed beam on.

The expected file of a top case lists the samples of both groups in the order
in which the model forms them. Only the order within a group is fixed, so the
bench compares each group separately.

Regenerating
~~~~~~~~~~~~

The cases are written by ``python3 model/gen_cases.py`` into tests/cases/
from fixed seeds. ``--only NAME`` writes one case, and ``--check`` regenerates
every case into a temporary folder and fails if a committed file differs,
which is how CI checks them. The files are for ``N_CMUL`` = 2, the value that
the design uses. A build with three or four multipliers, which give the same
data, needs ``--n-cmul 3`` and its own folder (``--out``). The model's
self-test is ``python3 model/test_model.py`` and takes a few seconds.

Cases
~~~~~

The numbers in the last column are those of the findings in the design
review.

==========================  ==============================================================  ============================================
case                        stimulus                                                        rule, design review finding
==========================  ==============================================================  ============================================
``pol_workload``            1,840 snapshots at full rate over two slot boundaries, runs of  throughput (``FIGURE cycles_per_snapshot``),
                            96 and 48 mixed with runs of 4 to 24, k = 5                     activity for power, 17
``pol_slots``               short runs, runs of one snapshot, a subband repeated back to    state handling and freeze, 4, 17, 19
                            back across a slot boundary with the run's last snapshot
                            tracked, the same subband in consecutive symbols
``pol_silent_then_full``    a subband silent for 144 updates at k = 4 and then at full      P format and range, k limit, 2, 16
                            scale, followed after a reset at k = 10 by strong, weak and
                            silent updates, in each of which P moves
``pol_muted_column``        eight segments, each with one column at zero from reset, whose  initial weights, 18
                            weight decays below a quarter of its start value
``pol_full_zero``           zero input until P saturates, coherent full scale of both       saturation of P, weights and beam, beam
                            signs, weights driven to saturation at a large P0 and then a    gain, 11
                            saturated beam
``pol_reset_mid``           five segments, each reset cutting a run, with different P0 and  drop after reset, settings fetch, 8, 10, 15
                            k in each and ``ring_rst_n`` in one, each segment starting
                            with a snapshot with a bad tag
``pol_ring_mid``            k written in mid-slot and used from the next boundary, a write  settings crossing, tag check, partial
                            of 15 read back as 10, six bad tags, six partial snapshots and  snapshots, 9, 10
                            six headless ones after complete snapshots, with ``TAGERR``,
                            ``KEXP``, ``ID`` and ``STATUS`` read back
``pol_ring_writes``         as ``pol_ring_mid``, then six more writes of k, one a slot,     settings crossing at any clock ratio, 9, 10
                            each seen in the beams of the slot after next, and a reset
                            with P0 = 0x6000 and k = 7, both read back
``pol_corners``             updates steered onto both truncation edges of the reciprocal    tracker arithmetic, reciprocal
                            at k = 2 and onto a rounding step of W' in a fresh subband,
                            then weak users at P0 = 0xF801 with s_v from 4 to 7, each
                            probed in the next slot
``top_workload``            sustained traffic on all four streams over four slots, with     throughput (``FIGURE cycles_per_sample``),
                            different run plans in the two groups                           activity for power, 12
``top_first_slot``          first slots after reset in bank 0 (from symbol 3) and bank 1    weights after reset, solves of absent
                            (from symbol 10), subbands absent from a slot, slots without    subbands, 1
                            their last symbol
``top_solver_corners``      zero sums, exact rank one (equal streams), near rank one (half  solver clamps and floor, block floating
                            amplitude), either polarization silent, sums below the floor,   point, 3, 12
                            a full-scale slot stored with exp = 11, rho of 128 and 32767
``top_skew_reset``          reset with ``ring_rst_n`` that finds group 0 at (13, 38) and    aligner order across the subframe wrap, 5,
                            (0, 0) and group 1 at (13, 37) and (13, 38), then a run         14
                            missing on either side and a head seven symbols later, with
                            ``MISMATCH0`` = 108 and ``MISMATCH1`` = 48 read back
``top_delayed_pol``         ordinary traffic with Gaussian symbols, for the run that        aligner back-pressure, combiner wait
                            delays one polarization and back-pressures ``fh``
``top_ring_mid``            rho written in mid-slot and used from the next slot, then k     settings crossing at the top and through the
                            and rho together, rho 50 read back as 128 and ``KEXP`` read     ring hops, 10
                            through hops 1 and 4
``top_reset``               first segment cut by ``rst_n`` alone with every stream in the   resets in mid-traffic at the top, 1, 5, 8,
                            same run, second cut by both resets with the polarizations of   9, 15
                            group 1 in different runs, ``MISMATCH1`` = 16 and the settings
                            read back
``top_corners``             P0 = 0xF801, single pairs on the truncation edges of the        solver reciprocal, beam rounding, state
                            solver's reciprocal at rho = 1000, weak users on ``u_pol3``     hold, runs across the slot bit
                            with s_v = 6 set by each column alone, runs of one, a beam of
                            ``u_pol1`` just above -32768, and a subband in symbol 8 and
                            then in symbol 0, each shown in the next slot
==========================  ==============================================================  ============================================

The generator prints the P trajectory of the silent subband of
``pol_silent_then_full`` and fails if a silent update at k = 10 leaves P
unchanged. It also checks that a core which missed any one k write of
``pol_ring_writes`` would give other beams. The 34 files of the seventeen
cases take about 3.6 MB.

Testbenches
-----------

The partition bench ``ulc_pol_tb`` and the top bench ``ulc_top_tb`` replay the
case files against one instance of the design, named ``dut``, with its
parameters at their defaults. Both connect the design to a common core, which
was written from the interface specification and does not look inside the
design.

=======================  =============================================================
file                     contents
=======================  =============================================================
tb/ulc_pol_tb.sv         ``ulc_pol`` and the core, with one stream and one output
tb/ulc_top_tb.sv         ``ulc_top`` and the core, with four streams and two outputs
tb/ulc_tb_core.sv        case files, clocks, resets, streams, back-pressure, checks and watchdog
tb/ulc_tb_source.sv      one front-end stream, four beats a snapshot
tb/ulc_tb_ring.sv        ring master and the monitor of ``ring_out``
tb/ulc_tb_pkg.sv         register addresses and reset values, failure report, random source
=======================  =============================================================

Operation
~~~~~~~~~

A run reads ``pol_NAME`` or ``top_NAME`` from tests/cases/ for ``+case=NAME``
and fails if either file is missing or has no end record. ``clk`` runs at
``+period_ns`` (1.01725 ns by default) and ``ring_clk`` at ``+ring_period_ns``
(10 ns by default), with a phase offset that moves with the seed. Inputs
change at the falling edge of their clock, and outputs are sampled a quarter
period later, so that no check depends on the order of events at a rising
edge.

A settings request at 10 ns lasts at least one ``ring_clk`` cycle, which
``clk`` always samples, so only a run with the faster ring clock shows that the
request waits for the acknowledge. When ``ring_clk`` is the faster clock, each
ring write starts after a random 0 to n ``ring_clk`` cycles, where n + 1 ring
cycles just cover one ``clk`` period, so that its request falls in every part
of the ``clk`` cycle across a run.

Each stream sends its own records in file order and stops at every barrier
until the bench has carried out the barrier record. A beat is held until it is
taken. Gaps between beats and the ready of each output are drawn from a random
source seeded by ``+seed``, which gives the same sequence in both simulators.
Beats 1 to 3 carry random tags and idle cycles carry random data, since only
the tags of beat 0 may count.

Every transfer on an output is compared with the next expected record of its
group. A reset ends a segment: transfers up to the second ``clk`` edge after
``rst_n`` falls are compared with the old segment, so its outputs must be a
prefix of the expected ones, and the new segment starts from its first record.
A kind 6 record is read after the outputs have been quiet for 300 ``clk``
cycles (1,000 at the top). Status registers are read again for up to 3 us until
they match, because their ring copy is refreshed from the core. At the end
record the bench waits for every output of the last segment, reads bit 0 of
``STATUS`` of every node as 1 and prints ``BENCH PASS``. A failure prints
``BENCH FAIL`` with the reason, raises ``$error`` and ends the run. The
watchdog fails a run that makes no progress for 20,000 ``clk`` cycles or runs
past 3 ms of simulated time.

Resets
~~~~~~

Both resets are asserted at time 0. The bench releases ``ring_rst_n`` after its
minimum of 4 ``ring_clk`` cycles and ``rst_n`` after its minimum of 8 ``clk``
cycles, unless the first reset record asks for settings other than the reset
values, which are then written while ``rst_n`` is still low.

A reset record in the stimulus is applied at a falling ``clk`` edge once every
stream has sent its earlier records, after a random 0 to ``+reset_delay``
cycles, while beams and samples may still be in flight. ``ring_rst_n`` goes low with ``rst_n`` when bit 36 is set. The ring is
released after its minimum with a write frame in the first ring cycle after
the release, which must be dropped, and the written register must read its
reset value after the top node's holdoff. The settings of the record are then
written wherever they differ from what the ring holds, and read back, and
``rst_n`` is released after ``+reset_hold`` cycles (8 by default) or once the
writes are done. The next beat of each stream is offered in the first ``clk``
cycle after the release, and an ``ID`` read is sent in the first ring cycle
after it.

With ``+settings_first`` the settings of a reset of ``rst_n`` alone are
written while the streams send their last 8 records before it (64 at the top,
which needs nine frames), so that the reset still finds traffic in flight and
lasts only its minimum. This changes no output of the old segment, because P0
is used by the next initialization only and a new k or rho reaches the outputs
one slot after the slot boundary at which it applies. A record that also
resets the ring needs its settings written after the ring reset, so it runs at
the ``rst_n`` minimum only when it asks for the reset values.

``+sweep_step=S`` writes ``P0`` before every reset record after the first and
asserts the reset ``+sweep_start`` + S x (n - 2) ``clk`` cycles after the last
byte of that write, for the n-th reset. The resets of a run thus fall at
different cycles of the settings transfer between ``ring_clk`` and ``clk``.

``+ring_resets=N`` adds N resets of ``ring_rst_n`` alone in mid-traffic, each
at its minimum. Each one rewrites ``KEXP`` (``RHO`` at the top, every second
time) with the value that the core already uses and asserts ``ring_rst_n`` a
number of ``clk`` cycles after the last byte of that write, which grows by
``+sweep_step`` (7 by default) modulo ``+sweep_span`` (100 by default). It then
checks the dropped frame and the reset values as above. The core must keep its
copy of the settings, so the expected data stay valid, and a core that took a
reset value shows it in the outputs after the next slot boundary. The ring
registers are written back from the model's settings before any later record
reads or needs them.

In ``top_skew_reset`` and ``top_reset`` one polarization runs further ahead of
the other before a reset than the aligner and the partition can hold, so its
stream stalls. When no beat has been taken and no output has been valid for
2,000 cycles, the top bench stops sending the records before the reset and
applies it. The log names the stream. This is allowed because only a prefix of
the old segment is checked, and the partition bench never does it.

Checks
~~~~~~

=================================================  ================================================
check                                              rule
=================================================  ================================================
tags and data of every output, in order a group    model results, prefix rule at a reset
no output beyond a segment, all of the last one    prefix rule, end of the case
valid held and output stable until taken           handshakes
ready and valid steady while inputs change         ready and valid outputs come from registers
``fe_ready`` and output valid low from the         resets
second ``clk`` edge after ``rst_n`` falls until
``fe_ready`` rises
``fe_ready`` not before the ring has left reset,   resets, initialization of 64 SRAM words
at least 64 and at most 200 ``clk`` cycles
(300 at the top) after the later release
``STATUS`` bit 0 is 0 at the end of a ``rst_n``    ``STATUS``
of at least 2,000 cycles and 1 at the end
every frame back after 1 ``ring_clk`` cycle (6     control ring
at the top), hop count less the nodes passed,
acknowledge from the addressed node only, read
data, write data unchanged
no frame on ``ring_out`` that was not sent, and    ring reset, frames in reset or holdoff dropped
``ring_out`` 0 during a ring reset
register map with ``+registers``: ``ID``, reset    register tables, frames without gaps, a frame
values, writes to read-only and unused             cut short
addresses, clamps of ``KEXP`` and ``RHO``,
``P0``, a hop past the last node, two frames
without a gap, a write cut short by a new frame,
a frame of one byte before a write cut at its
third byte, writes past the last node and to
every address one bit from a setting, with
every setting of every node read back, and
``REV`` (0x03) of every node read against the
revision, 0 on the base layers
settings read back during ``rst_n``                the ring keeps running in a core reset
steady-state rate with ``+throughput``: at most    throughput
18.0 ``clk`` cycles an output (the slower group)
=================================================  ================================================

The ready bound is checked in ``clk`` cycles alone, which is the interface's
bound with ``ring_clk`` at its rated 10 ns. Every run listed below has
``ring_clk`` at 10 ns or faster, and a run with a slower ``ring_clk`` would
fail the check without a fault in the design. The top bench holds
``feN_ready`` to 300 cycles, not to the partition's 200, and does not time the
top's own initialization. Three behaviours of the interface are not checked:
the age bound of a status read (the bench polls for up to 3 us), the reset
value 5 of ``KEXP`` that a write of ``P0`` alone hands the core after a ring
reset (the bench writes back only values that the core already uses), and the
clamp of a ``KEXP`` word with bits set above bit 3 (0x0010 stores 10). The
``RHO`` clamp of a word with bit 15 set is checked (40,000 stores 32767).

Plusargs
~~~~~~~~

========================  ========================================================
plusarg                   effect
========================  ========================================================
``+case=NAME``            case to replay (required)
``+period_ns=X``          ``clk`` period, 1.01725 by default
``+ring_period_ns=X``     ``ring_clk`` period, 10 by default
``+seed=N``               pacing, ring phase and reset placement
``+gap=P``                P percent of beats follow 1 to 3 idle cycles
``+long_gap=P``           P percent of snapshots follow 20 to 199 idle cycles
``+stall=P``              ready of each output low in P percent of cycles
``+long_stall=N``         ready low for N/2 to N cycles, on average every 4N cycles
``+delay_stream=S``       stream S starts ``+delay=N`` cycles late after each barrier
``+reset_hold=N``         ``rst_n`` low for at least N ``clk`` cycles
``+reset_delay=N``        a reset record waits 0 to N cycles after its barrier
``+settings_first``       settings written before ``rst_n`` falls
``+sweep_step=S``         reset placement behind a settings write, see above
``+ring_resets=N``        ring resets alone, ``+ring_reset_gap`` (300) cycles apart on average
``+registers``            register map checked during the first reset
``+throughput``           measure and print the figure
``+cases=DIR``            folder of the case files, tests/cases by default
========================  ========================================================

Runs
~~~~

Each run below is one plusargs entry of the sign-off configuration, which adds
``+period_ns``. The numbers in the last column are those of the findings in
the design review.

Partition, ``ulc_pol_tb``:

==================  ====================================================  ========================================  ==========================
run                 plusargs                                              what it does                              covers
==================  ====================================================  ========================================  ==========================
workload            ``+case=workload +throughput``                        full rate, no back-pressure, measures     throughput, power, 17
                                                                          ``FIGURE cycles_per_snapshot``
slots               ``+case=slots +seed=2 +gap=20 +stall=20``             runs of one and repeated subbands under   4, 17, 19
                                                                          random pacing
silent_then_full    ``+case=silent_then_full +seed=3 +gap=10``            P range and k limit with long input gaps  2, 16
                    ``+long_gap=5 +stall=30``
muted_column        ``+case=muted_column +seed=4 +sweep_step=13``         seven ``rst_n`` resets at 8 cycles, 0 to  18, 10, reset sweep
                                                                          78 cycles behind a settings write
muted_column_shift  ``+case=muted_column +seed=11 +sweep_step=13``        as muted_column, 6 to 84 cycles behind    18, 10, reset sweep
                    ``+sweep_start=6 +gap=10``                            the write, with input gaps
full_zero           ``+case=full_zero +seed=5 +stall=10``                 saturation under long ``bm_ready``        11, output skid buffer
                    ``+long_stall=400``                                   back-pressure
reset_mid           ``+case=reset_mid +seed=6 +gap=25 +stall=25``         resets at random points in mid-traffic,   8, 10, 15, ``STATUS``
                    ``+reset_delay=40 +reset_hold=3000``                  ``STATUS`` read during a long ``rst_n``
reset_sweep         ``+case=reset_mid +seed=10 +sweep_step=23``           resets alone and together 5 to 74 cycles  10, reset sweep
                    ``+sweep_start=5 +stall=15``                          behind a settings write
reset_random        ``+case=reset_mid +seed=7 +settings_first``           resets at their minimum from a random     8, 15, random start
                    ``+verilator+rand+reset+2 +verilator+seed+7``         start (in the simulator a random
                                                                          two-state start of ``ulc_pol``)
ring_fast           ``+case=ring_writes +seed=8 +ring_resets=12``         ``ring_clk`` at 0.43 ns, 2.4 times as     9, 10, register map,
                    ``+registers +settings_first``                        fast as ``clk``, with k changed in        settings crossing at any
                    ``+ring_period_ns=0.43 +gap=10 +stall=10``            eight slots, ``TAGERR``, partial          clock ratio
                                                                          snapshots, register map, ring resets
                                                                          alone and P0 written before a reset
ring_sweep          ``+case=ring_mid +seed=9 +ring_resets=100``           ``ring_rst_n`` alone in each of 100       9, 10, crossing sweep
                    ``+sweep_step=1 +ring_reset_gap=60``                  cycles behind a settings write
corners             ``+case=corners +seed=12 +gap=10 +stall=10``          steered tracker updates, each read back   tracker arithmetic
                                                                          through the beams of the next slot
==================  ====================================================  ========================================  ==========================

Top, ``ulc_top_tb``:

==================  ====================================================  ========================================  ==========================
run                 plusargs                                              what it does                              covers
==================  ====================================================  ========================================  ==========================
workload            ``+case=workload +throughput``                        full rate on four streams, measures       throughput, power, 12
                                                                          ``FIGURE cycles_per_sample``
first_slot          ``+case=first_slot +seed=2 +gap=10 +stall=10``        first slots in both banks, absent         1
                                                                          subbands
solver_corners      ``+case=solver_corners +seed=3 +gap=5 +stall=20``     solver clamps and floor, full-scale slot  3, 12
skew_reset          ``+case=skew_reset +seed=4 +gap=15 +stall=15``        reset at the subframe wrap, unequal       5, 14, ``MISMATCH``
                                                                          tags, ``MISMATCH0`` and ``MISMATCH1``
delayed_pol         ``+case=delayed_pol +seed=5 +delay_stream=2``         aligner back-pressure and combiner wait   1, 5
                    ``+delay=600 +long_stall=500``                        under long ``fh`` back-pressure
ring_mid            ``+case=ring_mid +seed=6 +ring_resets=16``            rho and k over the ring through the       9, 10, register map
                    ``+registers +gap=10 +stall=10``                      hops, register map, ring resets alone
reset               ``+case=reset +seed=7 +reset_delay=30 +gap=20``       ``rst_n`` alone and both resets in        1, 5, 8, 9, 15, ``STATUS``
                    ``+stall=20 +reset_hold=3000``                        mid-traffic, ``STATUS`` during a long
                                                                          ``rst_n``
reset_sweep         ``+case=reset +seed=10 +sweep_step=41``               ``rst_n`` alone at 8 cycles, 9 cycles     10, reset sweep
                    ``+sweep_start=9 +stall=10``                          behind a settings write
reset_random        ``+case=reset +seed=8 +settings_first``               resets at their minimum from a random     8, 15, random start
                    ``+verilator+rand+reset+2 +verilator+seed+8``         start
ring_sweep          ``+case=skew_reset +seed=9 +ring_resets=40``          ``ring_rst_n`` alone every third cycle    9, 10, crossing sweep
                    ``+sweep_step=3 +ring_reset_gap=100``                 behind a ``KEXP`` or ``RHO`` write
corners             ``+case=corners +seed=11 +gap=10 +stall=10``          solver and tracker corners, state hold,   arithmetic, state handling
                                                                          beam rounding, read back through the
                                                                          combined samples of the next slot
==================  ====================================================  ========================================  ==========================

``make bench-pol`` and ``make bench-top`` run these in the simulator, ``make
bench-pol-verilator`` and ``make bench-top-verilator`` in Verilator, and
``make -j4 bench`` all of them. Logs and a result line for each run are
written under build/bench/.

Results
~~~~~~~

Every run below passed in Verilator and in the simulator against the RTL and
case files of this revision, run one at a time with ``make bench``. Times are
wall-clock seconds for each run, without the Verilator build of about a
minute and a half a bench. The Verilator runs take 3.7 s for the partition and
13.0 s for the top, 16.7 s together. Both workloads measure 18.000 cycles an
output.

==========  ===================  ==========  ==========  =======
bench       run                  Verilator   simulator   result
==========  ===================  ==========  ==========  =======
partition   workload             0.51        0.34        pass
partition   slots                0.17        0.34        pass
partition   silent_then_full     0.44        0.41        pass
partition   muted_column         0.29        0.44        pass
partition   muted_column_shift   0.24        0.37        pass
partition   full_zero            0.16        0.32        pass
partition   reset_mid            0.58        0.54        pass
partition   reset_sweep          0.35        0.28        pass
partition   reset_random         0.35        0.29        pass
partition   ring_mid             0.17        0.33        pass
partition   ring_sweep           0.33        0.45        pass
partition   corners              0.06        0.19        pass
top         workload             1.83        0.56        pass
top         first_slot           1.04        0.46        pass
top         solver_corners       1.61        0.53        pass
top         skew_reset           1.20        0.46        pass
top         delayed_pol          0.69        0.43        pass
top         ring_mid             1.87        0.62        pass
top         reset                1.26        0.48        pass
top         reset_sweep          0.96        0.43        pass
top         reset_random         1.18        0.37        pass
top         ring_sweep           1.10        0.67        pass
top         corners              0.26        0.52        pass
==========  ===================  ==========  ==========  =======

The benches were also seen to fail on bad inputs made by hand and not kept.
Both failed on an expected record with one data bit inverted (in
``pol_slots`` and ``top_first_slot``), and the partition bench on a register
check with a wrong ``TAGERR``, on a stimulus file without its end record and on
a missing case file. Every one ended in ``BENCH FAIL`` in both simulators.

Own checks
----------

These scripts cover what the sign-off command does not. Each writes its
results under ``build/checks`` or prints them, and fails when it cannot run.
The targets that call a tool are kept in ``tools/checks.mk``, the others in the
``Makefile``. ``make signoff`` runs all of them after the sign-off command.

=====================  ===========================================  ==========================
target                 script                                       inputs
=====================  ===========================================  ==========================
``scan-flush``         ``scripts/scan_flush.py``,                   routed ``final.v`` of both
                       ``tests/scan/scan_harness.sv``               levels
``x-check``            ``scripts/x_check.py``,                      RTL of both levels
                       ``tests/xcheck/x_harness.sv``
``x-check-netlist``    ``scripts/x_check.py``,                      routed ``final.v`` of both
                       ``tests/xcheck/x_harness.sv``                levels, kit cell models
``flat-timing``        ``scripts/flat_timing.py``,                  routed netlists and the
                       ``scripts/flat_timing.tcl``,                 flow's SPEF of both levels
                       ``scripts/flat_design.tcl``
``port-clocks``        ``scripts/port_clocks.py``,                  as flat timing
                       ``scripts/port_clocks.tcl``
``vt-share``           ``scripts/vt_share.py``                      routed ``final.v`` of both
                                                                    levels
``ir-split``           ``scripts/ir_split.py``                      sign-off's drop analysis of
                                                                    both levels
``check-floorplan-*``  ``scripts/check_floorplan.py``               floorplan and placed DEF,
                                                                    flow settings
=====================  ===========================================  ==========================

Scan flush
~~~~~~~~~~

The chains are traced in the routed netlists from each ``scan_in`` through
buffers and inverters to the ``SI`` pin of the next ``SDFH`` flop, and on from
its ``QN``, until a ``scan_out`` is reached. A branch or a break stops the
script. At the top a chain that enters ``u_polp`` continues with that
partition's chain. Cell models are written from the typical Liberty files of
all three Vt flavours by Yosys, and the clock gate and SRAMs use the models in
``rtl/models``. Verilator then runs each level with ``scan_en`` high and both
clocks at 10 ns. Every chain gets a 0011 pattern with a phase of its own for
its length plus 32 cycles, then a walking one at a place of its own, and
``scan_out`` must repeat ``scan_in`` exactly the chain length later, inverted
where the chain has an odd number of inverting stages.

=========  ======================  ======================  =============
level      chains on ``clk``       chain on ``ring_clk``   polarity
=========  ======================  ======================  =============
partition  1,326, 1,326, 1,324     104                     true
top        1,775, 1,775, 1,775     123                     inverted
=========  ======================  ======================  =============

At the top, ports 0 to 15 carry the partitions' chains with the same lengths
(4,080 flops each), and ports 16 to 19 the top's own 5,448 flops. Every chain
passed, with no wrong cycle. Both levels took about four minutes with two
build threads, most of it in the build of the top.
With the scan enable of one flop of the partition's ring chain tied low in a
copy of the netlist, 109 of 2,748 cycles of port 3 were wrong and the check
failed. Capture, the reset values seen by a shift and timing are not checked.

Unknowns after reset
~~~~~~~~~~~~~~~~~~~~

Each level's RTL runs in the simulator in four states from an all-X start.
Both resets are low from time 0 for their minimum (8 ``clk`` cycles at
1.01725 ns, 4 ``ring_clk`` cycles at 10 ns) and then released, and the run
goes on for 400 ``clk`` cycles with every input idle (valids low, readies
high). From the second edge of each clock, every ``fe_ready``, ``bm_valid``,
``fhG_valid`` and ``scan_out`` is sampled at each falling ``clk`` edge, and
``ring_out_sof`` at each falling ``ring_clk`` edge. Data outputs are not
checked.

Both levels pass. The first run failed at the top at one sample, with
``ring_out_sof`` unknown between the second and third ``ring_clk`` edges.
It came from the register of ``ulc_ring_ret``, which its synchronized reset
clears only at the third edge, and until then it passed on the partitions'
unknown start of frame. The synchronized reset now also masks the outputs of
``ulc_ring_ret``, so they are low from the second edge. The partition's own
node passes the same sample because an unknown reset in an ``if`` takes the
``else`` branch, where ``ring_in_sof`` is 0. A copy of the partition's RTL in
which ``out_valid`` holds its value in reset failed from the tenth edge, as
expected.

Unknowns after reset in the routed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make x-check-netlist`` runs the same harness, with the same resets, samples
and rule, on the routed ``final.v`` of each level in ``build/flow``, and ``make
x-check-netlist-revb`` on those in ``build/flow_revb``. The top's netlist holds
the partitions as instances of ``ulc_pol``, so it is read together with the
partition's netlist of the same revision. Standard cells use the kit's Verilog
models with specify blocks and timing checks off. The kit models the RVT
cells only, and the LVT and SLVT cells have the same functions, so the script
writes them as copies of the RVT models under their own names. The SRAMs and
the clock gate use the models in ``rtl/models``, which take the place of the
kit's model of ``ICGx1_ASAP7_75t_R``. ``scan_en`` is held low. The check also
fails when a netlist is missing or changes during the run, and it names the
first unknown outputs among the samples that the harness prints.

Every functional control output is known from the second edge of its clock
at both levels and both revisions, as in the RTL run. The netlist runs leave
``scan_out`` out of the rule (harness parameter ``CHECK_SCAN`` = 0). The RTL
ties it low, but in a netlist each ``scan_out`` is driven by the last flop of
its chain, and with ``scan_en`` low that flop holds functional data. Counted
over all 406 samples of each run, before that parameter was added:

===========  ========================================  =====================================================
level        ports                                     unknown
===========  ========================================  =====================================================
partition    ``scan_out[2:0]`` (``clk`` chains)        from ``clk`` edge 2 to the end of the run
partition    ``scan_out[3]`` (``ring_clk`` chain)      ``clk`` edges 2 to 24
top          the 15 ``clk`` chains, ports 4p to 4p+2   from ``clk`` edge 2 to the end of the run
             and 16 to 18
top          the 5 ``ring_clk`` chains, ports 4p+3     ``clk`` edges 2 to 24
             and 19
===========  ========================================  =====================================================

Rev A and rev B give the same result. The ``clk`` chains end at data
registers that no reset clears, such as ``u_beam.out_word[30]`` and
``u_track.u_recip.ds_3[0]`` in the partition and ``u_bm_pipe2.g_stage[0].data[25]``
and ``u_group1.u_corr.exp[1]`` at the top, so they stay unknown until the first
shift. The ``ring_clk`` chains end at ring registers (``u_ring.ring_out[7]``
in the partition, ``u_ring.stat_ring[13]`` at the top), which the synchronized
ring reset clears at the third ``ring_clk`` edge, before ``clk`` edge 25. The
scan outputs carry no function with ``scan_en`` low. The sign-off compares
them in shift only, as added at layout, and the scan flush checks every chain.
The runs of both levels take about two seconds together.

``make x-check-rejects-bad`` runs ``tests/test_x_check_netlist.py`` on
``tests/cases/x_check_netlist``, a partition netlist of 16 cells of all three
flavours with a clock gate, which passes. In a copy that the test writes, the
AND gate that clears the toggling ``u_beam.valid`` flop takes the tie-high net
in place of the reset, and the check fails with ``bm_valid`` and
``scan_out[0]`` unknown from ``clk`` edge 2. A missing netlist fails too. In a
copy of rev A's routed partition, the two gates that apply the core reset to
``u_seq.init_done`` were given the tie-high net, and ``fe_ready`` was then
unknown from ``clk`` edge 12 to the end of the run.

Flat timing
~~~~~~~~~~~

The top's ``final.v`` and the partition's are linked as one design, the top's
SPEF is read, and the partition's SPEF is read once for each of ``u_pol0`` to
``u_pol3``. The SPEF is the flow's own extraction, not sign-off's. The clocks
are propagated, and ``flow/sdc/ulc_top.sdc`` is read after the clock tree is
marked as built, so that the port budgets count from the built tree. Each
corner and mode is a session of its own, two at a time. Setup is timed at SS
and hold at SS and FF. The check fails on any negative slack, and also when
``build/signoff/ulc_top/report.json`` is missing, because the comparison is
part of its result.

The figures are from the ``make signoff`` run of commit c656223.

======  =====  =====  ============  ======================
corner  mode   check  flat WNS, ns  hierarchical sign-off
======  =====  =====  ============  ======================
SS      func   setup  0.0661        0.0738
SS      func   hold   0.0189        0.0208
SS      shift  setup  0.2341        0.2263
SS      shift  hold   0.0189        0.0208
FF      func   hold   0.0086        0.0095
FF      shift  hold   0.0086        0.0095
======  =====  =====  ============  ======================

TNS is zero everywhere. Flat setup in ``func`` is 7.7 ps worse than the
hierarchical figure, and hold at FF 0.9 ps worse. A session takes about 5 s.
With ``ULC_CLK_PERIOD=969.69``, the rev B clock, flat setup is +18.6 ps. With
``ULC_CLK_PERIOD=900`` the ``func`` setup slack was -0.050 ns and the check
failed, as it did with a missing partition netlist.

Clocks at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock tree balances the registers that meet partition pins to the
partition's insertion delay as its timing views give it. Sign-off checks the
skew of the port registers within each level but not across the boundary, so
``make port-clocks`` (``scripts/port_clocks.py`` with
``scripts/port_clocks.tcl``) compares the clock arrival on the two sides of
every partition's pins. The design is loaded as for flat timing, in ``func``,
with one timer run for SS and one for FF, side by side.

For each of ``u_pol0`` to ``u_pol3``, the port registers are the registers
inside the instance whose data input is reached from a partition input, or
whose output reaches a partition output, through combinational logic only.
The registers at the other end of those paths form the outside set. On ``clk``
they are all the top's own (``u_bm_pipe*`` and ``u_reset_sync``). The ring
hops straight from one partition to the next, so on ``ring_clk`` the outside
set also holds the ring registers of the neighbouring partitions, and for
``u_pol1`` and ``u_pol2`` it holds nothing else. The top's own ring registers
(``u_ring``, ``u_ring_ret``) meet only ``u_pol3`` and ``u_pol0``. The arrival
of a register is the mean of the early and late arrival of the rising edge at
its clock pin, counted from the clock port. With the symmetric 5% derate this
is close to the underated latency. Macros and clock gates are not counted.

The scan ports (``scan_in``, ``scan_out``, ``scan_en``) are left out, because
their paths are timed only in ``shift`` at a period of 10 ns. The reset inputs
are left out too, because their bound ignores clock latency.

Sign-off holds the port registers within one level on ASAP7 to 5% of the
period or 30 ps of their mean, and the project takes the same 30 ps across
the boundary. The check fails when the mean of the outside set differs from
the mean of the port registers by more than 30 ps for any instance and clock,
at either corner, for paths into the partition, out of it or both together. It
also fails when an input file is missing, when the timer exits with a code
other than 0 or runs past its time-out, when the log has an error or a "not
found" line, when a set has no register, when a figure does not parse or is not
finite, and when a netlist or SPEF changes during the run.

The figures below are from the ``make signoff`` run of commit c656223, with the
flow's own extraction, not sign-off's. Figures and logs are written under
``build/checks/port_clocks``. Times are in ps, and the difference is the
outside mean less the partition mean, for both directions together.

======  ========  ========  =====  =====  =====  =====  =====  ===  =====  =====  =====  ==========
                            port registers              outside
------  --------  --------  --------------------------  -------------------------------  ----------
corner  instance  clock     count  min    mean   max    count  top  min    mean   max    difference
======  ========  ========  =====  =====  =====  =====  =====  ===  =====  =====  =====  ==========
SS      u_pol0    clk       164    287.2  291.0  297.8  45     45   286.3  288.4  294.1  -2.6
SS      u_pol0    ring_clk  50     259.9  260.4  260.8  18     9    254.5  264.1  274.8  3.8
SS      u_pol1    clk       164    283.7  287.5  294.4  45     45   294.1  295.2  296.8  7.7
SS      u_pol1    ring_clk  50     254.3  254.8  255.3  59     0    256.7  259.8  260.8  5.0
SS      u_pol2    clk       164    290.0  293.7  300.6  45     45   289.7  293.3  304.5  -0.4
SS      u_pol2    ring_clk  50     256.6  257.0  257.5  59     0    254.3  255.1  257.2  -1.9
SS      u_pol3    clk       164    290.5  294.3  301.1  45     45   292.1  293.3  294.7  -1.0
SS      u_pol3    ring_clk  50     256.4  256.9  257.3  59     9    256.6  259.6  274.2  2.8
FF      u_pol0    clk       164    173.6  177.7  180.0  45     45   166.3  168.0  173.2  -9.7
FF      u_pol0    ring_clk  50     167.1  167.7  168.1  18     9    160.9  166.8  173.9  -0.8
FF      u_pol1    clk       164    168.7  172.8  175.1  45     45   172.6  173.3  174.5  0.6
FF      u_pol1    ring_clk  50     160.5  161.1  161.6  59     0    165.7  167.4  168.1  6.3
FF      u_pol2    clk       164    174.8  178.9  181.2  45     45   167.2  168.5  174.4  -10.4
FF      u_pol2    ring_clk  50     165.2  165.9  166.3  59     0    160.5  161.9  166.9  -3.9
FF      u_pol3    clk       164    176.4  180.4  182.8  45     45   171.0  172.2  173.6  -8.3
FF      u_pol3    ring_clk  50     165.9  166.6  167.0  59     9    165.2  166.8  172.4  0.3
======  ========  ========  =====  =====  =====  =====  =====  ===  =====  =====  =====  ==========

The check passes. The largest difference for one direction is 17.1 ps at SS,
on the ring inputs of ``u_pol3``, whose launching registers in the top's
``u_ring`` are later than the partition's ring registers. At FF the top's
``clk`` registers are up to 11.4 ps earlier than the partitions' port
registers, while at SS the differences on ``clk`` stay within 8.6 ps. Both
runs together take about 8 s.

With ``PORT_CLOCKS_ARGS="--inject tests/port_clocks/skewed.tcl"``, the file is
sourced after the constraints and sets 60 ps more on the wire from the top's
clock leaf buffer into the root buffer of ``u_pol0``. The mean arrival at the
port registers of ``u_pol0`` rose by 60.0 ps at both corners, and the
difference on ``clk`` became -62.6 ps at SS and -69.7 ps at FF. The check
failed on ``u_pol0`` and ``clk`` alone, in every direction and at both corners.
It also failed with a missing partition netlist, a timer that exited with 1, a
time-out, a ``get_pins`` of a missing pin in an injected file, a register whose
clock was stopped by case analysis (arrival not finite), a figures file with a
bad value or with no registers, and a netlist touched during the run.

SLVT share
~~~~~~~~~~

``make vt-share`` counts the standard cells of each level's routed netlist by
Vt flavour, the top without its partitions and SRAMs, and fails when SLVT cells
are more than 28% of a level's cells, the plan's bound at rev A. An instance of
a cell that is neither a standard cell nor a listed macro fails it, as does a
missing netlist. ``tests/test_vt_share.py`` runs it on
``tests/cases/vt_share``, where a five-cell netlist with two SLVT cells fails
at 40.0% and a cell of another library is refused.

IR drop between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drops of the two levels add, and the specification's 3% per rail is
shared as 1.5% in each. Sign-off holds each level to its share. ``make
ir-split`` adds, for each rail, the partition's worst drop from its own
analysis to the top's worst drop at the supply pins of ``u_pol0`` to
``u_pol3``, and fails above 3%. It reads the voltage files that sign-off
writes (``build/signoff/LEVEL/ir``), and fails when one is missing, has no
partition pin or does not reach the 0.7 V supply of the analysis.
``tests/test_ir_split.py`` makes it fail on ``tests/cases/ir_split``, where
2.14% and 1.43% add to 3.57% on VDD.

Rev B
~~~~~

Rev B's layouts are checked by the same scripts, given rev B's folders as
arguments, and the results are written under ``build/checks_revb``. Flat
timing and the port-register clocks read the constraints with the ``func``
period at 969.69 ps.

==========================  =====================  ====================================================
target                      rev A's target         inputs
==========================  =====================  ====================================================
``flat-timing-revb``        ``flat-timing``        netlists and SPEF in ``build/flow_revb``, compared
                                                   with ``build/signoff/ulc_top_revb/report.json``
``port-clocks-revb``        ``port-clocks``        netlists and SPEF in ``build/flow_revb``
``scan-flush-revb``         ``scan-flush``         ``final.v`` in ``build/flow_revb``
``x-check-netlist-revb``    ``x-check-netlist``    ``final.v`` in ``build/flow_revb``
``vt-share-revb``           ``vt-share``           ``final.v`` in ``build/flow_revb``, against 32%
``ir-split-revb``           ``ir-split``           ``build/signoff/ulc_pol_revb`` and ``ulc_top_revb``
==========================  =====================  ====================================================

The rev B figures below come from one run of each target on the same rev B
layouts and sign-off reports. The SLVT shares of both revisions were counted
by ``scripts/vt_share.py`` on the same netlists, and rev A's drops by
``scripts/ir_split.py`` on rev A's sign-off folders. Rev A's other figures are
those of the sections above, and its flat setup at 969.69 ps is that of its own
layouts.

=============================================  ===========================  ==================
figure                                         rev A                        rev B
=============================================  ===========================  ==================
flat setup, SS ``func``                        +66.1 ps at 1,017.25 ps,     +39.3 ps
                                               +18.6 ps at 969.69 ps
hierarchical sign-off setup, SS ``func``       +73.8 ps                     +48.2 ps
flat hold, SS and FF ``func``                  +18.9 ps, +8.6 ps            +23.7 ps, +11.0 ps
flat setup, SS ``shift``                       +234.1 ps                    +234.1 ps
largest port-register clock difference         17.1 ps                      17.1 ps
chains flushed, partition and top              4 and 20                     4 and 20
IR drop of both levels, VDD and VSS            0.92%, 0.93%                 0.95%, 0.97%
SLVT share, partition and top                  9.9%, 8.9%                   9.9%, 8.9%
unknown outputs after reset, netlists          ``scan_out`` only            ``scan_out`` only
=============================================  ===========================  ==================

Every rev B target passes but ``x-check-netlist-revb``, which fails on
``scan_out`` as rev A's does. TNS is zero in every mode and corner. Flat setup
in ``func`` is 8.9 ps worse than the hierarchical figure, against 7.7 ps at
rev A, and flat hold is within 0.5 ps of it. Because the rounds leave the
clock tree as it is, no port-register clock difference moved by more than
0.02 ps, and the chains have rev A's lengths and polarities. The flat timing
took 9 s, the port-register clocks 7 s and the scan flush three and a half
minutes with two build threads.

Rev C
~~~~~

Rev C's layouts are checked by the same scripts on the folders of
``build/flow_revc``, with results under ``build/checks_revc``. The four-state
check also runs on the patched RTL copy (``make x-check-revc``, file lists in
``build/rtl_revc``), since rev C changes the RTL.

==================================  ==========================  ====================================================
target                              rev B's target              inputs
==================================  ==========================  ====================================================
``flat-timing-revc``                ``flat-timing-revb``        netlists and SPEF in ``build/flow_revc``, compared
                                                                with ``build/signoff/ulc_top_revc/report.json``
``port-clocks-revc``                ``port-clocks-revb``        netlists and SPEF in ``build/flow_revc``
``scan-flush-revc``                 ``scan-flush-revb``         ``final.v`` in ``build/flow_revc``
``x-check-revc``                    ``x-check``                 patched RTL, with the SRAM clock probe
``x-check-netlist-revc``            ``x-check-netlist-revb``    ``final.v`` in ``build/flow_revc``, with the probe
``vt-share-revc``                   ``vt-share-revb``           ``final.v`` in ``build/flow_revc``, against 32%
``ir-split-revc``                   ``ir-split-revb``           ``build/signoff/ulc_pol_revc`` and ``ulc_top_revc``
``revc-arrivals-pol``, ``-top``     none                        SRAM tables of ``eco/revc_timing.tcl`` of rev B's
                                                                and rev C's final databases
==================================  ==========================  ====================================================

The gates' latches start unknown in the four-state runs, as every register
does. ``tests/xcheck/sram_probe.sv`` is bound into both SRAM models and
counts a failure whenever an SRAM's ``clk`` or ``ce_in`` is unknown after the
harness has released ``rst_n``, so a gate whose latch has not taken a known
enable by the end of the reset fails the check. Both levels pass on the
patched RTL and on rev C's netlists. The partition's ``ce_in`` is known from
the fourth ``clk`` edge and the gated clock from the fifth, both well
inside the 8-cycle reset. ``make x-check-revc-rejects-bad``, which CI runs,
gives a copy of the patched RTL an unknown enable at the 64x256 wrapper's
gate and must fail with the probe's message. It does, from the release of the
reset.

``make revc-arrivals-pol`` and ``revc-arrivals-top`` (``eco/revc_arrivals.py``)
compare, per SRAM, the clock arrival late and early at SS and FF, the worst
setup and hold slack into and out of the SRAM, and the clock-gating setup and
hold at its gate. They fail on an arrival more than 5 ps from rev B's, on an
SRAM without a gate, on a negative slack and on a table that is missing or has
an untimed figure. ``tests/test_revc_arrivals.py``, in CI, holds them to
small tables of both kinds.

The rev C figures come from the ``make signoff`` run of release 1.1.

=============================================  ==================  ==================
figure                                         rev B               rev C
=============================================  ==================  ==================
flat setup, SS ``func``                        +39.3 ps            +35.8 ps
hierarchical sign-off setup, SS ``func``       +48.2 ps            +47.2 ps
flat hold, SS and FF ``func``                  +23.7 ps, +11.0 ps  +23.7 ps, +10.2 ps
flat setup, SS ``shift``                       +234.1 ps           +234.1 ps
largest port-register clock difference         17.1 ps             17.1 ps
chains flushed, partition and top              4 and 20            4 and 20
IR drop of both levels, VDD and VSS            0.95%, 0.97%        0.67%, 0.66%
SLVT share, partition and top                  9.9%, 8.9%          9.9%, 8.9%
unknown outputs after reset, netlists          ``scan_out`` only   ``scan_out`` only
SRAM clock arrival, largest shift              --                  +6.7 ps (top), -2.3 ps (partition)
=============================================  ==================  ==================

Every rev C target passes but ``revc-arrivals-top``, on the weight SRAM of
group 0, which is listed as pending. Flat setup is 3.5 ps below rev B's: the
gates' clock pins load their feed nets more, so some registers of the
partition's multipliers on the feeds of the two SRAM branches are clocked up
to 5.7 ps later. The scan flush needed one change for rev C: Liberty gives the
clock gates no function, so each gate that a netlist places is simulated with
the repository's ICG model under its own name.

Rev D
~~~~~

Rev D's layouts are checked by rev C's scripts on the folders of
``build/flow_revd``, with results under ``build/checks_revd``. The RTL is rev C's
patched copy, whose four-state run ``x-check-revc`` covers it. The spare cells
drive nothing and take their inputs and flop clocks from their cluster's tie
cell, so the checks that read netlists leave them out by their ``spare_``
names, each saying how many it left out and why: the equivalence proofs (a
copy of the netlist without them, ``scripts/netlist_leave_out.py``), the scan
check (``--leave-out``: every other SDFH flop must be on a chain) and the
four-state check (a copy without them). A leave-out that matches nothing
fails. Decaps are in no netlist, so no netlist check sees them.

==================================  ==========================  ====================================================
target                              rev C's target              inputs
==================================  ==========================  ====================================================
``flat-timing-revd``                ``flat-timing-revc``        netlists and SPEF in ``build/flow_revd``, compared
                                                                with ``build/signoff/ulc_top_revd/report.json``
``port-clocks-revd``                ``port-clocks-revc``        netlists and SPEF in ``build/flow_revd``
``scan-flush-revd``                 ``scan-flush-revc``         ``final.v`` in ``build/flow_revd``, spares left out
``x-check-netlist-revd``            ``x-check-netlist-revc``    ``final.v`` in ``build/flow_revd``, spares left out
``vt-share-revd``                   ``vt-share-revc``           ``final.v`` in ``build/flow_revd``, against 32%
``ir-split-revd``                   ``ir-split-revc``           ``build/signoff/ulc_pol_revd`` and ``ulc_top_revd``
``revd-arrivals-pol``, ``-top``     ``revc-arrivals-pol``       arrival tables of ``eco/revd_timing.tcl`` of rev C's
                                                                and rev D's final databases, within 1 ps
``spare-lattice-pol``, ``-top``     none                        ``final.def`` of each level
``decap-count-pol``, ``-top``       none                        ``final.def`` against the stage's count
==================================  ==========================  ====================================================

``scripts/spare_lattice.py`` groups the ``spare_`` instances of a DEF by
cluster and takes a cluster as full when it holds exactly the specification's
13 cells and they lie in a box of at most 12.5 um half-perimeter, half the
pitch. For every site of every row in the region (the core, or the rows below
the partitions at the top), except those under an SRAM or partition grown by
its 1.08 um halo, it measures the Manhattan distance to the box of the nearest
full cluster, and fails above 25 um, on a count of full clusters other than
the lattice's, and on an input it can't read. ``make
spare-lattice-rejects-bad`` removes the south-west cluster of the partition
from a copy of its DEF and must fail. An inner cluster would not do: its four
neighbours cover its sites at exactly the pitch. ``scripts/decap_count.py``
counts the decaps of a DEF by master and threshold and compares them with the
count that the stage wrote before the route, and ``make
decap-count-rejects-bad`` must fail on a copy with the decaps removed, as a
stock filler removal would leave it. ``eco/revd_arrivals.py`` compares the
late and early clock arrival of every SRAM and port register at SS and FF and
fails on a shift over 1 ps, a missing row, an untimed figure or a table
without an SRAM. ``tests/test_spare_lattice.py``, ``test_decap_count.py`` and
``test_revd_arrivals.py``, in CI, hold the three scripts to small hand-written
cases, each with its bad ones, and ``make scan-flush-revd-rejects-bad`` runs
the scan count on rev D's netlists with nothing left out, which must fail.

Rev E
~~~~~

The benches are no longer locked and gained checks without losing any. The
released benches read ``REV`` at 0x03 of every node and expect 0, the value
of rev A to rev D, whose RTL has no register there. ``eco/reve_bench.patch``
sets the expected revision to 1 (one constant, ``METAL_REVISION``) and adds
a test to the runs with ``+registers`` (the partition's ``ring_writes`` and
the top's ``ring_mid``):

- writes of 0xFFFF and 0x0000 to 0x03 at every node, after which every
  register and every address one bit from 0x03 reads back unchanged,
- a read of 0x03 followed with no gap by a read at every other hop (0 to the
  last node plus two, and 255), and the same with the first frame cut to one,
  two or three bytes, checking hop count, acknowledge, length, return cycle
  and data,
- ``ring_rst_n`` swept across a read of 0x03, byte by byte on the partition
  and at each node's own data byte and six more offsets at the top:
  ``ring_out`` carries the answer until the reset acts and 0 after it.

The released benches fail on rev E's RTL (0x03 reads 0001) and the rev E
benches on rev C's (0x03 reads 0000). Copies of the ring node with a faulty
``REV`` term were caught at both levels for a term with the decode alone, one
that ignores a new start of frame and a write to 0x03 that reaches ``KEXP``.
A term without the ring-reset clear was caught by the partition's bench only:
at the top the next node is in reset too and clears the byte, so the top's
term rests on the proof against the patched RTL.

Rev E's layouts are checked by rev D's scripts on the folders of
``build/flow_reve``, with results under ``build/checks_reve``. A spare that
rev E uses is a gate like any other, so the leave-out lists of the proofs, the
scan check and the four-state check come from each level's spare-cell table
(``spares_unused.txt``) and name the unused spares and their tie cells, by
exact name, one level at a time. ``scripts/spare_table.py`` marks a spare used
when its output net has a load that is a cell outside the spares, a port or an
input of another used spare, and a tie cell stays while its net reaches a used
spare. A name in a list that is no instance of the netlist fails, as does a
list that names nothing.

======================================  ==========================  ====================================================
target                                  rev D's target              inputs
======================================  ==========================  ====================================================
``flat-timing-reve``                    ``flat-timing-revd``        netlists and SPEF in ``build/flow_reve``, compared
                                                                    with ``build/signoff/ulc_top_reve/report.json``
``port-clocks-reve``                    ``port-clocks-revd``        netlists and SPEF in ``build/flow_reve``
``scan-flush-reve``                     ``scan-flush-revd``         ``final.v`` in ``build/flow_reve``, unused spares of
                                                                    each level's table left out
``x-check-netlist-reve``                ``x-check-netlist-revd``    as ``scan-flush-reve``
``vt-share-reve``                       ``vt-share-revd``           ``final.v`` in ``build/flow_reve``, against 32%
``ir-split-reve``                       ``ir-split-revd``           ``build/signoff/ulc_pol_reve`` and ``ulc_top_reve``
``reve-arrivals-pol``, ``-top``         ``revd-arrivals-pol``       arrival tables of rev D's and rev E's final
                                                                    databases, within 1 ps
``spare-lattice-reve-pol``, ``-top``    ``spare-lattice-pol``       ``final.def`` of each level, with the nets, against
                                                                    rev D's ``final.def``
``decap-count-reve-pol``, ``-top``      ``decap-count-pol``         ``final.def`` against rev D's stage count
``equiv-reve-pol``, ``-top``            ``equiv-revd-pol``          netlist without its unused spares against the rev E
                                                                    patched RTL
======================================  ==========================  ====================================================

With ``--free-kinds``, ``scripts/spare_lattice.py`` keeps rev D's rule, in
which a used spare still counts as a cell of its cluster because no cell
moves, and reads the nets as well: for each kind with an input pin it measures
the Manhattan distance from every site of the region to the nearest free spare
of that kind and fails above 50 um. It prints each kind's figure beside rev
D's. ``make spare-lattice-reve-rejects-bad`` uses up every NAND2 spare within
45 um of the partition's ring node in a copy of its DEF
(``tests/use_spares.py``, each spare's output taking a data input of the
nearest logic cell) and must fail. ``tests/test_spare_table.py``, in CI, holds
the table to small hand-written cases with their bad ones, and
``tests/test_spare_lattice.py`` holds the rev E mode to its own.
