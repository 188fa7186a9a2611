Power of release 1.2
====================

The next release is to draw less power: at most 16.5 mW for the partition and 84.0 mW for the
top, both on the bench's workload run at the typical corner in functional mode, with the top
counting each partition at the partition's own figure. Release 1.2 draws 19.95 mW in the
partition and 104.72 mW in the top, of which 24.72 mW are the top's own cells. Counted the way
the goal counts, the top draws 24.72 + 4 x 19.95 = 104.53 mW. The partition must lose 3.45 mW,
and the top 20.5 mW, of which the four partitions bring 13.8 mW, leaving 6.7 mW to the top's
own cells. This record shows where release 1.2's power goes, and gives the project's own
estimate, which judges a change before the layout is routed.

The runs
--------

Sign-off's power check ran on a rebuild of release 1.2's design and flow (commit 882bcee,
whose layouts are those of 6b9c433)::

    signoff run signoff/teq_partition.toml --only power --out build/signoff/power12_partition
    signoff run signoff/teq_top.toml --only power --out build/signoff/power12_top

Both ran the workload run (``+test=workload +seed=1``) on the final netlist over its whole
length: 37,771 cycles of ``clk`` at 8.696 ns and 16,422 of ``apb_clk``, 328.46 us, with
parasitics extracted by sign-off and activity on 100% of the pins::

    total   pass  19.95 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    total   pass  104.7 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

The tables below come from ``make power-table-partition power-table-top`` on those two
folders (``POWER_SIGNOFF_PARTITION``, ``POWER_SIGNOFF_TOP``), which split sign-off's
``power/instances.tsv`` by kind, unit and register and fail where the split does not add up
to sign-off's own figures. The registers behind clock gates come from the clock tree report
of the same layouts (``make clock-report-partition clock-report-top``).

Power by kind
-------------

The clock kind is the tree's buffers and the clock gates. A register's own clock pin counts as
sequential. Leakage is part of each kind and is also given on its own.

=================================  =========  =========
Kind (mW)                          Partition  Top
=================================  =========  =========
clock                              3.550      7.026
sequential                         6.195      13.730
combinational                      3.634      1.020
macro, SRAMs                       6.574      2.943
leakage, in the figures above      0.005      0.008
total of the level's own cells     19.952     24.719
partitions at 20.0 mW each                    80.000
total                              19.952     104.719
=================================  =========  =========

Internal power is 15.61 mW of the partition and 20.17 mW of the top's own cells, switching
power 4.34 and 4.54 mW. The two coefficient SRAMs draw 5.66 mW of the partition's 6.57 mW in
macros (3.213 and 2.443 mW), the history SRAM 0.531 mW and the target SRAM 0.387 mW. The top's
two accumulator SRAMs draw 1.448 and 1.447 mW, its score memory 0.048 mW.

Power by unit
-------------

A unit is the first level of an instance name, with generate indices folded. Synthesis
flattened the logic, so combinational cells carry no unit, and the tree's buffers carry none
either.

=================  =====  ==========  =============  =====  =====
Partition (mW)     clock  sequential  combinational  macro  total
=================  =====  ==========  =============  =====  =====
g_coef[*]                 0.574                      5.656  6.231
flattened logic                       3.634                 3.634
clock tree         3.352                                    3.352
g_lane[*]          0.093  3.090                             3.184
u_history          0.031  1.409                      0.531  1.971
u_target                  0.078                      0.387  0.464
u_probe_output            0.410                             0.410
u_probe_filter     0.013  0.134                             0.148
u_selection        0.014  0.128                             0.142
u_config           0.016  0.126                             0.141
u_sample_buffer           0.129                             0.129
u_sequencer        0.016  0.096                             0.112
u_error_store      0.014  0.011                             0.025
u_reset_sync              0.010                             0.010
=================  =====  ==========  =============  =====  =====

===================  =====  ==========  =============  =====  ======
Top (mW)             clock  sequential  combinational  macro  total
===================  =====  ==========  =============  =====  ======
u_score              0.166  7.118                      2.943  10.227
clock tree           6.801                                    6.801
g_link[*]                   5.368                             5.368
flattened logic                         1.019                 1.019
u_apb_core                  0.397                             0.397
u_sample             0.056  0.334                             0.390
u_regs               0.003  0.196                             0.200
u_apb_slave                 0.170                             0.170
u_cfg_router                0.128                             0.128
reset synchronizers         0.018                             0.018
===================  =====  ==========  =============  =====  ======

Within the score unit the accumulator draws 4.18 mW (1.29 in registers), Welford 1.88, the
order unit 1.45, noise 1.31 and the sweep 0.90 mW. The link slices hold 1,180 registers: the
two probe slices draw 1.15 and 1.14 mW over the four links, the request slices 1.09 and the
response slices 0.69 mW.

Registers
---------

A register clocked in every cycle draws about 5 uW at the typical corner even when its data
never changes, since its clock pin alone takes that much. The registers behind clock gates
draw less only where their gates are mostly closed. In the partition they are not: the lanes'
word registers are gated, yet 448 of them draw 1.57 mW, 3.5 uW each.

=============================================  =========  ==========  =====  ==========
Registers                                      Partition  mW          Top    mW
=============================================  =========  ==========  =====  ==========
flops                                          2,557      6.195       4,465  13.730
drawing more than 2.5 uW each                  1,276      5.521       2,854  13.416
drawing 2.5 uW or less                         1,281      0.674       1,611  0.314
clocked in every cycle                         610        3.277       2,942  13.595
behind a clock gate                            1,926      2.918       1,482  0.135
spare flops, on no clock                       21         0           41     0
=============================================  =========  ==========  =====  ==========

The top's registers clocked in every cycle are 2,854 on ``clk`` and 88 on ``apb_clk``. The
largest register groups, with bit and generate indices folded:

=========  ==============================================  =========  =====  ===========
Level      Group                                           registers  mW     clock
=========  ==============================================  =========  =====  ===========
partition  ``g_lane[*].u_lane.word[*]``                    448        1.565  gated
partition  ``g_lane[*].u_lane.product[*]``                 196        0.623  gated
partition  ``g_coef[*].u_port.u_sram.rdata[*]``            128        0.574  every cycle
partition  ``g_lane[*].u_lane.sum[*]``                     224        0.434  gated
partition  ``u_history.update_sample[*]``                  48         0.361  every cycle
partition  ``u_history.product_sample[*]``                 48         0.353  every cycle
partition  ``u_probe_output.queue[*]``                     58         0.262  every cycle
top        ``u_score.u_order.index[*][*]``                 128        0.622  every cycle
top        ``u_score.u_accum.g_macro[*].u_sram.rdata[*]``  128        0.608  every cycle
top        ``u_score.u_accum.g_macro[*].pending_data[*]``  128        0.595  every cycle
top        ``g_link[*].u_prb_slice0.skid_data[*]``         120        0.593  every cycle
top        ``g_link[*].u_prb_slice1.skid_data[*]``         120        0.591  every cycle
top        ``g_link[*].u_req_slice.skid_data[*]``          112        0.551  every cycle
top        ``g_link[*].u_prb_slice0.out_data[*]``          120        0.493  every cycle
=========  ==============================================  =========  =====  ===========

Every register of the link slices and of the score unit's pipelines is clocked in every cycle.
The top's 1,482 gated registers are the sample FIFOs' entries (15 a gate), the sweep's
registers and two register-block fields.

Clock trees
-----------

The trees are those of the final layouts, timed with the flow's own extraction
(``build/teq_partition/final.spef``, ``build/teq_top/metal/final.spef``) at the slow corner.
The insertion delay runs from the earliest early to the latest late arrival at the registers,
derates included, as ``report_clock_latency`` prints it (the report checks that the two
agree). The nominal figures are the same without the 5% derates.

==================================  ==============  ==============  ============
Figure                              Partition clk   Top clk         Top apb_clk
==================================  ==============  ==============  ============
buffers                             853             1,478           23
``sg13g2_buf_2``                                    1,068           4
``sg13g2_buf_4``                    603             118             14
``sg13g2_buf_8``                    156             186             4
``sg13g2_buf_16``                   94              106             1
clock gates                         85              130             0
registers clocked                   2,536           4,336           88
of them behind a gate               1,926           1,482           0
registers per buffer                2.97            2.93            3.83
leaf nets, sinks per leaf net       679, 3.74       1,171, 3.71     18, 4.89
cells from port to register, most   6               15              3
insertion, registers                0.982-1.251 ns  1.885-2.326 ns  0.421-0.479 ns
skew, registers                     0.269 ns        0.441 ns        0.058 ns
insertion, nominal                  1.033-1.191 ns  1.984-2.215 ns  0.443-0.456 ns
skew, nominal                       0.158 ns        0.231 ns        0.013 ns
==================================  ==============  ==============  ============

The partition's four SRAMs are clocked within the registers' spread. At the top the partitions'
``clk`` pins are reached at 0.863 ns, and with each partition's own tree from its Liberty view
(``report_clock_latency -include_internal_latency``) the sinks of ``clk`` lie between 1.773
and 2.326 ns, 0.553 ns apart. The 853 buffers of the partition draw 3.35 mW and its 85 gates
0.20 mW. The top's 1,501 buffers draw 6.80 mW and its 130 gates 0.23 mW.

SRAMs
-----

The kit's typical Liberty gives each SRAM's energy at the rising clock edge by the state of its
enables. A cycle with ``A_MEN`` low costs almost nothing, and the wrappers drive ``A_REN`` as
the inverse of ``A_WEN``.

================================  =====  =====  ===============  =======================
Energy at the clock edge (pJ)     write  read   write with read  idle, REN or WEN high
================================  =====  =====  ===============  =======================
``RM_IHPSG13_1P_256x64_c2``       63.44  49.63  72.56            0.31, 0.53
``RM_IHPSG13_1P_256x16_c2``       18.46  14.19  20.31            0.30, 0.49
``RM_IHPSG13_1P_512x16_c2``       23.47  19.57  25.70            0.31, 0.53
``RM_IHPSG13_1P_512x64_c2``       80.02  68.90  91.42            0.35, 0.55
``RM_IHPSG13_1P_256x32_c2``       33.45  26.01  37.73            0.30, 0.50
================================  =====  =====  ===============  =======================

The power engine knows each pin's duty, not which states meet in one cycle, so it weighs each
state by the product of the pins' duties as if they were independent. The counts below are the
duties of the estimate's workload run (``make power-estimate-partition power-estimate-top``)
times its 37,772 cycles, and the engine's states that follow from them. They give each SRAM's
figure, within the power that the address, data and enable pins add:

===========================  =======  ==========  ======  ======  ======  ===========  ========
SRAM                         enabled  WEN high    read    write   both    clock edge   sign-off
===========================  =======  ==========  ======  ======  ======  ===========  ========
coefficient, group 0         22,304   11,164      11,068  1,948   4,644   3.103 mW     3.213 mW
coefficient, group 1         16,590   11,156      8,237   1,447   3,453   2.326 mW     2.443 mW
history                      11,794   1,186       11,065  12      359     0.525 mW     0.531 mW
target                       5,228    30,169      212     3,336   841     0.364 mW     0.387 mW
accumulator, each of two     5,760    35,852      15      5,189   278     1.403 mW     1.448 mW
score memory                 88       56          88      0       0       0.042 mW     0.048 mW
===========================  =======  ==========  ======  ======  ======  ===========  ========

For example, the group 0 coefficient memory's clock edges cost 11,068 x 49.63 + 1,948 x 63.44
+ 4,644 x 72.56 pJ, and 9.3 nJ more in idle cycles, 1.019 uJ over the 328.46 us of the run, or
3.103 mW. The score memory is idle in all but 88 cycles, and its 0.042 mW are the 0.30 pJ that
each idle cycle costs with ``A_REN`` high.

By the slot table (Specification, section Slot table) a coefficient memory can be busy in 40 of
the 44 slots of a pass: 16 working reads, 16 write-backs, 4 probe reads and 4 capture writes.
In this run the group 0 memory was enabled in about 33 slots of a pass (22,304 cycles, clears
included, over the 663 passes that each partition made on average for the run's 2,652
samples), since the probe reads of a pass go to one memory alone and captures are rare (56 in
the run). The group 1 memory serves three lanes, so its working accesses are 24 a pass, and it
was enabled in about 25.

The engine puts 4,644 of group 0's enabled cycles under "both" and as many under "neither",
states that the wrapper never makes. Counted state by state, with between 0 and 11,164 writes
(the cycles with ``A_WEN`` high), its clock edges would draw 3.37 to 3.84 mW. Sign-off's 3.21
mW is below that range, and group 1's 2.44 mW is below 2.51 to 2.98 mW. The goals are judged
on sign-off's figures, so a change that lowers the duty of ``A_MEN`` shows there in full.

The estimate
------------

``make power-estimate-partition STAGE=place|cts|final`` and ``make power-estimate-top`` run
the workload run on the stage's netlist in the simulator, which writes the activity of every
net as SAIF, then read the stage's layout with its wires from the placement, or with the SPEF
once routed, and report power by kind at the typical corner in functional mode. Before the
tree the clock is ideal. The partition's activity is the sum of its four instances in the top,
and the top's partitions count at the configuration's 20.0 mW. The table sets the estimate
beside a sign-off folder (``POWER_SIGNOFF_PARTITION``, ``POWER_SIGNOFF_TOP``).

=========================  =======  =======  =======  =========  ===========
Estimate against sign-off  clock    seq.     comb.    total      difference
=========================  =======  =======  =======  =========  ===========
partition, place           0.319    6.129    3.609    16.572 mW  -16.9%
partition, cts             3.725    6.077    3.613    19.929 mW  -0.1%
partition, final           3.578    6.034    3.587    19.713 mW  -1.2%
partition, sign-off        3.550    6.195    3.634    19.952 mW
top own cells, place       0.230    14.040   1.012    18.225 mW  -26.3%
top own cells, cts         7.417    13.768   1.009    25.137 mW  +1.7%
top own cells, final       7.185    13.771   1.007    24.906 mW  +0.8%
top own cells, sign-off    7.026    13.730   1.020    24.719 mW
=========================  =======  =======  =======  =========  ===========

The macros read 6.514 mW against sign-off's 6.574 at every stage of the partition, and 2.943
mW at the top. Each run took 69 to 75 s for the partition and 32 to 48 s for the top.

At placement the tree does not exist yet, so the clock reads 3.2 mW low in the partition and
6.8 mW low at the top. The place estimate is for comparing two placements, a change against
its base, and not against sign-off. From the tree on it is within 2% of sign-off in total and
within 6% by kind. Its sequential power stays within 3%, so a change of clock gating or of
register count shows in it as it will in sign-off.

The estimate reads the power in OpenROAD. The router's ``report_power`` read the same
activity on the partition's final layout as 17.74 mW, 11% below sign-off, because it counts a
register's clock pin at half of what sign-off counts (4.07 against 6.19 mW of sequential
power). The simulator's VCD of the whole design was 7.0 GB for this run and took the router
six minutes to read, so the simulator writes the nets' toggles as SAIF instead. The tools
folder's README has both measurements.

What was not measured
---------------------

Power was measured for the workload run alone, in functional mode at the typical corner, and
neither at the slow or fast corner nor in scan shift. Both sign-off and the estimate take
their activity from runs without cell delays, so glitches are not counted. The real energy of
the SRAMs' accesses was not counted cycle by cycle, which leaves the range above. The top's
place and cts netlists are release 1.1's, whose ``INFO`` reads layout revision 1, and the
estimate runs them with the revision 2 bench told to expect 1. The insertion delays use the
flow's extraction, not sign-off's.

The estimate's simulations count 2,652 samples in the workload run where sign-off's counted
2,657, and the netlist starts from unknown values in the estimate and from random ones in
sign-off.

Since commit 1017e38 ``tb/`` holds the bench of layout revision 2, while the partition's
design file still lists the top's RTL in ``rtl/``, which reads revision 1. On this commit the
same power check fails at once::

    ERROR power        0 of 1 items passed, 136 s
            error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL,
            after: ERROR at cycle 563: INFO reads layout revision 1 in bits 7:4, expected 2

The sign-off figures above are therefore from 882bcee, and the estimate runs the partition
inside the released top's RTL and bench (``build/eco/revision_2``). ``make revision-design``
cannot remake that copy on this commit either, since ``eco/revision_2/bench.patch`` is
already in ``tb/``.

The table of runs gains no rows. Its columns are timing, overflow, DRC and cell area for a
layout, and these runs changed no layout.
