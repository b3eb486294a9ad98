Lowick-NFC interface
====================

This note gives what is seen at the chip's ports and registers. The behaviour
behind them is in the specification (``doc/spec.rst``).

Ports
-----

Every port sits on a pad cell. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Times are at the package pin with a 10 pF board load.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Timing at the pin
     - Function
   * - ``clk``
     - in
     -
     - 120 MHz, 40 ns in ``shift``
     - core clock
   * - ``rst_n``
     - in
     - async
     - low for at least 1 us
     - chip reset, active low
   * - ``tdm_bclk``
     - in
     -
     - 4.096 MHz
     - TDM bit clock
   * - ``tdm_fsync``
     - in
     - ``tdm_bclk`` fall
     - valid 55 ns after the falling edge
     - frame sync, high for the first bit of a frame
   * - ``tdm_din[3:0]``
     - in
     - ``tdm_bclk`` fall
     - valid 55 ns after the falling edge
     - receive lanes, stream ``4L + k`` in slot ``k`` of lane ``L``
   * - ``tdm_dout[3:0]``
     - out
     - ``tdm_bclk`` fall
     - valid 62 ns after the falling edge, 60 ns before the rising edge
     - transmit lanes, same slot order
   * - ``ring_clk``
     - in
     -
     - 10 MHz
     - register ring clock
   * - ``ring_frame``
     - in
     - ``ring_clk`` rise
     - input delay 40 ns
     - takes the stage as a command
   * - ``ring_din``
     - in
     - ``ring_clk`` rise
     - input delay 40 ns
     - ring data in
   * - ``ring_dout``
     - out
     - ``ring_clk`` rise
     - at most 40 ns from the rising edge
     - ring data out, bit 47 of the stage
   * - ``irq``
     - out
     - ``ring_clk`` rise
     - output delay 50 ns
     - interrupt, active high
   * - ``bist_pass``
     - out
     - ``ring_clk`` rise
     - output delay 50 ns
     - last completed memory BIST passed
   * - ``test_mode``
     - in
     - static
     -
     - 1 selects the scan clocking and reset bypass
   * - ``scan_en``
     - in
     - ``clk``
     - 16 ns in ``shift``
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - ``clk``
     - 16 ns in ``shift``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - ``clk``
     - 16 ns in ``shift``
     - scan chain outputs

Every budget counts from the clock's edge at its pin, as the board sees it, so
the pad cells and the clock tree are inside the budget. In ``shift`` the tester
drives every input 16 ns after the rising edge and strobes every output 24 ns
into the 40 ns period (16 ns before the next edge), except ``tdm_dout``, which
``tdm_tx`` launches on the falling edge in test mode too and which is strobed
32 ns into the period.

``ring_dout`` is held to 40 ns from the clock edge, tighter than the 50 ns of
the board budget, so that a chained part, whose ``ring_din`` it drives, sees its
40 ns input delay. ``irq`` and ``bist_pass`` are launched on ``ring_clk``, so
they change only while ``ring_clk`` runs.

Registers
---------

Registers are 32 bits wide and are reached over the register ring (frame
format in the specification). Bits not listed read 0 and ignore writes. An
address that is not listed answers ``ERROR``, as does a write to a read-only
register.

The floor rule of release 1.1 and the pair rule of release 1.2 (specification,
sections Floor rule and Pair rule) have no register. They act on every enabled
stream and cannot be turned off, and the register map is the same in every
release. Their effect is seen only at the TDM outputs: bins whose magnitude is
below 3 are silent, target bin 0 keeps the sign of the input's bin 0, and a
tone on a bin centre keeps its frequency.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000 to 0x0FFF
     - table entries
     - RW
     - kept by ``CORE_RESET``
     - target frequency of stream ``addr[11:8]``, quarter bin ``addr[7:0]``,
       in bits 15:0 (6 integer and 10 fraction bits of a bin)
   * - 0x2000
     - ``ID``
     - RO
     - 0x4C4E4643
     - identification, answered by the ring domain
   * - 0x2001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``CORE_RESET``, bit 1 ``TDM_RESET``; answered by the ring domain
   * - 0x2002
     - ``STREAM_ENABLE``
     - RW
     - 0
     - bit ``s`` enables stream ``s``
   * - 0x2003
     - ``STATUS``
     - RO
     - 1
     - bit 0 core ready, bit 1 BIST running, bit 2 BIST done, bit 3 BIST
       passed, bit 4 TDM ready; done clears when a BIST starts, and passed
       shows the last completed BIST
   * - 0x2004
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``SYNC_ERROR``, bit 1 ``BIST_DONE``, bit 2 ``OVERRUN``
   * - 0x2005
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables for the ``IRQ_STATUS`` bits; ``irq`` is the OR of the enabled
       status bits
   * - 0x2006
     - ``FRAME_CYCLES``
     - RW
     - 0
     - longest stream frame in core cycles, saturating at 65535; a write clears
       it and ``HOP_CYCLES``
   * - 0x2007
     - ``HOP_CYCLES``
     - RW
     - 0
     - largest busy cycle count of a hop, busy from each frame event until
       its last stream ends, the event's own read-and-clear, the wait for the
       output copy and the history write included; a write clears it and ``FRAME_CYCLES``
   * - 0x2008
     - ``FILL_COUNT``
     - RW
     - 256
     - entries written by a segment fill, bits 8:0, 1 to 256; writing 0 or more
       than 256 stores 256
   * - 0x2009
     - ``SYNC_ERRORS``
     - RW
     - 0
     - count of frame sync errors, bits 15:0, saturating; any write clears it
   * - 0x200A
     - ``BIST_CONTROL``
     - WO
     - 0
     - writing bit 0 as 1 starts memory BIST; reads 0
   * - 0x200B
     - ``BIST_RESULT``
     - RO
     - 0
     - bits 8:0 fail flag per SRAM (``hist_mem``, ``fft_buf0``, ``fft_buf1``,
       ``ana_phase_mem``, ``syn_phase_mem``, ``table_mem0``, ``table_mem1``,
       ``ola_mem0``, ``ola_mem1``), bit 16 done, bit 17 passed; done clears
       when a BIST starts, and passed and the fail flags show the last
       completed BIST
   * - 0x200C
     - ``FRAME_COUNT``
     - RO
     - 0
     - frame events taken since the core became ready

``OVERRUN`` is set when a frame event arrives while the previous event's
streams are still being processed, which needs a ``clk`` slow enough for a
pair of stream frames to outlast a 31.25 us frame (below about 53 MHz, see the
specification, section Schedule). It is never set at 120 MHz. The event waits
until the previous event's streams have ended, and the output of that frame is
late. A further event that arrives meanwhile is lost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring table write and remap table read in one cycle
     - remap reads first; the write waits (at most 120 cycles) and lands
       before the response; a stream frame in progress may read either value
   * - ring table read and remap table read
     - as above; the read returns the value at the time it is executed
   * - two ring commands
     - executed in the order of their frame edges; one is executed at a time
   * - read-and-clear of the output samples and an overlap-add write
     - cannot meet: read-and-clear runs at the frame event before the streams
       of that event start, and the position read is never written by a frame
       still in progress
   * - the two ports of an FFT buffer
     - never address one word in a cycle in which either writes (asserted)
   * - ``BIST_CONTROL`` write while streams run
     - stream enables are cleared and BIST counts as running from the write,
       so table accesses answer ``ERROR`` at once; the March starts when the
       current stream frame has ended
   * - ``BIST_CONTROL`` write while BIST runs
     - answered ``OK`` and ignored; BIST does not restart and the stream
       enables are not cleared again
   * - table access during BIST
     - answered ``ERROR``, nothing written
   * - any core command while the core is in reset or clearing
     - answered ``NOT_READY``, nothing changed
   * - ``CONTROL`` write during a core or TDM reset
     - executed, since ``CONTROL`` lives in the ring domain
   * - frame received while the core is not ready
     - dropped; no event, no history write
   * - ``STREAM_ENABLE`` write while streams run
     - takes effect from the next stream start
