Release 2.0
===========

Release 2.0 is a power recovery of both levels in a new base layout, with the
function, ports, outlines, pin order and cycle counts of release 1.2. It is
commit f4ae747. The commits after it touch only documents and records.

Power
-----

Sign-off's power check on the bench's workload run (typical corner,
functional mode, activity of the final netlists, the whole run as the window),
from the whole runs of both levels that wrote ``runs/signoff.csv``
(``make signoff-partition signoff-top SIGNOFF_RECORD=--record`` at f4ae747's design and flow files):

=========================================  ===========  ===========  =====
mW                                         Release 1.2  Release 2.0  Goal
=========================================  ===========  ===========  =====
partition, clock tree and gates            3.550        2.229
partition, registers                       6.195        4.108
partition, logic                           3.634        2.639
partition, SRAMs                           6.574        6.575
partition, total                           19.952       15.550       16.5
top's own cells, clock tree and gates      7.026        4.869
top's own cells, registers                 13.730       5.324
top's own cells, logic                     1.020        1.055
top's own cells, SRAMs                     2.943        2.943
top, with four partitions                  104.72       76.59        84.0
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
setup slack, slow corner        +0.504 ns        +0.663 ns
hold slack, fast corner         +0.132 ns        +0.125 ns
scan shift setup, slow          +20.918 ns       +7.375 ns
static IR drop                  0.045%           0.22%
cells synthesized               16,802           23,639 own
cells placed and routed         20,641           32,149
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

Partition pins
--------------

A first fresh clone's ``make signoff handoff`` (at a602448) passed both levels
at ``--release``, but its hand-off showed 110 of the partition's 120 pins away
from their release 1.2 places: the floorplan constrained each interface group
to its stretch of the east edge and let the placer order the pins within it,
and the new netlist changed that order. The partition's floorplan now places
every pin where release 1.2 had it (``flow/teq_partition/pins.tcl``, generated
from release 1.2's routed partition by ``scripts/pin_placement.py``), as the
top's floorplan has done since release 1.1. Both levels were laid out and
signed off again, and both pin tables now equal release 1.2's, whose order is
release 1.0's. The figures in this record are those of the second layout.

Own checks
----------

``make own-checks`` passed on these layouts in the fresh clone below: the scan shift
simulation through all 4 and 20 chains, the four-state reset check, the order
and running-bit runs on both netlists from unknown state and three random
starts, the top's floorplan check, flat timing and clock skew across both
levels, and the spare leaf check.

Flat timing gave func setup +0.415 ns (slow) and hold +0.115 ns (fast), shift
setup +7.369 ns, and 0 of 1,920 crossings over budget, with the least headroom
0.859 ns on ``scan_in[1]`` into ``u_part3``. The largest crossing skew was 0.358 ns
against the budgets' 0.8 ns.

The spare leaf check found a clock leaf with a free slot, behind no gate,
within 154 um of every partition cluster and 283 um of every top cluster,
against its reach of 300 um. Every register is within 129.6 um of a spare
cluster in the partition and 140.0 um at the top.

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

Fresh clone
-----------

A clone of f4ae747 with no build folder ran ``make signoff handoff
SIGNOFF_RECORD=--release`` with an empty home in 37 minutes, exit 0::

    SIGNOFF PASS teq_partition: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS teq_top: 32 passed; not applicable: lock, frozen

Every own check passed (spare leaves at 154.0 and 283.4 um, crossing skew
0.358 ns), every hand-off view was built, and the hand-off's own timing came
within 1 ps of sign-off's in every row. Both pin tables equal release 1.2's.
The clone's routed DEF and GDS of both levels are byte-equal to those of the
working build that the record runs read, and its SPEFs differ only in the
date line. ``.ci/run`` on a clean clone of f4ae747 gave ``ci: 5 passed, 0
failed`` in 13 minutes.

Not run
-------

The lockstep simulations that compared each partition measure with the RTL
before it are not kept in the project. The typical corner was not timed flat.
Capture mode is not timed, there is no ATPG, and nothing has been run on
silicon.
