Release 1.3: SRAM clock gating
==============================

Release 1.3 is release 1.2 with each SRAM clocked through a clock gate that
the SRAM's own chip enable opens (doc/plan.rst, "Release 1.3"), as a drop-in
replacement for release 1.1's and 1.2's hard macro.

Measured on release 1.2 before any change
-----------------------------------------

``scripts/sram_timing.tcl`` (release 1.2's SRAM setup script, extended) on
release 1.2's final DEF of its release run (``b8d62d2``, the layout of
``b87bd00``) with that run's sign-off parasitics at each corner, and with the
workload activity of that run's ``power`` check (``activity/activity.tcl``)
for the enable duty. Times in ps; "setup" is the worst setup slack at the
SRAM's inputs, "ce_in" the setup slack at its chip enable, "hold" the worst
hold slack at its inputs, "clk" the clock pin's rising arrival, "ce%" the
share of the workload's cycles in which the chip enable is high::

   SS                          setup pin    setup   ce_in hold pin      hold     clk   slew    ce%
   u_reorder[0].u_sram          wd_in[44]     79.5   260.5 wd_in[18]     83.4   318.4   33.4   14.4
   u_reorder[1].u_sram          wd_in[38]     43.1   165.6 wd_in[31]     83.3   321.6   33.6   14.4
   u_reorder[2].u_sram          wd_in[63]    131.3   271.5 wd_in[2]      93.6   324.3   33.9   14.4
   u_reorder[3].u_sram          wd_in[17]    121.9   283.6 wd_in[41]    117.1   331.2   33.6   14.4
   u_state[0].u_memory.u_sram   wd_in[46]     56.4   107.7 wd_in[125]    86.4   324.5   33.3    4.0
   u_state[1].u_memory.u_sram   wd_in[109]    84.3   348.3 wd_in[18]     89.1   317.4   34.0    4.0
   u_state[2].u_memory.u_sram   wd_in[3]      38.2   175.0 wd_in[90]    127.4   326.5   33.7    4.0
   u_state[3].u_memory.u_sram   wd_in[14]     50.0   125.4 wd_in[46]     83.5   324.2   34.5    4.0

   FF                          setup pin    setup   ce_in hold pin      hold     clk   slew
   u_reorder[0].u_sram          wd_in[49]    519.4   602.7 wd_in[18]     11.1   172.1   17.2
   u_reorder[1].u_sram          wd_in[38]    498.2   557.9 wd_in[31]     10.4   174.4   17.4
   u_reorder[2].u_sram          wd_in[63]    529.0   599.0 wd_in[2]      13.4   175.8   17.5
   u_reorder[3].u_sram          wd_in[17]    510.0   590.1 addr_in[1]    19.4   182.5   17.4
   u_state[0].u_memory.u_sram   wd_in[2]     450.5   497.9 wd_in[125]     9.9   172.7   17.0
   u_state[1].u_memory.u_sram   wd_in[109]   502.0   613.2 wd_in[18]     10.9   168.9   17.7
   u_state[2].u_memory.u_sram   wd_in[46]    464.8   538.9 wd_in[90]     25.9   178.4   17.5
   u_state[3].u_memory.u_sram   wd_in[14]    452.9   519.2 wd_in[73]     10.8   176.8   18.5

At TT the worst setup into an SRAM is 310.1 ps and the worst hold 36.7 ps
(``u_state[3]``). Every clock pin toggles at clk_core's rate on the
workload: the SRAMs are clocked in every cycle.

The least ``ce_in`` slack at SS is 107.7 ps (``u_state[0]``), then 125.4 ps
(``u_state[3]``). A gate at the SRAM's clock pin, clocked from the node that
feeds the pin's buffer today, needs its enable earlier than ``ce_in`` by its
own delay and setup less the buffer's delay and the SRAM's ``ce_in`` setup;
the Liberty tables give, into the pin's 25 fF at SS, 72 ps and 69 ps for an
ICGx5, 48 ps and 116 ps for an ICGx8DC and 91 ps and 69 ps for an ICGx1 with
a BUFx12, against 54 ps for today's BUFx12 alone.

With ``GATED=1`` the script checks release 1.3's gates; on this release 1.2
layout it fails, as it should ("no clock gate drives u_reorder[0].u_sram/clk",
and the same for the other seven).

Layouts and failed runs
-----------------------

All layouts below are ``make gating-layout`` at 8 threads, from the same
synthesis of the doubly patched copy but the first, whose constraints had a
-40 ps latency.

1. **ICGx8DC, latency kept after the tree** (inputs of the working tree
   before ``c051f44``, with ``cts_sram_gate_cell`` ICGx8DC and a latency of
   -40 ps). The tree stage's repair read -13.3 ps (TNS -429 ps) at the SRAM
   gates' enables against a 116 ps enable setup, the DC gates' own, and
   an ideal clock of -40 ps on the gates' clock pins: a latency set on a pin
   holds even where the clock is propagated, so the gates' real clock,
   fed from the tree, was never seen. Repair then spent cells on those
   paths: 84,481 cells after the routed repair, against 80,226 in release
   1.2, and SLVT 8.6% before Vt recovery. Stopped in the recovery stage.
   Fixes: ``constraints/sram_gating.sdc`` takes the latency off once the
   tree is built, and the gate is an ICGx5 (72 ps delay and 69 ps enable
   setup at SS, 141 ps in all, against the ICGx8DC's 48 and 116 ps).
2. **ICGx5, latency -50 ps, taken off after the tree** (inputs of
   ``c051f44``). Tree stage +73.3 ps setup, global route +51.9 ps, routed
   repair +57.2 ps, and +23.9 ps after Vt recovery at its 25 ps margin
   (flow's extraction); 80,520 cells. Every SRAM gate's enable met setup at
   SS by 85.9 ps or more and hold at FF by 135.1 ps or more
   (``scripts/sram_timing.tcl`` on the flow's extraction). ``signoff run
   --only power,slack,electrical``: 39.823 mW, setup +28.3 ps at SS, hold
   +9.5 ps at FF, electrical 13 of 13. The whole sign-off with ``--record``
   ended in SIGNOFF FAIL on four goals alone, the mean clock arrival
   (``clk_core`` 299.6, 211.2 and 161.4 ps at SS, TT and FF against at least
   305.1, 217.2 and 164.6; ``clk_cfg`` 84.8 ps at TT against at least 85.3),
   with the 29 other checks passing (mutants, DRC and LVS among them).
   The Vt recovery's own saving was measured on this layout (below), and
   the margin raised to 50 ps from it.
3. **BUFx12 given to the tree builder as the root, Vt margin 50 ps**
   (``204b124``). Routed repair +61.4 ps, +50.0 ps after Vt recovery (flow);
   80,911 cells. The own ``clock_arrival`` check failed (``clk_core`` -8.2
   and -7.6 ps at TT and FF, ``clk_cfg`` -7.3 and -6.8 ps, against release
   1.1's layout), and so did the whole sign-off with ``--record``, on four
   goals alone (``clk_core`` 215.2 and 163.1 ps at TT and FF, ``clk_cfg``
   83.5 and 63.0 ps; power 40.43 mW, setup +43.7 ps at SS, hold +10.5 ps at
   FF, the 29 other checks passing). The builder had balanced against the
   weaker root: against layout 2 the mean arrival at the registers rose by
   only 8.9, 4.3 and 1.7 ps at SS, TT and FF (own check), where the tables
   gave about 17, 9 and 5 ps for a root swapped after the build.
   Fix: the tree is built with the BUFx24 root as before, and the stage then
   swaps each clock's root buffer for a BUFx12 (``cts_root_swap``).
4. **Root swapped after the build** (``2682d6f``). The first try of this
   layout stopped in the global-route stage: the router's final table read
   0 overflow, but it had written the two markers of the stage's first route
   into the congestion report, and the stage's cross-check failed on the
   disagreement. The stage now takes the table's 0 as the answer
   (``4885132``), and releases 1.0 to 1.2 rebuilt to their release DEFs
   with it and with the tree stage's new setting. Routed repair +66.5 ps,
   +45.8 ps after Vt recovery (flow); 80,937 cells. Its sign-off is below.

5. **Probe of the clock root** (on layout 4, ``2682d6f``, as rebuilt at
   ``88b8c47``: the same final DEF). Layout 4's sign-off missed the mean
   ``clk_core`` arrival at TT and FF by 4.0 and 2.9 ps. Its root drives
   three first-level buffers (about 24 fF), so the BUFx12 swap had gained
   only 5.5, 1.8 and 0 ps, not the 17, 9 and 5 ps that an estimate at
   46 fF had given. ``scripts/clock_root_probe.tcl`` wrote the layout with
   each candidate root, and ``scripts/clock_report.tcl`` read the mean
   arrival of each on the unchanged layout's extraction (table and choice
   in ``doc/plan.rst``, "Clock root"); the probe's shift for the swap back
   to the BUFx24 matched sign-off's difference between layouts 2 and 4
   within 0.3 ps. The script failed, as it should, on an unknown change
   and on a missing database.
6. **Layout 5a: BUFx24 roots, BUFx12 swap on clk_cfg, BUFx3 ahead of
   clk_core's root** (working tree of ``d8d3567`` with ``cts_root_delay``
   naming a BUFx3). The first build named the new buffer ``clkroot_delay``,
   which the own ``cell_classes`` check failed as a cell of no class (13 of
   14 own checks passed, ``clock_arrival`` among them at +4.9, +2.5 and
   +1.6 ps against release 1.1); the tree stage now names it
   ``clkbuf_root_delay_<clock>``, as the tree builder names its buffers. Mean
   ``clk_core`` arrival by sign-off's procedure on the flow's extraction
   319.5, 224.0 and 170.5 ps at SS, TT and FF: 1 to 3 ps later than the
   probe, which would leave 2.0 ps under TT's upper bound at sign-off.
7. **Layout 5b: as 5a with a BUFx4f ahead of clk_core's root**
   (``d8d3567``). 318.3, 223.2 and 169.9 ps (``clk_cfg`` 130.2, 89.7 and
   67.2 ps); flow setup +49.3 ps, hold +12.0 ps, 80,963 placed cells, 2,284
   hold buffers. Kept; its sign-off is the release run below.
8. **First release run, at ``88b8c47``** (layout 4 for release 1.3).
   Stopped: the machine's memory ran out while the sign-off of release 1.0
   and later of release 1.1 ran beside this work's layouts, probes and an
   ``--only`` sign-off of layout 5a, and the kernel killed both sign-off
   processes before their verdicts (``make signoff`` went on to the own
   checks, 9 of 9 passing for each). The run was stopped and started again
   at ``d8d3567`` with nothing heavy beside it.

Vt recovery's own saving
------------------------

``scripts/power_tt.tcl`` on layout 2's recovery stage input (``5_3_eco``)
and output (``5_5_recover``), and on a probe of the same stage with a 50 ps
margin (a settings file outside the tree that reads
``sram_gating/settings.tcl`` and sets ``recover_setup_margin`` to 50), each
at TT on layout 2's sign-off parasitics (``parasitics/TT.spef``) and
workload activity (``activity/activity.tcl`` of its ``power`` check). The
figures leave out the 16.0 mW that the limits add for the SRAMs, and the
switching of the SRAMs' read data nets, whose 1,536 pins take no activity in
that session (the same in each run). The script fails when another pin
lacks activity, as it did on a cut activity file (313,080 pins)::

   stage                     setup SS (flow)   total mW   internal  switching  leakage
   before recovery (5_3_eco)       57.2         23.932     15.188     7.611     1.133
   after, 25 ps margin             23.9         23.818     15.136     7.595     1.086
   after, 50 ps margin (probe)     49.2         23.833     15.143     7.598     1.092

The stage saves 0.114 mW at its 25 ps margin and 0.099 mW at 50 ps: the
last 25 ps of setup slack buy 0.015 mW.

Sign-off of layout 4
--------------------

Layout 4's picture stood in ``runs/layout_1_3.png`` until layout 5b's
replaced it (below).

``signoff run signoff/channel_tracker_sram_gating.toml -j 8 --record`` on
the layout of ``2682d6f`` (figures in ``runs/signoff.csv``, committed in
``35ed4e2``)::

   FAIL  goals        14 of 16 items passed
         fail clock_arrival_clk_core_func_TT_ns/min: 0.21319 (at least 0.2172)
         fail clock_arrival_clk_core_func_FF_ns/min: 0.16172 (at least 0.1646)
   SIGNOFF FAIL channel_tracker_sram_gating (not signed off): 29 passed; failed: goals;
   not applicable: antenna, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, frozen, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and rebuilt. The two arrival goals
stand in ``signoff/pending``; the run started before those rows were
written, so it printed FAIL, not OPEN. A second whole run of the same layout
with the rows (at ``0c3d4c4``, without ``--record``) passed 30 checks,
record among them (16 of 16 figures within 2% of the first run's), and
again ended in SIGNOFF FAIL on goals: the rows named the items
``clock_arrival_clk_core_func_TT_ns`` and ``..._FF_ns``, while sign-off
names them with ``/min``, so it failed the two goals and also each row
("nothing fails under the pending row"). The rows now carry ``/min``, and
``--only lock`` passes with them; no whole run has been made with the
corrected rows, so the OPEN state is not yet seen.

=================================  ===================  ===================
Figure                             Release 1.2          Release 1.3
=================================  ===================  ===================
Workload power at TT               59.702 mW            39.853 mW
Setup slack, SS                    +27.7 ps             +54.0 ps
Hold slack, FF                     +8.1 ps              +10.1 ps
Port skew, clk_core                9.9 ps               15.6 ps
Clock latency, skew (clk_core SS)  310 ps, 40.5 ps      305 ps, 49.2 ps
Mean arrival clk_core SS/TT/FF     309.8/220.4/169.4    305.3/213.2/161.7
Mean arrival clk_cfg SS/TT/FF      not listed here      131.7/90.7/68.0
Placed cells                       80,226               80,937
Hold buffers                       2,202                2,238
SLVT share                         4.4%                 5.3%
IR drop                            0.26%                0.16%
Stage-slack spread at SS           16.5 ps              15.7 ps
Loads per recurrence register      20                   22
Coverage, lines and branches       98.1%, 96.7%         98.1%, 96.7%
Mutants caught, all and control    93%, 95%             93%, 90%
=================================  ===================  ===================

Power by group (mW, TT, workload; ``scripts/power_groups.py`` on each
release's sign-off, release 1.2 from its release run), without the 16.0 mW
that the limits add for the SRAMs::

   group                    1.2 cells   1.2 mW   1.3 cells   1.3 mW
   SRAMs (Liberty)                  8    22.20           8     3.00
   registers                   15,551    10.20      15,551    10.14
   clock tree                     962     6.14         844     5.48
   SRAM clock buffers               8     0.14           0     0.00
   clock gates                    559     0.68         567     0.74
   combinational logic         53,106     2.23      52,705     2.22
   hold buffers                 2,202     0.20       2,238     0.20
   repair buffers               5,822     1.49       7,018     1.63
   port buffers                   903     0.43         900     0.43
   total                                  43.70               23.85

The SRAM clock gates took 19.2 mW out of the SRAMs' Liberty power, as the
plan expected, and the eight SRAM buffers went with them.

Own checks (``make own-checks-gating``): 13 of 14 passed. ``clock_arrival``
failed: against release 1.1's layout, on the flow's extraction, ``clk_core``
shifted -12.1, -10.5 and -9.1 ps at SS, TT and FF (bounds 10, 5 and 5 ps);
``clk_cfg`` +3.2, -0.1 and -1.8 ps. The three ``sram_gates_*`` checks
passed at SS, TT and FF: every SRAM is gated, every enable met, every SRAM
clock edge within 227 ps. On the flow's extraction, the least enable setup
slack at SS is 63.8 ps (``u_state[3]``), the least enable hold slack at FF
137.2 ps, the SRAM clock pins arrive at 289 to 332 ps at SS and 150 to
169 ps at FF with a 64 to 66 ps edge at SS, and the worst setup into an SRAM
is 50.6 ps at SS (``u_state[1]`` address), the worst hold 12.2 ps at FF.

Mutants: the draw of this configuration left four survivors, which sign-off
listed: ``sram_256x128.sv`` line 43, ``~write`` stuck at 1 in
``read_pending`` of ``u_state[2]``; the Doppler estimator's ``dop_rvalid``
stuck at 1 in its read wait; an inverted constant bit in the reset branch of
the ingress's ``trs_any``; and ``wb_valid`` stuck at 0 in the scheduler's
symbol-finish condition. The last three are release 1.1's survivors
(``runs/mutants.rst``). The first is new in this draw and sits in the read
register of the wrapper (a line of the locked RTL, not of the patch): a
write then loads the read data register with the old word at the written
address. It is not equivalent: the scheduler reads a bank's read data at
stage C, which comes later than the data's arrival when stage B or C
stalls, and a write into the bank in between (a write-back or a Doppler
write) would change the word it reads. The workload bench does not write a
state bank while a read waits there. The locked unit bench
``tb/unit/wrappers_tb.sv`` checks that read data is held over a write: on a
copy of release 1.3's sources with this mutant applied by hand,
``tb/unit/run_control.sh`` failed ``wrappers_tb`` ("read data held over a
write", "read data held while scan_en is high") in both simulations, and
it passed on the unchanged copy; CI runs that bench on release 1.3's sources
(``gating_unit_control``). Sign-off's mutants check runs only the workload
bench, so it still lists the survivor. No mutant of the new gate logic
survived.

Release run
-----------

``d8d3567`` was cloned into an empty folder beside the locked limits, with
``build/`` pointing at another empty folder and an empty ``HOME``, and
``make signoff SIGNOFF_FLAGS=--release`` ran once, as a new user would: it
rebuilt the four releases from the RTL to GDS and their views, signed off
each configuration with the release bars (``-j 4``) and ran the own checks
of each, in 12,871 s, and exited with 2 for release 1.2's miss. While release 1.2 was signed off, the clone was moved to
``0e868a9`` (``git pull``): ``d8d3567`` had left layout 4's timing models
in ``views/sram_gating/``, which release 1.3's ``rebuilt`` check compares
with the built ones, and ``0e868a9`` commits the models that this run had
built (equal to the workspace's build of ``d8d3567``) and changes nothing
else that a build or a check reads but a record. The builds were not
redone. Verdicts::

   release 1.0: SIGNOFF PASS channel_tracker: 30 passed; not applicable: frozen, antenna, levels, faults
   release 1.0 own checks: 9 passed, 0 failed
   release 1.1: SIGNOFF PASS channel_tracker_noise: 31 passed; not applicable: antenna, levels, faults
   release 1.1 own checks: 9 passed, 0 failed
   release 1.2: SIGNOFF FAIL channel_tracker_recovery (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
                fail power_mw: 59.702 (at most 58) [open: ...]
   release 1.2 own checks: 11 passed, 0 failed
   release 1.3: SIGNOFF PASS channel_tracker_sram_gating: 31 passed; not applicable: antenna, levels, faults
   release 1.3 own checks: 14 passed, 0 failed
   final DEFs of the four releases against runs/release_defs.sha256: 4 OK

Release 1.2's miss is its pending power goal, which the release bars do not
let stand, as in its own release run. Release 1.3's sign-off (layout 5b)::

   PASS  rebuilt, lock, size, structure, placement, crossings, equiv, design,
         frozen, grid, bench, coverage, lvs, parasitics, electrical, slack,
         corners, macros, power, ir, routing, exceptions, clocks,
         constrained, sdc, gatesim, drc, mutants, goals (16 of 16), record
   N/A   antenna, levels, faults

=================================  ===================  ===================  ===================
Figure                             Release 1.2          1.3, layout 4        1.3, release run
=================================  ===================  ===================  ===================
Workload power at TT               59.702 mW            39.853 mW            39.863 mW
Setup slack, SS                    +27.7 ps             +54.0 ps             +54.8 ps
Hold slack, FF                     +8.1 ps              +10.1 ps             +10.4 ps
Port skew, clk_core                9.9 ps               15.6 ps              17.1 ps
Clock latency, skew (clk_core SS)  310 ps, 40.5 ps      305 ps, 49.2 ps      320 ps, 48.0 ps
Mean arrival clk_core SS/TT/FF     309.8/220.4/169.4    305.3/213.2/161.7    319.9/224.7/171.3
Mean arrival clk_cfg SS/TT/FF      not listed here      131.7/90.7/68.0      131.8/90.8/68.0
Placed cells                       80,226               80,937               80,963
Cell area                          not listed here      12,599 um2           12,610 um2
Utilization (sign-off)             not listed here      not listed here      54.6%
IR drop                            0.26%                0.16%                0.16%
Coverage, lines and branches       98.1%, 96.7%         98.1%, 96.7%         98.1%, 96.7%
Mutants caught, all and control    93%, 95%             93%, 90%             93%, 90%
Router violations, DRC markers     0, 0                 0, 0                 0, 0
=================================  ===================  ===================  ===================

The mean ``clk_core`` arrival lies 5.2, 2.5 and 3.3 ps under the upper
bounds at SS, TT and FF, and 14.8, 7.5 and 6.7 ps over the lower ones. The
flow's extraction by sign-off's procedure had read 318.3, 223.2 and 169.9 ps
(1.4 to 1.6 ps under sign-off; layout 4: 1.1 to 1.2 ps).
The mutants check drew the same four survivors as for layout 4 (above).
Own checks of release 1.3 (the release run's ``make own-checks-gating``): 14
of 14 passed. ``clock_arrival`` on the flow's extraction against release
1.1's layout: ``clk_core`` +3.4, +1.6 and +0.9 ps at SS, TT and FF (bounds
10, 5 and 5 ps; layout 4: -12.1, -10.5 and -9.1 ps), ``clk_cfg`` +3.3 ps at
SS. Placed cells 80,963 (at most 82,000), hold buffers 2,284 (at most
3,300), SLVT 5.3%, stage-slack spread 10.7 ps at SS, 22 loads at most per
recurrence register. SRAM gates: every SRAM gated, least enable setup slack
79.8 ps at SS (``u_state[3]``), least enable hold slack 138.8 ps at FF
(``u_state[1]``; the report's summary line gave 169.5 ps, the hold of the
gate with the least setup, a fault of ``scripts/sram_timing.tcl`` since
mended; 138.8 ps is the mended script's figure on the rebuilt layout, whose
DEF equals the release DEF),
SRAM clock pins at 305 to 347 ps at SS with a 64 to 66 ps edge, worst
setup into an SRAM 52.0 ps at SS (``u_state[2]`` write data) and worst hold
12.2 ps at FF (``u_reorder[3]`` write data).
The routed layout is in ``runs/layout_1_3.png`` (``make picture`` on its
final DEF in the workspace, equal to this run's). The four final DEFs equal
``runs/release_defs.sha256``: releases 1.0 to 1.2 those of their earlier
release runs, and release 1.3 the workspace's build of
``d8d3567``, recorded before this run started.

Releases 1.0 to 1.2 after the shared stages changed
----------------------------------------------------

Release 1.3 changed two stages that every release runs: the tree stage
(``916f3ed``: gated SRAM clocks behind ``cts_sram_gate_cell``; ``983f7dc``:
``cts_root_swap``) and the global-route stage (``4885132``: the table's 0
overflow is the answer). After the first change, and again after the other two together, the workspace rebuilt releases
1.0 to 1.2 with ``make recovery-layout`` (which builds release 1.0 and the
release 1.1 ECO first); both times all three final DEFs matched
``runs/release_defs.sha256`` (``sha256sum -c``), and release 1.2's scan-stage
and tree DEFs matched ``runs/ci_defs.sha256``, whose tree DEF is that of
release 1.2's release run at ``b8d62d2``. Release 1.2's final DEF joined
``runs/release_defs.sha256`` (checksum ``27333d9f...``, of that release
run).

CI
--

``.ci/run`` on a clean clone of ``35ed4e2`` with an empty HOME: 27 passed,
0 failed, in 1,784 s (release 1.2's CI: 24 steps in 1,451 s). Again on a
clean clone of ``d8d3567`` (the clock roots), beside the release run: 27
passed, 0 failed, in 1,769 s; its ``recovery_defs`` step found release
1.2's scan-stage and tree DEFs unchanged by the tree stage's new code. The function
checks of release 1.3 with coverage and mutants took 218 s, and the release
1.2 step 94 s.

Left unchecked
--------------

* The offset was not varied: the gates take release 1.2's tree node, and no
  layout tried another level.
* Each SRAM's gated clock duty on the workload was read from layout 3's
  sign-off activity (``scripts/sram_timing.tcl`` with ``ACTIVITY``), not
  from a later layout's: each reorder SRAM's enable is high in 14.4% of the
  cycles and its clock pin toggles at 14.4% of ``clk_core``'s rate, and
  each state SRAM's at 4.0% and 4.0% (release 1.2: 100% for every clock
  pin). The activity comes from the workload's simulation of the routed
  netlist, so sign-off's ``power`` check reached the gated clock nets.
* Power by group, the per-SRAM gate timing and the hold buffers by class
  above are layout 4's; they were not measured again on layout 5b, whose
  clock roots alone differ (power 39.863 against 39.853 mW at sign-off).
* The release run's clone moved from ``d8d3567`` to ``0e868a9`` during the
  run (above), so the run is not one of a single commit from its start; a
  run from a clean clone of ``0e868a9`` alone was not made.
* The probe's shifts came out 1 to 3 ps short of the laid-out ones, and the
  cause was not looked for; the choice rests on the laid-out figures.
