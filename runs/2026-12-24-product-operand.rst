Multiplier sample in product slots (P7)
=======================================

With P1 to P6 and the outline held at 1320 x 778.68 um, the partition read
16.517 mW on the workload run (``signoff run signoff/teq_partition.toml --only
power``, folder ``power_final_partition``), 0.017 mW over its goal. The
routed figure had moved by 0.19 mW from the 16.32 mW of record "Lane tap
registers (P6)", most of it in the clock tree (2.07 to 2.19 mW), as the fixed
outline placed the same netlist three rows shorter.

The largest part left outside the SRAMs was the lanes' logic. Each lane's
multiplier takes the tap from the tap selector and the sample from the
history's ``product_sample``. The history's samples move in every slot of a
training pass, because the delay line carries them to the later schedules,
while a lane takes a product in only four of every eight slots. So the
multiplier followed samples whose product is never loaded.

P7 gives the multiplier the sample only while ``product_enable`` is high (the
product register's own load condition, a register output) and zero in every
other slot. The product register loads the same values as before, and the
placed netlist was proved equivalent to the changed RTL. The bench passed at
both levels (``--only lock,design,bench``: 9 of 9 and 15 of 15 items, 44 and 14
cycles).

The project's estimate at the tree stage (``make power-estimate-partition
STAGE=cts``), on the same placement before and after:

=============  ======  ======
mW             Before  P7
=============  ======  ======
clock          2.353   2.396
sequential     4.094   3.980
combinational  3.502   2.632
macro          6.514   6.514
total          16.463  15.522
=============  ======  ======

Sign-off's power check on the routed partition (folder ``power_p7_partition``,
then the whole run of record "Release 2.0"):

=============  ======  ======
mW             Before  P7
=============  ======  ======
clock          2.192   2.237
sequential     4.200   4.086
combinational  3.550   2.656
macro          6.574   6.574
total          16.517  15.553
=============  ======  ======

P7 adds twelve AND gates a lane and saves 0.9 mW of logic. It was not put
before a plan review, since it changes no register, no schedule and no port.
A lockstep simulation of the partition before and after P7, with random
samples, selections, probe stalls and train-bit changes, compared every port,
every lane's sum and sign and every coefficient write in every cycle: two
seeds of 400,000 cycles matched (4,404 and 4,478 training passes). With the
sample gated by the update slots instead, the same run differed in 43,148 of
50,000 cycles. That simulation is not kept in the project.
