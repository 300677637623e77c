Semporna-PUSCH interface
========================

This page gives every port, field and register of ``pusch`` and of its
partition ``detector``, and the outcome wherever two requests can meet on one
resource. The arithmetic behind the soft symbols is in the specification
(sections Numerics and Data flow).

Top ports
---------

South edge, in this order from west to east (the abutting fabric's pin order):

================  =====  =========  ==============================================
port              dir    width      meaning
================  =====  =========  ==============================================
s_smp_tvalid      in     1          sample beat valid
s_smp_tready      out    1          sample beat accepted
s_smp_tdata       in     96         four branch samples, 12-bit I/Q
s_smp_tuser       in     32         sideband, see below
s_smp_tlast       in     1          last beat of the slot's samples
s_est_tvalid      in     1          estimate word valid
s_est_tready      out    1          estimate word accepted
s_est_tdata       in     128        estimate word, see below
s_est_tuser       in     4          slot number of the word
s_est_tlast       in     1          last word of the slot's estimates
m_sym_tvalid      out    1          soft symbol valid
m_sym_tready      in     1          soft symbol accepted
m_sym_tdata       out    64         soft symbol word, see below
m_sym_tid         out    2          partition that made the word
m_sym_tlast       out    1          last word of a chunk of that ``tid``
================  =====  =========  ==============================================

North edge: ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``, the AXI4-Lite
slave ``s_axil_*`` (awaddr[11:0], awvalid, awready, wdata[31:0], wstrb[3:0],
wvalid, wready, bresp[1:0], bvalid, bready, araddr[11:0], arvalid, arready,
rdata[31:0], rresp[1:0], rvalid, rready), ``scan_en``, ``scan_in[8:0]`` and
``scan_out[8:0]``. The west and east edges have no pins.

Every stream follows AXI4-Stream: a beat is transferred at a rising edge of
``clk`` where both ``tvalid`` and ``tready`` are high, and a source must hold
its beat until it is transferred.

Sample stream
~~~~~~~~~~~~~

``s_smp_tdata`` holds branch ``k`` (0 to 3 within the head) at bits
``[24k+23:24k]``, with I in the lower 12 bits and Q in the upper 12, both two's
complement. Each RE takes two beats: head A (branches 0 to 3) and then head B
(branches 4 to 7).

=========  ========  =======================================================
bits       field     meaning
=========  ========  =======================================================
3:0        symbol    OFDM symbol in the slot, 0 to 13
5:4        carrier   0 to 2
17:6       re        RE index in the carrier, 0 to 3275
18         beat      0 for head A, 1 for head B
19         start     first beat of the slot
23:20      slot      slot number, modulo 16
31:24      (zero)    ignored
=========  ========  =======================================================

Within a slot the beats come symbol by symbol in increasing symbol order,
each symbol carrier by carrier, each carrier RE 0 to 3275, two beats an RE.
The fabric may send any increasing set of symbols, and may leave gaps between
beats. ``s_smp_tlast`` is set on the last beat of the slot (head B of the last
RE of the last symbol sent). The number of carriers is the configured one.

Estimate stream
~~~~~~~~~~~~~~~

Per slot the fabric sends all words of the first DMRS symbol and then all
words of the second, in the same order: carrier by carrier, PRB 0 to 272, head
A and then head B. Each DMRS symbol therefore has ``carriers * 546`` words.
``s_est_tlast`` is set on the last word of the second symbol. ``s_est_tuser``
carries the slot number on every word; the word that starts a slot gives it.

==============  =========================================================
bits            field
==============  =========================================================
24k+11:24k      branch k channel estimate I (k = 0 to 3), 12-bit signed
24k+23:24k+12   branch k channel estimate Q
103:96          branch 0 inverse noise-plus-interference variance, unsigned
111:104         branch 1 inverse variance
119:112         branch 2 inverse variance
127:120         branch 3 inverse variance
==============  =========================================================

While a slot loads, ``s_est_tready`` is low in the cycle after every
transfer within the expected count, so the block takes at most one word every
two cycles. It takes the first DMRS symbol at that rate. For each word of the
second symbol the block reads the stored word and writes it back, and these
two bank requests halve the rate again. Words past the expected count are
taken at up to one a cycle and discarded. With ``s_est_tvalid`` held high,
the unit test ``est_load_tb`` (RTL of commit 68f28ae) measures for three
carriers:

======================================  ==========================
span                                    cycles
======================================  ==========================
first DMRS symbol, first to last word   3,274 (2.00 a word)
second DMRS symbol, first to last word  6,545 (4.00 a word)
last word to offsets ready              69
first word offered to offsets ready     9,891
======================================  ==========================

Soft symbol stream
~~~~~~~~~~~~~~~~~~

=========  ========  =====================================================
bits       field     meaning
=========  ========  =====================================================
15:0       soft_i    soft symbol I, signed, 256 per constellation unit
31:16      soft_q    soft symbol Q
43:32      rel       reliability, unsigned, ``min(4095, den >> 8)``
47:44      symbol    OFDM symbol
49:48      carrier   carrier
61:50      re        RE index in the carrier
63:62      (zero)
=========  ========  =====================================================

The soft symbols have 256 per constellation unit when each sample carries
``h X / 2^(s+2)``, ``h`` being its branch's estimate and ``X`` the point in
decision levels, and ``den`` is well above 4096 (specification, Numerics).

Every RE that the slot's samples carry gives exactly one word. The words of
one chunk come in RE order and carry one ``m_sym_tid``; ``m_sym_tlast`` marks
the last word of the chunk, so a receiver that splits the stream by
``m_sym_tid`` sees whole chunks of 252 words as packets. Words of different
``tid`` values interleave in an order that is free; every word carries its
position.

Partition ports
---------------

Every port of ``detector`` is registered inside the partition.

=================  ====  =====  ===================================================
port               dir   width  meaning
=================  ====  =====  ===================================================
clk                in    1      core clock
rst_n              in    1      core reset, from the top's reset pipeline
scan_en            in    1      scan shift enable
scan_in            in    2      scan chain inputs
scan_out           out   2      scan chain outputs
in_valid           in    1      broadcast bus beat valid
in_kind            in    2      0 head A samples, 1 head B samples, 2 header word 0, 3 header word 1
in_data            in    128    beat data
in_ready           out   1      the partition can take its next beats
est_req_valid      out   1      estimate read request
est_req_addr       out   11     ``{bank[2:0], word[7:0]}``
est_rsp_valid      in    1      estimate read response
est_rsp_data       in    128    estimate word
out_valid          out   1      soft symbol valid
out_data           out   64     soft symbol word, as ``m_sym_tdata``
out_last           out   1      last word of the chunk
out_ready          in    1      soft symbol accepted
cfg_id             in    2      partition number, tied at the top
cfg_qam            in    2      bits per dimension minus one: 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
cfg_scale          in    4      output scaling ``s``
=================  ====  =====  ===================================================

Broadcast bus
~~~~~~~~~~~~~

The dispatcher sends every chunk to one partition as two header words followed
by the chunk's sample beats. A sample beat carries ``s_smp_tdata`` in bits
``[95:0]`` and zero above. Header word 0:

=========  =========================================================
bits       field
=========  =========================================================
1:0        target partition
5:2        symbol
7:6        carrier
11:8       chunk in the carrier symbol, 0 to 12
12         leading guards present (chunk > 0)
13         trailing guards present (chunk < 12)
31:16      head A phasor cos, Q14
47:32      head A phasor sin, Q14
63:48      head B phasor cos
79:64      head B phasor sin
=========  =========================================================

Header word 1 holds the eight ICI taps, 12-bit signed Q11: head A k = -2, -1,
+1, +2 at bits ``[11:0]``, ``[23:12]``, ``[35:24]``, ``[47:36]`` and head B
k = -2 to +2 at ``[59:48]`` to ``[95:84]``.

Chunk ``c`` of a carrier symbol covers REs ``252c`` to ``252c + 251``. A
partition keeps chunk-local slots ``i = 0`` to ``255`` for REs ``252c - 2 + i``:
slots 0 and 1 are the leading guards and 254 and 255 the trailing ones. After
its own two header words, a partition captures the next
``252 + 2*lead + 2*trail`` REs (two beats each) that pass on the bus,
ignoring header words for other partitions. The header of chunk ``c + 1`` goes
out between REs 249 and 250 of chunk ``c``, so the leading guards follow their
own header. The two REs after a chunk (its trailing guards) are the first two
REs of the next chunk, and both partitions capture them from one bus beat.

``in_ready`` is a register. The dispatcher sends a beat to a set of partitions
only in a cycle in which ``in_ready`` is high for every partition that captures
it. A partition must still take every beat that it captures during the two
cycles after it lowers ``in_ready``.

Soft symbol output
~~~~~~~~~~~~~~~~~~

``out_ready`` is registered at the partition's pin, so the partition sees a
transfer one cycle late. The merge therefore lowers ``out_ready`` for at least
one cycle after each transfer from that partition, and a partition sends at
most one word every two cycles, which is twice its own rate with two lanes.

Estimate reads
~~~~~~~~~~~~~~

A partition may have at most four requests outstanding, which its own credit
counter ensures. Responses come back in request order, one per cycle at the
most, seven cycles after the request register is loaded when the bank is free.

A request that waits in the crossbar's request FIFO behind another request of
its requester, and goes to another bank, is granted two cycles after that
request at the earliest, since the FIFO releases a granted request one cycle
after its grant. A request that follows its predecessor in the next cycle
then waits one cycle more than its predecessor. The wait therefore adds up
along a run of back-to-back requests that each change bank: request ``n`` of
the run (from 0) waits ``n`` cycles, and the crossbar serves such a run at one
request every two cycles. Requests to one bank are served at one a cycle.
The credits bound a partition's run to four requests, the last of which takes
ten cycles.

A credit comes back at the edge after the partition's input register takes the
response, and the next request is loaded at the edge after that, so a
credit serves one request every nine cycles while its reads are not delayed.
A partition therefore sustains four
requests in nine cycles whichever banks they go to, and after its first burst
of four the bank changes no longer delay it. The estimator has no credits. It
is held only when its request FIFO is full, and its writes enter the banks
from the head of the FIFO, one every two cycles at the most.

The unit test ``xbar_bank_change_tb`` (RTL of commit 68f28ae) measures these
figures with a partition's credit counter modelled as in ``detector``, counting
latency from the partition's request register (edge 0) to its input register
(edge 7):

==============================================  ====================  ========================
requests                                        first four latencies  sustained
==============================================  ====================  ========================
partition, all to one bank                      7, 7, 7, 7            4 in 9 cycles
partition, two words a bank (its own order)     7, 7, 8, 8            4 in 9 cycles
partition, another bank every request           7, 8, 9, 10           4 in 9 cycles
partition, on a bank that the estimator writes  7, 8, 9, 10           4 in 9 cycles
estimator, writes beside those reads            \-                    32 in 72 cycles
estimator, reads to one bank                    \-                    1 a cycle
estimator, reads to another bank every request  \-                    1 in 2 cycles
estimator, writes to one bank or in pairs       \-                    1 in 2 cycles
==============================================  ====================  ========================

Registers
---------

The register block decodes a 4 KB space on ``axil_clk``. Reads and writes of
unmapped addresses return SLVERR and change nothing. A write to a read-only
register is answered with OKAY and changes nothing. Bits outside the listed
fields read 0 and ignore writes, except that STEP_A and STEP_B sign-extend to
32 bits. Write strobes act per byte. The write address and data channels may
arrive in either order, and the block answers once it has both. One read and
one write are handled at a time. Every read returns its register as it stood
just before the ``axil_clk`` edge at which ``s_axil_rvalid`` rises.

======  ============  ====  ========  ==========================================================================
offset  name          type  reset     fields
======  ============  ====  ========  ==========================================================================
0x000   CTRL          rw    0x0       [0] enable: accept new slots
0x004   CARRIERS      rw    0x1       [1:0] carriers per slot, 1 to 3 (0 is read by the core as 1)
0x008   QAM           rw    0x1       [1:0] bits per dimension minus one
0x00C   DMRS          rw    0xB02     [3:0] first DMRS symbol, [11:8] second DMRS symbol
0x010   SCALE         rw    0x1       [3:0] output scaling ``s``
0x020   STEP_A        ro    0x0       [15:0] head A phase step, signed, 1/65536 turn per symbol
0x024   STEP_B        ro    0x0       [15:0] head B phase step
0x028   SLOTS         ro    0x0       slots detected since the last clear
0x02C   SYMBOLS       ro    0x0       soft symbols sent since the last clear
0x030   ERRORS        w1c   0x0       [0] estimate count wrong, [1] sample order wrong, [2] samples discarded,
                                      [3] held slot released as stale
0x034   CLEAR         wo    \-        [0] write 1 to clear SLOTS and SYMBOLS, reads 0
0x038   STATUS        ro    0x0       [1:0] slot state (0 load, 1 ready, 2 detect, 3 drain), [7:4] slot number
0x03C   INFO          ro    \-        [1:0] branch lanes per partition (LANES), [15:8] REVISION, 0x02
======  ============  ====  ========  ==========================================================================

STEP_A and STEP_B change when a slot's offsets become ready. SLOTS counts
the slots whose samples were detected. It counts a slot at the third ``clk``
edge after the transfer of the slot's last soft symbol, one edge after the
release, and a core reset that acts before then leaves the slot uncounted.
SYMBOLS counts ``m_sym_`` transfers. The counters wrap at 2^32.

Each ERRORS bit is set by its event on ``clk`` and stays set until a write
or an ``axil_rst_n`` reset clears it. A write of 1 to a bit clears it at the
first rising edge of ``clk`` after the ``axil_clk`` edge at which
``s_axil_bvalid`` rises for that write, and a write of 0 changes nothing
(Where requests meet gives a set at that edge). ERRORS[3] is set at the
rising edge of ``clk`` after the one at which the slot state (STATUS[1:0])
turns from ready (1) to load (0).

REVISION reads 0x02 in every build (``pusch``, ``pusch_l2``,
``pusch_fast``). On a chip that reads 0x00, ERRORS[3] reads 0 and ignores
writes.

The core snapshots CTRL, CARRIERS, QAM, DMRS and SCALE when it accepts a slot's
first estimate word, and uses the snapshot until that slot is released. A
write is in the snapshot of a first estimate word taken at a ``clk`` edge
after the ``axil_clk`` edge at which ``s_axil_bvalid`` rises for the write.
A register write never changes a slot in flight.

Slot sequence
-------------

The core holds one slot at a time and moves it through four states.

1. Load: the estimator accepts estimate words while CTRL.enable is 1. The
   first word of a slot takes the configuration snapshot and the slot number.
   Sample beats that do not start a slot are accepted and discarded, setting
   ERRORS[2]. A slot-start beat is taken into the block and waits there, with
   ``s_smp_tready`` low behind it, until a slot is ready. A core reset
   discards it.
2. Ready: after ``s_est_tlast`` the estimator computes the two heads' offsets.
   If the slot had the wrong number of words, ERRORS[0] is set and the slot is
   marked dropped. The core then compares the slot number of the next
   slot-start sample beat with its own.

   * Equal, not dropped: detect (state 3).
   * Equal, dropped: the slot's samples are accepted and discarded up to and
     including their ``s_smp_tlast`` beat (ERRORS[2]), then drain.
   * The samples' number is 1 to 7 ahead (modulo 16): the held slot is stale.
     It is released without detection and its samples wait for the next
     slot. The release sets ERRORS[3], and no other step of the sequence
     sets it.
   * The samples' number is 8 to 15 ahead, that is behind: that slot's samples
     are accepted and discarded up to and including their ``s_smp_tlast``
     (ERRORS[2]), and the core waits for the next slot-start beat.

   Non-start beats that arrive in this state are accepted and discarded
   (ERRORS[2]).
3. Detect: samples are accepted and dispatched up to and including the beat
   with ``s_smp_tlast``.
4. Drain: the core waits until every chunk of the slot has left its
   partition, that is until the merge has passed the ``out_last`` of every
   dispatched chunk. It then releases the banks and returns to load.

A word-count error, a lost ``s_est_tlast`` or a reset therefore never pairs
samples with another slot's estimates: the slot numbers must match.

Where requests meet
-------------------

====================================================  ==================================================
case                                                  outcome
====================================================  ==================================================
two or more requesters on one bank in one cycle       round-robin per bank over the five requesters; the others wait in their request FIFOs
estimator write-back against a partition read         cannot happen: partitions read only in detect and drain, the estimator accesses the banks only in load. The crossbar itself would take the write as the estimator's turn in the bank's round-robin, each access holding the bank for one cycle, and the read would return the word as left by every access granted before it
estimator read and write-back of one word             the read returns the first symbol's word; the write-back follows its own read in the estimator's request order
next slot's estimates against the current detection   held at ``s_est_`` until the slot is released (state 4 ends)
next slot's configuration                             snapshot only at the next slot's first word, after release
sample write and a pass read in one cycle             the write goes first and the read follows; a write to slot ``i`` also waits until pass 2 of the previous chunk has read slot ``i``
output order across chunks                            free; within a chunk RE order
output order across slots                             every word of slot N leaves before any of slot N+1
stale release and a clear of ERRORS[3] at one edge    ERRORS[3] stays set
clear of ERRORS[3] at an edge without a release       ERRORS[3] is cleared
clear of ERRORS[3] and of other ERRORS bits           each bit written 1 is cleared at the same edge, unless its own event comes then
read of ERRORS against a set or a clear               a set or clear at the ``axil_clk`` edge at which ``s_axil_rvalid`` rises, or later, is seen by the next read
stale release while ``axil_rst_n`` resets the flags   the reset wins, and the release is not recorded
core reset while a slot is held in ready              the slot is dropped, not released as stale, and ERRORS[3] keeps its value
core reset at the edge of a stale release             a reset acting at the edge at which the release would turn the state from ready to load drops the slot, and ERRORS[3] is not set. A reset acting at a later edge leaves the release recorded
====================================================  ==================================================

Resets
------

``rst_n`` is sampled by a register at the pin and pipelined through two more
stages to every unit, so a unit's registers are reset at the third rising edge
of ``clk`` after the edge that first samples ``rst_n`` low. While a unit is in
reset, the ports behind it hold ``tready`` (``s_smp_``, ``s_est_``) and
``tvalid`` (``m_sym_``) low. After ``rst_n`` is sampled high at edge ``t``,
the first transfer can take place at edge ``t + 4``. A beat that the source
holds from the first cycle after release is transferred then, and is handled
as a first beat after reset.

A core reset alone empties the datapath, the partitions and the merge, and
drops the slot in flight. The register block, the counters SLOTS and
SYMBOLS, the flags in ERRORS (ERRORS[3] included) and the offsets STEP_A and
STEP_B keep their values. The register block is not reset by ``rst_n``, so
it answers accesses during a core reset and from the first ``axil_clk``
cycle after it as at any other time: a read returns the kept values, and a
write of 1 to an ERRORS bit clears it. After a core reset the estimator
discards estimate words up to and including the next ``s_est_tlast``, at up
to one a cycle, whatever CTRL.enable, and without setting ERRORS[0]. The
dispatcher discards sample beats until a slot-start beat of a slot whose
offsets are ready. The estimate stream has no start marker, so this holds
for the first reset after power-up too: the first slot of estimates after
any core reset is discarded, and the first slot that can be detected is the
second one.

``axil_rst_n`` is sampled at its pin on ``axil_clk`` and pipelined through one
more stage. An ``axil_rst_n`` reset alone returns the registers to their reset
values, clears the counters and the error flags (ERRORS[3] included), and
holds ``awready``, ``wready`` and ``arready`` low until the second
``axil_clk`` edge after it is sampled high. The core keeps running: a slot in
flight uses its snapshot. An access presented from the first ``axil_clk``
cycle after the reset ends is taken when the channels open and is answered
as the first access after power-up: a read returns the reset values (ERRORS
0, INFO unchanged), and a write takes effect as at any other time.
