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

Rev C review
------------

One reviewer who had no part in the change read the requirements and the
section Rev C: SRAM clock gating of the plan before any work on it. The fixes
are in the specification, section Rev C: SRAM clock gating.

===  ========  ===================================================  ==============================================  ============================================
#    severity  failing case                                         fix                                             covered by
===  ========  ===================================================  ==============================================  ============================================
C1   serious   A gate added in front of an SRAM's branch buffer     The gate replaces the buffer that drives the    ``make revc-arrivals-pol``, ``-top`` (SRAM
               delays its clock by one gate delay. A whole 256-bit  clock pin alone, with the drive and threshold   clock arrivals and paths before and after,
               bus loses it at once, in hold at FF or in setup at   that bring its arrival nearest to rev B's. The  fails above 5 ps). The top's group 0
               SS, and repair needs about a cell per bit, beyond    arrival stays within 5 ps of rev B's at SS and  weight SRAM misses it, listed as pending
               1% of the cells.                                     FF.
C2   minor     The net at an SRAM's ``ce_in`` lies behind the hold  The enable comes from the output of the         the arrival tables of C1 (gating setup and
               cells of rev A and rev B, so an enable taken there   chip-enable logic, found by walking back        hold at each gate), sign-off ``slack``
               arrives late against the gate's clock.               through buffers and hold cells.
C3   minor     A gate on a shared branch buffer would need several  The replaced buffer must drive the SRAM pin     the ECO script's one-sink check, sign-off
               enables or stop other flops. A gated net without     alone, which the ECO checks. The gate and its   ``power`` (per-SRAM rows, pins without
               the RTL's name gets no activity, so the power        net keep the RTL's names.                       activity)
               report clocks the SRAM at the full rate.
C4   minor     Rev C's netlist has a gate that rev B's lacks, so    Each rev C netlist is proved equivalent to the  ``make equiv-revc-pol``,
               it cannot be proved equal to the frozen netlist as   patched RTL, not to rev B's netlist.            ``make equiv-revc-top``, sign-off
               rev B's rounds were.                                                                                 ``equiv``, ``rtl``, ``frozen``
C5   minor     Rev B was allowed the SLVT room between 28% and      Rev C is held to the same cap of 32% per        ``make vt-share-revc``
               32%, so a repair in rev C could cross the cap.       level.
C6   minor     A mutant that holds a gate's enable high changes no  None in rev C. A survivor is listed with its    not tested: the one such mutant drawn, the
               port, and the benches stay as released.              reading.                                        frozen SRAM's enable stuck high, was set
                                                                                                                    aside by sign-off ``mutants``
C7   minor     ``ulc_sram_128x64`` was named in no table of the     Named among the wrappers in the table of the    the specification's unit table
               specification.                                       top's units.
===  ========  ===================================================  ==============================================  ============================================

Rev D review
------------

One reviewer who had no part in the change read the requirements and the
section Rev D: spare cells and decap fill of the plan before any work on it.
The fixes are in the specification, section Rev D: spare cells and decap fill.

===  ========  ===================================================  ==============================================  ============================================
#    severity  failing case                                         fix                                             covered by
===  ========  ===================================================  ==============================================  ============================================
D1   serious   The netlist writer leaves out fillers and taps by    Every netlist that the stage writes leaves out  ``make scan-flush-revd``,
               name only, so decaps land in the netlists, and the   each master without a signal pin, and the own   ``x-check-netlist-revd``,
               scan, four-state and hand-off harnesses, built from  counts read those netlists.                     ``equiv-revd-pol``, ``-top``,
               Liberty, stop on them.                                                                               ``vt-share-revd``, ``handoff-revd``
D2   serious   A 25 um repair wire costs more than its RC: 4.3 fF,  The specification states the cost (11 ps on     the specification's derivation, from the
               11 ps on an x2 driver and 22 ps on an x1 at SS.      x2, 22 ps on x1, about 40 ps of slack for a     final extraction and the kit's Liberty
                                                                    fix at the worst distance); spares are x2.
D3   serious   A 25 um radius is no lattice: a minimal cover fails  A 25 um square lattice centred on the region,   ``make spare-lattice-pol``, ``-top``, and
               a 1% goal, and a plain 5 x 5 grid puts points in     points in an SRAM moved to its end; the goal    ``spare-lattice-rejects-bad`` (a corner
               the SRAMs and leaves far sites.                      on added cells is the lattice's count.          cluster removed fails)
D4   serious   ASAP7's decaps are spacers, so a later stage that    The stage removes fillers by master name, and   ``make decap-count-pol``, ``-top``
               removes fillers the stock way deletes them all       an own check compares a database's decap count  (final database against the stage's
               unseen.                                              with rev D's.                                   count), ``decap-count-rejects-bad``
D5   minor     The port-buffer rows lie over 100 um from the band,  The rule covers the partition's core and the    ``make spare-lattice-top`` (region band)
               so no lattice can cover them.                        top's band only.
D6   minor     "Decap of the row's threshold" is undefined, since   Decaps of the three thresholds, placed as the   the stage's decap counts per threshold
               every row mixes thresholds.                          fillers are.                                    (``reports/decaps.txt``)
D7   minor     The plan routed before placing decaps in one place   Decaps are placed before the tie nets are       the stage script, and sign-off ``drc`` and
               and after in another.                                routed.                                         ``routing``
D8   minor     "A tie cell for every spare input" could mean one    One tie-low cell per cluster; the goal counts   sign-off ``goals`` (``cells_added``),
               tie per input.                                       spares and ties.                                ``make spare-lattice-pol``, ``-top``
D9   minor     The arrival comparison had no bound, and no repair   Arrivals at SRAMs and port registers within     ``make revd-arrivals-pol``, ``-top`` (fails
               is allowed, so a hold loss at FF from moved wires    1 ps of rev C's; clock nets and nets near a     above 1 ps); the stage's table of nets that
               would have no fix.                                   limit keep rev C's wires, and a moved net that  made way (``reports/moved_nets.txt``)
                                                                    comes near a limit gets rev C's wire back.
===  ========  ===================================================  ==============================================  ============================================

Rev E review
------------

Two reviewers who had no part in the change read the requirements, the section
Rev E: metal revision register, a metal-only ECO of the plan and the released
repository before any work on it. The fixes are in the specification, section
Rev E: metal revision register.

===  ========  ===================================================  ==============================================  ============================================
#    severity  failing case                                         fix                                             covered by
===  ========  ===================================================  ==============================================  ============================================
E1   serious   Taking a kind only from a cluster that keeps one of  Any spare may be used, nearest first,           ``make spare-lattice-reve-pol``, ``-top``,
               it forbids the AOI22, OAI22, XOR2 and buffer and     preferring a cluster that keeps another of the  and ``spare-lattice-reve-rejects-bad``
               leaves a third of the spares usable, and the         kind; the lattice check reads the nets and      (NAND2s used up around the ring node fail)
               lattice check could never fail.                      holds every site within 50 um of a free spare
                                                                    of each kind, against rev D's figures.
E2   serious   No ``read_word[0]`` net is left after synthesis,     The specification finds the insertion point in  ``make equiv-reve-pol``, ``-top`` against
               and a decode alone at the D pin of ``ring_out[0]``   rev D's netlists; the term taps nets that hold  the patched RTL (a first top term with the
               forces bit 0 of the next frame's hop count and       the byte-2 read select, the no-sof and byte-1   wrong polarity failed it); the rev E bench
               answers a read during the ring reset.                conditions and the register's clear.            cases of a ring reset during a read of 0x03
                                                                                                                    and of a frame to another hop after one
E3   serious   Rev D's checks drop every ``spare_`` cell, so rev    A spare is used when its output net has a       ``make equiv-reve-pol``, ``-top``,
               E's gates would vanish from the proofs and the       load, and keeps its name; the leave-out lists   ``x-check-netlist-reve``,
               four-state check, and a renamed spare counts as a    come from the spare-cell table.                 ``scan-flush-reve``, each on
               cell removed and added.                                                                              ``spares_unused.txt``;
                                                                                                                    ``tests/test_spare_table.py``
E4   minor     "A later revision adds that bit's OR" turns          Each metal revision rewires every bit whose     the specification, section Rev E: metal
               revision 1 into 3.                                   value changes.                                  revision register
E5   minor     The released bench read only 0x3F as an empty        The benches are no longer locked; they read     sign-off ``bench`` of the rev A to rev D
               address, so a zero at 0x03 before rev E was          0x03 at every node and expect zero at rev A to  configurations with the released benches
               untested, and the bench was locked.                  rev D.
E6   minor     Rev D's stage let other nets make way, so reused as  Rev E holds every net but the changed ones as   sign-off ``frozen`` (base layers and the
               it is it would move other wires and masks.           special wiring and compares each with its       unchanged layers), the stage's own
                                                                    record.                                         comparison, ``make reve-arrivals-pol``,
                                                                                                                    ``-top``
E7   minor     The plan rewrote the partition's Liberty for an arc  The views are written again because the top is  the comparison of the rev E and rev D
               through the new gates, but ``ring_out`` comes from   timed with views of the delivered database,     partition views in the run record Rev E and
               a port register.                                     and compared with rev D's.                      release 1.3
E8   minor     Rev D's proof of netlist against netlist must fail   It does not apply to rev E; the frozen table    ``make equiv-reve-pol``, ``-top``; sign-off
               at address 0x03.                                     and the proof against the patched RTL stand     ``frozen``
                                                                    in.
===  ========  ===================================================  ==============================================  ============================================
