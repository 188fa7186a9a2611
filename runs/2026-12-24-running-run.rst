Running run at 7.692 ns
=======================

The testbench's running-bit run (``+test=running +seed=11``) failed in the
simulator at the 130 MHz grade and passed in sign-off's Verilator build, as
the records "Hand-off of both grades" and "ECO 2 in metal" note. Every read
it placed returned the expected word. What failed was its aim, which never
placed a ``BEST`` read in cycle 9 after the last candidate's window end::

    ERROR at cycle 44560: 40 sweeps left cycles 9 after the window end without a BEST read
    BENCH FAIL

The cause lies in the bench, not in the RTL or the simulator. We changed the
bench, and the run now passes in both simulators at both grades.

The RTL
-------

We dumped the run and looked at its last sweep (line 5, the read queued one
cycle after the last beat). Cycle 0 is the edge that transfers the window's
last beat (Specification, section Selection latency)::

    341574.798  fft_valid = 0, u_sweep.advance = 1      cycle 0, last beat transferred
    341582.490  u_sweep.advance = 0                     edge 1, sweep state moved
    341613.302  apb_sel = 1                             setup edge
    341633.302  apb_enable = 1, u_apb_slave.request = 1 take edge, 58.504 ns after cycle 0
    341636.334  u_sweep.compare = 1                     cycle 8
    341644.026  u_apb_core.request_sync = 1             edge 9, best and selection written
    341651.718  u_apb_core.access_start = 1             edge 10, third clk edge after the take
    341667.102  u_apb_core.core_rdata = 0x01a601a9      the final word

The compare writes the best, the selection and the running bit at edge 9,
and the read samples the register after the third ``clk`` edge following its
take edge, both as the Specification and the Interface document give them.
The read was sampled in cycle 10 and returned the final word, which is
correct.

The aim
-------

A read is taken at an ``apb_clk`` edge, and those lie 20 ns (2.6 cycles at
7.692 ns) apart, so a read samples in cycle 9 only when its take edge falls
46.15 to 53.84 ns after the window end. That happens only when the window
end lies 6.16 to 13.85 ns after a rising ``apb_clk`` edge. The run moved its
read by whole ``clk`` cycles and relied on this phase drifting from sweep to
sweep. A sweep lasts about 1,092 cycles, which at 7.692 ns is 0.336 ns short of
420 ``apb_clk`` periods, so the phase hardly moves:

===========  ======================  =============  ===================
Simulator    Window end after the    Sweeps         Cycles reached
             ``apb_clk`` edge        11 to 40       near the compare
===========  ======================  =============  ===================
simulator    1.26 to 2.74 ns         30             7, 8, 10
Verilator    13.56 to 15.05 ns       11 to 27       8, 11, then 9
===========  ======================  =============  ===================

Both simulators started every sweep's timed part at the same edge (for
example at 97,599.942 ns), but they sent the last beat one cycle apart. The
bench queued the beat and the read at rising ``clk`` edges, where the FFT
driver and the register process wake as well, and the language leaves the
order of those processes free. The simulator woke the driver first, which then
sent the beat one edge later, and Verilator the test. Verilator's window end
therefore lay one cycle earlier against ``apb_clk``, just above the window,
and it reached cycle 9 at sweep 27 when the phase had drifted to 13.56 ns. At
8.695 ns the phase moves by about 4 ns a sweep, and both passed (21 and 15
sweeps).

The fix
-------

A new bench task, ``timed_window_end`` (``tb/teq_tb.sv``), places the access
exactly. It starts at a rising ``apb_clk`` edge. The bench's APB master takes
an access queued there three ``apb_clk`` edges later, so the task works out
the sample edge from the time of the last ``clk`` edge and queues the last
beat at the falling ``clk`` edge 1.5 cycles before the aimed window end. Both
queue at falling edges now, so the driver and the register process take them
at the next rising edge in any simulator. A take edge that falls on a ``clk``
edge is skipped, since at 7.692 ns both clocks have edges on even picoseconds
and can meet. The task fails when the access lands in another cycle than the
one aimed at.

The run now aims one sweep at each cycle from 0 to 10, which adds cycle 0
(the window's last cycle before edge 1) and cycle 10 to the nine it had. Its
checks stay: the word from before the compare up to cycle 8 and the final
word from cycle 9 on, bit 26 on its own, eight quiet ``apb_clk`` cycles before
the read, a setup edge off the ``clk`` edges, and the models' change at the
window end. Each sweep prints where its read landed::

    running: BEST[12] sampled in cycle 2 after the last candidate's window end, read 0x059500db, before 0x059500db, after 0x016500db
    running: BEST[15] sampled in cycle 9 after the last candidate's window end, read 0x01a6018a, before 0x059400ca, after 0x01a6018a
    running: 11 sweeps read BEST in each of cycles 0 to 10 after the last candidate's window end

Results
-------

================================  =======  ============================  ====================
Run                               Period   Before                        After
================================  =======  ============================  ====================
``make bench``, the simulator     8.695    pass, 21 sweeps, cycles 1-9   pass, 11 sweeps, 0-10
``make bench``, the simulator     7.692    fail, cycle 9 missing after   pass, 11 sweeps, 0-10
                                           40 sweeps
``signoff ... --only bench``      8.695    pass, 15 sweeps               pass, 11 sweeps
(Verilator)
``signoff ... --only bench``      7.692    pass, 27 sweeps               pass, 11 sweeps
(Verilator)
================================  =======  ============================  ====================

The whole ``make bench`` gave 26 of 26 runs passing, and sign-off's bench group
16 of 16 items at both grades (``build/signoff/bench_teq_top`` and
``bench_teq_top_130``, with the sweep starts below). Both simulators now land
every access in the same cycle.
With release 1.1's running bit (``tests/faults/running_bit_at_window_end.patch``)
on a copy of the RTL, the run fails at its cycle 1 read in the simulator at
both periods::

    ERROR at cycle 2776: BEST[7] read sampled 1 cycles after the last candidate's window end has running bit 0, expected 1 (read 0x019200cb, expected 0x059200cb)

Sign-off's faults group, which plants that patch, was not run.
The run also placed its reads in periods of 7.0 to 15.0 ns, each in 11 sweeps.

Sweep starts and reads at a window end
--------------------------------------

At 130 MHz the bench never placed a ``SWEEP`` write in the cycle of another
line's window end or compare, which leaves the sweep's one-cycle hold of a
blocked start (``teq_score_sweep.sv`` lines 81 to 83) unreached, and the
running run, the only one that aims ``BEST`` reads at a window end, did not
pass there. The running run therefore begins with twelve restarts of line 3,
each from a ``SWEEP`` write timed against a scored window end of line 30, in
cycles -1 to 10. A write sampled in cycle ``c`` is performed at the next edge and starts the
sweep at edge ``c + 2``, so cycle -1 meets the window end and cycle 7 the
compare. After each restart ``BEST[3]`` must read 0x04100000 (running, test 0,
best 0). Line 3's test 0 window then ends while a read of ``BEST[3]`` samples in
the same cycle, which must return 0x04100000 up to cycle 8 and 0x04500000 with
candidate 0's score from cycle 9. The models must agree with both words. A
thirteenth run would break sign-off's limit of twelve, so this went into the
running run rather than a run of its own. At 7.692 ns::

    running: SWEEP write of line 3 sampled in cycle -1 after the window end of line 30
    running: BEST[3] read sampled in cycle 0 after the window end of test 0, read 0x04100000, expected 0x04100000
    running: BEST[3] read sampled in cycle 1 after the window end of test 0, read 0x04100000, expected 0x04100000
    running: BEST[3] read sampled in cycle 9 after the window end of test 0, read 0x045000cf, expected 0x045000cf

``signoff run signoff/teq_top_130.toml --only coverage``:

===========================  =====================  ==================
Coverage at 7.692 ns         Before                 After
===========================  =====================  ==================
lines                        861 of 864 (99.65%),   864 of 864
                             not lines 81 to 83
branches                     344 of 352 (97.73%)    346 of 352 (98.30%)
===========================  =====================  ==================

Lines 81 to 83 are reached twice, both times in the running run. Each new
check fails on a copy of the RTL spoiled by a case in ``tests/cases``
(``make bench-running-bad``), at both grades:

.. list-table::
   :header-rows: 1

   * - Case
     - First failing check
   * - ``running_sweep_start_lost``, a blocked start is dropped
     - ``BEST[3] reads 0x00000000 after a SWEEP write sampled in cycle -1 after
       the window end of line 30, expected 0x04100000``
   * - ``running_candidate_from_sweep_state``, bits 25:22 from the sweep state
     - ``BEST[3] read sampled in cycle 1 after the window end of test 0
       returned 0x04500000, expected 0x04100000``
   * - ``running_bit_look_ahead``, bit 26 low in cycle 0 alone
     - ``BEST[2] read sampled 0 cycles after the last candidate's window end has
       running bit 0, expected 1``

With the hold dropped and cycle -1 left out, the write in cycle 7 (the
compare) failed the same way. Coverage at 8.695 ns and the mutants group were
not run again.
