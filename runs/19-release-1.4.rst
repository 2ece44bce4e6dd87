Release 1.4
===========

Release 1.4 is commit eb3ad78. It sets ``patience = 4`` in the five partition
configurations, for the mutant proofs of a 25,000-cell partition. The value
comes from the proof logs in run record "Mutants". Nothing else changed: the
RTL, benches, constraints, layouts, limits and the draw's seed are those of
release 1.3.

``make signoff NUM_THREADS=8`` ran on a clean checkout of eb3ad78 in 157
minutes. It rebuilt the five revisions of both levels and ran the sign-off
command whole with ``--record`` on all ten configurations. It also ran every
own check and built the five hand-off packages. 73 steps passed and 11 are
open:

- the ten verdicts, all SIGNOFF OPEN. The partitions are open on the mutant
  row alone. The tops are open on ``levels`` alone, which follows the
  partition.
- ``revc-arrivals-top``: 5.7 ps against 5 ps, listed as before.

Every figure that ``--record`` wrote equals release 1.3's, and
``runs/signoff.csv`` is unchanged. The command's proof command lines in
``build/signoff/ulc_pol/mutants/proofs`` of this run still carry
``--cpu=20`` (53 proofs) and ``--cpu=12`` (15 RAM-pin proofs), as at no
patience. So the setting did not reach the proofs in a whole run either.

No level is SIGNOFF PASS, so no row left ``signoff/pending``. The five
partition rows were rewritten to start with "tool:". After the release run,
their text was corrected: the first wording said that three survivors were
decided, and the second RAM-pin models of 13 and 23 were then found
undecided after 1,800 s.

CI (``.ci/run`` with an empty HOME) on a clean checkout of eb3ad78 passed 32
steps in 17 minutes, while the release run ran beside it. Its partition step
with the mutant draw took 178 s.
