Top run 8: recorded sign-off of release 1.0
===========================================

The top and the partition were rebuilt at commit 68f28ae, with the grid of
run 7 (grid C), in a clean checkout with an empty build folder
(``make all``). After the partition's recorded run (run 5 of the partition),
the top was signed off whole with ``signoff run signoff/pusch.toml
--record``. It passed every check, and its figures are the top's rows in
``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 143 s
   PASS  rtl          7 of 7 items passed, 782 s
   PASS  ir           2 of 2 items passed, 1776 s
   PASS  mutants      2 of 2 items passed, 2766 s
   PASS  drc          3 of 3 items passed, 3470 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pusch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every item that run 6 left open is closed here. equiv and rtl hold the
partitions' scan inputs at 0 as instance pins and pass, rtl on the
correlator's registers written element by element. rtl now pairs those
registers, but it does not prove them. It leaves 211 of its 24,933 compare
points to 64 random runs of 20,000 cycles, which found no difference. The
check's items and note in ``report.json``:

.. code-block:: text

   registers  pass  7327 of 7538 registers' next states proved equal to the RTL
   random     pass  0 differences from the RTL in 64 random runs of 20000 cycles
   note             not a full proof: 211 of 24933 compare points rest on 20000 random cycles (u_est.u_correlator.product_i[0][10], u_est.u_correlator.product_i[0][11], u_est.u_correlator.product_i[0][12] and 208 more)

The check's ``rtl/points.txt`` lists all 211 as undecided registers: bits 4
to 23 of the four ``u_est.u_correlator.product_i`` and the four
``product_q`` (160 points), bits 2 to 26 of the correlator's ``sum`` and bits
4 to 29 of ``u_est.u_offset.mul_p``. These are products and sums that
synthesis restructured, on which the comparison's prover gives no answer.
No equivalence run of the project covered the top at this run, since
``make equiv-detector`` proves only the placed partition, so these registers
have no proof from this run. ``make equiv-pusch``, added later, proves the
synthesized top at its outputs and macro pins with registers free, which
covers them only through what they drive.

power and ir run since the specification's limits dropped the decision
SRAM's macro power at the top; the top's drop is 1.49% on VDD and 1.12% on
VSS with grid C:

.. code-block:: text

   drop/VDD 1.4889 % (at most 2), 10.4 mV at u_det0 (63.99, 64.077)
   drop/VSS 1.1239 % (at most 2), 7.87 mV at u_det2 (361.53, 63.693)
   total 155.1 mW on the run test=workload, mode func, corner TT

The worst point of each rail is a partition's own node, at which the
analysis takes the partition's whole current; the top's own cells saw at
most 6.5 mV (0.93%) on VDD (``ir/VDD.voltage.csv``).

The goals check judged the die area, 113,164 um2 against 113,100 to
113,200 um2, and levels read the partition's passing run of the same GDS.

=========================  ===========  ===========
Figure                     Run 6        Run 8
=========================  ===========  ===========
Setup slack (SS)           +51.8 ps     +60.4 ps
Hold slack (FF)            +6.5 ps      +7.5 ps
Power (workload, TT)       --           155.1 mW
IR drop, VDD / VSS         --           1.49% / 1.12%
Coverage, lines/branches   98.9/98.1%   98.9/98.1%
Mutants, all / control     93% / 80%    97% / 85%
Cells, top (routed)        33,681       33,633
Die area                   113,164 um2  113,164 um2
=========================  ===========  ===========

Worst paths
-----------

=====  =====  ==========  =============================================  ===============================================
mode   check  slack       start                                          end
=====  =====  ==========  =============================================  ===============================================
func   setup  +60.4 ps    ``u_est.u_prefetch.g_entry[0].data[2]`` (SS)   ``u_est.u_correlator.product_i[0][21]/D``
func   hold   +7.5 ps     ``u_est.u_correlator.second_held[8]`` (FF)     ``u_est.u_prefetch.g_entry[0].data[13]/SI``
shift  setup  +4,648 ps   ``scan_lockup_2/Q`` (SS)                       ``u_det1/scan_in[0]``
shift  hold   +7.5 ps     the same path as in func (FF)
=====  =====  ==========  =============================================  ===============================================

The setup path is the correlator's 12 x 12 multiplier from a prefetched
estimate word, logic depth inside one cycle. The hold path is a scan hop
with no cell between the two flops: the launching flop sits behind the
correlator's second clock gate, the capturing one behind the prefetch
entry's gate, and the capture clock arrives 35 ps later. The hold
uncertainty of 8 ps and the flop's hold time take the rest, less 17 ps of
reconvergence pessimism. In shift the setup path is the lockup latch ahead
of ``u_det1``'s chain, with the 10 ns period's slack.

Release run
-----------

The release run of the same build compared the figures with this record.
It gave ``SIGNOFF PASS pusch: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``, with the same slacks.
