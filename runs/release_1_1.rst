Release 1.1 run
===============

We cloned commit ``46b777d`` into an empty folder beside the locked limits,
pointed ``build/`` at another empty folder, gave the run an empty ``HOME``
and ran ``make signoff SIGNOFF_FLAGS=--release`` once, as a new user would.
It rebuilt release 1.0 from the RTL to GDS and its views, signed it off and
ran its own checks, and meanwhile built the release 1.1 ECO on that final
layout and its views, then signed off the ECO and ran its own checks. Both
sign-offs ran with the command's release bars (``--release``) and ``-j 4``.
The run ended with exit code 0 after 86 minutes (5,172 s):

::

   release 1.0: SIGNOFF PASS channel_tracker: 30 passed; not applicable: frozen, antenna, levels, faults
   release 1.0 own checks: 9 passed, 0 failed
   release 1.1: SIGNOFF PASS channel_tracker_noise: 31 passed; not applicable: antenna, levels, faults
   release 1.1 own checks: 9 passed, 0 failed
   make signoff exit 0 after 5172 s

Both routed DEFs came out identical to those of the workspace, which the
whole run at ``6080b97`` (release 1.0) and the ``--record`` run at
``fb5e240`` (release 1.1) judged. The lock check ran this time, since the
folder sat beside the locked limits, and passed for both configurations.
Nothing stands in ``signoff/pending``.

Release 1.1 sign-off
--------------------

::

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 242 changes
         note: clock_tree: frozen.except allows 51 changes
   PASS  slack        36 of 36 items passed
         note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 430 of 50856 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
         note: the deck ran on 85 of the die's 425 windows; --seed draws others
         note: 93989 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
         note: survivor 20 (all): sram_256x128.sv:29: '~write' stuck at 1, in the logic of u_state[2].u_memory.read_pending
         note: survivor 28 (all): doppler_estimator.sv:271: u_doppler.dop_rvalid stuck at 1
         note: survivor 104 (control): context_scheduler.sv:424: u_scheduler.wb_valid stuck at 0 in '~wb_valid'
   PASS  goals        5 of 5 items passed
   PASS  record       16 of 16 items passed
   figures: bench_symbol_cycles=6690 synth_cells=74992 die_area_um2=40546 core_area_um2=38791
            cell_area_um2=13279 wire_length_um=6.8841e+05 power_mw=64.501 period_ns=1.0172
            setup_slack_ns=0.066069 hold_slack_ns=0.00866 timed_endpoints=64830 exceptions=18
            excepted_endpoints=868 max_delays_ns=16.017
   SIGNOFF PASS channel_tracker_noise: 31 passed; not applicable: antenna, levels, faults

The three that were not applicable have nothing to judge in this block (no
antenna rules in the kit, no hardened sub-block, no project faults listed).
Release 1.0's run gave the same figures as its release run at ``c19878a``
(``runs/release.rst``), with ``frozen`` not applicable as it freezes nothing.

Figures
-------

=====================================  ===========  ===========
Figure                                 Release 1.0  Release 1.1
=====================================  ===========  ===========
Setup slack, SS, func                  +70.9 ps     +66.1 ps
Hold slack, FF                         +8.8 ps      +8.7 ps
clk_core latency, skew, SS             314.3 ps,    315.1 ps,
                                       59.7 ps      64.6 ps
Port skew                              31.8 ps      31.7 ps
Power on the workload, TT              64.9 mW      64.5 mW
IR drop                                0.26%        0.26%
Placed cells                           89,383       89,996
Cell area                              13,223 um2   13,279 um2
Wire length                            676,278 um   688,408 um
Full-band DMRS symbol                  6,690        6,690
                                       cycles       cycles
Coverage, lines and branches           97.9%,       98.1%,
                                       96.5%        96.7%
Mutants caught, all and control        90%, 95%     93%, 95%
Cells added, moved, nets rerouted                   855, 0,
                                                    2,372
=====================================  ===========  ===========

Own checks of release 1.1
-------------------------

::

   PASS floorplan          utilization 0.560, target 0.5603 (1.0's final 0.5581 and 855 added cells of 83.2 um2)
   PASS cell_classes       89,996 placed cells, every one in a class (773 of ECO cone logic)
   PASS slvt_share         SLVT share 13.9%, limit 32.0%
   PASS recurrence_fanout  maximum 21 loads, limit 24
   PASS stage_slack        spread 130.3 ps, limit 150 ps
   PASS clock_report       clk_core at SS: 340.3 ps mean insertion, 69.3 ps skew over 15,177 registers
   PASS reset_x            1,672 samples after reset, 0 unknown (patched RTL)
   PASS equivalence        1,449 of 1,449 compare points proved, 0 undecided (patched RTL)
   PASS scan_shift         8 chains, 3,193 cycles, against the ECO's chain report

DRC draws on the release 1.1 layout
-----------------------------------

After the release run, two more draws of the DRC deck ran on the same
release 1.1 layout (``signoff run signoff/channel_tracker_noise.toml --only
drc --seed N``):

====  ======  ===============================================
Seed  Result  Markers in rules that stock blocks break
====  ======  ===============================================
2     PASS    95,565 in 14 rules, not judged
3     PASS    94,566 in 13 rules, not judged
====  ======  ===============================================

What was not run
----------------

Each draw covers 85 of the die's 425 windows, and the three draws on this
layout together cover at most 255 of them; their overlap was not read. The
SRAMs are black boxes in DRC and LVS with typical-only timing views.
