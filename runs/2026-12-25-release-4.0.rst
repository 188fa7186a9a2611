Release 4.0
===========

Release 4.0 is a new base layout of both levels, built at 7.692 ns as release 3.0 was and signed
off at both grades. Its RTL carries ECO 2, which release 3.1 made in metal, and it clears the
weak spots that release 3.1's hand-off still listed (Specification, section Release 4.0). The
partition's outline, pins and pin table, the top's outline and the partition placements are
release 3.0's, so the chip's floorplan does not change.

Changes and their checks
------------------------

==========================================  ====================================  ==================================
Change                                      Reason                                Check
==========================================  ====================================  ==================================
ECO 2 in ``rtl/`` and ``tb/`` (c05a3f5)     release 3.1, survivors 20, 109, 23    ``stall`` and ``lanes`` runs,
                                                                                  ``make bench-bad``, lockstep
request gate on ``cfg_req_ready``,          review row G8                         ``make lockstep``: no difference
``prb_ready`` only at the output                                                  at any partition port
register's load select (0c035c8)
partition resets from reset registers       the ``rst_n`` wires into the          top's slack groups with the new
of the top (f083700, then the core's        partitions were unbounded in the      bound, flat timing, ``resets``
synchronized reset clears them)             top's flow                            run, lockstep mask ``reset``
layout revision 4 (cc4ac03)                 Specification, Layout revision        every run's ``INFO`` check
spare flops in their clusters, spare        one flop legalized outside its        ``make spare-leaves``,
outputs clear on Metal2 and Metal3          cluster; clock wires over 10 spare    ``make spare-outputs``, the
                                            outputs in release 3.0                rehearsal
running run aimed at exact cycles, with     the run failed at 7.692 ns in the     ``make bench``, coverage at
``SWEEP`` writes and ``BEST`` reads in      simulator; sweep lines 81 to 83       130 MHz, ``make
cycles -1 to 10 of a window end             uncovered at 130 MHz                  bench-running-bad``
``fft_ready`` rises with the third edge     top mutant 30 (a synchronizer stage   every run's release check
after ``rst_n`` (Interface)                 short) survived
==========================================  ====================================  ==================================

The bench changed run by run as follows. Every run and check of release 3.1's bench stays in.

* every run: ``INFO`` of the top reads revision 4, each partition's ``STALL`` is checked at
  start-up and at the end of a run whose probe links stayed high (ECO 2), and ``fft_ready`` must
  rise with the third ``clk`` edge after each release of ``rst_n``;
* ``backpressure``: finds partition 0's ``STALL`` set after its stalled link (ECO 2);
* ``stall``: new with ECO 2, in all four design files;
* ``lanes``: new, in the partition's design files (release 3.1's survivors 20 and 109);
* ``order``: breaks the order on every line, reads ``ORDER`` back and clears it under a random
  mask (release 3.1's survivor 23);
* ``running``: places each ``BEST`` read from one ``apb_clk`` edge at an exact cycle, reads in
  every cycle from 0 to 10 after the last window end, and begins with ``SWEEP`` writes and
  ``BEST`` reads in cycles -1 to 10 of another line's window end (record "Running run at 7.692
  ns").

Layouts
-------

The first layouts of the new RTL closed at +0.155 ns in the partition at 130 MHz (lane
multiplier), on the spare placement of release 3.0. With the spare clusters built around their
flops and every open spare output kept clear, the partition closed at +0.285 ns.

The top then failed twice on the way. Its detailed route left 9 Metal3 spacing violations at the
pins of ``u_part0`` and ``u_part2`` after 13 rounds, and 180 antenna violations. The partition's
abstract writes the via that its own net drops on a pin as an obstruction inside the pin
(``Metal3 1319.62 263.66 1319.665 263.86`` over ``prb_data[0]``), which hemmed the top's access
in. The top now reads a copy of the abstract without the 15 obstructions that lie wholly on a pin
of the same layer, and after that the route closed with no violation and no antenna, the input
buffers back beside their ports. The ECO stage then stopped on the score memory's capture
registers, 0.055 ns ahead of the SRAM's clock pin against a bound of 0.05 ns, and a buffer behind
their gate now clocks them after it, as the accumulators' registers are clocked. Each rebuild
judged the change at the stage that it touched, and neither fix changes the function.

The first whole runs of the top failed the crossing check: a reset synchronizer's first stage
must feed one flop alone, and the copies of the core's second stage shared it. The partition
pins now come from reset registers that the core's synchronized reset clears, one ``clk`` edge
after the core (Specification, section Release 4.0).

Sign-off
--------

Whole runs with ``--record`` on the final layouts wrote ``runs/signoff.csv``. The partition's
runs judged the RTL before the reset registers, whose file lies in the partition's design file
because its bench runs in the top, so the top's ``levels`` check found their reports older than
that file and failed. No other check of any run failed, and the fresh clone below judges all
six configurations together at ``--release``.

=============================  ==========  ===========  ==========  ==========  ==========  ===========
Configuration                  Verdict     Setup, slow  Hold, fast  Power       IR drop     Release 3.1
=============================  ==========  ===========  ==========  ==========  ==========  ===========
``teq_partition``              PASS, 31    +0.410 ns    +0.134 ns   15.96 mW    0.039%      +0.448 ns
``teq_partition_130``          PASS, 31    +0.285 ns    +0.134 ns   17.71 mW    0.044%      +0.330 ns
``teq_top``                    31 of 32    +1.423 ns    +0.116 ns   78.01 mW    0.23%       +1.420 ns
``teq_top_130``                31 of 32    +0.420 ns    +0.116 ns   86.54 mW    0.25%       +0.417 ns
``teq_partition_metal``        PASS, 32    +0.410 ns    +0.134 ns   15.96 mW    0.039%      +0.448 ns
``teq_top_metal``              PASS, 33    +1.423 ns    +0.116 ns   78.01 mW    0.23%       +1.420 ns
=============================  ==========  ===========  ==========  ==========  ==========  ===========

The power goals are 16.5 and 84.0 mW at 115 MHz and 18.6 and 94.9 mW at 130 MHz. The partition
rises by 0.10 mW at 115 MHz against release 3.0 (15.96 against 15.86 mW), about what the request
register costs now that it is clocked in every idle cycle, and the top falls by 0.53 mW.

The worst setup path of each level and grade at the slow corner:

=================  ==========  ==========================================================================
Configuration      Slack       Path
=================  ==========  ==========================================================================
``teq_partition``  +0.410 ns   ``rst_n`` port to ``u_reset_sync.stage1``, its budget of 7.2 ns
partition, 130     +0.285 ns   ``g_lane[0].u_lane.tap_offset[0]`` to ``g_lane[0].u_lane.product[26]``
``teq_top``        +1.423 ns   ``u_score.u_accum.g_macro[0].u_sram.rdata[1]`` to
                               ``u_score.u_welford.s3_step_re[18]``
top, 130           +0.420 ns   the same path
=================  ==========  ==========================================================================

Coverage is 100% of lines at both levels and both grades, the top's sweep hold lines at
130 MHz included, with 99.4% of branches in the partition and 98.3% at the top. Mutants:

=================  ===========  ===========  ==============================================================
Level              Caught       Control      Survivors and why
=================  ===========  ===========  ==============================================================
partition, both    28 of 30     18 of 20     9 (history read strobe stuck at 1), 23 and 108 (a lane's
grades                                       update held open four more slots), 106 (lane 2's product
                                                enable outside its slots)
top, both grades   26 of 30     20 of 20     3 (history write one slot later), 5 (``cfg_start`` without a
                                             reset), 25 (router's response ready outside a wait), 30
                                             (core synchronizer's first stage stuck at 1)
=================  ===========  ===========  ==============================================================

Survivors 9, 23, 106, 108, 3, 5 and 25 are the mutants of release 3.1 with the same change, and
the record "ECO 2 in metal" gives why no port shows them: 9 and 106 change only power, 23 and 108
clock tap 0 again after its word is written back and before the next load overwrites it, 3 moves
a history write to a slot that no read follows, 5 leaves a term that the core reset clears
anyway, and 25 acts only while the response slice is empty. Survivor 30 releases the core one
edge early, which no check timed to the edge. The bench now checks ``fft_ready``'s rise against
the third edge after ``rst_n`` (commit b12a57c), and a copy released one edge early fails at
cycle 12. With it, CI's mutant run of the top on a clean clone caught 30 as well, 27 of 30 in
all, with 3, 5 and 25 left.

Release run from a fresh clone
------------------------------

Release 4.0 is commit ebe5fc5. A fresh clone of it, with no build folder and an empty home, ran
``make signoff handoff SIGNOFF_RECORD=--release`` in 109 minutes and exited 0::

    SIGNOFF PASS teq_partition: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS teq_partition_130: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS teq_top: 32 passed; not applicable: lock, frozen
    SIGNOFF PASS teq_top_130: 32 passed; not applicable: lock, frozen
    SIGNOFF PASS teq_partition_metal: 32 passed; not applicable: lock, levels
    SIGNOFF PASS teq_top_metal: 33 passed; not applicable: lock

The lock comparison does not apply outside the project's workspace. The figures equal the
whole runs' above, and the clone's routed DEF and GDS of both levels and of both rehearsal
layouts are byte-equal to the working build's. The clone drew its mutants from the release's
design files: 28 of 30 and 17 of 20 in control logic in the partition, with survivor 103 (the
configuration's response ready stuck at 0 in ``rsp_next``, which only the partition's link bench
shows, since the top's router keeps that ready high from request to answer) among them, and 27
of 30 and 20 of 20 at the top, where the release-edge check caught 30. Every own check passed,
and ``make handoff`` built both grades' views with 48 timing rows, the largest difference from
sign-off 1 ps. ``.ci/run`` on a clean clone of ebe5fc5 gave ``ci: 13 passed, 0 failed`` in 14
minutes.

Own checks
----------

``make own-checks`` passed on the final layouts in 7 minutes. Flat timing across both levels
gives +1.287 ns at 115 MHz and +0.284 ns at 130 MHz (setup, slow), +0.113 ns hold at the fast
corner and +7.200 ns in shift, with 0 of 1,920 crossings over budget at either grade. The least
headroom is 0.775 ns at 115 MHz (``scan_in[2]`` of ``u_part3``) and 0.952 ns at 130 MHz
(``scan_out[1]`` of ``u_part3``). The largest crossing skew is 0.381 ns against 0.8 ns.

Each partition's ``rst_n`` now takes at most 1.313 ns of the period at the top (``u_part2``),
against 0.465 ns of headroom at 130 MHz in release 3.0, where it came from the port::

    func   slow  u_part2  rst_n              input     +4.647    +2.211    1.313    6.300  ok

The scan chains were traced and shifted at their new lengths: 639, 640, 640 and 640 flops in the
partition, 639 or 640 in each of the top's 16 partition chains, 1,447 and 1,448 in the top's
own chains and 88 on ``apb_clk``. The spare checks read:

=====================================  ================  ===============
Figure                                 Partition         Top
=====================================  ================  ===============
spare clusters, cells                  20, 260           40, 520
spare flops on the ungated tree        20 of 20          40 of 40
open spare outputs under another net   0 of 200          0 of 400
largest register distance to a spare   138.8 um          134.3 um
=====================================  ================  ===============

The metal-only rehearsal changed 2 nets and rerouted 2 at each level, with no router or antenna
violation, against the bound of 10. The partition's edit drives ``spare_15_inv_1`` from
``spare_15_nand2_1``, the gate that a clock wire covered in release 3.0, and no net lay over its
output. ``make lockstep`` passed 17 of 17 runs against release 3.1 with no difference at any
partition port (record "Lockstep comparison of release 4.0 with release 3.1"), and ``make
bench`` passed all 26 runs at both grades in the simulator.

.. image:: ../doc/layout_partition.png
   :width: 360

.. image:: ../doc/layout_top.png
   :width: 360

What failed or went unchecked
-----------------------------

* The whole runs of the top in the working tree failed ``levels`` as said above. The fresh
  clone's runs passed it.
* A checkout discarded what the partition's ``--record`` runs wrote to ``runs/signoff.csv``, and
  their rows were restored from the same runs' ``report.json``.
* No ATPG, capture-mode timing, chip-level timing, typical-corner flat timing or silicon.
