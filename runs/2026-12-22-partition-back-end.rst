First routed partition
======================

The placed partition went (18,075 cells, WNS +1.52 ns) through the clock tree, repair behind
it, global and detailed routing, fill and the GDS merge with ``make final-partition
views-partition``. Each stage took seconds with the router at four threads. From the clock tree
on, every session times the slow and the fast corner together, and the shift mode at the fast
corner, so that hold repair sees what it costs setup.

Clock tree
----------

The tree has 844 buffers for 2,540 sinks, 8 sinks at most on a leaf, 1.05 to 1.22 ns of
latency and 172 ps of skew by the builder's count. Hold into the SRAMs was the only real miss
before repair (-0.41 ns at the slow corner, -0.20 ns at the fast one, on ``A_DIN``), and repair
with a 0.1 ns margin added 171 buffers.

The first try had a fault of its own. The shift constraints were read before the shift scene
existed, so ``at_mean_arrival`` found no clock arrival and the port delays counted from an ideal
edge. After global routing that showed as a removal miss at the reset synchronizer::

    0.00    0.00 ^ input external delay
    0.13    0.13 ^ u_reset_sync.stage1$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    0.48    0.48 ^ u_reset_sync.stage1$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   -0.33   slack (VIOLATED)

Hold repair then put four delay cells on ``rst_n``, which the functional recovery check at the
same flops paid for, and setup fell from +1.18 to +0.007 ns. The scene is now defined before its
SDC is read. With port delays counted from the mean arrival, the same path meets hold and no
delay cell lands on ``rst_n``.

Routing
-------

Global routing with 0.65 of Metal2, 0.5 of Metal3 and 0.15 above held back ends with one track
over on one Metal2 edge, in the history window's fan-out to the lanes (capacity 17, demand 18 at
(849.6, 273.6) um). Detailed routing cleared it in its first pass and ended with no violation.
Every input pin has an ``sg13g2_antennanp`` beside it (65 in all), and the router found no
antenna fault.

Timing before the routes were extracted reads hold about 0.5 ns too well on some SRAM paths, so
the figures below are from extracted wires wherever the table says so.

==============================  ============  ============  ============  ============
Figure                          Placement     Clock tree    Global route  Routed (ext.)
==============================  ============  ============  ============  ============
Cells                           18,075        19,092        19,218        19,218
Utilization                     55.20%        56.96%        57.02%        57.02%
Setup WNS, slow                 +1.522 ns     +1.213 ns     +1.167 ns     +1.154 ns
Hold WNS, slow                  -0.431 ns     +0.281 ns     +0.294 ns     +0.294 ns
Hold WNS, fast                  --            +0.086 ns     +0.100 ns     +0.089 ns
Hold WNS, shift at fast         --            +0.086 ns     +0.103 ns     +0.092 ns
Overflow                        --            --            1 track       --
Router violations               --            --            --            0
==============================  ============  ============  ============  ============

The placement column times the slow corner alone with ideal clocks. The static drop of the grid
with the router's default activity was 0.14% on VDD and 0.11% on VSS.

Not checked here: the top's view of the partition, which the top's flow reads from
``build/teq_partition/views``, and power with the testbench's activity.
