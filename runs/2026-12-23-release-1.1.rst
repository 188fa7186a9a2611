Release 1.1
===========

Release 1.0 could only be changed with every layer made again, and nothing on the part said
which metal revision it carried. Release 1.1 adds clusters of spare cells to both levels, a
four-bit layout revision in ``INFO`` that reads 1, and a metal-only change stage for the routed
top, which was rehearsed once on a scratch build. The outlines, the pin order and the port
budgets are those of release 1.0.

Spare cells
-----------

A stage after global placement (``flow/teq_*/spares.tcl``) legalizes the registers, picks a
site for each 250 um square that holds registers, draws it towards them, adds sites at the
farthest register until every register lies within 140 um of one, and places a cluster of 13
cells around each site (Specification, section Spare cells). The first try placed the clusters
on the registers as global placement left them. At the top, 27 registers then sat on the
partitions, and the legalizer moved 43 to the north edge, so the stage asked for 58 clusters
(3.0% of the cells). Sites chosen among legal registers brought it to 41.

The check ``make spare-distance`` on the routed layouts::

    spare-distance: teq_partition: 21 clusters of 13 cells, 273 cells, 2536 registers, cluster spread 22.8 um
    spare-distance: teq_partition: largest distance 128.6 um, from u_history.g_delay[1].product_half[6]$_DFF_P_ to spare_11, limit 150 um: pass
    spare-distance: teq_top: 41 clusters of 13 cells, 533 cells, 4424 registers, cluster spread 30.4 um
    spare-distance: teq_top: largest distance 136.4 um, from u_score.u_accum.g_macro[0].u_sram.rdata[46]$_DFF_P_ to spare_26, limit 150 um: pass

``make spare-distance-bad`` removes the cluster nearest to the most registers from a copy of
each DEF, and the check then fails at 192.5 um in the partition and 210.8 um at the top.

The revision's tie cells changed the top's netlist, and the pin placer then gave a different
pin order on the east edge. The top floorplan now places every pin where release 1.0 had it,
from ``flow/teq_top/pins.tcl``, generated from that release's routed DEF, and the pin order
file of the hand-off equals release 1.0's at both levels.

Open outputs under other wires
------------------------------

The first rehearsal stopped in the router with no access point on the unused tie cell of
revision bit 0: two other nets' Metal2 ran over its output, which had been open when the layout
was routed. Metal2 and Metal3 were then kept clear over every open spare output. That left 45
router violations in the partition and 232 at the top, all between the reservations and the
clusters' own tie nets, so the reservations were kept only over the four unused revision
outputs. A change that connects a spare output instead releases the nets over the middle of
that pin and routes them again with the changed nets. The test edit
``tests/metal/spare_inverters_to_spare_nands.edit`` (four spare inverters driving spare NAND
gates) released 4 nets, changed 8 and rerouted 12, with no router violation, in 36 s.

Before and after
----------------

Release 1.0 figures are from the record "Closure of both levels". Release 1.1 figures are from
the whole sign-off runs of the layouts of commit c562357, which renewed runs/signoff.csv, and from
``make own-checks`` on the same layouts.

==========================  ================  ================  ================  ================
Figure                      Partition 1.0     Partition 1.1     Top 1.0           Top 1.1
==========================  ================  ================  ================  ================
setup, slow corner          +0.470 ns         +0.452 ns         +0.715 ns         +0.879 ns
hold, fast corner           +0.133 ns         +0.134 ns         +0.125 ns         +0.125 ns
shift setup                 +20.966 ns        +21.262 ns        +6.860 ns         +7.325 ns
static drop, VDD            0.034%            0.046%            0.34%             0.34%
cells placed                19,351            19,570            30,943            31,136
spare cells (clusters)      none              273 (21)          none              533 (41)
largest register distance   --                128.6 um          --                136.4 um
power                       19.66 mW          19.95 mW          104.53 mW         104.72 mW
DRC, LVS                    0, clean          0, clean          0, clean          0, clean
==========================  ================  ================  ================  ================

Flat timing across both levels (``make flat-timing``) gave func setup +0.470 ns and hold +0.128
ns, against +0.434 ns and +0.129 ns for release 1.0, shift setup +7.321 ns, 0 of 1,920 crossings
over budget and the least headroom 0.453 ns (``scan_in[0]`` into ``u_part3`` in functional
mode, runs/flat-crossings.rst), against 0.555 ns on the reset for release 1.0. The clock skew
check gave a largest crossing skew of 0.382 ns against 0.8 ns (0.313 ns for release 1.0). Flat
timing now lists the spares' open outputs among the drivers without parasitics, and the clock
skew check leaves out the 125 spare flops whose clocks are tied low and counts them.

Rehearsal of a metal-only change
--------------------------------

On a scratch copy of the checkout with ``tests/metal/layout_revision_2.patch`` applied (RTL and
testbench at revision 2, and the top's sign-off reading the patched layout with a ``[frozen]``
section against the release DEF), the following was run::

    make synth-top SYNTH_THREADS=4
    make metal-top METAL_EDIT=tests/metal/layout_revision_1_to_2.edit
    make base-layers base-layers-bad rerouted-nets-bad
    signoff run signoff/teq_top.toml --only GROUP --out build/signoff/rehearsal_GROUP -j 4 -v

on a copy of the build folder that held release 1.1's routed top. The stage was that of commit
ee6ec5f. The later stage, which also releases nets over newly connected pins, released one net
on the same edit (``_00923_`` over the read gate's pin) and routed it back onto its own wires,
so its DEF equals the rehearsal's.

=================================  =============================================  ========
Step                               Result                                         Time
=================================  =============================================  ========
synthesis at revision 2            23,476 cells, 4,424 registers                  5 s
metal-only change                  4 nets changed, 4 rerouted, 0 router and 0     24 s
                                   antenna violations
base layers (start and patched)    all 10 base layers equal                       2.5 min
base layers with a moved inverter  5 of 10 base layers differ (fails)             2.5 min
sign-off ``logic``                 PASS, 6 checks (``frozen`` 5 of 5)             182 s
sign-off ``timing``                PASS, 8 checks, setup +0.879 ns, hold +0.125   133 s
                                   ns
sign-off ``routing``               PASS, 0 router violations                      118 s
sign-off ``lvs``                   PASS, 12 of 12                                 319 s
sign-off ``drc``                   PASS, 0 violations of 862 rules                1010 s
=================================  =============================================  ========

The frozen check's figures::

    pass base_layers: 0 changes
    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

``equiv`` proved all 4,424 registers of the patched netlist equal to the netlist synthesized
at revision 2, and ``rtl`` matched the revision 2 RTL. The rehearsal was not released, and main
reads revision 1.

Release runs
------------

Release 1.1 is commit b7a14c3. ``signoff run ... --release`` on its layouts, with the rehearsal
build kept apart::

    SIGNOFF PASS teq_partition: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS teq_top: 33 passed; not applicable: frozen

``record`` passed at both levels (16 and 17 figures within 2% of runs/signoff.csv), and
``levels`` at the top found the partition's whole run on the same GDS and RTL.

``make signoff handoff`` in a fresh clone of b7a14c3, with no build folder and an empty HOME,
took 43 minutes and exited 0::

    SIGNOFF PASS teq_partition: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS teq_top: 32 passed; not applicable: lock, frozen

``lock`` had nothing to compare, since the clone has no locked limits beside it. Every own check
passed, the routed top's DEF equals the one signed off here, and the hand-off's pin order files
equal release 1.0's at both levels. The hand-off's own timing session (``timing.txt``) came out
below sign-off's by up to 0.109 ns (top, func setup at the slow corner, +0.770 against +0.879 ns)
and 0.085 ns (partition, hold at the slow corner on ``cfg_rsp_rdata[6]``), where release 1.0 had
stayed within 40 ps. Both are on the safe side, and the cause was not looked into.

Release 1.0 still builds from its commit: ``make final-partition final-top`` in a fresh clone of
f3feded took 194 s and gave DEFs of both levels equal byte for byte to those built at the start
of this work from the release 1.0 flow, from which ``flow/teq_top/pins.tcl`` was generated. The
whole sign-off of that clone was not run again.

What was not run
----------------

The rehearsal ran no bench, gate-level simulation, power or drop on the patched layout, since
the change touches only the read path of ``INFO``. No metal-only change of the partition was
tried, since the stage is the top's. The spare outputs' reservations were judged by the router's
count alone. Nothing was run on silicon.
