Hand-off extraction against sign-off
====================================

The hand-off's SPEF of each level is the one that the flow writes when it finishes the layout.
On release 1.2 that was the router's own extraction, which had 3.05% more capacitance than
sign-off's extraction of the same partition and 2.16% more on the top. Timed from the hand-off
files, the top's slow setup came out 0.109 ns below sign-off's (record "Hand-off timing against
sign-off"). The finish stages now extract as sign-off does, and the two SPEFs are equal net by
net.

Cause
-----

Sign-off extracts in OpenROAD (26Q2). It reads the DEF, sets each cut layer to the technology
LEF's resistance (22 ohm for ``Cont``, 20 ohm for ``Via1`` to ``Via4``, 4 and 2.2 ohm for the
top vias), takes model 0 of the kit's rules file
``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules`` and keeps its extractor's defaults
(couplings under 0.1 fF grounded, resistors merged up to 50 ohm). It extracts once, at nominal,
and its slow and fast files are that extraction with the capacitance scaled by 1.12 and 0.88.
From the top's parasitics log of the whole run of release 1.2::

    [INFO RCX-0435] Reading extraction model file /opt/pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules ...
    [INFO RCX-0436] RC segment generation teq_top (max_merge_res 50.0) ...
    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
    [INFO RCX-0045] Extract 30734 nets, 216351 rsegs, 216351 caps, 298055 ccs

The flow extracted with the router, from the database, with the flow platform's copies of the
rules (``rcx_patterns.rules`` for the partition, ``IHP_rcx_patterns.rules`` for the top), which
are byte for byte the kit's file, and with the same via resistances. The rules and settings were
therefore already sign-off's, and the difference is the extractor. The router's extractor is an
engine of its own. Its older versions came within 0.61% of the partition's total but stayed
1.02% over on the top, and none of its settings brought more than 23% of the partition's nets
within 1% of sign-off (Tools, section Notes).
OpenROAD run on the same DEF with the same rules gave sign-off's SPEF exactly, in 6 s for the
partition and 13 s for the top.

Fix
---

The finish stage of each level still writes ``final.def`` from the router's database, and then
has OpenROAD extract it with the kit's rules file (``flow/common/extract.tcl``), named by path
at run time and never copied. Its own timing now reads that SPEF scaled by 1.12 at the slow
corner and by 0.88 at the fast one, as sign-off's corners do. It had read the nominal file at
both. The spread (``RC_SPREAD``) moved into the Makefile, which the finish stages, the hand-off
and flat timing share. The top's metal-only change stage writes its SPEF the same way, so the
released top's hand-off follows once that stage runs again.

The comparisons below are ``scripts/spef_compare.py`` between the flow's nominal SPEF and the
typical-corner SPEF of sign-off's parasitics group, run on the same DEF (``signoff run CONFIG
--only parasitics,slack``, in ``build/signoff/spef_partition``, ``spef_top`` and
``spef_top_routed``). Each net's capacitance includes its couplings. The top's "before" is
release 1.2's layout with the SPEF that its metal-only stage wrote, and its "after" is the
stage's write session run again on that layout in a scratch folder.

======================================  =========  =========  =========  =========
Nets                                    Partition  Partition  Top        Top
                                        before     after      before     after
======================================  =========  =========  =========  =========
signal nets below TopMetal1             +2.83%     +0.00%     +1.62%     +0.00%
clock nets below TopMetal1              +6.66%     +0.00%     +8.12%     +0.00%
signal nets on TopMetal1                                      +9.89%     +0.00%
clock nets on TopMetal1                                       +16.63%    +0.00%
every net                               +3.05%     +0.00%     +2.16%     +0.00%
nets of 1 fF or more within 1%          12.0%      100%       11.0%      100%
resistance, every net                   -0.52%     +0.00%     -0.41%     +0.00%
======================================  =========  =========  =========  =========

The partition's total is 147.615 pF in both files after, and the top's 350.525 pF. The rebuilt
top (below) agrees in the same way, at 362.178 pF over 30,835 nets, and the flow's max and min
files equal sign-off's slow and fast ones.

Timing
------

The hand-off's own SDC and timing scripts (``scripts/handoff_sdc.tcl`` and
``scripts/handoff_timing.tcl``) were run on copies of the hand-off files of release 1.2's
layouts, once with the old SPEFs and once with the new ones, since ``make handoff`` would have
made ECO 1 again on the rebuilt top. Sign-off's figures are from ``spef_partition`` and
``spef_top``. Rows that differed by 10 ps or more before (slack in ns):

=============  =====  ======  =====  ========  ========  =======  ========  =======
Level          Mode   Corner  Check  Sign-off  Before    Diff.    After     Diff.
=============  =====  ======  =====  ========  ========  =======  ========  =======
teq_top        func   slow    setup  +0.879    +0.770    -0.109   +0.878    -0.001
teq_top        func   typ     setup  +2.601    +2.571    -0.030   +2.600    -0.001
teq_top        func   fast    setup  +3.177    +3.161    -0.016   +3.178    +0.001
teq_partition  shift  slow    setup  +21.262   +21.208   -0.054   +21.261   -0.001
teq_partition  shift  typ     setup  +22.972   +22.943   -0.029   +22.972   -0.000
teq_partition  shift  fast    setup  +23.971   +23.956   -0.015   +23.971   -0.000
teq_partition  func   slow    hold   +0.392    +0.402    +0.010   +0.392    +0.000
=============  =====  ======  =====  ========  ========  =======  ========  =======

All 24 rows of both levels are now within 1 ps of sign-off. The flow's own figures at finish
moved as follows (slack in ns, setup at the slow corner and hold at the slow and fast ones):

========================================  =====  ==========  ==========  ========
Layout                                    Check  Before      After       Sign-off
========================================  =====  ==========  ==========  ========
partition                                 setup  +0.491      +0.489      +0.452
partition                                 hold   +0.391,     +0.392,     +0.392,
                                                 +0.134      +0.134      +0.134
top of release 1.2 (metal-only stage)     setup  +0.914      +0.878      +0.879
top of release 1.2 (metal-only stage)     hold   +0.347,     +0.370,     +0.370,
                                                 +0.127      +0.125      +0.125
rebuilt top                               setup              +0.679      +0.680
rebuilt top                               hold               +0.351,     +0.350,
                                                             +0.124      +0.123
========================================  =====  ==========  ==========  ========

The partition's worst setup at finish is the recovery check of ``rst_n`` at
``u_reset_sync.stage1``, whose input delay counts from a reference register's clock arrival.
The router's timer reads that arrival as 1.19 ns and sign-off as 1.226 ns (its late arrival),
which accounts for 35 ps of the 37 ps. The hand-off SDCs fold in the late arrival, so the
hand-off agrees.

Rebuild
-------

``make final-partition final-top`` took 2 min 47 s. The partition's layout did not change
(``final.def`` byte-equal), but its timing views are written from its SPEF and changed with it,
so make built the top again from synthesis on the new views. The rebuilt routed top is a new
layout (31,276 cells against release 1.1's 31,136, cell area 530,603 um2). Sign-off's slack group
on it, with the top's configuration of release 1.1 (commit b7a14c3), which reads the routed top,
gave +0.680 ns setup and +0.123 ns hold. ``make views-partition`` rebuilt the partition's views
byte-equal to those that make had written. The metal-only change in the build folder was not
made again, so it is still release 1.2's top with the router's SPEF. The next ``make handoff``
or ``make signoff`` from this state will make ECO 1 on the rebuilt top, which is then a new top
and needs a whole sign-off of its own.

Not run
-------

``make handoff``, ``make signoff``, the project's own checks and ``make ci`` were not run. Flat
timing, the clock skew check and the repairs of the ECO stages still use the router's
extraction, so the flat figures keep its extra capacitance. The top's fast setup at finish
(+2.342 ns) differs from sign-off's (+3.093 ns) on the rebuilt top, as it did before on release
1.1's (+2.324 ns against +3.179 ns), and the reason was not looked into. No extraction was
compared with a field solver.
