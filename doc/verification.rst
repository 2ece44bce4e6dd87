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
5     partial         as a snapshot, but only beats 0 to (bits 257:256) are sent; the partition discards it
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

The expected file of a top case lists the samples of both groups in the order
in which the model forms them. Only the order within a group is fixed, so the
bench compares each group separately.

Regenerating
~~~~~~~~~~~~

The cases are written by ``python3 model/gen_cases.py`` into tests/cases/
from fixed seeds. ``--only NAME`` writes one case, and ``--check`` regenerates
every case into a temporary folder and fails if a committed file differs,
which is how CI checks them. The files are for ``N_CMUL`` = 3, which gives the
same data as 4. A build with two multipliers needs ``--n-cmul 2`` and its own
folder (``--out``). The model's self-test is ``python3 model/test_model.py``
and takes a few seconds.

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
                            k in each and ``ring_rst_n`` in one
``pol_ring_mid``            k written in mid-slot and used from the next boundary, a write  settings crossing, tag check, partial
                            of 15 read back as 10, six bad tags and six partial snapshots,  snapshots, 9, 10
                            with ``TAGERR``, ``KEXP``, ``ID`` and ``STATUS`` read back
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
==========================  ==============================================================  ============================================

The generator prints the P trajectory of the silent subband of
``pol_silent_then_full`` and fails if a silent update at k = 10 leaves P
unchanged. The 28 files of the fourteen cases take about 3.3 MB.
