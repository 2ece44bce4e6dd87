Rev A's routed layouts at the rev B clock
=========================================

Rev B's ECO starts from rev A's routed databases, so their setup margin at
0.96969 ns was measured before any ECO. The sign-off command has no rev B
configuration yet, so its slack check ran on scratch copies of the two
configurations under ``build/``, with the functional clock's ``period_ns``
changed to 0.96969 in a copy of each limits file and ``ULC_CLK_PERIOD=969.69``
set for the constraints. These runs are estimates of rev B's timing, not a
sign-off: the lock is not compared and only ``slack`` ran.

::

    sed 's/period_ns = 1.01725/period_ns = 0.96969/' signoff/LEVEL.limits.toml > build/revb_probe/LEVEL.limits.toml
    sed 's#signoff/LEVEL.limits.toml#build/revb_probe/LEVEL.limits.toml#' signoff/LEVEL.toml > build/revb_probe/LEVEL.toml
    ULC_CLK_PERIOD=969.69 signoff run build/revb_probe/LEVEL.toml --only slack --out build/signoff/revb_LEVEL

The layouts are those of the ``make signoff`` run of commit c656223.

================================  ===========  ===========
figure at 0.96969 ns              ``ulc_pol``  ``ulc_top``
================================  ===========  ===========
setup, sign-off slack check       +25.8 ps     +26.2 ps
hold, sign-off slack check        +9.5 ps      +9.5 ps
setup, flow report at 6_final     +20.0 ps     +18.6 ps
setup, flat timing                             +18.6 ps
================================  ===========  ===========

Both levels already meet the rev B clock in every item of the slack check,
because the flow repairs setup against 0.96969 ns while rev A is signed off at
1.01725 ns. Flat timing, with the flow's own extraction, leaves the least
margin: +18.6 ps on a path inside a partition. Rev B's ECO rounds therefore
start with positive slack, and their work is what sign-off at the raised clock
finds beyond the slack check (port budgets, slew and the other timing items).
