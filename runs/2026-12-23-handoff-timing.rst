Hand-off timing against sign-off
================================

On release 1.1's layouts the hand-off's own timing session (``timing.txt`` of
``make handoff``) read up to 0.109 ns less slack than sign-off's slack group
(``signoff run ... --only slack``) on the same layouts, where release 1.0 had
stayed within 40 ps. Two causes were found. One was in the hand-off SDC and is
fixed, the other is the extraction and stays.

Output delays
-------------

The partition's worst hold in the hand-off was its output ``cfg_rsp_rdata[6]``
(+0.307 ns at the slow corner), which sign-off times at +0.422 ns. The hand-off
SDC had taken the late arrival at the reference register off an output's
``-min`` delay and the early one off its ``-max``, as the router's timer reads
an output's reference pin. Sign-off's timer reads the reference pin on the side
of the check instead, the early arrival for hold and the late one for setup,
with no reconvergence credit. At the slow corner the reference register
``g_lane[2].u_lane.word[10]`` is reached at 1.108 ns early and 1.225 ns late,
and sign-off's hold slack is exactly the data's early arrival less the early
reference and the 0.05 ns uncertainty::

    1.5805 - 1.1083 - 0.0500 = 0.4222    (sign-off: 0.422308)

``scripts/handoff_sdc.tcl`` now takes the late arrival off ``-max`` and the
early one off ``-min``, as it already did for inputs. Timed with sign-off's own
parasitics in place of the hand-off's SPEF, the old SDCs left every output of
the partition 0.117 ns below sign-off in functional mode at the slow corner, and
the top's outputs 0.044 to 0.211 ns.
The new SDCs give every output port of both levels within 1.4 ps of sign-off
in both modes at all three corners, and the worst slack of every row within
1 ps.

Extraction
----------

The top's worst setup in the hand-off is the Welford stage's path from
``s3_delta_im[1]`` to ``s4_product_im[39]``, at +0.770 ns against sign-off's
+0.890 ns on the same endpoint (sign-off's worst, +0.879 ns, ends at
``s4_product_im[33]``). Stage by stage the same cells and edges are on both
paths, and every one is slower in the hand-off:

==============================  ===========  ===========  ==========
Part of the path                Hand-off     Sign-off     Difference
==============================  ===========  ===========  ==========
launch clock (14 buffers)       2.2320       2.1679       +0.0641
data path (36 stages)           7.2426       7.1265       +0.1161
capture clock                   2.0430       1.9874       +0.0556
reconvergence credit            0.1041       0.0996       +0.0045
library setup time              0.3373       0.3377       -0.0004
slack                           +0.7701      +0.8899      -0.1198
==============================  ===========  ===========  ==========

The loads differ, not the cells: ``clkbuf_2_0_0_clk`` drives 231.1 fF in the
hand-off and 196.8 fF in sign-off (+20 ps), and ``_28393_`` 42.9 fF and
42.4 fF. With sign-off's SPEF read in its place, the hand-off session gives
+0.8893 ns on this endpoint and +0.8780 ns on ``s4_product_im[33]``, so the
libraries, derates, uncertainty, netlist and constraints agree, and the whole
difference is the parasitics. The router's extraction of the top from
``final.odb`` and from ``final.def`` both give the capacitance of
``final.spef``, and with the
same rules file sign-off's extraction of the same DEF has less capacitance
(2.2% on the top, 3.0% on the partition, and 9.9% and 16.6% on the top's signal
and clock nets that use TopMetal1). Release 1.0's worst top path was the
accumulator SRAM's read, in which cell delay dominates. The Integration notes
now say why the two differ, by how much, and which figure to trust.

Before and after
----------------

``make handoff`` on the release 1.1 layouts before and after the change (slack
in ns; shift hold equals func hold in every row, and shift setup of the top is
within 4 ps in both):

=============  ======  ======  =====  ========  ========  =========  ========  =========
Level          Mode    Corner  Check  Sign-off  Before    Diff.      After     Diff.
=============  ======  ======  =====  ========  ========  =========  ========  =========
teq_partition  func    slow    setup  +0.452    +0.447    -0.005     +0.447    -0.005
teq_partition  func    slow    hold   +0.392    +0.307    -0.085     +0.402    +0.010
teq_partition  func    typ     setup  +0.756    +0.754    -0.002     +0.754    -0.002
teq_partition  func    typ     hold   +0.229    +0.171    -0.058     +0.229    +0.000
teq_partition  func    fast    setup  +0.926    +0.924    -0.002     +0.924    -0.002
teq_partition  func    fast    hold   +0.134    +0.101    -0.033     +0.134    -0.000
teq_partition  shift   slow    setup  +21.262   +21.208   -0.054     +21.208   -0.054
teq_partition  shift   typ     setup  +22.972   +22.943   -0.029     +22.943   -0.029
teq_partition  shift   fast    setup  +23.971   +23.956   -0.015     +23.956   -0.015
teq_top        func    slow    setup  +0.879    +0.770    -0.109     +0.770    -0.109
teq_top        func    slow    hold   +0.370    +0.359    -0.011     +0.376    +0.006
teq_top        func    typ     setup  +2.603    +2.574    -0.029     +2.574    -0.029
teq_top        func    typ     hold   +0.213    +0.199    -0.014     +0.214    +0.001
teq_top        func    fast    setup  +3.179    +3.163    -0.016     +3.163    -0.016
teq_top        func    fast    hold   +0.125    +0.112    -0.013     +0.128    +0.003
=============  ======  ======  =====  ========  ========  =========  ========  =========

``make handoff`` took 3 minutes 24 seconds the first time, with sign-off's slack
group on both levels (82 s at the top), and 55 seconds after the change, when
sign-off's reports were still current. Flat timing and clock skew passed in
both calls.

Not checked
-----------

No extraction was compared with a field solver, so which of the two extractors
is nearer the silicon is not known. The sessions with sign-off's parasitics
were a diagnosis and are not part of the flow. Flat timing and the flow's own
repairs still read an output's reference pin as the router's timer does, which
is tighter than sign-off. Release 1.0's layouts were not timed again.
