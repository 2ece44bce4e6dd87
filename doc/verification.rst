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
