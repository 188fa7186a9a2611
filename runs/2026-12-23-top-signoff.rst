First sign-off of the top
=========================

The run was ``signoff run signoff/teq_top.toml -j 8 --record`` on the routed top of "Routed top",
rebuilt around the partition's views and GDS of 01:25, once the partition's own whole run had
ended. It took 129 minutes, most of them in DRC (the extra rules alone ran over an hour in one
of six parts) and in the testbench's builds.

An earlier whole run was stopped after 40 minutes. The top and the partition were rebuilt under
it by a make call for flat timing, so its database, parasitics and GDS came from different
layouts: sign-off's SPEF had a syntax error on nets whose wires no longer met the partition's
pins, and LVS crashed on a master (``sg13g2_mux2_2``) that the new GDS no longer held. Its one
real finding was the reset crossings. rst_n into the top's own reset synchronizer was unlisted,
the synchroniser entry for apb_rst_n matched nothing (the constraints time that reset against
apb_clk), and the partitions' ``rst_n`` pins are no flip-flops that the scheme can judge. The
configuration now lists the top's synchronizer as a ``reset`` crossing and the partitions' pins
as ``other``, with their reasons, and crossings passes.

Verdict
-------

::

    SIGNOFF FAIL teq_top (not signed off): 23 passed; failed: bench, coverage, mutants,
    gatesim, drc, lvs, levels

Timing, layout and equivalence passed: setup, hold, clocks, electrical limits, port budgets,
routing, antennas, the grid, power, static drop, equivalence with the synthesized netlist and
with the RTL (166 of 14,408 compare points on random cycles).

===========================  ==============================
Figure                       Sign-off
===========================  ==============================
Setup slack                  +0.677 ns
Hold slack                   +0.120 ns
Clock latency, skew          2.013 ns, 206 ps
Port skew                    104 ps
Clock slew (typical)         66 ps
Placed cells (top only)      31,367
Utilization                  80.92%
Wire length                  2,310,923 um
Power (top's own cells)      24.8 mW
Static drop                  0.28% (3.4 mV)
Sample cycles, latency       44, 14 cycles
===========================  ==============================

The static drop counts the top's own cells with the supplies fed at the ends of the TopMetal2
straps. The partitions' current is not in it, because sign-off takes a hardened block's power
from a run of its own on the same GDS, and there was none, so the drop is an estimate.

Failures
--------

The testbench fails its reset run on the RTL (``GAP`` reads 0x18 against 0x38 after a reset
met a write), so coverage and mutants could not run. Gate-level simulation fails from random
start states on the synthesized and on the final netlist alike, with a probe result tagged
``chosen`` before any marked selection of its line::

    ERROR at cycle 7467: partition 1 line 0: result tagged chosen 1, but the line's marked
    selections since its last result are bypass 0

DRC found one rule, 2,560 markers in each partition, none in the top's own cells::

    rule/metal1_pin_Offgrid: 10240 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
    (All features are on a drawing grid of 5 nm)' at (2926.27, 1952.24) in teq_top ...

The shapes are zero-area Metal1 pin boxes inside the kit's SRAM cells (``RSC_IHPSG13_CBUFX8``,
``RSC_IHPSG13_WLDRVX4`` and others). At the partition's level the SRAMs are the kit's black
boxes; at the top the partition's inside is checked, kit SRAMs included, until a partition run
has passed DRC and LVS on the same GDS file. That is also what LVS (``inside/teq_partition``) and
``levels`` ask for: the partition's last whole run judged its GDS from before its budgets
changed. Each open item stands in the pending list with its figure.

Runs after
----------

The partition's current GDS was then signed off in a run of DRC and LVS alone
(``signoff run signoff/teq_partition.toml --only drc,lvs``, both passed), and the top's
``drc``, ``lvs`` and ``levels`` ran again in a folder of their own. The partition is now a black box
that its own run has passed, so the markers inside its SRAMs are no longer counted, and DRC
took 16 minutes instead of over two hours.

==========================  ====================  ====================
Check                       Whole run             Run after
==========================  ====================  ====================
drc                         10,240 markers        0
lvs                         inside not signed     pass (13 items)
levels                      fail                  open (partial run)
==========================  ====================  ====================

The static drop of the whole run left the partitions' current out. With each partition
counted at the 20 mW of its own sign-off (``power.macro_mw``), the top draws 104.7 mW and the
drop is 0.34% on VDD (4.0 mV, in the score unit's strip) and 0.30% on VSS, against the top's
share of 1.5%. The partitions' figure comes from their own workload, so this is an estimate.

``levels`` stays open until a whole run of the partition judges its current GDS, and
``make signoff`` gives it that run ahead of the top's. The reset run of the testbench, gate
simulation from random starts, and with them coverage and mutants are still open.
