weisshorn-ulc interface
=======================

This is what is seen at the ports and registers of ``ulc_pol`` and ``ulc_top``.
It is complete enough to verify from. Arithmetic and schedules are in the
specification (doc/spec.rst).

Handshakes
----------

Every stream port is valid/ready. A transfer happens at a rising ``clk`` edge
at which valid and ready are both high. A source holds valid and its data
stable until the transfer. Every ready and valid output comes from a register
and depends on no input in the same cycle. A ready is high only when the logic
behind it is out of reset and initialized.

Partition ``ulc_pol``
---------------------

=================  ====  =====  ===============================================
port               dir   edge   function
=================  ====  =====  ===============================================
``fe_data[63:0]``  in    north  two column samples a beat
``fe_valid``       in    north  beat valid
``fe_ready``       out   north  beat accepted
``fe_first``       in    north  beat 0 of a snapshot
``fe_sb[5:0]``     in    north  subband, 0 to 38
``fe_sym[3:0]``    in    north  symbol in the subframe, 0 to 13
``bm_data[31:0]``  out   south  beam, {imag, real}
``bm_valid``       out   south  beam valid
``bm_ready``       in    south  beam accepted
``bm_sb[5:0]``     out   south  subband of the beam
``bm_sym[3:0]``    out   south  symbol of the beam
``clk``            in    south  core clock
``rst_n``          in    south  core reset, active low
``ring_clk``       in    south  ring clock
``ring_rst_n``     in    south  ring reset, active low
``scan_en``        in    south  scan shift enable
``scan_in[3:0]``   in    south  scan chain inputs
``scan_out[3:0]``  out   south  scan chain outputs
``ring_in[7:0]``   in    east   ring byte in
``ring_in_sof``    in    east   first byte of a ring frame
``ring_out[7:0]``  out   west   ring byte out
``ring_out_sof``   out   west   first byte of a ring frame
=================  ====  =====  ===============================================

The parameter ``N_CMUL`` (2 to 4, default 2) is the only parameter, and the top
instantiates the partition without overriding it.

Input. A snapshot is four beats. Beat n carries column 2n in
``fe_data[31:0]`` and column 2n + 1 in ``fe_data[63:32]``, each with the real
part in the low 16 bits. ``fe_first`` is high on beat 0, and the tags are taken
from beat 0 only. A beat with ``fe_first`` high always starts a new snapshot and
discards a snapshot that was not complete. A beat with ``fe_first`` low while no
snapshot is being assembled is discarded. A complete snapshot with
``fe_sb`` > 38 or ``fe_sym`` > 13 is discarded and counted in ``TAGERR``
before any other rule sees it. The
input accepts at most one snapshot per 18-cycle frame on average and holds two.

After ``rst_n`` the partition drops complete snapshots until the first one whose
(``fe_sb``, ``fe_sym``) differs from that of the first snapshot received.
Dropped snapshots give no beam.

Output. Each processed snapshot gives one beam on ``bm_*``, in input order,
with the snapshot's tags. The output has a skid buffer, so ``bm_ready`` may fall
at any time without loss. While the output is full, frames stay empty and
``fe_ready`` falls once both snapshot buffers are full.

Top ``ulc_top``
---------------

=====================  ====  =====  ===========================================
port                   dir   edge   function
=====================  ====  =====  ===========================================
``feN_data[63:0]``     in    north  as ``fe_data`` of ``u_polN``, N = 0 to 3
``feN_valid``          in    north  as ``fe_valid``
``feN_ready``          out   north  as ``fe_ready``
``feN_first``          in    north  as ``fe_first``
``feN_sb[5:0]``        in    north  as ``fe_sb``
``feN_sym[3:0]``       in    north  as ``fe_sym``
``fhG_data[31:0]``     out   south  combined sample of group G = 0, 1, {imag, real}
``fhG_valid``          out   south  sample valid
``fhG_ready``          in    south  sample accepted
``fhG_sb[5:0]``        out   south  subband of the sample
``fhG_sym[3:0]``       out   south  symbol of the sample
``clk``                in    south  core clock, centre of the edge
``rst_n``              in    south  core reset, active low
``ring_clk``           in    east   ring clock
``ring_rst_n``         in    east   ring reset, active low
``ring_in[7:0]``       in    east   ring byte in
``ring_in_sof``        in    east   first byte of a ring frame
``ring_out[7:0]``      out   east   ring byte out
``ring_out_sof``       out   east   first byte of a ring frame
``scan_en``            in    east   scan shift enable
``scan_in[19:0]``      in    east   scan chain inputs
``scan_out[19:0]``     out   east   scan chain outputs
=====================  ====  =====  ===========================================

Stream ``feN`` goes to ``u_polN``. Group G combines ``u_polG`` (polarization 0,
``z0``) with ``u_pol(G+2)`` (polarization 1, ``z1``). Each combined sample
carries the tags of its pair, in the order in which the pairs are formed.
Scan port 4p + c is chain c of ``u_polp``; ports 16 to 19 are the top's own.

Control ring
------------

The ring carries one byte a ``ring_clk`` cycle. ``ring_in_sof`` is high on the
first byte of a four-byte frame and low otherwise. Each node registers the byte
and passes it on one cycle later, so the top adds six cycles from ``ring_in``
to ``ring_out`` (its own node, four partition nodes and the return register).

=====  ==========================================================================
byte   content
=====  ==========================================================================
0      hop count
1      bit 7 write, bit 6 acknowledge, bits 5:0 register address
2      data bits 7:0
3      data bits 15:8
=====  ==========================================================================

A node passes byte 0 on as the hop count less one (modulo 256) and acts on a
frame whose hop count is zero on arrival. It then sets the acknowledge bit. A
write takes effect when the fourth byte passes; a frame cut short by a new
``ring_in_sof`` has no effect. A read replaces bytes 2 and 3 with the register's
value. An address with no register reads as zero and ignores writes. Frames
may follow each other without gaps.

Hop counts along the ring: the top's node 0, ``u_pol3`` 1, ``u_pol2`` 2,
``u_pol1`` 3, ``u_pol0`` 4. A partition on its own is hop 0.

Partition registers:

=======  ==========  ====  =========  ===============================================
address  name        kind  reset      function
=======  ==========  ====  =========  ===============================================
0x00     ``ID``      RO    0x0C01     node kind
0x01     ``KEXP``    RW    5          forgetting exponent k in bits 3:0. A write below 1 stores 1 and one above 10 stores 10, the whole 16-bit word compared unsigned (0x0010 stores 10).
0x02     ``P0``      RW    0x8000     initial P (1.0), used by the initialization after ``rst_n``
0x03     ``REV``     RO    see below  metal revision of the partition in bits 3:0; bits 15:4 read zero
0x08     ``TAGERR``  RO    0          snapshots discarded for bad tags, saturating at 0xFFFF
0x09     ``STATUS``  RO    0          bit 0: initialization done, 1 from its end until the next ``rst_n`` (it does not follow ``fe_ready``). Bits 15:1 read zero.
=======  ==========  ====  =========  ===============================================

Top registers:

=======  =============  ====  =========  ==============================================
address  name           kind  reset      function
=======  =============  ====  =========  ==============================================
0x00     ``ID``         RO    0x0C00     node kind
0x01     ``RHO``        RW    3277       rho in units of 2^-15 (0.1). A write below 128 stores 128 and one above 32767 stores 32767, the whole 16-bit word compared unsigned (0xFFFF stores 32767).
0x03     ``REV``        RO    see below  metal revision of the top level in bits 3:0; bits 15:4 read zero
0x08     ``MISMATCH0``  RO    0          beams dropped by group 0's aligner, saturating at 0xFFFF
0x09     ``MISMATCH1``  RO    0          beams dropped by group 1's aligner, saturating
0x0A     ``STATUS``     RO    0          bit 0: the top's own initialization done, 1 from its end until the next ``rst_n`` (it does not follow the ready outputs). Bits 15:1 read zero.
=======  =============  ====  =========  ==============================================

``REV`` is a constant of each level's layout, not a register that resets. It
tells metal revisions of the same base layers apart, so that software can
identify a part after a metal-only fix. Each partition reads its own value,
because it is a hardened block with a metal revision of its own. A write to
``REV`` is ignored.

========  ===========================================  ===============
revision  address 0x03                                 reads
========  ===========================================  ===============
A to D    no register, so revision 0                   0x0000
E         ``REV``, added by a metal-only ECO on rev D  0x0001
========  ===========================================  ===============

Crossings. The settings (``KEXP``, ``P0``, ``RHO``) live in the ring domain. A
write, or a request from the core after its reset, loads a held copy and raises
a request level; the core takes the held copy when the synchronized request
rises, raises its acknowledge, and the request falls once the acknowledge is
seen. The status registers are refreshed the same way in the other direction,
continuously. A read returns a value at most 12 ``ring_clk`` cycles plus 8
``clk`` cycles old (about 128 ns at the rated clocks). This allows four cycles
of the receiving clock for each of the five crossings from one sample of the
core's status to the write of the next, one of them for the first synchronizer
flop to resolve. Both handshakes hold at any ratio of ``ring_clk`` to ``clk``,
because each side waits for the synchronized level of the other and never for
a number of its own cycles. The core uses a new k or rho from the next slot
boundary on, so a write that arrives 200 ``clk`` cycles before a slot boundary
applies to the whole of the next slot. This figure and the ready times after a
reset (section Resets) hold with ``ring_clk`` at its rated 10 ns. At any other
ratio add 8 ``ring_clk`` cycles.

A frame is taken whole or not at all. A node drops, byte for byte, any frame
whose first byte arrives while it is in reset. The top's node in addition drops
any frame that starts within 8 ``ring_clk`` cycles of its own release, which is
longer than any node's synchronizer, so a frame entering after that time finds
every node on the ring out of reset.

Resets
------

Both resets are asynchronous inputs. Each level samples each reset with its own
two-flop synchronizer, so assertion and release both take effect two cycles
after the pin, on that level's clock. The first synchronized cycle clears the
registered ready and valid outputs; the logic behind them is reset one cycle
later. No transfer is taken from the cycle in which a ready falls.

``rst_n`` alone (minimum 8 ``clk`` cycles low, with ``clk`` running):

- Clears every core register: snapshot buffers, frame counter, tracker, state
  registers, freeze bits, counters, the top's aligner, correlation and
  combiner state. The SRAM contents are rewritten by the initialization.
- ``fe_ready``, ``bm_valid``, ``bm_ready`` (inside the top) and ``fhG_valid``
  are low from the second ``clk`` edge after ``rst_n`` falls until the
  initialization ends.
- The ring keeps running; frames pass and registers keep their values. The
  core's copy of the settings is fetched again before initialization, so the
  initial P is the ring's current ``P0``. ``STATUS`` bit 0 reads 0 until the
  initialization ends.
- After release the partition needs at most 200 ``clk`` cycles with
  ``ring_clk`` running (settings fetch and 64 SRAM writes) before ``fe_ready``
  rises, and the top at most 300 (settings fetch and 128 SRAM writes) before
  it takes beams from its partitions.

``ring_rst_n`` alone (minimum 4 ``ring_clk`` cycles low, and 2 ``clk`` cycles
where ``ring_clk`` is the faster clock, so that the core's own sample of the pin
sees it):

- Returns the ring registers to their reset values, clears the node pipelines
  and drops frames as above. The status registers read 0 until their next
  refresh. The top's ``ring_out`` reads 0 with ``ring_out_sof`` low from the
  second ``ring_clk`` edge after ``ring_rst_n`` falls.
- The core keeps its copy of the settings and its traffic. ``KEXP``, ``P0`` and
  ``RHO`` then read back their reset values while the core still uses the
  last written ones, until the next write of any setting of that node, which
  hands the core every setting of the node as it then reads, reset values
  included. After a ring reset a write of ``P0`` alone thus makes the
  partition use ``KEXP``'s reset value 5 from the next slot boundary.
- A settings transfer in flight when the ring reset asserts either completes
  with the value being written or does not happen, so a ring reset alone never
  changes the core's copy.

Both together (each at its own minimum): as both alone. The core waits for the
ring to leave reset before it can fetch its settings and initialize. To that
end each ring node also samples ``ring_rst_n`` on ``clk`` and takes no settings
while the pin is low, because until the ring's own reset has acted, its side of
the handshake runs from its power-up state and could offer a setting that was
never reset.

Requests that meet
------------------

============================================  ===================================================
case                                          outcome
============================================  ===================================================
ring write to ``KEXP`` or ``RHO`` in use      the core uses the new value from the next slot boundary after its copy changes
ring write to ``P0``                          used by the next initialization only
freeze and update of the same subband         the freeze waits for an update in flight, so the frozen weights include every earlier update
new run of a subband still in a register      the register's state is used, not the SRAM word, after any update in flight is written
working SRAM read and write at a run change   read of the new run first, write-back of the previous run after, in different cycles
frozen SRAM read and freeze write             never in the same frame (one subband a run)
correlator and solver on one SRAM             the correlator's run-start read and run-end write first; the solver reads in free cycles
solve writing and combiner reading weights    different banks by construction; the combiner's read first if both are due
two pairs of a subband reading partial sums   the second run reads the first run's stored sums (written before its read)
============================================  ===================================================
