Bridge completion under rst_n
=============================

Release 6.0 mends the APB half of the register bridge, so that one register decides whether an
access completes, and lays the top of both products out again from that RTL. The partitions are
release 4.0's and 5.0's, unchanged. The figures below come from the runs named with them: the
working tree's benches, lockstep and sign-off runs of some groups, and the fresh clone of commit
72cb6e5 with ``make handoff`` at commit 3e4c290, release 6.0 (section Release 6.0).

The fault
---------

The APB half completed an access with ``complete = request && acknowledge_sync && core_up &&
apb_sel && apb_enable``, where ``core_up`` is the APB half's copy of ``rst_n``
(``u_apb_core_up``, a reset synchronizer on ``apb_clk``), which falls as soon as ``rst_n`` falls.
``complete`` fed the next value of the request, ``apb_ready``, ``apb_slverr`` and the 32
``apb_rdata`` flops. When ``rst_n`` fell so that the copy's fall reached those flops inside their
sampling window at the completing edge, each resolved on its own. With ``apb_ready`` at 1 and the
request at 1, the master completed the transfer, the core half performed the held access again
after its reset, and the master's next access, which the APB half could not take while the
request stood, completed with the repeated access's response. A zero-delay simulation gives every
flop the same value of the copy, so the testbench never showed it.

The mend
--------

Commit 2bb003c: ``apb_ready`` is the only register whose next value depends on the copy
(``complete`` also needs ``!apb_ready``). The request falls at the edge after ``apb_ready``
rises, which is the completing edge, and ``apb_slverr`` and ``apb_rdata`` load whenever the
synchronized acknowledge meets the request. Their source, the core half's held response, has no
reset and stays stable while the acknowledge stands, so they hold the access's own response
whenever ``apb_ready`` is 1, whatever the copy did.

The RTL was read for other places where an asynchronously falling reset copy feeds another
register's logic (every use of a reset outside a clear, in ``rtl/``):

* ``apb_core_up`` in the APB half: the place above, now sampled by ``apb_ready`` alone.
* The ``|| !rst_n`` terms on the enables of clock gates in ``teq_regs`` (``WINDOW``, ``GAP``),
  ``teq_score_sweep`` (best, sweep and selection registers), ``teq_config``, ``teq_pass_sequencer``,
  ``teq_probe_filter`` and ``teq_selection``. Each is its own domain's synchronized reset, and the
  registers behind each gate are cleared by that same reset, so an edge that the gate passes or
  not as the reset falls changes nothing. Two groups behind such gates have no clear
  (``pass_x`` in the pass sequencer, ``tag_x`` in the probe filter). They take the sample on every
  edge that the gate passes, and nothing reads them before the first sample after the reset loads
  them again.
* The handshake signals across the bridge (the request, which an APB reset clears, and the
  acknowledge, which a core reset clears) reach the other domain only through its two-flop
  synchronizer, and the held fields and held response have no reset.

No other place was found, so no other RTL changed. Commit 75722bc raises the layout revision to
5 (Specification, section Layout revision), since the mended top is a new base of a new function:
its return to idle is one ``apb_clk`` cycle longer.

Tests
-----

The bridge bench, ``tb/teq_bridge_split_tb.sv`` (``make bench-split``), builds the mixtures that a
zero-delay simulation can't show. A run with ``rst_n`` falling 0.5 ns after the completing edge
records the request, ``apb_ready``, ``apb_slverr`` and ``apb_rdata``. Then 24 runs with ``rst_n``
falling 0.5 ns before the edge each give a subset of them (``apb_rdata`` whole, none, or every
other bit) the recorded value just after the edge, for a write of ``GAP`` and for a read of it.
Each case must complete before the reset with its own response and its write cleared, or after
it, performed again, and the next five accesses must each get their own response. The access
before each case reads an unlisted address, so an old response shows as ``apb_slverr`` 1. The
bench reaches inside the design, which sign-off's bench may not, so it is a bench of its own.

=======================================================  ======================================
Run                                                      Outcome
=======================================================  ======================================
``make bench-split``, mended RTL, at 8.695 ns (both      50 cases, 0 failures, in each
products) and 7.692 ns
``make bench-split-bad``: a copy with the completion     38 of 50 cases fail; among them the
decided by every response register again                 issue's own case (``apb_ready`` from
(``tests/cases/bridge_completion_split.patch``)          the late run, the request high):
                                                         ``GAP`` reads the repeated write's
                                                         0xa3 after the reset, and the next
                                                         read of ``INFO`` returns the old
                                                         access's 0x18
bench's ``resets`` run on the fault that sign-off plants  fails: ``GAP`` read 0x18, expected 0x7f
(``tests/faults/bridge_without_core_reset.patch``,
carried onto the mended text)
``make bench``, every run of both products               39 of 39 pass
=======================================================  ======================================

The bridge bench also times 200 ``INFO`` reads on an idle bridge and the read that follows each
straight from its completing edge, after a random idle count, and fails unless the smallest and
the largest count equal the Interface's rule for the run's ``clk`` period (section Access timing):

=======================  ===========================  ===========================  ====================
``clk`` period           setup phase to apb_ready     completing edge to the       back-to-back reads
                                                      next take edge               complete every
=======================  ===========================  ===========================  ====================
8.695 ns (115 MHz)       5 to 6 cycles                3 to 4 (2 to 3 before)       8 to 10 cycles
7.692 ns (130 MHz)       5                            3 to 4 (2 to 3 before)       8 to 9
12.5 ns (one run, not    6 to 7                       4                            10
in make)
=======================  ===========================  ===========================  ====================

The spoiled copy measures 2 to 3 cycles for the return to idle, the count before the mend, and
fails on it too.

Lockstep
--------

``make lockstep`` compares the RTL with release 3.1's at every port. The mended APB half takes
every access after the first up to one cycle later, which no window of cycles at the ports holds,
so the reference now takes the current ``rtl/top/teq_apb_slave.sv`` in place of its own (mask
``bridge``, in the sources; ``scripts/lockstep.mk``). All 17 runs passed with it. ``make
lockstep-bridge-bad`` runs the ``resets`` run and top seed 1 without the mask, and both stop on
``apb_ready`` (``apb_clk`` cycles 37 and 242).

Layouts
-------

The top of each product was laid out again from commit 75722bc with the flow and settings of
release 5.0, and nothing else changed (``make final-top``, ``make PRODUCT=c10 final-top``, about
4 minutes each). The partitions' netlists, layouts and views came out byte-equal to release
4.0's and 5.0's, and the supply sources that ``scripts/power_sources.py`` reads from the new
DEFs equal the configurations' lists.

.. image:: ../doc/layout_top.png
   :width: 480

The mended top of the seven-candidate product as routed (``make pictures``); the derivative's is
``doc/layout_top_c10.png``. The floorplan, partition placements and pins are release 5.0's.

Records
-------

A first fresh clone of commit 47f8202 stopped at ``teq_partition``'s record check: power
15.634 mW against the 15.961 mW recorded. The partition's layout is release 4.0's, byte for byte,
but the bench's workload run takes each back-to-back APB access one ``apb_clk`` cycle later, which
moves the configuration writes and the partitions' activity. ``signoff run --only power --record``
renewed the four partition configurations (commit 63ce0eb: 15.634, 17.536, 15.634 and
21.572 mW), and every top configuration counts its partition at that figure rounded up (15.7,
17.6, 15.7 and 21.6 mW). ``--only size,placement,routing,power,slack,constrained,exceptions
--record`` on each top configuration renewed the tops' figures (commit 72cb6e5), with these
changes from release 5.0:

=====================  ===============  ===============  ===============  ===================
Configuration          Setup (ns)       Hold (ns)        Power (mW)       Synthesized cells
=====================  ===============  ===============  ===============  ===================
teq_top                +1.516 (+1.423)  +0.122 (+0.116)  77.16 (78.01)    23,945 (24,052)
teq_top_130            +0.513 (+0.420)  +0.122 (+0.116)  86.52 (86.54)    23,945 (24,052)
teq_top_metal          +1.516 (+1.423)  +0.122 (+0.116)  77.16 (78.01)    23,945 (24,052)
teq_top_c10            +0.539 (+0.761)  +0.127 (+0.122)  102.66 (105.10)  23,640 (23,738)
=====================  ===============  ===============  ===============  ===================

The excepted endpoints fell from 381 to 345 in every top configuration; the endpoints that left
were not listed one by one. The derivative top's worst setup path is the core reset's recovery
check at a sweep register of the score unit (``u_core_reset.stage2`` to
``u_score.u_sweep.g_line[25].sweep_reg[0]``, slow corner), inside the top; why its slack fell by
0.222 ns on the new layout was not traced.

Release 6.0
-----------

A fresh clone of commit 72cb6e5, with no build folder and an empty home, ran ``make signoff
handoff SIGNOFF_RECORD=--release`` for 156 minutes. Every sign-off run passed at ``--release``::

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
teq_partition          +0.410     +0.134     15.63     0.039%    100, 99.4    28, 17
teq_partition_130      +0.285     +0.134     17.54     0.044%    100, 99.4    28, 17
teq_top                +1.516     +0.122     77.16     0.220%    100, 98.0    27, 20
teq_top_130            +0.513     +0.122     86.52     0.247%    100, 98.0    27, 20
teq_partition_metal    +0.410     +0.134     15.63     0.039%    100, 99.4    28, 17
teq_top_metal          +1.516     +0.122     77.16     0.220%    100, 98.0    27, 20
teq_partition_c10      +0.357     +0.121     21.57     0.041%    100, 99.4    28, 19
teq_top_c10            +0.539     +0.127     102.66    0.306%    100, 98.0    27, 20
=====================  =========  =========  ========  ========  ===========  ============

Slacks are in ns, power in mW, coverage in percent of lines and branches, and mutants caught of
30 and of the 20 in control logic. The top's branch coverage fell from 98.3% to 98.0% (351 of
358): the read data of the APB half now loads behind a clock gate opened by the same condition
(``rtl/top/teq_apb_slave.sv``, line 91), whose hold branch is reachable only in scan shift. The
surviving mutants are release 5.0's (3, 5 and 25 at the
top).

Every own check of both products passed in the clone: flat timing at 115 and 130 MHz (func setup
+1.287 and +0.284 ns, hold +0.097 ns, 0 of 1,920 crossings over budget, least headroom 0.720
and 0.771 ns at ``u_part3`` ``scan_out[2]``, each ``rst_n`` pin at most 1.090 ns of its budget)
and on the derivative at 115 MHz (+0.404 and +0.095 ns, 0 of 1,920, least headroom 0.501 ns at
``u_part3`` ``scan_in[1]``); clock skew 0.337 ns and, on the derivative, 0.521 ns, against
0.8 ns; the scan shift, four-state and gate-level runs from every start on both products; the
floorplan and spare checks (572 spare cells in 44 clusters on the seven-candidate top, 559 in 43
on the derivative's, every spare flop on the ungated tree, no wire over an open spare output);
``make lockstep`` (17 of 17 runs, with the mask ``bridge``) and ``make lockstep-bridge-bad`` (2
of 2 runs found the difference); the grade, metal-only configurations, derivative limits and
partition power checks. The rehearsal changed 2 nets and rerouted 2 on each level, none
outside them. ``make
release-6.0-equal`` found the seven-candidate product's synthesized netlists, routed DEF and
GDS and rehearsal DEF and GDS of both levels equal to ``runs/release-6.0.sha256``, which the
working build also matched.

``make handoff`` in that clone failed its own check on one row of 48: ``teq_top`` func slow
hold +0.375 ns from the hand-off files against +0.377 ns in sign-off, 2 ps against the 1 ps
allowed. The constraints count each port delay from the register nearest the clock's mean
arrival, and the router's timer, which writes the hand-off's SDCs, chose
``u_apb_slave.apb_rdata[23]`` for ``apb_clk`` at the slow corner (early arrival 0.5881 ns) where
sign-off's timer chose ``u_apb_core_up.stage2`` (0.5909 ns): the mended APB half's read-data
clock gate put registers of both on either side of the mean. Commit 3e4c290 makes the hand-off's
SDC take each clock's register from the effective SDC of sign-off's slack group of the same
mode and corner, and fail when that file is missing (seen failing on an empty folder). It
changes only ``scripts/handoff_sdc.tcl`` and the hand-off's make rules, which no sign-off run,
layout or own check reads. In the same clone checked out at 3e4c290, ``make handoff`` passed:
48 timing rows of the seven-candidate product and 24 of the derivative, each within 1 ps of
sign-off, with every view of both products built. Release 6.0 is commit 3e4c290; the commits
after it change only documents. A second fresh clone, of 3e4c290, with no build folder and an
empty home, ran ``make handoff`` alone in 20 minutes and passed: it laid out both products from
nothing, ran sign-off's slack groups before it wrote the SDCs, and gave the same 48 and 24 rows,
and its hand-off files equal the first clone's but for the SPEF files' date line. ``make
signoff`` was not run again from 3e4c290. ``.ci/run`` on a clean clone of 5e78a86 gave ``ci: 21
passed, 0 failed`` in 18 minutes.

Not run
-------

The bridge bench was not run on a netlist with delays: it forces the split at registers of the
RTL. The derivative has no 130 MHz grade and no metal-only rehearsal, and neither was run. Flat
timing was not run at the typical corner. There is no ATPG and no capture-mode timing, and
nothing has been made on silicon.
