Timing of release 2.0 at 130 MHz
================================

Before any change for the 130 MHz grade, we timed release 2.0's routed layouts (commit f4ae747)
at 7.692 ns. Each level was timed by sign-off's timing groups with the grade's configurations
(commit c54f9f0), which differ from the 115 MHz ones only in the core clock and the partition's
port budgets::

    signoff run signoff/teq_partition_130.toml --only slack,clocks,electrical,sdc,constrained --out build/signoff/base130_partition -j 4
    signoff run signoff/teq_top_130.toml --only slack,clocks,electrical,sdc,constrained --out build/signoff/base130_top -j 4

Both failed setup at the slow corner and passed everything else. ``scripts/timing_classes.tcl``
then sorted every endpoint within 1.5 ns of failing by class, from the same runs' layouts and
parasitics.

Both levels
-----------

=============  ======  ============  ============  ============  ============
Level          Mode    Setup, slow   Hold, slow    Setup, fast   Hold, fast
=============  ======  ============  ============  ============  ============
teq_partition  func    -0.484 ns     +0.368 ns     +0.822 ns     +0.132 ns
teq_partition  shift   +20.918 ns    +0.368 ns     +23.916 ns    +0.132 ns
teq_top        func    -0.340 ns     +0.365 ns     +2.119 ns     +0.125 ns
teq_top        shift   +7.375 ns     +0.365 ns     +8.200 ns     +0.125 ns
=============  ======  ============  ============  ============  ============

Hold and scan shift do not depend on the core period and are as at 115 MHz. The top also failed
the minimum period of its partition view (``u_part0/clk`` to ``u_part3/clk``, -0.363 ns), which
is the partition's own worst path carried in its timing view.

By class
--------

The worst slack of each class at the slow corner, with the failing endpoints and where the class
sits.

=========================  =============  =========  =======================================================
Class                      Worst          Failing    Where
=========================  =============  =========  =======================================================
Lane product               -0.484 ns      31         partition, the lane band between the SRAM strips
Probe filter accumulator   -0.476 ns      10         partition, the control column at the east edge
Welford multiplier         -0.340 ns      14         top, the score strip along the south edge
SRAM read, top             +0.008 ns      0          score strip, accumulator SRAM 0 (512x64)
SRAM read, partition       +0.546 ns      0          target SRAM on the north edge
SRAM inputs                +0.119 ns      0          partition, coefficient SRAM 0's data input
Clock gate enables         +0.222 ns      0          top, the sweep's gates in the spine
Partition ports            +0.401 ns      0          ``rst_n`` into the partition's synchronizer
Top ports                  +0.398 ns      0          ``fft_line`` into the score unit's order stage
Other top logic            +0.058 ns      0          score unit, the noise stage after the Welford product
=========================  =============  =========  =======================================================

The lane, probe filter and Welford paths are single multiply or add stages, synthesized for
8.695 ns as ripple carry chains of ``a21o`` and ``a21oi`` cells (7.0 to 7.5 ns of logic). The
top's SRAM read spends 6.772 ns in the macro and 0.489 ns in two buffers that repair put on the
data wire to its capture register, and a coefficient SRAM input carries a 0.71 ns
hold buffer on its data.

Flat timing
-----------

Flat timing across both levels (the project's own flat session, with the router's extraction as
release 2.0's check used it, the grade's top constraints and the func_130_ns budgets) gave:

======  ======  ============  =========  ============
Mode    Corner  Setup         Failing    Hold
======  ======  ============  =========  ============
func    slow    -0.588 ns     238        +0.365 ns
func    fast    +2.137 ns     0          +0.115 ns
shift   slow    +7.369 ns     0          +0.365 ns
shift   fast    +8.198 ns     0          +0.115 ns
======  ======  ============  =========  ============

The failing endpoints are the partitions' lanes and probe filters in all four instances and the
Welford stage. No crossing failed setup or hold. Against the grade's budgets no crossing was over,
and the least headroom was 0.201 ns at ``u_part2/rst_n`` (top share 6.099 ns of 6.3 ns), with
the probe outputs of ``u_part1`` next at 0.817 ns.

Not run
-------

Power, IR drop and the layout checks were not run at 7.692 ns on these layouts, since they do not
bind on timing and the grade's layouts are new.
