Mutants
=======

``signoff run signoff/channel_tracker.toml --only bench,mutants`` draws 30
mutants over all modules and 20 more in control logic, and each must make a
testbench run fail or hang. The bars are 85% and 70%.

=================================  =============  ===============  ========
Run                                All (of 30)    Control (of 20)  Verdict
=================================  =============  ===============  ========
first cases                        25 caught      15 caught        FAIL
with ``slot_gap`` over the frame   27 caught      15 caught        PASS
wrap and the ``saturation`` case
with the cases below               27 caught,     19 caught,       PASS
                                   1 equivalent   2 equivalent
=================================  =============  ===============  ========

The first run left ``est_slot[4]`` stuck at 0 alive, since no case used a slot
above 15, and a changed negative bound of the gain rounding, since no gain
went below -2.0. ``slot_gap`` now runs in slots 18 and 0 of the next frame,
and ``saturation`` drives the points to 2.8 of full scale.

The second round answered the control survivors. ``narrow_high`` ends a DMRS
symbol by a slot change alone, which catches ``current_slot`` loading every
cycle. ``commit_change`` moves the TRS symbols to 6 and 10, which catches a
stuck ``seen_trs_first[1]``. ``back_to_back`` adds a DMRS symbol of one RE
followed at once by another, which catches a stuck ``delta_fresh``, and TRS
symbols with one RE per bundle, which catch the inverted ``trs_any``.

Four mutants of the last draw survive, and no input reaches them:

* A state bank's read register reloaded after a write. The loop only holds a
  bank read at the predictor while it waits for the first context of a
  bundle, which is always on bank 0, and the mutant sits in bank 2.
* ``dop_rvalid`` stuck at 1 in the Doppler estimator's read wait. The state
  machine leaves that state in the cycle ``dop_rvalid`` is high, so the last
  load is the same.
* ``wb_valid`` stuck at 0 in the symbol-finish condition. The write-back count
  reaches the context count one cycle after the last write-back, when
  ``wb_valid`` is always low.
* Digit 7 of the Booth recoding of K1.re in the lane. The digit reads bits
  15:13 of K1.re, so it is used only from 1.0 up or below -1.0. P11 and P22
  start equal and are updated alike in release 1.0, so K1.re stays at 0.5 or
  below and no release 1.0 input reaches it. Release 1.1's ``split_gain``
  case (point A's q at 0x1000, point B's at -512) takes K1.re to 1.06 and
  catches it on release 1.1 only.

Release 1.1's draw left one more survivor, the transfer copy's load enable
inverted, with which a shadow write made while a commit waits leaks into that
commit. ``split_commit`` now writes ``NOISE_Q`` while its first commit waits
and catches it. With ``split_gain`` and that write, the release 1.1 mutant
check catches 28 of 30 over all modules and 19 of 20 in control logic, and
the three survivors left are the first three above.

The probes behind these statements counted the conditions over all twelve
runs and over runs with 60% pilot stalls. They are not part of the project.
