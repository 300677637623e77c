Detector run 2: routed partition and the bare handshake ports
==============================================================

With M6's reserve at 0.10 (run 1), the partition routed with no violation,
fill in every row and the taps kept. The extracted timing of the flow and of
the sign-off's slack check agreed within a few picoseconds:

===================  ===========  ============
Figure               Flow         Sign-off
===================  ===========  ============
Setup WNS (SS)       +32.0 ps     +39.7 ps
Hold WNS (FF)        +10.2 ps     +9.9 ps
===================  ===========  ============

The slack check passed, and the electrical check failed on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 431 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: est_rsp_valid, in_valid, out_ready

Synthesis had put each of these handshake inputs straight onto an AND2 gate
(for example ``AND2x2 _53847_ (.A(_07428_), .B(in_valid))``), and none of the
repairs after it buffers a port. Every other port already met a buffer or an
inverter.

The routed change (flow/common/eco.tcl) finds each signal port whose loads,
or whose driver for an output, are not all buffers or inverters, and puts a
BUFx2 at it on the routed database. Every other cell is locked while the new
cells are legalized, and the wires of the two nets at each new buffer are
destroyed. Only those nets are then routed again, and the rows are filled
again. It found the same three ports, and the router ended with no violation.

=================  ==========  ==========
Figure             Before      After
=================  ==========  ==========
Bare ports         3           0
Cells              33,131      33,134
Router markers     0           0
Setup WNS (SS)     +32.0 ps    +32.0 ps
Hold WNS (FF)      +10.2 ps    +10.2 ps
=================  ==========  ==========

The change took 10 s. Whether the top sees these ports differently was not
checked here, since the top's views are written later.
