TEQ subsystem interface
=======================

This document gives what is seen at the ports and registers of both levels.
The arithmetic behind the results is in the Specification, sections The pass,
Selection, capture and probe output, and Score unit.

The block comes in two speed grades, with ``clk`` at 8.695 ns (115 MHz) or
7.692 ns (130 MHz), and behaves the same cycle for cycle in both. Where a
figure is a time that depends on ``clk``, it is given in cycles and at both
periods.

Links
-----

Every data link is valid/ready: a beat transfers at a rising edge of its clock
where both ``valid`` and ``ready`` are high. Once ``valid`` is high, the beat's
signals stay stable and ``valid`` stays high until the transfer. ``ready`` may
rise or fall at any time. Every partition port is driven from or captured in a
register, and so is every top port except ``apb_ready``, ``apb_rdata`` and
``apb_slverr``, which come from registers of the APB half.

Partition ports
---------------

The port edge is the east edge of the partition outline in R0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - sample link
   * - ``smp_line``
     - in
     - 3
     - line of the sample
   * - ``smp_data``
     - in
     - 12
     - sample
   * - ``prb_valid``, ``prb_ready``
     - out, in
     - 1, 1
     - probe link
   * - ``prb_data``
     - out
     - 20
     - probe result, 0 on a marker
   * - ``prb_line``
     - out
     - 3
     - line
   * - ``prb_cand``
     - out
     - 4
     - candidate (0 in bypass)
   * - ``prb_mode``
     - out
     - 2
     - 0 bypass, 1 test, 2 chosen
   * - ``prb_marker``
     - out
     - 1
     - 1 on a marker beat
   * - ``sel_valid``, ``sel_ready``
     - in, out
     - 1, 1
     - selection link
   * - ``sel_line``, ``sel_cand``, ``sel_mode``
     - in
     - 3, 4, 2
     - selection of a line
   * - ``cfg_req_valid``, ``cfg_req_ready``
     - in, out
     - 1, 1
     - configuration request
   * - ``cfg_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_req_addr``
     - in
     - 11
     - word address (Partition registers)
   * - ``cfg_req_wdata``
     - in
     - 16
     - write data
   * - ``cfg_rsp_valid``, ``cfg_rsp_ready``
     - out, in
     - 1, 1
     - configuration response, one for every request, in order
   * - ``cfg_rsp_rdata``
     - out
     - 16
     - read data, 0 for a write
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable, scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

Partition registers
-------------------

Word addresses on the configuration link. Unlisted addresses read 0 and ignore
writes. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000 + ``c``
     - ``DELAY[c]``
     - 5:0
     - 0
     - delay of candidate ``c`` (``c`` < ``CANDIDATES``) in samples
   * - 0x010
     - ``STEP``
     - 3:0
     - 8
     - step size as a right shift of the sample
   * - 0x011
     - ``TRAIN``
     - 7:0
     - 0
     - train bit of each line
   * - 0x012
     - ``INFO``
     - 3:0
     - ``CANDIDATES``
     - read only
   * -
     -
     - 8
     - 0
     - ``STALL``, read and write one to clear (release 3.1 on, see below)
   * - 0x400 to 0x5FF
     - ``TARGET``
     - 15:0
     - 0 (after the clear)
     - target sample ``d`` at {line, index}, address bits 8:0

Register writes take effect at the start of the next pass. A write to
``DELAY``, ``STEP`` or ``TRAIN`` while a pass of an affected line is under way
applies from the next pass on. Whether a pass that starts in the same cycle
sees the old or the new value is free, so a change that must apply to a known
sample is written while no sample of the line is in the partition.

A ``TARGET`` write and the pass's read of the same word in the same pass: the
order is free, and the pass uses either the old or the new word. Every other
``TARGET`` read returns the last value written. A ``TARGET`` access never
delays a pass.

``STALL`` tells whether the probe link has ever held a pass start back. It is
set at the end of every cycle in which a sample waits in the input buffer and
the pass can't start only because the probe queue has no room for its result.
The queue has no room once its two entries are taken, for example by one
result waiting for the probe link and one reserved by the pass under way.
A pass under way or the clear after reset does not set it, since the sample
then waits for the pass or the clear. A stalled probe link sets it well before
the input buffer fills and ``smp_ready`` falls, and a hold-up of one cycle
sets it too. ``STALL`` stays set until a register write to
``INFO`` with bit 8 at 1, which clears it in the cycle in which the write is
done. A write with bit 8 at 0 leaves it as it is, and no write changes bits
3:0. A clear in a cycle in which the bit is set again leaves it set, so a
clear during a stall that goes on does not take. ``rst_n`` clears it, and it
reads 0 during the clear after reset and in the first access after the clear
ends. A read returns the bit as it stood at the start of the cycle in which
the read is done, the cycle after the request was taken, so a set or a clear
in that cycle shows in the next read. In release 3.0 and earlier
bit 8 reads 0 and ignores writes. At the top, bit 8 of partition ``p`` is
bit 8 of the APB word at 0x8048 + 0x2000 ``p`` (0x8048, 0xA048, 0xC048 and
0xE048).

Selection link
~~~~~~~~~~~~~~

``sel_ready`` is high whenever the partition is out of reset and its clear has
finished. A selection is applied in the cycle after its transfer and a marker
beat for its line is sent as described in the Specification, section
Selection, capture and probe output. Outcomes where requests meet:

* A selection arrives during a pass of the same line. If it is applied before
  the pass samples the selection (slot 32), the pass uses it. Otherwise the
  pass's result leaves after the marker with the old tags. At most two results
  of the line carry old tags after the marker, and at most one while the probe
  link has held no result back.
* A marker and a waiting result. The marker goes first, unless the result is
  already presented on the port.
* Two selections for one line before its marker has left. The later one
  replaces the earlier, and one marker with the later selection is sent. A
  capture pending from the earlier ``test`` is kept only if the later is also
  ``test``.
* Markers of several lines. The lowest line goes first.

Sample link
~~~~~~~~~~~

A partition accepts a sample into a two-entry input buffer. A pass takes one
sample from it every 44 cycles at most. ``smp_ready`` is low while the buffer
is full and while the partition is in reset or clearing. The samples of one line
are processed in the order they arrive, and samples of different lines are
processed in arrival order.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Meaning
   * - west
     - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - sample link from the decimator
   * - west
     - ``smp_line``, ``smp_data``
     - in
     - 5, 12
     - line 0 to 31 (partition ``smp_line[4:3]``), sample
   * - east
     - ``fft_valid``, ``fft_ready``
     - in, out
     - 1, 1
     - FFT bin link from the demodulator
   * - east
     - ``fft_re``, ``fft_im``
     - in
     - 16, 16
     - bin value
   * - east
     - ``fft_bin``, ``fft_line``
     - in
     - 5, 5
     - bin 0 to 31, line 0 to 31
   * - east
     - ``fft_first``, ``fft_last``
     - in
     - 1, 1
     - beat of the window's first or last symbol
   * - east
     - ``prbP_valid``, ``prbP_ready`` (``P`` = 0 to 3)
     - out, in
     - 1, 1
     - probe link of partition ``P``
   * - east
     - ``prbP_data``, ``prbP_line``, ``prbP_cand``, ``prbP_mode``, ``prbP_marker``
     - out
     - 20, 3, 4, 2, 1
     - as the partition's ``prb_*``, two register slices later; each register
       slice holds two beats
   * - north
     - ``apb_clk``, ``apb_rst_n``
     - in
     - 1, 1
     - APB clock (50 MHz) and reset
   * - north
     - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata``
     - in
     - 16, 1, 1, 1, 32
     - AMBA 3 APB request
   * - north
     - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - out
     - 32, 1, 1
     - AMBA 3 APB response
   * - north
     - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan controls
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - chain ``4 p + q`` is chain ``q`` of partition ``p``; 16 to 19 the top's
   * - north
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock (115 or 130 MHz) and reset

``fft_ready`` is high whenever the core domain is out of reset; it never
depends on the selection links or on APB accesses. After ``rst_n`` rises it
goes high with the third rising edge of ``clk``. ``smp_ready`` is low only
while the core domain is in reset or the beat in the input register cannot
move into its partition's FIFO because that FIFO is full.

APB registers
-------------

Byte addresses; ``apb_addr[1:0]`` are ignored. ``apb_slverr`` is 1 on an access
to an unlisted address, which reads 0 and writes nothing. A write to a
read-only register is ignored and gets no error. Bits not listed read 0. How
many cycles an
access takes, and at which ``clk`` edge a read samples its register, are given
in Access timing below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x0000
     - ``INFO``
     - R
     - 3:0
     - ``CANDIDATES``
     - candidates per line: 7, or 10 in the ten-candidate derivative
   * -
     -
     - R
     - 7:4
     - 5 (4 in releases 4.0 and 5.0, 3 in 3.1, 2 in 3.0)
     - ``LAYOUT_REVISION``, the layout revision, which names the function
       the part carries (see below)
   * - 0x0004
     - ``WINDOW``
     - RW
     - 1:0
     - 1
     - ``k - 1``: a scoring window has ``2**k`` symbols
   * - 0x0008
     - ``GAP``
     - RW
     - 7:0
     - 24
     - SNR gap in eighths of a bit
   * - 0x000C
     - ``SWEEP``
     - W
     - 4:0
     - none
     - a write starts a sweep of line ``wdata[4:0]``; reads 0
   * - 0x0010
     - ``DONE``
     - R, W1C
     - 31:0
     - 0
     - bit ``L``: the sweep of line ``L`` has finished
   * - 0x0014
     - ``ORDER``
     - R, W1C
     - 31:0
     - 0
     - bit ``L``: a beat of line ``L`` broke the order; set at the ``clk``
       edge after the beat
   * - 0x0018
     - ``READY``
     - R
     - 3:0
     - 0
     - bit ``p``: partition ``p`` has finished its clear; rises at the 518th
       ``clk`` edge after ``rst_n`` rises
   * - 0x0100 + 4 ``L``
     - ``BEST[L]``
     - R
     - see below
     - 0
     - best score (15:0), best candidate (19:16), selection mode (21:20),
       selection candidate (25:22), sweep running (26, see below)
   * - 0x1000 + 4 a
     - ``SCORE[a]``
     - R
     - 31:0
     - none
     - score memory word ``a`` = {line, candidate[3:1]}: candidate 2 i in
       15:0, 2 i + 1 in 31:16
   * - 0x8000 + 0x2000 ``p`` + 4 a
     - partition ``p``
     - RW
     - 15:0
     - see above
     - word ``a`` of partition ``p``'s configuration space

A score memory word reads as undefined until a sweep has written it.

The running bit (26) of ``BEST[L]`` reads 1 from the clock edge that starts a
sweep of line ``L`` (a restart included) until the edge of the compare that sets
``DONE[L]``, and 0 otherwise. It changes at the same edge as bits 25:0, so a
poll that sees it at 0 after a sweep start reads the final best and selection
in the same word. In release 1.1 and earlier (layout revision 1 and 0) the bit
fell at the last candidate's window end, eight cycles before that compare, and
a read in those cycles returned 0 beside the old best.

The layout revision in ``INFO`` bits 7:4 tells firmware which function of the
top it is talking to. Each metal-only revision raises it by one, and changes
it in the metal and via layers alone. A new base layout, laid out from the
RTL, reads the revision whose function it equals, or the next number where its
function is new (releases 4.0 and 6.0), so the count does not start again. The base layout of release 2.0 has the function of layout revision 2
and reads 2. Its first metal-only revision will read 3, the next 4, and so on.

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - ``INFO`` bits 7:4
   * - 1.0
     - base
     - 0 (no such field)
   * - 1.1
     - base
     - 1
   * - 1.2
     - 1.1's base, changed in metal by ECO 1
     - 2
   * - 2.0
     - new base, from RTL that holds ECO 1
     - 2
   * - 3.0
     - new base for both speed grades, with the function of 2.0
     - 2
   * - 3.1
     - 3.0's base, changed in metal by ECO 2 in both levels
     - 3
   * - 4.0
     - new base for both speed grades, from RTL that holds ECO 2
     - 4
   * - 5.0, ten-candidate derivative
     - new base at ten candidates, with the function of 4.0
     - 4
   * - 6.0, both products
     - new base of the top for both products and both speed grades, from RTL
       whose bridge completes an access at one register (Specification,
       section APB bridge and registers); the partitions of 4.0 and 5.0
     - 5

Releases 5.0 and 6.0 hold two products. Bits 3:0 tell them apart (7 in release
4.0's product, 10 in the derivative), and bits 7:4 give the revision within
each.

Outcomes where requests meet at the top:

* An APB read of the score memory in the cycle of a score write: the write goes
  first and the read follows in the next cycle, so it returns the new score.
* A ``SWEEP`` write for a line whose sweep is running restarts it.
* A write to ``WINDOW`` or ``GAP`` while windows are open applies to the order
  check of the beats taken from its ``clk`` edge on, and to the bits of the
  beats taken from six edges before it on, since the bits are formed at edge 7
  of the Selection latency table. A window whose symbols span the change is
  scored with mixed settings, so firmware changes them only while no sweep
  runs.
* A ``DONE`` or ``ORDER`` clear in the cycle in which the unit sets the same bit:
  the bit stays set.
* A ``BEST[L]`` read that meets a compare of line ``L``: bits 26:0 come whole
  from before the compare or whole from after it, since the best score, the best
  candidate, the selection and the running bit are written at one clock edge.

Access timing
~~~~~~~~~~~~~

An access crosses the bridge as a four-phase handshake. The APB half raises its
request at the ``apb_clk`` edge that takes the access. The core half performs
the access once the request has passed its two-flop synchronizer and raises its
acknowledge, and the APB half raises ``apb_ready`` once the acknowledge has
passed a second synchronizer. Both then fall in the same order before the next
access can be taken. The counts therefore depend on the phase between ``clk``
and ``apb_clk``, and the table gives their range over every phase.

The address, write data and read data are held while the handshake signal that
qualifies them passes its synchronizer. The constraints bound every path across
the bridge by the faster clock's period, which is that of ``clk`` (8.695 ns at
115 MHz, 7.692 ns at 130 MHz), and check no hold on it, so the held data
arrive before the other side loads them.

The bridge takes an access at the ``apb_clk`` edge that ends its setup phase
(the take edge), or, if the access before it has not yet returned to idle, at
the first later edge at which it has. Cycles in the table are ``apb_clk``
cycles, counted from the edge that starts the setup phase (``apb_sel`` high,
``apb_enable`` low) or from the edge at which a transfer completes (the
completing edge). ``clk``
edges are rising edges counted after the take edge or after the completing
edge.

.. list-table::
   :header-rows: 1
   :widths: 32 30 19 19

   * - Interval
     - Core half
     - At 115 MHz ``clk``
     - At 130 MHz ``clk``
   * - setup phase to ``apb_ready`` high, a read or write of any address but a
       ``SCORE`` read and the partitions
     - acknowledge at the 5th ``clk`` edge
     - 5 to 6 cycles
     - 5 cycles
   * - the same, a ``SCORE`` read
     - acknowledge at the 8th, or the 9th where the read meets a score write;
       the word as it stands after the 5th ``clk`` edge, a score write at that
       edge first
     - 7 cycles
     - 6 to 7 cycles
   * - the same, a partition access
     - acknowledge at the 12th for a register; for a ``TARGET`` word at the
       12th for a write and the 14th for a read, each plus a wait of 0 to
       ``CANDIDATES`` cycles
     - 8 to 9 cycles for a register, at least 8 for a ``TARGET`` word
     - 8 cycles for a register, at least 8 for a ``TARGET`` word
   * - completed transfer to the first edge that can take the next access
     - acknowledge low at the 3rd ``clk`` edge after the completing edge
     - 3 to 4 cycles
     - 3 to 4 cycles
   * - take edge to the sample of a read below 0x1000
     - the register as it stands after the 3rd ``clk`` edge, 2 to 3 ``clk``
       periods after the take edge
     - 17.4 to 26.1 ns
     - 15.4 to 23.1 ns
   * - take edge to a write of ``WINDOW`` or ``GAP``
     - written at the 4th ``clk`` edge, 3 to 4 ``clk`` periods after the take
       edge
     - 26.1 to 34.8 ns
     - 23.1 to 30.8 ns
   * - take edge to a ``DONE`` or ``ORDER`` clear
     - at the 5th ``clk`` edge, 4 to 5 ``clk`` periods after the take edge
     - 34.8 to 43.5 ns
     - 30.8 to 38.5 ns

Take a read of ``DONE`` as an example. The first ``clk`` edge comes within one
period (8.7 ns) of the take edge, so the 5th lies 34.8 to 43.5 ns after it. The
APB half's synchronizer passes the acknowledge at the second ``apb_clk`` edge
after that ``clk`` edge, and ``apb_ready`` rises at the third. Counting the setup
cycle, ``apb_ready`` is high after 5 cycles where the take edge lies more than
3.48 ns after a ``clk`` edge and after 6 cycles otherwise. The transfer completes
one cycle later, with 4 or 5 wait states. At 130 MHz the 5th ``clk`` edge lies
30.8 to 38.5 ns after the take edge, always before the second ``apb_clk`` edge
after it, so ``apb_ready`` is high after 5 cycles in every phase and the
transfer has 4 wait states. A write behaves the same.

``apb_ready`` is high for one cycle, and the request falls at the completing
edge, the edge after the one at which ``apb_ready`` rises. The core half lowers
its acknowledge at the third ``clk`` edge after that, and the APB half sees it
low two ``apb_clk`` edges later and can take the next access at the edge after.
At 115 MHz that is the third edge after the completing edge where the first
``clk`` edge after the completing edge comes within 2.6 ns of it, and the fourth
otherwise. At 130 MHz the same holds with 4.6 ns in place of 2.6 ns. An access
whose setup phase ends before
that edge is not refused. It waits with ``apb_ready`` low, is taken at that edge
during its access phase, and its count grows by the cycles it waited. A master
that goes from one transfer straight into the next setup phase therefore waits
2 or 3 cycles, and such accesses to registers below 0x1000 complete every 8 to
10 cycles at 115 MHz and every 8 to 9 cycles at 130 MHz.

A slower ``clk`` stretches the core half's share of both. For an acknowledge at
the ``k``-th ``clk`` edge and a ``clk`` period ``T``, ``apb_ready`` is high after
4 + floor((k - 1) T / 20 ns) to 3 + ceil(k T / 20 ns) cycles, and the return to
idle takes 3 + floor(2 T / 20 ns) to 2 + ceil(3 T / 20 ns) cycles. At 80 MHz,
for example, a register access gives 6 to 7 cycles and the return to idle 4.

A ``clk`` edge that meets the take edge may or may not count as the first,
because the request synchronizer can resolve either way there. A bench that aims
a read at one ``clk`` edge therefore keeps the take edge off the ``clk`` edges,
and leaves the bridge idle long enough for the return to idle, so that the read
is taken at its setup edge. The testbench's running-bit run (``test=running``)
does both and fails where either is not met. It starts each timed ``BEST[L]``
read at least eight cycles after the completing edge of the access before it.
That is more than the 4 cycles of the return to idle in either grade, and enough
for any ``clk`` period up to 40 ns, so the read is always taken at once and samples
``BEST[L]`` at the third ``clk`` edge after its setup edge.

The ranges follow from the RTL of the bridge. The bridge bench (``make
bench-split``) times 200 register reads on an idle bridge and 200 returns to
idle at each grade's period, each after a random idle count, and fails unless
the smallest and the largest count equal the rule above. It prints the
spacing of back-to-back reads, which gave the 8 to 10 and 8 to 9 cycles above.
Its run at 12.5 ns (80 MHz) gave 6 to 7 cycles and 4. The ``SCORE`` and partition rows come from
an earlier sweep of the phase between the clocks in a simulation of
``teq_top``'s RTL, which is not kept in the project: 200 phases at 115 MHz and
100 at 80 MHz, which did not meet a score write during a ``SCORE`` read or a
pass during a ``TARGET`` access. No sweep of those rows has been run at
130 MHz, whose column follows from the rule above.

Sweep and window rules
----------------------

A sweep's selections reach the line's partition as ``test 0``, ``test 1``, up to
``test CANDIDATES-1``, then ``chosen b`` with ``b`` the candidate of the
strictly highest score (the lowest such candidate on a tie). For each ``test
c`` the first window whose ``fft_first`` beat arrives after the issue is
dropped, and the next window is scored. The demodulator therefore keeps sending
windows until the line's done bit is set. The order rules for FFT beats are in
the Specification, section Score unit.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` alone
     - 2 ``clk`` cycles (17.4 ns at 115 MHz, 15.4 ns at 130 MHz)
     - Resets the core domain of the top and every partition: sample FIFOs,
       score unit state, best table, selections (bypass), registers. The
       top's core logic leaves reset two ``clk`` cycles after ``rst_n``
       rises, and each partition three cycles later (five after ``rst_n``;
       two in releases before 4.0). The
       partitions then clear their memories for 512 ``clk`` cycles (4.45 us at
       115 MHz, 3.94 us at 130 MHz). An APB access in
       flight is performed again after the reset ends, so a write takes effect
       and a read returns the value after reset. An access is in flight until
       the ``apb_clk`` edge at which ``apb_ready`` rises; one whose
       ``apb_ready`` has risen before ``rst_n`` falls was performed before the
       reset, so its write is cleared by the reset and its read returns the
       value from before it. Until the clear has finished, an access to a
       partition waits.
   * - ``apb_rst_n`` alone
     - 2 ``apb_clk`` cycles (40 ns)
     - Resets the APB half. An access in flight is abandoned: its transfer on
       APB does not complete, a write may or may not take effect, and its
       response is discarded. The next access after the reset completes with its
       own response.
   * - both
     - 2 cycles of each clock
     - as both of the above

``apb_ready`` is low while ``apb_rst_n`` is asserted. The lengths above cover
the asynchronous assertion and the two-flop synchronizers. The request of the
bridge stays low for at least two ``apb_clk`` cycles (40 ns) after
``apb_rst_n`` is released, which is more than the three ``clk`` cycles the core
half needs to see it fall (26.1 ns at 115 MHz, 23.1 ns at 130 MHz).
