Lockstep comparison of release 3.1 with release 3.0
===================================================

Release 3.1 is release 3.0 (commit 9f95c4d) changed by ECO 2. Its RTL exists
only as the copy of release 3.0's sources that ``make eco-sources`` patches,
so ``make lockstep-3.0`` takes that copy as the current RTL and release 3.0's
``rtl/`` as the reference, and runs them side by side in the pairs and benches
of the record "Lockstep comparison with releases 1.2 and 2.0". The ECO is meant
to change two things, and each has its own mask with counts. The ``stall`` mask
covers bit 8 of a partition's ``INFO`` (STALL, Interface, section Partition
registers). At the partition it is ``cfg_rsp_rdata[8]`` while the response
register holds the answer to a read of word 0x012, and at the top it is
``apb_rdata[8]`` while the bus holds the answer to an access of 0x8048 +
0x2000 p. The ``revision3`` mask covers ``apb_rdata[7:4]`` after an access of
the top's ``INFO`` (0x0000), where layout revision 3 replaces 2. Everything
else is compared at every port in every cycle.

The bench in the ECO's copy is still release 3.0's, since the ECO does not yet
patch it. That bench checks revision 2 in ``INFO`` and stops at start-up when
the patched RTL drives it::

    ERROR at cycle 563: INFO reads layout revision 3 in bits 7:4, expected 2

We therefore let the reference drive the bench's ports (``+drive_reference``)
while the bench in the copy equals release 3.0's, and the current copy is
compared against it as before. Once the bench is patched, the current copy
drives it again without a change to the make file.

Results
-------

``make lockstep-3.0`` at commit a15e1c7 passed 16 of 16 runs, with 1,536,595
``clk`` and 317,240 ``apb_clk`` cycles compared, the same as in the earlier
comparisons, since the stimulus is the same. The bench's runs are the eleven of
the copy's design file.

In the fresh clone of release 3.1's commit e10c3ce, ``make lockstep-3.0`` passed 17 of 17 runs.
The copy's design file then held twelve runs, the stall run and the longer order run among them.
At the top's APB port the partitions' bit 8 of ``INFO`` differed in 547 of 1,228 masked
``apb_clk`` cycles in the stall run and in none in the other runs, and the revision field
differed in every masked cycle.

.. list-table::
   :header-rows: 1

   * - Mask
     - Where
     - Cycles masked
     - Differed
   * - ``revision3``
     - bench, random top runs
     - 4,521 ``apb_clk``
     - 4,521
   * - ``stall``, top
     - bench, random top runs
     - 3,858 ``apb_clk``
     - 968 (454 and 514 in the random top runs, none in the bench's)
   * - ``stall``, partition
     - random partition runs, link bench
     - 22,929 ``clk``
     - 9,376 (4,388 and 4,988 in the random partition runs, none in the link
       bench)

The random benches stall the probe links for up to 2,000 cycles, so both
levels set STALL and read it back, and no stimulus had to be added. The bench's
own runs never set it.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Time
   * - ``make lockstep-3.0``
     - 16 passed, at most 8 at once
     - 41 s and 57 s alone, longest run the random top bench (30 to 34 s)
   * - ``make lockstep``
     - 48 passed (1.2, 2.0 and 3.0)
     - 130 s (25, 53 and 52 s)
   * - ``make lockstep-3.0-bad``
     - 3 stopped inside a mask
     - 2 s
   * - ``make lockstep-bad``
     - 3 stopped on the gate fault
     - 3 s

The machine was shared with other simulations at a load of 10 to 16, and the
times moved with it. ``make lockstep`` now starts at most ``LOCKSTEP_JOBS`` (8)
simulations at once, where it used to start all 16, so its time is no longer
that of the earlier record.

Checks that must fail
---------------------

``make lockstep-3.0-bad`` runs the bench's workload run and seed 1 of both
random benches with both masks off. It passes only when every run stops on a
mismatch that lies wholly in the bits of a mask, and it did::

    bench-workload: LOCKSTEP MISMATCH apb_clk cycle 243 (4883.302 ns): apb_rdata is 0x37 in the current RTL and 0x27 in the reference (only bits of mask revision3, which is off), answering 0x0000
    top-1: LOCKSTEP MISMATCH apb_clk cycle 397 (7963.302 ns): apb_rdata is 0x37 in the current RTL and 0x27 in the reference (only bits of mask revision3, which is off), answering 0x0000
    partition-1: LOCKSTEP MISMATCH clk cycle 35288 (306873.144 ns): cfg_rsp_rdata is 0x107 in the current RTL and 0x7 in the reference (only bits of mask stall, which is off), answering a read of 0x012

Given the gate fault of ``make lockstep-bad``, the same report fails every
run (``the mismatch lies outside every mask``). Three more cases were run by
hand and are not kept. Seed 1 of the random top bench with ``revision3`` alone
stopped at ``apb_clk`` cycle 493 on ``apb_rdata`` 0x107 against 0x7, answering
0xe04a (partition 3's ``INFO``). With STALL moved to bit 9 in a scratch copy
and both masks on, the random top and partition runs stopped at the same
cycles on 0x207 against 0x7, so each mask leaves out one bit only. A missing
reference commit fails (``lockstep: commit 1234567 is not in this
repository``).

``make lockstep-bad`` against release 2.0 stopped as before on
``prb0_data``, ``prb1_data`` and ``prb_data`` at ``clk`` cycles 8380, 6073
and 526.

Not covered
-----------

* The masked bits are not checked. STALL's set and clear rules, and a clear
  that meets a set, are left to the stall run of release 3.1's bench.
* Driven by the reference, the bench of release 3.0 judges release 3.0's
  responses, so it sees the ECO only through the port comparison.
* The other limits of the record "Lockstep comparison with releases 1.2 and
  2.0" hold here too (``scan_en`` low, ports only, one clock ratio,
  ``CANDIDATES`` = 7).
