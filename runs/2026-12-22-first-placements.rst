First placements of the partition and the top
=============================================

The partition RTL went at seven candidates through synthesis, floorplan, scan swap, global
placement with stitched chains and detailed placement (``make place-partition``), wrote its
abstract, and placed a trial top around four instances of it (``make place-top``). Both levels
are timed at the slow corner with 5% derates, 260 ps of setup uncertainty, ideal clocks and
wires estimated from the placement.

The first trial top missed setup by 2.08 ns. The worst path ran from partition 1's
``prb_mode[1]`` to a probe link slice in the spine, where a single ``sg13g2_a22oi_1`` drove a
long wire (3.07 ns in that gate alone)::

    0.53    0.53 v u_part1/prb_mode[1] (teq_partition)
    3.07    6.09 ^ _33793_/Y (sg13g2_a22oi_1)
   10.14   data arrival time
   -2.08   slack (VIOLATED)

Design repair mends slew and load but does not size for slack, so both levels now run a setup
repair after legalization. The top then met timing at placement, and the partition gained a
little as well.

============================  ==================  ==================
Figure                        Before              After
============================  ==================  ==================
Top WNS at placement          -2.079 ns           +0.693 ns
Top TNS at placement          -4.689 ns           0
Partition WNS at placement    +1.360 ns           +1.507 ns
============================  ==================  ==================

The trial top also gave the top-side time at every partition port, and six of the partition's
port budgets grew from it (see the port budget document). With the new budgets the partition
still places with 1.5 ns to spare.

Not checked here: hold (every level misses it by up to 0.64 ns before the clock tree, as
expected), routing beyond the global router's estimate, and the fast corner. The static drop of
the partition's grid, at the typical corner with default activity and fed at its TopMetal1
pins, was 0.09% on VDD and 0.12% on VSS for 29 mW; that is an estimate without a clock tree.
