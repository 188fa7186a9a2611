Lockstep comparison of release 4.0 with release 3.1
===================================================

``make lockstep`` now runs the RTL as it stands beside release 3.1's RTL
(commit c05a3f5, ECO 2 folded in, layout revision 3) and compares every output
port of both levels in every cycle. The runs are the twelve of the top's design
file, seeds 1 and 2 of the random top and partition benches and the
partition's link bench. Releases 1.2 to 3.0 are compared from their own
commits, so their targets and masks have left ``scripts/lockstep.mk`` and the
pairs. The bench of release 4.0 checks layout revision 4, so the current copy
drives it and ``+drive_reference`` is not needed.

Release 4.0 is meant to differ from 3.1 in two ways only (Specification,
section Release 4.0). The top's ``INFO`` reads layout revision 4 in bits 7:4,
and each partition leaves reset later, because its ``rst_n`` pin now comes
from a register of the top (Interface, section Resets). The runs below were
first made with the pins on copies of the core synchronizer's second stage,
two cycles later than in release 3.1, and made again with the reset
registers of the release, three cycles later (section Reset registers). The retimed request register and
probe output of the partition must show no difference at all.

Masks
-----

The ``revision4`` mask leaves out ``apb_rdata[7:4]`` while the bus holds the
answer to an access of the top's ``INFO`` (0x0000).

The reset could not be masked at the ports. We first ran the random top bench
with ``revision4`` alone and the comparison's stop turned off in a copy of the
compare include that is not kept. The first difference came where the
partitions' 512-cycle clear ends, not right after the release::

    clk cycle 526 (517 clk after release): smp_ready cur 0x0 ref 0x1
    clk cycle 527 (518 clk after release): smp_ready cur 0x0 ref 0x1

The top's sample FIFOs start to drain two cycles later in release 4.0, so the
reference takes beats that the current copy refuses, and from then on the two
copies hold different sample streams. Seed 1 then differed in 57,211 ``clk``
and ``apb_clk`` cycles on 24 of the 30 output ports, the last of them 60,061
``clk`` cycles after a release, and seed 2 in 31,463. A mask by port and window would have had
to cover nearly every port for most of the run.

The ``reset`` mask therefore acts on the cause. Each reference partition's own
reset synchronizer takes its second stage from a model in the pair, two
stages behind the current copy's partition pin, as in release 4.0. The pin
itself may differ from ``rst_n`` only where it equals the reference's
synchronized core reset, and any other value stops the run. With that, the top
is compared at every output port in every cycle. The mask's count is the
``clk`` cycles in which the model held a partition in reset while the
reference's own synchronizer would have let it go. At the partition level
nothing is masked.

Results
-------

``make lockstep`` at commit a30dbc1 (main merged at f083700) passed 17 of 17
runs in 124 s, with 1,543,500 ``clk`` and 320,241 ``apb_clk`` cycles
compared. The machine was shared at a load of about 25. Nothing differed
beyond the two masks. Every partition port agreed in every cycle of the
random partition benches and the link bench, and every top port outside the
masked revision bits agreed once the partitions' reset was aligned::

    lockstep: mask reset (partition reset_n) hid a difference in 144 clk cycles, in 14 of its 14 runs
    lockstep: mask revision4 (INFO apb_rdata[7:4]) hid a difference in 4334 apb_clk cycles, in 14 of its 14 runs
    lockstep: 17 runs passed, 0 did not

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - ``revision4``, ``apb_clk`` cycles
     - ``reset``, ``clk`` cycles
     - Releases of ``rst_n``
   * - bench, the ten other runs
     - 337,407 in all
     - 12 each (30 in ``firmware``)
     - 2 each
     - 1 each
   * - bench ``resets``
     - 93,697
     - 665
     - 68
     - 34
   * - bench ``stall``
     - 5,439
     - 24
     - 4
     - 2
   * - random top, seeds 1 and 2
     - 150,000 each
     - 1,754 and 1,753
     - 22 and 30
     - 11 and 15
   * - random partition, seeds 1 and 2
     - 400,000 each
     - --
     - --
     - --
   * - link bench
     - 6,957
     - --
     - --
     - --

Every release of ``rst_n`` cost exactly two masked cycles, and the random top
bench's releases in mid-traffic (10 and 14 core resets) are among them. In
every masked ``INFO`` answer the revision field differed.

.. list-table::
   :header-rows: 1

   * - Current RTL
     - Runs passed
     - ``revision4`` hid
     - ``reset`` hid
   * - equal to c05a3f5 (before the merge)
     - 17 of 17, in 66 s
     - 0 of 4,545 ``INFO`` answers
     - 0 cycles
   * - release 4.0 (a30dbc1)
     - 17 of 17, in 124 s
     - 4,334 of 4,334
     - 144 cycles

Checks that must fail
---------------------

``make lockstep-3.1-bad`` builds a second, held copy of the reference whose
partitions' reset is aligned as above, so that a run with a mask off can tell
whether a mismatch lies wholly inside that mask. It runs the bench's
``resets`` run and seed 1 of the random top bench with both masks off, and
seed 2 with each mask alone. It passed in 4 s, every run stopping inside the
mask that was off::

    bench-resets: LOCKSTEP MISMATCH apb_clk cycle 243 (4883.302 ns): apb_rdata is 0x47 in the current RTL and 0x37 in the reference (wholly inside mask revision4, which is off), answering 0x0000
    top-1: LOCKSTEP MISMATCH clk cycle 526 (4582.792 ns): smp_ready is 0x0 in the current RTL and 0x1 in the reference (wholly inside mask reset, which is off)
    top-2-revision4: LOCKSTEP MISMATCH apb_clk cycle 312 (6263.302 ns): apb_rdata is 0x47 in the current RTL and 0x37 in the reference (wholly inside mask revision4, which is off), answering 0x0000
    top-2-reset: LOCKSTEP MISMATCH clk cycle 526 (4582.792 ns): smp_ready is 0x0 in the current RTL and 0x1 in the reference (wholly inside mask reset, which is off)

Before the merge, with nothing to find, the same target failed with all four
runs passing. Given the runs of ``make lockstep-bad``, its report fails every
run (``the mismatch lies outside every mask``).

``make lockstep-bad`` plants the marker data gate fault, rebased on release
4.0's probe output, and compares against release 3.1 with both masks on. It
stopped at the same cycles as against release 2.0, on ``prb0_data``,
``prb1_data`` and ``prb_data`` at ``clk`` cycles 8380, 6073 and 526, so the
reset mask does not hide a partition fault.

A scratch copy whose partition 0 pin released one cycle after the core's
stopped the random top bench at once::

    top-1: LOCKSTEP MISMATCH clk cycle 11 (104.352 ns): u_part0.rst_n is 0x0 in the current RTL and 0x1 in the reference (the pin follows neither rst_n nor the core's synchronized reset)

Not covered
-----------

* The masked revision bits are checked only by the bench's start-up read of
  ``INFO``.
* The reset mask follows the current copy's pins, so a pin that stays at
  ``rst_n`` would pass too. Before the merge that was the case, and the mask
  then hid nothing.
* The masks-off figures above come from a diagnostic copy of the compare
  include that is not kept.
* ``scan_en`` stays low, only ports are compared, there is one clock ratio and
  ``CANDIDATES`` is 7, as in the earlier lockstep records.

Reset registers
---------------

Sign-off's crossing check refused the copies of the second stage, since a
synchronizer's first stage must feed one flop alone, so each partition pin now
comes from a register that the core's synchronized reset clears, one ``clk``
edge after the core. The pair accepts a pin that follows that reset one edge
late in place of the reset itself, and its model still holds each reference
partition two stages behind the pin. ``make lockstep`` at commit 4575797 then
passed 17 of 17 runs, with three masked cycles for each release of ``rst_n``::

    lockstep: mask reset (partition reset_n) hid a difference in 216 clk cycles, in 14 of its 14 runs
    lockstep: mask revision4 (INFO apb_rdata[7:4]) hid a difference in 4335 apb_clk cycles, in 14 of its 14 runs
    lockstep: 17 runs passed, 0 did not

