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

The mutation was applied to a copy of the patched RTL and compared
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

Proofs given more time (release 1.4)
------------------------------------

This is the fourth attempt on the partition's survivors. The sign-off command's
help says that ``patience = N`` in a configuration multiplies every tool's
time-out on a large design. The command replaces a survivor that its proof shows
to change no output, and sets one aside when all it changes is a RAM's idle
pins or reads that no output uses. For each survivor it runs two proofs in
``mutants/proofs``:

- ``proofN``: the miter of the mutant against the design, with ABC's
  ``dprove`` under ``prlimit --cpu=20``;
- ``spreadN``: the RAM-pin proof, with ABC's ``pdr`` under ``prlimit --cpu=12``.

**Trials.** ``signoff run CONFIG --only mutants`` was run on ``ulc_pol`` with
``patience`` at 10, 100 and 4, and on ``ulc_pol_revc`` at 10. Every one of
them wrote the same limits into its ``.log.cmd`` files as the release 1.3 run
at no patience: 53 proofs at ``--cpu=20`` and 15 RAM-pin proofs at
``--cpu=12``. The verdicts were the same, 25 of 30 and 16 of 20. At version
1.6d, ``patience`` is accepted (a string is refused as "must be a number"),
but it does not reach the mutant proofs. No value can give them more time, so
the pending rows of the five partition configurations start with "tool:".

**Proof logs at the command's limits** (``--only mutants`` at patience 4, rev A's draw):

======  ===================================================================  ==========================================
mutant  ``proofN.log``, last line                                            ``spreadN.log`` when stopped
======  ===================================================================  ==========================================
13      ``Reached limit on the number of timeframes (8).``                   frame 38 at 10.5 s, no result
22      ``Reached limit on the number of timeframes (8).``                   frame 52 at 4.5 s, no result
23      ``Output 0 of miter "proof_proof_miter" was asserted in frame 84.``  frame 45 at 5.2 s, no result
26      ``SATISFIABLE    Time =     0.00 sec``                               frame 45 at 10.4 s, no result
30      ``Reached limit on the number of timeframes (8).``                   frame 23 at 6.0 s, no result
======  ===================================================================  ==========================================

After its bounded check, ``dprove`` prints nothing until the CPU limit stops
it. The RAM-pin proofs were still adding frames when they were stopped. So
these logs could not tell whether more time would help.

**The same commands outside the sign-off.** The models that the command writes
(``proofN.blif``, ``spreadN.blif`` and ``proof.aig``) are removed when the check
ends. They were copied while trial runs of the committed configurations ran,
and the commands of the ``.log.cmd`` files were run on the copies outside the
sign-off. Only the CPU limit was raised, to 1,800 s, and each run was timed by
``/usr/bin/time -v``. These runs are diagnostics. They are not a sign-off
verdict, and no figure of the command was changed by them.

=============  =======================================  ==============  ===============================================  ==============
draw, mutant   ``proofN`` verdict                       CPU, memory     ``spreadN``, first model                          CPU, memory
=============  =======================================  ==============  ===============================================  ==============
rev A, 13      ``Networks are UNDECIDED.``              708 s, 272 MB   ``Property proved.``                              14.5 s, 248 MB
rev A, 22      ``Networks are equivalent.``             25.1 s, 100 MB  trace in frame 254                               48.5 s, 216 MB
rev A, 23      difference in frame 84                   21.0 s, 122 MB  ``Property proved.``                              27.7 s, 205 MB
rev A, 26      ``SATISFIABLE`` (no registers left)      1.8 s, 74 MB    trace in frame 229                               45.7 s, 252 MB
rev A, 30      ``Networks are UNDECIDED.``              760 s, 273 MB   trace in frame 106                               9.9 s, 164 MB
rev C, 22      ``Networks are equivalent.``             32.0 s, 104 MB  trace in frame 254                               56.2 s, 216 MB
rev C, 23      difference in frame 84                   23.1 s, 123 MB  ``Property proved.``                              28.0 s, 205 MB
rev C, 26      ``SATISFIABLE`` (no registers left)      1.9 s, 74 MB    trace in frame 229                               52.0 s, 251 MB
rev C, 30      ``Networks are UNDECIDED.``              719 s, 272 MB   trace in frame 106                               10.6 s, 164 MB
rev C, 33      ``Networks are UNDECIDED.``              654 s, 273 MB   trace in frame 104                               1.2 s, 106 MB
rev D, 22      ``Networks are equivalent.``             24.2 s          trace in frame 254                               46.7 s
rev D, 23      difference in frame 84                   20.8 s          ``Property proved.``                              23.6 s
rev D, 26      ``SATISFIABLE`` (no registers left)      2.0 s           trace in frame 229                               45.7 s
rev D, 30      ``Networks are UNDECIDED.``              750 s           trace in frame 106                               10.2 s
rev D, 33      ``Networks are UNDECIDED.``              694 s           trace in frame 104                               1.3 s
rev E, 22      ``Networks are equivalent.``             24.7 s          trace in frame 379                               99.6 s
rev E, 23      difference in frame 84                   19.9 s          ``Property proved.``                              17.4 s
rev E, 26      ``SATISFIABLE`` (no registers left)      2.4 s           trace in frame 175                               554 s
rev E, 30      ``Networks are UNDECIDED.``              754 s           trace in frame 106                               5.0 s
rev E, 33      ``Networks are UNDECIDED.``              658 s           trace in frame 104                               1.3 s
=============  =======================================  ==============  ===============================================  ==============

Rev B has rev A's RTL and therefore rev A's draw. The rev A runs, and the rev C
runs of 30 and 33, ran at the same time on 15 cores; the CPU times are ABC's
own. With ``-v``, ``dprove`` on 13 showed where its time goes:

- a bounded check of 8 frames (0.05 s);
- latch correspondence (9.6 s) and fraiging (5.3 s);
- induction with K = 1 (227 s) and K = 2 (341 s), which removed 60 of 7,044
  registers of the miter;
- rewriting;
- a PDR limited by ``dprove`` itself to 60 s, which reached frame 2.

It then printed ``Networks are UNDECIDED.`` at 651 s. So the proofs of 13, 30 and
33 end UNDECIDED after 650 to 760 s by ``dprove``'s own limits, at about 270
MB. A patience above about 38 would let them reach that end and decide nothing
more. The verdicts that were reached came within 32 s for ``proofN`` and
within 28 s for the first RAM-pin model. That is 1.6 and 2.3 times the
limits, so **``patience = 4``** (80 s and 48 s) is the value that these logs
justify, and it is set in the five partition configurations. The tops' draws
catch 28 of 30 and do not need it.

After the first RAM-pin model is stopped, the command writes a second model
under the same name (``spreadN.blif``, 4,162,688 bytes for each of rev A's
five) and, for 30, a third. Rerun outside the sign-off, the third model of 30 gave a trace in
frame 181 (38 s). The second models gave traces for 22 (frame 345, 964 s), 26 (frame 144,
1,560 s) and 30 (frame 240, 828 s). Those of 13 and 23 were still adding
frames when the 1,800 s limit stopped them, at frames 65 and 94. Which of
these models the command needs to hold before it sets a mutant aside was not
read from the command.

What the reruns show about each survivor:

- **22** (``ulc_pol_track.sv:532``) is proved to change no output, as the
  enumeration above found. Given 80 s, the command would replace it by its
  draw.
- **13** (``ulc_pol_track.sv:547``) and **23** (``ulc_pol_in.sv:76``) satisfy
  the first RAM-pin model. In that model, all they change is a RAM's idle pins
  or unused reads. The second model was still undecided after 1,800 s, so it is
  not known whether the command would set them aside with more time. For 23,
  the first proof finds a difference in frame 84. Its model observes 630
  points, and the partition has 57 output bits. The help says that instances
  are cut out of the proof, and the first RAM-pin model places 23's changes on
  a RAM's idle pins or unused reads. No port difference was found.
- **26** (the ``s_v`` clock gate): after sequential clean-up its miter has no
  registers left, and CEC finds a difference at once. The mutated enable drives
  only the gate, and the gate clocks registers, so the enable reaches no port
  within a cycle. A difference with no registers is therefore at one of the
  model's own observed points, not at a port. Both RAM-pin models give traces.
- **30** (the conjugate select of multiplier slot 1) and **33** (rev C's
  ``ulc_pol_track.sv:268``): ``dprove`` ends UNDECIDED, and the RAM-pin models
  give traces.

No proof showed a survivor to change a port, so no test was added and the
readings above stand. The command replaced no mutant, so no new mutant needed a
test. Had the command given its proofs the time, 22 would have been replaced.
26 and 30 (and 33 in rev C's draw) would stay, and 13 and 23 depend on the
second RAM-pin model.

The draws before and after ``patience = 4`` (release 1.3 and release 1.4 runs
of ``make signoff``; "replaced by proof" counts mutants that the command's
proof showed to change no output, "set aside" those it set aside by rule):

==============================  =========================  =========================  =============================
draw                            release 1.3                release 1.4                survivors, release 1.4
==============================  =========================  =========================  =============================
``ulc_pol`` (rev A and rev B)   25 of 30, 16 of 20;        25 of 30, 16 of 20;        13, 22, 23, 26, 30
                                0 replaced, 3 set aside    0 replaced, 3 set aside
``ulc_pol_revc`` (rev C)        25 of 30, 16 of 20;        25 of 30, 16 of 20;        22, 23, 26, 30, 33
                                0 replaced, 4 set aside    0 replaced, 4 set aside
``ulc_pol_revd`` (rev D)        as rev C                   as rev C                   as rev C
``ulc_pol_reve`` (rev E)        as rev C                   as rev C                   as rev C
``ulc_top`` (every revision)    28 of 30, 17 of 20         28 of 30, 17 of 20         --
==============================  =========================  =========================  =============================

The proof times are in the table of reruns above; in the command's own runs
every survivor's proof stopped at its 20 s and 12 s limits.

Survivors without a test
------------------------

The survivors above are the partition's draw of all mutants, and the tables
list none for the top, whose draws pass. The other draws pass their limits and
have survivors that no test was added for. Their text is
that of the CI run on commit c859b4c (``signoff-pol-function`` and
``signoff-top-function``, command version 1.6d). Only the readings given were
made, and no proof was run.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - survivor
     - mutation
     - reading
   * - partition 91 (control)
     - ``ulc_pol_seq.sv:105``: ``take`` stuck at 0 as the enable of ``last_sb``
     - not analysed
   * - partition 96 (control)
     - ``ulc_ring_node.sv:312``: ``stat_start`` inverted as the enable of
       ``stat_hold``
     - ``stat_hold`` reloads while the request is high, so the ring takes a
       whole word that can be newer than the design's. The bench polls status
       registers until they match, so it accepts the newer value. Only the
       rule that the word is stable under the request is broken.
   * - partition 100 (control)
     - ``ulc_pol_beam.sv:49``: ``frame_go`` inverted as the enable of
       ``tag_sym``
     - not analysed
   * - partition 104 (control)
     - ``ulc_ring_node.sv:236``: ``!cfg_req`` stuck at 1 in ``cfg_start``
     - A write that arrives after the core has taken the held word, but
       before the ring sees the acknowledge, reloads the held word and clears
       the pending flag, so the core never receives it. In a harness of one
       node copy (not kept) with eight writes in a row and ``clk`` at 1 ns,
       the mutant lost the last write in 9 of 91 tries over ``ring_clk``
       periods of 0.4 to 6 ns and seven phases, all at 0.4, 0.7 and 1.0 ns,
       and the node as designed in none. No bench run has such a burst.
   * - top 3 (all)
     - ``ulc_cmul.sv:64``: bit 17 of ``~ii_high_term`` stuck at 1 under
       ``conj_1``, in ``u_pol0``
     - not analysed
   * - top 5 (all)
     - ``ulc_ring_node.sv:246``: the acknowledge synchronizer's output stuck at
       1 as the condition that clears ``cfg_req``
     - The request becomes a pulse. The partition's ``ring_fast`` run catches
       this mutation, and the top bench has no run with a fast ``ring_clk``.
   * - top 101 (control)
     - ``ulc_pol_seq.sv:72``: bit 1 of the next ``offset`` inverted, in
       ``u_pol0``
     - The frame still lasts 18 cycles, with the count in another order, and
       the snapshot buffer is released in cycle 15 of the frame instead of
       cycle 17. Not analysed further.
   * - top 107 (control)
     - ``ulc_pol_seq.sv:84``: ``any_taken`` stuck at 1 in ``new_run``, in
       ``u_pol0``
     - not analysed
   * - top 109 (control)
     - ``ulc_pol_seq.sv:94``: ``take`` stuck at 1 as the enable of ``frozen``,
       in ``u_pol2``
     - not analysed
