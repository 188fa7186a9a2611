First sign-off of the routed partition
======================================

The first whole run of ``signoff run signoff/teq_partition.toml -j 8`` judged the routed
partition of "First routed partition" and took 14 minutes, 9 of them in DRC. The partition's
design file had not landed yet, so the run read a stand-in with the same RTL and no testbench,
and every check that needs the testbench stopped at its start::

    SIGNOFF FAIL teq_partition (not signed off): 19 passed; failed: design, bench, coverage,
    mutants, gatesim, structure, power, ir, parasitics, goals, record

The layout itself passed DRC, LVS, routing, antennas, the grid, equivalence and timing in both
modes at all three corners. Two failures were the layout's or the configuration's own.

Parasitics on the input nets
----------------------------

::

    fail slow_1p08V_125C: 55 of 19374 loaded nets have no or partial parasitics (unrouted or
    open?): cfg_req_addr[0], cfg_req_addr[10], cfg_req_addr[1], cfg_req_addr[2], ...

Routing had found no open on these nets. Each of them carries one of the input diodes, named
after its port (``antenna_cfg_req_addr[0]``). The extractor writes that name escaped, and the
timer reads it back as bit 0 of a bus called ``antenna_cfg_req_addr``, which does not exist::

    [WARNING STA-1648] ... instance antenna_cfg_req_addr\[0\]:A not found.

The diodes are now named without brackets (``antenna_cfg_req_addr_0``). The ten inputs whose
names have no bracket were never affected.

Constant output that is not constant
------------------------------------

The configuration allowed ``prb_cand[3]`` as a constant output, which holds for a netlist before
scan. In the final netlist its flop is a scan flop on chain 2, so the bit is not constant and
the entry matched nothing. The entry was removed.

Hold margin
-----------

Hold passed at every corner, but the fast corner read +0.071 ns on extracted wires at a scan
input, an SRAM data input and the configuration ports, against the 0.1 ns that repair had aimed
for on estimated wires. An ECO stage (``make eco-partition``) extracts the routed design with the
same rules as sign-off, repairs hold to 0.1 ns, places the 240 new buffers among locked cells
and routes only their nets again.

Runs after the fixes
--------------------

The groups logic, timing, layout and decks then ran again on the new layout, in a folder of
their own, and all passed. The testbench's groups ran in another, with the design file that
had landed meanwhile. The testbench runs the partition inside the top's RTL, and it did not
build until the partition's configuration named the top's two SRAM macros.

A second whole run with ``--record`` then took two hours, nearly all of it in building the
top's testbench for the bench, gate simulation, coverage and mutant checks. Everything passed
but the mutants::

    FAIL  mutants      1 of 2 items passed, 2996 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)
    SIGNOFF FAIL teq_partition (not signed off): 28 passed; failed: mutants

The seven survivors of the general draw lie in the sample buffer, the probe output, the
history SRAM's write data, a lane's sum, the pass sequencer's gate enable, the selection and
the configuration read-back. They need tests in the testbench, not a change of the layout.

==============================  ==================  ==================
Figure                          First whole run     After the fixes
==============================  ==================  ==================
Setup slack (worst corner)      +1.191 ns           +1.191 ns
Hold slack (worst corner)       +0.071 ns           +0.105 ns
Clock skew                      149 ps              149 ps
Placed cells                    19,218              19,458
Utilization                     57.02%              57.20%
DRC markers                     0                   0
Router violations               0                   0
Nets without parasitics         55                  0
Power (workload)                not run             20.0 mW
Static drop (worst rail)        not run             0.041% (0.5 mV)
Sample cycles, select latency   not run             44, 14 cycles
==============================  ==================  ==================

The mutant score stays open in the sign-off pending file under ``teq_partition``. The sign-off
figures of the second run are recorded for the record check.
