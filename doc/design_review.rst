Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. Each finding below was fixed in the plan or
the specification, and each names the test or run that covers it. Bench runs are
the ``+test=NAME`` entries of ``design.json``. A second set of cases (S1 to S5)
came from a later reading of the plan, M1 and M2 from the reference model's own
checks, and L1 to L7 from the routed chips. Where a test or run does not exist yet,
the cell says so. Release 1.1's floor rule had a review of its own, F1 to F7
below, and release 1.2's pair rule another, P1 to P7, with P8 to P12 for its lead by the larger sum.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4,000 Hz tone mapped to bin 10.5 came out as two tones (2,500 and
       2,750 Hz), because every target bin advanced at its centre frequency.
       Two bins of one splat with equal phase cancelled.
     - serious
     - 64 x 16-bit target-frequency register written by each splat, a pair
       flag, the upper bin of a pair locked half a turn from the lower
     - model check of the output tone frequency; bench ``workload`` streams
       with bin 16 mapped to 10.5 and 10.3, compared with the model
   * - R2
     - A 1,156 Hz tone read table index 18 through an identity table and left
       at 1,125 Hz, half a semitone flat.
     - serious
     - even and odd entry groups in two table memories read in one cycle,
       linear interpolation with the index residual
     - model identity-table check; bench ``workload`` identity stream
   * - R3
     - A core soft reset cleared the seen toggles, so two ring writes were
       lost silently, and a TDM soft reset started a false frame event.
     - serious
     - ready levels per domain; toggles copied into the seen register while the
       partner is not ready; ``NOT_READY`` answers
     - bench ``core_reset`` and ``tdm_reset``
   * - R4
     - In shift mode the soft-reset bits, which are scan flops, reset whole
       domains mid-shift.
     - serious
     - in test mode every domain's reset comes from ``rst_n`` alone
     - bench ``test_mode`` writes both soft-reset bits in test mode and checks
       that nothing resets; the scan shift simulation with 1s in those bits
       needs the stitched netlist and is not built yet
   * - R5
     - At a phase wrap bin 0 of a 100 Hz tone estimated -8 bins and read table
       entry 224 (14 kHz); bins 56 to 63 wrapped the same way.
     - serious
     - table index saturated to 0 to 255, bin 0 reads index 0, in RTL and
       model
     - bench ``workload`` streams with 100 Hz and 15.9 kHz tones
   * - R6
     - Samples read at a frame event could not leave in the next frame,
       because the return crossing takes longer than one bit period.
     - minor
     - samples read at event F leave in frame F + 2; latency 130 frames
     - bench ``workload`` checks every slot at that latency
   * - R7
     - Chained parts need 110 ns in a 100 ns ring period with a 50 ns output
       and 40 ns input budget.
     - minor
     - ``ring_dout`` signed off at a 60 ns output delay
     - sign-off timing in ``func`` and ``bist`` at both corners (not run yet)
   * - R8
     - The TDM output delay written against the falling edge allowed 184 ns
       instead of 62 ns.
     - minor
     - launch on the falling edge, output delay against the rising edge
     - sign-off ``sdc`` and timing (early check in CI)
   * - R9
     - SRAM input hold at slow needs about 1.0 ns against 0.47 ns from a scan
       flop, and the read margin is about 0.95 ns.
     - minor
     - SRAM clock pins planned about 0.5 ns ahead of their registers
     - slow and fast timing with the clock-offset report (not run yet)
   * - R10
     - March C- zeroed the tables while the scheduler ran, and ring writes
       during BIST reported success.
     - minor
     - BIST clears stream enables and idles the scheduler; table accesses
       answer ``ERROR``; working memories cleared after BIST; tables reloaded
     - bench ``bist``
   * - R11
     - A separate BIST clock branch would leave the BIST read untimed, because
       DOUT has arcs from ``A_CLK`` only.
     - minor
     - ``A_CLK`` and ``A_BIST_CLK`` (and the B pair) on one net in the wrapper
     - ``bist`` mode timing (not run yet)
   * - R12
     - The split and merge passes wrote word 32 from both ports, and a 6-bit
       64 - k wrapped to 0.
     - minor
     - the split writes nothing and the merge writes every word through
       port A; wrapper assertion
     - the assertion is live in every bench run
   * - R13
     - 20-bit addends with fraction bits wrapped after two full-scale
       contributions.
     - minor
     - 16-bit integer addends, four guard bits, saturating sums
     - bench ``workload`` many-to-one full-scale stream; model check
   * - R14
     - The 4 mA output pad gives 8.7 ns and a 14.2 ns edge at 10 pF.
     - minor
     - ``sg13g2_IOPadOut16mA`` on every output, listed under
       ``[[timing.macro_pin]]``
     - sign-off ``electrical`` and timing (not run yet)
   * - R15
     - Two strips and a 252 um spine need 1,821 um, so the utilization rule
       and the spine were loose.
     - minor
     - utilization as sign-off counts it; spine = core width less two strips
     - floorplan check in CI
   * - R16
     - A host that clocks the ring only for transfers never sees ``irq`` or
       ``bist_pass``.
     - minor
     - the specification requires ``ring_clk`` to run while they are watched
     - specification text
   * - S1
     - Silent or weak source bins wrote their frequency into target bins of a
       strong tone, so a 4,075 Hz tone was resynthesized at 4,000 Hz.
     - serious
     - a target bin's frequency and pair flag are written only when the new
       addend exceeds the sum that bin already holds. The model then showed that
       floor bins (magnitude 7 each from -1 LSB of FFT noise) still filled bin
       16 first and left the tone at 16.15 bins, so the vectoring CORDIC got two
       guard bits, which brought it to 16.30.
     - model check ``test_weak_bins_keep_tone``; bench ``workload`` with the
       ``weak_bins`` vectors
   * - S2
     - A core reset alone after an odd number of ring commands replayed the
       last command, and an odd frame toggle started a false frame.
     - serious
     - each domain copies its partners' toggles during its own reset and until
       its synchronizers settle; ready rises after that
     - bench ``core_reset`` with an odd command count
   * - S3
     - Toggle and ready of a resetting sender cross separately, so the toggle
       could fall one cycle before ready and create an event.
     - serious
     - each toggle passes two more flops than its ready level
     - bench ``tdm_reset`` sweep; random synchronizer delay is not simulated
   * - S4
     - An asynchronous core reset during a table read could break the address
       hold of the SRAM and disturb the kept tables.
     - serious
     - core soft reset asserted synchronously, SRAM enables dropped one cycle
       earlier; tables reloaded after ``rst_n``
     - bench ``core_reset`` reads the tables back
   * - S5
     - Interpolation at index 255 used an entry that does not exist, which put
       16 kHz energy at 4 kHz.
     - serious
     - the residual saturates with the index at 255
     - model check ``test_estimate_above_last_entry``; bench ``sync_errors``
       compares the ``index_saturation`` vectors, whose estimates pass 63.75
       bins
   * - M1
     - A 100 Hz tone through an identity table gave a 16 kHz component of
       2,450, larger than the tone, because bin 0 kept a turned synthesis phase
       and the merge sent the imaginary part of Y[0] to the Nyquist frequency.
     - serious
     - the merge takes the imaginary part of bin 0 as 0
     - model check ``test_low_tone_makes_no_nyquist``; bench ``r5_band_edges``
       vectors
   * - M2
     - A 1,156 Hz tone at amplitude 8,000 also gave tones of 30 to 90 at 0, 4,
       8 and 12 kHz from fixed-phase floor bins.
     - minor
     - guard bits in the vectoring CORDIC reduce them to 16 to 19 (54 dB
       down); not removed
     - model check ``test_floor_makes_no_tones``, a listed expected miss

   * - L1
     - In the first routed chip the history memory, ``ola_mem1`` and
       ``ana_phase_mem`` faced a channel other than their logic's, and the FFT
       multiplier sat on both sides of the ``fft_buf0`` row. Nets around the
       rows carried up to 218 fF from single-drive cells, for -3.43 ns of setup.
     - serious
     - every unit faces all of its memories across one channel; drivers are
       repaired again on the global route's wires
     - run R4 against R3 (same flow, old floorplan) at global route
   * - L2
     - The tree's last branch points lay up to 1 mm from their registers, which
       then saw clock edges of 422 ps at the typical corner against 150 ps.
     - moderate
     - a buffer beside the registers of every leaf net longer than 250 um
     - sign-off ``clocks`` check in run R4
   * - L3
     - Timed from the clock pin, ``scan_out`` in ``func`` had 8.333 ns for the
       clock tree, the last flop and the 4.4 ns output pad, and missed by
       1.81 ns.
     - moderate
     - an AND gate with ``test_mode`` in front of each ``scan_out`` pad keeps
       the pin low outside test mode, as the RTL has it
     - floorplan check ``scan_chains``, scan shift simulation, sign-off in R4
   * - L4
     - In R4 the history writer's sample selection missed setup by 1.135 ns
       at the slow corner. A 16:1 mux on the binary ``write_stream`` sat
       beside ``hist_mem`` in channel 2 while its 256 inputs came from
       ``tdm_rx`` on the south edge, so the select fanned out south and the
       picked sample came back north, through ``sg13g2_buf_1`` and
       ``sg13g2_nand3_1`` stages driving 180 to 280 fF.
     - serious
     - a one-hot ``write_select`` register, kept in step with
       ``write_stream``, picks the sample by AND-OR, so that the select
       registers can sit beside ``tdm_rx`` and only the 16 picked bits travel
       north; same cycle and function
     - formal proof ``make formal`` (the new writer equals the mux version at
       every output, by induction); bench; sign-off setup in run R5
   * - L5
     - In R4 ``scan_en`` reached the falling-edge TDM transmitter flops
       0.145 ns late in shift: the hold delay that the rising-edge flops need
       sat on the shared trunk from the pad, and a chain of
       ``sg13g2_buf_1`` fanout stages followed.
     - moderate
     - the TDM transmitter's 300 scan enables get a branch of their own from
       the pad, built before any hold repair, and the shift repair keeps
       0.5 ns of setup margin for routing
     - sign-off ``slack`` in ``shift``, scan shift simulation, run R5. In
       R6 the shift repair's own hold chain (twelve buffers) still sat ahead
       of the branch and shift setup missed by 0.105 ns; the ECO takes the
       branch from the pad again, and shift setup is +3.774 ns in R6b and
       R7
   * - L6
     - In R4 53 clock pins saw edges of up to 269 ps at the typical corner
       against 150 ps. Their drivers lay 200 to 300 um away, where the tree
       builder's cluster centre had fallen into a macro row.
     - moderate
     - every register, gate or SRAM sink more than 150 um from its clock
       driver is grouped on a 150 um grid, and each group gets a
       ``sg13g2_buf_16`` on its sink nearest to the group's centre
     - sign-off ``clocks`` check and ``make clock-report`` in run R5
   * - L7
     - On R4's routed database global route read -0.12 ns of setup and
       sign-off -1.135 ns. Sign-off times its slow corner with 1.12 times the
       extracted capacitance and 20 ohm a via, while the flow used the
       platform's nominal layer values and 2 ohm vias.
     - serious
     - every estimate takes sign-off's corner scaling and cut resistances,
       and repair at global route keeps slew, capacitance and setup margins
     - correlation of flow and sign-off figures in run R5's record

Release 1.1 floor rule
----------------------

The floor rule (specification, section Floor rule) had an independent review
that was given only the requirements, the specification and the change (the
model, the RTL patch ``eco/01-floor-rule-rtl.patch`` and the new specification
text). Each claim was tested in the model, and the patched ``remap`` in a unit
simulation.
The review found one fault of the rule, F1, which was fixed before the ECO was
built. Figures are from the model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The first rule rotated target bin 0 by source bin 0's sign whatever
       fed it. Through a table that inverts the spectrum, 9,250 Hz moved to
       98 Hz lost 5.6 dB and gained a DC line of 6,495; through a table two
       bins down, 550 Hz moved to 50 Hz lost 12 dB; where source bin 0 won
       bins 0 and 1 as a locked pair, a DC input was only half moved.
     - serious
     - the sign is used only where source bin 0 was the last to win target
       bin 0 and bin 1 is not locked to it; the target accumulator records
       the owner from the frame's first add
     - model check ``test_bin0_sign_only_for_source_bin0`` (within 1% of
       release 1.0, and failing with the first rule); the ``floor_rule``
       vectors carry a two-bins-down table, an inverting table and a locked
       pair on bin 0, and the bench run ``floor_rule`` compares them at the
       ports
   * - F2
     - The rule also gates broadband input: white noise at 20 LSB RMS comes
       out 15 dB lower than in release 1.0, at 40 LSB 3.8 dB lower, and
       clicks of 100 LSB vanish. Soft fricatives are noise-like.
     - moderate
     - stated in the specification with its figures. Release 1.0's output at
       those levels was 21 to 33 LSB RMS of its own floor lines whatever the
       input. Whether the gate suits listeners is not settled by any
       requirement and stays open
     - model check ``test_quiet_noise_is_gated`` (noise at 160, 80 and 40 LSB
       RMS)
   * - F3
     - The fade claim (within 1% from the first block) was too strong: the
       first block of a fast fade-in was 37% lower, a slow fade's blocks at 13
       to 84 LSB RMS 13% to 99% lower, and a fade-out ended 38 samples early.
     - minor
     - the specification gives the bound (3% for blocks above 200 LSB RMS)
       and the quieter blocks' figures
     - model check ``test_fades_follow`` (fast and slow fade-in, fade-out)
   * - F4
     - The specification's 100 Hz DC figure was read with a 512-sample
       window, on which a perfect 100 Hz output itself reads 2,215 at DC.
     - minor
     - DC is the mean over whole periods of the tone; the 100 Hz figure was
       removed
     - model check ``test_low_tone_makes_no_dc`` (250, 100 and 62.5 Hz;
       fails without the rule)
   * - F5
     - Wording: the rule cited the wrong analysis step, called the three new
       flops "no register", called ``P[0]`` in the left half-plane a negative
       real part also for ``X[0] = 0``, and said ``|X| = 1`` gives 2 (it gives
       1 or 2).
     - minor
     - text corrected. ``FLOOR`` stays a literal in the model and in
       ``freq_est``, not in the constants package
     - the bench's bit-exact runs tie the two literals together
   * - F6
     - The RTL puts the bin 0 compare and a 16-bit multiplexer after
       ``rot_phase_reg``, on the path from the remap to the CORDIC, which sit
       on either side of a macro row.
     - minor
     - kept, because it leaves the phase adder's registers untouched and the
       ECO small; the form with the multiplexer ahead of the register was not
       built
     - the ECO's sign-off timing (run record of release 1.1)
   * - F7
     - Outside the change: tones on a bin centre leave off frequency at some
       levels in both releases (5,000 Hz at amplitude 6,000 comes out at
       4,880 Hz; 15,000 Hz at 300 at 14,870 Hz). The estimate sits a
       hundredth of a bin below the centre, so the pair lock toggles between
       frames.
     - serious
     - fixed in release 1.2 by the pair rule (P1 to P7 below)
     - model checks ``test_centred_tone_keeps_frequency`` and
       ``test_tones_near_centre_keep_frequency``; bench run
       ``centred_tones``

Release 1.2 pair rule
---------------------

The pair rule (specification, section Pair rule) had an independent review
that was given the specification, the model, the RTL patch
``eco/04-pair-rule-rtl.patch`` and the vector generator. It tried the rule in
the model on tones on and near bin centres, glides, tables that land a tone on
a centre, adjacent tones, noise, clicks, tones below bin 1, bins 0 and 63 and
pairs whose flags a later source bin overwrote, and compared the patched
``remap`` in simulation with the model's ``U``, ``L`` and ``R'`` for every bin
of 1,320 stream frames, with no mismatch. It found no fault of the rule or the
RTL. Its findings are gaps in the tests and in the wording, and each was
closed before the layout was built. Figures are from the model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The ``pair_rule`` vectors ran in no bench run. A fault that starts
       target bin 0 from ``R[0]`` instead of ``R[1]`` changes only that case
       (stream 12 from event 22), so it would have passed every check.
     - moderate
     - the bench run ``pair_rule`` compares the case's first 96 events at the
       ports
     - bench ``pair_rule``
   * - P2
     - The model checks passed with ``U`` taken without ``L[b+1]``; only the
       ``workload`` vectors failed.
     - minor
     - ``test_pair_lead_bin`` gains a pair whose upper bin a later source bin
       takes (``U`` must be 0) and the pair on bin 0
     - model check ``test_pair_lead_bin``
   * - P3
     - Two comments of the ``pair_rule`` scenario claimed more than it does:
       the compressing table to bin 10.0 never sets ``U``, and the 0.78-bin
       shift sets it on about two bins a frame and on bin 0, not on every
       pair.
     - minor
     - comments corrected
     - the vectors are unchanged
   * - P4
     - The threshold paragraph gave 15% for the fade check at ``fr = 512``
       (11% in one block), and its claim that tones between bins keep release
       1.1's output holds only below ``fr = 768``. At 768 the first block after
       a memory clear changes for tones in a pair's upper quarter (4.95 bins
       27%, 10.9 bins 27%, 20.9 bins 16% from release 1.1's), and release
       1.2's block is the closer to the block that follows.
     - minor
     - text corrected; the fade figures are stated for the 1,156 Hz tone
     - model check ``test_fades_follow``
   * - P5
     - The 5,000 Hz figure needs the start phase of 0.7 rad (at 0 rad release
       1.1 gives 5,000.0 Hz), and the centred-tone check allowed 12.5 Hz
       where the specification claims 0.5 Hz.
     - minor
     - phase given; the check's bound is 0.5 Hz
     - model check ``test_centred_tone_keeps_frequency``
   * - P6
     - ``U[63]`` was not stated, the identity-table sentence said "the bin that
       carries most of it" where the lead moves only at three quarters, and
       the gain of about 1.2 is 1.18 to 1.33 for release 1.2.
     - minor
     - text corrected; the near-centre check bounds the gain
     - model check ``test_tones_near_centre_keep_frequency``
   * - P7
     - The new path from the phase memory's output register through the lane
       select and the phase adder ends in the rotation and phase registers in
       one cycle. A synthesis of ``remap`` alone at the slow corner, without
       placement, gives it 3.87 ns of slack; the accumulator loop stays the
       unit's worst path.
     - minor
     - kept, because it adds no register or cycle and keeps the ECO small.
       After routing the phase word's inputs missed setup by 1.869 ns at
       slow; the ECO's repair step left -0.210 ns and its timing step,
       which buffers a 6-load ``nand2_2`` of the adder's top bits, +0.154 ns.
       The lead by the larger sum registers the lead a step ahead of the
       advance, so the adder again starts from registers; a compare placed
       in the advance itself missed by 2.6 ns after repair (E10b)
     - the ECO's sign-off timing, +0.154 ns at slow (E8,
       ``runs/release_e8.rst``); the current patches' layout is still to
       come (``runs/release_e10.rst``)

Release 1.2 pair lead
---------------------

The lead by the larger sum (specification, section Pair rule) had an
independent review of the same kind, given the specification, the model, the
RTL patch ``eco/07-pair-lead-rtl.patch`` and the vector generator. It ran 898
single-tone cases and 72 others (glides, two tones, noise, clicks, saturated
sums, tones below bin 1 and above bin 63, tables that move a tone onto a
centre) through the model against release 1.1 and the previous lead
(``fr >= 768``): release 1.2 leaves 64 tones more than 20 Hz off, the previous
lead 180 and release 1.1 356. A unit testbench compared the patched ``remap``
with the model's ``U``, ``L``, ``R'``, rotation phase and magnitude for every
bin of 6,185 stream frames (34,516 locked pairs, 1,003 ties), with no mismatch,
and found 210 mismatches with ``>=`` in place of ``>``. It found no hazard in
the moved schedule (phase memory reads in steps 7 to 67, writes in 14 to 74,
bin 63 and bin 0's sign). It found no fault of the rule or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P8
     - ``test_pair_lead_bin`` passed with the lead taken from ``fr >= 512``
       or with ``M[b+1] >= M[b]``, and no check covered the tie rule.
     - moderate
     - two cases added: a tie at ``fr = 512`` (374 and 374, the lower bin
       leads) and a pair where the sums and the fraction disagree
       (``fr = 307``, 524 against 624, the upper bin leads); the check now
       fails on both wrong rules and on ``fr >= 768``
     - model check ``test_pair_lead_bin``
   * - P9
     - Two tones of equal level on adjacent centres pull each other (the
       lower 11 to 36 Hz high, the upper 34 to 40 Hz low), where the previous
       lead kept the lower one exact at half the alignments.
     - minor
     - kept; the Level paragraph states that its figures are for one tone and
       gives the two-tone figures
     - specification, section Pair rule
   * - P10
     - At 60 LSB, tones 0.3 bin above a centre leave up to 47 Hz off where
       release 1.1 gave 25 Hz, and 9.5 bins moved onto bin 10 by a table
       leave 23.8 Hz off at 100 LSB (release 1.1: 18.6 Hz).
     - minor
     - kept, since these tones lie away from a source bin centre and are weak
       in both bins; figures added to the Level paragraph
     - specification, section Pair rule
   * - P11
     - Two level figures were read as bounds: 1,450 Hz at 100 LSB leaves
       20.1 Hz off at one alignment, and 1,500 Hz at 40 LSB 64.2 Hz.
     - minor
     - the figures name their alignments and give the cases beyond them
     - specification, section Pair rule
   * - P12
     - The floor rule's quieter fade blocks are 5.5%, not 6%, lower at
       109 LSB.
     - minor
     - text corrected
     - model check ``test_fades_follow``
