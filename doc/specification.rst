TEQ subsystem specification
===========================

The TEQ subsystem trains and runs the time-domain equalizers of the 32 lines of
an ADSL2+ central-office transceiver. Each line's channel is shortened to the
4-sample cyclic prefix by a 16-tap FIR filter, which is chosen from several
candidates that adapt in parallel during training. The design is built in IHP
SG13G2 for 115 MHz, with a second grade at 130 MHz on the same layouts
(section Speed grade), and has two levels:

* ``teq_partition`` serves eight lines. It holds the candidate lanes, their
  coefficient, history and target memories, the selector and the probe filter.
  It is hardened once and placed four times.
* ``teq_top`` holds the four partition instances, the score unit, the APB
  register block with its clock-domain crossing, the sample unit and the
  register slices on the long links.

Ports, registers and the rules that the bench checks are given in the
Interface document. This document explains how the design works and gives
the arithmetic exactly, so that the reference model (``tb/teq_model_pkg.sv``)
and the RTL agree bit for bit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Used by
   * - ``clk``
     - 8.695 ns (115 MHz), or 7.692 ns (130 MHz) in the faster grade
     - every partition, the score unit, the registers, the sample unit, the links
   * - ``apb_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - the APB half of the register bridge only

Both clocks run at 40 ns (25 MHz) in scan shift. The modes are ``func``
(``scan_mode`` = 0, ``scan_en`` = 0) and ``shift`` (both 1). Setup
uncertainty is 260 ps and hold uncertainty 50 ps in both modes.

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are
asserted asynchronously and released through a two-flop synchronizer. Each
partition has its own synchronizer for ``rst_n``, and the top has one for each
reset, and a second one for ``rst_n`` on ``apb_clk`` that the bridge uses. With ``scan_mode`` high the synchronizers are bypassed so that the
tester controls the reset directly.

After ``rst_n`` is released, every partition clears its four memories, one
address per cycle for 512 cycles. Until the clear has finished it keeps
``smp_ready``, ``sel_ready`` and ``cfg_req_ready`` low. The top's own ports
follow the same rule: ``smp_ready``, ``fft_ready`` and ``apb_ready`` stay low
while the logic behind them is in reset. The reset of one domain alone is
described in the Interface document, section Resets.

The only clock-domain crossing is the APB bridge, a four-phase request and
acknowledge handshake with two-flop synchronizers and data that is held stable
while the other side samples it.

Clock gates, SRAMs and synchronizers sit behind wrapper modules in
``rtl/common``. Clock gates use ``sg13g2_slgcp_1`` with the test enable on
``scan_en``. A gate in front of registers with an asynchronous clear is held
open while its domain's synchronized reset is asserted (one more term on its
enable), so that those registers see clock edges during reset. The clear alone
would do in silicon, but an event-driven simulation that starts with the reset
already low sees no edge at all and leaves such a register at its start value. Every SRAM ties ``A_DLY`` high and its BIST port inactive.

Number formats
--------------

All values are two's complement unless they are called unsigned. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity. ``sat16(v)``
limits ``v`` to -32768 ... 32767.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - sample ``x``
     - 12
     - integer, -2048 ... 2047
   * - coefficient ``c``
     - 16
     - 2 integer bits and 14 fraction bits, so 1.0 is 16384
   * - target sample ``d``
     - 16
     - integer, same scale as ``x``
   * - lane accumulator ``y``
     - 32
     - sum of 16 products, 14 fraction bits
   * - probe result
     - 20
     - ``y >>> 12``, so a filter of gain 1.0 gives ``4 * x``
   * - FFT bin ``re``, ``im``
     - 16
     - integer
   * - running mean
     - 20 + 20
     - 4 fraction bits
   * - deviation sum ``M2``
     - 24
     - unsigned floating point, 19-bit mantissa, 5-bit exponent
   * - score
     - 16
     - unsigned, sum of 32 bins of 0 to 15 bits

Partition
---------

A partition has ``CANDIDATES`` lanes (6 to 10, the design uses 7, chosen at the first synthesis). Lane ``c``
runs candidate ``c``'s filter for whichever line is being processed. The
partition processes one sample of one line per pass, and a pass takes 44
cycles whatever the number of candidates. Eight lines at 276 ksps need a
sample every 115 MHz / 276 kHz / 8 = 52.1 cycles, so the partition keeps up
with 15% to spare.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Address
     - Word
   * - coefficients ``g`` (``g`` = 0 to ceil(CANDIDATES/4) - 1)
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - {line[2:0], slot[1:0], copy, group[1:0]}
     - taps 4 group to 4 group + 3 of candidate 4 g + slot; tap 4 group in bits
       15:0. Copy 0 is the working copy, copy 1 the snapshot.
   * - history
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - {line[2:0], index[4:0]}
     - one sample in bits 11:0, sign-extended to 16
   * - target
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - {line[2:0], index[5:0]}
     - one target sample ``d``

Every SRAM output is captured in a register next to the macro, with no logic in
front of it. Read data therefore reach the logic two cycles after the address
is presented.

The history keeps the last 32 samples of each line. Sample number ``n`` of a
line (counted from 0 after reset, modulo 32) is stored at index ``n mod 32``.

The pass
~~~~~~~~

A pass of line ``L`` with sample ``x`` starts when the input buffer holds a
sample, the previous pass has reached its slot 43, and the probe result queue
has room for one more result. At the start the pass samples the line's train
bit, the step size and the candidates' delays.

The window for the pass is ``w[0] = x`` and ``w[k]`` = the sample ``k``
before ``x`` of the same line, for ``k`` = 1 to 16 (zero after the clear).

For each candidate ``c`` the lane computes, for ``k`` = 0 to 15 in order::

    c_new[k] = sat16(c[k] + s * (w[k+1] >>> step))   if the line trains
    c_new[k] = c[k]                                   otherwise
    y        = sum over k of c_new[k] * w[k]          (32 bits, exact)

and, when the line trains, writes ``c_new`` back to the working copy. ``s`` is the error sign stored
for this line and candidate by the line's previous pass (-1, 0 or +1). This is
the standard sign-error LMS update of the previous sample, applied lazily at
the next read of the coefficient, so that every coefficient is read once and
written once in a pass.

The error of candidate ``c`` is then::

    e = d(L, (phase - delay_c) mod 64) * 2**14 - y

where ``d(L, i)`` is the target memory word at {L, i} and ``phase`` is the
line's 6-bit phase. The lane stores sign(e) for line ``L``: +1 if ``e`` > 0,
-1 if ``e`` < 0 and 0 if ``e`` = 0. While the line does not train, the stored
sign is 0. After all candidates, ``phase`` advances by one (modulo 64).

Training start. A pass that sees the line's train bit at 1 when the line's
previous pass saw it at 0 (or when the line has had no pass since the clear)
first sets, for every candidate, the working copy to the seed (tap 0 at
16384, taps 1 to 15 at 0), the error signs to 0 and the phase to 0, and then
runs as above. The seed is substituted for the read data of the working
words, so that training start takes no extra memory cycles. Snapshots and the
selection are left as they are. While the train bit is 0 the working
coefficients do not change.

Slot table
~~~~~~~~~~

Slot 0 is the cycle in which the pass presents its first address. Every
coefficient memory runs the same table for its four lanes (local lane ``i`` =
0 to 3 is candidate 4 g + i; a lane that does not exist leaves its slots idle).

.. list-table::
   :header-rows: 1

   * - Slots
     - Coefficient memory ``g``
     - History
     - Target
   * - 0, 2, ..., 30 (``s = 2 m``)
     - read working word ``m div 4`` of local lane ``m mod 4`` (training
       passes only)
     - reads of ``w[1]`` to ``w[16]`` in slots 0 to 15
     - free for firmware
   * - 7, 9, ..., 37 (``s = 2 m + 7``)
     - write back working word ``m div 4`` of local lane ``m mod 4`` (training
       passes only)
     - write of ``x`` in slot 16
     - reads of ``d`` for candidate ``c`` in slot 20 + ``c`` (training passes
       only, the slots reserved in every pass)
   * - 32, 34, 36, 38
     - probe read of word 0, 1, 2, 3 of the selected candidate
     - free
     - free for firmware
   * - 39, 40, 41, 42
     - capture write of word 0, 1, 2, 3 to the snapshot (when capturing)
     - free
     - free for firmware
   * - 1, 3, 5, 43
     - idle (pipeline fill)
     - free
     - free for firmware

The history read of ``w[k+1]`` in slot ``k`` reaches the window register at
the end of slot ``k + 2``. Lane ``i`` loads word ``j`` from the capture register
at the end of slot ``8 j + 2 i + 2`` and processes its tap ``k = 4 j + t`` in
slot ``8 j + 2 i + 3 + t``, which is never earlier than ``k + 3``. The updated
word is complete at the end of slot ``8 j + 2 i + 6`` and written in the next
slot. The last working write of a
candidate's word ``j`` is in slot ``8 j + 13`` at the latest, before its probe
read. The next pass may start in slot 44, while the probe filter and error
stages of this pass are still busy. The probe filter works on its own copy of
``w[0]`` to ``w[15]``.

Selection, capture and probe output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line has a selection: ``bypass`` (mode 0, after reset), ``test c`` (mode
1) or ``chosen c`` (mode 2). Mode 3, or a candidate number of
``CANDIDATES`` or more, is taken as bypass. A selection that arrives on the
selection link is written into the line's selection register in the next
cycle, and the line's marker-pending bit is set. A selection of mode ``test``
also sets the line's capture-pending bit, and any other mode clears it.

The selection is always accepted once the clear after reset has finished:
``sel_ready`` does not depend on the probe link. When a line has a marker
pending, the next free cycle of the probe output register carries a marker
beat for it (``prb_marker`` = 1, the line, the line's selection at that time,
``prb_data`` = 0). A marker goes ahead of every result that is waiting inside
the partition, but not ahead of a result already presented on the port, which
must stay until it is accepted. When several lines have markers pending, the
lowest line number goes first. A second selection for a line whose marker has
not left yet replaces the first, and one marker carries the newer selection.

A pass samples its line's selection in slot 32, when the probe filter reads its
coefficients:

* ``test c`` with capture pending: the probe reads candidate ``c``'s working
  words (already updated in this pass), writes them to ``c``'s snapshot in
  slots 39 to 42 and uses them. Capture pending is cleared.
* ``test c`` without capture pending, or ``chosen c``: the probe reads and
  uses ``c``'s snapshot.
* ``bypass``: no read.

The probe filter computes ``sum over k of p[k] * w[k]`` for ``k`` = 0 to 15
with the probe coefficients ``p`` and sends ``sum >>> 12`` (20 bits). In bypass
the result is ``4 * x``. The result beat carries the line, the mode and the
candidate that the pass sampled (candidate 0 in bypass). A result of a line
whose selection changed after slot 32 of its pass leaves after the marker and
still carries the old tags, and every later result of that line carries the new
ones. The demodulator attributes results by their tags.

Results wait in a queue of two entries behind the probe output register. A pass
does not start while the queue has no room for its result, so a stalled probe
link eventually stops the sample input.

Configuration link
~~~~~~~~~~~~~~~~~~

The configuration link carries the partition's registers and the target
memory (Interface document, section Partition registers). A request is
accepted when the partition has no response waiting, and every request gets
exactly one response, in order. A register access completes in the next cycle.
A target memory access waits for a slot that the pass does not use, which is at
most ``CANDIDATES`` cycles.

Top
---

Sample unit
~~~~~~~~~~~

The decimator's beats are captured in an input register and then written into
an 8-entry FIFO for partition ``smp_line[4:3]``, with the line's lower three bits
and the sample, and a two-entry register slice carries them on to the
partition, so the top takes up to 11 samples of a partition that takes none.
``smp_ready`` falls only while the beat at the head of the input register
cannot move because its FIFO is full. A whole round of 32
lines in any order then fits, and a partition drains its eight samples in
8 x 44 = 352 of the 417 cycles of a round. Without the FIFOs, lines sent in
ascending order would stall the stream behind one partition and give each
partition a sample only every 132 cycles.

Score unit
~~~~~~~~~~

The demodulator sends the FFT bins of one symbol of one line as 32 beats, bins
0 to 31 in order, back to back or with gaps, and no beat of another line in
between. ``fft_first`` is high on every beat of the first symbol of a scoring
window, and ``fft_last`` on every beat of its last symbol. A window has
``2**k`` symbols, where ``k`` (1 to 4) is set over APB.

For every line and bin the unit keeps a running mean of the bin
(``m_re``, ``m_im``, 20 bits each with 4 fraction bits) and the sum of squared
deviations ``M2`` (Welford's method), in one 64-bit word. Even bins are held in
one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and odd bins in the other, at address
{line[4:0], bin[4:1]}. Word layout: ``m_re`` in bits 19:0, ``m_im`` in 39:20,
the mantissa of ``M2`` in 58:40 and its exponent in 63:59. Noise is never
formed as the difference of two large sums, so high-SNR bins keep their
resolution.

Update of symbol ``n`` (``n`` = 1 on the window's first symbol)::

    z       = re * 16                    (and im alike; 20 bits)
    m       = 0, M2 = 0                  on the first symbol, else the stored word
    delta   = z - m                      (21 bits)
    step    = (delta * R[n]) >>> 12
    m_new   = m + step                   (limited to 20 bits)
    delta2  = delta - step
    q       = delta_re * delta2_re + delta_im * delta2_im   (unsigned, 42 bits)
    M2_new  = fadd(M2, float(q))

with ``R[n] = round(4096 / n)`` = 4096, 2048, 1365, 1024, 819, 683, 585, 512,
455, 410, 372, 341, 315, 293, 273, 256 for ``n`` = 1 to 16. ``q`` is never
negative because ``delta`` and ``delta2`` have the same sign.

Floating point. ``M2`` is ``mant * 2**exp`` with a 19-bit mantissa and a 5-bit
exponent. A value is normalized, with bit 18 of the mantissa set, whenever
``exp`` > 0. ``float(q)`` is ``(q, 0)`` when ``q`` < 2**19, and otherwise
``(q >> s, s)`` with ``s = msb(q) - 18``, where ``msb`` is the position of the
leading one. ``fadd(a, b)`` aligns both to ``e = max(exp_a, exp_b)`` by
shifting right (truncating), adds, and if the sum reaches 2**19 shifts it right
by one and increments ``e``. A result beyond exponent 31 is held at the largest
value.

Score of a window. On the last symbol's update the unit forms, for each bin::

    P   = m_new_re**2 + m_new_im**2                       (unsigned, 40 bits)
    L8(v) = 8 * msb(v) + the three bits below the leading one (0 for v = 0)
    LN  = L8 of M2_new, with M2_new taken as 1 when it is 0, minus 8 * k
    snr = L8(P) - LN
    bits = min(15, max(0, (snr - gap) >>> 3))

``L8`` of a floating-point value is ``8 * (exp + msb(mant))`` plus the three
mantissa bits below the leading one. ``gap`` is the SNR gap in eighths of a
bit (APB). ``P`` and ``M2`` are both in units of 1/256 of a squared input step,
so the units cancel. The score is the sum of ``bits`` over the 32 bins.
``L8`` is the leading-one approximation of ``8 * log2`` cut to three fraction
bits, which is below the true value by at most 0.21 bit, so the bits of a bin
agree with a floating-point model (``floor(log2(P / N) - gap / 8)``, limited to 0 to 15)
within one, from -40 dBFS to full scale and at SNRs up to 60 dB.

Memory ports. Reads of back-to-back bins alternate between the two macros.
A bin's word is written back seven cycles after its read, so with beats back to
back every macro sees reads and writes on alternate cycles. When a gap between
beats makes a write fall on a read of the same macro, the read goes first and
the write waits one cycle in the macro's write register. The cycle after a read
of a macro is never a read of that macro, because consecutive bins of a symbol
alternate. A beat that breaks the order reads and writes nothing. A word is
not read again for at least 32 beats after its write, so no read sees a stale
word.

Scores are kept in ``RM_IHPSG13_1P_256x32_c2_bm_bist`` at address
{line[4:0], candidate[3:1]}, candidate bit 0 choosing the half (bit mask). The
best score and best candidate of every line are registers.

Order of beats. The unit tracks the stream's expected next beat and, for
every line, whether a window is open and how many symbols it has had. After bins
0 to 30 of a symbol the only beat in order is the next bin of the same line.
After bin 31, or after reset, any line's bin 0 may follow. The expected position
follows every beat, in order or not. A symbol's number is 1 when its bin 0
arrives with no window open for the line, and otherwise the line's count plus
one. On every beat, ``fft_first`` must be high exactly when the symbol's number
is 1 and ``fft_last`` exactly when it is ``2**k``, and a number above ``2**k``
is out of order too.

A beat that breaks these rules sets the sticky order error bit of its own line
(if line B's bin 0 cuts into line A's symbol, only B is flagged) and closes that
line's window, which is dropped. Broken beats read and write no accumulator.
Every later beat of the line breaks the order again until a bin 0 with
``fft_first`` opens a new window.

Sweep. A sweep for a line is started by an APB write. The unit clears the
line's best (score 0, candidate 0), clears its done bit and issues
``test 0``. A window that was already under way, and the first window that
starts after each ``test c`` is issued, are dropped: the demodulator may
already have collected part of that window's first symbol through the old
filter. The next window is scored for candidate ``c``. Its score is written to
the score memory and compared with the line's best, and the best is replaced
when the score is strictly higher (so ties keep the lower candidate). Then
``test c+1`` is issued, and after the last candidate ``chosen best`` is issued
and the line's done bit is set. Windows of a line with no sweep running are
updated and dropped. A sweep started while one runs restarts it. A sweep started while a window of
the line is open leaves that window open but unscored, so the third window to
start is the first one scored. A scored window that breaks the order is dropped,
and the next window to start is scored for the same candidate. This rule
assumes that the demodulator delivers a symbol's first bin less than one symbol
period after the symbol's last sample, which holds with a 64-sample symbol of
about 26,700 cycles.

The sweep state follows the beats in the order they are taken in, not the
cycle in which the selection leaves. The window's last beat moves the line's
state at once (edge 1) from scoring candidate ``c`` to waiting for the window
that is dropped, while the score itself is formed nine cycles later. A window
that starts right behind the scored one is therefore the dropped one, however
soon it follows. A ``SWEEP`` write takes effect in the cycle after the core half
of the bridge performs it, or one cycle later where that cycle holds the last
beat or the compare of a scored window of any line. Its outcome is only
defined for a line with no beats in flight, so firmware starts a sweep between
two symbols of the line.

Selection issue. Each line has a selection register and an issue-pending bit
in the score unit. An issue sets both, and each partition's link takes the
lowest pending line of that partition whenever its first register slice can
accept. ``fft_ready`` never depends on the selection links.

Selection latency
~~~~~~~~~~~~~~~~~

Cycle 0 is the clock edge at which the last bin of the window is transferred.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - beat in the input register
   * - 1
     - accumulator read, address from the input register
   * - 2
     - read data in the capture register
   * - 3
     - ``delta`` and ``step``
   * - 4
     - ``m_new``, ``delta2`` and the products
   * - 5
     - ``q`` as floating point, mean squares
   * - 6
     - ``M2_new``, ``P`` and ``L8(P)``
   * - 7
     - ``L8`` of the noise and the bits of the bin
   * - 8
     - score sum
   * - 9
     - compare with the best, best and selection updated
   * - 10
     - selection issue register
   * - 11, 12
     - link register slices
   * - 13
     - partition's selection input register
   * - 14
     - selection applied, marker in the partition's output register

That leaves two cycles against the 16-cycle limit, which is measured to the
marker at the partition's probe output. The top puts the same two register
slices between every partition's probe output and its probe port, so the bench
measures at the port and subtracts two. A marker that has to wait behind a
result already stalled on the probe link is contention and is reported apart.

APB bridge and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The APB half (``apb_clk``) captures the address, direction and write data of an
access, holds them and raises its request. The core half synchronizes the
request, performs the access on the register block, the score memory or a
partition's configuration link, holds the read data and raises its
acknowledge. The APB half synchronizes the acknowledge and completes the access
with ``apb_ready`` and the held read data, and lowers its request at the edge
that ends the transfer. The core half then lowers its acknowledge, and the APB half starts no new request until it
sees the acknowledge low. The held address, data and read data have no reset,
so they never change while the other side samples them.

If the core half sees the request fall before it has acknowledged (an APB
reset), it finishes the access in progress, discards the response and waits
for the next request. An APB reset therefore never completes a new access with
an old response.

The APB half also keeps its own copy of ``rst_n``: a reset synchronizer on
``apb_clk`` whose output falls as soon as ``rst_n`` does and rises two
``apb_clk`` cycles after its release. An access completes only while that copy
is high. An acknowledge that is still passing the synchronizer when ``rst_n``
falls is therefore never used: the request stays high, and the core half,
after its reset, performs the access again and acknowledges it anew. The copy
falls asynchronously, so ``apb_ready`` is the only register that samples it.
The request falls at the edge after ``apb_ready`` rises, and ``apb_slverr`` and
the read data load from the core half's held response whenever the
synchronized acknowledge meets the request. Whether an access completes is thus
decided at one register, and the request, ``apb_slverr`` and the read data
follow that decision even when ``rst_n`` falls at the completing edge.

Floorplan
---------

The partition outline is derived from 54% starting utilization, which is
(cell area + macro area) / core area for the scan netlist as it enters
placement. The first plan was 1320 x 810 um at eight candidates. At seven
candidates the floorplan stage gives a core of 1314.24 x 778.68 um for
290,393 um2 of cells and 259,797 um2 of SRAMs, 53.8% (outline 1320 x 778.68
um; record "Sign-off after RTL freeze"). Coefficient
memory 0 and the target memory lie along the north edge with pins down, and
coefficient memory 1 and the history memory along the south edge, mirrored
with pins up. The lanes fill the band between the coefficient strips, so the
coefficient reads never reach the port edge. The control column on the east
side holds the pass sequencer, the probe filter and the port registers, and
all ports are on the east edge. Signals route on Metal1 to Metal5, and the grid
uses Metal5 and TopMetal1 stripes with supply pins on TopMetal1.

.. image:: layout_partition.png
   :width: 600

The routed partition (``make pictures``): coefficient and target memories along
the north edge, the coefficient and history memories along the south edge, the
lanes between them and the ports on the east edge. The east column stays
sparse at 54% starting utilization. Placing the port registers in a strip next
to their pins was tried and left out, since it shortened no port path that
binds (record "Closure of both levels").

The top is about 2940 x 2100 um (1.4 to 1). Its width follows from that
partition outline: two partitions, the 300 um spine and a 2.88 um margin at
each side give 2945.76 um, and 2100 um of height holds the 440 um strip, two
partition rows and the 40 um channel (2945.76 x 2100 um, 1.403 to 1, same
record). The 400 um square at the
southwest corner belongs to the chip's trim fuse bank and holds no cells, no
signal wires and no top grid. A strip 440 um tall runs east from it along the
south edge and holds the score unit with its three SRAMs (pins up) and, at its
west end, the sample unit. A spine 300 um wide runs north between the two
partition columns and holds the APB block at its north end, the configuration
router and the link slices.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_part2``
     - (0, 440)
     - R0
   * - ``u_part0``
     - (0, 1290)
     - R0
   * - ``u_part3``
     - (1620, 440)
     - MY
   * - ``u_part1``
     - (1620, 1290)
     - MY

The channel between the two partitions of a column is 40 um and holds no
cells. All partition port edges face the spine. Partition 0 is farthest from
the score unit (about 2.3 mm). The top routes up to TopMetal1, carries power on
TopMetal1 and TopMetal2, and joins the partitions' TopMetal1 pins from
TopMetal2. The static IR-drop limit of 3% is shared as 1.5% in the partition
and 1.5% at the top, because the drops of the two levels add.

Scan
----

Every register is a scan flop in the netlist. A partition has four chains
(``scan_in[q]`` to ``scan_out[q]``). At the top, chain ``4 p + q`` is chain
``q`` of partition ``p`` and chains 16 to 19 are the top's own. Chain 19 holds
the ``apb_clk`` registers, so no chain mixes clocks. No chain ends on a
synchronizer's first stage. The scan ports stand in the RTL with their outputs
tied low, and are stitched after placement. The spare flops, placed after the
chains are stitched, are on no chain (section Spare cells).

Power
-----

Release 1.2 draws 104.72 mW at the top on the bench's workload run (sign-off's
power check, typical corner, functional mode, activity of the final
netlists). The top's own cells draw 24.72 mW, and each partition is counted at
20.0 mW, its own sign-off figure at the time (19.98 mW) rounded up. A rebuild
of the same partition reads 19.95 mW (record "Power of release 1.2"). The
workload keeps a partition busy in about 78% of the cycles (partition 0 makes
667 passes of 44 cycles in 37,771), and every one of those passes trains,
since the bench sets every line's train bit before the first sample and never
clears it (record "Partition power measures P1 to P4"). Most of the power goes into
registers that are clocked in every cycle whether they take new data or not,
and into clock trees of small clusters. A register of ``sg13g2_sdfrbpq_1``
that is clocked in every cycle draws about 4.5 uW at 115 MHz even when its
data stand still, and about 0.2 uW behind a closed gate.

Release 2.0 keeps the function, the ports, the cycle counts (44 cycles a
sample, 14 cycles of selection latency), full scan, the spare cells and the
revision field. It recovers power with the measures below, each of which
removes work whose result is never used.

.. list-table:: Power budget on the workload run (mW)
   :header-rows: 1

   * - Level and unit
     - Release 1.2
     - Planned
     - Release 2.0
   * - partition, clock tree and gates
     - 3.55
     - 2.45
     - 2.23
   * - partition, registers
     - 6.19
     - 4.85
     - 4.11
   * - partition, logic
     - 3.63
     - 3.2
     - 2.64
   * - partition, SRAMs
     - 6.57
     - 6.0
     - 6.57
   * - partition, total (goal 16.5)
     - 19.95
     - 16.5
     - 15.55
   * - top own cells, clock tree and gates
     - 7.03
     - 5.0
     - 4.87
   * - top own cells, registers
     - 13.73
     - 6.5
     - 5.32
   * - top own cells, logic and SRAMs
     - 3.96
     - 3.9
     - 4.00
   * - top with four partitions (goal 84.0)
     - 104.72 (partitions at 20.0)
     - 81.4 (partitions at 16.5)
     - 76.59 (partitions at 15.6)

The figures of release 2.0 are sign-off's whole runs of both levels (record
"Release 2.0"). The partition meets its goal by 0.95 mW and the top by 7.4 mW.
P1 saves nothing on the workload run, since every pass of that run trains, and
the partition's SRAM power is release 1.2's. The top counts each partition at
its sign-off figure of 15.55 mW rounded up to 15.6 mW.

Measures
~~~~~~~~

Each measure's saving is counted once, against the register groups of the
record "Power of release 1.2".

.. list-table::
   :header-rows: 1

   * - Measure
     - Reason
     - Expected saving
   * - P1. The lanes work only in passes that train. The coefficient reads of
       slots 0 to 30 and the target reads of slots 20 + ``c`` are made only
       when ``pass_train`` is 1, and the lanes' word, product, target and sum
       gates open only then. The working write-backs are made only in
       training passes, as before.
     - While a line does not train, the lane's error sign is forced to 0 and
       its words are not written back, so those reads and registers give
       nothing that is used. The saving appears once training stops, which
       the workload run never does.
     - none on the workload run
   * - P2. Every SRAM read capture register loads only in the cycle after a
       read, behind a gate in the SRAM wrapper.
     - 156 capture flops in the partition (0.71 mW) are clocked in every
       cycle. At the top the 160 capture flops are part of the score unit
       and are counted under T2.
     - 0.45 mW in the partition
   * - P3. The history's schedule registers (``update_sample``,
       ``product_sample`` and their delay stages) load only during a training
       pass.
     - 168 flops clocked in every cycle draw 1.2 mW, and only the lanes read
       them.
     - 0.6 mW
   * - P4. The probe output queue and output data, the configuration response
       data and the sample buffer's data load only when they take a word.
     - 106 flops with a load enable are clocked in every cycle (0.45 mW).
     - 0.3 mW
   * - P5. The partition's clock tree is built to the plan below.
     - 853 buffers for 2,557 flops, 3.7 sinks a leaf net.
     - 0.9 mW, and 0.2 mW more from the leaf buffers behind the gates of P2
       to P4
   * - P6. Each lane keeps its coefficient word as four tap registers of 16
       bits, each behind its own gate. At the word's load slot all four load
       from the capture register, or from the seed at training start. Tap
       ``t`` loads once more at the end of its update slot ``8 j + 2 i + 3 +
       t``. The update reads tap ``t`` through a selector on ``t``, and the
       product of slot ``8 j + 2 i + 4 + t`` reads the updated tap ``t``
       through a selector on the same offset one slot later, as the shifted
       word's top tap was read before. The word written back is the four
       taps in order, as before.
     - After P1 to P4 the lanes' word registers are the largest group (448
       flops, 1.54 mW). The 64-bit word shifts by one tap in each of four
       update slots, so every flop is clocked five times a word and its data
       move four times, where each tap changes only once. Narrowing the word's
       gate alone saves nothing, since it already opens only in the load and
       update slots.
     - 1.1 mW of word registers, less about 0.1 mW for the selectors and 0.1
       mW for the 21 more gates
   * - P7. The lane's multiplier takes the history's product sample only in
       product slots, and zero in every other slot.
     - After P6 the lanes' logic is the largest part left besides the SRAMs
       (3.55 mW). The history's samples move in every slot of a training
       pass, and the multiplier followed them in the half of the slots whose
       product is never taken.
     - 0.9 mW of logic (the project's estimate at the tree stage, 16.46 to
       15.52 mW)
   * - T1. The link slices' data and skid registers load only on a transfer,
       except where the only enable that would save anything depends on a
       partition or chip port.
     - 1,180 flops draw 5.37 mW, and each link carries a word in a few
       percent of the cycles.
     - 3.5 mW
   * - T2. Each stage of the score pipeline loads its data registers only when
       the stage before it holds a valid beat, and the SRAM capture registers
       of the score unit load only after a read.
     - The score unit's registers draw 7.12 mW, nearly all of it as clock
       power, since the data change only with FFT beats.
     - 4 mW
   * - T3. The enabled register groups of the APB core (``core_rdata`` and
       ``access_wdata``, on ``clk``), the order check and the sweep load only
       on their load conditions.
     - About 400 flops with a load enable are clocked in every cycle.
     - 0.3 mW at the top, counted outside T2
   * - T4. The top's clock tree is built to the plan below.
     - 1,501 buffers for 4,465 flops.
     - 2 mW, most of it from the leaf buffers behind the gates of T1 to T3

Every new gate is a ``teq_clock_gate`` with ``scan_en`` on its test enable,
so that scan shift clocks every register. The new gates sit only in front of
data registers without an asynchronous clear, so none needs the term that holds
a gate open during reset. Each register keeps its load enable, and its gate's
enable is that load condition or a superset of it, built from the level's own
registers and logic. A partition or chip port never reaches a gate's enable:
those inputs arrive late within their port budgets, and a gate's enable is
timed at the gate's clock pin, which sits about 0.3 ns ahead of its registers'
clock pins at the slow corner. Where only a port signal would close a gate
(for example ``prb_valid`` from a partition into the top's first probe
slice), the register stays ungated or its gate uses a superset without it.
In releases 2.0 to 3.1 one gate broke this rule: the configuration's request
gate opened on ``accept``, which took ``cfg_req_valid`` straight from the port,
and ``prb_ready`` passed logic before its registers (review row G8). Release
4.0 opens that gate on ``cfg_req_ready`` and lets ``prb_ready`` only select
the probe output register's load (section Release 4.0). The request register
is then clocked in every idle cycle, 28 flops in each partition. The
data that a gated register holds while its gate is closed is never read: every
reader qualifies it by the valid bit or by the slot that loaded it. The target
memory's arbiter keeps slots 20 to 20 + ``CANDIDATES`` - 1 reserved in every
pass, also where P1 leaves them unused, so a firmware access waits exactly as
before.

At the top, a gate's enable never takes a partition port or a chip port,
because those arrive late within their port budgets, while the enable must
be at the gate about 0.3 ns before the registers' clock. Each link slice is
therefore told whether its ``in_valid`` and its ``out_ready`` come from a
register of the top. The data register opens for an input transfer or a skid
word, since the skid word moves up when ``out_ready`` rises with no transfer
at the input. Without a local ``in_valid`` the only enable left would be open
nearly always, and the data register stays on the free clock. The skid
register opens for an input transfer while the output is stalled. Where
``in_valid`` is not local the slice's ``in_ready`` stands in for the transfer,
and where ``out_ready`` is not local a held output word stands in for the
stall.

.. list-table::
   :header-rows: 1

   * - Slice
     - ``in_valid`` from
     - ``out_ready`` from
     - Data register
   * - ``sel_slice0``
     - issue register
     - ``sel_slice1``
     - gated
   * - ``sel_slice1``
     - ``sel_slice0``
     - partition port
     - gated
   * - ``prb_slice0``
     - partition port
     - ``prb_slice1``
     - free clock
   * - ``prb_slice1``
     - ``prb_slice0``
     - chip port
     - gated, but the marker bit on the free clock
   * - ``smp_slice``
     - sample FIFO
     - partition port
     - gated
   * - ``req_slice``
     - configuration router
     - partition port
     - gated
   * - ``rsp_slice``
     - partition port
     - configuration router
     - free clock

The marker bit of ``prb_slice1`` follows its input from reset on as before, so
``prbP_marker`` is known while ``prbP_valid`` is low. The other data outputs
of a slice now hold the last beat while ``valid`` is low, which the links
allow. New gates at the top sit only in front of registers without an
asynchronous clear, so none of them is held open in reset. The order check's
symbol counts and the sweep's per-line bits have such a clear and keep their
clock. The input registers behind the ``fft_*`` and ``smp_*`` ports keep
theirs too, because only the ports tell when they load.

Clock trees
~~~~~~~~~~~

The kit's fanout limit of 8 holds on clock nets too. The partition has 2,536
register clock pins on ``clk``, four SRAM clock pins and 85 gates in release
1.2. Its leaf nets carried 3.7 sinks on average, because the tree builder
closes a cluster at its largest span and the span was 60 um. At the
placement stage of release 1.2 a span of 150 um gave 6.1 sinks a leaf and 539
buffers instead of 853, with the smallest buffer (``sg13g2_buf_2``) allowed
where it meets the slew, and the tree's power on the workload's activity fell
from 3.73 to 2.83 mW at the same slack and hold. Spans of 120 and 300 um, and
a tree without ``sg13g2_buf_16``, drew more (record "Power of release 1.2").
A gate sits at the root of the registers it serves (the placer puts it at the
centre of its loads), and a gate with more than eight registers drives a small
tree of its own. The target skew is 0.15 ns, as in release 1.2. The insertion
delay is what the tree needs, about 1.2 ns at the slow corner. The partition's
views carry it to the top, whose tree balances each partition's clock pin by
that delay, and flat timing judges the crossings.

The top has 4,340 register clock pins on ``clk``, 84 on ``apb_clk``, three SRAM
clock pins and four partition clock pins. The same span of 150 um cut its
buffers from 1,478 to 866 at the placement stage, but not its power (7.42 to
7.35 mW), because the top's registers are delayed by about 1.2 ns to meet the
partitions' trees, and that delay is built above the leaves. It also left 13
of the 41 spare clusters without a free leaf within 150 um, so the top keeps
its span of 60 um. The top's clock power falls with the leaves that the gates
of T1 to T3 close.

Every spare flop is a sink of the tree behind no gate, so that a metal change
can use it without a new clock wire (section Spare cells). Since P1 to P7 and
T1 to T3 gate nearly all registers of the lane band, the links and the score
strip, some clusters there have no ungated register near them. While the
spare clocks were tied low, release 2.0's layouts had their nearest free leaf
up to 154 um from a partition cluster and 283 um from a top cluster, so a
metal change would have needed a clock wire that long. The clock stage of each
level now connects every spare flop's clock to ``clk`` before the tree is
built, and the tree builder gives it a leaf like any other register. In the
layouts built from commit 0a711ca every spare flop is on the ungated tree, and
the figures of the tree and of sign-off's timing and power groups compare with
release 2.0's as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, release 2.0
     - Partition, 0a711ca
     - Top, release 2.0
     - Top, 0a711ca
   * - spare flops on the ungated tree
     - 0 of 19
     - 19 of 19
     - 0 of 39
     - 40 of 40
   * - farthest cluster from a free ungated leaf
     - 154 um
     - 71.5 um
     - 283 um
     - 31.9 um
   * - mean clock latency, slow corner
     - 1.240 ns
     - 1.230 ns
     - 2.235 ns
     - 2.468 ns
   * - clock skew
     - 0.204 ns
     - 0.154 ns
     - 0.187 ns
     - 0.185 ns
   * - clock power of the spare flops
     - none
     - 0.09 mW
     - none
     - 0.19 mW
   * - power on the workload run
     - 15.55 mW
     - 15.61 mW
     - 76.59 mW
     - 76.60 mW

The tree builder's result moves with any change of its sinks. On the same
placement of the partition, the spare flops took 12 buffers off the tree and
left its latency as it was. On two placements of the top, the mean latency at
the tree stage fell by 0.25 ns on one and rose by 0.40 ns on the other, so the
top's change of latency above belongs to the build rather than to the spare
flops. The top of commit 0a711ca was synthesized and placed again with the
partition's new views, which is also why it has 40 clusters.

Speed grade
-----------

The 130 MHz grade runs ``clk`` at 7.692 ns, so that a chip with a faster core
clock can take the same blocks. Function, cycle counts, outlines, pin order,
``apb_clk`` and the scan clock are those of the 115 MHz grade. One layout of
each level serves both grades: synthesis, placement, the clock tree, repair,
routing and the ECO stage all work against the 130 MHz constraints, and the
layout is signed off at 7.692 ns and at 8.695 ns. A metal-only revision goes
into the same masks for both grades, so it is signed off at both periods too
(Integration notes, section Spare cells and metal-only changes). Every path
constraint of the 130 MHz grade is at least as tight as the 115 MHz one (the
partition's port budgets included), so a layout that meets the first also
meets the second.

Path budgets
~~~~~~~~~~~~

At the slow corner every cell and wire delay carries the 5% late derate, and
setup uncertainty is 0.26 ns. A path between two scan flops (``sg13g2_sdfrbpq_1``)
spends about 0.40 ns in clock-to-output and 0.33 ns in setup, so 6.70 ns of
the 7.692 ns period is left for logic and wire when both ends are clocked
together. The SRAMs leave far less. The table gives each class of path, what
its budget leaves, how release 2.0's layouts fare at 7.692 ns (record "Timing
of release 2.0 at 130 MHz") and what the class needs.

.. list-table::
   :header-rows: 1

   * - Class
     - Budget at the slow corner
     - Release 2.0 at 7.692 ns
     - Needs
   * - SRAM read, 512x64 (top)
     - access 6.42 ns, 6.74 ns derated, + setup 0.32 + uncertainty 0.26 =
       7.32 ns, so 0.37 ns for the wire and any clock lead of the macro
     - +0.008 ns. Two buffers on the data wire take 0.49 ns.
     - placement: capture register beside the data pin, clock plan
   * - SRAM read, 512x16 and 256x64 (partition)
     - access 6.25 and 5.15 ns, 6.56 and 5.41 ns derated, 0.55 ns left at
       least
     - +0.546 ns
     - placement, as above
   * - SRAM inputs
     - register and select logic into ``A_ADDR`` and ``A_DIN``, whose setup
       is negative, but every data input carries hold buffers of up to 0.7 ns
     - +0.119 ns (partition), +0.830 ns (top)
     - sizing
   * - Lane product (partition)
     - tap select and 16 x 12 multiply, 7.0 ns of logic as synthesized for
       8.695 ns
     - -0.484 ns, 31 endpoints
     - synthesis at 7.692 ns and sizing
   * - Probe filter accumulator (partition)
     - 32-bit add behind the step decode, 7.2 ns as synthesized for 8.695 ns
     - -0.476 ns, 10 endpoints
     - as the lane product
   * - Welford stages (top)
     - stage 3 takes the accumulator read from its capture register, selects
       the even or odd word, subtracts and multiplies by the rate, and stage
       4 forms the 40-bit product of the two deviations
     - -0.340 ns, 14 endpoints
     - as the lane product, and the clock plan of the accumulator reads
   * - Clock gate enables
     - enable into ``sg13g2_slgcp_1``, setup 0.21 ns
     - +0.222 ns (top)
     - placement of the gate beside its enable register
   * - Partition ports
     - the grade's budgets (Port budgets document, section The 130 MHz
       grade), every port registered
     - +0.401 ns (``rst_n`` into the synchronizer)
     - none beyond the budgets
   * - Top ports
     - the same budgets in ns as at 115 MHz
     - +0.398 ns (``fft_line``)
     - none
   * - Crossings between the levels
     - the top's share against each partition budget, in flat timing
     - record "Timing of release 2.0 at 130 MHz"
     - budgets rederived for the grade

A synthesized netlist meets a period only as well as synthesis was asked to,
so the lanes, the probe filter and the Welford stages get synthesis and
repair at 7.692 ns, with 0.2 ns of setup margin in the repair after global
routing. Their operands are registered and the logic between is a single
multiply or add, so we split none of them. A split of a lane's product would
have to register the update's new tap as the operand in its update slot,
since a register behind the tap select loads at the same edge as the tap and
would take the old one (review row G7). A split of the Welford stage would add
a cycle to the 14 cycles of selection latency.

SRAM read and the clock plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM output goes straight into a capture register, with no logic
between (``rtl/common/teq_sram_*.sv``). The placement stage puts each capture
register in the row just outside its macro's pin edge, below or above its data
pin, and fixes it there before the chains are stitched, so no later stage
moves it or puts a buffer on the wire. The wire is then a few microns, and the
512x64 read keeps about 0.3 ns at 7.692 ns.

The tree builder takes each SRAM clock pin as a sink like a register's. The
plan is that each capture register is clocked at its SRAM's clock-pin
latency or later. Useful skew adds to the read what it takes from the
capture register's next path, so the two are budgeted together. The
accumulator SRAMs are 784 um wide, and their data cross the strip to the
Welford stage wherever the capture register stands. With the registers fixed
at the pins, the grade's first routed top kept +0.455 ns on the read and
only +0.042 to +0.120 ns on stage 3 of the Welford update (record "Closure
at 130 MHz"). A buffer (``sg13g2_buf_2``) behind each accumulator capture
gate therefore clocks those 128 registers about 0.1 ns later than their
neighbours, so that they stand 0.2 to 0.25 ns after the SRAM's clock pin. The
clock-tree stage and again the ECO stage, on routed wires, stop if any
capture register is clocked more than 0.05 ns before its SRAM, more than
0.3 ns after it (0.45 ns for the accumulators), or if the count of capture
registers is not the wrappers' (156 in the partition, 160 at the top). The
logs give both latencies of every SRAM.

.. list-table::
   :header-rows: 1

   * - Clock point
     - Latency target at the slow corner
   * - Partition registers and SRAM clock pins
     - the tree's own insertion delay, about 1.2 ns, skew bound 0.15 ns
   * - Partition capture registers
     - their SRAM's clock pin, to 0.15 ns later (behind the capture gate)
   * - Top registers, SRAM clock pins and partition clock pins
     - balanced, with each partition pin early by its view's insertion delay
       (about 1.1 ns)
   * - Top capture registers
     - their SRAM's clock pin, to 0.15 ns later, and 0.2 to 0.45 ns later at
       the two accumulators

Hold at the fast corner costs nothing at the capture register: the SRAMs'
fastest clock-to-output there is 1.83 ns, against a hold requirement under
0.1 ns, so even a clock lead of 1.5 ns on the capture side would hold. A
capture register clocked later by a margin gives that margin away on its own
next path, which starts in the score unit or a lane and has more than 1 ns
to spare in release 2.0's layouts, but for the Welford stage above.

Power goals
~~~~~~~~~~~

Power on the workload run grows with the clock, while the energy of one
sample stays. The grade's goals are release 2.0's scaled by 130/115: 18.6 mW
for the partition (16.5 mW at 115 MHz) and 94.9 mW for the top with its four
partitions (84.0 mW), each partition counted at its own run's figure at that
grade. The layout built for 130 MHz must meet the 115 MHz goals as well.

Port cycle timing
~~~~~~~~~~~~~~~~~

No port changes its cycle timing in this grade. The sample, FFT, probe and
selection handshakes, the configuration link and the APB bridge behave cycle
for cycle as at 115 MHz, and the bench's 44 sample cycles and 14 cycles of
selection latency stay. The APB bridge's crossing bound is the faster clock's
period, so it is 7.692 ns in this grade's constraints.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later functional change
can be made in metal and via layers alone. A stage after global placement
legalizes the registers, chooses a site for each cluster among them and places
the cluster's cells around it for the legalizer. Every input of a spare cell
is tied low through tie cells of the cluster, every output is left open, and
cells and tie nets are dont_touch, so no later stage sizes, buffers or removes
them. The clock stage then moves each spare flop's clock to the clock tree and
lifts the flop's dont_touch, because the tree builder can't connect a pin of a
dont_touch cell. Rows are cut out of the SRAM halos, the partition channels are
blocked and the fuse square is empty, so no spare lands there.

Each cluster holds 13 cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Reason
   * - ``sg13g2_inv_2``
     - 2
     - The commonest fix is an inverted signal. Drive 2 serves a net across
       the cluster's reach.
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - Any small function can be built from them, and a gate on an enable or
       a clear is the usual shape of a fix.
   * - ``sg13g2_mux2_1``
     - 1
     - A select or an AND-OR in one cell, where NAND gates would take three.
   * - ``sg13g2_xor2_1``
     - 1
     - A compare or parity bit, which costs four NAND gates otherwise.
   * - ``sg13g2_buf_8``
     - 1
     - Drives a new net to registers up to the next cluster without a chain
       of repeaters.
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - The design's own register, a scan flop with asynchronous clear, so a
       new register keeps the reset scheme and can join a scan chain.
   * - ``sg13g2_tielo``
     - 3
     - The 21 inputs at the spare stage, at most eight to a tie cell, the
       Liberty fanout limit. The flop's clock leaves its tie cell at the
       clock stage.

A cluster therefore covers a change of a few gates and one register, and a
change of some tens of gates and a few registers draws on the clusters around
it (the score unit's strip alone holds about 20). The sites follow the
registers: one cluster for each 250 um square that holds registers, drawn
towards the registers it serves, and more at the farthest register until every
register lies within 140 um of a site. The check ``make spare-distance``
measures every register's distance to the middle of its nearest cluster on the
routed layout against a limit of 150 um, and ``make spare-distance-bad`` shows
it failing on a layout with the busiest cluster removed.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of placed cells
     - Largest register distance
   * - Partition
     - 24
     - 312
     - 1.52% of 20,550
     - 133.7 um
   * - Top
     - 45
     - 585
     - 1.79% of 32,666
     - 131.7 um

These figures come from the layouts of the record "Release 3.0" (release 2.0 had 19 and 39 clusters, release 1.1 21 and 41). Ties
included, the share stays inside 1 to 2% at both levels. The top needs twice
the partition's clusters for a third more registers, because its registers lie
in a 300 um spine, a 440 um strip and along the north edge, which no square
grid fits.

A spare's output is open when the layout is routed, so the router is free to
run other nets over it. On the routed top, a metal-only change that connects
such an output therefore releases the nets over the middle of the pin and
routes them again with the changed nets (Integration notes, section Spare
cells and metal-only changes). Keeping every spare output clear on Metal2 and
Metal3 was tried and left out, because the reservations beside the clusters'
tie nets left 45 router violations in the partition and 232 at the top
(record "Release 1.1").

Each spare flop is clocked by the tree of ``clk`` behind no gate. The clock
stage of each level connects its ``CLK`` to ``clk`` just before the tree is
built, so the tree builder takes it as a sink and balances it with the
registers around it. ``RESET_B`` stays tied low, so the flop is held in clear
and ``Q`` stays 0 while the clock runs. A metal change that uses a spare flop
moves ``RESET_B`` to the level's synchronized reset net and ``D`` to the new
logic, and needs no clock wire, since the flop's clock is already balanced and
judged by sign-off. The cost is one clock pin a cluster, about 4.8 uW on the
workload run.

``make spare-leaves`` checks every cluster of both routed levels. A cluster
passes when its spare flop lies within the cluster and is clocked from the
tree behind no gate, or else when a leaf net of that tree with fewer than
eight sinks lies within 150 um of it, which a metal change could extend to the
flop. ``make spare-leaves-bad`` takes the spare flop of one top cluster off its
clock net, the cluster that is then farthest from a free leaf (198.9 um in the
layouts of commit 0a711ca), and shows the check failing.

The spare flops stay off the scan chains. A spare flop put into use is then not
scannable: the tester can neither load nor read it, so the faults in its input
and output logic are tested only through functional paths, and the test
program loses about as many faults as the changed logic has. Where that loss
matters, the change also stitches the flop into the nearest chain by metal
(its ``SCD`` from the chain's previous flop, the next flop's ``SCD`` from its
``Q``, ``SCE`` to ``scan_en``), which lengthens that chain by one, so the
patterns must be generated again and the scan shift check run with the new
length.

Layout revision
---------------

``INFO`` bits 7:4 read the layout revision (Interface, section APB registers),
which is 5 in release 6.0, 4 in releases 4.0 and 5.0, 3 in release 3.1, 2 in
releases 3.0, 2.0 and 1.2 and 1 in release 1.1. Firmware tells release 4.0 from
3.1 and 3.0 by this field alone, since 4.0's other visible change, ``STALL``, is
also in 3.1, and release 6.0 from 4.0 and 5.0 the same way. Each bit has a
tie-high and a tie-low cell (``u_regs.u_revision.g_bit[i].u_one`` and
``u_zero``), both kept by synthesis and dont_touch in the flow from the spare
stage on, so the tie repair after placement leaves them as they are. The spare
stage places the unused cell of each bit beside the used one, locks both and
keeps Metal2 and Metal3 clear for a stacked via over the unused cell's output.
The bit's net is wired to one of the two. A metal-only revision moves the net
to the other cell, which changes metal and via layers only. Every metal-only
revision of either level also changes the top's revision cells, so the field
counts revisions of the subsystem as a whole. Revision 2 moved bit 0 to its
tie-low cell and bit 1 to its tie-high cell. Release 2.0's RTL sets the value 2
in ``teq_regs``, so its new base layout is wired for 2 from the start, and its
first metal-only revision, ECO 2 in release 3.1 (section ECO 2), makes it 3.
A new base layout takes the next value in its RTL in the same way, so release
4.0 is wired for 4 and release 6.0, a new base of the top with the mended
bridge, for 5. The first metal-only revision of release 6.0 will make it 6.

The metal-only change stage takes an edit of connections on the routed top and
writes the changed layout beside it (Integration notes, section Spare cells and
metal-only changes). Release 1.2 kept its RTL and bench changes as patches,
applied by make to a copy of the frozen RTL. Release 2.0 has that change in
``rtl/`` and ``tb/`` themselves, and its top is the flow's own routed top.

RTL freeze
----------

The RTL is frozen at commit 86b71f1 (2026-12-23), whose bridge change made the
bench's ``resets`` run pass. From that commit on, an RTL change needs a reason
from a report, a review finding or a failing test, and its commit message
names it.

One change has been made since. Commit a51807a holds the partition's six clock
gates in front of cleared registers open during reset, as the top's gates
already were. Its reason is the top's gate-level simulation at sign-off, which
starts the partitions' RTL from random states: with the synchronized reset
low from the start, the selection, sequencer, configuration and probe tag
registers kept their start values (record "Closure of both levels").

A second change follows release 1.0. Commit 7242124 adds the layout revision
field to ``INFO`` (section Layout revision), from the tie cells of
``teq_layout_revision``. Its reason is release 1.1, which must tell firmware
which metal revision the part carries, a question that release 1.0 could not
answer. It changes no other register and no function of either level.

A third change is layout revision 2 of the top, made in metal for release 1.2.
Its RTL was kept then as a patch to the frozen RTL, which make applied to a
copy. The running bit of ``BEST[L]`` now falls at the compare that sets the
line's done bit, with the final best and selection, instead of at the last
candidate's window end eight cycles earlier. Its reason is release 1.2:
firmware that polled the running bit took a best that was not yet final
(Interface, section APB registers). The gates take the bit from bit 0 of the
line's selection mode, which reads 1 exactly while the selection is a test, and
the RTL says so in the same form, with a comment, because that holds only since
mode 3 is never written. ``INFO`` reads revision 2 in the same change.

A fourth change folds that patch into ``rtl/`` for release 2.0 (commit
830ef97), unchanged, comment included. Its reason is a failing test: the bench
in ``tb/`` is release 1.2's, and on the frozen RTL its runs fail at the
start-up check of ``INFO``, which every run makes, since ``INFO`` reads
revision 1 where the bench expects 2 (record "ECO 1 folded into the RTL").
Release 2.0 lays the top out again from this RTL, so the base layout itself
carries the change and reads revision 2. The partition's RTL is not touched.

The power recovery of release 2.0 makes the changes below, each the measure of
section Power that its reason line in the record "Power of release 1.2"
supports. None changes a value that the ports or the registers show, and the
bench in ``tb/`` passes on each.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason (record "Power of release 1.2")
   * - 7af5441, 2475da7
     - P2: the SRAM wrappers' capture registers load only after a read
     - 156 capture flops in the partition and 160 at the top clocked in every
       cycle
   * - 5500e3d
     - P1: the lanes' reads and gates only in training passes
     - the lanes' registers, 3.09 mW, and the coefficient SRAMs, 5.66 mW
   * - da5f94c
     - P3: the history's schedule registers behind one gate
     - the history's registers, 1.41 mW, 168 of them clocked in every cycle
   * - 80cb6fb
     - P4: the probe output, response data and sample buffer behind gates
     - registers with a load enable clocked in every cycle
   * - ee0c5c3
     - P6: the lane's word as four gated tap registers
     - the lanes' word registers, the largest group (448 flops)
   * - (this release)
     - P7: the multiplier's sample held at zero outside product slots
     - the partition's logic, 3.63 mW, most of it in the lanes
   * - a03b8f2
     - T1: the link slices' data and skid registers behind gates
     - the link slices' 1,180 flops, 5.37 mW
   * - c8337a9
     - T2: one gate for each score pipeline stage
     - the score unit's registers, 7.12 mW
   * - 49e082e
     - T3: the bridge's core half, register block, router and issue
       registers behind gates
     - 2,854 top flops over 2.5 uW each, 13.42 mW together

Release 3.0 adds the 130 MHz grade (section Speed grade) and changes no RTL.
Every class of path closed at 7.692 ns by synthesis, placement, the clock plan
of the SRAM reads and sizing, so the RTL of release 2.0 (commit f4ae747) stands,
and ``make lockstep-2.0`` compares the two at every port. Review row G8 (the
configuration's request gate on a port signal) is left for a later RTL
change.

Release 4.0 makes the changes below, each with the reason that its commit
names (section Release 4.0). The bench changes with them, run by run, as the
record "Release 4.0" lists.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - c05a3f5
     - ECO 2's patches of release 3.1 folded into ``rtl/`` and ``tb/``
       unchanged: ``STALL`` and the bench's ECO 2 runs
     - release 3.1, and its surviving mutants 20, 109 and 23
   * - cc4ac03
     - layout revision 4
     - section Layout revision
   * - 0c035c8
     - the request gate on ``cfg_req_ready``, and ``prb_ready`` only at the
       probe output register's load select
     - review row G8
   * - b48d31f and the commit after it
     - the partitions' ``rst_n`` from reset registers of the top, which the
       core's synchronized reset clears
     - the top's flow left the ``rst_n`` wires into the partitions unbounded

Release 6.0 makes the changes below in the top's RTL, which both products
share. The partitions' RTL is not touched.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 2bb003c
     - ``apb_ready`` alone samples the APB half's copy of ``rst_n``; the
       request falls at the completing edge, and ``apb_slverr`` and the read
       data load whenever the acknowledge meets the request (section APB
       bridge and registers)
     - ``rst_n`` falling at the completing edge could complete a transfer whose
       request stayed high, so the access was performed again after the reset
       and the next access took its response; the bridge bench fails on the
       earlier RTL (record "Bridge completion under rst_n")
   * - 75722bc
     - layout revision 5
     - section Layout revision

ECO 2
-----

Release 3.1 adds ``STALL``, bit 8 of the partition's ``INFO`` (Interface,
section Partition registers), so that bring-up can tell whether the
demodulator ever held a partition's probe link long enough to hold a pass
start back, which comes before the sample input stops. The change is made in the metal and via layers of release 3.0's routed
partition, which the top places four times, from spare cells, and the top's
own metal-only revision raises the layout revision to 3. Release 3.0's RTL,
bench and scripts stay as they are, so make still builds its databases. The
RTL change was the patch ``eco/eco_2/stall_bit.patch`` and the top's revision
``eco/eco_2/layout_revision.patch``, which make applied to a copy. Release 4.0
carries both in ``rtl/`` (section Release 4.0), and release 3.1 is built from
its own commit.

Logic
~~~~~

The pass sequencer already forms the pass start from four terms: a sample at
the head of the input buffer, the clear finished, the slot counter at 43 or
idle, and room in the probe queue, which is ``reserved[1]`` low. The patch
adds the same product with the last term inverted, and a register in the
configuration block:

.. code-block:: systemverilog

   assign stall_set = clear_done && sample_valid && !result_room && (slot >= LAST_SLOT);
   assign stall_clear = reg_write && (req_addr == INFO_ADDR) && req_wdata[8];
   stall <= stall_set || (stall && !stall_clear);

A read of ``INFO`` takes bit 8 from ``stall``. The set wins over a clear in the
same cycle, as ``DONE`` and ``ORDER`` do at the top, so no stall cycle is lost.
The register is cleared by the partition's synchronized reset, and the clear
after reset keeps ``clear_done`` low, so ``stall_set`` can't rise before the
clear ends.

Nets of release 3.0
~~~~~~~~~~~~~~~~~~~

The edit ``eco/eco_2/teq_partition.edit`` reads these nets of release 3.0's
routed partition. Each was found by its function, which a 64-bit parallel
evaluation of the netlist's cells over 2,560 biased random states matched
exactly, and the edited netlist was evaluated against the patched RTL the same
way before the first layout session.

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Driver
   * - ``_00341_``, ``_00390_``
     - their OR is the slot counter below 43
     - ``_14645_`` (inverter), ``_14694_`` (AOI), near (776, 332) um
   * - ``_02670_``
     - NAND of ``head_valid`` and ``clear_done``
     - ``_16973_``, (1145, 306) um
   * - ``u_probe_output.reserved[1]``
     - the probe queue has no room
     - its register, (1100, 318) um
   * - ``_03012_``
     - NAND of the register write terms (``held``, ``req_write``, not target)
     - ``_17315_``, (1197, 533) um
   * - ``_08369_``
     - ``req_addr`` is not 0x012
     - ``_22672_``, (1152, 514) um
   * - ``_08384_``
     - read of 0x012 that is not a target read (``req_addr`` is 0x012, not
       ``req_write``, not ``read_wait2``)
     - ``_22687_``, (1158, 522) um
   * - ``u_config.req_wdata[8]``
     - write data bit 8
     - its register, (1274, 571) um
   * - ``_08449_``
     - response bit 8 as release 3.0 loads it
     - ``_22752_``, beside ``u_config.cfg_rsp_rdata[8]``
   * - ``net1913``
     - synchronized reset, 4 loads
     - a buffer of the reset tree, 22 um from the register
   * - ``net1044``
     - ``scan_en``, 7 loads
     - a buffer of the scan enable tree

Spare cells
~~~~~~~~~~~

Nine cells and the flop of three clusters, all within 150 um of the nets they
join:

.. list-table::
   :header-rows: 1

   * - Cluster (middle)
     - Cells
     - Function
   * - 10 (832, 346) um
     - ``nor2_0``
     - slot at 43 or idle
   * - 15 (1190, 357) um
     - ``nand2_0``, ``nor2_0``, ``inv_0``, ``mux2_0``
     - ``stall_set``, the hold term ``stall && !stall_clear``, and the next
       state ``stall_set ? stall_set : hold``
   * - 14 (1213, 509) um
     - ``nor2_0``, ``nand2_0``, ``nand2_1``, ``mux2_0``, ``flop_0``
     - the clear, the hold term, the register, and the read mux in front of
       ``cfg_rsp_rdata[8]``

Cluster 15's second NAND and cluster 14's first inverter are left alone, since
clock wires of the routed partition cover their outputs (``clknet_leaf_1__00166_``
and ``clknet_leaf_2__00240_``), and the metal-only stage never moves a clock
wire. The read mux selects ``stall`` when ``_08384_`` is high and release 3.0's bit
8 otherwise, which is the RTL's response register exactly while its clock gate
is open. Every spare flop of release 3.0's partition is clocked from the tree
of ``clk`` behind no gate (cluster 14's from ``clknet_leaf_65_clk``), so the
register needs no clock wire.

Scan
~~~~

The register joins chain 2 between ``u_sequencer.g_line[2].phase[1]`` and
``u_sequencer.g_line[3].phase[1]``, the nearest pair of the chain, 12.5 um from
it together: its ``SCD`` takes the first's ``Q``, the second's ``SCD`` takes
its ``Q``, and its ``SCE`` joins ``net1044``. Chain 2 of the partition grows
from 638 to 639 flops, and so do chains 2, 6, 10 and 14 of the top. The scan
shift check runs every chain of both levels at the new lengths.

Timing and bounds
~~~~~~~~~~~~~~~~~

The set path runs from the slot, queue and buffer registers through release
3.0's slot decode, four spare gates and about 650 um of new wire to the
register, and the read path from the request address through release 3.0's
decode and the mux, 60 um from the response register. Both start at registers
and end at registers, inside the partition, and are judged at 7.692 ns by
sign-off's slack groups, whose worst path of each the record "ECO 2 in metal"
gives. No port or pin changes. One port path may: the new flop's ``SCD`` lies
under ``u_config.req_wdata[1]``, the last flop of chain 2, whose net the stage
releases and routes again, so the shift-mode arc of ``scan_out[2]`` comes from
the changed layout's parasitics. The changed partition's views are therefore
written from its own layout, the top is judged with them, and flat timing is
run again on the changed layouts in all four placed contexts. The bounds set
before the first edit are 60 rerouted nets in the partition and 10 at the top.
A dry run of the stage's rule over every pin that the edit connects finds 9
nets to release besides the 28 that the edit changes, 37 in all, and the top's
revision changed 2 and released 1 in its rehearsal.

The top's revision is ``tests/metal/layout_revision_2_to_3.edit``, rehearsed
on release 3.0 (record "Metal-only stage on release 3.0"), applied to the top
assembled with the changed partition's views and GDS.

Release 4.0
-----------

Release 4.0 is a new base layout of both levels, built at 7.692 ns as release
3.0 was, that serves both grades. Its RTL carries ECO 2, and it clears the weak
spots that the hand-off of release 3.1 still listed, each at its cause, so
that the next metal-only change starts from a clean base. The partition's
outline, pins and pin table, the top's outline and the partition placements
stay as in release 3.0, so the chip's floorplan does not change. The table
gives each change, its reason, what it touches and the checks that cover it.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - RTL or scripts
     - Checks
   * - ECO 2 in the RTL: ``STALL``, bit 8 of the partition's ``INFO``, as
       section ECO 2 defines it, and the bench's ECO 2 checks, ``lanes`` run
       and longer ``order`` run
     - release 3.1, and its surviving mutants 20, 109 and 23
     - ``teq_config``, ``teq_pass_sequencer``, ``teq_partition``; ``tb/``
     - the bench's ``stall`` run and ``make bench-bad``, equivalence,
       ``make lockstep``
   * - the configuration's request register is gated by ``cfg_req_ready``,
       and ``prb_ready`` only selects the probe output register's load
     - review row G8
     - ``teq_config``, ``teq_probe_output``, ``teq_selection``,
       ``teq_partition``
     - ``make lockstep`` with no difference at any partition port, the
       partition's link bench, sign-off's slack groups at both grades
   * - each partition's ``rst_n`` comes from a reset register of the top,
       cleared by the core's synchronized reset, and the top's constraints
       bound the path into each pin by its budget
     - the top's flow did not bound the wire from the ``rst_n`` port to the
       partition pins, and flat timing alone judged it (least headroom
       0.465 ns at 130 MHz in release 3.0)
     - ``teq_top``, ``teq_core_reset``; the top's functional constraints
       and its flow's path bounds
     - sign-off's slack groups of the top, flat timing at both grades, the
       bench's ``resets`` run, ``make lockstep`` with its reset mask
   * - layout revision 4 in ``INFO`` bits 7:4
     - section Layout revision
     - ``teq_regs``; the bench's constant
     - every bench run's start-up check of ``INFO``
   * - every spare flop on the ungated clock tree, and Metal2 and Metal3
       kept clear over every spare cell's output
     - one partition cluster's flop was off the tree in release 3.0, and
       clock wires covered the outputs of 10 partition spare gates, two of
       which ECO 2 could not use
     - ``flow/common/spares.tcl`` and the metal-only stage
     - ``make spare-leaves``, ``make spare-distance`` and their failing
       cases, the metal-only rehearsal
   * - tests for the sweep's hold logic at 130 MHz and for a ``BEST`` read
       in the first cycle after a window ends, and the running-bit run in
       the project's simulator at 7.692 ns
     - coverage at 130 MHz, and the run's failure in the simulator
     - ``tb/``
     - coverage of ``teq_top_130``, ``make bench``

The request gate
~~~~~~~~~~~~~~~~

The configuration slave holds one request at a time and raises
``cfg_req_ready`` only while it holds none, so ``cfg_req_ready`` is high in
exactly the cycles in which a request can be taken. Its gate now opens on
``cfg_req_ready``, a register, in place of the accept, which took
``cfg_req_valid`` from the port. While the slave is idle the register loads
the request bus in every cycle, and after an accept ``cfg_req_ready`` falls,
so the register keeps the accepted request for as long as it is held. Nothing
reads the register while no request is held: the target memory's enable and
every register write take ``held``. The port timing does not change.

The probe output
~~~~~~~~~~~~~~~~

A valid/ready sender whose outputs are registers must choose its next output
in the cycle of the handshake, so ``prb_ready`` still selects whether the
output register loads. That load select is now its only logic. Everything else
takes ``prb_ready`` from a register, one cycle late: the queue's pop, the
reservation count that gates a pass start and the marker's take. Each of them
keeps its registered state as it was before last cycle's load, and corrects it
in the current cycle by that load, which ``ready_last``, ``shown_last`` and the
two offer bits of last cycle give. For example, a result that left at edge
*k* is still in ``queue_first`` during cycle *k + 1*, and the queue's head in
that cycle is ``queue_second``. The probe output tells the selection block of
a marker's take in the cycle after it, with the marker's line from
``prb_line``, and the selection block clears that line's pending bit before it
adds the hits of the cycle. Every value that the ports, the pass sequencer and
``STALL`` see is therefore the one of release 3.1 in every cycle, which the
lockstep comparison with release 3.1 checks at every port. The queue never
needs a third entry: a result can only be pushed for a pass that holds a
reservation, and at most two are held.

Partition resets
~~~~~~~~~~~~~~~~

Each partition instance takes ``rst_n`` from a reset register of the top
(``u_core_reset.part0`` to ``part3``, in ``teq_core_reset``), with the same
scan bypass as the core's. The registers are cleared by the core's
synchronized reset and load 1, so every partition pin releases one ``clk``
edge after the core, all four on the same edge. The wire into the pin then
starts at a register of the top, as every other crossing does. The flow
bounds it by the pin's budget less 0.2 ns, as the other partition pins, and
the top's functional constraints bound it too, so that the top's own sign-off
fails a late arrival. The partition's timing views alone would not, since its
synchronizer sits behind the pin. That bound is the budget (7.2 ns at
115 MHz, 6.3 ns at 130 MHz) less 0.3 ns, because the views' setup arc at the
pin, about -0.26 ns, counts into it. Flat timing still judges the pin against
its budget exactly. In shift mode the pins take the ``rst_n`` port through the
bypass, as before, with the shift budget.

The partition keeps its own synchronizer, so its interface does not change. A
partition now leaves reset exactly three ``clk`` cycles after the top's core
logic, five after ``rst_n`` rises (Interface, section Resets), where release
3.1's partitions released with the core unless their own first stage resolved
a cycle apart. Both still enter reset at once. We chose a register of the top
over a bound on the port-to-pin wire because that bound counts from the
clock's root while the port delay counts from the mean clock arrival, which
made the flow fail such pins by 0.26 ns while flat timing left them 2.6 ns
(Port budgets, section Budgets in the top's flow). A synchronizer per
partition from the port would have let the partitions release a cycle apart
from each other and from the core, and copies of the core synchronizer's
second stage, which share its first stage, fail sign-off's rule that a
synchronizer's first stage feeds one flop alone.

Spare cells
~~~~~~~~~~~

Every spare flop of both levels is a sink of the ungated tree, and every open
spare output keeps Metal2 and Metal3 clear for a stacked via (a 0.3 um square)
over the pin, by the revision cells' rule, so that a metal-only change can
reach any spare without rerouting another net. The via site is the pin's
middle where that lies on the pin and at least 0.5 um from the cell's other
pins, and otherwise the point of the pin farthest from them, since the middle
of a NAND2 or NOR2 output lies over an input and the reservation there blocked
the tie nets. Each cluster is built around its flop: the flop is legalized
alone at the cluster's site and locked, and the other cells fill the rows
above and below it. In release 3.0 the legalizer had moved one partition flop
two rows above its cluster, where the check that counts flops on the tree
within their cluster did not find it, although it was clocked from the tree.
The spare checks (``make spare-leaves``, ``make spare-outputs``) report both
figures on each routed level and fail on a spoiled copy of each.

Metal-only rehearsal
~~~~~~~~~~~~~~~~~~~~

The metal-only stages of both levels run on release 4.0's routed layouts with
an edit that changes no function: the partition's drives a spare inverter of
cluster 15 from ``spare_15_nand2_1``'s output, the gate that release 3.1 could
not use, and the top's connects two spare cells of one cluster. Each changed
layout is signed off in ``teq_partition_metal`` and ``teq_top_metal`` at
``--release``, frozen against release 4.0's layout, with no cell added,
removed, resized or moved and the base layers equal. With every spare output
kept clear, an edit only reroutes the nets it changes, so the bound is 10
rerouted nets at each level. A rehearsal is not a revision, so it leaves
``INFO`` bits 7:4 at 4.

Bench
~~~~~

The bench is not locked for this release. Every run and check of release
3.1's bench stays in, none weakened, and the record "Release 4.0" lists the
changes run by run.

Ten-candidate derivative
------------------------

The requirements accept 6 to 10 candidates per line, and release 4.0 uses 7.
The derivative is a second product of the same RTL with ten candidates per
line, signed off at 115 MHz in the configurations ``teq_partition_c10`` and
``teq_top_c10``. Its partition has ten lanes and three coefficient memories in
an outline of its own, and its top places four such partitions in an outline
of its own. The seven-candidate product's netlists, layouts and rehearsal
must come out with the sha256 of release 6.0's build (``make
release-6.0-equal``), whose partition files are release 4.0's.

``make PRODUCT=c10 ...`` builds the derivative in ``build/teq_partition_c10``
and ``build/teq_top_c10`` from its own design files, constraints and flow
settings (``flow/teq_partition/c10.tcl``, ``flow/teq_top/c10.tcl``).

RTL
~~~

The RTL is release 4.0's. ``CANDIDATES`` of ``teq_partition`` and ``teq_top``
now defaults to the define ``TEQ_CANDIDATES``, which is 7 unless a design file
sets it, and the derivative's design files set 10. Release 4.0's design files
set nothing, so every module sees 7 as before, and synthesis of release 4.0's
files gives netlists with the same sha256 as release 4.0's. Everything else
that the count changes was already written for 6 to 10: the lanes, the number
of coefficient memories, the probe filter's memory select, the delay
registers, the target slots, ``INFO`` bits 3:0, the sweep's last candidate and
the score memory's layout of 16 scores a line.

Memories
~~~~~~~~

The partition holds five SRAMs and the chip 4 x 5 + 3 = 23. Coefficient
memories 0 and 1 hold candidates 0 to 7 as in release 4.0. Coefficient memory 2
holds candidates 8 and 9 in its local lanes 0 and 1. Local lanes 2 and 3 do not
exist, so their slots in the Slot table stay idle and their words (address
bits {slot} = 2 and 3) are never used, half the macro. The history, target,
score and accumulator memories do not change.

.. list-table:: Accesses of coefficient memory 2 in one pass
   :header-rows: 1

   * - Access
     - Slots
     - Count
   * - read of a working word (training passes)
     - 0, 2, 8, 10, 16, 18, 24, 26
     - 8
   * - write back of a working word (training passes)
     - 7, 9, 15, 17, 23, 25, 31, 33
     - 8
   * - probe read, when the line selects candidate 8 or 9
     - 32, 34, 36, 38
     - 4
   * - capture write, when that selection is a pending ``test``
     - 39 to 42
     - 4
   * - idle
     - the rest
     - 20 or more

The kit has no 128x64 macro. A 256x32 (416.64 um wide against 784.48 um)
would hold two taps a word, so candidates 8 and 9 would need 16 reads and 16
write-backs, and a pass whose probe and capture fall in that memory 8 probe
reads and 8 capture writes: 48 accesses in a 44-slot pass. The derivative
therefore takes the 256x64 with half its words unused.

Slots, address map and firmware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass keeps 44 cycles and the selection latency 14 cycles, since neither
depends on the count. The target memory reads ``d`` for candidate ``c`` in
slot 20 + ``c``, so slots 20 to 29 are reserved in every pass and firmware
has the other 34. A ``TARGET`` access that arrives in slot 20 waits until
slot 30, so firmware's worst wait for a free target slot is 10 cycles at ten
candidates (7 in release 4.0), which the bench's ``firmware`` run measures
under the workload.

At the top nothing moves. ``DELAY[c]`` of partition ``p`` stays at word
``c`` of the partition's register page for ``c`` = 0 to 9. The score memory
window keeps eight words a line, of which words 0 to 4 hold candidates 0 to 9.
A sweep issues ``test 0`` to ``test 9`` and then ``chosen b``, and ``BEST[L]``
bits 19:16 carry candidates up to 9. ``INFO`` bits 3:0 read 10 at the top and in
every partition.

Layout revision
~~~~~~~~~~~~~~~

The derivative is a new base layout with the function of release 4.0 at ten
candidates, so by the rule of section Layout revision its ``INFO`` bits 7:4
read 4. Firmware tells it from release 4.0 by bits 3:0, which read 10 in place
of 7, and reads the revision of either product from bits 7:4. The revision
counts each product's metal-only revisions from there: the derivative's first
would read 5, as release 4.0's first would.

Size and floorplan
~~~~~~~~~~~~~~~~~~

Synthesis at ten candidates against the derivative's 115 MHz constraints gives
21,892 cells at the partition (3,173 registers, 337,154 um2 of cells) and
23,730 at the top (4,431 registers). The plan counts 22,000 and 24,000 cells,
and the cell ceilings of the derivative's limits are twice that.

.. list-table:: Partition area at the floorplan stage (um2)
   :header-rows: 1

   * - Item
     - Release 4.0
     - Derivative
   * - cells of the scan netlist as it enters placement
     - 301,737
     - 383,332
   * - SRAMs
     - 259,797 (four)
     - 352,978 (five)
   * - halos (10 um beside, 5 um above and below each SRAM, inside the core)
     - 16,700
     - 25,800
   * - core
     - 1314.24 x 778.68 = 1,023,372
     - 1494.24 x 910.98 = 1,361,223
   * - starting utilization
     - 54.9%
     - 54.1%

The partition has no channel besides the halos, since the gap between the two
SRAMs of a strip is one halo wide. The top's two channels between the
partitions of a column cover 2 x 1500 x 40 = 120,000 um2 (105,600 in release
4.0).

The top must stay about 1.4 times as wide as tall. Its width is two partitions
and the 300 um spine, and its height the 440 um strip, two partitions and the
40 um channel, so a partition of width ``W`` and height ``H`` gives a top of
(2 ``W`` + 305.76) x (542.64 + 2 ``H``) um. With the 1.36 mm2 core that 54%
asks for, 1.4 to 1 needs ``W`` of about 1500 um. Release 4.0's 1320 um width
would need a 1036 um partition, a 2614 um tall top and so a 3660 um wide one,
which would leave about 1.9 mm2 of the top empty. The derivative's partition is
therefore 1500 x 910.98 um (241 rows), and its top 3305.76 x 2364.60 um (1.398
to 1) with release 4.0's 62.64 um north margin.

In the partition, coefficient memory 0 and the target memory lie along the
north edge and coefficient memory 1 and the history memory along the south
edge, as in release 4.0. Coefficient memory 2 lies across the middle of the
lane band at its west edge, mirrored with its pins up, so that lanes 8 and 9
sit between it and coefficient memory 0 and the band's east part stays open to
the control column and the ports. Every SRAM's pins face the lanes that it
serves: those of the edge strips face the middle of the core, and those of
memory 2 face up into the band's north half, where the placer puts lanes 8 and
9 (their registers lie at y = 548 to 714 um in the routed partition). The
floorplan check holds each SRAM to that rule (``make PRODUCT=c10
check-floorplan``) and fails on memory 2 turned with its pins down (``make
PRODUCT=c10 check-floorplan-bad``). The 120 pins keep release 4.0's heights on
the east edge (``scripts/move_pins.py`` carries them over), so the partition's
pin order and pin table equal release 4.0's.

At the top, partitions 0 and 2 form the west column in R0 at x = 2.88 um and
partitions 1 and 3 the east column in MY at x = 1802.88 um, with rows at y =
440 and 1390.98 um. The 400 um fuse square stays empty at the southwest
corner, and the channel between the partitions of a column is 40 um and holds
no cells. The samples enter on the west edge at release 4.0's heights, the FFT
bins and probes leave on the east edge at release 4.0's heights, and APB, scan,
clock and reset sit on the north edge over the spine, 180 um east of release
4.0's places because the spine moved east by that much. The score unit's SRAMs
stay along the south edge east of the fuse square. Partitions route on Metal1
to Metal5 with their grid on Metal5 and TopMetal1, and the top routes to
TopMetal1 with power on TopMetal1 and TopMetal2, as in release 4.0.

Budgets
~~~~~~~

The trial top placement of the derivative (``make PRODUCT=c10 budgets-top``)
gives the top's share at every partition port. Every share lies at least
1.26 ns inside release 4.0's 115 MHz budget for that port, so the derivative
keeps those budgets in both modes (Port budgets document, section
"Ten-candidate derivative"). The budgets rest on one trial placement, and flat
timing of the routed levels in both modes judges every crossing of all four
instances against them. Partition 0, in the northwest, is farthest from the score unit:
its selection pins lie 1,166 um north of the score strip, 132 um further than
in release 4.0. Its probe outputs need 4.259 ns of the 6.1 ns budget, its
``prb_ready`` 2.272 of 4.3 ns and its ``sel_ready`` 2.730 of 4.3 ns, the
largest shares at those ports of any instance. The selection inputs need at
most 0.648 ns of 4.3 ns at any instance, since the placer puts the last
register of each selection link near the partition's pins.

Power
~~~~~

The goals keep release 4.0's energy per candidate and sample: 16.5 mW x 10 / 7
= 23.57 mW for the partition and 84.0 + 4 x 7.07 = 112.3 mW for the top, on
the bench's workload run at 115 MHz. The estimate scales release 4.0's power by
unit (sign-off's power check of release 4.0's partition, 15.96 mW) with the
work that each unit does at ten candidates.

.. list-table:: Partition power estimate (mW)
   :header-rows: 1

   * - Unit
     - Release 4.0
     - Scale
     - Derivative
   * - coefficient memories and their ports
     - 5.88
     - 10 / 7 lanes' accesses
     - 8.41
   * - lanes
     - 2.42
     - 10 / 7
     - 3.46
   * - combinational logic (mostly the lanes)
     - 2.68
     - 10 / 7 for three quarters
     - 3.54
   * - clock tree
     - 2.05
     - 3,173 / 2,559 registers
     - 2.54
   * - history, target and the rest
     - 2.93
     - unchanged
     - 2.93
   * - total
     - 15.96
     -
     - 20.9

The top's estimate is four partitions at 20.9 mW and the top's own 14.4 mW of
release 4.0, 97.9 mW. The top's own cells are taken as unchanged, although its
die is 26% larger, so the longer spine links and clock wires are not in the
estimate. The top's configuration counts each partition at the power that the
partition's own sign-off measured, rounded up, and ``make macro-power`` holds
every top configuration of both products to that figure. The record "Ten-candidate derivative" sets the measured
figures beside these.

What is not built
~~~~~~~~~~~~~~~~~

The derivative has no 130 MHz grade and no metal-only rehearsal, and neither
is run. Its spare cells and revision cells follow release 4.0's rules, and the
spare checks run on both of its layouts, so a metal change is possible.
