Flat timing on sign-off's extraction
====================================

Flat timing and the clock skew check time the top with the routed partition
netlist in its four instances. Up to commit c54f9f0 they extracted each routed
level again with the router, from its database, and scaled that file by 1.12 and
0.88 for max and min RC. Sign-off and the hand-off read OpenROAD's extraction of
the same layouts instead, which each finish stage writes as ``final.spef``
(record "Hand-off extraction against sign-off"). The flat run therefore timed
more capacitance than sign-off did. Both checks now read sign-off's extraction,
and they also take a grade, so that the 130 MHz grade can be timed on the same
layouts as the 115 MHz one.

All runs below are on release 2.0's routed layouts (commit f4ae747), in a copy
of its build folder.

Cause
-----

``scripts/spef_compare.py`` compared the router's nominal file of each level
with ``final.spef`` (capacitance with couplings, the router's file against
sign-off's):

======================================  =========  =========
Nets                                    Partition  Top
======================================  =========  =========
signal nets below TopMetal1             +2.63%     +1.63%
clock nets below TopMetal1              +6.42%     +7.68%
signal nets on TopMetal1                           +8.16%
clock nets on TopMetal1                            +14.39%
every net                               +2.87%     +2.16%
nets of 1 fF or more within 1%          11.7%      11.1%
======================================  =========  =========

The largest difference of one net is on the top's clock net
``clknet_4_0_0_clk``, 103.25 fF against 67.93 fF (+35.3 fF). In the partition it
is ``net2955``, 81.28 fF against 85.50 fF.

Fix
---

Flat timing now reads each level's ``final.spef`` through the hand-off's own
rules, which scale it into ``build/LEVEL/handoff/max.spef`` and ``min.spef``, so
flat timing, sign-off and the hand-off time the same parasitics. The router's
extraction script is gone, and so is the fallback to wires estimated from the
placement, which no build could reach, since a routed top needs the views of
the routed partition.

OpenROAD writes no net for a port without a load, so the two low APB address
bits, which are not decoded, now show up among the drivers without parasitics.
The timing session takes a port there as it takes a pin, and it still stops on
a driver with a load. ``make flat-parasitics-bad`` drops the 100th net of the
top's SPEF, which is now the loaded input ``fft_im[1]``, and the session stops
as it should::

    Error: flat_timing.tcl, 76 1 drivers with loads have no parasitics: fft_im[1]

``make flat-timing-bad`` and ``clock-skew-bad`` fail as before.

The report and the skew check now name the grade and the core clock period in
their header, and they stop when the constraints' period is not the grade's:

::

    Grade: 130 MHz, core clock period 7.692 ns in func and 40.000 ns in shift, budgets func_130_ns and shift_ns

``make flat-timing`` and ``clock-skew`` are the 115 MHz grade in ``build/flat``.
``make flat-timing-130`` and ``clock-skew-130`` use the top's 130 MHz functional
constraints and the budget column ``func_130_ns`` in ``build/flat_130``. Shift
mode is the same in both grades.

Results at 115 MHz
------------------

Before is commit c54f9f0 with the router's extraction, after is commit be5eb02.
Slack and times are in ns.

====================================  ===================================  ===================================
Figure                                Before                               After
====================================  ===================================  ===================================
func setup, slow                      +0.415                               +0.519
func setup, fast                      +3.140                               +3.155
func hold, slow                       +0.365                               +0.365
func hold, fast                       +0.115                               +0.118
shift setup, slow                     +7.369                               +7.374
shift setup, fast                     +8.198                               +8.200
shift hold, slow                      +0.365                               +0.365
shift hold, fast                      +0.115                               +0.118
crossings over budget                 0 of 1,920                           0 of 1,920
least headroom, func (slow)           0.859 at ``u_part3/scan_in[1]``      0.830 at ``u_part3/scan_in[1]``
least headroom, shift (slow)          2.201 at ``u_part2/rst_n``           2.204 at ``u_part3/scan_in[1]``
largest crossing skew (slow)          0.358 at ``u_part2`` outputs         0.336 at ``u_part2`` outputs
clock skew over all registers, slow   0.473                                0.429
largest clock insertion, slow         2.416                                2.319
====================================  ===================================  ===================================

Setup gained 0.104 ns at the slow corner. The least headroom lost 29 ps,
because the top's share at a partition input counts from the instance's mean
clock arrival, which came 60 ps earlier on the lighter clock nets, while the
arrival at ``u_part3/scan_in[1]`` came only 30 ps earlier.

The 130 MHz baseline
--------------------

``make flat-timing-130`` at commit 8b21bbc fails, as expected, since these
layouts were closed at 115 MHz. Its figures are the baseline before the 130 MHz
grade has layouts of its own. Both 130 MHz targets are among the own checks, so
``make own-checks`` fails on these layouts until then.

======  ======  =======  ======  ======================
Mode    Corner  Setup    Hold    Failing setup endpoints
======  ======  =======  ======  ======================
func    slow    -0.484   +0.365  178
func    fast    +2.152   +0.118  0
shift   slow    +7.374   +0.365  0
shift   fast    +8.200   +0.118  0
======  ======  =======  ======  ======================

The total negative slack is -41.236 ns. Of the 178 endpoints, 41 lie in each
partition instance (the lanes' product and sum registers and the probe filter's)
and 14 at the top (``s4_product_re`` of the score unit's Welford stage). No
crossing fails setup or hold, and none is over its 130 MHz budget. The least
headroom is on ``rst_n``, at 0.226 ns of 6.3 ns into ``u_part2``, then 0.249 ns
into ``u_part3`` and 0.308 ns into ``u_part0`` (func, slow)::

    func   slow    -0.484    +0.365              178                0
    VIOLATION func slow: worst setup slack -0.484 ns, 178 endpoints
    flat timing: FAIL, 1 violations (report in build/flat_130/report.txt)

``make clock-skew-130`` passes with the same figures as at 115 MHz (0.336 ns),
since the period does not change the clock trees. Sign-off's slack group of
both 130 MHz configurations at commit 3001ae7 agrees. The partition gave -0.484
ns with 41 of 5,421 endpoints failing, and the top -0.340 ns with 14 of 9,523,
where flat timing gives -0.484 ns in each instance and -0.341 ns at the top.

The 130 MHz checks were also seen to fail on spoiled inputs, by hand at commit
8b21bbc. With the selection budget cut to 0.5 ns in ``func_130_ns`` alone, the
report added 40 selection crossings over budget, and with the same cut in
``func_ns`` it was unchanged. With the partition's first scan flop unclocked,
the skew check reported 8 faults. A hand-off run with the 130 MHz constraints
missing stopped at the copy of that grade's report.

Run times
---------

Each flat timing run took under 20 s and each clock skew run under 10 s.
Scaling both levels' SPEFs took 6 s, and ``make handoff`` took 3 min 4 s.
``make ci`` took 10 min 45 s with the flow up to date (``ci: 7 passed, 0
failed``). Both 130 MHz function runs took about 2.5 min beside the others,
and the top's mutants at 115 MHz remain the longest step.

Not run
-------

The whole sign-off, ``make signoff`` and ``make own-checks`` as a whole were
not run, nor ``.ci/run`` on a clean clone. Flat timing at the typical corner
was not run.
