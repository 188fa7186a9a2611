Partition clock tree for power
==============================

Release 1.2's partition spent 3.55 mW of its 19.95 mW in the clock tree: 853
buffers (603 ``sg13g2_buf_4``, 156 ``sg13g2_buf_8``, 94 ``sg13g2_buf_16``) for
2,536 register clock pins, 85 gates and four SRAMs, with 3.7 sinks on each leaf
net. The tree builder closes a sink cluster when it reaches eight sinks or its
largest span, and the span was 60 um. Most clusters closed on the span.

We tried the tree stage again on release 1.2's placed partition with other
spans and buffer lists, and judged each by the tree's power on the workload's
activity (sign-off's activity of release 1.2, wires estimated from the
placement, typical corner) and by the stage's own timing. The scratch scripts
of this trial were not kept. The power at the tree stage reads about 0.15 mW
above the routed figure.

.. list-table::
   :header-rows: 1

   * - Span
     - Buffers allowed
     - Buffers
     - Sinks a leaf
     - Clock power
     - Setup, hold (slow, fast)
     - Insertion (slow)
   * - 60 um (release 1.2)
     - 4, 8, 16
     - 853
     - 3.74
     - 3.73 mW
     - +0.490, +0.100 ns
     - 1.14 to 1.27 ns
   * - 120 um
     - 2, 4, 8, 16
     - 558
     - 5.81
     - 2.90 mW
     - +0.531, +0.101 ns
     - 1.12 to 1.26 ns
   * - 150 um
     - 4, 8, 16
     - 530
     - 6.23
     - 2.86 mW
     - +0.470, +0.098 ns
     - 1.18 to 1.31 ns
   * - 150 um
     - 2, 4, 8, 16
     - 539
     - 6.06
     - 2.83 mW
     - +0.535, +0.097 ns
     - 1.18 to 1.30 ns
   * - 150 um
     - 2, 4, 8 (root 16)
     - 582
     - 5.99
     - 2.98 mW
     - +0.506, +0.092 ns
     - 1.28 to 1.40 ns
   * - 200 um
     - 2, 4, 8 (root 8)
     - 595
     - 5.92
     - 2.95 mW
     - +0.440, +0.100 ns
     - 1.45 to 1.60 ns
   * - 300 um
     - 4, 8, 16
     - 506
     - 6.60
     - 3.02 mW
     - +0.499, +0.097 ns
     - 1.15 to 1.27 ns
   * - 150 um, skew bound 0.30 ns
     - 4, 8, 16
     - 549
     - 6.27
     - 3.49 mW
     - +0.469, +0.097 ns
     - 1.20 to 1.27 ns

A span of 150 um with ``sg13g2_buf_2`` allowed drew least, so
``flow/teq_partition/clock.tcl`` now builds that tree. Wider spans gave fewer
buffers but longer leaf wires, and a tree without ``sg13g2_buf_16`` or with a
smaller root needed more levels and a longer insertion. The looser skew bound
cost power, since the builder then spends buffers on useful skew.

The partition was then built again from the RTL of release 2.0 before its power
measures (ECO 1 in the RTL, no change to the partition's logic) and measured
by sign-off's power check (``signoff run signoff/teq_partition.toml --only
power``, main branch after the merge of the fold, folder
``power_tree_partition``).

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.2
     - New tree
   * - clock tree and gates
     - 3.550
     - 2.637
   * - registers
     - 6.195
     - 6.176
   * - logic
     - 3.634
     - 3.634
   * - SRAMs
     - 6.574
     - 6.574
   * - total
     - 19.952
     - 19.021

The routed tree saves 0.91 mW. The flow's own figures on the routed partition
were setup +0.499 ns and hold +0.118 ns. The spare leaf check found a leaf with
a free slot behind no gate within 94 um of every spare cluster at the tree
stage. The same span at the top cut its buffers from 1,478 to 866 but its
clock power only from 7.42 to 7.35 mW, and left 13 of its 41 spare clusters
without a free leaf within 150 um, so the top keeps 60 um.
