Constraints
===========

Each level has one constraint file, ``flow/sdc/ulc_pol.sdc`` for the partition
and ``flow/sdc/ulc_top.sdc`` for the top, arranged by clock and by interface.
Synthesis, every layout stage, the partition's timing views and sign-off read
the same file. Times are in ps and loads in fF, as in the ASAP7 libraries.

Modes and settings
------------------

The mode is taken from the Tcl variable ``ulc_mode``, else from the environment
variable ``SIGNOFF_MODE``, else it is ``func``.

=======  ===========  ============  ==============================================
mode     ``clk``      ``ring_clk``  ``scan_en``
=======  ===========  ============  ==============================================
func     1017.25 ps   10000 ps      held at 0 by case analysis
shift    10000 ps     10000 ps      held at 1 by case analysis, so shift paths are timed
=======  ===========  ============  ==============================================

Three environment variables change the file for the flow's own use:

=====================  ===========================================================
variable               effect
=====================  ===========================================================
``ULC_CLK_PERIOD``     ``clk`` period in ``func``; placement repairs against 969.69 ps
``ULC_SCAN_EN_FREE``   leaves ``scan_en`` free in both modes, for the flow's repair
``ULC_NO_DRIVERS``     leaves out ``set_driving_cell``, for the partition's timing views
=====================  ===========================================================

Rev A is signed off at 1017.25 ps, but the partition flow repairs setup against
rev B's 969.69 ps, because the timing ECO that reaches rev B may touch only 4% of
the cells. The port budgets that are shares of the period follow the period
that is set. The flow leaves ``scan_en`` free so that the enable gets a buffer
tree and the shift paths are repaired at the functional period.

Clocks
------

``clk`` and ``ring_clk`` are created on their ports. Both get a setup
uncertainty of 30 ps and a hold uncertainty of 8 ps. On-chip variation is a
timing derate of 0.95 early and 1.05 late on cell and net delays. The SRAM
Liberty views (``fakeram7_64x256``, ``fakeram7_128x64``) are typical only, so
their cells get 0.90 and 1.10.

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 3 fF.

Port budgets of the top
-----------------------

Port delays are written through the sign-off helper ``at_mean_arrival``, so that
they count from the mean clock arrival at the registers once the tree is built.
Every ``-min`` delay is 0.

==========================================  ========  =====================  ========================
ports                                       clock     input ``-max``         output ``-max``
==========================================  ========  =====================  ========================
``fe0_*`` to ``fe3_*`` (north)              clk       40% (407 ps)           ``fe*_ready`` 45% (458 ps)
``fh0_*``, ``fh1_*`` (south)                clk       ``fh*_ready`` 40%      45% (458 ps)
``ring_in*``, ``ring_out*`` (east)          ring_clk  5000 ps                5000 ps
``scan_in``, ``scan_out`` 4p+3 and 19       ring_clk  40% (4000 ps)          45% (4500 ps)
other ``scan_in``, ``scan_out``             clk       40%                    45%
``scan_en``                                 clk       40%
``rst_n``, ``ring_rst_n``                   own       0, see exceptions
==========================================  ========  =====================  ========================

Port budgets of the partition
-----------------------------

A partition port sees the top's port budget plus the top's own share of the
path. The ``fe_*`` pins lie straight under the top's ``fe*`` ports, so the
top adds its port buffer in the north edge rows and about 10 um of wire, taken
as 25 ps. The scan, scan enable and reset ports enter at the top's east edge and
run along the band for up to the strip's length of about 550 um, which buffered
wire covers in about 250 ps at the slow corner. The ``bm_*`` outputs and the
``bm_ready`` input run between a partition register and a register of the
top's beam pipe in the band just below, so the period is split evenly between
the two levels. The ring hops from one partition's ``ring_out`` register to
the next one's ``ring_in`` register across one channel, and the 10 ns of
``ring_clk`` are split evenly the same way. These allowances are estimates
until flat timing of the routed levels confirms them.

===============================  ===============================  ==============  ==============
ports                            partition budget                 at 1017.25 ps   at 969.69 ps
===============================  ===============================  ==============  ==============
``fe_*`` inputs                  40% of the period + 25 ps        432 ps          413 ps
``fe_ready``                     45% of the period + 25 ps        483 ps          461 ps
``bm_*`` outputs                 50% of the period                509 ps          485 ps
``bm_ready``                     50% of the period                509 ps          485 ps
``ring_in*``, ``ring_out*``      5000 ps                          5000 ps         5000 ps
``scan_in``, ``scan_en`` (clk)   40% of the period + 250 ps       657 ps          638 ps
``scan_out`` (clk)               45% of the period + 250 ps       708 ps          686 ps
``scan_in[3]``, ``scan_out[3]``  40% and 45% of 10 ns + 250 ps    4250, 4750 ps   4250, 4750 ps
===============================  ===============================  ==============  ==============

Chain 3 of the partition is on ``ring_clk``, chains 0 to 2 on ``clk``. The
scan outputs are timed in ``func`` too, so each chain ends at the flop nearest
its ``scan_out`` pin.

Exceptions
----------

Every exception has a comment right above it in the file. There is no false
path that removes a setup check and no clock group.

==================================================  ================================================================
exception                                           reason
==================================================  ================================================================
``set_case_analysis 0`` on ``scan_en`` in ``func``  the functional mode holds the scan enable low
``set_max_delay 1000`` clk to ring_clk and back     bounds the two-flop synchronizers and the held words that they
                                                    qualify, so a word settles before its qualifier arrives
``set_false_path -hold`` between the two clocks     the clocks are asynchronous, so a hold check has no meaning
``set_max_delay 1000`` from ``rst_n``               asynchronous input into the first stage of a reset
                                                    synchronizer: one endpoint in the partition, five at the top
                                                    (its own and each partition's ``rst_n`` pin)
``set_max_delay 1000`` from ``ring_rst_n``          asynchronous input into the first stages of the ring's reset
                                                    and release synchronizers: two endpoints in the partition,
                                                    seven at the top (three of its own and each partition's pin)
``set_false_path -hold`` from both resets           an asynchronous input has no hold relation to a clock
==================================================  ================================================================

Each ``set_max_delay`` has ``-ignore_clock_latency``, and its bound of 1.0 ns
is the specification's limit. A ``set_max_delay`` from a port counts the port's
input delay, so the two reset ports carry an input delay of 0 on their own
clock. The bound covers every path from them, and they are not held to a port
budget.

Checks in the flow
------------------

Each layout stage reads the constraints and stops if a query in them finds
nothing. After placement the flow stops if ``check_setup -verbose`` reports
anything, such as an unconstrained endpoint or an input without a delay. Each
of these stops was seen once on a constraint file edited for the purpose: a
``set_false_path`` on a port that does not exist, and a file without the
``fe_ready`` output delay.
