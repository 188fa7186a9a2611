Integration notes
=================

The TEQ top (``teq_top``) is delivered as a hard block with the four placed
instances of the partition (``teq_partition``) inside it. Chip integration
receives the views listed below, built by ``make handoff`` into
``build/handoff/`` from a clean checkout.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - GDS
     - ``teq_partition.gds`` (cells and SRAMs merged)
     - ``teq_top.gds`` (assembled with the partition's GDS)
   * - LEF
     - ``teq_partition.lef``
     - not built
   * - Liberty
     - ``teq_partition_{slow,typ,fast}.lib``, one corner per session
     - not built
   * - netlist
     - ``teq_partition.v`` (routed, with scan)
     - ``teq_top.v``
   * - parasitics
     - ``teq_partition.spef``
     - ``teq_top.spef``
   * - constraints
     - ``teq_partition.{func,shift}.sdc``
     - ``teq_top.{func,shift}.sdc``
   * - pin order
     - ``partition_pins.tsv`` (generated from the routed DEF)
     - the top's pins are in its DEF
   * - flat timing
     - the flat timing and clock skew reports of both levels together
     -

The corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Timing views were written from an SDC without
``set_driving_cell``, one corner in each session, so the fast view carries
the fast clock-to-output.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``apb_clk`` (50 MHz) are asynchronous to each other and
enter on the north edge. ``rst_n`` and ``apb_rst_n`` are asserted
asynchronously and released through two-flop synchronizers inside the block.
``rst_n`` also reaches a synchronizer on ``apb_clk`` in the APB half, so its
wire is timed against both clocks; in shift it is taken as a tester level that
settles a quarter period after the tester's clock edge, like every input.
Their minimum lengths and what each does alone are in the Interface document,
section Resets. After ``rst_n`` the partitions clear their memories for 512
cycles, and firmware should poll ``READY`` before it starts training.

Scan
----

There are 20 chains. Chain ``4 p + q`` runs through partition ``p`` (chain
``q`` of the partition), and chains 16 to 19 hold the top's own flops, chain 19
on ``apb_clk``. In shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks
run at 25 MHz. The chains are stitched by location after placement, so their
order is in the netlist and not fixed by the RTL.

Power
-----

The top carries ``VDD`` and ``VSS`` on TopMetal1 and TopMetal2 and joins each
partition's TopMetal1 supply pins from TopMetal2. The static IR-drop limit of
3% is shared as 1.5% in the partition and 1.5% at the top. The top's supply
pins are its TopMetal2 stripes.

Keep-outs
---------

The 400 um square at the southwest corner of the top belongs to the chip's
trim fuse bank. It holds no cells, no signal routing and no grid of this
block, so the chip may route the fuse bank's own wiring over it.

Port timing
-----------

The top's port budgets are the specification's: samples 3.1 ns, FFT bins
4.3 ns, probes 3.9 ns and APB 8 ns of its 20 ns period, each in both
directions of its link, counted from the mean clock arrival at the block's
registers. In scan shift every port gets a quarter of the 40 ns period. The
partition's own port budgets, derived from the trial and routed top
placements, are in the Port budgets document.
