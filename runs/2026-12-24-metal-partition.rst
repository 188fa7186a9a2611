Metal-only stage of the partition
=================================

Until now only the top could be changed in metal. ECO 2 is a change of the partition, so the
partition got a stage of its own, made from the top's with the same refusals and checks. It edits
release 3.0's routed partition (``build/teq_partition/final.odb``), routes the changed nets with
every other wire held, and writes ``build/teq_partition/metal/``. The figures below are the
stage's own, on its extraction with the 130 MHz constraints.

Rehearsal
---------

``tests/metal/partition_spare_inverter_to_spare_nand.edit`` lets cluster 0's spare inverter drive
an input of the spare NAND beside it, so the function is unchanged. ``make metal-partition`` gave::

    metal: 2 nets changed, 1 released over their pins, 3 rerouted, 0 router violations, 0 antenna violations, 24 s

The inverter's output lay under ``_11592_``, which the stage released and routed again. No net
outside the three moved. ``make base-layers-partition`` found all 10 base layers equal to the
routed partition's GDS in 31 s.

==================  ================  ================
Figure              Routed partition  Changed partition
==================  ================  ================
setup, slow corner  +0.331 ns         +0.331 ns
hold, slow corner   +0.384 ns         +0.384 ns
setup, fast corner  +0.817 ns         +0.817 ns
hold, fast corner   +0.124 ns         +0.124 ns
shift hold, fast    +0.124 ns         +0.124 ns
==================  ================  ================

``make views-metal-partition`` wrote the LEF and the three Liberty views, each corner in a session
of its own. The LEF's outline and all 122 pins equal release 3.0's. The slow view equals the
released one apart from its first line, and three table values of the typical and fast views
moved by 0.00001 ns.

The spoiled inputs failed as they must::

    base_layers: 5 of 10 base layers differ                              (base-layers-partition-bad)
      HELD NET MOVED  NETS         _00001_  (wiring)                       (rerouted-nets-partition-bad)
    metal: 3 cells added, removed, moved or remastered after the edits   (metal-cells-partition-bad)
      PIN CHANGED  pin cfg_req_addr[0]: ports differ, 1 shapes lost ...    (pins-metal-partition-bad)

ECO 2
-----

``make metal-partition METAL_EDIT=eco/eco_2/teq_partition.edit`` was refused in the edit session::

    metal: clock net clknet_leaf_1__00166_ lies over a pin of spare_15_nand2_1

Line 31 of the edit, ``connect spare_15_nand2_1 Y eco2_stall_next``, connects the NAND's output at
(1202.709, 349.938) um. A Metal2 wire of the clock leaf net ``clknet_leaf_1__00166_`` runs over it
(x 1202.78 to 1202.98 um, y 338.42 to 353.74 um), and the stage never releases a clock net, as in
the top's. Up to that point all 58 operations were accepted, each of the 27 changed nets had one
driver, no cell had changed and 8 signal nets had been released. No other clock net lies over a
pin that the edit connects. In the partition, 10 spare gate outputs lie under a clock net, in
clusters 10, 14 and 15 those of ``spare_15_nand2_1`` and ``spare_14_inv_0``. The nearest free NAND
gates with a clear output are ``spare_12_nand2_0`` and ``spare_12_nand2_1``, about 142 um from
``spare_14_flop_0``. The edit was left as it is.

To see whether the rest of ECO 2 routes, we ran a copy with ``spare_12_nand2_0`` in place of
``spare_15_nand2_1`` (not committed). With Metal2 as the lowest routing layer, as in the top's
stage, the router found no access point for ``_17377_/A1`` on ``_03012_``, a net that the edit
extends. The partition's own route and ECO use Metal1 as well, and with Metal1 the copy gave::

    metal: 28 nets changed, 8 released over their pins, 36 rerouted, 0 router violations, 0 antenna violations, 22 s

with all 10 base layers equal, setup +0.329 ns and hold +0.383 ns at the slow corner, setup
+0.818 ns and hold +0.124 ns at the fast one. The rehearsal gave the same figures on both
routing settings.

Not run
-------

The changed partition's figures are the flow's, not sign-off's. No simulation or equivalence check
of ECO 2's netlist was run, since the edit did not pass the stage. The top's GDS and sign-off still
read the released partition, so nothing yet takes a changed partition into the top.
