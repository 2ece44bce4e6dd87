Gate simulation from a random start
===================================

Sign-off's gate simulation of the partition (run 05) failed four runs on the
synthesized netlist from its first random start, all at the first beam of a
subband in slot 1::

  BENCH FAIL group 0 output 500 of segment 1 (expected record 501): expected sym 7 sb 4 data 1764f811, got sym 7 sb 4 data 1621f500

Tracing the tracker's state writes in a passing and a failing start showed the
first update after reset already wrong, with k = 10 in place of 5 and a wrong
starting P. The tracker itself was sound: the core's copy of the settings was
not. At power-up the ring node started a settings transfer on the output of
its ring reset synchronizer, which is undefined for the first two ``ring_clk``
edges, and so copied a ``KEXP`` and ``P0`` that were never reset. The core,
already out of its shorter reset, took that word and raised ``cfg_valid``. The
ring's reset then cleared its own registers but, as the specification
requires, not the core's copy, and no new transfer followed. Slot 0 uses the
fixed initial weights, so the first output to show it is the first freeze of
tracked weights. About 5 to 7% of random starts hit it at the partition and
more at the top, which has five nodes. The RTL benches and the final netlist
passed only by chance of their starts.

Fix: each ring node samples ``ring_rst_n`` on ``clk`` through its own
synchronizer, and the core takes no settings while the pin is low.

=====================================================  ========  =========
run                                                    before    after
=====================================================  ========  =========
gatesim, synthesized and final netlists, 4 starts      4 fail    96 pass
gate-level bench, starts 1 to 100, 6 cases             7 fail    600 pass
RTL in Verilator, partition, 6 cases x 100 starts      24 fail   600 pass
RTL in the simulator, partition, 6 cases x 100 starts  20 fail   600 pass
RTL in Verilator, top, 7 cases x 100 starts            81 fail   700 pass
RTL in the simulator, top, 7 cases x 50 starts         21 fail   350 pass
=====================================================  ========  =========

The sweeps were run once by hand and are not part of CI; sign-off's gate
simulation and the benches' random-start runs cover the fault from now on.
