Power measures of the top
=========================

Release 1.2's top drew 24.72 mW in its own cells on the workload run (record "Power of
release 1.2"), and 13.73 mW of it went into registers that were clocked in every cycle, most
of them holding still. The measures T1 to T3 and P2 of the Specification, section Power, put
those registers behind clock gates. After them the top's own cells draw 13.56 mW, and the top
with four partitions at sign-off's 20.0 mW each draws 93.56 mW. Counted with the partitions at
their planned 16.5 mW, that is 79.56 mW against the goal of 84.0 mW.

What changed
------------

The link slices (T1) load their data register when an input word or a skid word can move up,
and their skid register when an input word meets a stalled output. A slice takes its
``in_valid`` or ``out_ready`` into a gate's enable only where a register of the top drives it,
so the partitions' valid and ready outputs and ``prbP_ready`` never reach a gate. The first
probe slice and the response slice have a partition port as ``in_valid`` and keep their data
register on the free clock (0.94 mW of the 1.55 mW that the slices still draw). The marker bit
of the last probe slice stays on the free clock as well. Gating it made ``prbP_marker`` unknown
from reset until the first probe beat, and the four-state reset check failed on all 700 cycles.

The score pipeline (T2) has one gate per stage. Stages 2 to 7 open on the valid bit of the
stage before, stage 8's sum and the accumulators' write registers on their own load, and stage
1 on the input register's valid bit. The two top SRAM wrappers (P2) register their read
strobe and open the capture register's gate in the next cycle. The bridge, the register
block's read data, the router's response data, the issue registers and the APB half's read
data (T3) open on their load or on a superset of it made of registers alone.

The order check's symbol counts (``u_order.index``, 0.62 mW) and the sweep's per-line bits keep
their clock. Each has an asynchronous clear, and no new gate is held open in reset.

The runs
--------

The baseline is the top rebuilt by make at commit cdeb389 on the partition's views of the same
commit, so the comparison sees the same clock tree settings. Each measure was laid out with
``make final-top`` and measured with sign-off's power check before it was committed::

    signoff run signoff/teq_top.toml -j 4 --only power --out build/signoff/trtl_power_head
    signoff run signoff/teq_top.toml -j 4 --only power --out build/signoff/trtl_power_t1
    ... trtl_power_t2, trtl_power_p2, and trtl_power on the final layout (49e082e)

Every run passed its four items on the workload run (``test=workload,seed=1``, 328.46 us,
100% of the pins annotated)::

    total   pass  93.56 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

The splits below come from the runs' ``power/instances.tsv``, with each instance's kind from
the same run's ``power/clocks.log``.

================================  ===========  ========  ========
Kind (mW)                         Release 1.2  cdeb389   49e082e
================================  ===========  ========  ========
clock                             7.03         6.60      4.29
sequential                        13.73        13.74     5.31
combinational                     1.02         0.99      1.03
macro, top SRAMs                  2.94         2.94      2.94
top's own cells                   24.72        24.28     13.56
top, partitions at 20.0 mW each   104.72       104.28    93.56
================================  ===========  ========  ========

=============  =======  ===============  ===========  ==============
Step (mW)      Commit   Top's own cells  clock        sequential
=============  =======  ===============  ===========  ==============
baseline       cdeb389  24.28            6.60         13.74
T1             a03b8f2  19.94            6.18         9.83
T2             c8337a9  15.63            4.82         6.82
P2             2475da7  14.78            4.67         6.13
T3             49e082e  13.56            4.29         5.31
=============  =======  ===============  ===========  ==============

By unit, each unit's registers and its own gates, the tree's buffers apart:

===============================  ===========  ========  ========
Unit (mW)                        Release 1.2  cdeb389   49e082e
===============================  ===========  ========  ========
clock tree, top level            6.80         6.38      3.92
``g_link[*].u_prb_slice0``       1.15         1.15      0.56
``g_link[*].u_prb_slice1``       1.14         1.15      0.11
``g_link[*].u_req_slice``        1.09         1.09      0.08
``g_link[*].u_rsp_slice``        0.69         0.69      0.38
``g_link[*].u_smp_slice``        0.52         0.52      0.27
``g_link[*].u_sel_slice*``       0.78         0.78      0.15
``u_score.u_order``              1.45         1.45      1.30
``u_score.u_welford``            1.88         1.88      0.57
``u_score.u_noise``              1.31         1.32      0.42
``u_score.u_accum``, registers   1.29         1.29      0.20
``u_score.u_sweep``              0.90         0.90      0.90
``u_score.u_memory``, registers  0.17         0.17      0.02
``u_score.u_bits``               0.11         0.11      0.04
``u_score.g_issue[*]``           0.17         0.17      0.03
``u_apb_core``                   0.40         0.40      0.04
``u_apb_slave``                  0.17         0.17      0.11
``u_regs``                       0.20         0.20      0.05
``u_cfg_router``                 0.13         0.13      0.05
``u_sample``                     0.39         0.39      0.39
===============================  ===========  ========  ========

Most of what is left is the tree above the gates (3.92 mW), the SRAMs (2.94 mW), the order
check with its symbol counts and input register (1.30 mW), the sweep (0.90 mW) and the two
slices on the free clock (0.94 mW).

The layout has 70 more clock gates than the baseline (200), 23,647 synthesized cells against
23,466 and 537,556 um2 of placed cells against 524,160 um2.

Timing and checks
-----------------

``signoff run signoff/teq_top.toml -j 4 --only slack,clocks,electrical --out
build/signoff/trtl_timing`` passed all three groups on the final layout::

    setup/func/slow_1p08V_125C: 0.94886 ns (at least 0), u_score.u_welford.s3_step_re[0] to u_score.u_welford.s4_product_re[39]
    hold/func/fast_1p32V_m40C: 0.12213 ns (at least 0), apb_wdata[11] to u_apb_slave.held_wdata[11]
    port_skew/func/slow_1p08V_125C/clk: 0.070708 ns (at most 0.5); 0 of 323 port registers over

Setup slack is 0.949 ns and hold slack 0.122 ns, against 0.879 and 0.125 ns for release 1.2.
The flow's own figures at the final stage were setup 0.991 ns and hold 0.120 ns, with no
antenna violation. The layout of T1 alone had left six spacing faults at partition pins and
145 antenna violations in the router, which the later layouts did not repeat. That layout was
only measured for power.

``--only lock,design,bench --out build/signoff/trtl_bench`` passed (15 of 15 bench items,
``bench_select_latency=14``, ``bench_sample_cycles=44``). ``--only coverage,mutants --out
build/signoff/trtl_mut`` passed with 100% of lines and 98.6% of branches (341 of 346), and
26 of 30 mutants caught, 20 of 20 in control logic. The five branches not covered are the
implicit else of a load enable whose gate opens on exactly that enable (``u_apb_core`` twice,
the accumulators' write register, stage 8's sum and the issue register), which only scan
shift could reach. The four survivors lie outside the new logic (the partition's history
slot compare, ``u_regs.cfg_start`` without reset, an ``order_clear`` bit, ``cfg_start`` in the
router's ``rsp_ready``). One mutant in the new logic was proved equivalent: the 256x32
wrapper's strobe opening after writes too, whose capture is never read.

``make check-top-floorplan`` passed every item. The project's own ``make fourstate`` passed on
the RTL, the synthesized and the routed netlists, ``make scan-shift-top`` passed all 20
chains, and ``make gatesim-layout`` passed the order run on both final netlists from unknown
state and from three random starts. The bench faults that sign-off plants still apply to the changed RTL, and the bridge
fault still fails the resets run in the simulator.

Not run
-------

The top has no make target for equivalence, so no equivalence check of the new top was run.
No whole sign-off was run, so DRC, LVS, antennas, IR drop, sign-off's gate-level runs, crossings
and the rebuilt views were not judged on this layout, and ``views/`` still holds release 1.2's top
views. The partitions were counted at 20.0 mW each, the value sign-off's configuration gives,
not at their new figure. Flat timing across both levels was not run.
