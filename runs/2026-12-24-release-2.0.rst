Release 2.0
===========

Release 2.0 is a power recovery of both levels in a new base layout, with the
function, ports, outlines, pin order and cycle counts of release 1.2. It is
commit a602448. The commits after it touch only documents and records.

Power
-----

Sign-off's power check on the bench's workload run (typical corner,
functional mode, activity of the final netlists, the whole run as the window),
from the whole runs of both levels that wrote ``runs/signoff.csv``
(``make signoff-partition signoff-top SIGNOFF_RECORD=--record`` at a602448):

=========================================  ===========  ===========  =====
mW                                         Release 1.2  Release 2.0  Goal
=========================================  ===========  ===========  =====
partition, clock tree and gates            3.550        2.237
partition, registers                       6.195        4.086
partition, logic                           3.634        2.656
partition, SRAMs                           6.574        6.574
partition, total                           19.952       15.553       16.5
top's own cells, clock tree and gates      7.026        4.630
top's own cells, registers                 13.730       5.317
top's own cells, logic                     1.020        1.033
top's own cells, SRAMs                     2.943        2.943
top, with four partitions                  104.72       76.32        84.0
=========================================  ===========  ===========  =====

Release 1.2's top counted each partition at 20.0 mW and release 2.0's at
15.6 mW, the partition's own figure rounded up. The measures and the run that
decided each are in the records "Partition clock tree for power" (P5),
"Partition power measures P1 to P4", "Lane tap registers (P6)", "Multiplier
sample in product slots (P7)" and "Power measures of the top" (T1 to T3). P1 saves
nothing on this run, because the bench sets every train bit before the first
sample and never clears it, so every pass trains and the SRAM power stays
release 1.2's.

Sign-off
--------

Both whole runs passed::

    SIGNOFF PASS teq_partition: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS teq_top: 32 passed; not applicable: frozen, record

==============================  ===============  ===============
Figure                          Partition        Top
==============================  ===============  ===============
setup slack, slow corner        +0.468 ns        +0.978 ns
hold slack, fast corner         +0.129 ns        +0.120 ns
scan shift setup, slow          +18.481 ns       +7.478 ns
static IR drop                  0.035%           0.22%
cells synthesized               16,802           23,699 own
cells placed and routed         20,462           32,085
coverage, lines and branches    100%, 99.4%      100%, 98.3%
mutants, all and control        27/30, 17/20     26/30, 20/20
DRC, LVS                        0, clean         0, clean
==============================  ===============  ===============

The top's configuration now leaves out the kit's extra DRC rules on every run,
as a release does for a block over 10,000 cells: a first whole run of the top
had them running for 55 minutes without an end, and that run was stopped. Its
other checks had passed but for ``lvs``, which wanted the partition's own
sign-off first.

The partition's outline stays 1320 x 778.68 um. The floorplan stage had
derived the height from the netlist's area, and P6's tap selectors added three
rows (1,042,826 um2, over the die area goal), so the height is now held at the
outline of RTL freeze, where the netlist starts at 54.7% (the floorplan check
allows 54 +- 2%).

Own checks
----------

``make own-checks`` passed on these layouts (4 min 21 s): the scan shift
simulation through all 4 and 20 chains, the four-state reset check, the order
and running-bit runs on both netlists from unknown state and three random
starts, the top's floorplan check, flat timing and clock skew across both
levels, and the spare leaf check.

Flat timing gave func setup +0.404 ns (slow) and hold +0.120 ns (fast), shift
setup +7.473 ns, and 0 of 1,920 crossings over budget, with the least headroom
0.601 ns on ``rst_n`` into ``u_part2``. The largest crossing skew was 0.317 ns
against the budgets' 0.8 ns.

The spare leaf check found a clock leaf with a free slot, behind no gate,
within 146 um of every partition cluster and 175 um of every top cluster,
against its reach of 250 um. Every register is within 142.1 um of a spare
cluster in the partition and 141.0 um at the top.

Metal-only changes on the new base
----------------------------------

The four examples in ``tests/metal`` were redone on release 2.0's names, and
each was made by ``make metal-top METAL_EDIT=...`` on the routed top:

====================================  ============  ========  ==================
Edit                                  Nets changed  Rerouted  Router, antennas
====================================  ============  ========  ==================
``bist_pin_to_neighbouring_tie``      2             2         0, 0
``bist_pin_to_distant_tie``           2             2         0, 0
``spare_inverters_to_spare_nands``    8             9         0, 0
``layout_revision_2_to_3``            2             2         0, 0
====================================  ============  ========  ==================

After the revision edit, ``make base-layers`` found all 10 base layers equal,
and ``rerouted-nets-bad`` and ``metal-cells-bad`` failed on their spoiled
inputs as they must.

Not run
-------

The lockstep simulations that compared each partition measure with the RTL
before it are not kept in the project. The typical corner was not timed flat.
Capture mode is not timed, there is no ATPG, and nothing has been run on
silicon.
