Partition power measures P1 to P4
=================================

Release 2.0 is to bring the partition from 19.95 mW to at most 16.5 mW on the
bench's workload run (Specification, section Power). The clock tree of the
plan (P5) was already in the flow. This record covers the four RTL measures of
the partition, P1 to P4, made one commit each, and what they gave. The
partition now draws 17.27 mW, so the goal is not met.

What changed
------------

Every new gate is a ``teq_clock_gate`` with ``scan_en`` on its test enable and
sits in front of registers without a clear. Every register keeps its load
enable, and no gate's enable reads a port.

.. list-table::
   :header-rows: 1

   * - Measure
     - Registers
     - Gate enable
   * - P2
     - read capture of the two coefficient SRAMs, the history SRAM and the
       target SRAM (156 flops)
     - one flop in each wrapper holding ``enable && !write`` of the cycle
       before
   * - P1
     - lanes' word, product, target and sum (987 flops, gated before)
     - the old enables and ``pass_train``. The coefficient reads of slots 0 to
       30 and the target reads of slots 20 + ``c`` are made only when
       ``pass_train`` is 1, and the target slots stay reserved against
       firmware in every pass.
   * - P3
     - history ``update_sample``, ``product_sample`` and the delay stages (168
       flops)
     - ``pass_train`` in slots 0 to 36
   * - P4
     - probe queue (58), probe output data (29), ``cfg_rsp_rdata`` (16),
       sample buffer entries (30)
     - queue entry 0: ``queue_valid[1] || result_push``; entry 1:
       ``result_push``; output data: ``marker_valid || queue_valid[0]``;
       response data: ``complete``; buffer head: ``(take && tail_valid) ||
       (smp_ready && !head_left)``; buffer tail: ``smp_ready && head_left``

The window of P3 follows from the slot table. Lane ``i`` updates its taps in
slots ``2 i + 3`` to ``2 i + 30`` and multiplies in slots ``2 i + 4`` to
``2 i + 31``, so the schedules are read from slot 3 to slot 37, and every stage
of the delay line must load at the ends of slots 2 to 36. The gate opens from
slot 0, which costs nothing and saves a compare. The exact conditions of the
probe queue, the probe data and the sample buffer use ``prb_ready`` or
``smp_valid``, which arrive late, so their gates open on the condition without
that port.

The readers of every capture register were checked against the slot table. The
lanes load word ``j`` at the end of slot ``8 j + 2 i + 2``, the probe words at
34, 36, 38 and 40, the window entries at ``e + 1`` and ``w[1]`` to ``w[4]`` in
slots 2 to 5, the lanes' target at ``22 + c`` and the response data two cycles
after a firmware read. Each of these is the cycle after the capture edge that
follows its read. The macro model changes its output only at a read (``A_REN``
is ``!write``, so a write does not pass through), so a capture register that
loads only after a read holds the same value as before in every cycle that
follows a read.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/teq_partition.toml --only lock,design,bench``
     - pass, ``bench_sample_cycles=44 bench_select_latency=14``
   * - the same with ``signoff/teq_top.toml``
     - pass (15 of 15 bench items), 44 and 14
   * - ``make equivalence-partition`` on the placed netlist
     - ``EQUIVALENT (exit 0)``
   * - ``make check-floorplan``
     - all passed, 2540 scan flops on 4 chains of 635
   * - ``--only slack,clocks,electrical``
     - pass, see Timing
   * - ``--only coverage,mutants``
     - pass: lines 100%, branches 99.3%, mutants 28 of 30 and 19 of 20 in
       control logic
   * - lockstep simulation of the new and the old partition RTL
     - equal at every output in every cycle, 4 seeds of 400,000 cycles

The lockstep simulation is not kept in the project. It ran the partition RTL of
commit b69a7ea beside the new one in the simulator, with the same random
samples, selections, probe stalls and configuration requests, the train bits
written at random so that training starts and stops on every line, and
compared every output port in every cycle, and the lanes' sums at slot 41 of
every training pass. It showed the W1 hazard of the Design review when the
coefficient port's write-backs were made in every pass, and the lanes' sums
changed when the P3 gate opened from slot 3 or closed after slot 35, so both
ends of that window are needed.

The one branch that the bench no longer covers is the hold branch of
``cfg_rsp_rdata`` (``teq_config.sv``), because its gate opens exactly on
``complete``. Three mutants survive, and none changes the function:

* ``u_history.u_sram.read_strobe`` stuck at 1 clocks the history capture in
  every cycle, as release 1.2 did. Only the power changes.
* ``!update_offset[2]`` stuck at 1 in lane 6, and ``update_offset[2]`` stuck at
  0 in lane 3 (control), add tap updates in the four slots after each word's
  last update. The write-back and the last product of that word read it in the
  first of those slots, before the extra shift takes effect, and the next load
  replaces the word.

One mutant of the new logic was set aside by sign-off's rule (``scan_en`` of a
capture gate inverted).

Power
-----

``signoff run signoff/teq_partition.toml --only power`` on each layout. The
first column is release 1.2 (record "Power of release 1.2"), the second the
same RTL through the current flow with the new clock tree, and each later
column adds one measure in the order of the commits::

    total   pass  17.27 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

=============  ======  ======  ======  ======  ======  ======
Kind (mW)      1.2     tree    P2      P1      P3      P4
=============  ======  ======  ======  ======  ======  ======
clock          3.550   2.637   2.847   3.065   2.789   2.597
sequential     6.195   6.176   5.712   5.750   5.369   4.834
combinational  3.634   3.634   3.601   3.588   3.263   3.267
macro          6.574   6.574   6.574   6.574   6.574   6.574
total          19.952  19.021  18.734  18.976  17.995  17.272
=============  ======  ======  ======  ======  ======  ======

By unit, as the first level of the instance name with generate indices
folded. Synthesis flattens the logic, so its cells carry no unit.

=================  ======  ======  ======
Unit (mW)          1.2     tree    P1-P4
=================  ======  ======  ======
g_coef[*]          6.231   6.228   5.892
flattened logic    3.634   3.634   3.267
clock tree         3.352   2.440   2.367
g_lane[*]          3.184   3.177   3.104
u_history          1.971   1.967   1.656
u_target           0.464   0.464   0.405
u_probe_output     0.410   0.409   0.046
u_probe_filter     0.148   0.147   0.149
u_selection        0.142   0.142   0.142
u_config           0.141   0.140   0.064
u_sample_buffer    0.129   0.129   0.035
u_sequencer        0.112   0.111   0.113
u_error_store      0.025   0.024   0.023
u_reset_sync       0.010   0.010   0.010
total              19.952  19.021  17.272
=================  ======  ======  ======

The register groups that the measures touch, between the tree column and the
last (each with its new strobe flops):

====================================  =====  ======  ======
Registers                             flops  tree    P1-P4
====================================  =====  ======  ======
lanes' word                           448    1.561   1.536
lanes' product                        196    0.623   0.580
lanes' sum                            224    0.433   0.434
coefficient capture                   130    0.572   0.226
target capture                        17     0.077   0.016
history capture                       13     0.058   0.032
schedule registers                    96     0.713   0.544
delay stages                          72     0.491   0.373
probe queue                           58     0.262   0.007
probe output data                     29     0.118   0.004
``cfg_rsp_rdata``                     16     0.079   0.000
sample buffer entries                 30     0.116   0.017
====================================  =====  ======  ======

P1 saved nothing on this run. The bench sets every line's train bit before the
first sample and never clears it, so all 667 passes of partition 0 train (the
simulator, with a counter of passes beside the bench). The plan's 78% is the
share of the run's cycles in which ``pass_train`` is 1, and the partition is
busy in 78% of the cycles, not 59%. P1 saves power only once training stops,
which this run never shows. The macro power is 6.574 mW in every column.

P3 saved more in logic (0.33 mW) than in its registers (0.30 mW), since the
lanes' update and product inputs now stand still between passes. Its registers
still draw half their clocked power, because a training pass keeps the gate
open in 37 of its 44 slots and the partition is busy most of the time.

The clock kind moves by up to 0.2 mW from one build to the next, beyond what
the gates explain. P1 changed no register and no clock pin, yet the tree went
from 2.85 to 3.07 mW, with 273 ``sg13g2_buf_8`` at the leaves of the gated
nets where P2's build had 138. The last build has 96 gates, 603 tree buffers
and 2.60 mW of clock power.

Timing
------

Sign-off's figures on the final layout (``--only slack,clocks,electrical``),
against release 1.2's:

=====================================  ============  ==============
Figure                                 Release 1.2   P1 to P4
=====================================  ============  ==============
setup, slow corner, func               +0.452 ns     +0.359 ns
hold, fast corner, func                +0.134 ns     +0.134 ns
removal, fast corner                   not recorded  +0.130 ns
shift setup, slow corner               +21.262 ns    +22.182 ns
shift hold, fast corner                +0.134 ns     +0.134 ns
port skew at the slow corner           not recorded  0.079 ns
=====================================  ============  ==============

The worst setup path runs from ``u_probe_filter.mac_step[2]`` to the probe
filter's product, in logic that did not change. Electrical limits hold with
no pin over. The flow's own figures on its extraction for the final layout
were +0.464 ns setup and +0.119 ns hold, 19,330 cells and 326,006 um2 of cell
area, with no router violation.

Not run
-------

No whole sign-off was run, so DRC, LVS, antennas, IR drop, the gate-level runs,
the rtl and structure checks, the planted faults and the record check are
open. ``views/`` still holds release 1.2's partition views, so the rebuilt
check would fail until ``make views`` runs. The top was not rebuilt on the new
partition, and flat timing, the clock skew check, the scan shift and
four-state simulations and the spare distance check were not run. The
partition's link bench ran only inside the mutants check.
