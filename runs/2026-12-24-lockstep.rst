Lockstep comparison with releases 1.2 and 2.0
=============================================

Release 2.0 added clock gates, load-enable changes and operand gating to the
RTL (P1 to P7 and T1 to T3, Specification, section RTL freeze), none of which
may change a function. ``make lockstep`` now checks that against the releases
themselves. It takes ``rtl/`` and ``designs/`` of a release from its commit,
renames every module and package of that copy and of the RTL as it stands
with a prefix (``reference_``, ``current_``), and simulates both side by side.
Wrappers named ``teq_top`` and ``teq_partition`` (``tests/lockstep``) feed both
copies the same inputs, drive the bench from the current copy and compare every
output port in the middle of each cycle of its clock: the core ports at every
``clk`` cycle and ``apb_rdata``, ``apb_ready`` and ``apb_slverr`` at every
``apb_clk`` cycle. Unknown bits must match as unknown. The first difference
stops the run with its cycle, port and both values.

A release's RTL is ``rtl/`` as committed there, so release 1.2's copy
(6b9c433) still lacks ECO 1, which that release made in metal. The RTL as it
stands at the run's commit, d36528b, equals release 2.0's (f4ae747), so
``lockstep-2.0`` compares two equal copies today and guards later changes.

Stimulus
--------

Every run of a reference goes at once, 16 simulations at 4 threads each.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Cycles compared
   * - the bench's eleven runs
     - ``tb/`` unchanged, compiled against the ``teq_top`` wrapper, with the
       plusargs of the top's design file: 19,813 samples, 1,007 markers,
       233,728 FFT beats and 7,023 APB accesses
     - 429,638 ``clk`` and 186,800 ``apb_clk``
   * - random top bench, seeds 1 and 2
     - see below
     - 150,000 ``clk`` and 65,220 ``apb_clk`` each
   * - random partition bench, seeds 1 and 2
     - see below
     - 400,000 each
   * - the partition's link bench
     - ``tests/partition`` unchanged, against the ``teq_partition`` wrapper
     - 6,957

The random top bench changes its rates every 5,000 cycles. It sends samples of
any line at 0 to 100% of the cycles, FFT symbols of 32 beats in windows of the
length that ``WINDOW`` sets, mostly on four lines that its ``SWEEP`` writes
also name, with a broken beat in some symbols, and holds each probe link
ready, ready at a random rate or stalled for up to 2,000 cycles. Its APB
master reads and writes at random across the local registers, ``BEST``,
``SCORE``, every partition register and ``TARGET`` word, and addresses
anywhere else, back to back or with gaps, and toggles the address and data
while idle. Both resets fall at random, and some phases hold ``scan_mode``
high. The random partition bench does the same for samples, selections
(modes 0 to 2, candidates below ``CANDIDATES``) and configuration requests
across the whole address space, with ``TRAIN`` written at random so that
training starts and stops, and applies long stalls on ``prb_ready`` and
``cfg_rsp_ready``, which the top's slices never do. Seed 1 gave::

    STIMULUS teq_top: 150000 cycles in 32 phases (2 with scan_mode high), 4474 samples, 121774 beats in 3806 symbols, 117 of them broken
    STIMULUS teq_top: probe results 1042 1062 1031 1042, markers 111 78 61 6 (16 chosen), beats by mode 3642 653 138 0
    STIMULUS teq_top: APB reads 618 local, 457 BEST, 321 SCORE, 1245 partition, 288 below 0x8000, 148 anywhere
    STIMULUS teq_top: APB writes 518 local, 383 BEST, 246 SCORE, 975 partition, 263 below 0x8000, 132 anywhere
    STIMULUS teq_top: 811 errors, 8 abandoned, 62 sweeps started, 24 DONE reads not 0, 10 core and 9 APB resets
    STIMULUS teq_partition: 400000 cycles in 82 phases (8 with scan_mode high), 5902 samples, selections 3774 bypass, 3815 test, 3801 chosen, 89 resets
    STIMULUS teq_partition: probe results 5699, markers 8157, beats by mode 5335 4368 4153 0
    STIMULUS teq_partition: writes 2562 DELAY, 2509 STEP to INFO, 4987 TARGET, 1309 unlisted low, 1173 unlisted high, 22722 responses

Masks
-----

Two differences are meant, and both come after release 1.2, so the masks are
on for ``lockstep-1.2`` and off for ``lockstep-2.0``. Each run prints how many
cycles a mask covered and in how many of them the masked bits differed. The
figures below add up the 16 runs against release 1.2.

.. list-table::
   :header-rows: 1

   * - Mask
     - Bits left out
     - Reason
     - Cycles masked
     - Differed
   * - ``eco1`` INFO
     - ``apb_rdata[7:4]`` while it holds the answer to an ``INFO`` access
     - ECO 1 raised the layout revision to 2 (Specification, section RTL
       freeze; Interface, section APB registers)
     - 4,521 ``apb_clk``
     - 4,521
   * - ``eco1`` BEST
     - ``apb_rdata[26]`` while it holds the answer to a ``BEST[L]`` access
     - ECO 1 makes the running bit fall at the compare that sets ``DONE[L]``,
       eight cycles later than before
     - 22,128 ``apb_clk``
     - 321, all in the bench's ``running`` run
   * - ``idle_payload``
     - ``prbP_data``, ``prbP_line``, ``prbP_cand``, ``prbP_mode`` while
       ``prbP_valid`` is low
     - T1 gates the link slices' data registers, which now hold the last beat
       while ``valid`` is low (Specification, section Power)
     - 2,512,547 ``clk``, four links
     - 16,797, all in the random top runs

Without ``eco1`` the bench's ``running`` run against release 1.2 stopped at
the first ``INFO`` read::

    LOCKSTEP MISMATCH apb_clk cycle 243 (4883.302 ns): apb_rdata is 0x27 in the current RTL and 0x17 in the reference

and without ``idle_payload`` the random top bench stopped at ``clk`` cycle
4355 on ``prb1_data`` (0xffcd8 against 0xfe090) with ``prb1_valid`` low.
Nothing else differed in either comparison.

Results
-------

``make lockstep`` at commit d36528b passed, 16 of 16 runs for each release,
in 69 s for both. The 16 runs of a release compare 1,536,595 ``clk`` cycles and
317,240 ``apb_clk`` cycles together. Each target was then run alone at the same
commit.
The machine was shared with other simulations at a load of about 35, and the
times moved with it.

.. list-table::
   :header-rows: 1

   * - Reference
     - Runs
     - Masks on
     - Time within ``make lockstep``, alone
     - Longest run
   * - 1.2 (6b9c433)
     - 16 passed
     - ``eco1``, ``idle_payload``
     - about 26 s, 46 s
     - random top bench, 24 s and 45 s
   * - 2.0 (f4ae747)
     - 16 passed
     - none
     - about 43 s, 59 s
     - random top bench, 43 s and 58 s

``make lockstep-bad`` copies the RTL, drops ``marker_valid`` from the enable of
the probe output's data gate (``tests/cases/lockstep_marker_data_gate.patch``),
so that a marker which finds the queue empty leaves with stale data, and runs
the bench's workload run and seed 1 of both random benches against release
2.0. It passed in 4 s, since every run stopped on the fault::

    bench-workload: LOCKSTEP MISMATCH clk cycle 8380 (72881.176 ns): prb0_data is 0xxxxxx in the current RTL and 0x0 in the reference
    top-1: LOCKSTEP MISMATCH clk cycle 6073 (52819.504 ns): prb1_data is 0xfe66c in the current RTL and 0x0 in the reference
    partition-1: LOCKSTEP MISMATCH clk cycle 526 (4582.792 ns): prb_data is 0xxxxxx in the current RTL and 0x0 in the reference

The check was also seen to fail on a commit that is not in the repository, on
commits without ``designs/`` (``rtl/ and designs/ of 876242b can't be checked
out``), on a reference whose RTL does not build (a scratch clone with a
syntax error in ``teq_sync2``), with every run cut at 5 s (``timed out after 5
s``), and on a random run of 0 cycles (``no cycle was compared``).

Not covered
-----------

* ``scan_en`` stays at 0, as functional mode holds it (Integration notes,
  section Scan). A register whose gate holds its whole load condition, such as
  the history's schedule registers or a lane's product and sum, loads in every
  cycle while ``scan_en`` is high, and the releases gate different registers.
  With ``scan_en`` raised in 3% of the cycles from cycle 20,000 on, seed 1 of
  the random top bench against release 1.2 stopped at cycle 22,485 on
  ``prb3_data`` of a valid beat, whose unknown bits lay elsewhere in the two
  copies, while the same run against release 2.0 passed. The RTL carries no
  scan chains, so shift is left to the scan shift checks on the netlists.
* Only the ports are compared. A difference inside the lanes that never
  reaches a port, like the surviving lane 4 product mutant of the record
  "Lane tap registers (P6)", goes unseen.
* The masked payload and unknown values are not checked: a ``SCORE`` word
  read before any sweep wrote it is unknown in both copies and passes as such.
* The random top bench finished only 16 and 20 sweeps (``chosen`` markers),
  its ``BEST`` reads never met a running bit that differed, and prb3 of seed 1
  sent 6 markers. ``WINDOW`` writes keep windows short most of the time, so
  windows of 8 and 16 symbols are rare.
* The random partition bench sends no ``sel_mode`` 3 and no candidate at or
  above ``CANDIDATES``, since the score unit never issues them.
* One clock ratio (115 MHz and 50 MHz at the bench's phase), ``CANDIDATES`` = 7
  only, and no random two-state start.
* Release 1.2 is compared as committed, without ECO 1, so the function that its
  metal carries is masked rather than compared.
