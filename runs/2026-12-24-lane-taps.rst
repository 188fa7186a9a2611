Lane tap registers (P6)
=======================

After P1 to P5 the partition drew 16.75 mW on the workload run, and the
lanes' 64-bit word registers were its largest register group (448 flops,
1.53 mW). The word shifted by one tap in each of four update slots, so every
flop was clocked five times a word. P6 (Specification, section Power) keeps
the word as four 16-bit tap registers, each behind its own ``teq_clock_gate``
with ``scan_en`` on its test enable. The partition now draws 16.32 mW, which
meets the goal of 16.5 mW.

What changed
------------

Only ``teq_lane`` changed. Each tap loads at the word's load slot, from the
capture register or from the seed at training start, and once more at the end
of its own update slot ``8 j + 2 i + 3 + t``. The update reads its tap through
a selector on a registered two-bit offset, and the product reads through a
second selector on the offset minus one. In each product slot
``8 j + 2 i + 4 + t`` that is the offset of the slot before, so the product
takes tap ``t`` just after its update, where it took the top of the shifted
word before. The offset rests at 0 outside the update slots, so the last
product of a word selects tap 3. The word output is the four taps in order,
and its only reader is the coefficient port's write data in the write-back
slot.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Gate enable
   * - ``g_tap[t].value`` (four a lane)
     - 448
     - ``pass_train && (load || (update && tap_offset == t))``
   * - ``tap_offset``
     - 14
     - free clock, cleared by reset like the lane's other controls

The first build of P6 read only 16.68 mW. The new taps drew 0.92 mW, and the
logic rose by 0.30 mW. ``tap_new`` now reaches the data inputs of all four
taps instead of one, and it moved in nearly every slot of a training pass
because the history shifts ``update_sample`` in slots 0 to 36. A closed gate
holds the clock low, so every flop's master latch followed those changes. We
therefore add the step only in update slots (``update && sign[0]``). Outside
them ``tap_new`` equals the selected tap, which stands still. This gave the
16.32 mW below.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/teq_partition.toml --only lock,design,bench``
     - pass, 9 of 9 bench items, ``bench_sample_cycles=44 bench_select_latency=14``
   * - the same with ``signoff/teq_top.toml``
     - pass, 15 of 15 bench items, 44 and 14
   * - ``make equivalence-partition`` on the placed netlist
     - ``EQUIVALENT (exit 0)``
   * - ``make check-floorplan``
     - all passed, utilization 53.54%, 2554 scan flops on 4 chains
   * - ``make spare-leaves``
     - partition passes (24 clusters, farthest 145.7 um), top fails (see
       Layout)
   * - ``--only slack,clocks,electrical``
     - pass, see Timing
   * - ``--only coverage,mutants``
     - pass: lines 100%, branches 99.3%, mutants 27 of 30 and 18 of 20 in
       control logic
   * - lockstep simulation of the new and the old partition RTL
     - equal in every cycle, 6 seeds of 400,000 cycles

The lockstep simulation is not kept in the project. It ran the partition RTL
of commit 37013f9 beside the new one in the simulator, with the same random
samples, selections, probe stalls, configuration requests (target words,
delays, step size and train bits written at random, so that training starts
and stops on every line) and a reset in the middle of the run. It compared
every output port, every lane's ``sum`` and ``sign`` and the coefficient
memories' write accesses in every cycle. Each seed covered about 4,400
training passes, 500 training starts and 122,000 lane write-backs. With the
product planted to read through the update's selector, so that it takes a tap
before its update, the sums differed from cycle 577 on, and the ports in
76,133 cycles of seed 1.

The bench leaves one branch uncovered, the hold branch of ``cfg_rsp_rdata``
(``teq_config.sv``), as before. Three mutants of the 30 and two of the 20
control mutants survive:

* ``taps[35]`` stuck at 0 at the product selector of lane 4 (new logic). Tap
  2 bit 3 enters that lane's products 8 times a sample too small, so its sums
  change. In the lockstep run its error sign never changed in 400,000 cycles,
  because the error is seldom that close to 0, so neither a memory write nor
  a port differed. It is a real change that the locked bench does not see.
* ``u_history.u_sram.read_strobe`` stuck at 1, as in the record "Partition
  power measures P1 to P4". Only the power changes.
* ``!update_offset[2]`` stuck at 1 in lane 6, and ``update_offset[2]`` stuck at
  0 in lane 3 (control). Tap 0 takes extra updates in the four slots after a
  word's last update. The write-back and the last product read their taps in
  the first of those slots, before the extra update takes effect, and the
  next load replaces the tap.
* ``product_offset < 32`` stuck at 1 in lane 2 (control) loads the product
  register in slots 40 to 43 and 0 to 3. The sum reads the product only in
  its own slots, and the product is loaded again before each of them.

Power
-----

``signoff run signoff/teq_partition.toml --only power`` on the routed
partition before P6 (``build/signoff/power_int_partition``), on the first
build of P6, and with the step held outside the update slots
(``build/signoff/p6_power``)::

    total   pass  16.32 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

=============  ======  ===========  ======
Kind (mW)      before  P6, first    P6
=============  ======  ===========  ======
clock          2.094   2.214        2.070
sequential     4.809   4.322        4.186
combinational  3.273   3.574        3.493
macro          6.574   6.574        6.574
total          16.750  16.684       16.323
=============  ======  ===========  ======

The lanes' registers and gates, from sign-off's instance table:

==========================  =====  ======  ======
Registers (mW)              flops  before  P6
==========================  =====  ======  ======
word                        448    1.526
taps                        448            0.802
``tap_offset``              14             0.086
word or tap gates           7, 28  0.028   0.095
product                     196    0.580   0.577
sum                         224    0.433   0.434
all of ``g_lane[*]``               3.088   2.519
==========================  =====  ======  ======

The lanes' own cells save 0.57 mW and the logic costs 0.22 mW, mostly the two
selectors. A tap behind its gate still draws 1.8 uW, since it is clocked in 8
of 44 slots and its data input moves in every update slot of its lane.

The project's estimate at the tree stage (``make power-estimate-partition
STAGE=cts``) read 16.69 mW before and 16.29 mW after. Against sign-off's
figure of the same layout that is -0.3% before and -0.2% after, with the
clock kind 0.15 to 0.17 mW high.

Timing
------

Sign-off's figures on the final layout (``--only slack,clocks,electrical``),
against those of the record "Partition power measures P1 to P4":

=====================================  ==========  ==========
Figure                                 P1 to P4    P6
=====================================  ==========  ==========
setup, slow corner, func               +0.359 ns   +0.474 ns
recovery, slow corner                  not given   +0.422 ns
hold, fast corner, func                +0.134 ns   +0.133 ns
removal, fast corner                   +0.130 ns   +0.159 ns
shift setup, slow corner               +22.182 ns  +21.879 ns
shift hold, fast corner                +0.134 ns   +0.133 ns
port skew at the slow corner           0.079 ns    0.082 ns
=====================================  ==========  ==========

The worst setup path still runs in the probe filter, and the worst hold is a
scan path into a lane's sum. Electrical limits hold with no pin over. Sign-off
reports the recovery of the reset synchronizer as its setup figure.

Layout
------

P6 adds 8,100 um2 to the synthesized cells (514,102 to 522,214 um2 with the
SRAMs), most of it in the two selectors. The floorplan
derives the outline from the cell area, so the partition grows by three rows
to 1320 x 790.02 um (1,042,826 um2), over the outline goal of 1,028,000 um2.
The top keeps its outline, because its two rows of partitions and the channel
still fit in 2100 um. The flow's own figures on its extraction, before P6
from commit 37013f9 built in a scratch folder:

=============================  ===========  ===========
Flow figure                    before       P6
=============================  ===========  ===========
cells                          19,610       20,279
cell area                      324,551 um2  334,142 um2
setup, slow corner             +0.429 ns    +0.452 ns
hold, fast corner              +0.126 ns    +0.133 ns
router violations              0            0
=============================  ===========  ===========

The top was rebuilt by make on the new partition views (setup +0.698 ns at the
slow corner, hold +0.126 ns at the fast one). The spare leaf check fails
there, with 3 of its 41 clusters farther than 150 um from a free leaf
(231.7 um, in the score unit's strip). The top built in the same way from
commit 37013f9, before P6, fails it too, with 7 of 44 clusters and 215.2 um,
so the failure comes from the top's own gates and not from P6.

Not run
-------

No whole sign-off was run, so DRC, LVS, antennas, IR drop, the gate-level
runs, the rtl and structure checks, the planted faults and the record check
are open. ``views/`` still holds release 1.2's partition views, so the rebuilt
check would fail until ``make views`` runs. Flat timing, the clock skew check,
the scan shift and four-state simulations were not run, and the top's power
was not measured on the new partition.
