Mutants
=======

``signoff run signoff/ulc_X.toml --only mutants`` once both benches passed:

======================  ==========  ==========  ==========  ==========  ==========
draw                    partition   partition   partition   top         top
                        first run   second      now         first run   now
======================  ==========  ==========  ==========  ==========  ==========
all (26 of 30 needed)   17          24          25          22          28
control (14 of 20)      13          16          16          17          17
======================  ==========  ==========  ==========  ==========  ==========

Most survivors changed state that reached an output only rarely. Weights, for
example, showed only through beams after a freeze, so a low-order bit of the
weight update seldom moved a beam. The cases now steer tracked updates onto
the reciprocal inputs and rounding edges that a single-bit change moves, and
probe every frozen weight with single-column full-scale snapshots. The ring
test writes every address next to a setting and reads all back, cuts frames
short and sends a one-byte frame. The top's new ``corners`` run covers the
solver's reciprocal edges, an odd P0, runs of one snapshot and beam and
combiner saturation.

After the second round six partition survivors remained. One turned the
settings request into a pulse (``ulc_ring_node.sv:246``). With ``ring_clk`` at
10 ns such a request lasts 10 ns and the core always sees it, so the third
round added the run ``ring_fast``: ``ring_clk`` at 0.43 ns, 2.4 times as fast
as ``clk``, with k written in eight slots (case ``pol_ring_writes``). A request
that falls before the acknowledge is then missed by the core in some writes,
and the run fails on the first beam that used the old k. It took the place of
the first ``ring_mid`` run, whose stimulus it repeats, because a configuration
holds at most 12 runs. The partition stands at 25 of 30 and stays listed as
pending with the five survivors below.

Survivors
---------

The five are numbers 13, 22, 23, 26 and 30 of the draw, with the same text in
``mutants/mutants.csv`` of every partition run since the second round. Cycle n of the update
window is the cycle in which ``phase[n]`` of ``ulc_pol_track`` is high, with
``N_CMUL`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 9 25 24 26 16

   * - place
     - mutation in ``mutants.csv``
     - changed behaviour
     - why no port shows it
     - tests tried
   * - ``ulc_pol_track.sv:547``
     - ``bit 8 of the value after 'if (op_slot(N_CMUL, OpG, i) == j &&
       phase[op_cycle(N_CMUL, OpG, i) + 3]) begin' stuck at 0 in 'unit_a_im
       |= a_im[i]', in the logic of u_track.g_unit[1].unit_a_im (Yosys's $or,
       pin A, bit 8 of 30)``
     - In unit 1 the OR that adds ``a_im[2]`` in cycle 34 sees the sum so far
       with bit 8 cleared. That sum is ``a_im[0]`` in cycle 33 and zero in
       every other cycle, so ``unit_a_im`` would change only in a cycle with
       both ``phase[33]`` and ``phase[34]`` high.
     - ``phase`` has at most one bit high from the first core reset on.
       ``track_go`` comes
       at most once in 54 cycles (every third snapshot taken, one frame start
       in 18 cycles) and the window is 38 cycles long.
     - Updates steered onto a rounding step of W' and every frozen weight
       probed in the next slot (``corners``), weights driven to saturation
       (``full_zero``).
   * - ``ulc_pol_track.sv:532``
     - ``bit 26 of '33'(a_part) + 33'(g_scaled) + 33'sh2000' stuck at 1 in
       'rounded < -19'sh4000', in the logic of u_state.w_new (Yosys's $lt, pin
       A, bit 12 of 19)``
     - The lower clamp of the imaginary weight part of unit 1 (lanes 0, 2, 4
       and 6 of ``w_new``, cycles 33 to 36) compares ``rounded`` with bit 12
       set. Its input differs whenever that bit is 0, and the value written
       is unchanged.
     - Setting bit 12 of a value below -2^14 leaves it below -2^14, and a
       value at or above -2^14 only grows. An enumeration of all 2^19 values
       of ``rounded`` found none for which the compare gives another result.
     - Weights driven into the clamp at P0 = 0xF800 (``full_zero``), updates
       on a rounding step of W' (``corners``).
   * - ``ulc_pol_in.sv:76``
     - ``u_in.next_beat stuck at 1 in 'next_beat && quarter == part', in the
       logic of u_in.g_buffer[1].g_quarter[3].u_gate.enable``
     - Quarter 3 of snapshot buffer 1 loads ``beat_data`` in every cycle with
       ``write_slot`` = 1 and ``quarter`` = 3, not only on beat 3. While slot
       1 waits for beat 3, or after a snapshot is cut there, it holds the data
       of a cycle without a beat until the next beat 3 into slot 1.
     - ``quarter`` = 3 with ``write_slot`` = 1 means that slot 1 is being
       assembled, so it is not full and not read. ``snap_data`` is read only
       within the frame of a taken snapshot (up to cycle 12 of its update),
       while its slot is full, and every complete snapshot writes beat 3 into
       quarter 3 in its last cycle, as before.
     - Gaps between beats with random data in idle cycles and random tags on
       beats 1 to 3 (every run with ``+gap``), partial and headless snapshots
       (``ring_fast``, ``ring_sweep``), resets in mid-traffic
       (``reset_mid``, ``reset_sweep``, ``reset_random``).
   * - ``ulc_clkgate.sv:8``, gate ``u_s_v_gate``
     - ``u_track.phase[16] inverted at pin ENA of u_track.u_s_v_gate.u_icg``
     - ``s_v`` is loaded in every cycle but cycle 16. In cycles 13 to 17 it
       follows the partly loaded ``v_word`` instead of holding the last
       update's shift, and from cycle 18 it holds the same value as before.
     - ``s_v`` is read only in cycles 30 to 34 (``g_shift`` at 30, the V16
       operands of G from 30 to 34). ``v_word`` stays unchanged from cycle 16
       to the end of cycle 11 of the next update, at least 54 cycles later,
       and after a core reset the next update loads ``s_v`` again before
       cycle 30.
     - Weak users at P0 = 0xF801 with s_v from 4 to 7, each probed in the
       next slot (``corners``).
   * - ``ulc_cmul.sv:35``, multiplier slot 1
     - ``u_track.g_slot[1].u_cmul.conj_1 stuck at 1``
     - Slot 1 forms a times conj(b) in every cycle, also in those in which
       ``conj`` is low (T in cycle 12, A in 26 to 29, G in 30 to 33 and idle
       cycles).
     - Every second operand that slot 1 takes with ``conj`` low has
       ``b[31:16]`` = 0 (``q16``, ``c``, the mantissa of the new P or zero),
       so the terms that the select negates are zero and both forms give the
       same product.
     - Beams of every run, single-column full-scale probes whose beams are
       wf.re + wf.im and wf.re - wf.im (``corners``).

Each mutation was then applied alone to a copy of the RTL, and the 12
partition runs were made on each copy and on an unchanged copy, in the
simulator in four states (``reset_random`` with the design in two states from
a random start) and in Verilator from zeros, from all ones (as the mutant
check starts its runs) and from a random state. All 240 runs of the
mutated copies passed. Every output of the partition (``fe_ready``,
``bm_valid``, ``bm_data``, ``bm_sb``, ``bm_sym``, ``ring_out``,
``ring_out_sof`` and ``scan_out``) was recorded at each ``clk`` sample point
and at each falling ``ring_clk`` edge, valid or not, from time 0 to the end of
each run, and compared with the unchanged copy's. The runs hold 338,394
``clk`` cycles in all, with 42 resets of ``rst_n`` (the first of each run
together with ``ring_rst_n``, and 30 later ones, 21 of them at the minimum of
8 cycles and 3 with ``ring_rst_n``), 112 resets of ``ring_rst_n`` alone, a beat offered and a ring frame sent in the first
cycle after each release, and every idle cycle in between. No output differed
in any cycle of any run. The signal that each mutation changes first was
compared at the same sample points:

=======  ===========================================  ==========================================
mutant   signal                                       cycles in which it differed, from zeros
=======  ===========================================  ==========================================
13       ``g_unit[1].unit_a_im``, ``w_new``           none, no cycle had two bits of ``phase`` high
22       ``w_new``                                    none, the compare input differed in 10,958
23       ``g_buffer[1].g_quarter[3].quarter_data``    1,394
26       ``s_v``                                      4,105, all in cycles 13 to 17 of an update
30       ``products``, ``w_new``                      none
=======  ===========================================  ==========================================

The counts are those from zeros, after the first reset. From all ones and from a random state, ``s_v`` of 26
also differed in the first cycle after the first reset had acted, in 11 runs,
and ``w_new`` and ``products`` of 26 and 30 differed in a few cycles before
then, because such a start holds several bits of ``phase`` and the
multipliers still carry operands taken from it. In four states the unchanged
copy holds X in the quarter register of 23 until its first write, so that
register differed in more cycles there. The same procedure failed 10 of the
12 runs in the simulator on a copy with the conjugate select of slot 1 stuck
at 0 instead.

The reading of the RTL and these simulations found no output that any of the
five changes, so there was no output for a new bench check to follow, and the
bench was left as it is. That is not a proof, and the five stay survivors of
the draw.

Coverage over all runs: partition lines 99.6% and branches 99.1%, top 100%
and 99.8%, with no exclusion. The two partition gaps are the saturation of
``TAGERR`` (65,535 bad tags, about 1.2 M cycles) and the underflow clamp of P,
which no case reaches.

Rev C's survivor at ``ulc_pol_track.sv:268``
--------------------------------------------

Rev C's patched RTL gives a draw of its own. Four of its five survivors are
rev A's (22, 23, 26 and 30 above). The fifth, number 33, reads in
``mutants.csv`` as ``bit 0 of the value after 's_q_next = 5'(bit_index -
14);' stuck at 1 ... (Yosys's $mux, pin A, bit 0 of 3)``. In the mutated
netlist that pin is the "else" input of the mux for ``bit_index`` 18, so the
shift becomes ``q_full[18] ? 4 : {prev[2:1], prev[0] | 1}``: bit 0 is forced
only on the value carried up from bits 15 to 17, and only when bits 31 to 18
of ``|y|^2`` are all zero. The reading written at release 1.1, that every leading
one at an even offset moves q16, was wrong. That mutation would have been
caught by four released runs, as the model showed.

======================  ===============  ===============  ===================
``q_full``              ``s_q``, RTL     ``s_q``, mutant  ``q16``, mutant
======================  ===============  ===============  ===================
below 2^15              0                1                ``q_full >> 1``
2^15 to 2^16 - 1        1                1                unchanged
2^16 to 2^17 - 1        2                3                ``q_full >> 3``
2^17 and above          3 or more        unchanged        unchanged
======================  ===============  ===============  ===================

Why nothing after it changes, with ``N_CMUL`` = 2 and cycles of the update
window as above:

- ``|y|^2`` below 2^18 holds ``s_y`` at 0, since any ``s_y`` above 0 leaves a
  part of Y16 of at least 2^14, and ``|y|^2`` would be at least 2^28.
- The scale of U is then ``E + s_q - 67``, at most 31 + 3 - 67 = -33, so
  ``u_left`` is 0 and ``u_right_shift`` is clamped to 27 with and without
  the change.
- T = Pm x Q16 is at most 4,095 x 32,767, below 2^27, so U = T >> 27 is 0 in
  both, and the reciprocal's input, R, C, Z, P', W' and the beams are the
  same.

``s_q`` and ``q16`` change at the end of cycle 11 and ``u_left_shift`` in
cycle 12, which is unused while ``u_left`` is 0. The T product of multiplier
slot 1 changes on ``u_track.products`` in cycle 15, which ``ulc_pol_beam``
reads only in beam cycles that the tracker never claims, and ``w_new``
changes in cycle 15 while ``w_write`` is low. No port of ``ulc_pol`` changes.

The mutation was applied by hand to a copy of the patched RTL and compared
with an unchanged copy as above, over the 12 partition runs of release 1.3's
benches (340,157 ``clk`` sample points and about 102,600 falling ``ring_clk``
edges a start):

=============================  ==================  =========  =========  =================  ============================================
start                          outputs differing   ``s_q``    ``q16``    T on ``products``   ``u``, ``qm``, ``r``, ``p_new``, ``w_new``
=============================  ==================  =========  =========  =================  ============================================
zeros (Verilator)              0                   21,199     0          0                  0
all ones (Verilator)           0                   27,705     6,495      0                  0
random (Verilator)             0                   23,539     235        0                  0
four states (simulator)        0                   27,716     0          0                  0
=============================  ==================  =========  =========  =================  ============================================

The ``q16`` counts from all ones and from a random start all lie before each
run's first update, in the power-up state. The released runs reach the changed
range only with ``|y|^2`` = 0. A stimulus written for this comparison, and not
kept as a case, steered 16 updates onto ``|y|^2`` = 1, 25, 49, 10,001, 32,761,
65,540, 66,625 and 92,209 at E = 31 with M = 2,047 and at E = 16: ``q16``
differed in 864 samples and the T product in 16, all in cycle 15, and ``u``,
``qm``, ``r``, ``p_new`` and every output stayed the same in both simulators.
No output changes, so no case can catch number 33, and it stays a survivor,
listed with rev A's four. The benches of release 1.3 gained the reads of
address 0x03 and rev E's cases, and lost no check.

The draws of the sign-off command, before and after the benches of release
1.3 (``signoff run CONFIG --only mutants`` within the whole runs of the
``make signoff`` of each release):

==============================  ====================  ====================  ==========================
draw                            release 1.2           release 1.3           survivors, release 1.3
==============================  ====================  ====================  ==========================
``ulc_pol`` (rev A and rev B)   25 of 30, 16 of 20    25 of 30, 16 of 20    13, 22, 23, 26, 30
``ulc_pol_revc`` (rev C)        25 of 30, 16 of 20    25 of 30, 16 of 20    22, 23, 26, 30, 33
``ulc_pol_revd`` (rev D)        25 of 30, 16 of 20    25 of 30, 16 of 20    as rev C
``ulc_pol_reve`` (rev E)        --                    25 of 30, 16 of 20    as rev C
``ulc_top`` (every revision)    28 of 30, 17 of 20    28 of 30, 17 of 20    --
==============================  ====================  ====================  ==========================

26 of 30 are needed, so every partition draw stays listed as pending and the
tops' ``levels`` checks stay open behind it. Rev E's draw is rev C's, and
none of its mutants lies on the ``REV`` term. The rev E
bench cases were instead seen to fail on copies of the ring node with a
faulty ``REV`` term (verification document, section Rev E).
