Release 1.0 run
===============

We cloned commit ``c19878a`` into an empty folder, pointed ``build/`` at
another empty folder, gave the run an empty ``HOME`` and ran ``make signoff``
once, as a new user would: synthesis, the layout to GDS on 8 threads, the
hand-off views, the whole ``signoff run signoff/channel_tracker.toml -j 4``
and ``scripts/own_checks.sh``. It ended with exit code 0 after 44 minutes
(2,643 s). The layout stages took under two minutes together, and the
routed DEF came out identical to the one that the whole run at ``6080b97``
judged.

Sign-off
--------

::

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
         note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
         note: the deck ran on 85 of the die's 425 windows; --seed draws others
         note: 93336 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 430 of 50703 compare points rest on 20000 random cycles
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_symbol_cycles=6690 synth_cells=73982 die_area_um2=40546 core_area_um2=38791
            cell_area_um2=13223 wire_length_um=6.7628e+05 power_mw=64.893 period_ns=1.0172
            setup_slack_ns=0.070918 hold_slack_ns=0.008804 timed_endpoints=64626 exceptions=18
            excepted_endpoints=800 max_delays_ns=16.017
   SIGNOFF PASS channel_tracker: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check was not applicable in the release folder, which holds no
locked copy of the limits to compare with. It passed in the whole run at
``6080b97`` and passes in CI. The other four are not applicable to this
block (nothing frozen, no antenna rules in the kit, no hardened sub-block, no
project faults listed).

Figures
-------

=====================================  ==========================
Figure                                 Release run
=====================================  ==========================
Setup slack, SS, func                  +70.9 ps
Hold slack, FF                         +8.8 ps
Hold slack, FF, flow                   +11.5 ps
clk_core latency, skew, SS             314.3 ps, 59.7 ps
Port skew                              31.8 ps
Power on the workload, TT              64.9 mW
IR drop                                0.26%
Placed cells                           89,383
Cell area                              13,223 um2
Wire length                            676,278 um
Full-band DMRS symbol                  6,690 cycles
Coverage, lines and branches           97.9%, 96.5%
Mutants caught, all and control        90%, 95%
=====================================  ==========================

Every figure equals the whole run's at ``6080b97``, and the same four
mutants survive.

Own checks
----------

::

   PASS floorplan          utilization 0.539 at the scan stage, target 0.52 within 0.02
   PASS cell_classes       89,383 placed cells, every one in a class
   PASS slvt_share         SLVT share 14.0%, limit 32.0%
   PASS recurrence_fanout  maximum 21 loads, limit 24
   PASS stage_slack        spread 130.7 ps, limit 150 ps
   PASS clock_report       clk_core at SS: 339.6 ps mean insertion, 64.1 ps skew over 15,160 registers
   PASS reset_x            1,672 samples after reset, 0 unknown
   PASS equivalence        1,449 of 1,449 compare points proved, 0 undecided
   PASS scan_shift         8 chains, 3,190 cycles
   9 passed, 0 failed

The setup slack of the update lane's twelve stages at SS, from
``scripts/stage_slack.tcl`` on the routed layout with the views' SPEF:

::

   stage  registers   slack (ps)  worst endpoint
   1            177         83.2  u_lane.stage1_innovation[12]$_DFF_P_/D
   2            195         89.0  u_lane.stage2_variance[17]$_DFF_P_/D
   3            227        143.6  u_lane.stage3_seed[0][6]$_DFF_P_/D
   4            248        139.1  u_lane.stage4_newton_sum[21]$_DFF_P_/D
   5            228        166.7  u_lane.stage5_correction[0][15]$_DFF_P_/D
   6            228        142.5  u_lane.stage6_refined_sum[15]$_DFF_P_/D
   7            331        164.5  u_lane.stage7_u2_re[1][14]$_DFF_P_/D
   8            452        139.9  u_lane.stage8_k1_re_sum[8]$_DFF_P_/D
   9            266        151.2  u_lane.stage9_k1_re[6]$_DFF_P_/D
   10          1135        195.3  u_lane.stage10_u2_re[1][0][14]$_DFF_P_/D
   11           592         64.6  u_lane.stage11_k1re_u1re[24]$_DFF_P_/D
   12           412        142.1  u_lane.stage12_sum[0][33]$_DFF_P_/D

   spread (max - min): 130.7 ps, limit 150.0 ps

The recurrence registers with the most loads, counted through buffers and
inverters (``scripts/recurrence_fanout.py``):

::

   loads buffers  register                                   master
      21       1  u_lane.stage3_mantissa[16]$_DFF_P_         SDFHx1_ASAP7_75t_R
      21       2  u_lane.stage5_seed[13]$_DFF_P_             SDFHx1_ASAP7_75t_R
      20       2  u_lane.stage7_reciprocal[0][10]$_DFF_P_    SDFHx1_ASAP7_75t_R
      20       1  u_lane.stage7_reciprocal[0][6]$_DFF_P_     SDFHx1_ASAP7_75t_R
      20       2  u_lane.stage7_reciprocal[2][10]$_DFF_P_    SDFHx1_ASAP7_75t_R
   maximum 21 loads, limit 24, 0 registers above it

What the run leaves out
-----------------------

* DRC ran on 85 of the die's 425 windows, did not judge 93,336 markers in 13
  rules that stock blocks also break, and read the SRAMs as black boxes with
  their LEF pins. LVS extracted no devices.
* The SRAMs have typical timing views only, so every path through them is an
  estimate, and their power comes from their Liberty views. Power leaves
  glitches out, and the IR drop is static.
* Sign-off's rtl check left 430 compare points of the Doppler estimator's
  products on random cycles. The own equivalence check proved the routed
  netlist with ``scan_en`` held at 0, the registers free rather than paired,
  and glitches on clocks and resets not looked for.
* The hand-off SPEF and Liberty views come from the flow's extraction, which
  reads hold at FF up to 6.2 ps better than sign-off's.

Run at the release commit
-------------------------

Then we ran ``make signoff`` the same way
from a clean checkout of the release commit ``ffe5c2e``, into empty folders and with an empty
``HOME``. It ended with exit code 0 after 48 minutes (2,882 s; three DRC
draws ran beside it). The routed DEF was identical to the release run's, the
sign-off summary line and figures were the same
(``SIGNOFF PASS channel_tracker: 29 passed; not applicable: lock, frozen,
antenna, levels, faults``), and the own checks passed 9 of 9 with the same
results.

DRC draws on the release layout
-------------------------------

``signoff run signoff/channel_tracker.toml --only drc --seed N`` on the
release layout, for seeds 2, 3 and 4: each drew 85 of the die's 425 windows
and passed with 0 judged markers (94,702, 94,469 and 95,743 markers in 12 to
14 rules that stock blocks break too, not judged). Which windows the draws
share was not read, so with the release run's own draw they cover at least
85 and at most 340 of the 425 windows.
