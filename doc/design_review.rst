Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. A second reading of the plan
against the requirements followed. Each finding below names its failing case,
its severity, the fix that the specification carries and the bench run or
flow run that covers it. Bench runs are named LEVEL:CASE after the case files
of the reference model (doc/verification.rst).

First review
------------

===  ========  ===================================================  ==============================================  ====================================
#    severity  failing case                                         fix                                             covered by
===  ========  ===================================================  ==============================================  ====================================
1    serious   Empty weight SRAMs after reset: slot 0 waits for     Both banks written with v = e0 before           top:first_slot, top:reset
               weights of slot -1 and the group deadlocks.          ``bm_ready`` rises; every subband solved every
                                                                    slot; flush and solve never wait on the
                                                                    combiner.
2    serious   Fixed-point P overflows on silent updates, sticks    P as a 16-bit float saturated to [P_min,         pol:silent_then_full
               at zero on strong ones; k = 0 divides by zero.       P_max]; k limited to 1 to 10 by the register.
3    serious   Solver 0/0 on a silent subband, near-zero or         F = max(ac - abs(b)^2, 0), rho at least 2^-8,   top:solver_corners
               negative denominator on a rank-one R.                v = e_k below a floor on a + c.
4    serious   A run of one snapshot puts two updates in flight;    Tracked snapshots by a count of processed        pol:slots
               a repeated subband reads a stale SRAM word.          snapshots; bypass from both state registers;
                                                                    hold while an update is in flight.
5    serious   After a reset in mid-traffic the polarizations       Each partition drops input until the tags       top:skew_reset
               restart at different subcarriers and stay paired     change; the aligner drops the earlier head and
               wrongly.                                             counts it.
6    serious   The rev B ECO cannot recover 47.5 ps on the          Rev A repairs setup against 0.96969 ns and may  placement runs, runs/
               multipliers with 4% of the cells.                    use up to 28% SLVT.
7    serious   The locked cell ceilings are twice the estimate.     Kept as ceilings; ``N_CMUL`` set at the first   first synthesis, runs/
                                                                    synthesis against 25,000 and 16,000.
8    minor     A registered ready is still high in the edge at      Reset synchronized on assertion; ready cleared  pol:reset_mid, top:reset
               which reset asserts.                                 one cycle before the logic is reset.
9    minor     Ring nodes release at different cycles and cut the   The top's node drops frames for 8 ring cycles   pol:ring_mid, top:reset
               first frame.                                         after its release.
10   minor     A reset of one domain changes the configuration;     Settings cross only by handshake; the core      pol:reset_mid, pol:ring_mid
               the initialization uses a default P0.                fetches the ring's values after its reset.
11   minor     A unit-norm beam of a coherent full-scale wave       Beam gain 1/4, beam and weights saturate.       pol:full_zero
               reaches 2.83 times full scale.
12   minor     Raw correlation sums overflow 32-bit words.          Block floating point, one exponent a subband.   top:workload, top:solver_corners
13   minor     Rev B's period written as 0.96970 ns is below the    0.96969 ns.                                     constraints
               required clock.
===  ========  ===================================================  ==============================================  ====================================

Second reading
--------------

===  ========  ===================================================  ==============================================  ====================================
#    severity  failing case                                         fix                                             covered by
===  ========  ===================================================  ==============================================  ====================================
14   serious   Ordering tags by (symbol, subband) treats (0, 0)     Symbols compared modulo 14: the head behind by  top:skew_reset
               of the next subframe as earlier than (13, 38), so    one to six symbols is earlier.
               a reset at the wrap pairs different subframes.
15   serious   A ready gated by the raw reset is an asynchronous    Reset assertion synchronized as well; ready     pol:reset_mid, top:reset
               signal into the front end.                           cleared first, logic reset one cycle later.
16   serious   At large k a 12-bit significand of P cannot grow     k limited to 10, where P and the weights still  pol:silent_then_full
               back after a strong user, and the weights freeze.    move.
17   minor     A free-running frame count makes the tracked set     The count is of processed snapshots.            pol:slots, pol:workload
               depend on stalls.
18   serious   With w = e0 a muted column 0 gives y = 0 forever.    Initial weights 1/sqrt(8) on every column.      pol:muted_column
19   serious   A subband repeated across a slot boundary is         The run's first snapshot waits for the update   pol:slots
               frozen and reused before its last update is          in flight.
               written.
===  ========  ===================================================  ==============================================  ====================================
