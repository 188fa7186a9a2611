Clock tree of the top
=====================

The top's trees were built on the placed top (``make cts-top``), with the partition as its abstract
from the placed partition, where the partition's own tree did not exist yet. The trees use
``sg13g2_buf_2`` to ``sg13g2_buf_16`` with clusters of eight leaves at most, because Liberty's
fanout limit of 8 holds on clock nets too. Timing repair then ran on the built tree with the
constraints read again, so that the port delays count from the tree's mean arrival, and hold
was repaired with 0.1 ns in hand at the fast corner.

The first tree met timing but spread the core clock's registers widely. The router's tree
builder spends skew on setup unless a limit bounds it, and it clocked the score unit's SRAMs
1.5 ns before the registers that read them::

    [INFO CTS-0901]  Latency 1176.8 - 2035.7 ps, skew 858.9 ps, largest slew at a register 870.8 ps
       0.56         network latency u_score.u_accum.g_macro[0].u_sram.u_macro/A_CLK
               2.14 network latency u_score.u_sweep.g_line[16].best_reg[16]$_DFF_PP0_/CLK

Sign-off holds the registers on port paths to 300 ps of their mean arrival, and a tree that
trades skew for slack also breaks the balance against the partitions' own trees. The flow bounds the
tree's skew at 0.2 ns (an option of the router's own, in the tools folder). The builder then
balanced the registers, and setup still met with 0.3 ns to spare.

==============================  ==========  ==========
Figure (slow corner)            No bound    0.2 ns
==============================  ==========  ==========
Tree skew by the builder        859 ps      246 ps
Register spread by the timer    --          428 ps
Setup WNS after repair          +0.816 ns   +0.313 ns
Hold WNS, fast corner           +0.097 ns   +0.095 ns
==============================  ==========  ==========

The 870 ps slew at a register was the partitions' ``clk`` pins, whose placed abstract carried the
load of every register in the partition (2.1 pF). The routed partition's views have one buffer
behind the pin (0.08 pF) and this slew is gone there. With those views the partitions' own tree
is 1.04 ns at the slow corner and 0.46 ns at the fast one, and the builder reaches each
partition's pin earlier by that much:

======  ==========================  =======================  ==============================
Corner  Partition pin (early:late)  Pin plus partition tree  Top registers (min, mean, max)
======  ==========================  =======================  ==============================
slow    0.83:0.92 to 0.90:0.99 ns   1.91 to 2.03 ns          1.726, 2.018, 2.138 ns
fast    0.34:0.38 to 0.38:0.42 ns   0.80 to 0.88 ns          0.743, 0.852, 0.898 ns
======  ==========================  =======================  ==============================

The SRAMs are still clocked about 1.3 ns ahead of the registers around them. That costs the
paths into the SRAMs setup time, which they have (the worst path of the top keeps 1.07 ns), and
sign-off does not count macros among the registers at ports.
