First synthesis and the multiplier count
========================================

The partition was synthesized at full size with ``make synth-pol`` (slow
corner, LVT, RVT and SLVT, 1017.25 ps) once its RTL was complete, first with
three multipliers in the pool and then with two, from the same script.

==========  =======  =========  ===================  ===========================
``N_CMUL``  cells    registers  estimated WNS (ps)   distance from 25,000 cells
==========  =======  =========  ===================  ===========================
3           28,309   4,459      -134.9               +3,309
2           23,931   4,143      -114.7               -1,069
==========  =======  =========  ===================  ===========================

Two multipliers bring the partition nearest the estimate, so ``N_CMUL`` is 2.
The tracker then updates on every third processed snapshot and its loop budget
is 54 cycles, with a margin of 16. The cases were regenerated for two
multipliers. The RTL keeps the issue tables for 3 and 4, and the model and the
partition agreed for all three counts on random streams.

The top's own logic came out at 30,166 cells and 5,464 registers against an
estimate of 16,000 (ceiling 32,000). The largest parts of a group are the
solver with its reciprocal (4.3k), the correlator (3.5k), the shared complex
multiplier (2.85k), the combiner (1.6k) and the aligner (1.3k).
