Semporna-PUSCH specification
============================

Semporna-PUSCH detects the uplink of a high-speed-train cell. A train between
two remote radio heads sees a Doppler shift of one sign from the head behind it
and of the other sign from the head ahead. The block takes frequency-domain
resource elements (REs) for eight antenna branches (head A is branches 0 to 3,
head B is branches 4 to 7) on up to three 100 MHz carriers at 30 kHz (273 PRBs,
3,276 REs a carrier). It estimates each head's frequency offset from the slot's
two DMRS symbols, derotates every branch, combines the branches with MMSE
weights, and in a second pass subtracts the inter-carrier interference (ICI)
rebuilt from the first-pass decisions of the two neighbouring REs on each side.
It returns one soft symbol per RE. The chip holds four instances.

The kit is ASAP7 and the core clock is 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). Ports, fields and registers are in the interface page; this page gives
the structure, the arithmetic and the derived sizes.

Levels
------

=========  ============  =============================  ==============================================
level      module        instances                      macros
=========  ============  =============================  ==============================================
top        ``pusch``     1                              8 ``fakeram_256x128`` (estimate banks)
partition  ``detector``  4 (``u_det0`` to ``u_det3``)   2 ``fakeram_256x128``, 1 ``fakeram7_256x32``
=========  ============  =============================  ==============================================

The block holds 20 macros. ``LANES`` (1 or 2) is a parameter of ``detector``
and sets its size. The release uses one lane (``DET_LANES`` in ``pusch_pkg``),
and the two-lane derivative (Two-lane derivative, below) defines
``PUSCH_LANES`` as 2. The sign-off's size check allows 1.5 times each level's
``cells`` setting in synthesized cells, buffers and ties aside: 51,000 at the
top (setting 34,000) and 81,000 in the partition (setting 54,000). Each
level's own cells, without the partitions inside the top, are:

=========  ====================  ======================================
level      own cells, plan       release build, commit 68f28ae
=========  ====================  ======================================
top        17,000                26,043 synthesized, 33,633 routed
partition  27,000 at LANES = 2   28,610 synthesized, 33,496 routed
block      about 125,000         140,483 synthesized, 167,617 routed
=========  ====================  ======================================

Every SRAM sits behind a wrapper (``sram_256x128``, ``sram_256x32``), every
clock gate behind ``clock_gate`` and every reset pipeline register behind
``reset_stage``. The kit's SRAM model ORs each write into the old word, so the
project keeps its own model of both macros in ``macros/``: a write replaces the
word, the read port shows the old word in a write cycle, and read data is
unknown after a cycle with ``ce_in`` low. Every simulation uses it.

Clocks, resets and modes
------------------------

==========  ============  ======  ===================================================
clock       port          period  use
==========  ============  ======  ===================================================
clk         ``clk``       1.0 ns  everything but the register block
axil_clk    ``axil_clk``  2.0 ns  register block; divided by two from ``clk`` outside
==========  ============  ======  ===================================================

The rising edge of ``axil_clk`` coincides with every other rising edge of
``clk`` at the ports. Both clocks are created on their ports and timed together
as synchronous clocks: no path between them has a synchronizer or a false path.

Both resets are active low and synchronous, since ASAP7's scan flops have no
asynchronous reset. ``rst_n`` passes three ``reset_stage`` registers (pin,
distribution, unit) and ``axil_rst_n`` two. The interface page gives the cycle
at which a port may accept its first transfer after each reset.

In ``func`` the block runs at the periods above. In ``shift`` ``scan_en`` is 1
and both clocks run at 10 ns. Every flop is a scan flop, chains are split by
clock, and a chain that crosses a partition edge gets a lockup latch there.
Clock gates have their test enable tied to ``scan_en``.

Data flow
---------

Estimator
~~~~~~~~~

For the first DMRS symbol the estimator writes each word to its bank. For each
word of the second symbol it reads the stored word, accumulates
``conj(h1) * h2`` of its four branches into the correlation of the word's head,
and writes back the word with ``h1`` unchanged and each inverse variance
replaced by ``(w1 + w2) >> 1``. The estimates of the two symbols are not
averaged, because the angle between them is known only after the second
symbol.

Bank mapping: for carrier ``c`` and PRB ``p`` the global PRB is
``g = 273c + p``; the word of head ``hd`` (0 for A, 1 for B) goes to bank
``g mod 8`` at address ``2 * (g div 8) + hd``. Three carriers use 1,638 words,
and address 205 is the highest.

At ``s_est_tlast`` with the right count (``2 * carriers * 546``), the
estimator turns each head's correlation into an angle, a phase step per OFDM
symbol and four ICI taps (Numerics). Words past the expected count are not
written. A wrong count sets ERRORS[0] and drops the slot.

The estimator holds each stream word in an input register until it has
placed the word's bank request, and ``s_est_tready`` is a register that is low
while the input register is full or about to be filled. A word is therefore
taken at most every other cycle, and the first DMRS symbol is written at one
word every two cycles. The crossbar takes estimator writes only from the head
of the estimator's request FIFO, which on its own also allows one write every
two cycles at most. For the second symbol the estimator reads the stored words
up to five words ahead of the stream, in the stream's order, so it places two
requests for every word, a read and a write-back. In steady state the two are
on different banks, and the crossbar serves a requester whose requests change
bank at one request every two cycles, so the second symbol runs at one word
every four cycles. The banks are loaded only after the previous slot is
released, so the load adds to the time of every slot (Derived sizes). The
measured rates are in the interface page (Estimate stream).

Dispatcher
~~~~~~~~~~

The dispatcher cuts each carrier symbol into 13 chunks of 252 REs and sends
them over one broadcast bus. A free-running two-bit counter, which runs on
across carriers, symbols and slots, picks the partition of each chunk, so each
partition gets every fourth chunk. A core reset starts it again at
partition 0. Each chunk gets two header words (position, the two heads'
phasors for its symbol, the eight ICI taps) ahead of its leading guards, that
is between REs 249 and 250 of the previous chunk of the carrier
symbol. A guard beat is captured by both partitions that need it, at no extra
bus time. The first chunk of a carrier symbol has no leading guards and the
last has no trailing ones; missing neighbours count as zero decisions.

The dispatcher takes symbol and carrier from ``s_smp_tuser`` at the first beat
of each carrier symbol and counts REs itself. A beat whose RE index or head
differs from the count sets ERRORS[1] and is still dispatched as counted.

Partition
~~~~~~~~~

Per chunk a partition:

1. Derotates each sample beat with its head's phasor and writes the 16-bit I/Q
   results of four branches into the head's sample macro at the chunk-local
   slot ``i``.
2. Pass 1, for every slot that holds an RE: forms the MMSE estimate of the RE
   from its eight branches and the two estimate words of its PRB, normalizes it
   with the interpolated reciprocal, slices it, and writes the decision to the
   decision macro at slot ``i``.
3. Pass 2, for slots 2 to 253: subtracts from each branch the ICI rebuilt from
   the decisions of slots ``i - 2`` to ``i + 2`` (not ``i``), combines again and
   sends the soft symbol. The inner sum of each head comes from an offset-binary
   table of its four taps, as in the DA-OBC inner-product paper (sections 2 and
   3.2).
4. Output: soft symbols leave in slot order through an output FIFO; the word of
   slot 253 has ``out_last``.

Each lane does one branch-pass a cycle. With two lanes a partition needs four
cycles per RE and pass, so a chunk takes ``256 * 4 + 252 * 4 = 2,032`` lane
cycles, and four partitions finish ``4 * 252 / 2,032 = 0.496`` REs a cycle
(248 per lane per 1,000 cycles, against the target of 240). Pass 1 of slot
``i + D`` and pass 2 of slot ``i`` alternate on the lanes, with the lag ``D``
set by the pass-1 pipeline depth, and pass 1 of the next chunk starts while
pass 2 finishes the last ``D`` slots. Each sample macro then sees three
accesses per RE in eight cycles: the write, the pass-1 read and the pass-2
read. A sample write to slot ``i`` waits until pass 2 of the previous chunk has
read slot ``i``.

A partition prefetches the two words of every PRB that its slots need, in the
order the passes consume them, through a request stream of its own.

Merge
~~~~~

The merge takes words from the four partitions round-robin and sends them on
``m_sym_`` with the partition number as ``m_sym_tid``.

Numerics
--------

All quantities are two's complement integers. ``rnd(x, k)`` is
``(x + 2^(k-1)) >>> k`` (an arithmetic shift, so ties round up), ``sat16``
clamps to [-32768, 32767], and ``>>`` on unsigned values truncates. The tables
come from ``model/tables.py``, which writes ``rtl/pusch_tables_pkg.sv``.

Interpolated reciprocal
~~~~~~~~~~~~~~~~~~~~~~~

``RECIP(v)`` for an unsigned ``v >= 1`` follows the piecewise linear LOG unit
of the energy-scalable functional unit paper (section 3.2): normalize by the
leading one, look up the interval of width 1/16, and interpolate.

* ``n = floor(log2 v)``; ``x = v << (15 - n)`` if ``n <= 15``, else
  ``x = v >> (n - 15)``, so ``32768 <= x < 65536``.
* ``j = x[14:11]``, ``f = x[10:0]``.
* ``r = RT[j] - (((RT[j] - RT[j+1]) * f) >> 11)`` with
  ``RT[j] = round(2^19 / (16 + j))`` for ``j = 0`` to 16.
* The result is the pair ``(r, n)``; ``r / 2^(15+n)`` approximates ``1/v``.

Derotation
~~~~~~~~~~

For a sample ``y`` of a branch of head ``hd`` and that head's phasor
``(pc, ps)`` for the symbol:

* ``z_i = sat16(rnd(y_i * pc + y_q * ps, 12))``
* ``z_q = sat16(rnd(y_q * pc - y_i * ps, 12))``

Pass 1
~~~~~~

For each branch ``b`` with estimate ``h`` (12-bit I/Q), inverse variance ``w``
(8-bit unsigned) and derotated sample ``z``:

* ``p_i = rnd(h_i * z_i + h_q * z_q, 8)``, ``p_q = rnd(h_i * z_q - h_q * z_i, 8)``
* ``e = rnd(h_i^2 + h_q^2, 8)``, 16-bit unsigned (32768 with both components at -2048)
* ``num_i = sum(w * p_i)``, ``num_q = sum(w * p_q)``, ``den = sum(w * e)``
  over the eight branches.

Then ``(r, n) = RECIP(den + 4096)``, and with the configured scaling ``s``:

* ``soft_i = sat16(rnd(num_i * r, n + 7 - s))``, likewise ``soft_q``.

The slicer works per dimension with ``B = qam + 1`` bits: ``t = soft >>> 9``,
clamped to [``-2^(B-1)``, ``2^(B-1) - 1``], and ``u = t + 2^(B-1)``. The
decision word is ``{24'b0, u_q[3:0], u_i[3:0]}``, and its level is
``d = 2u - (2^B - 1)``, an odd integer.

Pass 2
~~~~~~

For slot ``i`` and each head, with the head's taps ``c_k`` (k = -2, -1, +1, +2)
and the mask ``m_k = 0`` where RE ``i + k`` lies outside the carrier (1 elsewhere):

* ``S_i = sum(m_k * c_k * d_i(i + k))``, ``S_q = sum(m_k * c_k * d_q(i + k))``.

Written in offset binary, each level is ``d = sum over bits b of 2^b * s_b``
with ``s_b = 2 u_b - 1`` in {-1, +1}, so each sum is
``sum over b of 2^b * T(s_b)`` with ``T(s) = sum(m_k * c_k * s_k)``. ``T`` has
sixteen entries of which eight are stored, since ``T(-s) = -T(s)``. The result
is exactly the integer sum above.

For each branch of the head:

* ``q_i = h_i * S_i - h_q * S_q``, ``q_q = h_i * S_q + h_q * S_i``
* ``z'_i = sat16(z_i - rnd(q_i, 11 + s))``, likewise ``z'_q``.

Pass 2 then repeats pass 1 with ``z'`` in place of ``z``; ``den`` and so
``(r, n)`` are those of pass 1. The output word carries ``soft_i``,
``soft_q`` and ``rel = min(4095, den >> 8)``.

Offset estimation
~~~~~~~~~~~~~~~~~

Per second-symbol word, branch by branch, the head's correlation (40-bit
accumulators) gains ``h1_i * h2_i + h1_q * h2_q`` (I) and
``h1_i * h2_q - h1_q * h2_i`` (Q).

The angle ``theta`` of each head's correlation ``(X, Y)`` is in 1/65536 of a
turn (16-bit):

* ``ax = |X|``, ``ay = |Y|``. If both are 0, ``theta = 0``.
* ``swap = ay > ax``; ``big`` and ``small`` are the larger and smaller.
* ``nb = floor(log2 big)``; with ``sh = max(0, nb - 23)``, ``big' = big >> sh``
  and ``small' = small >> sh``.
* ``(r, n) = RECIP(big')``; ``q = min(65535, (small' * r * 2) >> n)``.
* ``a = AT[q >> 12] + (((AT[(q >> 12) + 1] - AT[q >> 12]) * (q & 4095)) >> 12)``
  with ``AT[j] = round(65536 * atan(j/16) / (2 pi))``.
* If ``swap``, ``a = 16384 - a``; if ``X < 0``, ``a = 32768 - a``; if
  ``Y < 0``, ``a = -a``. ``theta`` is ``a`` modulo 2^16.

The DMRS distance is ``ds = (sym2 - sym1) mod 16``, read as 1 when 0. The phase
step is ``step = (theta * SR[ds]) >>> 16`` with ``SR[k] = round(65536 / k)``.
The phase of symbol ``sym`` counts from the first DMRS symbol:
``phi = (step * (sym - sym1)) mod 2^16``. The offset range is therefore one
half turn per DMRS distance, ``+-1 / (2 * dT)``.

Interpolated sine
~~~~~~~~~~~~~~~~~

``SIN(phi)`` for a 16-bit phase: the quadrant is ``phi[15:14]`` and
``p = phi[13:0]``; ``pp = 16384 - p`` in quadrants 1 and 3, else ``p``. With
``k = pp >> 8`` and ``f = pp & 255``, ``v = ST[64]`` if ``k = 64``, else
``v = ST[k] + (((ST[k+1] - ST[k]) * f) >> 8)``, where
``ST[k] = round(16384 * sin(pi k / 128))``. The result is ``-v`` in quadrants
2 and 3. The phasor is ``pc = SIN(phi + 16384)``, ``ps = SIN(phi)``.

ICI taps
~~~~~~~~

The normalized offset is ``eps = step / 65536 / 1.0703125`` (symbol over
useful length for the normal cyclic prefix). Each tap comes from a table over
the phase step: ``v = step + 32768``, ``e = v >> 10``, ``f = v & 1023``,
``c_k = CT_k[e] + (((CT_k[e+1] - CT_k[e]) * f) >>> 10)``, with
``CT_k[e] = round(2048 * (-1)^k * sinc(k + eps_e))`` at the table points
``eps_e = ((1024 e - 32768) / 65536) / 1.0703125``, ``sinc(x) = sin(pi x)/(pi x)``.
This is the share of RE ``i + k`` that the DFT leaks into RE ``i``,
``sinc(eps) * eps / (k + eps)`` to within ``1/N``, so for ``eps > 0`` the
taps of ``k < 0`` are negative and those of ``k > 0`` positive.

Estimate banks and crossbar
---------------------------

Eight banks of ``fakeram_256x128`` hold exactly one slot, interleaved by PRB.
The crossbar serves the four partitions and the estimator (requester 4), with
a round-robin arbiter per bank. Each requester has a four-entry request FIFO
whose head is the edge-1 register; each requester is served in order, so its
responses return in request order and at most one a cycle.

====  ==========================================  ============================
edge  register                                    place
====  ==========================================  ============================
0     partition request register                  partition, at its pins
1     crossbar request register (FIFO head)       top, beside the partition
2     bank command register (arbitrated)          top, at the bank's pins
3     SRAM command                                bank
4     bank read register                          at the bank's pins
5     return select register (8 to 1, per port)   top, between the bank rows
6     return repeat register                      top, beside the partition
7     partition input register                    partition, at its pins
====  ==========================================  ============================

That is seven cycles without contention for every bank and partition pair.
With contention a request waits in its FIFO. The macro's read data is valid
only in the cycle after the access, so edge 4 captures it unconditionally.

A granted request leaves its FIFO one cycle after the grant, because the
grant comes back from the bank's command register. In that cycle the
requester's next request competes only for the same bank, and estimator
writes compete only from the head of the FIFO. The waits and rates that
follow are given in the interface page (Estimate reads).

Memories
--------

==========================  =====================  =====  ==============================================
group                       macro                  count  content
==========================  =====================  =====  ==============================================
top estimate banks          ``fakeram_256x128``    8      four branches' 12-bit I/Q estimates and inverse variances
partition sample memory     ``fakeram_256x128``    2 ea.  derotated 16-bit I/Q of four branches, one head each
partition decision memory   ``fakeram7_256x32``    1 ea.  pass-1 decision per chunk slot
==========================  =====================  =====  ==============================================

The macros' timing views are typical only, so every figure that depends on
them is an estimate.

Derived sizes
-------------

=============================================  =====================================
figure                                         derivation
=============================================  =====================================
bank words for three carriers                  3 * 273 PRBs * 2 heads = 1,638 over 8 banks
highest bank address                           2 * (818 div 8) + 1 = 205
chunk lane cycles (LANES = 2)                  256 * 4 + 252 * 4 = 2,032
throughput (LANES = 2)                         4 * 252 / 2,032 = 496 REs per 1,000 cycles
throughput (LANES = 1)                         248 REs per 1,000 cycles
required for three carriers                    275 M REs/s, 275 per 1,000 cycles
bus beats per chunk                            2 header + 504 sample = 506
estimate read latency                          7 cycles, equal for every bank
bank load per slot (three carriers)            1,638 * 2 + 1,638 * 4 = 9,828 cycles, 2% of a 0.5 ms slot
=============================================  =====================================

Floorplan
---------

The partition holds its three macros in upright columns from its west edge,
flush with the core's south-west corner and mirrored, so that their pins face
east into its logic. Its own pins lie on the east edge, which faces the top's
middle column: the estimate pins at the north end, then clock, reset, scan and
configuration, then the stream ports. In every orientation of the partition
the north end of that edge lies toward the die's mid-height, next to the
banks. Partitions route signals on M2 to M6, and the top on M2 to M7. M1
holds the cells' pins and the supply rails and carries no signal wire, since
the router reaches the pins through vias only. M8 and M9 carry supply only.

The plan sized the partition from an estimate of its cells, and the outline
was frozen at RTL freeze from the routed area of the last layout before it.
Cells, taps and macros took 8,556 um2 there, so a core of 125.82 um (233 row
pairs of 0.54 um) puts the routed partition at 54%. A margin of 1.08 um on
each side gives the partition die, of side ``h`` = 127.98 um.

The top's die follows from ``h``. Its height is two partitions and the
channel, with the channel rounded down to whole rows (9.99 um), and it is then
lowered onto the M4 tracks (offset 0.012 um, pitch 0.048 um), because the
mirrored northern partitions have their M4 pins on the tracks only at such a
height. The width is 1.6 times the height, in whole sites of 0.054 um. The
banks stand in the column between the partitions, inside a halo of 2.0 um
along each partition. Each row holds two pairs, evenly spaced between the
halos, and the two rows lie about the die's mid-height.

==================================  =============================================  ================================================
figure                              plan                                           release build, commit 68f28ae
==================================  =============================================  ================================================
partition cells after synthesis     about 3,600 um2                                4,409.6 um2
after scan                          +11 to 13%                                     4,889.2 um2 (+10.9%)
after the tree and repair, routed   +8 to 24%, about 4,700 um2                     5,360.1 um2 (+9.6%)
partition macros                    2 * 16.72 * 84 + 8.36 * 42 = 3,160 um2         3,160.1 um2
partition core                      (4,700 + 3,160) / 0.54 = 14,560 um2            125.82 x 125.82 um, 15,830.7 um2
partition die                       about 121 x 121 um                             127.98 x 127.98 um
routed partition utilization        54%                                            54.1%
channel between stacked partitions  10 um                                          ``H - 2h`` = 9.984 um
die height ``H``                    2 * 121 + 10 = 252 um                          2 * 127.98 + 9.99 = 265.95, on tracks 265.944 um
die width ``W``                     1.6 * 252 = 403 um                             1.6 * 265.944 in sites = 425.52 um
middle column                       403 - 2 * 121 = 161 um                         ``W - 2h`` = 169.56 um
estimate banks                      8 * 16.72 * 84 = 11,240 um2                    11,235.8 um2
bank pair with its channel          16.72 + 10 + 16.72 = 43.4 um wide, 84 um tall  43.44 um wide, 84 um tall
space beside and between pairs      \-                                             26.23 um
space between the bank rows         \-                                             30.0 um
top cells after synthesis           about 3,000 um2                                4,011.3 um2
top cells after scan                \-                                             4,560.8 um2
top cells routed                    \-                                             5,317.0 um2
==================================  =============================================  ================================================

The build's figures come from the ``Floorplan:`` and ``Area:`` lines of the
floorplan and final logs of both levels (``build/detector/logs``,
``build/pusch/logs``) and from the routed DEF files.
The top's cell area after synthesis is the floorplan's instance area less the
partitions and banks (80,762.7 - 76,751.4 um2). The partition utilization
counts cells, taps (49.5 um2) and macros over the core.

The four partitions stand at the die's corners, flush with its edges, and the
two on each side are stacked with a plain channel between them. The banks
stand upright in the middle column in two rows of two back-to-back pairs
(``u_bank0`` to ``u_bank3`` in the south row, ``u_bank4`` to ``u_bank7`` in
the north row, each ``u_xbar.u_bankN.u_sram.u_macro``). The western bank of
a pair is mirrored (MY), so the two face each other with their pins across a
shared channel of 10 um, which holds the bank command and read registers and
the hold buffers of the bank inputs. The origin is the lower-left corner of
the placed instance, as in the floorplan log and the routed DEF.

===========  ==============================================  ===========  =============================
instance     origin (um), release build, commit 68f28ae      orientation  place
===========  ==============================================  ===========  =============================
``u_det0``   0.000, 0.000                                    R0           south-west
``u_det1``   0.000, 137.964                                  MX           north-west
``u_det2``   297.540, 0.000                                  MY           south-east
``u_det3``   297.540, 137.964                                R180         north-east
``u_bank0``  156.207, 33.984                                 MY           south row, western pair, west
``u_bank1``  182.927, 33.984                                 R0           south row, western pair, east
``u_bank2``  225.873, 33.984                                 MY           south row, eastern pair, west
``u_bank3``  252.593, 33.984                                 R0           south row, eastern pair, east
``u_bank4``  156.207, 147.984                                MY           north row, western pair, west
``u_bank5``  182.927, 147.984                                R0           north row, western pair, east
``u_bank6``  225.873, 147.984                                MY           north row, eastern pair, west
``u_bank7``  252.593, 147.984                                R0           north row, eastern pair, east
===========  ==============================================  ===========  =============================

The estimator and the return select registers lie between the rows, the
register block and the reset root north of them, and dispatch, merge and the
stream ports south of them. The sample bus to the northern partitions runs
between the pairs, so a return never passes through a plain channel between
partitions. Top signals may cross the partitions on M7.

Clock structure
---------------

``clk`` enters at the north edge and runs down the column to a balanced tree
for the top's registers, the banks and the four partition clock pins. Each
partition's own insertion delay comes from its timing view, and the top's tree
reaches each partition's clock pin earlier by that amount, so that the
registers on the two sides of every partition port see the same arrival within
30 ps. ``axil_clk`` drives only the register block; its tree gets a root delay
that matches ``clk``'s insertion at the crossing registers within 30 ps.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, and its pins are
the M6 straps. The top adds M7 straps over the whole die, which reach the
partitions' M6 pins, and M8 and M9 straps. The chip feeds the block's M9
straps at bumps 50 um apart for each rail, VDD and VSS offset by 25 um. The
top's M8 and M9 straps of each rail stand 10 um apart, so that every bump
lies on a crossing of an M8 and an M9 strap of its own rail, and its M7
straps stand 5.4 um apart. Run pusch-7 gives the drop of each grid that was
tried on the way.

Static IR drop is shared between the levels, since their drops add: 2.0% for
the top and 1.0% for a partition, 3% in total. The macros count 3 mW for each
``fakeram_256x128`` and 1 mW for each ``fakeram7_256x32``, which are
estimates. A partition then carries at least 7 mW of macro power, and the top
24 mW in its banks plus four partitions, each with the power of its own
sign-off run.

Budgets
-------

============================================================  ==========================================
item                                                          budget
============================================================  ==========================================
setup                                                         1.0 ns at SS with 30 ps uncertainty and 5% OCV; ``axil_clk`` 2.0 ns
hold                                                          SS and FF, 8 ps uncertainty
south inputs (``s_smp_*``, ``s_est_*``, ``m_sym_tready``)     400 ps input delay
south outputs                                                 450 ps output delay
``s_axil_*``, ``axil_rst_n``                                  1.1 ns each way on ``axil_clk``
other ports in ``func``                                       40% input and 45% output delay
``shift``                                                     10 ns, scan ports 40% each way
driver and load                                               ``BUFx2_ASAP7_75t_R``, 10 fF
partition ports                                               0.4 ns of each port path inside, 0.6 ns outside
estimate read                                                 7 cycles for every bank and partition pair
SLVT                                                          at most 28% of cells at each level
partition utilization                                         54%, between 53% and 55% after routing
clock arrival                                                 within 30 ps across every partition port and every ``axil_clk`` to ``clk`` crossing
plain channels between partitions                             at most 10 um
throughput                                                    at least 240 REs per 1,000 cycles per lane
IR drop                                                       top 2.0%, partition 1.0%
cells                                                         top 17,000 and partition 27,000 planned; the size check allows 1.5 times the settings of 34,000 and 54,000
============================================================  ==========================================

The partition's port budget follows from the top's pipeline: every partition
port is registered on both sides, so a port path runs from a register in one
level to a register in the other. Of the 1.0 ns, 0.4 ns is left to the
partition (its pin to or from its register) and 0.6 ns to the top, which
carries the longer wire across the column.

Two-lane derivative
-------------------

The derivative ``pusch_l2`` carries three 100 MHz carriers. It is the same
design with two branch lanes in every partition, built from the same sources
and tested by the same testbench. Its design descriptions
(``designs/pusch_l2.json`` and ``designs/detector_l2.json``) define
``PUSCH_LANES`` as 2, which sets ``DET_LANES`` in ``pusch_pkg``, and the
register block's ``INFO`` reports the count. The module names stay ``pusch``
and ``detector``, so a chip takes one build or the other. ``make LANES=2``
builds it in ``build/pusch_l2`` and ``build/detector_l2``, and its sign-off
names are ``pusch_l2`` and ``detector_l2``.

Clocks, modes, ports, budgets, routing layers, IR shares, the 7-cycle
estimate read and the SLVT cap are the release's. These differ:

=========================  ==========================  ================================  ======================================
item                       release                     derivative                        reason
=========================  ==========================  ================================  ======================================
lanes per partition        1                           2                                 three carriers need 275 REs per 1,000 cycles
throughput goal            240 per lane                240 per lane and 275 in all       three carriers
``cells`` setting          top 34,000, partition       top 52,000, partition 71,000      twice the measured sizes
                           54,000
partition outline          127.98 um square            135.54 um square                  54% routed utilization
top outline                425.52 x 265.94 um          449.71 x 281.06 um                two partitions, channel, 1.6 times
M7 straps                  0.544 um every 5.4 um       0.544 um every 2.7 um             partition current (DR-18)
M8 and M9 straps           1.6 um every 10 um          2.0 um every 10 um                partition current (DR-18)
bumps                      48 VDD, 45 VSS              48 VDD, 45 VSS, 10 um NE          wider die (DR-18)
frozen table               ``flow/pins.tsv``           ``flow/pins_l2.tsv``              outline and pin positions
=========================  ==========================  ================================  ======================================

With two lanes a chunk takes 2,032 lane cycles (Derived sizes), so four
partitions finish 496 REs per 1,000 cycles, 248 per lane. The workload run
measures 496.3 (run detector_l2-1), against the goals of 240 per lane and
275 in all.

The derivative's sizes were measured, not planned. The two-lane partition
synthesizes to 35,082 cells (35,076 without buffers and ties), 23% more than
one lane, and the top's own logic to 26,095 cells, 40 more than in the
release, since the top is the same but for the lane count in ``INFO``.

Its floorplan follows the release's rules. The partition keeps its macro
columns on the west edge and its pins on the east edge in the release's
order. Its first layout (core 133.92 um) routed at 53.7%, from which the
core was sized to 133.38 um (247 row pairs), a die of 135.54 um, routed at
54.1%. The placer puts the two lanes next to the sample macros' pins in the
south half, the tail and output east of them toward the stream pins, and the
estimate unit and its request ring in the north, next to the estimate pins
(cell centroids of the placed partition). The top's die is two partitions
and a channel of 9.98 um high, lowered onto the M4 tracks, and 1.6 times as
wide. The banks keep the release's arrangement in the wider middle column of
178.63 um.

==================================  =======================================  ==============================
figure                              derivative                               source
==================================  =======================================  ==============================
partition cells after synthesis     5,315.4 um2                              floorplan log
after scan                          5,866.7 um2 (+10.4%)                     floorplan log
routed                              6,402.1 um2 (+9.1%)                      final log
partition core                      133.38 x 133.38 um, 17,790.2 um2         run detector_l2-1
partition die                       135.54 x 135.54 um, 18,371.1 um2         run detector_l2-1
routed partition utilization        54.1%                                    run detector_l2-1
channel between stacked partitions  ``H - 2h`` = 9.98 um                     floorplan log
die                                 449.71 x 281.06 um, 126,396.8 um2         run pusch_l2-2
middle column                       ``W - 2h`` = 178.63 um                   floorplan log
top cells routed                    32,918 cells, 5,242.1 um2                final log
==================================  =======================================  ==============================

===========  ================================  ===========
instance     origin (um), derivative           orientation
===========  ================================  ===========
``u_det0``   0.000, 0.000                      R0
``u_det1``   0.000, 145.524                    MX
``u_det2``   314.172, 0.000                    MY
``u_det3``   314.172, 145.524                  R180
``u_bank0``  166.791, 41.568                   MY
``u_bank1``  193.511, 41.568                   R0
``u_bank2``  239.481, 41.568                   MY
``u_bank3``  266.201, 41.568                   R0
``u_bank4``  166.791, 155.568                  MY
``u_bank5``  193.511, 155.568                  R0
``u_bank6``  239.481, 155.568                  MY
``u_bank7``  266.201, 155.568                  R0
===========  ================================  ===========

A two-lane partition draws 30.8 mW on the top's workload, against 25.6 mW
with one lane, and the top's drop analysis takes that current at the
partition's own node. The derivative's grid therefore has M7 straps every
2.7 um and M8 and M9 straps of 2.0 um, the kit's widest on those layers,
with an M8 strap of its rail under every bump, and its own bump array,
10 um east and north of the release's, so that the nearest bump of each rail
lies within 21.5 um of every partition's centre. Run pusch_l2-1 judged four
grids on the derivative's floorplan before its freeze: the release's grid
gave 1.85% on VDD and 1.61% on VSS, and the chosen one 1.33% and 1.15%,
against the top's share of 2.0%.

The estimate read stays 7 cycles for every bank and partition pair. The
longest request and return wires grow with the column, but every register
of the read path keeps its place, and the gate-level run of the routed
derivative measures 7 cycles for all 32 pairs (``make LANES=2
check-latency-gates``).

Faster speed grade
------------------

The speed grade ``pusch_fast`` is the one-lane release timed at 1.125 GHz,
so that a chip whose baseband clock runs at that rate serves three carriers
with the release's smaller die. Its RTL, testbench, outline, macro places
and pins are the release's, and it replaces the release's block without a
floorplan change. ``make GRADE=fast`` builds it in ``build/pusch_fast`` and
``build/detector_fast``, and its sign-off names are ``pusch_fast`` and
``detector_fast``. The grade is chosen on the command line, as the lane
count is: its constraints (``constraints/pusch_fast.sdc``,
``constraints/detector_fast.sdc``) set the period and the partition's port
budgets and then read the release's, and its layout settings
(``flow/*/settings_fast.tcl``) come over the release's. No source file
changes between builds.

========================  ============================  ================================  ==========================================
item                      release                       speed grade                       reason
========================  ============================  ================================  ==========================================
``clk``                   1.0 ns                        0.888 ns                          1.125 GHz, rounded down to whole ps
``axil_clk``              2.0 ns                        1.776 ns                          ``clk`` divided by two, as in the release
throughput goal           240 per lane                  240 per lane and 245 in all       275 M REs/s at 1.126 GHz
partition inputs          0.4 ns inside, 0.6 outside    0.388 ns inside, 0.5 outside      measured use inside, see below
partition outputs         0.4 ns inside, 0.6 outside    0.308 ns inside, 0.58 outside     measured use inside, see below
partition setup repair    LVT and RVT                   SLVT freed, same footprint        DR-19, DR-20
                                                        first, ceiling 54.8%
pins                      pin placer                    placed from ``flow/pins.tsv``     the grade's netlist differs
========================  ============================  ================================  ==========================================

Uncertainty (30 ps setup, 8 ps hold), OCV of 5%, the SRAMs' doubled derate,
the south-stream budgets (400 ps in, 450 ps out, absolute), the AXI4-Lite
budgets (1.1 ns each way), scan shift at 10 ns, the routing layers, the IR
shares, the SLVT cap of 28% at each level, the 7-cycle estimate read, the
channel and the frozen table ``flow/pins.tsv`` are the release's. Power
rises with the clock, by about an eighth.

The release's workload run finishes 248.2 REs per 1,000 cycles with one
lane, which is 279 M REs/s at 1.125 GHz. The grade's goals are at least 240
per lane and 245 in all, the 275 M REs/s that three carriers need at
1.126 GHz.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides, so a port path runs from
a register in one level to a register in the other, and each level closes
its share. At the release's 1.0 ns the partition kept 0.4 ns and the top
0.6 ns. Routed at release 1.0, the partition used at most 342 ps of its
share on an input (``scan_en`` to a clock gate's test enable, 58 ps to
spare) and 252 ps on an output (``out_last``, 148 ps to spare). At
0.888 ns an input keeps 388 ps inside, 46 ps over that use, and leaves
500 ps to the top. An output keeps 308 ps inside, 56 ps over its use, and
leaves 580 ps to the top, which carries the longer wire across the column
to the merge and request registers. Flat timing of both levels judges the
sum of the two sides (Flat timing in the integration notes).

Timing closure
~~~~~~~~~~~~~~

Synthesis maps for the grade's period, and the layout flow then chooses
cells by slack. At both levels SLVT is kept out of synthesis's flops and
priced high in its logic, and the layout's setup repair frees it, without
the smallest drives (``*x1p*`` and ``*xp*``). At the partition each setup
repair first swaps threshold voltages on the same footprint, so that the
outline's little room is kept, and only then sizes and buffers, under a
ceiling of 54.8% utilization for the 0.1 to 0.3 points that the routed
changes add. The top's repair frees SLVT for setup as in the release. The
SLVT share is printed after every stage (``Area: ... cells SLVT``).

The release's worst partition path, the estimate unit's square of the
first estimate word (22 cells, nine of them full adders), had +40.6 ps at
1.0 ns (run detector-5) and would have about -71 ps at 0.888 ns in the
release's cells (DR-19). Synthesis at 0.888 ns gives the partition 29,757
cells (28,610 in the release), 2.1% of them SLVT, and a worst estimate of
-70.3 ps on a lane's partial product (``g_lane[0].u_lane.l6_part_i``). Placement's repair gives +9.6 ps with
9.1% SLVT at 52.5% utilization, and the square is no longer among the worst
paths. The routed partition (commit 696511a) has +21.9 ps at SS in the
layout flow's final report, 10.2% SLVT and 54.4% utilization, and its worst
path is a lane's weight product (``g_lane[0].u_lane.w[7][3]`` to
``l8_wp_q[26]``). The top synthesizes to 26,688 cells (26,043), places at
-15.2 ps on the offset unit's multiplier, and is routed with +10.0 ps at SS
on the estimate stream's ``s_est_tvalid`` input, 8.1% SLVT. Sign-off
on release 1.2's build (commit 3b6d9fe, runs detector_fast-2 and
pusch_fast-2) gives the partition +26.9 ps and the top +13.0 ps at SS, on
the same two paths.

Every pin of both levels takes its place from ``flow/pins.tsv``. The pin
placer, which the release's flow runs, put the grade's stream pins
elsewhere, since the grade's netlist differs from the release's.

Spare cells and revision field
------------------------------

Each top has spare cells and a revision field that metal can set, so that a
later change can be made in the top's metal and via masks alone. Release
1.3 made ERRORS[3] so on each top. From release 1.4 that logic is in the
RTL, and every level is laid out again from it.
``make check-release`` holds each build's partition and top to the sums of
release 1.4 (netlists, routed DEF and GDS), and ``make check-release-bad``
must see that comparison reject a changed netlist and a changed GDS.

Revision field
~~~~~~~~~~~~~~

REVISION (INFO[15:8], interface page, Registers) comes from the module
``revision_field``, placed in the register block as ``u_regs.u_revision``.
Each of its eight bits has a
tie-high cell (``TIEHIx1``, ``g_bit[i].u_high``) and a tie-low cell
(``TIELOx1``, ``g_bit[i].u_low``). Release 1.4 reads 0x02: bit 1 from its
tie-high cell, every other bit from its tie-low cell. The spare stage places the two cells of a bit side by side
beside the register block and fixes them, so that a metal change moves the
bit from one cell to the other by moving one net.

Synthesis must not fold the constant into the read multiplexer. A folded tie
drives nothing that reaches the read data, and moving it in metal would
change nothing. Equivalence cannot catch this, since the RTL reads the
same value either way. Synthesis therefore keeps the tie cells and their nets as they
are, and each bit reaches the read data register through the read
multiplexer. ``make check-revision`` (``scripts/trace_revision.py``, one of
``make checks``) follows every bit on the routed top's netlist from the tie
cell that gives its value to
``u_regs.s_axil_rdata[8+i]`` and fails when a bit ends anywhere else. Its
bad case, ``make check-revision-bad``, ties the loads of bit 3 to a
constant, as folding would, and the trace must fail on that bit.

Spare cells
~~~~~~~~~~~

A stage of the top's placement (``flow/pusch/spares.tcl``) adds the spare
cells after the first global placement, ahead of the scan stitch and the
clock tree. They stand in clusters of 11 RVT cells, side by side on one
row:

==============================  =====  ==============================================
cells                           count  use
==============================  =====  ==============================================
``SDFHx1``                      1      scan flop
``NAND2x1``, ``NOR2x1``         1 ea.  two-input gates
``AOI21x1``, ``OAI21x1``        1 ea.  AND-OR and OR-AND inverters
``INVx1``, ``INVx3``            1 ea.  inverters of two drives
``BUFx2``, ``BUFx4``            1 ea.  buffers and repeaters
``TIEHIx1``, ``TIELOx1``        1 ea.  constants, and the tie-low cell holds the cluster's unused inputs
==============================  =====  ==============================================

===========================================================  ========  ==================
place                                                        clusters  spare flops on
===========================================================  ========  ==================
50 um grid over the column between the partitions, centred   15        ``clk``
around the register block (``u_regs``)                       4         ``axil_clk``
around the status counters (``u_status``)                    4         ``clk``
around the dispatcher (``u_disp``)                           4         ``clk``
around the merge (``u_merge``)                               4         ``clk``
total                                                        31        27 ``clk``, 4 ``axil_clk``
===========================================================  ========  ==================

The 31 clusters hold 341 cells, about 1.3% of the top's own cells in the
development build. The grid covers the whole column, since a change can
touch any of the top's logic. The four units get four more clusters each,
at 12 um east or west and 12 um north or south of the mean place of their
cells after global placement, because a late change most likely touches a
register field, a status flag, the slot sequence or the output order.

Every input of a spare gate is tied to its cluster's tie-low cell, and
every output is left open. All spares are fixed in place, and the gates and
tie cells are kept out of repair, resizing and removal (don't touch). A
spare flop has its data input tied low and its scan enable on ``scan_en``.
The scan stitch takes it into the chains, and the clock tree clocks it by
``clk`` from the nearest ungated leaf. The four flops around the register
block are clocked by ``axil_clk`` instead, so that a change can add a
register bit there. A change that uses a spare flop therefore finds it
tested in shift and its clock already balanced.

Layout settings
~~~~~~~~~~~~~~~

The spare flops add loads to ``scan_en`` and to the tree of ``clk``, which
moved two kinds of path at the partition pins. On the two-lane and
speed-grade tops, the branch that the clock tree step gives the partitions'
scan enables hung deep in the placed enable tree and missed the top's share
of the port path (Partition port budgets). On these two tops the branch
leaves the ``scan_en`` port ahead of placement repair instead.

The clock arrival at the partition ports (Clock structure) is judged timed
flat across both levels, since the layout tool's reading from the
partitions' views differs from it by up to 20 ps. Where a partition's
registers stood more than 30 ps from the top's port registers beside it,
its clock pin gets delay buffers (BUFx2, LVT) after the tree:

===========  ======================================  ==========================================================
top          delay buffers                           flat arrival at SS without them
===========  ======================================  ==========================================================
release      one on each partition                   top registers up to 34.8 ps late (pusch-11)
derivative   none                                    within 23.7 ps (build of commit a52869e)
speed grade  two on ``u_det0``, one on each other    partitions up to 40.9 ps early (build of commit d82be1e)
===========  ======================================  ==========================================================

On the speed grade, paths from the estimator's clock-gated prefetch
registers into the correlator met setup at global route or missed it by up
to 25.5 ps on the extracted routes, as the repair behind the tree came out.
Its routed stage therefore swaps threshold voltages on the same footprint,
to 5 ps of margin, before hold repair, which keeps every pin and route.

Metal-only change
-----------------

A change in metal alone reads the top's routed database, takes the free
spare nearest to where each gate is needed (a spare is free while its inputs
hang on its cluster's tie), and routes only the changed nets again,
incrementally. No cell is added, moved, removed or resized, and a spare flop
that the change uses keeps its clock, scan enable and place on its chain. A
change that cannot close in metal is reported as such and is not made in
other layers.

Release 1.3 made ERRORS[3] and REVISION 0x01 so on the three tops
``pusch``, ``pusch_l2`` and ``pusch_fast``, as ``pusch_eco``,
``pusch_l2_eco`` and ``pusch_fast_eco``. Its patch (``eco/errors_stale.patch``) and make include
(``eco/eco.mk``), its change stage (``flow/pusch/change.tcl``,
``flow/pusch/change_report.tcl``) and its configurations
(``signoff/pusch*_eco.toml``, ``designs/pusch*_eco.json``) stay in the
tree, outside the build and CI. They run at commit 89c55ea, the release
notes give their results, and a later metal-only change can start from
them.
