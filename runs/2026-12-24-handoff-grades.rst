Hand-off of both grades
=======================

The hand-off described the 115 MHz grade alone (review row G3). Its functional SDCs were
written from the 115 MHz constraints, its timing table compared them with the 115 MHz sign-off
configurations only, and the 130 MHz flat timing and clock skew reports were copied whatever
their verdict. Since the flow moved to the 130 MHz constraints, ``make flat-timing`` and
``clock-skew`` also read the flow's ``TOP_SDC``, which is now the 130 MHz file, so the 115 MHz
reports would have refused its period and stopped the hand-off.

Fix
---

The 115 MHz flat timing and clock skew name ``constraints/teq_top.func.sdc`` (commit 111ef8c).
``make handoff`` writes ``LEVEL.func.CORNER.sdc`` from each level's 115 MHz functional SDC and
``LEVEL.func_130.CORNER.sdc`` from its 130 MHz one, and the shift files stay shared. It runs
sign-off's slack group of all four configurations into folders of their own::

    signoff run signoff/teq_partition.toml --only slack --out build/signoff/handoff_teq_partition -j 4
    signoff run signoff/teq_partition_130.toml --only slack --out build/signoff/handoff_teq_partition_130 -j 4
    signoff run signoff/teq_top.toml --only slack --out build/signoff/handoff_teq_top -j 4
    signoff run signoff/teq_top_130.toml --only slack --out build/signoff/handoff_teq_top_130 -j 4

It times each level from the hand-off files alone in ``func``, ``func_130`` and ``shift`` at
every corner, and lists each row beside the slack group of its grade, the shift rows against
both. The hand-off stops if a row differs from sign-off's by more than 1 ps, and the 130 MHz flat
timing and clock skew now stop it like the 115 MHz ones (commit 26558a8).

Run
---

``make handoff`` at commit 26558a8, on the layouts built for 130 MHz with their views and
parasitics up to date, passed in 5 min 11 s. No layout stage ran. The end of its log::

    flat timing: PASS (report in build/flat/report.txt)
    largest crossing skew 0.405 ns against the budgets' 0.800 ns
    clock skew: PASS (report in build/flat/skew/report.txt)
    flat timing: PASS (report in build/flat_130/report.txt)
    largest crossing skew 0.405 ns against the budgets' 0.800 ns
    clock skew: PASS (report in build/flat_130/skew/report.txt)
    handoff timing: PASS, 48 rows, largest difference 1 ps against 1 ps

Worst setup at the slow corner and hold at the fast corner, hand-off against sign-off:

=============  =====  =====  =====  ==========  ==========
Level          Grade  Mode   Check  Hand-off    Sign-off
=============  =====  =====  =====  ==========  ==========
teq_partition  115    func   setup  +0.449 ns   +0.449 ns
teq_partition  115    func   hold   +0.124 ns   +0.124 ns
teq_partition  130    func   setup  +0.331 ns   +0.331 ns
teq_partition  130    func   hold   +0.124 ns   +0.124 ns
teq_partition  both   shift  setup  +21.090 ns  +21.091 ns
teq_partition  both   shift  hold   +0.124 ns   +0.124 ns
teq_top        115    func   setup  +1.419 ns   +1.420 ns
teq_top        115    func   hold   +0.124 ns   +0.125 ns
teq_top        130    func   setup  +0.416 ns   +0.417 ns
teq_top        130    func   hold   +0.124 ns   +0.125 ns
teq_top        both   shift  setup  +7.501 ns   +7.501 ns
teq_top        both   shift  hold   +0.124 ns   +0.125 ns
=============  =====  =====  =====  ==========  ==========

The whole table, with the typical corner and each worst path, is the hand-off's ``timing.txt``.
Flat timing gave func setup +1.334 ns at 115 MHz and +0.331 ns at 130 MHz (slow), hold
+0.123 ns (fast), with none of the 1,920 crossings over its grade's budget. The least headroom
was 0.584 ns at 115 MHz (``scan_out[1]``) and 0.465 ns at 130 MHz (``u_part3/rst_n``, top share
5.835 ns of 6.3 ns). The top's 130 MHz slack group read the partition view's minimum period with
0.327 ns to spare, against the partition's own +0.331 ns.

Before the fix the hand-off held six SDCs of each level (func and shift at three corners) and
24 timing rows, all at 115 MHz. Now it holds nine and 48:

=======================================  ==================  ==================
                                         Before              After
=======================================  ==================  ==================
functional SDCs of each level            115 MHz             115 and 130 MHz
timing rows against sign-off             24                  48
130 MHz flat timing and clock skew       copied              stop the hand-off
row more than 1 ps from sign-off         listed              stops the hand-off
=======================================  ==================  ==================

Also run and not run
--------------------

Outside make, the testbench's ``test=resets`` ran in the simulator on the RTL with
``+period_ns=7.692`` and passed (33 core and 21 APB resets, the shortest 2 cycles). At the same
period ``test=running`` failed: after 40 sweeps its aim had not yet placed a ``BEST`` read in the
9th cycle after the window end, and every read it did place returned the expected word. At
8.695 ns it passed. The bench is locked, so this is left as found.

The whole sign-off of these layouts at either grade was not run here, nor were the other own
checks. The clock skew check still holds every crossing to the 0.8 ns allowance at 130 MHz, not
to each crossing's headroom.
