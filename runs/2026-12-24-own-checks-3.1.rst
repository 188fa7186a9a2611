Own checks on release 3.1's layouts
===================================

Release 3.1 is release 3.0 changed in metal by ECO 2 (Specification, section ECO 2). The own
checks read release 3.0's layouts through fixed paths and took the scan chain lengths from the
stitching reports, which can't see a flop that a metal change stitches in later. We made the
checks that read layouts take the partition's layout from ``PARTITION_RELEASE`` beside the top's
``TOP_RELEASE``, and ``make own-checks-3.1`` runs them on ``build/teq_partition/metal`` and
``build/teq_top/metal`` into ``build/release_3.1``. The layouts were copied from the build that
made them and not rebuilt here.

Scan chains
-----------

For 3.1 the lengths are traced in the netlists, from each ``scan_in`` through the ``SCD`` pins
and any buffer, inverter or delay cell in the path to its ``scan_out``, and through the partition
instances at the top. Each chain must match the report plus the flops recorded for the change in
``eco/eco_2/scan_chains.tsv``, where ``spare_14_flop_0`` must follow
``u_sequencer.g_line[2].phase[1]$_DFF_PN0_`` in partition chain 2. Any other difference fails::

    scan-chains: teq_partition chain 2: 639 flops traced, 639 expected (638 reported and 1 added)
    scan-chains: teq_top chain 6: 639 flops traced, 639 expected (u_part1 chain 2)

On release 3.0's netlists the trace gives the reports' lengths exactly, and release 3.0's scan
shift still takes them from the reports.

Results
-------

Flat figures are the worst slack over both corners in functional mode, and the least headroom
is the smallest margin between a crossing's top share and its budget over all 1,920 crossings
(120 ports, two modes, two corners, four instances).

========================================  ==========================  ==========================
Check                                     Release 3.0                 Release 3.1
========================================  ==========================  ==========================
Partition chains 0 to 3                   638, 639, 638, 639          638, 639, 639, 639
Top chains 2, 6, 10, 14 (16 to 19)        638 (1446, 1446, 1447, 88)  639 (unchanged)
Scan shift, partition and top             PASS, PASS                  PASS, PASS
Four-state reset of the layouts           PASS, 700 cycles            PASS, 700 cycles
Gate-level runs (order, running)          8 of 8 pass                 0 of 8, see below
Top floorplan targets                     all passed                  all passed
Flat 115 MHz setup / hold                 +1.334 / +0.123 ns          +1.333 / +0.123 ns
Flat 115 MHz least headroom               0.584 ns                    0.585 ns
Flat 130 MHz setup / hold                 +0.331 / +0.123 ns          +0.330 / +0.123 ns
Flat 130 MHz least headroom               0.465 ns                    0.463 ns
Crossing violations, both grades          0                           0
Skew of clk at slow, all / one partition  0.566 / 0.284 ns            0.567 / 0.286 ns
Largest crossing skew, both grades        0.405 ns of 0.800           0.407 ns of 0.800
Spare flops on the ungated tree           23 of 24, 45 of 45          22 of 24 + 1 in use, 45
Spare distance, partition / top           133.7 / 131.7 um            133.7 / 131.7 um
========================================  ==========================  ==========================

The worst 115 MHz crossing is still ``u_part2`` ``scan_out[1]`` and the worst at 130 MHz is
``u_part3`` ``rst_n``. ``make flat-inputs`` found that all six flat sessions linked
``build/teq_partition/metal/final.v`` into ``u_part0`` to ``u_part3`` with that layout's max and
min SPEF and the changed top with its own. A stale SPEF can't pass unseen anyway, because the
ECO's new nets would then drive loads without parasitics and stop the session.

Spare cells
-----------

A spare cell with a pin on a net other than its cluster's ties and a flop's clock now counts as
in use. On 3.1 that is ten cells of clusters 10, 14 and 15, among them ``spare_14_flop_0``.
Spare leaves counts that flop as cluster 14's spare no longer and fails if it leaves the ungated
tree. It is still on ``clknet_leaf_65_clk``. Spare distance keeps the used cells in their
clusters' mix and place, counts the flop among the registers (2,555), and passes at 133.7 um.
It also reports that the registers round the configuration block are now up to 226.8 um from a
cluster with a free flop (from ``u_config.req_wdata[8]``), so a later change that needs a
register there will need a longer wire.

Failing cases
-------------

``make own-checks-3.1-bad`` passed. The changed partition's scan shift with chain 2 stated as
638 flops, the length in release 3.0's report, failed with ``chain 2: 354 of 704 bits did not
come out after 638 cycles``. The trace failed with one flop of chain 2 taken out, and spare
leaves failed with ``spare_14_flop_0`` cut from its clock. ``make flat-inputs-bad`` failed as it
should on tables held to another folder.

What failed or went unchecked
-----------------------------

All eight gate-level runs on 3.1 stop at cycle 563 with ``INFO reads layout revision 3 in bits
7:4, expected 2``, because the patched bench still expects revision 2. We left the bench as it
is, so the gate-level runs and the ``STALL`` bit remain unchecked on 3.1 until the bench patch
is written. The four-state check covers only the layouts on 3.1, since the patched RTL and its
synthesis were not run here. The changed top was routed with release 3.0's partition LEF (its
stage hashed ``build/teq_partition/views``). Its GDS takes the changed partition. The pins are
unchanged, but the two LEF files differ, and nothing here compares their obstructions.
