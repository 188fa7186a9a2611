Sign-off after RTL freeze
=========================

These runs took both levels from the frozen RTL (commit 86b71f1) to whole sign-off runs, after
the bench, coverage and mutant work that the first sign-off runs had called for.

RTL and bench
-------------

The bench's ``resets`` run failed on both levels: ``rst_n`` fell while the acknowledge of a write
was still in the APB half's synchronizer, the access completed from it, and the reset had already
cleared the written register (``GAP`` read 0x18 against the value written). The APB half now
keeps a copy of ``rst_n`` on ``apb_clk`` (a reset synchronizer, low at once, high two cycles after
release) and completes an access only while it is high, so the request stays up and the core half
performs the access again after its reset (commit 86b71f1, the last RTL change). The Interface
document now says that an access is in flight until the ``apb_clk`` edge at which ``apb_ready``
rises; the bench takes a read's value from its models before a reset that falls after that edge.
The old bridge fails the new bench (seeds 8 and 18), and the new one passes it (seeds 8, 18, 28,
with 1, 3 and 5 resets after ``apb_ready`` rose).

Mutants then left four survivors at the top that no run reached. The sweep run now loads targets
of both signs for every line, sweeps all 32 lines at once, clears ``DONE`` under random masks and
scores a line of one-LSB bins with no noise; the precision run adds quiet windows at -40 and -34
dBFS. The noise logarithm's survivor was first shown caught by hand: a copy of the RTL with that
mutant fails the new sweep run (``APB read of 0x0138 returned 0x00200002, expected 0x002000e2``).

Function checks (``signoff run ... --only lock,design,bench,coverage,mutants``, folders
``build/signoff/mut_top`` and ``mut_part``):

==========================  =======================  =======================
Figure                      Partition                Top
==========================  =======================  =======================
Bench                       9 of 9 items             14 of 14 items
Lines covered               99.46% (371 of 373)      99.40% (827 of 832)
Branches covered            98.01% (148 of 151)      98.54% (337 of 342)
Mutants, general draw       29 of 30                 26 of 30 (was 22)
Mutants, control logic      18 of 20                 20 of 20
==========================  =======================  =======================

Not covered then: the coefficient saturation in ``teq_lane`` (lines 106 and 107, both levels),
and at the top a sweep start while the sweep state is held (``teq_score_sweep``, lines 75, 81
and 82). The firmware run then gained two lines whose samples hold at +1000 and -1000, trained
with step 0 towards a target that no coefficients within sat16 can reach; the run checks in the
model that all 112 coefficients of each line end at 32767 and at -32768, and it failed that check
while the stimulus fell short (samples alternating in sign, then too few passes). Sweeps of both
lines then check their results. The sweep run starts a sweep of line 18 at 40 offsets around
each window end of a sweeping line 7. With these, the same function checks gave 100% of lines
and branches at both levels (832 and 342 at the top, 373 and 151 in the partition), with the
mutant counts unchanged. No exclusion is used.

Survivors, which no run catches yet. At the top: an inverted clock at line 15's best-table gate,
the partition's history write one slot late, a lost reset of the configuration start pulse, and
the configuration router's response ready held high. In the partition's own draw: bit 11 of the
history memory's write data stuck at 0, the partition's response ready term in its
configuration block, and the probe output's load condition stuck at 1. From reading the RTL,
not from a run: the late history write keeps its address and data, the start pulse is cleared by
the first edge inside any reset of two cycles or more, and a partition only answers requests,
so those three may change no output; the others have no such reading and are listed as weak
spots of the bench. The history survivor was read further: in sign-off's mutated netlist
(``build/signoff/teq_partition/mutants/mutated.v``) the mutant drives bit 15 of the macro's
write data, one of the five equal sign bits, and the design reads only bits 11 to 0. A copy of
the RTL with bit 11 itself stuck at 0 fails the workload run in the simulator (partition 2,
line 0, cycle 8793: result 4003 against 3995).

Layout
------

The partition's layout did not change (its RTL did not). The top was rebuilt from synthesis by
``make final-top``: 23,340 cells synthesized, 30,994 after the ECO, utilization 80.87%.

Flat timing of the first rebuild failed on three counts:

* the sample link's slice to partition 0 took 3.108 ns of its 3.1 ns budget, and ``smp_ready``
  3.802 of 3.8 ns, since the partition's views let the top take more than its budget;
* in shift, ``rst_n`` reaches the new APB-side copy of ``rst_n`` through its bypass, and the
  functional crossing bound failed 37 endpoints by up to 4.78 ns.

The top's clock tree, route and ECO stages now bound every partition pin by its budget less
0.2 ns (468 pins), and the shift constraints give ``rst_n`` into the APB half the tester's
period less its input delay. With the bounds also in global placement, the score unit's
Welford multipliers lost placement quality and flat setup fell to -0.003 ns, so the bounds stay
out of placement; route and ECO repair take a setup margin of 0.2 ns for sign-off's larger
slow-corner capacitance.

==========================  ==================  ==================
Figure (flat, both levels)  First rebuild       Final
==========================  ==================  ==================
func setup, slow            +0.311 ns           +0.049 ns
func hold, fast             +0.128 ns           +0.128 ns
shift setup, slow           -4.780 ns           +7.062 ns
crossings over budget       2                   0 of 1,920
least budget headroom       -0.008 ns           1.199 ns
largest crossing skew       --                  0.301 ns
==========================  ==================  ==================

The flow's own figures for the final top (nominal extraction): setup +0.132 ns at the slow
corner, hold +0.127 ns at the fast corner, no antenna violation.

Own checks on the final netlists (``make own-checks``): scan shift through all 20 chains, the
four-state reset on RTL, synthesized and layout netlists (no unknown control output after 700
cycles), the top floorplan targets, flat timing and clock skew passed. The new gate-level check
(``make gatesim-layout``) ran the order run on both final netlists from unknown state and from
three random two-state starts, and all four reached BENCH PASS; ``gatesim-layout-bad``, with the
partition's selection registers' clear tied off, failed from all four starts.

Partition sign-off
------------------

``make signoff-partition SIGNOFF_RECORD=--record`` took 10.5 minutes::

    SIGNOFF PASS teq_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.373 ns, hold +0.112 ns, 15,871 synthesized cells, cell area 324,960 um2, power
19.7 mW. runs/signoff.csv holds the figures of that run.

Both whole runs were made once more after the bench's saturation and timed sweep-start tests
(commit e8e1c9f), on the same layouts: the partition again said ``SIGNOFF PASS`` (12 minutes,
coverage 100% of lines and branches), and the top again ``SIGNOFF OPEN`` with only ``gatesim``
open (21 minutes, coverage 100% of lines and branches). Their figures equal the first runs', so
runs/signoff.csv did not change.

Top sign-off
------------

``make signoff-top SIGNOFF_RECORD=--record`` took 19.5 minutes, once the partition's run had
passed on the same GDS and RTL::

    OPEN  gatesim      4 of 20 items passed, 540 s
          fail synth/test=workload,seed=1: fails from seed1, seed3: BENCH FAIL, after: ERROR at
          cycle 8433: partition 1 line 0: result tagged chosen 1, but the line's marked selections
          since its last result are bypass 0
    PASS  slack        48 of 48 items passed, 226 s
    PASS  ir           2 of 2 items passed, 602 s
    PASS  lvs          12 of 12 items passed, 608 s
            note: black boxes, not checked inside: teq_partition (passed in
            .../build/signoff/teq_partition/report.json)
    PASS  drc          3 of 3 items passed, 1168 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN teq_top (not signed off): 29 passed; open: gatesim; not applicable: frozen,
    rebuilt, faults, record

Every check passed except ``gatesim``, which is open under its ``tool:`` row in
``signoff/pending``. Its failing items all fail from random starts 1 and 3 and pass from all
ones and from start 2; the precision and windows runs pass from every start. Each failure is a
probe result whose tags no selection logic can produce (mode 3, or a candidate of 13 to 15 with
seven candidates), from the partitions, which this check simulates from their RTL. The
project's ``gatesim-layout`` check stands in (above).

==============================  ==================  ==================
Figure                          First top run       This run
==============================  ==================  ==================
Setup slack                     +0.677 ns           +0.171 ns
Hold slack                      +0.120 ns           +0.127 ns
Shift setup, slow corner        --                  +7.054 ns
Clock latency, skew             2.013 ns, 206 ps    1.860 ns, 165 ps
Port skew                       104 ps              89 ps
Clock slew (typical)            66 ps               56 ps
Placed cells (top only)         31,367              30,994
Utilization                     80.92%              80.87%
Wire length                     2,310,923 um        2,387,212 um
Power                           24.8 mW (top only)  105.3 mW (with partitions)
Static drop, VDD and VSS        0.28% (estimate)    0.34%, 0.31%
DRC, LVS                        failed              0, clean
Coverage (lines, branches)      not run             100%, 100%
Mutants                         not run             26 of 30, 20 of 20
Cells of all levels             --                  83,251
==============================  ==================  ==================

The worst setup path is in the score unit's Welford multiplier (``s3_step_re`` to
``s4_product_re``). The power and the static drop now count each partition with the power of
its own passing run on the same GDS (19.7 mW), where the first top run had none.
runs/signoff.csv holds this run's figures for the top.

Faults
------

Sign-off's ``faults`` check had nothing to plant in these runs. Each level then got a fault of
its own (``tests/faults``): at the top the APB half completing without its copy of ``rst_n``,
caught by the bench's resets run (``GAP`` read 0x18 against 0x71), and in the partition a
coefficient held at 32766 on upward overflow, caught by the firmware run (partition 2, line 5:
result 127992 against 127996). Both were caught in runs of that check alone
(``build/signoff/faults_top``, ``faults_part``).

Rebuild from a clean checkout
-----------------------------

``make signoff`` then ran in a fresh clone of commit 60d0916 with no build folder: both levels
from the RTL to GDS, the partition's whole run, the top's whole run and the project's own
checks, in 37 minutes, exit 0::

    SIGNOFF PASS teq_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF OPEN teq_top (not signed off): 30 passed; open: gatesim; not applicable: lock,
    frozen, rebuilt

``faults`` and ``record`` passed at both levels there: the planted faults were caught, and every
main figure came within 2% of runs/signoff.csv (setup, hold, drop, coverage and mutant figures
equal those above). ``lock`` was not applicable only because that clone lies outside the
project's usual place. Scan shift (4 and 20 chains), the four-state reset, the gate-level runs
from all four starts, the top floorplan targets, flat timing (func setup +0.049 ns, hold
+0.128 ns, shift +7.062 ns, no crossing over budget) and clock skew passed there too.

What was not run
----------------

The four surviving mutants of the top and the three of the partition have no test that catches
them.
