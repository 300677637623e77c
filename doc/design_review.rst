Design review
=============

The plan was reviewed against the requirements in two rounds, by reading, by
reviewers who had no part in it. Each finding below gives the case that fails,
its severity, the fix now in the specification or the reason for none, and the
test or run that covers it. The testbench runs are named by their plusargs
(``test=NAME``); unit tests are under ``tb/unit``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The kit's SRAM models OR each write into the old word, so the
       estimator's write-back of 0x3FF over 0x400 stores 0x7FF, and chunk
       j + 4's samples are ORed over chunk j's from the fifth chunk on.
     - serious
     - The project's own models of both macros, in ``macros/``: a write
       replaces the word, read data is unknown after a cycle with ``ce_in``
       low. Every simulation uses them and sign-off names them as the macro
       models.
     - ``sram_model_tb``; ``test=workload`` (ten chunks per partition)
   * - DR-2
     - Averaging the two DMRS estimates before the offset is known: at
       131 degrees between them the stored mean is 0.41 of the channel, and at
       180 degrees it is zero.
     - serious
     - No mean of the estimates is written. The second DMRS symbol only
       correlates, and its write-back keeps ``h1`` and replaces the inverse
       variance by the mean. Phases count from the first DMRS symbol.
     - ``test=small_offset``, ``test=large_offset`` (90% of the range),
       bit-exact, with the model's decisions error-free at high SNR
   * - DR-3
     - Chunk k of each carrier symbol to partition k mod 4, restarting per
       carrier: ``u_det0`` gets four chunks in thirteen, 201.5 REs per lane
       per 1,000 cycles.
     - serious
     - A free-running two-bit counter across carriers, symbols and slots picks
       the partition.
     - ``test=workload`` (three carriers, ``FIGURE re_per_kcycle``)
   * - DR-4
     - ``est_req_`` without flow control: two partitions on bank 5 in one
       cycle, and the loser's request is overwritten.
     - serious
     - Four-entry request FIFO per requester ahead of the arbiters, a credit
       counter in the partition, in-order service.
     - ``xbar_tb`` (five requesters on one bank, back-to-back requests);
       ``xbar_latency_tb`` (32 pairs, 7 cycles)
   * - DR-5
     - Leading guards passed before the new chunk's header and were derotated
       with the phasor of the chunk four places earlier.
     - moderate
     - The header goes out between REs 249 and 250 of the previous chunk.
     - Bit-exact comparison of every RE with a nonzero offset
       (``test=large_offset``)
   * - DR-6
     - No slot framing on the estimate stream: a core reset in the second DMRS
       symbol pairs every later slot's symbols wrongly.
     - serious
     - ``s_est_tlast`` marks a slot's last word. After a core reset the
       estimator discards up to the next ``s_est_tlast`` and the dispatcher
       waits for a slot-start beat of a ready slot. Snapshot at the first
       word, count check at the last.
     - ``test=reset_est``, ``test=reset_smp``
   * - DR-7
     - Counters and sticky flags on ``axil_clk`` miss one-cycle events on odd
       ``clk`` edges.
     - moderate
     - Counters and flags are kept on ``clk``; the register block reads them.
       Software and ``axil_rst_n`` clear them, a core reset keeps them.
     - ``test=registers``, ``test=reset_axil``
   * - DR-8
     - A partition core sized from the synthesized area ends at 60 to 67%
       utilization after scan and repair.
     - serious
     - The outline is set at RTL freeze from the routed area of the first
       full pass.
     - Floorplan check on the routed partition
   * - DR-9
     - A 250 um die with two stacked 115 um partitions leaves a 20 um
       channel.
     - moderate
     - Die height is twice the partition height plus 10 um, width 1.6 times
       the height.
     - Floorplan check in CI
   * - DR-10
     - Registers on both sides of a partition port about 5 um apart, with the
       partition's flops clocked 85 ps late: hold misses on ``est_rsp_data``.
     - moderate
     - The top's tree reaches each partition clock pin earlier by the
       partition's insertion delay; lockup latches at partition crossings of
       scan chains.
     - Flat timing at SS and FF in both modes; clock-arrival report
   * - DR-11
     - ``axil_clk``'s short tree against ``clk``'s long one misses hold into
       the core.
     - moderate
     - ``axil_clk``'s tree gets a root delay matched to ``clk`` at the
       crossing registers.
     - Sign-off hold in ``func``; clock-arrival report
   * - DR-12
     - The hold buffers on 1,104 bank inputs at FF were in neither the top's
       cell count nor its channels.
     - minor
     - Counted in the top's budget, channels about 10 um wide.
     - Cell counts of the first placement in the run table

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - After a core reset, samples can be paired with another slot's
       estimates for good: the estimator skips slot N + 1 and loads N + 2
       while the next slot-start sample beat belongs to N + 1.
     - serious
     - A slot number travels in ``s_smp_tuser[23:20]`` and ``s_est_tuser``. A
       slot is detected only when the two match; samples of an older slot are
       discarded to their ``s_smp_tlast``, and an estimate slot older than the
       samples is released unused.
     - ``test=slot_sequence``, ``test=reset_est``, ``test=reset_smp``
   * - DR-14
     - The end of a slot's samples was undefined, so either the banks were
       overwritten while symbols were still to come, or the block waited on
       itself and hung.
     - serious
     - ``s_smp_tlast`` marks the slot's last sample beat. The banks are
       released only after that beat and after every chunk of the slot has
       left its partition.
     - ``test=stalls`` (gaps between symbols), ``test=slot_sequence``
   * - DR-15
     - A slot with a wrong estimate count had no defined outcome and could
       shift every later slot.
     - serious
     - Such a slot is dropped: its samples are accepted and discarded up to
       their ``s_smp_tlast``, and only then are the next slot's estimates
       accepted.
     - ``test=slot_sequence`` with the ``bad_count`` case
   * - DR-16
     - The next slot's configuration reached partitions still finishing the
       current slot.
     - serious
     - The snapshot is taken at the next slot's first estimate word, which is
       accepted only after release, that is after the last soft symbol has
       left its partition.
     - ``test=qam`` (settings change between slots), ``test=reset_axil``
   * - DR-17
     - ``m_sym_tlast`` ended a chunk while words of two chunks interleave in
       the stream.
     - moderate
     - ``m_sym_tid`` carries the partition number, and ``m_sym_tlast`` ends
       the packet of that ``tid`` only.
     - Scoreboard check of order and ``tlast`` per ``tid`` in every run

Two-lane derivative
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - The release's worst drop, 1.49% at a partition's supply node where the
       analysis takes the partition's whole current, would reach 2.1 to 2.6%
       with a two-lane partition of an estimated 36 to 44 mW. The wider die
       also falls outside the release's bump list.
     - serious
     - The two-lane partition was measured on its first routed layout with
       the top's workload (30.8 mW). The derivative's top has M7 straps every
       2.7 um and M8 and M9 straps of 2.0 um every 10 um, an M8 strap of its
       rail under every bump, and its own array of 48 VDD and 45 VSS bumps.
       The shares stay 2.0% and 1.0%.
     - Run pusch_l2-1 (four grids judged on the derivative's floorplan
       before its freeze; 1.33% VDD, 1.15% VSS), and the power and ir checks
       of the recorded runs detector_l2-1 and pusch_l2-2

Speed grade
-----------

The plan's section on the 1.125 GHz speed grade was read against the
budgets with release 1.0's recorded figures. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - The partition's worst path, the estimate unit's square (22 cells,
       nine full adders), has +40.6 ps at 1.0 ns and about -71 ps at
       0.888 ns. The partition's layout flow kept SLVT on its don't-use
       list and synthesis prices leakage high (0.4% SLVT at release), so
       repair could only upsize.
     - serious
     - The grade's partition settings free SLVT, without the smallest
       drives, for every setup repair, as the top's flow does, and every
       stage prints the SLVT share against the cap of 28%.
     - Placed and routed setup of ``detector_fast`` at SS (stage logs and
       runs detector_fast-1 and detector_fast-2), and the SLVT count of each level in
       ``check-targets``
   * - DR-20
     - At the frozen outline the routed partition holds 5,360 um2 of cells
       at 54.1%, and 55% allows about 137 um2 more. A shorter period,
       upsizing and hold buffers at the faster corner all add area.
     - serious
     - Each setup repair of the grade's partition swaps threshold voltages
       on the same footprint first, and sizes and buffers only after that,
       under a ceiling of 54.8%. The utilization checks fail a placed or
       routed partition above 55%, and each is seen to fail on a copy of
       the partition crowded over it.
     - ``check-floorplan`` (placed partition, in CI) and ``check-targets``
       (routed partition), with their crowded cases; runs detector_fast-1 and -2
   * - DR-21
     - Register paths through the partition pins have at least +94 ps flat
       at SS at 1.0 ns, about -18 ps at 0.888 ns, and both ends sit at
       frozen pins.
     - moderate
     - The partition's budgets are re-split from the routed release's use
       of each side (Faster speed grade in the specification): inputs
       0.388 ns inside and 0.5 ns for the top, outputs 0.308 ns inside and
       0.58 ns for the top. Each level closes its share with cell choice
       and register placement near the pins.
     - Flat timing of ``pusch_fast`` per mode at SS and FF, with the worst
       partition-boundary path (``make GRADE=fast check-flat-timing``)

Metal-only change
-----------------

The plan's section on the spare-cell bases and the metal-only change was
read against the requirements, the interface and the testbench as built,
the top's RTL and layout flow, and the sign-off's rules for frozen designs,
equivalence and levels. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - Two bench expectations contradict the change. The bench's start
       fails every run when INFO[31:2] is not zero, and a changed one-lane
       top reads INFO as 0x101, so all eleven runs fail. The slot-sequence
       run's step with samples seven ahead of the held slot is a stale
       release and expects ERRORS 0 and then 0x5, where the change gives
       0x8 and then 0xD. The sign-off allows twelve runs, and eleven are
       used.
     - serious
     - The change's bench patch alters these two expectations, each with
       its reason, and nothing else that exists. Its new tests (a stale
       release sets ERRORS[3], write 1 to clear, a set and a clear at one
       edge, each reset alone in mid-traffic, an access in the first cycle
       after each reset, REVISION) form one new run. The base keeps the
       bench as it is.
     - The patch's two changed expectations (INFO at the bench's start,
       and the stale step of ``test=slot_sequence``, whose flag then stays
       set through the run's later reads of ERRORS, four reads in all) and
       ``test=errors_stale``, twelve runs in all on each changed top; the
       bench of each base unchanged
   * - DR-23
     - The base changes the top's RTL in sources that the partitions'
       bench reads, so the sign-off finds the partitions' recorded runs
       stale, and the release comparison fails the one-lane and two-lane
       tops against releases 1.0 and 1.1.
     - serious
     - The bases supersede the tops of releases 1.0 to 1.2, which stay
       buildable from their release commits. ``make check-release`` holds
       each partition to its release and each top to its frozen base's
       sums. The partitions' sign-off runs are made again at the base's
       commit.
     - The partitions' sign-off runs at the base's commit; ``make
       check-release`` with its bad case (``check-release-bad``)
   * - DR-24
     - The changed tops took the release names and folders. ``build/pusch``
       is held to the base's sums, so it cannot also hold the change, and a
       ``[frozen]`` table in the release configuration fails that
       configuration's own run. An ECO needs its own configuration with the
       same limits.
     - serious
     - The changed tops are ``pusch_eco``, ``pusch_l2_eco`` and
       ``pusch_fast_eco``, each with its own configuration and folder, and
       the bases keep the release names.
     - The changed tops' own names, configurations
       (``signoff/pusch_eco.toml`` and the two others) and folders
       (``build/pusch_eco`` and the two others), and their recorded runs
   * - DR-25
     - Keeping the revision tie cells does not keep the logic that reads
       them. Synthesis can fold a tie's constant into the read
       multiplexer, which leaves a tie that drives nothing live, and
       equivalence passes on the base either way. A single tie cell cannot
       change level in metal.
     - moderate
     - A wrapper with a tie-high and a tie-low cell for each bit, placed
       side by side beside the register block. Synthesis keeps the cells
       and their nets, and each bit's path from its tie cell to the read
       data register is traced on the routed base.
     - ``make check-revision`` on each routed base, with its bad case
       (``check-revision-bad``, one bit tied to a constant); the REVISION
       test at gate level on each changed top

Release 1.3 reached the top RTL of every build as a metal-only change. From
release 1.4 the change is in the RTL and every level is laid out again
(specification, Metal-only change), so DR-22 to DR-24 hold for release 1.3's
changed tops, whose configurations stand in the tree, outside the build and
CI. DR-25 holds for every top.

Findings on release 1.3
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-26
     - An estimate component at -2048, legal 12-bit input, squares to
       2^22, which the pass-1 energy kept in 22 bits and wrapped to 0. The
       RE's ``den`` was short by 2^22 w / 256, and every RE of the PRB came
       out wrong in both passes.
     - serious
     - The squares and their sum are 23 and 24 bits wide.
     - ``test=full_scale`` (an I and a Q component at -2048), which failed
       on the 22-bit squares
   * - DR-27
     - The ICI taps of k = -1 and +1 had the sign opposite to the DFT
       leakage, so pass 2 added those neighbours' interference a second
       time. At eps = 0.115 on 64-QAM the output was worse than pass 1. The
       case generator built its samples from the same taps, so its check
       passed.
     - serious
     - Taps ``round(2048 * (-1)^k * sinc(k + eps))``. The case generator
       forms every case's samples from the DFT of a time-domain symbol that
       carries the offset.
     - The generator's check that pass 2 lowers the large-offset case's
       error, and ``test=offsets``, both of which failed on the old taps
   * - DR-28
     - The FIFO and credit assertions of the prefetch, the crossbar ports
       and the crossbar had been taken out, and CI ran no unit test of
       DR-1 and DR-4. A partition request past its credits is dropped
       without a trace and the partition waits for good.
     - serious
     - The assertions hold from the first edge after a reset has acted.
       ``make ci`` runs every unit test with its verdict kept.
     - ``fifo_assertions_tb`` and ``make check-assertions-bad`` (each
       assertion seen to fire once), in ``make ci``
   * - DR-29
     - CI ran neither the early sign-off of the derivative and the grade
       nor the grade's equivalence and bench, against what the README
       said.
     - moderate
     - ``make ci`` runs the same checks for each build.
     - ``make ci``
