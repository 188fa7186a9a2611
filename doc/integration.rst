Integration notes
=================

The TEQ top (``teq_top``) is delivered to the chip as a hard block of
2945.76 x 2100 um with the four placed instances of the partition
(``teq_partition``) inside it. Its signal pins are on the west, east and north
edges, its supplies are TopMetal2 straps that the chip feeds from the west and
east edges, and the 400 um square at its southwest corner is left to the
chip's trim fuse bank. The block comes in two speed grades, with ``clk`` at
115 MHz (8.695 ns) or 130 MHz (7.692 ns). One layout of each level is built for
the 130 MHz grade and signed off at both periods, so the chip takes the same
views at either grade and only the functional constraints differ. Every figure
below names the run that made it, either a make target or a run record by its
title, and will change when the layouts are built again.

Hand-off views
--------------

``make handoff`` empties ``build/handoff/`` and builds every view of both
levels into it from the routed layouts. In the same make call it runs flat
timing and the clock skew check across both levels at both grades, on the
layouts it hands over, and the check of the views described below. It stops if
any of these fails or a view cannot be built, so a failed call leaves no
hand-off behind.

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - GDS
     - ``teq_partition.gds`` (cells and SRAMs merged)
     - ``teq_top.gds`` (assembled with the partition's GDS, the cells and the
       SRAMs)
   * - LEF
     - ``teq_partition.lef``
     - ``teq_top.lef``
   * - Liberty
     - ``teq_partition_{slow,typ,fast}.lib``
     - ``teq_top_{slow,typ,fast}.lib``
   * - netlist
     - ``teq_partition.v`` (routed, with scan)
     - ``teq_top.v`` (routed, with scan)
   * - parasitics
     - ``teq_partition.{nominal,max,min}.spef``
     - ``teq_top.{nominal,max,min}.spef``
   * - constraints
     - ``teq_partition.{func,func_130,shift}.{slow,typ,fast}.sdc``
     - ``teq_top.{func,func_130,shift}.{slow,typ,fast}.sdc``
   * - pin order
     - ``partition_pins.tsv``, with each pin's direction and budgets
     - ``top_pins.tsv``
   * - reports
     - ``flat_timing.txt`` and ``clock_skew.txt`` at 115 MHz,
       ``flat_timing_130.txt`` and ``clock_skew_130.txt`` at 130 MHz, both
       levels together
     - ``timing.txt``, the check of the views at both grades (below)
   * - port budgets
     - ``budgets.rst``, the Port budgets document
     -

Release 6.0 is a new base layout of the top in both products, from RTL whose
bridge decides an access's completion at one register (Specification, section
APB bridge and registers). The partitions' layouts and views are release
4.0's and 5.0's, byte for byte, so a chip that has placed release 4.0 or 5.0
takes the top's views again and keeps the partition's. For integration two
things change since release 4.0:

* ``INFO`` bits 7:4 read layout revision 5 in both products, where releases
  4.0 and 5.0 read 4.
* The bridge lowers its request at the completing edge, one ``apb_clk`` cycle
  later than before, so back-to-back APB accesses to registers below 0x1000
  complete every 8 to 10 cycles at 115 MHz and every 8 to 9 at 130 MHz, one
  cycle more (Interface, section Access timing). An access that ``rst_n``
  meets at its completing edge completes with its own response before the
  reset, or is performed again after it and completes then.

The pins, the outlines, the pin tables, the partition placements, the port
budgets and the constraints do not change.

Release 4.0 was a new base layout of both levels, so a chip that had placed
release 3.1 took all of its views again. For integration three things changed
since release 3.1:

* ``INFO`` bits 7:4 at APB address 0x0000 read layout revision 4, where
  release 3.1 read 3 and release 3.0 read 2. ``STALL`` (partition ``INFO``
  bit 8) is present in 3.1 and 4.0, so firmware tells the three releases apart
  by the revision alone.
* Each partition leaves reset three ``clk`` cycles after the top's core logic,
  five after ``rst_n`` rises, where release 3.1's partitions released with the
  core (Interface, section Resets). The minimum reset lengths and the
  chip's ``rst_n`` timing do not change.
* The pins, the outline and the pin tables of both levels, the partition
  placements and the port budgets are release 3.0's, so the chip's floorplan
  does not change. The hand-off's pin tables are compared with release 3.0's
  (record "Release 4.0").

Releases 3.1 and earlier are built from their own commits, which the README
lists, and ``make handoff`` at release 4.0's commit hands over release 4.0
alone.

The corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (the SRAMs' fast view is the kit's ``fast_1p32V_m55C``).

Every view but the functional constraints serves both grades. The chip times
the block with the SDCs of the grade it runs:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Functional mode
     - Scan shift
   * - 115 MHz
     - 8.695 ns
     - ``teq_top.func.CORNER.sdc``
     - ``teq_top.shift.CORNER.sdc``
   * - 130 MHz
     - 7.692 ns
     - ``teq_top.func_130.CORNER.sdc``
     - ``teq_top.shift.CORNER.sdc``

``CORNER`` is ``slow``, ``typ`` or ``fast``, and the partition's files follow
the same pattern for a chip that times a partition on its own. The 130 MHz
files differ from the 115 MHz ones in the period of ``clk``, the APB bridge's
crossing bound (Clocks, below), the quarter period at the scan ports in
functional mode and, for the partition, its port budgets (Port budgets
document, section The 130 MHz grade). Shift runs both clocks at 40 ns in both
grades, so its files are shared.

The LEF and Liberty views are written from the routed layout, each corner from
that corner's parasitics (max RC at slow, nominal at typical, min RC at fast)
and in a session of its own, because with several corners loaded every view
would get the slow clock-to-output. The constraints read for them pass over
``set_driving_cell``, since the chip's own drivers take the place of the SDC's
port driver and would otherwise be counted twice into every arc.
Clocks are propagated, so the arcs to and from a clock pin carry the block's
insertion delay. The top's views read each partition through the partition's
view of the same corner.

The nominal SPEF is extracted from the routed DEF by OpenROAD with the kit's
nominal rules, as sign-off extracts it, and it goes with the typical corner. The
max and min files scale its capacitance by 1.12 and 0.88 for the slow and fast
corners, as sign-off's corners and flat timing do. The netlists leave out the
filler cells.

Our own constraints count each port delay from the clock's mean arrival at the
block's registers, which they find with ``at_mean_arrival`` from the sign-off
tool's SDC library, and the chip does not have that library. The hand-off's
SDCs therefore stand alone. The timer writes one for each level, mode and
corner from the routed design with its clock tree and that corner's parasitics,
with the arrival folded into every port delay as a number (added to an input's
delay, taken off an output's). The arrival is taken as sign-off's timer reads a
reference pin, the late one for a setup check and the early one for a hold
check, with no clock reconvergence credit. The router's timer reads an output's
reference pin the other way round, as it would a capture clock, and an SDC
written that way was 0.117 ns tighter than sign-off at every output of the
partition in functional mode at the slow corner, and up to 0.21 ns at the
top's. The register that stands for the mean is the one that sign-off's timer
chose for that clock, mode and corner, read from the effective SDC of its
slack group: the router's timer, whose arrivals differ from sign-off's by
picoseconds, can choose a neighbour, and on release 6.0's top at the slow
corner it chose an ``apb_clk`` register 2.8 ps earlier than sign-off's.

As a check of the views themselves, ``make handoff`` times each level from the
hand-off files alone with the kit's cell and SRAM views, in the modes ``func``,
``func_130`` and ``shift`` at every corner. It lists the worst setup and hold
beside sign-off's slack group on the same layouts in each of the four
configurations (``teq_partition``, ``teq_partition_130``, ``teq_top`` and
``teq_top_130``), the shared shift rows against both grades' runs
(``timing.txt``). Since the hand-off's SPEF is sign-off's own extraction, net by
net, the two agree to rounding, and the hand-off stops if a row differs by more
than 1 ps. In ``make handoff`` at commit 3e4c290 all 48 rows of the
seven-candidate product and all 24 of the derivative agreed within 1 ps
(section What was run). A chip can therefore budget against the hand-off
files directly, at either grade.

Up to release 1.2 the SPEF was the router's own extraction, which read 3.05% more
capacitance than sign-off's on the partition and 2.16% more on the top, and up
to 16.6% more on the top's clock nets in TopMetal1. Setup timed from the files
of release 1.2 as released is therefore pessimistic, by up to 0.109 ns on the
top's slow setup (+0.770 ns against sign-off's +0.879 ns), and hold up to 10 ps
optimistic (the partition's slow hold, +0.402 ns against +0.392 ns). Sign-off's
figures are the ones to budget against for that release. The Liberty views of
the partition are written from its SPEF, so they changed with the extraction,
and the top built on them is a new layout, which needs a whole sign-off of its
own before it can be handed off.

Flat timing and the clock skew check read the same parasitics as sign-off and
the hand-off: each level's SPEF from its finish stage, which is sign-off's
extraction, scaled to max RC at the slow corner and min RC at the fast one.

Pins
----

The floorplan stage places the pins inside a region of each edge: the samples
on the west edge just above the fuse square, the FFT bins and probes on the
east edge beside the score unit's strip, and APB, scan, clocks and resets on the
north edge over the spine. Within a region the pin placer chooses the order, so
the bits of a bus are not in index order, the spans of neighbouring interfaces
overlap, and the order can change whenever the top's floorplan is built again.
The chip must take the pins from the hand-off's ``top_pins.tsv``. The table
below is from the routed top's DEF of the latest ``make final-top`` and lists
the interfaces in the order in which they begin along each edge, the west and
east edges from south to north and the north edge from west to east.
Positions are pin centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Layer
     - Span along the edge (um)
     - Pins
   * - west
     - samples
     - ``smp_valid``, ``smp_ready``, ``smp_line``, ``smp_data``
     - Metal3
     - y 422.52 to 437.64
     - 19
   * - east
     - FFT bin data
     - ``fft_re``, ``fft_im``
     - Metal3
     - y 234.36 to 313.32
     - 32
   * - east
     - FFT bin control
     - ``fft_valid``, ``fft_ready``, ``fft_bin``, ``fft_line``,
       ``fft_first``, ``fft_last``
     - Metal3
     - y 251.16 to 429.24
     - 14
   * - east
     - probes of partition 2
     - ``prb2_*``
     - Metal3
     - y 311.64 to 357.84
     - 32
   * - east
     - probes of partition 3
     - ``prb3_*``
     - Metal3
     - y 328.44 to 375.48
     - 32
   * - east
     - probes of partition 0
     - ``prb0_*``
     - Metal3
     - y 366.24 to 420.84
     - 32
   * - east
     - probes of partition 1
     - ``prb1_*``
     - Metal3
     - y 377.16 to 425.88
     - 32
   * - north
     - scan data in
     - ``scan_in``
     - Metal4
     - x 1123.20 to 1626.24
     - 20
   * - north
     - core clock
     - ``clk``
     - Metal4
     - x 1183.68
     - 1
   * - north
     - scan data out
     - ``scan_out``
     - Metal4
     - x 1315.20 to 1630.08
     - 20
   * - north
     - core reset
     - ``rst_n``
     - Metal4
     - x 1394.88
     - 1
   * - north
     - APB
     - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_wdata``, ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - Metal4
     - x 1395.84 to 1822.08
     - 85
   * - north
     - APB reset
     - ``apb_rst_n``
     - Metal4
     - x 1416.96
     - 1
   * - north
     - test controls
     - ``scan_mode``, ``scan_en``
     - Metal4
     - x 1464.00, 1465.92
     - 2
   * - north
     - APB clock
     - ``apb_clk``
     - Metal4
     - x 1473.60
     - 1

There are 324 signal pins and none on the south edge. Every pin is 0.2 um
wide along its edge and 0.72 um deep, and pins stand at least 0.84 um apart.
The meaning of each port is in the Interface document, section Top ports.

Clocks
------

``clk`` and ``apb_clk`` are asynchronous to each other. The only crossing
between them is the APB bridge, whose request and acknowledge pass two-flop
synchronizers. The constraints bound every path across the bridge by the
faster clock's period, that of ``clk`` (8.695 ns at 115 MHz, 7.692 ns at
130 MHz), with no hold check.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Scan shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - 8.695 ns (115 MHz) or 7.692 ns (130 MHz)
     - 40 ns (25 MHz)
     - 0.26 ns, 0.05 ns
   * - ``apb_clk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.26 ns, 0.05 ns

Every port constraint of the top counts from the mean clock arrival at the
block's own registers. The chip therefore sees each clock pin as a sink with an
insertion delay of its own, and its clock tree must balance the arrival at the
block's pin plus that insertion against the arrival at the registers on the
other side of each link (the decimator and the demodulator for ``clk``, the
APB master for ``apb_clk``). Any difference it leaves comes out of the chip's
share of the link (Port timing, below). Chip timing with the hand-off's Liberty
views sees the insertion directly, since their arcs carry it.

The insertion to balance is the mean arrival at the top's port registers (323
on ``clk``, 84 on ``apb_clk``). Sign-off measured it in the top's whole run of
the record "Release 1.1":

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion at the port registers
     - Skew at the port registers
   * - ``clk``
     - slow
     - 2.094 ns
     - 0.063 ns
   * - ``clk``
     - typical
     - 1.329 ns
     - 0.042 ns
   * - ``clk``
     - fast
     - 0.904 ns
     - 0.028 ns
   * - ``apb_clk``
     - slow
     - 0.449 ns
     - 0.010 ns
   * - ``apb_clk``
     - typical
     - 0.282 ns
     - 0.006 ns
   * - ``apb_clk``
     - fast
     - 0.191 ns
     - 0.004 ns

The same run gave a clock skew of 200 ps over the top's tree and a clock slew
of 63 ps at the typical corner.

``make clock-skew`` times both routed levels together, with the partition's
netlist in every instance and each level's extracted parasitics, and gives the
arrival at every register. It ran on the same layouts (record "Release 1.1"),
and leaves out the 125 spare flops, whose clocks are tied low. It times the slow and fast corners only, with
the kit's nominal extraction scaled up for the slow corner and down for the
fast one, so its figures are estimates. The typical corner across both levels
was not measured.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Arrival, all registers
     - Mean, top's own registers
     - Skew, both levels
     - Skew, top's own
     - Skew, one partition
   * - ``clk``
     - slow
     - 1.868 to 2.300 ns
     - 2.172 ns
     - 0.432 ns
     - 0.345 ns
     - 0.163 ns
   * - ``clk``
     - fast
     - 0.817 to 0.984 ns
     - 0.934 ns
     - 0.167 ns
     - 0.133 ns
     - 0.085 ns
   * - ``apb_clk``
     - slow
     - 0.452 to 0.467 ns
     - 0.456 ns
     - 0.015 ns
     - 0.015 ns
     -
   * - ``apb_clk``
     - fast
     - 0.191 to 0.197 ns
     - 0.193 ns
     - 0.007 ns
     - 0.007 ns
     -

The 88 ``apb_clk`` registers are all in the top, and each partition holds 2,540
of the 14,499 ``clk`` registers. Inside the block the trees of the top and of
the partitions are balanced by the block's own flow. The same run found the
largest skew between the two registers of any path through a partition port to
be 0.382 ns at the slow corner, within the 0.8 ns that the port budgets set
aside for the clock trees at both grades. On release 6.0's layouts, built for
130 MHz, the largest such skew is 0.337 ns, and 0.521 ns on the derivative's
(``make clock-skew`` and ``clock-skew-130`` in the fresh clone of commit
72cb6e5).

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB half. Both are
asserted asynchronously and released through two-flop synchronizers inside the
block, so the chip can drive them from any source. ``rst_n`` also reaches a
synchronizer on ``apb_clk`` in the APB half, so its wire is timed against both
clocks. ``rst_n`` alone resets the core domain of the top and of every
partition, and an APB access in flight is performed again once it ends.
``apb_rst_n`` alone resets the APB half and abandons an access in flight. The
full behaviour is in the Interface document, section Resets, and the figures
the chip needs are these:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - After release
   * - ``rst_n``
     - 2 ``clk`` cycles (17.4 ns at 115 MHz, 15.4 ns at 130 MHz)
     - every partition clears its memories for 512 ``clk`` cycles (4.45 us at
       115 MHz, 3.94 us at 130 MHz), and ``READY`` bit ``p`` rises when
       partition ``p`` has finished
   * - ``apb_rst_n``
     - 2 ``apb_clk`` cycles (40 ns)
     - ``apb_ready`` is low while the reset is asserted

At both grades the constraints take ``rst_n`` as arriving 4.3 ns after the
mean ``clk`` arrival and ``apb_rst_n`` 8 ns after ``apb_clk``, which only
bounds the wire inside the block from the pin to the synchronizers' clears.
The chip need not time the resets against the clocks. Firmware should poll
``READY`` before it starts training, because an access to a partition waits
until its clear has finished. With ``scan_mode`` at 1 the synchronizers are bypassed and the tester
drives both resets directly. In shift, ``rst_n`` is taken as a tester level
that settles a quarter period after the tester's clock edge, like every input.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V typical). Both
supply pins are horizontal TopMetal2 straps, 3.0 um wide on a 50.4 um pitch,
that run across the whole width of the top from x 2.88 to 2942.88 um. Below
y 400 um the straps start at x 402 um, east of the fuse square, and reach the
east edge only.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Stripes
     - Use
   * - partition
     - Metal1
     - rails, 0.44 um
     - standard cell rows
   * - partition
     - Metal5
     - horizontal, 2.0 um on 12.6 um, over the SRAMs only
     - the SRAMs' Metal4 supply bars
   * - partition
     - TopMetal1
     - vertical, 2.2 um on 50.4 um
     - supply pins of the partition
   * - top
     - Metal1
     - rails, 0.44 um
     - standard cell rows
   * - top
     - Metal5
     - horizontal, 2.0 um on 12.6 um, over the score unit's SRAMs only
     - the SRAMs' Metal4 supply bars
   * - top
     - TopMetal1
     - vertical, 2.2 um on 50.4 um
     - joins the rails to TopMetal2
   * - top
     - TopMetal2
     - horizontal, 3.0 um on 50.4 um
     - supply pins of the top, joined to the partitions' TopMetal1 pins

The partition keeps Metal5 off its rows because a Metal5 stripe there would
block the via stacks from the rails to TopMetal1. The top's grid is built by its
floorplan stage and the partition's by its own.

The chip's TopMetal2 must connect at the west and east ends of the straps. The
top's sign-off measured the static drop below with ideal supplies at these
points (the strap ends at x 4.38 um on the west edge and x 2941.38 um on the
east edge, as its configuration lists them), so a strap left open at one end
will drop more than the figures say.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - x (um)
     - y of the feed points (um)
     - Points
   * - ``VDD``
     - west
     - 4.38
     - 406.00, then 438.40 to 2051.20 every 50.4
     - 34
   * - ``VDD``
     - east
     - 2941.38
     - 35.20 to 2051.20 every 50.4
     - 41
   * - ``VSS``
     - west
     - 4.38
     - 413.20 to 1219.60 every 50.4, 1230.00, then 1270.00 to 2076.40 every
       50.4
     - 35
   * - ``VSS``
     - east
     - 2941.38
     - 10.00 to 2076.40 every 50.4
     - 42

The ``VDD`` strap at y 406.00 and the ``VSS`` strap at y 1230.00 are short
pieces from the west edge (to x 442.38 and 1072.38 um), and they are fed all
the same.

The static IR-drop limit is 3% of the supply, shared as 1.5% in the partition
and 1.5% at the top, because the drops of the two levels add. The figures come
from the whole sign-off runs of release 3.0's layouts (record "Release 3.0"),
at the typical corner on the workload run of each grade. The drop grows with
the current, so the 130 MHz figures are the larger.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop at 115 MHz
     - Drop at 130 MHz
     - Limit
   * - partition, fed at its TopMetal1 pins
     - 0.034% (0.41 mV)
     - 0.038% (0.46 mV)
     - 1.5%
   * - top, fed at the points above (estimate)
     - 0.23% (2.8 mV)
     - 0.26% (3.1 mV)
     - 1.5%
   * - both levels added
     - 0.26%
     - 0.29%
     - 3%

For the chip's supply plan, the block draws the figures below on the bench's
workload run (1.2 V, typical corner, activity of the final netlists, the whole
run as the window). Power grows with the clock, so each grade has its own
figures.

The figures come from the whole sign-off runs of release 3.0's layouts, which
are built for 130 MHz and serve both grades (record "Release 3.0").

.. list-table:: Power of each level at each grade
   :header-rows: 1

   * - Level
     - Grade
     - Power on the workload run
   * - one partition
     - 115 MHz
     - 15.86 mW
   * - one partition
     - 130 MHz
     - 17.60 mW
   * - the top's own cells and SRAMs
     - 115 MHz
     - 14.94 mW
   * - the top's own cells and SRAMs
     - 130 MHz
     - 16.73 mW
   * - the block, with four partitions
     - 115 MHz
     - 78.54 mW
   * - the block, with four partitions
     - 130 MHz
     - 87.13 mW

The goals are 16.5 mW for a partition and 84.0 mW for the block at 115 MHz,
and 18.6 mW and 94.9 mW at 130 MHz, the same energy per sample (Specification,
section Speed grade). The block's figure is an estimate. The top's run counts
each partition through the partition's abstract at its own grade's figure
rounded up (15.9 mW at 115 MHz, 17.6 mW at 130 MHz), and the activity comes
from a simulation without cell delays, so glitch power is left out.

The 3% is the block's own and counts from the feed points, so the drop in the
chip's grid up to them is not part of it and must have a limit of its own in
the chip's budget. By the allocation no part of the 3% is left to the chip. By
the measured figures 2.74% of it is unused at 115 MHz and 2.71% at 130 MHz, and that is what a chip
budget that counts from its pads through this block could give to the chip's
grid.

Fuse-bank keep-out
------------------

The 400 um square at the southwest corner of the top (x and y from 0 to
400 um) belongs to the chip's trim fuse bank. It holds no cells, no signal
routing and no grid of this block. The top's floorplan puts a placement
blockage over it and an obstruction on every layer from Metal1 to TopMetal2, so
the chip may route the fuse bank's own wiring over it. The top's floorplan check
(``make check-top-floorplan``, part of the own checks in the record "Closure of
both levels") found no cell, no routed net and no supply net in the
square.

Scan
----

Every register is a scan flop. The top has 20 chains. Chain ``4 p + q`` is
chain ``q`` of partition ``p``, and chains 16 to 19 hold the top's own flops,
chain 19 those on ``apb_clk``, so no chain mixes clocks. The chains are
stitched by location after placement, so their order is in the netlist and not
fixed by the RTL. The spare flops are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - Registers
   * - 0 to 15
     - 634 each
     - ``clk``
     - chain ``q`` of partition ``p`` for chain ``4 p + q``
   * - 16, 17
     - 1445 each
     - ``clk``
     - the top's own
   * - 18
     - 1446
     - ``clk``
     - the top's own
   * - 19
     - 88
     - ``apb_clk``
     - the top's APB half

The lengths are the stitching reports' (the lines starting ``scan:`` in each
level's global placement log), as ``make scan-shift-top`` collects them for the
shift simulation. In shift, ``scan_mode`` and ``scan_en`` are both held at 1
and both clocks run at 25 MHz from the tester. ``scan_mode`` bypasses the reset
synchronizers and ``scan_en`` opens the clock gates and selects the scan data.
In functional mode both must be held at 0. The longest chain has 1446 flops, so
a full load takes 1446 shift cycles, 57.8 us at 25 MHz.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells for changes made in the metal and
via layers alone. Each cluster holds two ``sg13g2_inv_2``, two
``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, a ``sg13g2_mux2_1``, a
``sg13g2_xor2_1``, a ``sg13g2_buf_8``, a ``sg13g2_sdfrbpq_1`` and three
``sg13g2_tielo`` that hold every input low (from commit 0a711ca on, all but
the flop's clock). Cells are named
``spare_N_KIND_INDEX`` (``spare_12_nand2_1``), and their tie nets
``spare_N_low_INDEX``. The Specification, section Spare cells, gives the
reason for each cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Where
     - Largest distance from a register
   * - Partition (each of the four instances)
     - 24
     - among the lanes and the control column, spread over the band between
       the SRAM strips
     - 133.7 um
   * - Top
     - 45
     - along the 300 um spine, across the score unit's strip and along the
       north edge, where the top's registers lie
     - 131.7 um

``make spare-distance`` measures the distances on the routed layouts (record
"Release 3.0"). No spare lies in an SRAM halo, a channel or the fuse square.
The spare flops are off the scan chains. From commit 0a711ca on, the flow
clocks them by the tree behind no gate, with ``RESET_B`` tied low, so a change
that uses one moves its ``RESET_B`` to the level's synchronized reset and
needs no clock wire (Specification, section Spare cells). In release 2.0's
layouts their clocks were still tied low. From release 4.0 on each cluster is
built around its flop, and every open spare output keeps Metal2 and Metal3
clear for a via, so that a change can reach any spare without moving another
net (Specification, section Release 4.0).

``INFO`` bits 7:4 at APB address 0x0000 read the layout revision, which is 2
in releases 2.0 and 1.2 and 1 in release 1.1 (release 1.0 has no such field
and reads 0 there). The Interface document, section APB registers, says how
the count goes on across a new base layout. Each bit comes from a pair of tie
cells, ``u_regs.u_revision.g_bit[i].u_one`` and ``u_zero``, placed side by
side, and a metal-only revision moves the bit's net from one to the other.
Every metal-only change of either level also sets the next revision.

A metal-only change of the top is requested as an edit file of connections,
one ``disconnect INSTANCE PIN`` or ``connect INSTANCE PIN NET`` a line, on the
instances of the released database, and made with ``make metal-top
METAL_EDIT=FILE``. The stage applies the edit to the routed top, refuses any
cell that is added, removed, moved or resized, routes the changed nets in a
session where every other wire is held, and writes the patched database, DEF,
netlist, SPEF and GDS into ``build/teq_top/metal/``. A net that lies over the
middle of a newly connected pin, such as an open spare output that the router
covered, is released and routed again with the changed nets, and the stage
reports it. The edit file has no default and is named on make's command line.
``make base-layers`` then compares the base layers of the two GDS files. An
edit names generated cells and nets (``_36915_``, ``net6658``), which change
whenever the top is synthesized again, so it is written on the names of the
released database. ``make metal-examples`` shows how the examples in
``tests/metal`` are found there by their pin connections.

A change of the partition is requested the same way, on the names of the
routed partition, and made with ``make metal-partition METAL_EDIT=FILE`` into
``build/teq_partition/metal/``. The stage makes the same refusals and routes
on Metal1 to Metal5 only, so TopMetal1 stays free for the top's wires over the
four instances. Its LEF must keep the released outline and pins exactly, since
the routed top connects to them, and ``make views-metal-partition`` fails
otherwise. The stage never releases a clock wire, so it refuses an edit that
connects a pin under one. In release 3.0's partition the outputs of 10 spare
gates lie under a clock wire, ``spare_15_nand2_1`` among them (record
"Metal-only stage of the partition").

Both grades are cut from one set of masks, so every revision ships on 115 MHz
and 130 MHz parts alike and must pass the top's sign-off at both periods. A
path has 1.003 ns less at 7.692 ns than at 8.695 ns, and a change that costs a
path more than its slack at 130 MHz would pass the 115 MHz run alone.
``signoff/teq_top_metal.toml`` is the top's configuration with the changed
layout in place of the routed one. Its ``[frozen]`` section compares the
changed DEF with the start that the stage wrote out, keeps ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, and the
goals hold the cells added, removed, resized and moved at 0. ``make
signoff-metal METAL_EDIT=FILE`` runs it. A revision that changes the function
also names its own RTL's design file and that RTL synthesized, as ECO 1 did in
release 1.2, since the release's RTL would fail the logic checks.

The partition has the same configuration, ``signoff/teq_partition_metal.toml``.
Release 4.0 keeps these two at 8.695 ns only, since its rehearsal changes no
function and adds no timed path. A revision that ships needs their 130 MHz
twins too, as release 3.1 had them (``teq_partition_130_metal`` and
``teq_top_130_metal`` at commit e10c3ce), made from the release's 130 MHz
configurations in the same way, and ``make signoff-metal`` must then run both.
Each revision configuration must equal its base configuration in every key
but those that name the changed layout: the design file, ``[files]``,
``[frozen]`` and its goals, the changed partition's views at the top, the
built paths under ``[[rebuilt]]`` and the name. ``make metal-configs``
compares the pairs as parsed TOML and prints each key that differs, so a
revision is judged by the release's crossings, budgets, power goals and
faults, and ``make metal-configs-bad`` shows it failing on a copy with one
crossing's reason and the power goal changed. Release 4.0's rehearsal allows
10 rerouted nets at each level (Specification, section Release 4.0).

The procedure was rehearsed on release 3.0's routed top with
``tests/metal/layout_revision_2_to_3.edit``, which changed 2 nets and released
1 over the read gate's pin (commit e594e83, record "Metal-only stage on release
3.0"). Both runs took the slack, clocks, electrical and frozen checks alone,
because the edit changes ``INFO`` and the release's RTL does not:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Period
     - Setup, slow corner
     - Hold, fast corner
     - ``frozen``
     - Verdict
   * - ``teq_top_metal``
     - 8.695 ns
     - +1.420 ns
     - +0.125 ns
     - 6 of 6 items, 0 cells changed, 3 nets rerouted
     - ``SIGNOFF PARTIAL``, 4 checks passed
   * - ``teq_top_130_metal``
     - 7.692 ns
     - +0.417 ns
     - +0.125 ns
     - 6 of 6 items, 0 cells changed, 3 nets rerouted
     - ``SIGNOFF PARTIAL``, 4 checks passed

Both slacks equal those of the routed top before the change. Release 1.2 was
judged by one such run at 8.695 ns, with the changed RTL synthesized as its
netlist, and release 2.0 holds no change in metal.

ECOs so far:

.. list-table::
   :header-rows: 1

   * - ECO
     - Date
     - Change
     - Revision
     - Layers changed
   * - 1
     - 2026-12-23
     - The running bit (26) of ``BEST[L]`` falls at the compare that sets
       ``DONE[L]``, with bits 25:0, instead of eight cycles before it
       (Interface, section APB registers). Bit 26's read gate takes the mux
       of mode bit 0 in place of the mux of the running bits, through the
       ``sg13g2_buf_8`` of spare cluster 20 (``spare_20_buf_0``), and the
       revision nets of bits 0 and 1 move to their other tie cells. The
       top of release 1.2, made on the routed top of release 1.1. Part of
       release 2.0's RTL (commit 830ef97), from which its top is laid out
       again.
     - 2
     - Metal1 to Metal5, Via1 to Via4

In release 1.2, ECO 1 changed 8 nets, released 1 over a newly connected pin,
and added 665 um of wire (571 um from the spare buffer to bit 26's read gate,
94 um from the mode mux to the buffer). The mux of the running bits stayed in
place with its output open, since taking a cell out would change the base
layers. No cell was added, removed, resized or moved (record "Release 1.2").
In release 2.0 the change is in the RTL, so synthesis takes bit 26 from the
mux of mode bit 0 and builds no mux of the running bits (record "ECO 1 folded
into the RTL").

The rehearsal of revision 2 in release 1.1 changed the revision nets alone
and was not released (record "Release 1.1").

Port timing
-----------

The top's port budgets are the specification's, the same in ns at both grades.
Each is the chip's share of the link in both directions, set as the port delay
in the top's constraints and counted from the mean clock arrival at the block's
registers. The block closes its own part in what is left of the usable period,
the period less the 0.26 ns setup uncertainty (8.435 ns at 115 MHz and
7.432 ns at 130 MHz on ``clk``), so at 130 MHz the block keeps 1.003 ns less at
every ``clk`` port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Chip's share
     - Block's share at 115 MHz
     - Block's share at 130 MHz
   * - samples
     - ``clk``
     - 3.1 ns
     - 5.335 ns
     - 4.332 ns
   * - FFT bins
     - ``clk``
     - 4.3 ns
     - 4.135 ns
     - 3.132 ns
   * - probes
     - ``clk``
     - 3.9 ns
     - 4.535 ns
     - 3.532 ns
   * - APB
     - ``apb_clk``
     - 8 ns
     - 11.74 ns
     - 11.74 ns

As an example, an FFT beat launched by the demodulator must reach the
``fft_*`` pins within 4.3 ns of the mean ``clk`` arrival at the block's
registers, and a late clock at the demodulator's launching register takes from
those 4.3 ns. The minimum delay is 0 at every port. In functional mode the scan
ports of ``clk``'s chains get a quarter of its period outside the block
(2.174 ns at 115 MHz, 1.923 ns at 130 MHz), and those of chain 19 5 ns of
``apb_clk``'s. In scan shift every port gets a quarter of the 40 ns period
(10 ns) outside the block. The partition's own port budgets at each grade,
derived from the trial and routed top placements, are in the Port budgets
document.

Ten-candidate derivative
------------------------

Releases 5.0 and 6.0 hold two products. In release 6.0 the seven-candidate
product's partition is release 4.0's, and its top is laid out again with the
mended bridge; ``make release-6.0-equal`` holds its netlists and layouts to the
sha256 of release 6.0's build (``runs/release-6.0.sha256``). The derivative has ten
candidates per line and is a hard block of its own, for a chip that wants the
larger search. It is built from the same RTL with ``TEQ_CANDIDATES=10`` and is
signed off at 115 MHz only. A chip takes one product or the other, never both,
because the cell and module names inside the views are ``teq_partition`` and
``teq_top`` in both.

.. list-table::
   :header-rows: 1

   * - Item
     - Seven-candidate product
     - Derivative
   * - top outline
     - 2945.76 x 2100 um
     - 3305.76 x 2364.60 um (1.398 to 1)
   * - partition outline
     - 1320 x 778.68 um
     - 1500 x 910.98 um
   * - SRAMs
     - 19 (four a partition)
     - 23 (five a partition)
   * - partition placements (lower left)
     - x 2.88 and 1622.88 um, y 440 and 1258.68 um
     - x 2.88 and 1802.88 um, y 440 and 1390.98 um
   * - ``INFO`` bits 3:0 and 7:4
     - 7, 5
     - 10, 5
   * - core clock
     - 115 or 130 MHz
     - 115 MHz
   * - power on the bench's workload run
     - 77.16 mW, each partition 15.7 mW (15.63 measured)
     - 102.66 mW, each partition 21.6 mW (21.57 measured)
   * - hand-off files
     - ``teq_partition.*``, ``teq_top.*``, ``partition_pins.tsv``,
       ``top_pins.tsv``, ``timing.txt``, ``flat_timing.txt``
     - the same names with ``_c10`` after the level (``teq_top_c10.gds``,
       ``teq_partition_c10_slow.lib``, ``partition_c10_pins.tsv``,
       ``timing_c10.txt``, ``flat_timing_c10.txt``)

The pins keep release 4.0's order and layers. On the top, the west pins keep
their places, the east pins move 360 um east with the east edge, and the north
pins move 180 um east with the spine and 264.6 um north with the north edge
(``top_c10_pins.tsv``). On the partition every pin moves 180 um east with the
east edge and keeps its height, so ``partition_c10_pins.tsv`` lists the same
pins in the same order as release 4.0's. The partition's port budgets are
release 4.0's 115 MHz ones (Port budgets document, section "Ten-candidate
derivative"), and the top's port delays are the locked limits', as in release
4.0. The fuse square, the supplies on TopMetal2 fed from the west and east
edges, the clocks, resets, scan chains (20, with the top's chain 19 on
``apb_clk``), the reset lengths, the spare cells and the metal-only procedure
are as in release 4.0.

Firmware reads ``INFO`` bits 3:0 first to know which product it talks to. At
ten candidates ``DELAY[c]`` runs to word 9 of each partition's page, a sweep
tests candidates 0 to 9, ``BEST[L]`` bits 19:16 carry up to 9, and the score
window holds candidates 8 and 9 in word 4 of each line. A ``TARGET`` access
waits at most 10 cycles for a free slot, against 7 in the seven-candidate product.

What was run
------------

The hand-off carries the seven-candidate product's layouts, built for
130 MHz, and the derivative's, built for 115 MHz, which make lays out from
``rtl/`` as it stands. The runs below are from a fresh clone of commit
72cb6e5, whose ``make signoff`` judged both products, and from ``make
handoff`` in the same clone at commit 3e4c290, release 6.0, which changes only
the hand-off's SDC script and its make rules (record "Bridge completion under
rst_n", section Release 6.0).

.. list-table::
   :header-rows: 1

   * - Run
     - 115 MHz
     - 130 MHz
     - Derivative, 115 MHz
   * - whole sign-off of the partition
     - ``SIGNOFF PASS``, setup +0.410 ns, hold +0.134 ns, 15.63 mW
     - ``SIGNOFF PASS``, setup +0.285 ns, hold +0.134 ns, 17.54 mW
     - ``SIGNOFF PASS``, setup +0.357 ns, hold +0.121 ns, 21.57 mW
   * - whole sign-off of the top
     - ``SIGNOFF PASS``, setup +1.516 ns, hold +0.122 ns, 77.16 mW
     - ``SIGNOFF PASS``, setup +0.513 ns, hold +0.122 ns, 86.52 mW
     - ``SIGNOFF PASS``, setup +0.539 ns, hold +0.127 ns, 102.66 mW
   * - flat timing of both levels (``make flat-timing``,
       ``flat-timing-130``, ``make PRODUCT=c10 flat-timing``)
     - func setup +1.287 ns, hold +0.097 ns, 0 of 1,920 crossings over
       budget, least headroom 0.720 ns (``u_part3`` ``scan_out[2]``)
     - func setup +0.284 ns, hold +0.097 ns, 0 of 1,920 crossings over
       budget, least headroom 0.771 ns
     - func setup +0.404 ns, hold +0.095 ns, 0 of 1,920 crossings over
       budget, least headroom 0.501 ns (``u_part3`` ``scan_in[1]``)
   * - clock skew of both levels
     - 0.337 ns against 0.8 ns
     - the same trees, 0.337 ns
     - 0.521 ns against 0.8 ns
   * - timing from the hand-off files alone
     - 48 rows over both grades, each within 1 ps of sign-off
     -
     - 24 rows, each within 1 ps of sign-off

The rows below ran on release 3.0's layouts, which serve both grades.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - whole sign-off of the partition at both grades
     - ``SIGNOFF PASS`` twice, 15.86 and 17.60 mW, setup +0.449 and
       +0.331 ns, hold +0.124 ns, DRC 0, LVS clean
     - "Release 3.0"
   * - whole sign-off of the top at both grades
     - ``SIGNOFF PASS`` twice, 78.54 and 87.13 mW, setup +1.420 and
       +0.417 ns, hold +0.125 ns, DRC 0, LVS clean, gate-level runs from
       every start, the planted faults caught
     - "Release 3.0"
   * - scan shift simulation (``make scan-shift-partition scan-shift-top``)
     - all 4 chains of the partition and all 20 of the top shift
     - "Release 3.0"
   * - four-state reset simulation (``make fourstate``)
     - no unknown control output after 700 cycles, on the RTL, its
       synthesized netlist and the routed layout
     - "Release 3.0"
   * - gate-level runs on both netlists (``make gatesim-layout
       gatesim-running``)
     - ``BENCH PASS`` for the order and the running-bit runs, from unknown
       state and from three random starts
     - "Release 3.0"
   * - the four metal-only examples on the routed top (``make metal-top``)
     - each made with 0 router and 0 antenna violations and the base layers
       equal, and the revision edit signed off in the quick groups at both
       grades
     - "Metal-only stage on release 3.0"
   * - spare distance and spare leaves (``make spare-distance
       spare-leaves``)
     - every register within 134.9 um (partition) and 130.8 um (top) of a
       cluster, every cluster within 76.6 um (partition) and 14.8 um (top) of
       a clock on the ungated tree
     - "Release 3.0"
   * - extraction of both levels against sign-off's
     - SPEFs equal net by net, every hand-off timing row within 1 ps of
       sign-off (on release 1.2's layouts)
     - "Hand-off extraction against sign-off"

The top's sign-off times the partitions through their timing views, so its
slacks on paths through a partition pin rest on an abstract. Flat timing, which
reads the partition's routed netlist in every instance with each level's
finish-stage extraction, the same as sign-off's, is the check of those paths at
each grade.

Not run:

* The whole sign-off of the layouts built for 130 MHz is not among the runs
  that these notes name, at either grade. Of it, only the slack group ran
  (above), so their power, IR drop, DRC and LVS are not given here.
* No silicon has been made or measured.
* There is no ATPG, so there are no test patterns and no fault coverage
  figure. The scan check only shifts the chains.
* Capture (``scan_mode`` at 1, ``scan_en`` at 0) is not timed, since the
  constraints hold only the functional and shift modes.
* There is no chip-level timing. The port budgets and the clock insertion above
  stand in for it.
* Flat timing and the clock skew check were not run at the typical corner.
* Seven mutants survive the bench within its bars (four at the top, three in
  the partition), listed in the README. The bench is locked, so none was
  given a new test.
* The partition's power measures were compared cycle by cycle with the RTL
  before them in lockstep simulations that are not kept in the project. The
  kept lockstep check compares the RTL of both levels with that of releases
  1.2 and 2.0, and release 3.1's with release 3.0's, at every port (records
  "Lockstep comparison with releases 1.2 and 2.0" and "Lockstep comparison of
  release 3.1 with release 3.0").

The top's static drop and power, and the slow and fast parasitics of the flat
runs, are estimates, as noted where they are given.
