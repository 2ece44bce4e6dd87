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

After the second round six partition survivors remained. Five change no
output: an OR input of ``ulc_pol_track.sv:547`` that is non-zero only in the
cycle before its output is used, a compare bit at ``:532`` that cannot change
``rounded < -2^14``, a buffer quarter written early at ``ulc_pol_in.sv:76`` and
always overwritten before use, the enable of the ``s_v`` clock gate (final
from cycle 16, first read at 30), and the conjugate select of multiplier slot
1 (``ulc_cmul.sv:35``), whose non-conjugate operations all have a real second
operand. The sixth turned the settings request into a pulse
(``ulc_ring_node.sv:246``). With ``ring_clk`` at 10 ns such a request lasts
10 ns and the core always sees it, so the third round added the run
``ring_fast``: ``ring_clk`` at 0.43 ns, 2.4 times as fast as ``clk``, with k
written in eight slots (case ``pol_ring_writes``). A request that falls before
the acknowledge is then missed by the core in some writes, and the run fails
on the first beam that used the old k. It took the place of the first
``ring_mid`` run, whose stimulus it repeats, because a configuration holds at
most 12 runs. The partition stands at 25 of 30 and stays listed as pending
with the five survivors above.

Coverage over all runs: partition lines 99.6% and branches 99.1%, top 100%
and 99.8%, with no exclusion. The two partition gaps are the saturation of
``TAGERR`` (65,535 bad tags, about 1.2 M cycles) and the underflow clamp of P,
which no case reaches.
