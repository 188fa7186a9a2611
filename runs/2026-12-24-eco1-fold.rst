ECO 1 folded into the RTL
=========================

Release 1.2 made ECO 1 in metal on release 1.1's routed top and kept its RTL
and bench as patches, which make applied to a copy of the frozen RTL. The
bench in ``tb/`` has since become release 1.2's (commit 1017e38), and every
run of it begins with a check of ``INFO``, which the frozen RTL fails. The
workload run on release 1.1's RTL with that bench, in the simulator::

    ERROR at cycle 563: INFO reads layout revision 1 in bits 7:4, expected 2

For release 2.0 we applied the RTL patch to ``rtl/`` as it was, comment
included (commit 830ef97), and added ``+test=running +seed=11`` to the bench
runs of the top's design file. The patched copy under ``build/eco``, its make
targets and ``eco/`` itself are gone, and the released top is now the flow's
own routed top. The partition's RTL did not change, and make rebuilt nothing of
it.

Synthesis
---------

The top's synthesis of the new RTL came out byte for byte equal to the netlist
that release 1.2 synthesized from its patched copy. The mux of the running bits
is gone: bit 26 of the BEST read now comes from the mux of mode bit 0, which bit
20 already used. The cell count did not fall, because synthesis spent the
difference elsewhere with another mix of cells.

=====================================  ==================  ==================
Figure                                 Release 1.1 RTL     Release 2.0 RTL
=====================================  ==================  ==================
cells (with 4 partitions, 3 SRAMs)     23,342              23,342
registers                              4,424               4,424
area                                   4,761,617.1 um2     4,761,573.0 um2
cells in bit 26's read cone            215                 97
registers feeding that cone per line   running bit         mode bit 0
=====================================  ==================  ==================

The release 1.1 column comes from a synthesis of commit 1017e38's RTL with the
same command, outside the build folder, whose cell report equals the one the
build held before the change. The cone was counted by tracing the D input of
``u_regs.access_rdata[26]`` back to registers in each netlist, with a one-off
script that is not kept.

Layout
------

``make final-partition final-top views-partition views-top`` rebuilt the top
from synthesis to GDS and its views in 2 min 10 s. Every make call of this
record had ``SYNTH_THREADS=4`` on its command line. The new LEF has the same
outline and the same pin shapes as release 1.2's, and only the pins' antenna
figures and the obstructions differ. ``make views`` and ``make pictures``
renewed the committed top views and the top's picture (71,873 pixels differ).
The partition's picture came out the same.

The flow's own figures, on its extraction:

=========================  ==================  ==================
Figure                     Top 1.2             Top 2.0 (rebuilt)
=========================  ==================  ==================
setup, slow corner         +0.914 ns           +0.981 ns
hold, fast corner          +0.127 ns           +0.116 ns
cells placed               31,136              30,821
cell area                  531,871 um2         529,698 um2
utilization                80.95%              80.92%
spare clusters, cells      41, 533             40, 520
largest spare distance     136.4 um            136.7 um
router, antenna faults     0, 0                0, 0
=========================  ==================  ==================

The largest spare distance of the new top comes from ``make
spare-distance-top``::

    spare-distance: teq_top: largest distance 136.7 um, from u_score.u_order.index[26][1]$_DFFE_PN0P_ to spare_18, limit 150 um: pass

Checks
------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/teq_top.toml --only lock,design,bench``
     - lock 3/3, design 14/14, bench 15/15, in 1 min 47 s, ``SIGNOFF PARTIAL``
   * - ``signoff run signoff/teq_partition.toml --only lock,design,bench``
     - lock 3/3, design 14/14, bench 9/9, in 1 min 47 s, ``SIGNOFF PARTIAL``
   * - ``make ci``
     - ``ci: 5 passed, 0 failed``, in 9 min 3 s
   * - ``make gatesim-running``
     - ``BENCH PASS`` from unknown state and from three random starts, in
       4 min 8 s
   * - ``make fourstate``
     - ``FOURSTATE PASS`` on the RTL, the synthesized and the routed netlists
   * - ``make fourstate-bad``
     - fails as it must: 186 of 700 cycles with an unknown control output
   * - running run with release 1.1's running bit, by hand
     - fails on bit 26, as below

In ``make ci`` the function checks of the top passed bench, coverage (100% of
lines and branches) and mutants (27 of 30, 20 of 20 in control logic), and
those of the partition 29 of 30 and 20 of 20. The early sign-off of the top
read ``build/teq_top/synth.v``.

The check that the running run fails on release 1.1's running bit is now a
planted fault of the top's sign-off
(``tests/faults/running_bit_at_window_end.patch``, ``fails = "bench"``). We
applied the patch to a copy of ``rtl/``, ``tb/`` and ``designs/`` in ``/tmp``
and ran ``+test=running +seed=11`` there and on a clean copy in the simulator.
The clean copy said ``BENCH PASS`` after 21 sweeps, and the patched one::

    ERROR at cycle 1651: BEST[2] read sampled 7 cycles after the last candidate's window end has running bit 0, expected 1 (read 0x019300bc, expected 0x059300bc)

``make metal-top`` without ``METAL_EDIT`` on the command line, or with it
only in the environment, stops before its first session::

    metal: no edit file; give one on make's command line (make metal-top METAL_EDIT=FILE)

Not run
-------

Neither level's whole sign-off was run, so the top's ``faults`` check has not
yet planted the new fault, and equivalence, the RTL check, the gate-level runs
of sign-off, DRC, LVS, timing, power and ``rebuilt`` are unchecked on the new
top. runs/signoff.csv still holds release 1.2's figures. Of the own checks only
``gatesim-running`` and ``fourstate`` ran. Scan shift, ``gatesim-layout``, the
floorplan targets, flat timing, clock skew and the hand-off were not run.

The example edits in ``tests/metal`` name cells and nets of release 1.1's
routed top. ``make metal-cells-bad``, which reads
``bist_pin_to_neighbouring_tie.edit``, still saw the stage refuse the spoiled
cells, but failed its own grep, because ``net6866`` is now a tie-high net of
accumulator SRAM 0 and the moved tie is that one. No metal-only change was
made on the new top, so ``make edit-paths``, ``base-layers`` and
``rerouted-nets-bad`` have no changed layout of it to read. ``make
base-layers-bad``, which needs only the routed top's GDS, ran on it (2 min 29
s) and failed as it must, with 5 of 10 base layers differing after one
``sg13g2_inv_2`` was moved 3 um.
