Lowick-NFC specification
========================

Lowick-NFC is a 16-stream nonlinear frequency-compression processor for
hearing-aid streamers. Each stream's spectrum is analysed every 8 samples,
its components are moved to the frequencies that the listener's table gives,
and the stream is resynthesized by overlap-add. Audio enters and leaves on TDM
serial ports and configuration arrives on a daisy-chained register ring. The
chip is built in IHP SG13G2 with a 52-pad ring, nine SRAMs and about 51,000
logic cells, clocked at 120 MHz.

This document is the specification that the RTL, the reference model in ``model/`` and the
testbench are written from. Ports and registers are tabulated in the interface
document (``doc/interface.rst``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Rate
     - Clocks
   * - ``clk``
     - 120 MHz (8.333 ns), at least 53 MHz (see Schedule)
     - the whole datapath, the scheduler, the configuration registers and BIST
   * - ``tdm_bclk``
     - 4.096 MHz (244.14 ns)
     - ``tdm_rx`` (rising edge) and ``tdm_tx`` (falling edge)
   * - ``ring_clk``
     - 10 MHz (100 ns)
     - ``ring_if`` (rising edge)

The three clocks are asynchronous to each other. Every crossing is a two-flop
synchronizer on a toggle or a level. Data crosses in a register that is held
stable while the synchronized toggle announces it. Crossing paths are bounded
at 8.0 ns, one core period less margin.

Resets
~~~~~~

``rst_n`` asserts asynchronously in all three domains and is released through
a synchronizer in each domain. Its minimum low time is 1 us, which covers four
``tdm_bclk`` periods, ten ``ring_clk`` periods and the two-stage release in
every domain.

Two soft resets sit in the ring domain's control register (``CONTROL``, see the
interface document):

* ``CORE_RESET`` resets the core domain alone. The request is synchronized to
  ``clk`` in both directions. One cycle after the synchronized request, every
  SRAM enable is low, and the core registers enter reset in the following cycle,
  so an access in flight is never cut by an asynchronous clear. While the core
  is in reset, and until its memory clear has finished, the ring answers every
  core command with status ``NOT_READY``. The tables are kept.
* ``TDM_RESET`` resets ``tdm_rx`` and ``tdm_tx`` alone. Their shift registers,
  bit counters and sync-error state are cleared and the outputs drive 0 until
  the next frame sync.

A soft reset lasts as long as its bit is 1. The host must hold it for at least
one ring frame (49 ``ring_clk`` edges), so the command after the one that sets
it may clear it. ``CORE_RESET`` needs 4 ``clk`` cycles of it for the request
synchronizer and quiesce cycle, and ``TDM_RESET`` two ``tdm_bclk`` periods.
The core's ready level rises only after its memory clear.

Because ``rst_n`` clears the core asynchronously, an SRAM access in flight can
be cut. After ``rst_n`` the host must therefore reload the tables. After
``CORE_RESET`` alone it need not.

Ready levels and toggle crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain sends a ready level to its partners. A domain is ready when it is out
of reset and its synchronizers have settled. The core is ready only after its
memory clear. A receiver takes an event only while the sender's synchronized
ready is 1. While it is 0, and during the receiver's own reset and for seven
cycles after it (the toggle path is four flops deep), the receiver copies the sender's synchronized toggle into its
own seen register. Each toggle is synchronized through two more flops than the
ready level that masks it, so a sender's reset always drops the ready level at
the receiver before the cleared toggle arrives. A reset of one domain alone
therefore never creates or loses a transfer. Transfers caught by a reset are
dropped as a whole: a frame is not taken, and a ring command is answered
``NOT_READY``. Note that a core command whose response is cut by a core reset
is also answered ``NOT_READY``, although it may have been executed, so the host
must read back what it wrote when a command that overlapped a reset matters.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - Clocks
     - Notes
   * - ``func``
     - 0
     - all three at their rates
     - normal operation
   * - ``shift``
     - 1
     - ``clk`` at 25 MHz clocks every flop
     - ``scan_en`` live; clock muxes replace ``tdm_bclk`` and ``ring_clk`` by
       ``clk``; reset synchronizers bypassed; clock gates forced on
   * - ``bist``
     - 0
     - as ``func``
     - BIST select held at 1; every SRAM runs from its BIST port at 120 MHz

In test mode every domain's reset comes from ``rst_n`` alone and the soft-reset
bits are held inactive, so shifting a 1 through them resets nothing.

TDM serial ports
----------------

Each direction has four data lanes. A frame is 128 bit periods long and carries
four 32-bit slots on each lane. Slot ``k`` of lane ``L`` carries stream
``4L + k``. Data is launched on the falling edge of ``tdm_bclk`` and sampled on
the rising edge, at both ends. ``tdm_fsync`` is high for one bit period and is
sampled high at the rising edge that samples bit 31 of slot 0 (the first bit of
the frame). Bits go most significant first.

Samples are the top 16 bits of each 32-bit slot, in two's complement. Input
bits 15 to 0 are ignored and output bits 15 to 0 are 0.

``tdm_rx`` checks that each frame sync arrives exactly 128 bit periods after
the previous one. A frame sync at another position, or a missing one, is a sync
error: the error is counted, ``SYNC_ERROR`` is set in ``IRQ_STATUS``, the
partial frame is dropped and the receiver realigns to the next frame sync.
After a reset the receiver waits for a frame sync. Each complete frame is
copied into the sample holding register at the rising edge that samples its
last bit, and the frame toggle changes.

A frame sync at the wrong position starts a new frame at that position. A
missing frame sync unlocks the receiver, and the next frame sync locks it again
without a second error.

``tdm_tx`` launches bit ``j`` of a frame on the falling edge just before the
rising edge ``j`` at which the receiver samples it. At the falling edge that
launches bit 0 it copies all 16 samples of the output holding register into
its shift registers, if the core has written them since the last copy, and
changes its copy toggle. Otherwise the frame carries zeros. A frame that
carries zeros does not take the holding register, so the samples in it leave in
the next frame. The first frame after a TDM reset or a sync error carries zeros,
except bit 0 of a frame that starts at a misplaced frame sync, which carries the
interrupted frame's bit. A TDM reset cuts the frame being sent.

Frame events and latency
~~~~~~~~~~~~~~~~~~~~~~~~

A frame event is the core's view of one received frame. Frame events are
numbered ``F = 0, 1, 2, ...`` from the first frame event after the core became
ready. At frame event ``F`` the core, in this order:

1. reads and clears the 16 output samples of overlap-add position ``F mod 128``
   and writes them into the output holding register, once ``tdm_tx`` has copied
   the previous contents;
2. writes the 16 new samples ``x_s[F]`` into the history at position
   ``F mod 128``;
3. processes streams ``2f`` and ``2f + 1``, with ``f = F mod 8``, if they are
   enabled.

Samples read at frame event ``F`` leave in the second frame after the frame
that carried ``x[F]``. The overlap-add sum of sample time ``t`` is complete at
frame event ``t + 128``, so the output sample of time ``t`` leaves in frame
``t + 130``, in the same slot and lane as its input. The resynthesized phases
run freely from the memory clear, so an impulse does not show this latency. The
bench checks it by comparing every slot with the model. Frames that arrive while the
core is not ready are received and dropped, and output frames then carry 0.

Register ring
-------------

The ring carries one 48-bit frame per part from ``ring_din`` to ``ring_dout``.
At each rising edge of ``ring_clk`` with ``ring_frame`` low, the 48-bit stage
shifts by one bit: ``ring_din`` enters at bit 0 and ``ring_dout`` is bit 47.
At a rising edge with ``ring_frame`` high the stage does not shift. Its contents
are taken as a command, and the stage is loaded with the response to the
previous command. For a chain of ``P`` parts the host shifts ``48 P`` bits,
first the frame for the last part, and then raises ``ring_frame`` for one edge.

.. list-table:: Frame
   :header-rows: 1

   * - Bits
     - Command
     - Response
   * - 47:46
     - operation: 0 no operation, 1 write, 2 read, 3 segment fill
     - status: 0 ``OK``, 1 ``NOT_READY``, 2 ``ERROR``, 3 ``BUSY``
   * - 45:32
     - address
     - address of the command answered
   * - 31:0
     - data
     - read data, else the data of the command answered

A command is executed after the frame edge that takes it. Its response is the
one loaded at the next frame edge. A command whose execution has not ended by
then is answered ``BUSY`` and still completes. The host must allow 49 edges
between frame edges, so a table write or read, which takes at most 200 core
cycles, always completes. A segment fill of 256 entries takes at most 600 core
cycles and may need a no-operation frame between it and the next command. A
command to an address that does not exist, a write to a read-only register, a
segment fill to a register address and a table access while BIST runs are
answered ``ERROR`` and change nothing. The response to a no-operation is status
``OK`` with zero address and data, and the first response after ``rst_n`` is
that of a no-operation. ``NOT_READY``, ``ERROR`` and ``BUSY``
answers carry the command's own address and data.

A core command is answered ``BUSY`` when its response has not come back by the
next frame edge. It still completes and its late response is discarded. A core
command that arrives while the previous one is still executing is not sent and
is answered ``NOT_READY``. After ``rst_n`` rises the host must wait two
``ring_clk`` edges before it shifts, because earlier bits are lost in the reset
synchronizer.

Addresses 0x0000 to 0x0FFF are table entries: bits 11:8 select the stream and
bits 7:0 the entry. Addresses 0x2000 and up are registers (interface document).
``CONTROL`` and ``ID`` are answered by the ring domain itself, even while the
core is in reset. Every other address goes to the core.

A segment fill writes ``FILL_COUNT`` entries (1 to 256) from the addressed
entry upwards, stopping after entry 255 of that stream. Entry ``i`` of the run
(``i = 0`` at the address) receives ``start + i * step`` saturated to 0 to
65535, where ``start`` is data bits 31:16 (unsigned) and ``step`` is data bits
15:0 (signed), both in 1/1024 bin.

Table accesses and remap reads meet on the table memories. The core gives the
remap unit priority. A table write waits for a cycle in which remap does not
read the tables, and at most 120 cycles pass before it is written. A table write
therefore takes effect for the next stream frame that starts after it completes;
a stream frame that is in progress when it is written may read either value.

Signal processing
-----------------

All arithmetic is in two's complement integers. ``>>`` is an arithmetic shift
right (floor). ``sat16(v)`` clamps to -32768 to 32767 and ``satu16(v)`` to 0 to
65535. ``round15(v)`` is ``(v + 16384) >> 15``. Phases are 16 bits of a turn
(0x4000 is 90 degrees) and wrap modulo 65536. Constants come from the package
``rtl/nfc_constants_pkg.sv``, which ``model/gen_constants.py`` writes.

Constants
~~~~~~~~~

* Analysis window ``WA[n] = round(32767 * h[n])`` and synthesis window
  ``WS[n] = round(32767 * h[n] / 3)``, ``n = 0..127``, with the periodic Hann
  window ``h[n] = 0.5 - 0.5 cos(2 pi n / 128)``. With a hop of 8 the sum of
  ``h^2`` over the 16 overlapping frames is 6, and the synthesis path has a
  gain of 1/2 (below), so an unmodified spectrum would be rebuilt with a gain
  of 1. The phase-vocoder resynthesis spreads a steady tone over two target
  bins, and the model measures a gain of 1.18 to 1.33 for tones through an
  identity table (``test_tones_near_centre_keep_frequency``).
* FFT twiddles ``C64[k] = round(32767 cos(2 pi k / 64))`` and
  ``S64[k] = round(32767 sin(2 pi k / 64))``, ``k = 0..31``.
* Split and merge twiddles ``C128[k] = round(32767 cos(2 pi k / 128))`` and
  ``S128[k] = round(32767 sin(2 pi k / 128))``, ``k = 0..63``.
* CORDIC angles ``ATAN[i] = round(65536 atan(2^-i) / (2 pi))``,
  ``i = 0..ITERATIONS-1``, and the gain correction ``KINV = 39797``
  (``round(65536 * 0.6072529350)``).

``round`` is round half away from zero.

Analysis
~~~~~~~~

1. Window. The frame of stream ``s`` processed at frame event ``F`` holds
   ``x[n] = x_s[F - 127 + n]``, ``n = 0..127``. History positions not yet
   written read 0. ``y[n] = round15(x[n] * WA[n])``.
2. Pack. ``z[m] = y[2m] + j y[2m+1]``, ``m = 0..63``.
3. FFT. A 64-point radix-2 decimation-in-time FFT on ``z`` in bit-reversed
   order, 6 stages. Stage ``r = 0..5`` pairs words ``a`` and ``b`` at distance
   ``2^r`` and uses the twiddle ``W = C64[t] - j S64[t]`` with
   ``t = (position of a within its group) * 2^(5-r)``. Each butterfly computes

   * ``p_re = round15(b_re * C64[t] + b_im * S64[t])``
   * ``p_im = round15(b_im * C64[t] - b_re * S64[t])``
   * ``a' = sat16((a + p) >> 1)`` and ``b' = sat16((a - p) >> 1)``, on the real
     and imaginary parts separately.

   The output ``Z[k]``, ``k = 0..63``, is in natural order and scaled by 1/64.
4. Split into bins ``k = 0..63`` with ``m = (64 - k) mod 64``:

   * ``e_re = (Z_re[k] + Z_re[m]) >> 1``, ``e_im = (Z_im[k] - Z_im[m]) >> 1``
   * ``o_re = (Z_im[k] + Z_im[m]) >> 1``, ``o_im = (Z_re[m] - Z_re[k]) >> 1``
   * ``t_re = round15(o_re * C128[k] + o_im * S128[k])``,
     ``t_im = round15(o_im * C128[k] - o_re * S128[k])``
   * ``X[k] = sat16((e + t) >> 1)``, on real and imaginary parts.

   ``X`` is the 128-point DFT of ``y`` divided by 128. Bin 64 is dropped.
5. Vectoring CORDIC on each ``X[k]``, internal width 20 bits, with two guard
   bits (``xr = 4 X_re``, ``xi = 4 X_im``):

   * if ``xr < 0``: ``x = -xr``, ``y = -xi``, ``z = 0x8000``; else
     ``x = xr``, ``y = xi``, ``z = 0``.
   * for ``i = 0..ITERATIONS-1``: if ``y >= 0``: ``x, y, z = x + (y >> i),
     y - (x >> i), z + ATAN[i]``; else ``x, y, z = x - (y >> i),
     y + (x >> i), z - ATAN[i]``.
   * magnitude ``A[k] = satu16((x * KINV + 2^17) >> 18)``, phase
     ``P[k] = z mod 65536``.

   Without the guard bits the floor of each shift grows a bin that holds -1
   LSB of rounding noise to a magnitude of 7 with a fixed phase. Such bins then
   estimate exact bin frequencies and put spurious tones at 0, 4, 8 and 12 kHz
   and retune weak parts of real tones.
6. Floor rule (release 1.1, see `Floor rule`_): ``A[k] = 0`` if
   ``A[k] < FLOOR``, with ``FLOOR = 3``. The phase ``P[k]`` is kept as it is.

Frequency estimate
~~~~~~~~~~~~~~~~~~

For each bin ``k`` of stream ``s``, with ``Q[k]`` the phase that the stream's
previous frame stored for that bin (0 after the memory clear):

* ``d = wrap16(P[k] - Q[k] - 4096 k)``, where ``wrap16`` maps to -32768 to
  32767. A bin advances by ``k/16`` of a turn per hop of 8 samples.
* Frequency in 1/1024 bin: ``fq = 1024 k + (d >> 2)``.
* Table index in quarter bins: ``idx = fq >> 8`` and residual
  ``res = fq & 255``. If ``k = 0`` or ``fq < 0``: ``idx = 0, res = 0``. If
  ``idx >= 255``: ``idx = 255, res = 0``. The residual saturates together with
  the index, so entry 256, which does not exist, never carries weight.
* ``Q[k]`` is replaced by ``P[k]``.

Remap and target accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bins are taken in increasing ``k``. For each bin:

* Interpolate the table ``T`` of stream ``s``:
  ``tgt = T[idx] + (((T[idx+1] - T[idx]) * res + 128) >> 8)`` where
  ``T[256]`` is taken as ``T[255]``. ``tgt`` is 6 integer and 10 fraction bits
  of a bin.
* Target bins ``b0 = tgt >> 10`` and ``b1 = b0 + 1``, fraction
  ``fr = tgt & 1023``.
* Addends ``u0 = (A[k] * (1024 - fr)) >> 10`` and ``u1 = (A[k] * fr) >> 10``,
  16-bit integers.
* Accumulator ``M[b]`` (20 bits, 0 at the start of each stream frame):
  ``M[b0] = min(M[b0] + u0, 2^20 - 1)``, and likewise ``b1`` with ``u1``. A
  target bin of 64 or more is dropped.
* Target frequency ``TF[b]`` and flags ``V[b]`` (written this frame) and
  ``L[b]`` (locked upper bin of a pair), all cleared at the start of each stream
  frame. With ``M`` the value before this bin's add:
  ``w0 = u0 > M[b0]`` and ``w1 = u1 > M[b1]`` (``w1 = 0`` if ``b1 >= 64``).
  If ``w0``: ``TF[b0] = tgt``, ``V[b0] = 1``, ``L[b0] = 0``. If ``w1``:
  ``TF[b1] = tgt``, ``V[b1] = 1``, ``L[b1] = w0``. A source bin whose addend
  is smaller than what a target bin already holds therefore does not move that
  bin's frequency, so weak or silent bins never retune a strong tone.

Synthesis
~~~~~~~~~

For each target bin ``b = 0..63`` in order, with ``R[b]`` the synthesis phase
that the stream's previous frame stored (0 after the memory clear):

* Frequency ``g = TF[b]`` if ``V[b]``, else ``1024 b``.
* Phase ``R'[b] = (R[b] + 4 g) mod 65536``, with two exceptions. If ``L[b]``:
  ``R'[b] = (R'[b-1] + 0x8000) mod 65536``, half a turn from the lower bin
  of its pair so that the pair does not cancel. If ``U[b]``:
  ``R'[b] = (R[b+1] + 4 g + 0x8000) mod 65536``, so that the pair advances
  from the stored phase of its upper bin. ``U[b]`` holds where ``L[b+1]``,
  ``TF[b] >> 10 = b`` and ``M[b+1] > M[b]`` all hold, with ``M`` the sums at
  the end of the stream frame's accumulation, so ``U[63]`` is 0
  (release 1.2, see `Pair rule`_; release 1.0 and 1.1 have no ``U``). ``R[b]`` is replaced by
  ``R'[b]``.
* Rotation phase ``r[b] = R'[b]``, except for target bin 0 where source bin 0
  was the last source bin to win it (``w0`` with ``b0 = 0``) and ``L[1] = 0``.
  That bin is rotated by ``r[0] = 0x8000`` if the phase ``P[0]`` of source bin
  0 in the same stream frame lies in 0x4000 to 0xBFFF, else by ``r[0] = 0``
  (release 1.1, see `Floor rule`_; release 1.0 always rotates by ``R'[0]``).
  ``R[0]`` is still replaced by ``R'[0]``.
* Rotation CORDIC, internal width 20 bits, with ``m = satu16(M[b])``:

  * quadrant: if ``r[b]`` is in 0x4000 to 0xBFFF, ``z = r[b] - 0x8000``
    and ``neg = 1``, else ``z = r[b]`` as a signed 16-bit value and ``neg = 0``;
  * ``x = (m * KINV + 32768) >> 16``, ``y = 0``;
  * for ``i = 0..ITERATIONS-1``: if ``z >= 0``: ``x, y, z = x - (y >> i),
    y + (x >> i), z - ATAN[i]``; else ``x, y, z = x + (y >> i),
    y - (x >> i), z + ATAN[i]``;
  * ``Y[b] = sat16(x) + j sat16(y)``, negated first if ``neg``.

* Merge, ``k = 0..63``, with ``Y[64] = 0``, ``Y_im[0]`` taken as 0 and
  ``m = 64 - k``. Bin 0 of a real signal is real, and its imaginary part would
  otherwise appear at the Nyquist frequency (16 kHz).

  * ``e_re = (Y_re[k] + Y_re[m]) >> 1``, ``e_im = (Y_im[k] - Y_im[m]) >> 1``
  * ``d_re = (Y_re[k] - Y_re[m]) >> 1``, ``d_im = (Y_im[k] + Y_im[m]) >> 1``
  * ``o_re = round15(d_re * C128[k] - d_im * S128[k])``,
    ``o_im = round15(d_re * S128[k] + d_im * C128[k])``
  * ``Z'[k] = sat16(e_re - o_im) + j sat16(e_im + o_re)``

* IFFT. The same 64-point decimation-in-time structure as the FFT on ``Z'`` in
  bit-reversed order, with ``W = C64[t] + j S64[t]`` and no scaling:

  * ``p_re = round15(b_re * C64[t] - b_im * S64[t])``
  * ``p_im = round15(b_im * C64[t] + b_re * S64[t])``
  * ``a' = sat16(a + p)`` and ``b' = sat16(a - p)``.

  The output ``z'[m]`` unpacks to ``v[2m] = z'_re[m]`` and
  ``v[2m+1] = z'_im[m]``, which is half the windowed frame for an unmodified
  spectrum.
* Window and overlap-add: ``w[n] = round15(v[n] * WS[n])`` is added into the
  32-bit overlap-add sum of stream ``s`` at position ``(F + 1 + n) mod 128``,
  which is sample time ``F - 127 + n``.
* Read-and-clear: at frame event ``F`` the sum at position ``F mod 128`` is read,
  ``sat16(sum)`` is the output sample for time ``F - 128``, and the sum is
  cleared.

A tone keeps its frequency through an identity table (``T[i] = 256 i``, the
table entry in 1/1024 bin for quarter bin ``i``), because the synthesis phase
of one bin of its pair advances by the estimated frequency: the bin of the pair
that holds more of the tone, which is the tone's own bin. A tone on or near a
bin centre keeps that bin whichever pair its estimate falls in from frame to
frame, from an input amplitude of 60 LSB (-55 dBFS) up (see `Pair rule`_,
Level). This holds from release 1.2 on. Release 1.0 and 1.1 move a tone that
sits on a bin centre.

Floor rule
~~~~~~~~~~

Release 1.1 adds two steps to release 1.0's arithmetic: source bins whose
magnitude is below ``FLOOR = 3`` are silent (analysis step 6), and target bin 0,
where source bin 0 owns it, is rotated by the sign of source bin 0 rather than
by an advanced phase (synthesis). Both are fixed: no configuration register
sets them, so they have no reset value, and no stream can turn them off.

Reason. Through an identity table a 1,156 Hz tone at amplitude 8,000 gave
lines of 16 to 23 LSB at 0, 4, 8 and 12 kHz in release 1.0, about 54 dB below
the tone and audible at a listener's gain in quiet passages. The model shows
two causes:

* Quiet bins. After the vectoring guard bits a bin far from any signal still
  holds a magnitude of 0, 1 or 2 from rounding alone (in that case 2,098 of
  4,080 far bins held 2, and none held more). Such a bin takes no frequency
  from a neighbour, so its target bin advances by ``4096 b`` a hop, a whole
  number of turns every 16 hops: all of them add up in phase at the hop rate
  (4 kHz) and its harmonics. Taking a magnitude under 3 as 0 leaves 0.1 to
  0.2 LSB at 4, 8 and 12 kHz.
* Bin 0. Source bin 0 is real, and the tone's leakage into it changes sign from
  frame to frame. Its frequency is not estimated (``idx = 0``), so its target
  bin's phase never advances, and release 1.0 rebuilt it with one sign: the
  leakage is rectified into a DC line (18 LSB here, whatever the threshold up
  to 8). Rotating target bin 0 by the sign of ``X[0]`` rebuilds it with its
  sign (``P[0]`` lies in 0x4000 to 0xBFFF exactly when ``X_re[0] < 0``, and a
  bin with ``X[0] = 0`` has magnitude 0). The same rectification gave a 250 Hz
  tone at amplitude 8,000 a DC line of 3,415 in release 1.0 and none in
  release 1.1, measured as in ``test_low_tone_makes_no_dc``.

The sign is used only where source bin 0 owns target bin 0. Where a table
moves other source bins onto bin 0 (a table that shifts the spectrum down, or
one that inverts it), their advanced phase is the right one, and so it is where
bin 0 is the lower bin of a locked pair, which must stay half a turn from bin
1. Applying the sign there too cost a 9,250 Hz tone moved to 98 Hz 5.6 dB and
a 550 Hz tone moved to 50 Hz 12 dB, and added a DC line. With the ownership
condition these cases stay within 1% of release 1.0
(``test_bin0_sign_only_for_source_bin0``).

Threshold. ``FLOOR`` is the smallest value that removes the rounding floor
(magnitudes up to 2). The vectoring CORDIC gives no magnitude of 3 (it maps
``|X[k]|`` of 1 to 1 or 2, 2 to 2 and 3 to 4), so the smallest magnitude kept is 4,
and the rule removes only what the analysis cannot resolve: a tone keeps at
least one bin from an input amplitude of about 8 LSB (-72 dBFS) up. Below that, release
1.0's output at the tone's frequency was mostly its own floor lines. A larger
threshold would remove more of a weak tone's skirt and buys nothing against the
floor. The tone of amplitude 300 (model check ``test_weak_bins_keep_tone``) has
bins of up to 70 and keeps its frequency.

Quiet signals. The rule is a gate on every bin, so broadband input whose bins
sit at the floor is gated too. In the model, white noise keeps its level within
0.4 dB at 80 LSB RMS (-52 dBFS) and loses 3.8 dB at 40 LSB and 15 dB at 20 LSB,
and clicks of 100 LSB every 96 samples are removed while clicks of 300 LSB lose
8 dB (``test_quiet_noise_is_gated``). Release 1.0's output at these levels was
21 to 33 LSB RMS of its own floor lines whatever the input, so it carried no
more of the signal. The gate acts below about -50 dBFS for noise, where
release 1.0 gave noise and lines alike.

Resets and fades. After a memory clear every history sample and stored phase
is 0, so the first frames of a stream hold bins of magnitude 0, and the rule
changes nothing there. A fade from or to silence is gated while its bins are
quiet, and then follows the output of the same arithmetic without the floor
rule. In the model, with a 1,156 Hz tone of up to 4,000, every block of 128
samples whose RMS exceeds 200 LSB is within 1.5% of that output for fades of
1,000 and 6,000 samples and a fade-out of 1,500 samples (the check allows 3%).
Quieter blocks are lower, by 5.5 to 7% at 109 to 118 LSB, 29% at 47 LSB and down
to silence at 12 LSB, so a fade-in starts later and a fade-out ends earlier
(``test_fades_follow``). For the same fades against release 1.0, see `Pair
rule`_. The sign of bin 0 is taken afresh in every
stream frame, so no state carries it from one frame to the next.

Where it acts. The threshold is applied in the frequency estimate unit as it
registers ``A[k]`` for the remap, so the remap, the accumulator flags ``w0`` and
``w1`` and the synthesis all see the silent bin as 0. The sign of ``P[0]`` is
registered beside it and held by the remap for the stream frame, which applies
it to the rotation request of target bin 0. The target accumulator records
whether source bin 0, always the frame's first add, was the last to win target
bin 0. Neither step adds a pipeline stage, a memory access or a cycle to the
frame.

Pair rule
~~~~~~~~~

Release 1.2 changes which bin of a locked pair sets the pair's phase. The pair
follows its stronger bin: where the sum ``M`` of the upper bin exceeds that of
the lower bin at the end of the stream frame's accumulation, the lower bin
starts from the stored phase of the upper bin, half a turn on, and the upper
bin, locked half a turn above it, advances from its own stored phase by the
target frequency. Elsewhere, a tie included, the lower bin leads, as in release
1.0 and 1.1. The rule is fixed: no register sets it.

Reason. The bin that holds most of a tone is the tone's own bin, and its stored
phase is the one that followed the tone in earlier frames. A neighbour that was
not locked to it advanced by its own target frequency, or by ``1024 b`` where
nothing wrote it, so its stored phase did not follow the tone. Release 1.0 and
1.1 let the lower bin lead every locked pair, which hands the tone's own bin to
such a neighbour whenever the estimate falls below the bin's centre:

* A 9,000 Hz tone (bin 36) at amplitude 3,000 gave ``tgt`` of 35.99, 36.00 and
  36.01 bins from frame to frame. At 35.99 bins the tone's source bin 36 adds 7
  to bin 35 and 741 to bin 36, and bin 35 wins, since it held nothing yet.
  Release 1.1 therefore locked bin 36 half a turn from bin 35, which carried 1%
  of the tone. The pair changed from frame to frame, so the tone's phase
  jumped. Through an identity table release 1.1 moved 5,000 Hz at amplitude
  6,000 (starting at 0.7 rad) to 4,874 Hz, 9,000 Hz at 3,000 to 8,874 Hz and
  15,000 Hz at 300 to 14,871 Hz (release 1.0: 4,882, 8,837 and 14,871 Hz).
* A weak tone's estimate moves by up to half a bin. A 1,497 Hz tone (bin
  5.988) at amplitude 60 gives its source bin 6 magnitudes of 14 to 17 and
  ``tgt`` of 5.50 to 6.36 bins from frame to frame. In the frames where the
  target falls in the pair (5, 6), bin 5 holds 3 to 8 and bin 6 14 to 21, and a
  lead taken from the target's place in the pair (the upper bin from
  ``fr = 768`` on) still gives the lead to bin 5 at ``fr`` = 511, 735 and 755.
  Bin 6 then steps back by 28 to 43 degrees about one frame in three, and
  such tones at 60 and 80 LSB leave 19 to 93 Hz low.

The sums decide both cases for the tone's own bin, wherever the target falls.
Release 1.2 keeps the three tones above within 0.5 Hz
(``test_centred_tone_keeps_frequency``). Over 135 tones from 0.2 bins below to
0.2 bins above five bin centres, at amplitudes of 300 to 12,000, the largest
error is 131 Hz in release 1.1 and under 5 Hz in release 1.2
(``test_tones_near_centre_keep_frequency``).

Level. Through an identity table, at every frame alignment that the model tried,
a tone keeps its frequency within 20 Hz from an input amplitude of 60 LSB
(-55 dBFS) up where it lies within 25 Hz (0.1 bin) of a bin centre:

* tones of 60 LSB on the 31 even bin centres from 500 to 15,500 Hz, twelve
  alignments each: within 15.3 Hz, and within 7.7 Hz at 70, 100, 150, 300
  and 1,000 LSB;
* tones of 60 and 80 LSB 3, 10 and 25 Hz above and below 16 bin centres, six
  alignments each: within 10.8 Hz;
* 1,497, 1,502, 2,497, 2,502 and 5,497 Hz at 60 LSB and 1,497 Hz at 80 LSB,
  twelve alignments each, which release 1.1 moves by 72 to 139 Hz, and 2,000 Hz
  at 100 LSB (``test_weak_tones_near_centre_keep_frequency``, and the bench's
  ``weak_tones`` run at the ports).

These figures are for one tone at the alignments named. Further from a centre
the level is higher. 50 Hz (0.2 bin) from a centre, tones of 100 LSB (-50 dBFS)
at three alignments stayed within 17.8 Hz and one more case left 20.1 Hz off;
at 60 LSB such tones leave up to 39 Hz off (release 1.1: up to 220 Hz). At 60
LSB and 0.3 bin above a centre they leave up to 47 Hz off, where release 1.1
gave up to 25 Hz, and 0.3 bin below up to 52 Hz (release 1.1: 64 Hz). A tone
halfway between two source bins that a table moves onto a centre is weak in
both, and behaves alike: 9.5 bins moved to 10.0 leave 23.8 Hz off at 100 LSB
(release 1.1: 18.6 Hz) and 11.7 Hz at 300 LSB. Below 60 LSB the
estimate itself wanders further: at 50 LSB 3 of 186 centred tones at six
alignments left more than 20 Hz off (up to 40 Hz), and at 40 LSB 11 (up to 55
Hz, 64 Hz at another alignment). The floor rule keeps a tone's bins from about
8 LSB up, so between 8 and 60 LSB a tone is kept but its frequency is not held
to 20 Hz. Two tones of equal level on adjacent bin centres pull each other:
at 1,000 and 3,000 LSB the lower leaves 11 to 36 Hz high and the upper 34 to
40 Hz low (release 1.1: 67 to 121 Hz off).

Fades against release 1.0. The 1,156 Hz tone of the floor rule's fade checks
lies at ``fr = 639`` in the pair (4, 5), so its pair now follows bin 5 where
release 1.0 followed bin 4. After a memory clear, where every stored phase is 0,
the first two blocks of the 1,500-sample fade-out differ from release 1.0 by
-3.5% and +10.8% (837 against 868 and 2,483 against 2,241 LSB RMS), and the
second block of the 1,000-sample fade-in by +2.5%. From the third block after
the clear on, every block above 200 LSB is within 2.2% of release 1.0
(``test_fades_follow`` allows 12% in the first two blocks and 3% after). No
requirement sets the comparison with release 1.0; the floor rule's own effect
on the fades is measured against the arithmetic without it (`Floor rule`_).

Where it acts. The flags of the target accumulator are those of release 1.1.
While the accumulator reads bin b + 1, its lock flag and its sum, compared with
the registered sum of bin b, give the lead of the pair (b, b + 1), which is
registered for the advance of bin b. Bin b meanwhile moves from the read
register to an advance register, so the phase advance follows the read by two
steps instead of one, and the phase memory's reads and writes move one step
later with it. The lower bin of a pair led by its upper bin starts its advance
from the stored phase of the bin above; for the last bin of a phase word that
phase is lane 0 of the next word, which the memory's output register already
holds in that cycle. One register stage of 35 bits and a 20-bit compare are
added and no memory access; the stream frame takes 781 cycles instead of 780.

Schedule
--------

A hop is 8 frame events, 30,000 core cycles at 32 kHz. Streams are processed
one at a time, in the order ``2f`` then ``2f + 1``. A stream's frame must take at
most 1,024 cycles from its start to its last overlap-add write, so the 16
streams use at most 16,384 cycles of a hop.

.. list-table:: One stream's frame
   :header-rows: 1

   * - Step
     - Unit
     - Plan
     - RTL
   * - window 128 samples, pack as 64 complex words
     - ``fft_engine``
     - 72
     - 39
   * - 64-point FFT, 6 stages of 32 butterflies
     - ``fft_engine``
     - 252
     - 228
   * - split into bins 0 to 63, one bin per cycle
     - ``fft_engine``
     - 42
     - 70
   * - vectoring, frequency estimate, table read, accumulate
     - ``cordic``, ``freq_est``, ``remap``
     - 94
     - 92
   * - synthesis phase advance, rotation
     - ``remap``, ``cordic``
     - 84
     - 82
   * - merge into 64 complex words
     - ``fft_engine``
     - 42
     - 70
   * - 64-point IFFT, last stage streamed to ``ola``
     - ``fft_engine``
     - 252
     - 260
   * - synthesis window and overlap-add
     - ``ola``
     - 72
     - 4 after the last sample
   * - total
     -
     - 910
     - 780 (781 in release 1.2)

The RTL column comes from the unit testbenches and the total from the chip
testbench's ``FRAME_CYCLES`` reading. The split sends one bin per cycle to the
CORDIC in increasing order, and the overlap-add follows the IFFT's last stage
as it is read out, so those passes overlap their neighbours.

``FRAME_CYCLES`` holds the longest stream frame and ``HOP_CYCLES`` the
largest number of busy cycles in any hop (8 consecutive frame events starting
at ``F mod 8 = 0``) since reset or since they were last written. The core is
busy from each frame event until the last of its streams ends, the event's own
read-and-clear, the wait for the output copy and the history write included.

Each frame event's work must end within a frame (31.25 us). With all 16
streams enabled a hop keeps the core busy for 13,094 cycles (``HOP_CYCLES`` of
the workload bench run; 13,110 in release 1.2), about 1,640 cycles an event, so ``clk`` must run at 53
MHz or more for every event to end within its frame and for the latency of 130
frames to hold. The part is specified and signed off at 120 MHz, where that work
takes 44% of the hop. With a slower ``clk``, where a pair of stream frames
outlasts a frame, ``OVERRUN`` is set (interface document) and output samples
leave late. The workload
bench reads both and prints them as ``FIGURE frame_cycles`` and
``FIGURE hop_cycles``.

After a reset of the core, the scheduler clears the history, both phase
memories and both overlap-add memories (512 cycles) before the core raises its
ready level. The tables are configuration and are not cleared.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word layout
   * - ``hist_mem``
     - 512x64 single port
     - address ``32 s + (p >> 2)``, sample at position ``p`` in bits
       ``16 (p & 3) + 15 : 16 (p & 3)``
   * - ``fft_buf0``, ``fft_buf1``
     - 256x32 two-port
     - 4 areas of 64 complex words, real part in bits 31:16
   * - ``ana_phase_mem``, ``syn_phase_mem``
     - 256x64 single port
     - address ``16 s + (k >> 2)``, phase of bin ``k`` in bits
       ``16 (k & 3) + 15 : 16 (k & 3)``
   * - ``table_mem0``, ``table_mem1``
     - 512x64 single port
     - entry group ``g = i >> 2`` of stream ``s`` at address
       ``32 s + (g >> 1)`` of ``table_mem0`` (even ``g``) or ``table_mem1``
       (odd ``g``), entry in bits ``16 (i & 3) + 15 : 16 (i & 3)``
   * - ``ola_mem0``, ``ola_mem1``
     - 512x64 single port
     - position ``p`` of stream ``s`` in ``ola_mem0`` (even ``p``) or
       ``ola_mem1`` (odd ``p``), address ``32 s + (p >> 2)``, sum in bits
       ``32 ((p >> 1) & 1) + 31 : 32 ((p >> 1) & 1)``

Every SRAM output goes straight into a register in its wrapper, and no logic
follows the SRAM output in that cycle. ``A_DLY`` and ``B_DLY`` are tied high.
The two-port buffers have no collision handling, so no cycle addresses one
word from both ports while either writes. The wrapper asserts this in
simulation. The split writes nothing and the merge writes every word through
port A.

Memory BIST
-----------

Writing 1 to bit 0 of ``BIST_CONTROL`` starts memory BIST. It clears the stream
enables and waits until the scheduler is idle, then runs March C- (up w0; up r0
w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all nine SRAMs at once through
their BIST ports at 120 MHz, with all-zero and all-one data words. The
functional ``MEN`` and ``BIST_MEN`` are held low for one cycle before and after
``BIST_EN`` changes. With the scheduler idle, ``BIST_DONE`` is set 5,120 March
cycles (10 operations on each of 512 addresses) plus at most 16 cycles of entry
and exit after the core executes the ``BIST_CONTROL`` write. While BIST runs,
table accesses are answered ``ERROR`` and frames are dropped, and sync errors
are still counted. When it ends,
``BIST_RESULT`` holds a fail bit for each SRAM, ``BIST_DONE`` and ``BIST_PASS``
are set, ``BIST_DONE`` raises the interrupt if enabled, and the scheduler
clears the working memories. March C- leaves the tables at zero, so the host
must load the tables again and enable the streams. Streams stay muted until
they are enabled.

A reset of the core (``rst_n`` or ``CORE_RESET``) clears ``BIST_RESULT`` and
``bist_pass`` with the rest of the core state. ``bist_pass`` is high while the
last BIST completed since that reset passed. It is launched on
``ring_clk``, so the host must keep ``ring_clk`` running while it watches
``bist_pass`` or ``irq``.

Test
----

Four scan chains of about equal length run from ``scan_in[3:0]`` to
``scan_out[3:0]``, stitched by placement. Flops on the falling edge of
``tdm_bclk`` sit at a chain head or behind a lockup latch. No chain ends on a
synchronizer's first stage. The scan ports are present in the RTL, with the
outputs tied low until insertion.

Sizes and margins
-----------------

Cell count
  The plan estimated about 32,600 cells. The flow's flat synthesis of the
  frozen RTL (commit ``ef6183e``, ``ITERATIONS`` = 10) gives 50,893 logic
  cells, and the corrected planned size is about 51,000. The table splits the
  design by unit from a hierarchical synthesis of the same commit
  (``scripts/unit_cells.sh ef6183e``), which maps with Yosys's default ABC
  script and counts 41,254 cells in all. The flow's area script gives about
  1.23 times as many cells, so the table's shares apply to the flow's total.

  .. list-table::
     :header-rows: 1

     * - Unit
       - Estimate
       - Measured
       - Reason for the difference
     * - ``fft_engine``
       - 8,500
       - 10,424
       - the complex multiplier, butterfly and split/merge datapath are wider
         than planned
     * - ``remap`` with its accumulator
       - 8,100
       - 11,376
       - the 64 x 20-bit accumulator and 64 x 16-bit target frequencies are
         flops with a 64-way read selection (7,964 cells in the accumulator
         alone)
     * - ``cordic``
       - 3,600
       - 5,776
       - one full-width stage per iteration, with the guard bits of the
         vectoring mode
     * - ``ola``
       - 2,800
       - 5,286
       - two engines, each with its own window multiplier
     * - ``hop_sched``
       - 600
       - 1,262
       - slot and event counters for 16 streams and the clear sequencing
     * - ``tdm_rx`` and ``tdm_tx``
       - 2,200
       - 2,167
       -
     * - ``cfg_regs`` and ``ring_if``
       - 2,000
       - 1,606
       -
     * - ``freq_est``
       - 900
       - 790
       -
     * - ``hist_ctrl``
       - 500
       - 319
       -
     * - ``mbist``
       - 1,600
       - 860
       -
     * - SRAM wrappers, synchronizers, clock cells, pads
       - 1,600
       - 1,388
       -

SRAM area
  Five 512x64 strips (784.48 x 191.34 um), two two-port 256x32 buffers
  (702.83 x 136.97 um) and two 256x64 strips (784.48 x 118.78 um) cover
  1.129 mm2.

Core and die
  Utilization is counted as sign-off counts it: (standard-cell area + SRAM
  area) / core area, the keep-out included. The core is square with side
  ``sqrt((A_cells + 1.129 mm2) / 0.53)``. With 0.60 mm2 of cells that is
  1,806 um and with 0.50 mm2 1,771 um. Each side of the die adds the seal ring
  offset (70 um), the bond pad (70 um), the I/O cell (180 um) and about 60 um
  for the core ring, so the die is about 2,570 um square. The outline is set from
  the measured cell area of the first synthesis and fixed at RTL freeze.

Macro rows
  Row heights add to 902.33 um (four rows of 191.34 um and one of 136.97 um),
  which leaves about 870 to 900 um for the four channels. The spine between the
  west and east slots is the core width less 2 x 784.48 um, about 200 to 240 um.

SRAM read margin
  At the slow corner the 512x64 gives its output 6.4 to 6.5 ns after the clock.
  Of 8.333 ns, 0.25 ns of uncertainty, 5% derate on the clock-to-output and the
  setup of a scan flop leave about 1.0 ns, so no logic follows an SRAM output in
  the cycle that reads it. Clocking each SRAM about 0.5 ns before its registers
  adds that much to the read margin.

SRAM hold
  At the slow corner the 512x64 needs about 1.0 ns of hold on DIN and BM and
  0.8 ns on ADDR, against 0.47 ns of clock-to-output from a scan flop. The early
  SRAM clock leaves about 0.1 ns to repair on each input pin.

Accumulator loop
  The target accumulator reads a pair of entries through a 64-way selection of
  40 bits, adds two 16-bit addends into 20-bit sums, saturates, compares and
  writes back in one cycle. With a registered one-hot select the estimate is
  about 6.2 ns at the slow corner with derates, inside the 8.083 ns that
  remain after uncertainty.

Cycle budget
  A stream frame is planned at 910 cycles against a limit of 1,024. Two streams
  per frame event take at most 2,048 of the 3,750 cycles between events, and
  16 streams at most 16,384 of the 30,000 cycles of a hop.

Pad ring
  Each side carries 13 pads of 80 um and two 180 um corners, 1,400 um in all,
  so about 1,100 um of each side is pad filler on a 2,570 um die.

Floorplan
---------

The macros are horizontal strips in five rows, placed N (pins on the lower
edge) or FS (pins on the upper edge) and never rotated, so that the Metal5
straps cross their vertical Metal4 supply pins. Each row has a west slot on the
core's west edge and an east slot on its east edge. Logic lies in the channels
between the rows, each faced by the pins of its memories, and in the spine
between the slots.

.. list-table::
   :header-rows: 1

   * - Row (from south)
     - West slot
     - East slot
     - Channel above holds
   * - 1 (south edge)
     - ``ola_mem1`` FS
     - ``ola_mem0`` FS
     - ``ola`` and the TDM units in the spine
   * - 2
     - ``fft_buf0`` FS
     - ``hist_mem`` FS
     - ``fft_engine``, the history writer, ``cordic``
   * - 3
     - ``fft_buf1`` N
     - ``ana_phase_mem`` FS
     - ``freq_est``, ``remap`` and its accumulator, ``cfg_regs``,
       ``hop_sched``, ``mbist``, ``ring_if`` at the west end
   * - 4
     - ``table_mem0`` N
     - ``syn_phase_mem`` N
     - ``table_mem1`` interface registers
   * - 5 (north edge)
     - ``table_mem1`` N
     - keep-out and free logic
     -

Every unit faces all of its memories across one channel. The FFT engine reads
the history and both working buffers in channel 2, and the overlap-add engines
reach both of their memories in channel 1. In the first routed chip the history
memory and ``ola_mem1`` sat in rows 1 and 2 on the other side of a macro row
from their logic, and nets that crossed a row routed around it. Those nets set
the worst setup paths (runs R1 and R3 in ``runs/``).

The north-east corner of the core, 250 x 250 um, stays empty on every layer,
fill and supply metal included, for the process monitor. The TDM pads feed the
spine from the south, the ring enters channel 3 from the west and leaves it to
the east, and the clock enters from the west with its root in the spine at
channel 2.

Signals are routed on Metal1 to Metal5. A core ring on TopMetal1 (vertical)
and TopMetal2 (horizontal) is fed from the 16 core supply pads, TopMetal1 and
TopMetal2 straps cover the core, Metal1 rails feed the cells, and Metal5
horizontal straps over each SRAM cross its ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins. The static drop limit is 3% of 1.2 V (36 mV) per rail at the typical
corner with the workload's activity.

Clock tree
----------

``clk`` enters on the west edge and is buffered from a root in the spine at
channel 2, with at most 8 loads per buffer and a buffer about every 200 um
along the trunk. The FFT, CORDIC and remap clocks are gated by the scheduler
through ``clock_gate`` cells, because the datapath is busy only 16,384 of
30,000 cycles per hop. ``tdm_bclk`` and ``ring_clk`` each have a small tree of
their own, muxed to ``clk`` in test mode.

We hold the tree to three targets at the slow corner, each measured by
``make clock-report`` on the routed chip:

- Insertion of at most 3.0 ns from the ``clk`` pin to every register. With the
  5% derates of the constraints, a path between two registers whose clock
  paths part at the root loses about 10% of their insertion, which is 0.3 ns
  (3.6% of the period) at 3.0 ns. R4's tree reached 4.05 ns, with a buffer
  every 100 um on its trunk.
- Register-to-register skew of at most 1.0 ns over all ``clk`` registers, the
  SRAMs left out. A path from the latest to the earliest register then
  gives up at most 12% of the period. Most paths are local and see far less.
- An SRAM lead of 0.3 to 0.7 ns, each SRAM's clock pin against the mean of
  the registers that drive and capture it. At the slow corner the 512x64
  needs 1.05 ns of hold on DIN against a scan flop's 0.47 ns clock-to-output,
  so a lead under 0.3 ns leaves more than 0.28 ns of hold delay to repair on
  each of its 140 input pins. Above 0.7 ns the lead is no longer needed for the
  read path (its 1.0 ns margin grows with the lead) and only adds to the
  skew that the input paths and the hold repair must absorb.

The tree builder's result is corrected in three ways before timing repair:

- Register, clock-gate and SRAM sinks that lie more than 150 um from their
  clock driver are grouped on a 150 um grid, and each group gets a
  ``sg13g2_buf_16`` on its sink nearest to the group's centre. The builder's
  branch points can lie across a macro row from part of their sinks, and such
  nets gave clock edges of 269 ps at the typical corner against the 150 ps
  limit in R4.
- Buffers in front of each SRAM's clock pins set its lead to 0.5 to 0.6 ns on
  placement estimates. Routing moved the leads by -0.18 to +0.10 ns in R4.
- Registers on ``clk``'s port paths (the scan chain ends) that the tree reaches
  more than 0.3 ns before the mean get buffers in front of their clock pins,
  because sign-off holds them to 0.5 ns of the mean.

Measured by ``make clock-report`` on run R7's final database, at the slow
corner: ``clk`` insertion 3.600 ns and register-to-register skew 1.463 ns,
both above their targets; ``tdm_bclk`` skew 0.880 ns and ``ring_clk`` 0.046 ns;
the nine SRAM leads from 0.410 ns (``fft_buf0``) to 0.676 ns (``ola_mem1``),
all inside the window. The insertion comes from the pad (0.59 ns), a root
buffer slowed by the pad's edge (0.73 ns), about a dozen buffer levels and,
behind each clock gate, a separate tree that the tree builder never balances
against the free one, so the gated domains arrive later. The part from the pad
to the root is common to every register and is taken back by reconvergence
credit in timing, but the target counts it.

Run R8 tried a buffered trunk from the pad, a driver beside each clock gate and
delay at the root of each early tree. It cut the routed skew to 1.111 ns but
made every tree as late as the latest, so the insertion rose to 4.201 ns, and
``fft_buf1``'s lead fell to 0.251 ns. It was dropped. Both targets need a
shallower tree, with the gated subtrees driven from a common trunk and the
misplaced branch buffers placed again. That is not built.
