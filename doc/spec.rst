weisshorn-ulc specification
===========================

weisshorn-ulc is the cross-polarized uplink eigenbeam combiner of a 64T64R LTE
radio unit. For each polarization and each 60 MHz carrier group it receives the
eight column-domain streams of frequency-domain samples, applies a slot-frozen
eigenbeam, and tracks the dominant column-domain eigenvector of every 8-PRB
subband. The top level pairs the two polarization beams of each group,
accumulates their 2x2 correlation per subband and slot, solves a regularized
2x2 MMSE combiner and applies it. The block is built in ASAP7 as four hardened
copies of the partition ``ulc_pol`` and the top level ``ulc_top``.

Ports, handshakes, the control ring, the register map and the resets are given
in the interface specification. This document gives the
structure, the arithmetic, the schedules and the physical plan.

Names
-----

=============================  ====================================================
item                           name
=============================  ====================================================
levels                         ``ulc_pol`` (instances ``u_pol0`` to ``u_pol3``), ``ulc_top``
clocks                         ``clk`` core, ``ring_clk`` control ring
resets                         ``rst_n`` core, ``ring_rst_n`` ring, both active low
modes                          ``func``, ``shift`` (``scan_en`` = 1)
sizing parameter               ``N_CMUL``, complex multipliers per partition (2 to 4), set to 2
bench figures                  ``FIGURE cycles_per_snapshot``, ``FIGURE cycles_per_sample``
=============================  ====================================================

``clk`` is 1.01725 ns in ``func`` (983.04 MHz, 32 times 30.72 MHz) and 0.96969 ns
in rev B (1,031.25 MHz, the fronthaul line clock of 25.78125 Gb/s divided by 25,
rounded down). Both clocks are 10 ns in ``shift``. ``ring_clk`` is 10 ns and
asynchronous to ``clk``.

Partition instance ``u_polN`` serves stream N = 2 x polarization + group. Group 0
pairs ``u_pol0`` (polarization 0) with ``u_pol2`` (polarization 1), group 1 pairs
``u_pol1`` with ``u_pol3``.

Traffic
-------

A group carries three 20 MHz carriers of 100 PRB, 3,600 subcarriers per
symbol. A carrier has 13 subbands of 8 PRB, the last one of 4 PRB, so a group
has 39 subbands (0 to 38) and a subband run is 96 or 48 subcarriers. A snapshot
is the eight column samples of one subcarrier of one symbol. Symbols are
numbered 0 to 13 in the subframe, and the slot is the symbol's bit
``sym >= 7``. A run is a sequence of consecutive snapshots with the same
(``sym``, ``sb``); any change of either starts a new run. A slot boundary is a
change of the slot bit between consecutive runs. In normal traffic every
subband has one run a symbol.

The required rate is 54.0 M snapshots/s per partition and 54.0 M combined
samples/s per group. The partition takes one snapshot per frame of 18 cycles,
which gives 54.6 M/s at 983.04 MHz and 57.3 M/s in rev B.

Number formats
--------------

All values are two's complement integers. A complex value has its real part in
the low half of a word and its imaginary part in the high half. Floor
division by a power of two is an arithmetic right shift; ``sat_n`` clamps to
the signed n-bit range.

=========  =============  ==========  =====================================================
value      stored bits    scale       notes
=========  =============  ==========  =====================================================
x_i        16 + 16        2^-15       column sample, i = 0 to 7
w_i        15 + 15        2^-13       working weight, range [-2, 2)
wf_i       15 + 15        2^-13       frozen (beam) weight
P          16             float       E in bits 15:11, M in bits 10:0, value (2^11 + M) x 2^(E - 27)
beam       16 + 16        2^-15       ``bm_data``
a, c       30 + 30        2^exp       correlation mantissas, unsigned
b          32 + 32        2^exp       correlation mantissa, signed
exp        4              --          shared exponent of a subband's R
v_k        16 + 16        2^-14       combiner weight, range [-2, 2)
out        16 + 16        2^-15       ``fhN_data``
k          4              --          forgetting exponent, beta = 1 - 2^-k, 1 to 10
rho        16             2^-15       regularization, 128 to 32767 (rho_min = 2^-8)
=========  =============  ==========  =====================================================

P has no zero and no subnormal values. Its range is P_min = 2^-16 (E = 0,
M = 0) to P_max = (2 - 2^-11) x 2^15 (E = 31, M = 2047). The state word of a
subband is 256 bits: w_i in bits 30i+29 to 30i (real part in the low 15 bits)
and P in bits 255 to 240.

The forgetting exponent is limited to 10 because P and the weights must still
move at the largest k. A silent update multiplies P by 1/beta = 1 + 2^-k, and
half a step of the 12-bit significand is at most 2^-12 of P, so every k up to
11 moves P. The weight step at steady state is about 2^-k of the weight error,
and a weight LSB is 2^-13, so at k = 10 an error of 1/16 still moves a weight.
At k = 13 neither holds and the tracker would stay on a departed user.

Reciprocal
----------

``ulc_recip`` serves the tracker and the solver. Its input D lies in
[2^15, 2^16) and its output R approximates 2^30 / D.

#. Seed: i = (D >> 9) - 64, S0 = floor(2^23 / (129 + 2i) + 1/2). The table
   has 64 entries of 16 bits, computed by a constant function in the RTL.
#. Error: e = 2^31 - D x S0, e16 = floor(e / 2^9).
#. Newton-Raphson step: R16 = S0 + floor(S0 x e16 / 2^22).
#. R = min(floor(R16 / 2), 32767).

Each product is a two-cycle multiply inside the unit. The unit has seven
cycles of latency (seed, two cycles, error, two cycles, sum) and takes a new
input every cycle.

Beam
----

For every processed snapshot, B = sum over i of conj(wf_i) x x_i, computed
exactly, and beam = sat16(floor((B + 2^14) / 2^15)) for each part. The gain
from the column samples to the beam is therefore 1/4 for unit-norm weights, so
a coherent full-scale wave on all eight columns (2.83 times full scale after
combining) gives 0.71 of full scale.

Tracker update
--------------

The tracker runs a rank-one PAST recursion with exponential forgetting:
y = w^H x, r = 1 / (beta + P ``|y|^2``), P' = P r, c = beta r,
w' = c w + (P' conj(y)) x. In integers, with X_i, W_i, E and M as stored and
Pm = 2^11 + M:

#. Y = sum over i of conj(W_i) x X_i, exact (at most 35 bits a part).
#. s_y is the least s >= 0 for which both parts of floor(Y / 2^s) lie in
   [-2^15, 2^15). Y16 = floor(Y / 2^s_y) for each part.
#. Q = Y16.re^2 + Y16.im^2.
#. s_q is the least s >= 0 with floor(Q / 2^s) < 2^15. Q16 = floor(Q / 2^s_q).
#. T = Pm x Q16.
#. U = floor(T x 2^(E + s_q + 2 s_y - 53)) and q = 2^30 - 2^(30 - k) + U. q is
   beta + P ``|y|^2`` with 30 fractional bits.
#. L = floor(log2 q), at least 29. Qm = floor(q / 2^(L - 15)).
#. R = recip(Qm). r is R x 2^(15 - L).
#. Z = Pm x R. n = floor(log2 Z), 24 to 26. Pm' = floor((Z + 2^(n - 12)) / 2^(n - 11));
   if Pm' = 2^12, then Pm' = 2^11 and n = n + 1. E' = E + n - L + 4.
   The new P (E_n, M_n) is P_min if E' < 0, P_max if E' > 31, and otherwise
   (E', Pm' - 2^11). Pm_n = 2^11 + M_n.
#. C = floor((R - floor(R / 2^k)) / 2^(L - 29)). C is c in Q1.14.
#. V_i = conj(Y16) x X_i, exact. s_v is the least s >= 0 for which all
   sixteen parts of floor(V_i / 2^s) lie in [-2^15, 2^15).
   V16_i = floor(V_i / 2^s_v).
#. G_i = Pm_n x V16_i, with the new P after saturation.
#. A_i = C x W_i.
#. For each part, W'_i = sat15(floor((A_i + floor(G_i x 2^(E_n + s_y + s_v - 43)) + 2^13) / 2^14)).

The new state is W'_i with the new P. The intermediate widths of the RTL may
be smaller than the exact values wherever the result cannot change. The sum in
the last step may, for example, be clamped at 2^40, since any sum that large
saturates W' anyway.

The tracker takes 35 multiplier operations per update: Y (8), Q (1), T (1),
Z (1), V (8), G (8) and A (8). Each operation is one issue of a pooled 16x16
complex multiplier. A beam takes 8 more.

Tracked snapshots
-----------------

The tracker updates on every second processed snapshot with ``N_CMUL`` of 3 or
4, and on every third with 2. The count is of processed snapshots: it starts at
zero with the first snapshot kept after ``rst_n`` (that snapshot is tracked),
and it does not advance on empty frames, on stalls or on input that is
dropped. The set of tracked subcarriers therefore depends only on the stream,
never on its timing, and at most one update is in flight at any time. Beams are
produced for every processed snapshot whatever ``N_CMUL`` is.

Multiplier pool and issue table
-------------------------------

``N_CMUL`` is 2. The first synthesis of the partition gave 28,309 cells with
three multipliers and 23,931 with two, against an estimate of 25,000, so two
multipliers were chosen. The tracker then updates on every third processed
snapshot with a loop budget of 54 cycles. The RTL keeps the tables for 3 and 4.

Each ``ulc_cmul`` takes two 16-bit complex operands, an optional conjugate of
the second, and returns the exact 33-bit product parts three cycles later. The
pool issues at most ``N_CMUL`` operations a cycle from a static table indexed
by the cycle within the tracker's window. The window starts at cycle t = 0, the
compute start of the tracked snapshot, two cycles after the frame start (the
frame start reads the state SRAMs). A beam issues in every frame at fixed
cycles that the tracker never uses.

The table for ``N_CMUL`` = 3 (loop budget 36 cycles):

=====  =================  ============================================
cycle  pool issue         other steps
=====  =================  ============================================
0      Y0 Y1 Y2
1      Y3 Y4 Y5
2      Y6 Y7
3      beam 0 1 2         Y0-2 arrive, partial sum
4      beam 3 4 5         Y3-5 arrive
5      beam 6 7           Y6-7 arrive, Y registered
6                         s_y, Y16
7      Q V0 V1
8      V2 V3 V4
9      V5 V6 V7
10                        Q arrives, s_q, Q16
11     T
13                        s_v, V16
14                        T arrives, U
15                        q
16                        L, Qm
17-23                     reciprocal, R registered at the end of 23
24     Z                  C
25     A0 A1 A2
26     A3 A4 A5
27     A6 A7              Z arrives, P' rounded and saturated
28     G0 G1 G2
29     G3 G4 G5
30     G6 G7
31                        W'0-2
32                        W'3-5
33                        W'6-7, state register written
=====  =================  ============================================

The beam of the following frame issues at cycles 21 to 23 (cycles 3 to 5 of
that frame's own window), which the tracker leaves free.

The state is written at the end of cycle 33 and read by the next tracked
snapshot at cycle 36, a margin of two cycles. The pool is busy in 51 of 108
slots of the 36-cycle window (35 tracker and 16 beam operations).

With ``N_CMUL`` = 4 (budget 36): Y at cycles 0-1, beam at frame offsets 2-3,
Q with V0-2 at 6, V3-6 at 7, V7 at 8, T at 10, reciprocal 16-22, Z with A0-2
at 23, A3-6 at 24, A7 at 25, G0-3 at 27, G4-7 at 28, state written at the end
of 31, a margin of four cycles.

With ``N_CMUL`` = 2 (budget 54, every third snapshot tracked): Y at 0-3, beam
at cycles 4-7 of every frame, Q with V0 at 8, V1-V6 at 9-11, V7 with T at 12,
reciprocal 18-24, Z with A0 at 26, A1-A6 at 27-29, A7 with G0 at 30, G1-G6 at
31-33, G7 at 34, state written at the end of 37, a margin of 16 cycles.

The RTL asserts that every update writes its state within the budget after its
compute start.

Partition ``ulc_pol``
---------------------

=================  ===========================================================
unit               function
=================  ===========================================================
``ulc_pol_in``     beat assembly into a 256-bit snapshot with its tags, two snapshot buffers, tag check, drop after reset
``ulc_pol_seq``    frame counter, run start and end, slot change, SRAM access order, issue table, initialization
``ulc_cmul``       pipelined 16x16 complex multiplier, ``N_CMUL`` of them in the pool
``ulc_pol_beam``   beam sum, rounding, ``bm_*`` output with skid buffer
``ulc_pol_track``  tracker update steps between the pool operations
``ulc_recip``      reciprocal
``ulc_pol_state``  working and previous state registers, frozen weight register, both SRAMs
``ulc_ring_node``  ring register, hop-count addressing, registers, crossings to ``clk``
wrappers           ``ulc_sram_64x256``, ``ulc_clkgate``, ``ulc_sync``
=================  ===========================================================

Frames. A free-running counter divides time into frames of 18 cycles from the
end of initialization. At a frame start the sequencer takes the oldest complete
snapshot if there is one, the beam output has room for its result, and no
state hazard holds it (below). Otherwise the frame is empty. The snapshot
buffer is released at the end of the frame, so with two buffers the input
accepts one snapshot per frame.

State handling. The working state of the current run lives in the current
register, loaded at run start. A second register holds the previous run while
its last update completes and is written back to the working SRAM. At run
start the new subband is compared with both registers, and a register that
holds it is used in place of the SRAM word. The run's first snapshot waits for
a later frame start only when it must freeze its beam weights from a register
whose update is still in flight, or when a register with an update in flight
would have to be written back or reloaded. Otherwise the run goes on from the
register, and the pending update lands before the run's next tracked snapshot
reads the state, by the loop budget. The results are therefore those of
sequential processing in stream order.

Freeze. A bit for each subband records whether its beam weights were frozen in
the current slot. The bits clear at a slot boundary. On the first run of a
subband in a slot its working weights, as they stand after all earlier updates,
are written into the frozen SRAM and loaded as the beam weights of the run.
Otherwise the beam weights are read from the frozen SRAM at run start. After
``rst_n`` no subband counts as frozen, so the first run of every subband
freezes.

Settings. The forgetting exponent k in use is taken from the core's copy of
the ring register at the first processed snapshot after ``rst_n`` and at each
slot boundary, so a whole slot uses one k.

Initialization. After ``rst_n`` the partition first fetches the ring's current
settings, then writes the initial state into all 64 words of both SRAMs: every
weight is 2896 + 0j (1/sqrt(8) in Q1.13) and P is the ring's P0. Only then does
``fe_ready`` rise. Equal weights on all columns adapt even when one column is
silent, which a unit vector on column 0 would not. The input then drops
snapshots until the first one whose (``fe_sb``, ``fe_sym``) differs from the
first snapshot received, so that after a reset in mid-traffic both
polarizations of a group restart on a run boundary.

Floorplan. The partition is about as tall as wide and starts at 52%
utilization of cells and macros over the core. The frozen SRAM stands on the
west edge, mirrored so that its pin face looks east, and the working SRAM on
the east edge with its pin face looking west. The datapath runs north to south
between them: input buffers under the ``fe_*`` pins, state registers in the
centre, the beam output at the south edge above the ``bm_*`` pins. The ring
enters on the east edge and leaves on the west edge. Placement is not fenced.
In the routed layout the first multiplier slot lies at the north beside the
input buffer, the second at the south-west beside the beam output and the
reciprocal at the south-east.
Routing uses M1 to M6, with power pins on M6.

Top ``ulc_top``
---------------

=================  ===========================================================
unit               function
=================  ===========================================================
``ulc_bm_pipe``    two register stages with valid and ready for each partition's beam bus, one beam every two cycles
``ulc_align``      pairs the two polarization beams of a group, eight entries a side
``ulc_corr``       2x2 correlation per subband and slot, two 128x64 SRAMs
``ulc_solve``      regularized 2x2 MMSE solve, one per group
``ulc_comb``       applies the weights, ``fhN_*`` output with skid buffer, weight SRAM
``ulc_ring_node``  the top's own node, first on the ring
``ulc_ring_ret``   register before ``ring_out``, masked by its synchronized reset
wrappers           ``ulc_sram_128x64``, ``ulc_clkgate``, ``ulc_sync``
=================  ===========================================================

Each group has one 16x16 complex multiplier, shared by the correlation (three
operations a pair), the combiner (two) and the solver (eight a subband), and
its own reciprocal. A group works in frames of 16 cycles and takes at most one
pair a frame, so it keeps up with one pair every 18 cycles and catches up after
the combiner has waited for weights at a slot boundary.

Alignment. ``ulc_align`` holds eight beams of each polarization. When both
heads are present and their tags are equal, the pair is passed on. When they
differ, the head with the earlier tag is dropped and a status counter of the
group counts it. A tag (sym, sb) is earlier than (sym', sb') when
d = (sym' - sym) mod 14 lies in 1 to 6, or when d = 0 and sb < sb'. Where the
symbols are seven apart, polarization 1's head is dropped. The comparison works
across the subframe wrap, so after a reset that catches one polarization at
(13, 38) and the other at (0, 0), only the run (13, 38) is dropped.

Correlation. For each pair (z0, z1): a += ``|z0|^2``, c += ``|z1|^2``,
b += z0 conj(z1), exactly, in registers during a run. The SRAMs hold the
partial sums of each (bank, subband), bank = ``sym >= 7``, in block floating
point: one word {exp[3:0], c[29:0], a[29:0]} and one word {b.im[31:0],
b.re[31:0]}. At run start the partial sums are loaded as mantissa x 2^exp if
the subband already has a sum in this bank and slot, else as zero. At run end
exp is the least value from 0 to 15 for which a and c are below 2^30 and both
parts of b lie in [-2^31, 2^31) after floor division by 2^exp, and the
mantissas are stored (saturated where exp = 15 is not enough). A full-scale
slot of 672 pairs needs 41 bits, which exp = 11 covers, and a subband 60 dB
weaker keeps at least 21 significant bits. The valid bits of a bank clear at
each slot boundary. The stored mantissas, not the wider register values, seed
the next run of the same bank and subband, also when it follows at once.

Solve. A subband's sum for the slot is final at the end of its first run in
the slot's last symbol (6 or 13), and the solve is queued then. At a slot
boundary every subband of the finished slot that was not yet solved is queued
as well, in ascending order, an absent one too. An absent subband has zero
sums, and its result e0 is written without a solve. The result goes to the weight
SRAM's other bank, for use in the next slot. Every solve uses the rho taken at
the start of the slot that it solves. Solves never wait on the combiner. The
correlator holds the first pair of a slot until every solve of the slot before
the previous one has read its sums, since the new slot clears and reuses that
bank. A solve reads the stored sums when it runs, so a second run of a subband
within the slot's last symbol may or may not be included; normal traffic has
no such run. With a, c, b and exp as stored:

#. k = 1 if c > a, else 0.
#. If exp = 0 and a + c < 256, v = e_k (16384 on the diagonal, zero elsewhere).
#. t = floor(log2 max(a, c)). A', C' and both parts of B' are a, c and b
   scaled by 2^(13 - t) (floor division when 13 - t is negative), so that
   max(A', C') lies in [2^13, 2^14).
#. D = floor(rho_reg x floor((A' + C') / 2) / 2^15). D is at least 16.
#. F = max(A' C' - ``|B'|^2``, 0).
#. N = F + A' D for k = 0, F + C' D for k = 1.
#. Den = F + D (A' + C') + D^2. L = floor(log2 Den).
#. Dn, Nk and the off-diagonal numerator O are Den, N and D x conj(B')
   (k = 0) or D x B' (k = 1) scaled by 2^(15 - L), 2^(14 - L) and
   2^(14 - L), with floor division for negative exponents.
   R = recip(Dn).
#. The diagonal weight is floor(Nk x R / 2^15) + 0j, and the off-diagonal
   weight is floor(O x R / 2^15) for each part. For k = 0, v0 is the diagonal
   and v1 the off-diagonal weight; for k = 1 the other way round.

This is v = (R + d I)^-1 R e_k with d = rho (a + c) / 2, which tends to
selection of the stronger polarization as rho falls and to its maximum-ratio
combining as rho grows. Because the exponent scales numerator and denominator
alike, it does not enter the solve.

Combine. out = conj(v0) z0 + conj(v1) z1, exact, and the output is
sat16(floor((out + 2^13) / 2^14)) for each part. The weights are those of the
pair's bank (``sym >= 7``), read once at run start. If they are not yet
written, the combiner holds the pair until they are. Pairs are taken by the
correlator and the combiner in the same cycle, and the combiner waits with the
pair in its own register, so a waiting combiner never stops the run-end flush
that finishes the solve it waits for.

Weight banks. After ``rst_n`` the top writes v = e0 (16384, 0) into both banks
of each weight SRAM before ``bm_ready`` rises. The first pair after reset starts
a slot. At each slot start with bank p, the ready bits of bank 1 - p clear,
since the solves of the new slot will write it. The rho in use is taken from
the core's copy at each slot start.

Floorplan. The top is a strip about four times as long as it is tall. The
partitions sit in a row along the north edge, ``u_pol0`` at the west end,
with channels of at most 10 um that carry wires only. A band of 32.4 um below
them holds the top's logic and SRAMs, the SRAMs of group 0 under ``u_pol1``
and those of group 1 under ``u_pol2``. Placement is not fenced, and in the
routed layout the logic of group 0 fills the west half of the band, from under
``u_pol0`` to its SRAMs, and that of group 1 the east half, from its SRAMs to
under ``u_pol3``. A thin row region along the north edge holds the ``fe*``
port buffers. The beam buses and the ring run the band's length on M4 and M6,
since the partitions own M1 to M6 and M7 is vertical. The top routes M1 to M7,
and M7 straps over the whole strip join the partitions' M6 straps and form the
top's power pins.

Clocks
------

``clk`` enters at the centre of the south edge, and a trunk along the band
feeds each partition's ``clk`` pin and the top's own tree. The top's registers
that meet partition pins are balanced to the partitions' insertion delay as
their timing views give it. ``ring_clk`` has its own tree. Every crossing
between the clocks is a two-flop synchronizer (``ulc_sync``) or a held word
qualified by one, constrained by set_max_delay with the hold check removed.

Clock gates are ICG cells behind ``ulc_clkgate``, with the test enable on
``scan_en``. The tracker, the beam accumulator, the solvers and the SRAM
enables are gated when idle.

Test
----

Every flop but the synchronizers is a scan flop. The partition has four chains,
0 to 2 on ``clk`` and 3 on ``ring_clk``. The top has twenty scan ports: index
4p + c reaches chain c of ``u_polp``, 16 to 18 are the top's own ``clk`` chains
and 19 its ``ring_clk`` chain. Chains do not mix clocks, are about equal in
length within a clock, and are stitched by location after global placement.

Budgets
-------

=====================  ==========================================================
budget                 value
=====================  ==========================================================
snapshot interval      18 cycles per partition and per combined sample of a group
tracker loop           36 cycles (54 with ``N_CMUL`` = 2) from compute start to written state
cells                  25,000 per partition and 40,000 placed of the top's own, 140,000 in all (plan at freeze)
SLVT                   at most 32% of cells per level, rev A at most 28%
static IR drop         1.5% inside the partition and 1.5% in the top; 2.0 mW per 64x256 and 1.0 mW per 128x64 SRAM
port delays            front end 40% in, fronthaul 45% out, ring 5.0 ns, scan 40% in and 45% out of 10 ns
uncertainty            setup 30 ps, hold 8 ps, 5% OCV, SS 0.63 V 100 C, hold also at FF
=====================  ==========================================================

Planned size
------------

The first estimate was 25,000 cells per partition and 16,000 of the top's own,
116,000 in all. The partition came within it with two multipliers. The top's
own logic did not: its first synthesis gave 30,166 cells, most of them in the
solver with its reciprocal, the correlator, the shared complex multiplier, the
combiner and the aligner of each group (the run record "First synthesis and
the multiplier count"). The plan at freeze therefore takes the measured size
of each unit. No function was cut and nothing was padded.

The figures below are the cells of the routed rev A netlists. Only registers
keep their unit's name through synthesis, so every other cell is counted with
the unit whose registers it feeds, as the layout pictures assign them (the
Flow document, section "Layout pictures"). The clock and scan enable trees
serve every unit and are counted apart.

==========================================  ===========  ==============================================  ===========
partition unit                              cells        top unit                                        cells
==========================================  ===========  ==============================================  ===========
input buffer ``u_in``                       1,376        beam pipes ``u_bm_pipe0`` to ``u_bm_pipe3``     1,497
sequencer ``u_seq``                         372          aligners ``u_group*.u_align``                   2,598
state and SRAM ports ``u_state``            6,308        correlators ``u_group*.u_corr``                 8,857
multiplier pool, two ``ulc_cmul``           8,676        solvers ``u_group*.u_solve``                    9,911
reciprocal ``u_track.u_recip``              1,728        combiners ``u_group*.u_comb``                   4,487
rest of the tracker ``u_track``             4,221        shared multipliers and pair registers           9,902
beam ``u_beam``                             1,284        ring ``u_ring``, ``u_ring_ret``                 1,032
ring node ``u_ring``                        659          reset ``u_reset_sync``                          25
reset ``u_rst_sync``                        7            port buffers to the partitions                  505
clock and scan enable trees                 592          clock and scan enable trees                     1,018
total routed (synthesized)                  25,223       total routed (synthesized)                      39,832
                                            (21,854)                                                     (29,932)
==========================================  ===========  ==============================================  ===========

With four partitions the routed rev A design places 4 x 25,223 + 39,832 =
140,724 standard cells at all levels, 21% over the requirement of about
116,000 placed cells. At rev D and rev E, with the spare cells, it places
4 x 25,530 + 40,336 = 142,456, 23% over. Decap cells are not counted. The
synthesized netlists of all levels hold 117,318 logic cells at rev A, buffers
and ties aside (the sign-off ``levels`` figure), which is not a count of
placed cells.

RTL freeze
----------

The RTL of both levels is frozen at commit 1796646, the last change being the
reset mask of ``ulc_ring_ret`` that the four-state check asked for. A later RTL
change needs a reason from a report, a review or a failing test, and is listed
here with it. Rev B changes no RTL. Rev C changes it only through a patch
that make applies to a copy (section Rev C: SRAM clock gating).

Rev C: SRAM clock gating
------------------------

Rev C gates the clock of each SRAM macro with its chip enable, since the
SRAM's Liberty charges the same energy on each rising clock edge whatever
``ce_in`` is. The frozen RTL stays as it is, and make applies the patch
eco/revc_sram_clock_gate.patch to a copy in build/rtl_revc (``make
rtl-revc``). In each SRAM wrapper (``ulc_sram_64x256``, ``ulc_sram_128x64``)
the patch adds a clock gate ``u_clk_gate`` (``ulc_clkgate``) that takes the
wrapper's ``clk`` and ``ce`` and drives ``ram_clk``, the macro's new clock.
Nothing else changes. The latch of the kit's ICG cell is open while the clock
is low, so the macro receives only the rising edges at which ``ce`` is high.
An edge with ``ce_in`` low writes nothing and leaves ``rd_out`` as it is, in
the macro's simulation model and in its Liberty, so gating changes no
register, SRAM word or port. The gated SRAMs are ``u_state.u_work_ram`` and
``u_state.u_frozen_ram`` in each partition, and ``u_corr.u_ac_ram``,
``u_corr.u_b_ram`` and ``u_comb.u_weight_ram`` in each group of the top
(``u_group0``, ``u_group1``), 14 in all. The two correlation SRAMs of a group
share one chip enable (``ram_ce`` of ``ulc_corr``) and have a gate each.

Shift. The SRAMs are on no scan chain, and the test enable of their gates is
held low, unlike that of the other clock gates (section Clocks). During a
shift a macro takes an edge only where its latched ``ce`` is high, and ``ce``
follows the shifted flops. The SRAM contents after a shift are undefined, as
in rev A and rev B, where the macros were clocked in every cycle.

Power-up. The gate's latch is unknown at power-up. While ``rst_n`` is low
(at least 8 cycles, interface specification, section Resets), ``clk`` runs and
the reset holds the SRAM enables low, so each latch takes 0 in the first low
phase of the clock once its enable is low. The macro gets no edge until the
initialization after release, which writes all words of both partition SRAMs
and both banks of each weight SRAM at the top before any read (sections
Partition ``ulc_pol`` and Top ``ulc_top``). A correlation word is used only
after the current slot has stored it. The four-state check starts with the
latches unknown and covers this on the patched RTL and the routed netlists.

Revision. Rev C is rev B with this change, at rev B's period of 0.96969 ns,
made as a functional ECO on rev B's routed databases of the partition and the
top, while rev A and rev B stay as released. Each SRAM branch keeps to these
rules:

- The gate replaces the buffer that drives the macro's ``clk`` pin alone.
- The gate's enable comes from the output of the chip-enable logic, ahead of
  any hold cell in front of ``ce_in``.
- The macro's clock arrival stays within 5 ps of rev B's at SS and at FF.
  A larger shift moves a whole 256-bit or 64-bit bus at once.
- At most 1% of a level's standard cells are touched, under the same SLVT
  cap of 32%.

Everything outside the 14 SRAM branches stays as rev B has it. Each rev C
netlist is proved equivalent to the patched RTL, not to rev B's netlist.

In rev B each SRAM clock pin is driven by one buffer (BUFx12f_ASAP7_75t_L)
with that pin as its only sink, and the ECO stops if it finds otherwise. The
gate takes the buffer's place under the RTL's instance and net names (for
example ``u_state.u_work_ram.u_clk_gate.u_icg`` driving
``u_state.u_work_ram.ram_clk``). Its enable is found by walking back from
``ce_in`` through buffers and hold cells, and its test enable goes to a new
tie-low cell. The cell is the kit's ICG cell of at least four times drive
whose SRAM clock arrival comes nearest to the buffer's at both corners,
ICGx8DC_ASAP7_75t_SL on every branch. Its clock pin (5.9 fF against the
buffer's 2.3 fF) loads the feed net slightly more. The feed net keeps its
wires and is only extended to the gate, since a feed net routed anew came out
12% longer and moved its SRAM's clock by 3 ps more. Per SRAM one buffer is
removed and a gate and a tie cell are added, and no cell is resized or moved.
An enable whose gates see more than 160 ps of slew on the placement's
estimate gets a buffer beside its driver for the gates' pins, which the two
enables of group 1 at the top take, since their logic lies up to 140 um from
the gates.

Thirteen SRAM clocks arrive within 4.0 ps of rev B's, late and early at SS
and FF. The late clock of ``u_group0.u_comb.u_weight_ram`` moves 5.7 ps at SS
and 6.7 ps at FF, over the 5 ps, and its early clock 0.8 and 3.0 ps. Its gate and that of ``u_group0.u_corr.u_ac_ram`` hang on one
feed net driven by a ``BUFx4f_ASAP7_75t_L``, which their larger clock pins slow
by 9.8 ps, and no faster gate exists. No path into or out of that SRAM loses
more than 6 ps of slack against rev B.

Power
~~~~~

The figures are from the sign-off power report at TT on the workload at
1,031.25 MHz, and are estimates from the typical-only SRAM views. A gated SRAM
draws its internal power of 2.774 mW only in the cycles with ``ce`` high
(0.4% for the working state, 0.3% for the frozen weights, 0.44% for the
correlations and 1.1% for the combiner weights) and keeps its leakage of
0.129 mW. The partition then saves 2.774 x (0.996 + 0.997) = 5.53 mW, and the
top's six SRAMs save 2.774 x (4 x 0.9956 + 2 x 0.989) = 16.53 mW. This leaves
16.05 - 5.53 = 10.5 mW for the partition and 94.76 - 4 x 5.53 - 16.53 =
56.1 mW for the top with its partitions, against goals of 11.0 mW and
60.0 mW. The figures leave out the little clock power that the gates add, and
include the 2.0 mW and 1.0 mW configured for each 64x256 and 128x64 SRAM
(integration notes, section IR drop), which gating does not change.

====================================  ==============  ==============  ==============
figure (mW)                           rev B           rev C expected  rev C measured
====================================  ==============  ==============  ==============
partition power                       16.05           10.52           10.49
partition internal                    9.27            3.74            3.73
partition switching                   2.48            2.48            2.46
partition leakage                     0.29            0.29            0.29
partition clock                       1.18            1.18            1.15
partition macro                       9.81            4.28            4.28
top power, partitions included        94.76           56.11           55.91
top internal, partitions excluded     21.24           4.71            4.69
top switching, partitions excluded    2.50            2.50            2.43
top leakage, partitions excluded      0.83            0.83            0.83
top clock, partitions excluded        1.99            1.99            1.91
top macro, partitions included        87.61           48.96           48.85
SRAM, partition working state         2.903           0.140           0.140
SRAM, partition frozen weights        2.903           0.137           0.138
SRAM, top correlation                 2.903 to 2.905  0.141           0.141 to 0.142
SRAM, top combiner weights            2.903 to 2.905  0.160           0.162
====================================  ==============  ==============  ==============

The measured figures come from the ``make signoff`` run of release 1.1. Both
levels meet their goals. The power report found activity on every pin, the
gated clock nets included, and each gate draws 1.6 to 2.6 uW.

Rev D: spare cells and decap fill
---------------------------------

Rev D prepares rev C for tapeout. It adds clusters of spare cells, so that a
logic fix after the base layers are released needs new metal masks only, and
fills the gaps of the rows with decap cells in place of plain fillers. The RTL
is rev C's patched copy and the period rev B's 0.96969 ns. The change is an ECO
stage on a copy of rev C's routed database of each level, the partition first
and then the top, timed with the rev D partition's views. No rev C cell is
added to, removed, resized or moved, and no timing repair is made. Rev A, rev B
and rev C stay as released.

Cluster. The cells that a fix of control logic needs are taken from the gate
kinds of rev C's netlists:

==========================  ==============  =============  =====================  =====
kind                        rev C ulc_pol   rev C ulc_top  spare cell             count
==========================  ==============  =============  =====================  =====
inverter                    4,396           5,253          INVx2_ASAP7_75t_L      2
two-input NAND              336             499            NAND2x2_ASAP7_75t_L    2
two-input NOR               523             465            NOR2x2_ASAP7_75t_L     2
AND-OR-invert (AOI21, 22)   224             192            AOI22x1_ASAP7_75t_L    1
OR-AND-invert (OAI21, 22)   939             420            OAI22x1_ASAP7_75t_L    1
XOR and XNOR                928             710            XOR2x2_ASAP7_75t_L     1
buffer                      2,406           9,868          BUFx2_ASAP7_75t_L      1
scan flip-flop (SDFH)       4,080           5,448          SDFHx2_ASAP7_75t_L     2
tie-low                     5               11             TIELOx1_ASAP7_75t_L    1
==========================  ==============  =============  =====================  =====

The AND, OR and AO cells that synthesis also uses are built from a NAND or NOR
and an inverter, and an AOI22 or OAI22 with one input tied serves for the
three-input forms. The spares are LVT at the x2 drive where the kit has one
(the AOI22 and OAI22 go to x1), so the SLVT share does not move and a spare can
drive a repair wire. One tie-low cell per cluster takes every spare input,
the flops' ``CLK``, ``D``, ``SE`` and ``SI`` among them, so no spare flop is a
clock-tree sink that toggles. Spare outputs stay open. A cluster has 12 spares
and a tie cell, 13 cells. Each instance is named ``spare_<cluster>_<kind>_<n>``
(``spare_x2y3_nand2_1``), the tie ``spare_<cluster>_tie`` and its net
``spare_<cluster>_tie_low``, where the cluster ``x<column>y<row>`` is its
lattice point.

Lattice. The clusters stand on a square lattice of 25 um pitch, centred on the
region, so that no site lies more than half a pitch from the outer lines and
no point of the region more than 25 um (Manhattan) from a lattice point. The
region is the partition's core and the top's band below the partitions. The
channels and the top's port-buffer rows take none. A point that falls in an
SRAM's keep-out (the macro grown by its 1.08 um halo) moves to that SRAM's
nearer end, north or south, 1.0 um outside the keep-out, and is dropped if it
then lies within half a pitch of another point, since it adds no cover there.

=============================  =====================  =========================
figure                         ``ulc_pol``            ``ulc_top`` band
=============================  =====================  =========================
region (um)                    121.716 x 104.76       521.424 x 31.32
lattice                        5 x 5, from            21 x 2, from
                               (11.938, 3.460)        (11.792, 4.240)
points in an SRAM keep-out     2 (x0y2, x4y2)         4 (x7y0, x9y0, x11y0, x13y0)
moved and dropped              2, 0.7 um from the     4, 4.4 um from the point
                               point above            above
clusters                       23                     38
spare and tie cells            299                    494
share of rev C's cells         1.2% of 25,231         1.2% of 39,842
=============================  =====================  =========================

The plan expected 41 clusters in the band. The band is only 31.3 um tall, so
its two rows of points lie 25 um apart, and each lower point that an SRAM
takes moves to within 4.4 um of the point above it. The partition's clusters
are in each of the four instances, 92 in all, and 1,690 spare and tie cells
in the whole block.

Repair wire. The final extraction gives 30.9 pF over 181,876 um of signal wire
in the partition, 0.17 fF per um, so 25 um of wire is about 4.3 fF. At SS the
kit's INVx2 (LVT) adds 2.55 ps per fF and its INVx1 5.08 ps per fF, about
11 ps and 22 ps for 25 um. A fix that runs from a path out to a cluster at
the lattice's worst distance and back drives about 8.5 fF more, about 22 ps on
an x2 driver, and with the spare's own delay needs about 40 ps of setup slack,
about rev C's worst slack (+42.9 ps in the partition). A fix on a path nearer
critical takes a nearer cluster or a stronger driver.

Decap. The kit's decap cells (DECAPx1, x2, x4, x6 and x10 of the L, R and SL
thresholds) are placed in every gap of the rows that one fits, by the same
placement as the fillers, which takes the threshold of the neighbouring cells,
and the fillers fill what is left. The kit's Liberty has no decap model and no
dynamic drop analysis is made, so neither the benefit nor the leakage of the
decaps is measured. Decaps are physical cells like fillers and taps: no
netlist that the flow writes holds them, and every own count leaves out each
master without a signal pin.

Timing. The stage makes no repair. Each SRAM's and each port register's clock
arrival stays within 1 ps of rev C's at SS and FF, and every clock net keeps
rev C's wires. Nets within 60 ps of the setup limit or 25 ps of the hold limit
at a load, the worse of SS and FF, keep rev C's wires too. A net that the tie
route moves and that then lies within those margins, having lost more than
0.5 ps, gets rev C's wire back.

Rev E: metal revision register
------------------------------

Rev E adds the read-only register ``REV`` at address 0x03 of every ring node,
the partition's and the top's (interface document, section Control ring). Its
bits 3:0 read the level's metal revision, 1 at rev E, and bits 15:4 read zero.
Rev A to rev D hold no register there and read zero, which stands for
revision 0, so they stay as released. The change is made with metal and via
shapes alone on rev D's routed databases, from rev D's spare cells, and sets
the method of later metal fixes: each later revision rewires every bit of
``REV`` whose value changes, so revision 2 moves bit 0's term to bit 1.

RTL. The patch of rev E applies to a copy of rev C's patched RTL. The ring
node takes the revision as a parameter, ``REV``, and each level passes its own
``METAL_REV`` (1) to it. A write to 0x03 matches no setting and is ignored, as
at any read-only address.

Insertion point. Synthesis keeps registers, not combinational nets, so rev
D's netlists hold no ``read_word`` net. The term enters at the D side of
``u_ring.ring_out[0]``, the register that sends bit 0 of byte 2 of a read
frame. ``address`` holds between frames, so the term carries every condition
of the RTL's byte-2 read arm and of the register's clear: the node selected,
byte 2 of a read frame with no ``ring_in_sof``, no byte-1 acknowledge, no ring
reset and no dropped frame. Without them a frame to another hop right after a
read of 0x03 would leave with bit 0 of its hop count forced to 1, and a read as
the ring reset acts would send 1 where the interface requires 0. Each level
taps rev D nets that already hold these conditions:

==========================  ======================================  ======================================
condition                   ``ulc_pol``                             ``ulc_top``
==========================  ======================================  ======================================
read select of byte 2       ``_23323_`` (low), no clear             ``_17692_`` (low), with the clear and
                                                                    byte 1
no sof, no byte-1 select    ``_23327_``                             in ``_17692_``
address bits 1:0 both 1     ``_03965_``, ``_03964_`` (flops' QN)    ``_17496_``, ``_17632_``
address bits 5:2 all 0      ``_22103_``                             ``_04854_`` to ``_04857_`` (QN)
outgoing bit 0              ``_23339_``, low active, into           ``_17705_``, low active, with the
                            ``_41024_`` (NOR2), which clears it     clear, inverted by ``_43229_`` onto D
pin that moves              ``_41024_`` input B                     ``u_ring.ring_out[0]`` input D
==========================  ======================================  ======================================

In the partition the term enters ahead of the NOR2 that applies the clear, so
it needs no clear of its own. At the top the flop's D pin moves to the new
gate, and ``_43229_`` is left without a load. Each level's gates, from the
nearest cluster that holds the kind (the partition's ring node lies beside
cluster x3y1, the top's beside x11y1):

==================  =====  =======================  ==========================================
level, gate         kind   spare                    function
==================  =====  =======================  ==========================================
pol address_low     NOR2   ``spare_x3y1_nor2_1``    address bits 1:0 both 1
pol address_n       NAND2  ``spare_x3y1_nand2_1``   not address 0x03
pol read_rev        NOR2   ``spare_x3y1_nor2_0``    read of byte 2 at 0x03
pol byte_high       INV    ``spare_x3y1_inv_1``     outgoing bit 0
pol byte_rev_n      AOI22  ``spare_x3y1_aoi22_0``   outgoing bit 0 or the term, low active
top address_low_n   NAND2  ``spare_x11y1_nand2_0``  not address bits 1:0 both 1
top address_middle  NAND2  ``spare_x11y1_nand2_1``  address bit 2 or 3
top address_top     NAND2  ``spare_x10y1_nand2_0``  address bit 4 or 5
top read_low        NOR2   ``spare_x11y1_nor2_0``   qualified read of byte 2, bits 1:0 both 1
top address_zero    NOR2   ``spare_x11y1_nor2_1``   address bits 5:2 all 0
top read_rev_n      AOI22  ``spare_x11y1_aoi22_0``  not the term (inputs paired, a NAND2)
top byte_rev        OAI22  ``spare_x11y1_oai22_0``  outgoing bit 0 or the term (inputs paired)
==================  =====  =======================  ==========================================

The AOI22 and OAI22 serve as NAND2s with their inputs paired, so a cluster
keeps some of its NAND2s. Any spare may be used. The stage takes the nearest
free spare of each kind to the changed pin, and between two at the same
distance one whose cluster keeps another of its kind. A spare counts as used
when its output net has a load, never by name, and keeps its ``spare_`` name,
since a new name would count as a cell removed and another added.

Layout. No cell is added, removed, resized or moved, fillers, decaps and taps
included. The metal and via layers on which any shape changed are the masks of
the metal revision, and the change keeps to M1 to M3 and V1 to V2, five
masks. Every net that the change touches keeps each rev D wire that still
serves it. A tapped net, which gains a load, gets only a new branch from the
spare's input to its nearest M2 or M3 segment. A spare's tie net, and the net
that loses the moved pin, lose only the branch that led to the pin given up,
up to where it joins the rest of the net; where that branch climbs to V3 or
above, it is cut below and the rest stays as a stub, so no higher layer
changes. The gates' own nets are new. Every other net keeps rev D's wire, held
as special wiring during the route, whose top layer is M3, and no new wire
runs on the track beside a clock wire. A branch or trim that needs a layer
above M3 stops the stage. The sign-off configurations freeze V3, M4 and every
layer above.

Lattice after the change. Every site stays within 25 um of a cluster, as at
rev D, and within 50 um (two pitches) of a free spare of each kind. The check
gives each kind's figure against rev D's, so a later revision sees what is
left.

Timing. The read path is in ``ring_clk`` at 10 ns. The held wiring keeps every
``clk`` net as rev D has it, so each SRAM's and port register's clock arrival
stays within 1 ps of rev D's at SS and FF. ``ring_out`` comes from a port
register, so no Liberty arc passes the new gates. The partition's views are
still written again from the rev E database, since the top is timed with views
of the database that it is delivered with, and compared with rev D's.
