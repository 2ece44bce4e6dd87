Ring crossings and settings at other clock ratios
=================================================

The interface specification gave the age of a status read only as "a few
microseconds", and its cycle counts after a reset and before a slot boundary
in ``clk`` cycles alone, while its text said that both handshakes hold at any
ratio of ``ring_clk`` to ``clk``. It also left open what a write after a ring
reset hands the core, and how the clamps of ``KEXP`` and ``RHO`` compare a
word. The RTL was not changed, so this record holds the reading of
``ulc_ring_node`` and the simulations that checked it.

Reading of the handshakes. A level that changes at a clock edge is seen by the
other side at its third edge: two synchronizer flops, then the register that
acts on it. The first flop may resolve late, so four cycles of the receiving
clock are allowed for each crossing. The status loop samples the core's status
on ``clk``, writes it in the ring domain, and crosses twice more before the
next sample, which is written after a fifth crossing. A read therefore returns
a value at most 12 ``ring_clk`` plus 8 ``clk`` cycles old, or 9 and 6 where
every first flop resolves at once. After ``rst_n`` the longest fetch follows a
transfer that the ring started before it saw the core's reset. That transfer
must end its four-phase loop before a new one starts, so ready rises at most 8
``ring_clk`` plus 75 ``clk`` cycles after the later release at the partition
(66 of them for the initialization) and 8 plus 139 at the top (128 SRAM
writes). A write that finds a transfer in flight also waits for its loop and
reaches the core at most 8 ``ring_clk`` plus 12 ``clk`` cycles after its
fourth byte. With ``ring_clk`` at 10 ns these are 154, 218 and 91 ``clk``
cycles at 983.04 MHz (158, 222 and 95 at 1,031.25 MHz), within the 200, 300
and 200 of the interface, and at any other ratio they lie within those figures
plus 8 ``ring_clk`` cycles.

A settings transfer loads every setting of a node into the held copy
(``held <= setting`` for each ``i`` on one start), so the first write after a
ring reset hands the core the reset values of the settings that were not
written. Each clamp compares the whole 16-bit ``write_word`` without sign.

Runs. Both benches ran in the simulator from a copy of tb/ that was not kept,
in which the ready bound and the 3 us status poll were relaxed and the time
from each status sample to the ring write of the next was logged. The watchdog
and the time limit were raised by their plusargs. The partition
ran muted_column, muted_column_shift, reset_mid, reset_sweep and ring_sweep, the
top reset, reset_sweep, ring_mid and reset_random with ``+settings_first``, and
the status age was taken in the partition's ring_mid, ring_writes,
muted_column and reset_mid. Every run ended in ``BENCH PASS``. Ready is counted
from the later release of the two resets.

====================  ==========================  ==========================  ============  ======================
``ring_clk`` period   ``fe_ready``, most ``clk``  top's own initialization,   status age,   bound, 12 ``ring_clk``
                      cycles (bound)              most ``clk`` cycles         most          plus 8 ``clk``
                                                  (bound)
====================  ==========================  ==========================  ============  ======================
0.1 ns                73 (201)                    not run                     not run       9.3 ns
0.43 ns               74 (203)                    137 (303)                   9.4 ns        13.3 ns
3 ns                  82 (224)                    not run                     27.3 ns       44.1 ns
10 ns                 122 (200)                   164 (300)                   88.0 ns       128.1 ns
30 ns                 241 (436)                   not run                     268.0 ns      368.1 ns
100 ns                366 (986)                   429 (1,086)                 898.0 ns      1,208.1 ns
1,000 ns              2,527 (8,064)               2,590 (8,164)               8,998.0 ns    12,008.1 ns
====================  ==========================  ==========================  ============  ======================

``clk`` was at 1.01725 ns. At 0.96969 ns with ``ring_clk`` at 10 ns the largest
figures were 126 and 164 cycles and 88.1 ns. The time from a write to the
core's take was not measured, so the write that finds a transfer in flight
rests on the reading. A harness of two ``ulc_ring_node`` copies with the
partition's and the top's parameters, also not kept, wrote ``KEXP`` 0x0010 and
0x8003 (both stored 10) and 0 (stored 1), and ``RHO`` 0xFFFF and 0x8000 (both
stored 32767) and 5 (stored 128). After a ring
reset it showed ``KEXP`` reading 5 while the core kept 10, and after a write of
``P0`` alone the core's ``KEXP`` became 5.

Not checked: a first synchronizer flop that resolves late cannot be simulated,
so the fourth cycle of each crossing rests on the reading. No layout, bench or
RTL changed, and the benches of CI do not run at a ``ring_clk`` slower than
10 ns.
