Release 3.0
===========

Release 3.0 adds a 130 MHz grade of both levels. The RTL is release 2.0's (``make lockstep-2.0``
compares the two at every port), and one layout of each level, built for 7.692 ns, is signed off
at 7.692 ns and at 8.695 ns (Specification, section Speed grade). The four sign-off
configurations are ``teq_partition`` and ``teq_top`` with the locked limits, and
``teq_partition_130`` and ``teq_top_130`` with the grade's limits, which differ from the locked
ones in the period of ``clk`` alone (``make grade-check``).

What changed against release 2.0:

* synthesis and every layout stage of both levels read the 130 MHz constraints, and the
  partition's repair after global routing keeps 0.2 ns of setup margin;
* every SRAM capture register is fixed beside its data pin on the stronger scan flop, with a
  data wire free of buffers, and a buffer behind each accumulator capture gate clocks those
  registers 0.2 to 0.25 ns after their SRAM, checked at the tree and ECO stages (record "Closure
  at 130 MHz");
* the spare flops are clocked by the ungated tree, and the spare-leaf check is back at 150 um;
* each corner's timing view reads that corner's parasitics (review row G2);
* flat timing and the clock skew check read sign-off's extraction and run at both grades (record
  "Flat timing on sign-off's extraction"), the hand-off carries both grades (record "Hand-off of
  both grades"), and a revision is signed off at both grades (record "Metal-only stage on
  release 3.0");
* the kept lockstep check (record "Lockstep comparison with releases 1.2 and 2.0").

Sign-off
--------

The whole runs were made by ``make signoff-levels SIGNOFF_RECORD=--record`` at commit 3a7db3a
on the layouts of commit af8a439, in 51 minutes, and wrote ``runs/signoff.csv``.

===========================  ==============  =============  ===========  ===========  =========
Configuration                Verdict         Setup, slow    Hold, fast   Power        IR drop
===========================  ==============  =============  ===========  ===========  =========
``teq_partition``            PASS, 31        +0.449 ns      +0.124 ns    15.86 mW     0.034%
``teq_partition_130``        PASS, 31        +0.331 ns      +0.124 ns    17.60 mW     0.038%
``teq_top``                  PASS, 32        +1.420 ns      +0.125 ns    78.54 mW     0.23%
``teq_top_130``              PASS, 32        +0.417 ns      +0.125 ns    87.13 mW     0.26%
===========================  ==============  =============  ===========  ===========  =========

Release 2.0 gave +0.504 and +0.663 ns at 115 MHz and missed 130 MHz by 0.484 and 0.340 ns
(record "Timing of release 2.0 at 130 MHz"). Scan shift keeps +21.090 ns in the partition and
+7.501 ns at the top. The power goals are 16.5 and 84.0 mW at 115 MHz and 18.6 and 94.9 mW at
130 MHz. The partition's 15.86 mW at 115 MHz is 0.31 mW above release 2.0's, of which 0.18 mW is
clock (2.41 against 2.23 mW, with a tree of 1.317 ns against 1.240 ns and the spare flops now on
it) and 0.11 mW registers (4.22 against 4.11 mW, with the stronger capture flops).

==================  ===============  ===============  ===============  ===============
Part of the power   Partition, 115   Partition, 130   Top own, 115     Top own, 130
==================  ===============  ===============  ===============  ===============
clock               2.41 mW          2.71 mW          5.39 mW          6.07 mW
registers           4.22 mW          4.67 mW          5.54 mW          6.21 mW
logic               2.65 mW          2.91 mW          1.06 mW          1.18 mW
SRAMs               6.57 mW          7.31 mW          2.94 mW          3.27 mW
==================  ===============  ===============  ===============  ===============

The top's own SRAM figures are the macro power less the four partitions at 15.9 and 17.6 mW.
Coverage is 100% of lines at both levels and both grades but the top at 130 MHz (99.65%, the
sweep's hold lines 81 to 83 unreached at 7.692 ns), and 97.7 to 99.4% of branches. Mutants
caught are 27 of 30 in the partition (18 of 20 in control logic, 17 in the 130 MHz run) and 26
of 30 at the top (20 of 20). DRC, LVS and antennas are clean at both levels.

Flat timing and own checks
--------------------------

``make own-checks`` passed at commit baed5d6 in 5 min 52 s: scan shift of all 4 and 20 chains,
four-state reset on the RTL, synthesis and layout, the gate-level order and running-bit runs
from four starts each, the top's floorplan targets, flat timing and clock skew at both grades,
the spare leaves, the lockstep check against releases 1.2 and 2.0 and the grade check.

======  ==============  ==============  ============  ===========================
Grade   Setup, slow     Hold, fast      Shift         Least crossing headroom
======  ==============  ==============  ============  ===========================
115     +1.334 ns       +0.123 ns       +7.501 ns     0.584 ns, ``scan_out[1]``
130     +0.331 ns       +0.123 ns       +7.501 ns     0.465 ns, ``u_part3/rst_n``
======  ==============  ==============  ============  ===========================

No crossing is over its budget at either grade, and the largest crossing skew is 0.405 ns. The
partition's and the top's pin tables equal release 2.0's, the partition starts at 54.8%
utilization, every register lies within 133.7 um (partition) and 131.7 um (top) of a spare
cluster, and every cluster within 76.6 and 14.8 um of a clock on the ungated tree.

Fresh clone
-----------

A fresh clone of commit 9f95c4d, with no build folder and an empty home, ran ``make signoff
handoff SIGNOFF_RECORD=--release`` in 59 min 44 s and exited 0::

    SIGNOFF PASS teq_partition: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS teq_partition_130: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS teq_top: 32 passed; not applicable: lock, frozen
    SIGNOFF PASS teq_top_130: 32 passed; not applicable: lock, frozen
    handoff timing: PASS, 48 rows, largest difference 1 ps against 1 ps

Every own check passed. The clone's routed DEF and GDS of both levels are byte-equal to the
working build's, and the pin tables of both levels equal release 2.0's. ``.ci/run`` on a second
clean clone of 9f95c4d, run at the same time, gave ``ci: 9 passed, 0 failed`` in 11 min 8 s.

Not run
-------

ATPG, capture-mode timing, a timing run with the chip's clock tree or pads, flat timing at the
typical corner, a whole sign-off of a metal-only revision, and anything on silicon.
