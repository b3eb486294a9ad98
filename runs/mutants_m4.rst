Mutant survivors after R4
=========================

Sign-off's mutant draw on R4's RTL caught 26 of 30 mutants overall and 14 of
20 in control logic, which is exactly the 70% bar. We worked every control
survivor through the specification to find a behaviour at the chip's ports that
it breaks, made each mutant by hand in a scratch copy of the RTL, and ran the
bench on it. All eight pass every bench run, with the old bench and with the new
one. Six are equivalent to the design, and two change the ports in a way that
the specification allows.

Bench additions
---------------

The search added three checks, each shown failing on a hand-made mutant that
the old bench passed and passing on the RTL:

- ``ring``: a segment fill to ``ID``, ``CONTROL``, ``STREAM_ENABLE`` or
  ``FILL_COUNT`` must be answered ``ERROR`` and change nothing (fails on
  ``ring_if``'s ``command_op == OP_WRITE`` stuck at 1, a survivor of another
  draw).
- ``sync_errors``: with a 25 ns core clock each frame event arrives while the
  previous streams still run, so ``IRQ_STATUS`` must read 0x4 and ``irq`` must
  rise, and clearing the bit drops both (fails on ``hop_sched``'s
  ``state != SEQ_IDLE`` stuck at 0).
- ``bist``: with the scheduler idle, ``FRAME_COUNT`` read at the frame edge
  after the ``BIST_CONTROL`` write and again after a TDM frame has ended must
  agree, and both reads fall inside the 5,120-cycle March. No frame event, and
  so no history write, happens while BIST runs. A scheduler that accepts frames
  in BIST fails with ``FRAME_COUNT across a frame in BIST: expected 0x1c, got
  0x1d``. This is the check behind the ``other`` crossing from
  ``u_tdm_rx.samples`` to ``u_hist_ctrl.reg_sample`` in ``bist``. It is made
  from the ports, because sign-off's ``design`` check fails a bench that
  reaches inside the design, assertions included.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Mutant
     - Verdict
     - Reason
   * - ``ring_if`` ``rsp_event`` stuck at 0
     - equivalent
     - ``awaiting`` then stays set until the next frame edge, which matters
       only if the core stops being ready in between. That needs a core reset,
       and ``CORE_RESET`` reaches the core through three flops while the next
       command needs four, so the core is reset before that command runs.
   * - ``cfg_regs`` ``cmd_event`` inverted for ``op``
     - equivalent
     - ``op`` is loaded in idle cycles too, but ``cmd_op`` changes on the same
       ring edge as the command toggle, four core edges before the event, and
       the ring sends a new command only after the last response. ``op``
       holds the same value either way.
   * - ``cfg_regs`` ``bist_waiting`` stuck at 0
     - equivalent
     - ``bist_waiting`` differs from ``bist_active`` for one cycle after the
       ``BIST_CONTROL`` write, and ``bist_busy`` is read only while a command
       executes. No command can arrive within that cycle.
   * - ``sram_1p512x64`` (``table_mem1``) ``hold`` stuck at 0
     - allowed
     - in the cycle before a soft core reset one table access gets through:
       a remap read that nothing uses, or the last word of a ring write or
       fill that the reset cuts. The specification lets a cut command have
       been executed, so both table contents are valid.
   * - ``sram_2p256x32`` (``fft_buf0``) ``~b_wen`` stuck at 1
     - equivalent
     - the port B output changes only on a read, and each read is reloaded
       into the output register the next cycle, so a reload after a write
       stores the value the register already holds.
   * - ``tdm_rx`` ``tdm_fsync || locked`` stuck at 1
     - equivalent
     - before a frame completes the receiver has been locked for all 127 edges
       since the frame sync, which shift all 64 bits of every lane register.
       Shifts while unlocked are flushed before they reach the holding
       register.
   * - ``reset_sync`` ``test_mode`` inverted
     - allowed
     - in ``func`` the core leaves reset two edges earlier: core ready came
       520 edges after ``rst_n`` rose on the RTL and 518 with the mutant.
       Both meet the specification's lower bound of 514 (two synchronizer
       stages and the 512-cycle clear). The asynchronous release is a timing
       hazard that zero-delay simulation cannot show.
   * - ``hop_sched`` ``hop_count`` saturation
     - equivalent
     - the counter spans at most 8 frame events of at most about 6,200 busy
       cycles each, under 50,000 against a saturation value of 1,048,575.

Figures
-------

=========================  ============================  ================
Draw                       Overall                       Control
=========================  ============================  ================
CI draw, bench of 4ce850c  26 of 30 (86.7%), 882 s       14 of 20 (70%)
Seed 2, bench before       24 of 30 (fails the 85% bar)  17 of 20
Seed 2, bench of 4ce850c   25 of 30 (fails the 85% bar)  17 of 20
=========================  ============================  ================

The control figure stays at the bar, so another draw can fail it. Seed 2 is
not the draw that CI uses, and its overall figure misses the bar. Its
remaining survivors (the ``mbist`` port B compare, the ``fft_buf1`` BIST
clock, ``reset_sync`` ``stage1``, the ``syn_phase_mem`` hold, the clock gate's
test enable, ``ring_if`` ``rsp_seen``, ``fft_engine`` ``pending`` and a March
that starts a cycle early) were judged invisible at the ports from the RTL but
not simulated, and one ``fft_engine`` constant was not analysed. The bench
runs took 42 to 43 s under load, against about 33 s on an idle machine.
