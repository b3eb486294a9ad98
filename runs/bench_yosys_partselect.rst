Bench against the Yosys reading of the RTL
==========================================

The first mutant run (``signoff run signoff/lowick_chip.toml --only
design,bench,mutants``) could not judge any mutant. With no mutant applied, the
RTL as Yosys reads it failed every run that compares against the model, while
the same runs passed on the RTL in Verilator. The differences were 1 to 2 LSB
and started around frame event 14 to 22, for example::

    workload frame 20 (event 18) stream 2 expected 0x0001, got 0x0000

Cause
-----

We read each unit alone through ``read_slang`` and the tidy passes that the
mutant check uses, wrote it out and ran it against the Verilator RTL in a
co-simulation with the same inputs. ``fft_engine``, ``ola`` and ``hist_ctrl``
matched. ``freq_est`` wrote only lane 0 of each analysis phase word::

    3210 diff: din b4498ef757af82fc/00000000000082fc

The write ``new_word_reg[16*vec_out_tag[1:0] +: 16] <= vec_out_phase`` went
through a part-select with a computed offset, and in the Yosys reading only the
offset 0 took effect. The stored phases of lanes 1 to 3 stayed 0, so their
frequency estimates differed from the second frame on. ``remap`` had the same
pattern for the synthesis phase word.

Fix
---

Both writes now loop over the four lanes with a constant part-select and a
compare on the lane. The co-simulation of ``freq_est`` then showed no
difference over 20 frames, and the next run gave:

========================  ==================  =================
Item                      Before              After
========================  ==================  =================
bench on Verilator RTL    12 of 12            12 of 12
bench on Yosys reading    ring only           12 of 12
mutants, all              not judged          23 of 30 caught
mutants, control          not judged          11 of 20 caught
========================  ==================  =================

Note that the synthesis flow reads the RTL through the same front end, so the
first placed netlist carried the same fault. Gate-level simulation of the
synthesized netlist has not been run yet.
