Ten-candidate derivative
========================

The derivative is the same RTL as release 4.0 with ten candidates per line (``TEQ_CANDIDATES=10``
in its design files): a partition with ten lanes and five SRAMs in a 1500 x 910.98 um outline,
and a top of four such partitions in 3305.76 x 2364.60 um, signed off at 115 MHz in
``teq_partition_c10`` and ``teq_top_c10`` (Specification, section Ten-candidate derivative). The
figures below are from the working tree's whole runs with ``--record`` after the flow fixes
named below, the project's own checks on the same layouts (``make PRODUCT=c10 ...``), and the
plan.

.. image:: ../doc/layout_partition_c10.png
   :width: 480

The routed partition: coefficient memory 0 and the target memory along the north edge,
coefficient memory 1 and the history memory along the south edge, coefficient memory 2 across
the middle at the west edge with its pins up, and the ports on the east edge.

.. image:: ../doc/layout_top_c10.png
   :width: 480

The routed top: two partition columns beside the spine, the score unit's SRAMs along the south
edge and the fuse square empty at the southwest corner.

Plan and result
---------------

=================================  ==============================  ==============================
Figure                             Plan                            Measured
=================================  ==============================  ==============================
partition cells                    22,000 (ceiling 44,000)         21,887 synthesized, 21,300
                                                                   logic cells routed, 26,843
                                                                   placed with fill and taps
top's own cells                    24,000 (ceiling 48,000)         23,738 synthesized, 22,696
                                                                   logic cells routed, 107,896
                                                                   over both levels
partition outline                  1500 x 910.98 um, 1,366,470     1,366,470 um2
                                   um2
top outline                        3305.76 x 2364.60 um (1.398)    7,816,800 um2
starting utilization               54.1% (floorplan stage)         53.83% on the placed
                                                                   partition (floorplan check),
                                                                   57.7% routed
partition power                    20.9 mW, goal 23.57 mW          21.90 mW
top power                          97.9 mW, goal 112.3 mW          105.10 mW, each partition
                                                                   counted at 22.0 mW
partition setup, hold              --                              +0.357 ns, +0.121 ns
top setup, hold                    --                              +0.761 ns, +0.122 ns
flat setup, hold (func)            --                              +0.404 ns, +0.035 ns
crossings over budget              0                               0 of 1,920
static IR drop                     1.5% per level                  0.041% and 0.307%
=================================  ==============================  ==============================

Power by unit of the partition on the workload run, sign-off's power check:

=====================================  =========  ===========  ==========
Unit                                   4.0        Estimate     Measured
=====================================  =========  ===========  ==========
coefficient memories and their ports   5.88       8.41         8.39
lanes                                  2.42       3.46         3.40
combinational logic                    2.68       3.54         4.33
clock tree                             2.05       2.54         2.66
history, target and the rest           2.93       2.93         3.13
total                                  15.96      20.9         21.90
=====================================  =========  ===========  ==========

The memories and lanes came out as estimated. The combinational logic drew 0.8 mW more than the
estimate, nearly all of it switching power (4.65 mW against 2.94 mW in release 4.0): the
estimate scaled cells by the lane count and left out the longer wires of a band 180 um wider
and 132 um taller. At the top, the four partitions count 88.0 mW and the top's own cells drew
17.1 mW against release 4.0's 14.4 mW, which the estimate kept unchanged. The die is 26% larger,
and the spine links and the clock tree are longer. Both levels stay inside their goals.

Worst paths
-----------

The partition's worst setup path is the reset input: ``rst_n``, at its budget of 7.2 ns after
the mean clock arrival, to the recovery check of ``u_reset_sync.stage1``, +0.357 ns. Its worst
path between registers runs from ``u_history.product_sample[15]`` into lane 9's multiplier
(``g_lane[9].u_lane.product[26]``), +0.406 ns, in a lane that coefficient memory 2 serves. Its
worst hold is ``rst_n`` into ``u_reset_sync.stage2`` at the fast corner, +0.175 ns.

The top's worst setup path runs from ``u_score.u_sweep.end_line[0]`` to the enable of line 26's
best-score clock gate, +0.761 ns. Its worst hold is ``prb0_ready`` into
``g_link[0].u_prb_slice1.out_valid``, +0.122 ns. Flat timing's worst hold, +0.035 ns, is the
removal check of ``apb_rst_n`` at ``u_apb_reset.stage1`` in the fast corner, a path of the top
alone, which the top's own run reads at +0.137 ns. The 0.10 ns between the two readings of one
path inside the top has not been traced.

Flat timing and budgets
-----------------------

``make PRODUCT=c10 flat-timing clock-skew`` read both routed levels with their finish-stage
extraction in both modes at both corners::

    mode   corner  setup_ns   hold_ns    setup_failing     hold_failing
    func   slow     +0.404    +0.152                0                0
    func   fast     +3.242    +0.035                0                0
    shift  slow     +7.484    +0.152                0                0
    shift  fast     +8.234    +0.035                0                0
    120 partition ports, 1920 crossings over modes, corners and instances, 0 violations
    largest crossing skew 0.538 ns against the budgets' 0.800 ns

The least headroom against a budget is 0.332 ns, at ``scan_in[0]`` of ``u_part3`` in functional
mode at the slow corner, where the top takes 4.468 ns of 4.8 ns. The trial placement had put
the top's share there at 3.538 ns, so the clock tree, repair and the routed wire from the north
edge to the southeast partition added 0.93 ns. The farthest instance, ``u_part0``, takes at most
4.230 ns of 6.1 ns on its probe outputs (``prb_marker``) and 1.752 ns of 4.3 ns on
``sel_ready``, so its selection and probe paths keep 1.87 ns and 2.55 ns to spare.

Own checks
----------

All passed on the derivative's layouts: the scan shift simulation through all 4 chains of the
partition (793 or 794 flops) and all 20 of the top, the four-state reset on the RTL at ten
candidates, its synthesis and the layout (no unknown control output after 700 cycles), the
gate-level order, running and stall runs on both netlists from unknown state and three random
starts, the top's floorplan check (1.398 to 1, channels 39.90 um and empty, the fuse square
clear of cells, wires, grid and pins, every pin on its edge) and the partition's (orientation
of all five SRAMs, ports, layers, keep-outs, chains), the spare checks (28 of 28 partition and
41 of 41 top spare flops in their clusters on the ungated tree, 0 of 280 and 0 of 410 open
spare outputs under another net, every register within 146.9 um and 142.6 um of a cluster,
spares 1.36% and 1.64% of placed cells), ``make derivative-limits`` and ``make macro-power``.

Failures on the way
-------------------

* The partition's clock stage stopped on its SRAM capture check, which expected release 4.0's
  156 capture registers. The derivative has 220, and the count is now a setting of each product.
* The partition's floorplan check failed twice. Scan chain 1 ended on the reset synchronizer's
  second stage, which the stitching allowed since it kept only first stages off the chain ends;
  both stages are kept off now. Coefficient memory 2's pins faced away from the middle of the
  core, which the check's rule wanted (review row D2); the rule now lets an SRAM across the
  middle face up into the band's north half.
* The top's repair route left one antenna on ``fft_re[13]`` (ratio 208 against 200), since only
  the first route had antenna rounds. The repair route now has them too, and it took one round.
* A make call that named release 4.0's partition folder with ``PRODUCT=c10`` wrote the
  derivative's netlist into it. ``make synth-partition`` wrote release 4.0's back, and ``make
  release-4.0-equal`` then found all 10 of release 4.0's files equal to its own build.

Bench
-----

The same bench serves both products, and every run of release 4.0's bench runs in the
derivative's configurations at ten candidates. No run or check was removed or weakened, and each
change has its reason in its commit:

* every run takes the count from ``INFO`` before any check, and fails when ``INFO`` reads another
  count than the one the bench was built for (seen to fail on the derivative's routed netlists
  under a bench built for seven);
* ``sweep``: line 3's two sweeps are won by the last candidate but one and by the last, so
  ``BEST``'s candidate field and the chosen selection are read at 8 and 9 (5 and 6 at seven), and
  the run requires captures, results under test and results as chosen of the last two
  candidates, which lie in coefficient memory 2 at ten;
* ``latency``: two more sweeps of line 5 at saturation while it trains, each selection applied
  in slot 32 of the line's pass or one cycle later by turns, so that the moves into and out of
  coefficient memory 2 meet slot 32 on both sides, with the first result after each marker held
  to the old or the new tags by its distance from the marker;
* ``firmware``: every ``TARGET`` access is timed while all lines train, and its wait for a free
  slot must lie within ``INFO``'s count (one write waited 10 cycles at ten, the longest wait at
  seven was 7); ``SCORE`` reads are timed to the cycle against their window's end, which catches
  the derivative top's mutant 17;
* ``backpressure``: partition 0 must show captures and results of the last two candidates;
* the partition's link bench accepts ``INFO`` counts of 6 to 10 only.

Mutants of sign-off's function runs in the working tree, with the bench as merged: 28 of 30 in
the derivative's partition and 27 of 30 at its top, every control mutant caught at both. The
survivors change nothing that the ports can show, by the analysis of each, which is not a proof:

* top 3 (the history write one slot later): slot 17 is free and the word and address are the
  same;
* top 5 (the configuration start never reset): its input is 0 throughout reset, so the first
  edge of a reset of two cycles or more clears it;
* top 25 or 26 (the router's start held at 1): the router is always ready, and a partition only
  answers the one request sent to it, in the same cycles;
* partition 9 (the history capture enabled in every cycle): the memory's output changes only on
  a read, so the register reloads the same value;
* partition 23, 30 and 108 (extra tap-0 updates in a lane), 106 (extra products): they fall after
  the word's product and write-back, or are never added to the sum.

A selection such as ``test 2`` straight to ``test 9`` can't be made through the top's ports,
since the score unit steps ``test c`` to ``test c+1``, the last to ``chosen``, or restarts at
``test 0``. ``make bench`` runs all 39 runs of both products in the project's simulator.

Release 4.0 beside the derivative
---------------------------------

Every change of this tree that release 4.0's build reads (the define in the RTL, the flow
settings, the scan chain ends, the antenna rounds) leaves its synthesized netlists, routed DEF
and GDS and its rehearsal's DEF and GDS with the sha256 of release 4.0's fresh build: ``make
release-4.0-equal`` passed 10 of 10 files, and ``make release-4.0-equal-bad`` fails on a copy
with one wire of the partition's DEF moved. Release 4.0's top configurations now count each
partition at 16.0 mW (17.8 mW at 130 MHz) in place of 15.9 and 17.6 mW, its partitions'
measured 15.96 and 17.71 mW rounded up (review row D1), which raises the tops' power figures by
0.4 and 0.8 mW and changes no layout.

Release 5.0
-----------

Release 5.0 is commit e6951a8. A fresh clone of it, with no build folder and an empty home, ran
``make signoff handoff SIGNOFF_RECORD=--release`` in 148 minutes and exited 0::

    SIGNOFF PASS teq_partition: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS teq_partition_130: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS teq_top: 32 passed; not applicable: lock, frozen
    SIGNOFF PASS teq_top_130: 32 passed; not applicable: lock, frozen
    SIGNOFF PASS teq_partition_metal: 32 passed; not applicable: lock, levels
    SIGNOFF PASS teq_top_metal: 33 passed; not applicable: lock
    equal: 10 of 10 files equal, 0 failures
    SIGNOFF PASS teq_partition_c10: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS teq_top_c10: 32 passed; not applicable: lock, frozen

=====================  =========  =========  ========  ========  ===========  ============
Configuration          Setup      Hold       Power     IR drop   Lines, br.   Mutants, ctl
=====================  =========  =========  ========  ========  ===========  ============
teq_partition          +0.410     +0.134     15.96     0.039%    100, 99.4    28, 17
teq_partition_130      +0.285     +0.134     17.71     0.044%    100, 99.4    28, 17
teq_top                +1.423     +0.116     78.41     0.228%    100, 98.3    27, 20
teq_top_130            +0.420     +0.116     87.34     0.254%    100, 98.3    27, 20
teq_partition_metal    +0.410     +0.134     15.96     0.039%    100, 99.4    28, 17
teq_top_metal          +1.423     +0.116     78.41     0.228%    100, 98.3    27, 20
teq_partition_c10      +0.357     +0.121     21.90     0.041%    100, 99.4    28, 19
teq_top_c10            +0.761     +0.122     105.10    0.307%    100, 98.3    27, 20
=====================  =========  =========  ========  ========  ===========  ============

Slacks are in ns, power in mW, coverage in percent of lines and branches, and mutants caught of
30 and of the 20 in control logic. Release 4.0's configurations give release 4.0's slacks to the
picosecond. Their tops draw 0.40 and 0.80 mW more than in release 4.0's run, since each partition
now counts at 16.0 and 17.8 mW. The derivative partition's bench alone catches 19 of its 20
control mutants, and the partition's link bench the twentieth (an extra bench, which sign-off
does not count at a release).

Every own check of both products passed in the clone: flat timing and clock skew of release
4.0's layouts at 115 and 130 MHz (0 of 1,920 crossings over budget each, least headroom
0.775 ns, skew 0.381 ns) and of the derivative's at 115 MHz (0 of 1,920, 0.332 ns, 0.538 ns),
the scan shift, four-state and gate-level runs of both products, the floorplan and spare checks,
``make lockstep`` of release 4.0's RTL against release 3.1 (17 of 17), the grade, metal-only,
derivative limits and partition power checks. ``make handoff`` built both products' views:
release 4.0's with 48 timing rows and the derivative's with 24, each within 1 ps of sign-off.
The clone's derivative netlists, DEF and GDS are byte-equal to the working build's, and its
pin tables of release 4.0's product equal release 4.0's. The lock comparison does not apply in a
clone outside the project's workspace.

Not run
-------

The derivative has no 130 MHz grade and no metal-only rehearsal, and neither was run. Flat
timing was not run at the typical corner. There is no ATPG and no capture-mode timing, and
nothing has been made on silicon.
