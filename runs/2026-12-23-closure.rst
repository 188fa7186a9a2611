Closure of both levels
======================

These runs took both levels from the frozen RTL, with one change after freeze, to a passing
whole sign-off at both levels, and mended the flow and flat timing where they disagreed with
sign-off. They start from commit 11be028, where the partition said ``SIGNOFF PASS`` and the top
``SIGNOFF OPEN`` with only ``gatesim`` open under a ``tool:`` row.

Gate-level simulation of the top
--------------------------------

At the top, sign-off simulates the partitions from their RTL, two-state from random starts. Every
failing item failed from starts 1 and 3, with probe results whose tags no selection logic can
load::

    fail synth/test=workload,seed=1: fails from seed1, seed3: BENCH FAIL, after: ERROR at
    cycle 8433: partition 1 line 0: result tagged chosen 1, but the line's marked selections
    since its last result are bypass 0

The failing run was repeated with ``tests/cases/gatesim_reset_probe.sv`` added to its build,
which prints the partitions' cleared registers when ``rst_n`` is released. From start 1,
partitions 1 and 3 kept random values, and from start 3 partition 2, in every register that has
an asynchronous clear and sits behind a partition clock gate:

==============================================  =============================
Registers                                       Clock gate
==============================================  =============================
``u_selection`` line mode and candidate         ``g_line[*].u_gate``
``u_sequencer`` line phase, seen and index      ``g_line[*].u_gate``
``u_sequencer`` pass line, index, phase, ...    ``u_pass_gate``
``u_config`` delays                             ``g_delay[*].u_gate``
``u_config`` train bits                         ``u_train_gate``
``u_probe_filter`` result tags                  ``u_tag_gate``
==============================================  =============================

In those partitions the synchronized reset started low, so the simulator saw no falling edge,
and the closed gates gave no clock edge either. The top's own gates already took the reset as an
enable term. Commit a51807a gives the six partition gates the same term, so every such register
is clocked while the reset is asserted; the test enable and the bench's reset sequence are as
they were. The same repeated run then left every register cleared from starts 1 to 6.

The top's whole run on the rebuilt levels passed ``gatesim`` with 20 of 20 items, and the
``tool:`` row was removed (``signoff/pending`` is empty).

Surviving mutants
-----------------

The draw did not move with the RTL change. Seven mutants had survived, each within the bars.

=====  ================================================  ==========================================
Level  Mutant                                            Answer
=====  ================================================  ==========================================
top    line 15's best-table clock gate, clock inverted   caught by the firmware run: two sweeps of
                                                         line 15 with ``BEST[15]`` read 3 cycles
                                                         before to 3 after the last beat (``APB
                                                         read of 0x013c returned 0x049200d7,
                                                         expected 0x04d200d7``)
top    history write one slot late                       read, not run: nothing reads the history
                                                         memory in slots 16 and 17, and the next
                                                         read of that word is 27 cycles later
top    ``cfg_start`` never reset                         read, not run: only the router reads it,
                                                         and it is held by the same reset, which
                                                         lasts two clock edges at least
top    router's response ready held high                 read, not run: one access is in flight
                                                         at a time, and the ready is already high
                                                         from the cycle after its start
part.  probe output loads the head's tags when stalled   caught by the backpressure run: partition
                                                         0's probe link stalled after its lines
                                                         chose different candidates
part.  response valid drops while ``cfg_rsp_ready`` low  caught by the partition's own link bench
                                                         (``tests/partition``, an extra bench of
                                                         the partition): ``cfg_rsp_valid fell
                                                         while cfg_rsp_ready was low``
part.  history write data bit 11 stuck at 0              the mutated netlist sticks bit 15, which
                                                         is never read; bit 11 itself, applied by
                                                         hand, fails five runs
=====  ================================================  ==========================================

Each hand-made mutant of the three that are read, not run, passes all ten runs of the bench,
which agrees with the reading and proves nothing. The link bench runs the partition alone, so
it counts at sign-off but not at a release.

Flow, flat timing and sign-off
------------------------------

The first rebuild from the changed RTL put flat setup at -0.017 ns once flat timing took the same
parasitics as sign-off (below). The worst path ran from the accumulator's read register to
``s3_step_im[19]`` in the score unit's Welford stage: 7.92 ns of cell delay against 0.14 ns of
wire, but 1.41 ns of the cell delay lay in two ``sg13g2_buf_1`` driving 161 fF and 119 fF of long
wire. Cell delay dominated, yet the cause was the repair, not the logic: the top's ECO had spent
its setup repair on 36 partition pins that failed a flow bound by 0.26 ns (scan data and reset
pins wired straight to top ports, whose bound counted the clock's insertion delay twice), and
left the two buffers as they were. Those pins now keep only the top's port constraint. The
rebuilt top then met the flow's setup by +0.755 ns, the Welford stage's worst flat path has
+0.804 ns, and no RTL change was needed there.

The flow and the flat run had extracted with a tenth of each via's resistance, which the kit's
wire-estimate settings leave in the database, so their total resistance was about a fifth of
sign-off's. Every extraction now restores the technology LEF's cut resistances first; the
partition's nominal parasitics then carry 1.005 times sign-off's resistance and 1.03 times its
capacitance. Flat timing's corners had scaled resistance and capacitance by 1.11 and 0.89, an
estimate. They now scale the capacitance alone by 1.12 and 0.88, as sign-off's corners do on
the kit's nominal rules. On sign-off's worst top path (accumulator SRAM to its read register)
the flat run then gives +0.705 ns against sign-off's +0.715 ns, with the SRAM's 6.782 ns read in
both.

Flat timing now also lists every driver without parasitics and stops on any that drives a load.
The 16 that remain are the history SRAM's read data bits 12 to 15 in each instance, which
nothing reads, so their nets have no wire. ``make flat-parasitics-bad`` shows the session
stopping on the top's parasitics with one loaded net left out.

==============================  ===========================  ===========================
Figure                          Before (11be028)             After
==============================  ===========================  ===========================
Flat setup, func slow           +0.049 ns                    +0.434 ns
Flat hold, func fast            +0.128 ns                    +0.129 ns
Flat setup, shift slow          +7.062 ns                    +6.894 ns
Flat hold, shift fast           +0.128 ns                    +0.129 ns
Crossings over budget           0 of 1,920                   0 of 1,920
Least budget headroom           1.199 ns                     0.555 ns (``rst_n``)
Largest crossing skew           0.301 ns                     0.313 ns
Flat RC corners                 R and C x 1.11 and 0.89      C x 1.12 and 0.88
==============================  ===========================  ===========================

The least headroom is the reset into ``u_part3``, 6.645 ns of its 7.2 ns budget, since the
flow's bounds no longer hold that pin; the least on a data port is 0.825 ns (``scan_out[0]`` of
``u_part2``). The worst flat path is now a lane of ``u_part3`` (+0.434 ns), against the
partition's own sign-off slack of +0.470 ns.

Port registers of the partition
-------------------------------

The partition's east column is sparse, and its port registers lie some 250 um from their pins.
A trial placed the 195 registers that capture its data inputs or drive its outputs in a 60 um
strip along the east edge (a placement region). The partition's stage summaries now give the
worst data-input and output path under the budgets, which is the partition's side of each
crossing.

==============================  ===========  ============
Partition, routed (flow)        As built     Port strip
==============================  ===========  ============
Setup, slow                     +0.480 ns    +0.488 ns
Hold, fast                      +0.134 ns    +0.116 ns
Worst data-input path           +1.599 ns    +1.386 ns
Worst output path               +1.412 ns    +1.361 ns
==============================  ===========  ============

The worst input path is ``prb_ready`` through the probe queue's load logic into the queue
registers, ten cells deep, so it is logic and not the wire to the pin. In the strip those
registers moved away from the logic that feeds them and both port figures got worse. The strip
was not kept.

Sign-off
--------

``make signoff-partition`` on the rebuilt partition::

    SIGNOFF PASS teq_partition: 31 passed; not applicable: frozen, rebuilt, levels

``make signoff-top``, after it, on the rebuilt top::

    PASS  gatesim      20 of 20 items passed, 494 s
    FAIL  record       15 of 17 items passed, 0 s
    SIGNOFF FAIL teq_top (not signed off): 31 passed; failed: record

Every check passed but ``record``, whose figures had moved with the rebuild (setup from
+0.171 ns to +0.715 ns, mutants from 26 to 27 of 30).

==============================  ===================  ===================  ===================  ===================
Figure                          Partition before     Partition after      Top before           Top after
==============================  ===================  ===================  ===================  ===================
Setup slack                     +0.373 ns            +0.470 ns            +0.171 ns            +0.715 ns
Hold slack                      +0.112 ns            +0.133 ns            +0.127 ns            +0.125 ns
Shift setup, slow               +21.633 ns           +20.966 ns           +7.054 ns            +6.860 ns
Static drop, VDD                0.041%               0.034%               0.34%                0.34%
Power                           19.7 mW              19.7 mW              105.3 mW             104.5 mW
Cells synthesized               15,871               15,834               23,340               23,485
Placed cells                    --                   19,351               30,994               30,943
Clock latency, skew             --                   1.206 ns, 137 ps     1.860 ns, 165 ps     2.148 ns, 175 ps
Mutants, all and control        29/30, 18/20         29/30, 19/20         26/30, 20/20         27/30, 20/20
gatesim                         pass                 pass                 open (tool row)      pass
==============================  ===================  ===================  ===================  ===================

The partition's control mutants rose to 20 of 20 with its link bench, after these runs.

Recorded runs
-------------

On the same layouts, with the link bench and the emptied pending list, ``make signoff-partition
SIGNOFF_RECORD=--record`` (12.8 minutes) and then ``make signoff-top SIGNOFF_RECORD=--record``
(19.1 minutes) renewed runs/signoff.csv::

    SIGNOFF PASS teq_partition: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS teq_top: 31 passed; not applicable: frozen, rebuilt, record

Their figures equal the runs above: partition setup +0.470 ns, hold +0.133 ns, mutants 29 of 30
and 20 of 20, coverage 100% of lines and branches; top setup +0.715 ns, hold +0.125 ns, mutants
27 of 30 and 20 of 20, coverage 100%, static drop 0.34% (VDD) and 0.30% (VSS). The survivors
left are the three at the top that are read, not run, and the partition's history data bit.
``rebuilt`` was not applicable, since no committed view was listed yet.

``signoff run signoff/teq_partition.toml --release`` (16.8 minutes) then said ``SIGNOFF PASS
teq_partition: 31 passed``; it ran without the kit's extra DRC rules and without density, which
sign-off leaves out of a release of over 10,000 cells.

The project's own checks (``make own-checks``) passed on these layouts: scan shift through all
20 chains, the four-state reset on RTL, synthesized and routed netlists, the gate-level runs
from unknown state and three random starts, the top floorplan targets, flat timing and clock
skew.

Hand-off
--------

``make handoff`` (2.5 minutes on these layouts) built every view of both levels into
``build/handoff/``: the GDS of both levels, the LEF and the Liberty of each corner of both
levels, routed netlists, SPEF (nominal, and capacitance times 1.12 and 0.88), stand-alone SDCs
for each level, mode and corner, the pin order of both levels, the budgets and the flat timing
and clock skew reports, which it ran again on the same layouts. A timer session that read only
those files and the kit's cell and SRAM views gave these worst slacks beside sign-off's on the
same layouts (``timing.txt``)::

    level          mode   corner  check   hand-off  sign-off  difference
    teq_partition  func   slow    setup     +0.434    +0.470      -0.036
    teq_partition  func   fast    hold      +0.128    +0.133      -0.005
    teq_partition  shift  slow    setup    +20.927   +20.966      -0.039
    teq_top        func   slow    setup     +0.705    +0.715      -0.010
    teq_top        func   fast    hold      +0.128    +0.125      +0.003
    teq_top        shift  slow    setup     +6.894    +6.860      +0.034

The partition's hand-off setup is its lane path with the capacitance scaled as sign-off scales
it, on the flow's extraction. ``make views`` then copied the LEF and Liberty of both levels into
``views/``, and sign-off's ``rebuilt`` check (``--only rebuilt``) passed 4 of 4 items at each
level against the built ones.

``signoff run signoff/teq_top.toml --release`` (12.6 minutes) said ``SIGNOFF PASS teq_top: 32
passed``, with the kit's extra DRC rules and density left out as for the partition.

Release 1.0
-----------

``make signoff handoff`` ran in a fresh clone of commit f3feded with no build folder: both
levels from the RTL to GDS, the whole sign-off of each, the project's own checks and the
hand-off, in 34 minutes, exit 0::

    SIGNOFF PASS teq_partition: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS teq_top: 32 passed; not applicable: lock, frozen

``rebuilt``, ``faults`` and ``record`` passed at both levels there, so the committed views and
runs/signoff.csv agree with a new build. Setup, hold, drop, coverage and mutant figures equal
the recorded runs, flat timing gave the same table (func setup +0.434 ns, hold +0.129 ns, no
crossing over budget), and the hand-off's own timing the same figures. ``lock`` was not
applicable only because the clone lies outside the project's usual place. That commit is
tagged ``v1.0``.

