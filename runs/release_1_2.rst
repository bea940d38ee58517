Release 1.2: power and area recovery
====================================

Release 1.2 is release 1.1's function built anew from the same patched copy
of the RTL (``make recovery-layout``), with inferred clock gates, the chains
reordered by clock leaf after the tree and Vt recovery on the routed
database, in release 1.1's outline and pins. This record holds the
measurement of release 1.1 that came first, each measure with its expected
and measured effect, and the runs that failed.

Measurement of release 1.1
--------------------------

The measurement read release 1.1's sign-off of ``46b777d`` (the release run
of ``runs/release_1_1.rst``): its power by instance at TT on the workload,
its own extraction at FF, and two trial syntheses with clock gating of at
least 4 and 16 bits. The scripts are ``scripts/power_groups.py``,
``scripts/hold_classes.tcl`` and ``scripts/gating_hold.tcl``.

Power by group (mW, TT, workload; ``power_groups.py``):

======================  ======  =========
Group                   Cells   Power
======================  ======  =========
SRAMs (Liberty)              8      22.20
SRAMs (limits, 2 mW)         8      16.00
Registers               15,551      13.90
Clock tree                 811       7.08
Clock gates                 62       0.05
Synthesized logic       55,836       2.36
Repair buffers           8,339       2.13
Port buffers               903       0.45
Hold buffers             6,616       0.32
Total                                64.50
======================  ======  =========

Leakage is 1.19 mW of this, 1.03 mW of it in the SRAMs. The 16.00 mW that
sign-off adds to the SRAMs' Liberty power are the locked limits'
``power.macro_mw`` (1.5 and 2.5 mW a macro). So 38.2 mW lie in the SRAMs,
which no measure here touches, and 26.3 mW in registers, clock tree and
logic. By unit, ``u_lane`` draws 6.94 mW, ``u_ingress`` 2.35 mW,
``u_doppler`` 2.23 mW and ``u_scheduler`` 1.29 mW, without the cells that
layout added.

Hold buffers at FF by the pin that each one serves and the clock relation of
its worst hold path (``hold_classes.tcl``):

==============  ==========  ==========  ==========  ======
Pin             Other leaf  Clock gate  Input port  All
==============  ==========  ==========  ==========  ======
SRAM input               8         292           0     300
Scan input             100       4,542           9   4,651
Data (D)                 0         729         800   1,529
Other inputs             0         119          17     136
All                    108       5,682         826   6,616
==============  ==========  ==========  ==========  ======

No buffer serves a path whose two registers share a leaf. Seven in ten
serve scan inputs, where the chains, stitched by place before the tree, join
flops of different leaves.

Hold cost of gating (``gating_hold.tcl``): the registers that the trial
gates would take draw 4.73 mW (4,319 bits) or 4.46 mW (4,052 bits at 16 bits
a gate), mostly at their clock pins. A gated group whose capture clock
arrives 10 ps later than today costs no hold buffer, 20 ps about 86, 30 ps
about 370 and 40 ps about 1,250, most of them in ``u_ingress.pin_data`` and
``u_doppler.previous_sums``. The trial with at least 4 bits made gates of 3
to 6 bits (751 gates).

Measures and their effect
-------------------------

======================================  =====================  ==========================
Measure                                 Expected               Measured (sign-off)
======================================  =====================  ==========================
Clock gating, 8 bits and up             -3.8 mW registers,      registers 13.90 to 10.19 mW,
                                        +0.3 mW gates           gates 0.05 to 0.67 mW
Chains reordered by leaf                half the hold buffers   4,651 to 219 on scan inputs
Gates sized, tree buffers sized         -0.5 mW clock tree      clock tree 7.08 to 6.28 mW
Vt recovery                             leakage and some        see the sign-off below
                                        internal power
SRAM clock offset (kept)                no change               see below
======================================  =====================  ==========================

Clock gating. Synthesis gates registers that share an enable, with at least
8 bits a gate (the trial at 4 bits made 751 gates of 3 to 6 bits for 12%
more gated bits), the gate's test enable tied off and taken onto ``scan_en``
at the floorplan. Left ungated: the registers at the data ports and those of
``clk_cfg`` (1,204, found in release 1.1's synthesis by
``scripts/ungated_registers.tcl``) and the update lane's stage registers
(``recovery/ungated.txt``). Synthesis then made 497 gates for 3,803 bits;
702 bits in sets under 8 bits stay ungated, and no enable was too late. The
largest ungated enables left are ``u_scheduler.pair_valid`` and
``pair_tag`` (512 bits, 0.59 mW), whose enables are a bit or two wide. The
registers behind the new gates draw 0.64 mW, against 4.47 mW in release 1.1.

Clock tree. In the first layout every new gate drove one buffer, since the
kit's clock gates were barred from resizing, and the gated registers
arrived 7 ps after the ungated ones at FF, which raised the mean arrival by
6.4 ps at FF and 7.3 ps at TT. With the gates free to size and the leaves
free to take BUFx6f, BUFx8 or BUFx12, the tree has 970 buffers (1,412
before), a skew of 29.9 ps at FF (release 1.1: 45.7 ps) and a mean arrival
within 3 ps of release 1.1's at TT and FF.

Chains. The chains are stitched by place after global placement as in
release 1.0, and ``recovery/chains.tcl`` then reorders each chain's flops by
leaf, keeping the chain's members and its length. The leaf changes along the
clk_core chains fall from 7,885 to 1,368, and the stage takes out the 3,384
hold buffers that the tree stage had put on scan inputs. Routed repair then
puts 219 back.

Vt recovery. ``recovery/recover.tcl`` swaps logic cells whose worst path
keeps 40 ps of setup slack (a margin of 25 ps and a guard of 15 ps) to the
next slower flavour, one cell at a time on updated timing, and takes back the
swaps on every path that ends under the margin. Flow setup slack falls from
60.1 to 23.7 ps; 17,977 cells change, SLVT cells fall from 9,769 to 3,554 and
LVT from 16,456 to 8,098. The router keeps every wire, since the flavours
share footprints and pins.

SRAM clock offset. The SRAMs still hang two tree levels above their nearest
peer's leaf. With the new tree that is 11 ps ahead of the registers' mean at
SS and 7 ps at FF (release 1.1: 50 and 25 ps), and the hold buffers at SRAM
inputs rose from 300 to 509. The paths into the SRAMs keep 38.2 ps of setup
slack at SS (``u_state[2]`` write data, timed on sign-off's SS extraction of
the release 1.2 layout), so the SRAM clock could come up to about 30 ps
earlier with a margin left; a deeper offset was not laid out.
``scripts/sram_setup.tcl`` (since extended as ``scripts/sram_timing.tcl``) gives the worst setup slack at each SRAM's inputs
(SS, sign-off's SS extraction of the final layout of ``b87bd00``, in ps):

==========================  ==========  =======
SRAM                        Pin         Slack
==========================  ==========  =======
``u_reorder[0].u_sram``     wd_in[44]      79.5
``u_reorder[1].u_sram``     wd_in[38]      43.1
``u_reorder[2].u_sram``     wd_in[63]     131.3
``u_reorder[3].u_sram``     wd_in[17]     121.9
``u_state[0]`` SRAM         wd_in[46]      56.4
``u_state[1]`` SRAM         wd_in[109]     84.3
``u_state[2]`` SRAM         wd_in[3]       38.2
``u_state[3]`` SRAM         wd_in[14]      50.0
==========================  ==========  =======

The script fails on a missing input file (seen with a missing SPEF).

Hold buffers by class, before and after (``hold_classes.tcl`` at FF on each
release's sign-off extraction):

==============  ============  ============
Pin             Release 1.1   Release 1.2
==============  ============  ============
SRAM input               300           509
Scan input             4,651           219
Data (D)               1,529         1,305
Other inputs             136           169
All                    6,616         2,202
==============  ============  ============

The data pins behind input ports (696 of 1,305) and the SRAM inputs are what
is left. The SRAM inputs rose with the smaller SRAM clock offset.

Failed runs and fixes
---------------------

* First layout with gating (a trial synthesis of 16 bits a gate, the stock
  flow): 85,179 placed cells and 7,241 hold buffers, 4,849 of them on scan
  inputs. The chains still joined flops of different leaves; the chain stage
  followed.
* First release 1.2 layout: the new gates, barred from resizing, each drove
  one buffer, and the mean arrival rose 6.4 ps at FF and 7.3 ps at TT
  (``clock_report``), past the 5 ps bound. Freeing the gate sizes and giving
  the tree three buffer sizes (a trial of four tree settings, judged by the
  clock power and the gated and ungated arrivals) cut the tree to 970 buffers
  and put the arrivals within 3 ps. Sign-off power of that first layout:
  60.3 mW.
* The routed repair's power recovery option changed no cell on this
  database, so the Vt recovery is a script of its own. Its first version
  compared pin slacks in ps with a margin in seconds, swapped 21,272 cells
  and left -36 ps; comparing in ps and taking back the swaps on every path
  under the margin gave +23.7 ps in the flow.
* The chain stage at first rewired the cell ahead of each scan output,
  which on one chain was a functional inverter of ``u_doppler``: sign-off's
  ``equiv`` found 21 registers whose next state differed from the synthesis
  (it passed on the tree stage's DEF and failed on the chain stage's). The
  stage now rewires only the port's own buffer (``b87bd00``).
* A second synthesis ran once without the gates, when an equivalence call
  named the synthesis folder without its settings; the make targets now give
  them (``make recovery-equivalence``).
* Third power attempt, gates of at least 4 bits (728 gates) and BUFx4f also
  offered to the tree: 80,289 cells, 1,758 hold buffers and 59.6 mW
  (sign-off ``power`` alone). Its global route ended with no congestion
  report, which the global-route stage reads, so it ran with a local change to
  that stage that read a missing report as no congestion; that change is not
  in the tree, and the layout, 0.1 mW better, was not taken.
* The first release run (``make signoff SIGNOFF_FLAGS=--release`` on a clean
  clone of ``d55b4d8``) stopped in release 1.2's global-route stage: the
  router writes its congestion report only when overflow is left, and this
  layout has none. In the workspace the stage had read a report left by an
  earlier run of the stage (1 gcell edge over capacity, where the route had
  0). The stage now deletes the reports of earlier runs and rounds, and takes
  the overflow from the router's final congestion table (printed with
  ``-verbose``) when no report is written, failing if the table is missing or
  disagrees with the report (``b8d62d2``). Rebuilt with it, the final DEFs of
  all three releases came out unchanged; release 1.0's stage still reads 2
  gcell edges over capacity, release 1.2's 0. Release 1.0 had signed off
  with the release bars in that first run (SIGNOFF PASS, 30 passed) before
  it was stopped.

Power stays above the goal after three layouts (60.3, 59.7 and 59.6 mW). What
limits it: 38.2 mW are the SRAMs, and the registers that still clock draw
10.2 mW, 7.6 mW of it behind the RTL's own gates in the update lane, the
pass-through and the queues, whose enables are open through most of the
workload, and the lane's stage registers, which the plan keeps ungated. The
miss stands in ``signoff/pending``.

A measure that the locked RTL rules out: gating the SRAM clocks. Of each
SRAM's 2.64 mW of Liberty power on the workload, all but a few microwatts
are its clock pin's, which the Liberty charges at every edge, enabled or
not. In sign-off's workload activity (``activity/activity.tcl`` of the
``power`` check) the reorder SRAMs' ``ce_in`` is high in 14.4% of the
cycles and the state SRAMs' in 4.0%, so a clock gate in front of each SRAM,
enabled by its ``ce_in``, would save about 19 mW, three times the whole gap
to the goal. ``scripts/sram_gate_probe.tcl`` put such gates (ICGx2, test
enable on ``scan_en``) into the routed database of ``b87bd00`` and wrote its
DEF; a copy of ``signoff/channel_tracker_recovery.toml`` that names that DEF,
run with ``--only equiv,rtl``, failed both checks on the eight SRAM clock
pins ("8 of 856 macro inputs differ from the synthesised netlist", and from
the RTL). The RTL clocks the SRAMs at every cycle, and an SRAM that sees
fewer edges is a different macro input, so the gates need a change to the
SRAM wrappers, which the lock holds for release 1.2. Nothing of the probe
is in the layout.

Sign-off of release 1.2
-----------------------

The routed layout is in ``runs/layout_1_2.png`` (``make picture`` on its
final DEF).

``signoff run signoff/channel_tracker_recovery.toml -j 4 --record`` on the
layout of ``b87bd00`` (the record's figures are in ``runs/signoff.csv``):

::

   FAIL  goals        15 of 16 items passed
         fail power_mw: 59.702 (at most 58)
   SIGNOFF FAIL channel_tracker_recovery (not signed off): 29 passed; failed: goals;
   not applicable: antenna, levels, faults, record

The run started before the pending row was written, so it printed FAIL. A
second whole run of the same layout with the row in ``signoff/pending``, at
``0fcfa76``, ended::

   SIGNOFF OPEN channel_tracker_recovery (not signed off): 30 passed; open: goals;
   not applicable: antenna, levels, faults

with the record check passing against the figures of the first run. Every other check passed:
lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and rebuilt. ``make own-checks-recovery`` passed 11 of 11.

=====================================  ============  ============
Figure                                 Release 1.1   Release 1.2
=====================================  ============  ============
Workload power at TT                   64.5 mW       59.7 mW
Clock tree / registers / logic         7.1 / 13.9 /  7.0 / 10.2 /
                                       5.3 mW        4.4 mW
Leakage                                1.19 mW       1.09 mW
Placed cells                           89,996        80,226
Cell area                              13,279 um2    12,527 um2
Hold buffers                           6,616         2,202
Setup slack, SS func                   +66.1 ps      +27.7 ps
Hold slack, FF                         +8.7 ps       +8.1 ps
clk_core mean arrival SS / TT / FF     315.1 /       309.8 /
                                       222.2 /       220.4 /
                                       169.6 ps      169.4 ps
clk_cfg mean arrival SS / TT / FF      128.0 / 90.3  126.5 / 89.0
                                       / 69.2 ps     / 68.1 ps
Port skew, clk_core SS                 31.7 ps       9.9 ps
Clock skew                             64.6 ps       40.5 ps
Stage-slack spread                     130.3 ps      16.5 ps
Recurrence fanout                      21            20
SLVT share                             13.9%         4.4%
IR drop                                0.26%         0.26%
Utilization after scan                 53.9% (1.0)   53.1%
=====================================  ============  ============

CI. ``make ci`` on a clean clone of ``6cd97b9``, with an empty ``HOME`` and
four threads beside a sign-off run: 24 passed, 0 failed in about 27
minutes, the seven ``recovery_*`` steps among them (release 1.2's flow
through its scan stage in 272 s, shift simulation, equivalence by the gating
hints, early sign-off and floorplan check).
Again on a clean clone of ``245b52d`` (the release run's record), with an
empty ``HOME``: 24 passed, 0 failed in 1,451 s.

Hold correlation. The worst FF hold endpoints at sign-off are the input-port
registers of the pilot stream (``u_ingress.pin_data``, +8.1 ps), which the
routed repair of the flow had left at +12.0 ps or more: a gap of about 4 ps,
inside the 6.2 ps that set the routed-database hold target of 12 ps
(``runs/hold_correlation.rst``), which therefore stays. Only these worst
endpoints were compared, not the per-endpoint breakdown of that record.

New checks seen to fail
-----------------------

* ``clock_report`` against a reference failed on the first release 1.2
  layout (``clk_core`` +6.4 ps at FF and +7.3 ps at TT, beyond 5 ps).
* ``cell_classes`` with ``--max-placed 80000 --max-hold 2000`` on the final
  layout printed both misses and exited 1.
* ``ungated_registers.tcl`` failed on a missing netlist and on a netlist
  without port registers; the three measurement scripts each failed on a bad
  input (a missing file, a DEF without hold buffers, an empty register
  record).

Release run
-----------

``b8d62d2`` was cloned into an empty folder beside the locked limits, with
``build/`` pointing at another empty folder and an empty ``HOME``, and
``make signoff SIGNOFF_FLAGS=--release`` ran once, as a new user would: it
rebuilt all three releases from the RTL to GDS and their views, signed off
each configuration with the release bars (``-j 4``) and ran the own checks of
each. It ended with exit code 2 after 137 minutes (8,219 s):

::

   release 1.0: SIGNOFF PASS channel_tracker: 30 passed; not applicable: frozen, antenna, levels, faults
   release 1.0 own checks: 9 passed, 0 failed
   release 1.1: SIGNOFF PASS channel_tracker_noise: 31 passed; not applicable: antenna, levels, faults
   release 1.1 own checks: 9 passed, 0 failed
   release 1.2: SIGNOFF FAIL channel_tracker_recovery (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
   release 1.2 own checks: 11 passed, 0 failed
   release 1.0 and 1.1 final DEFs against their release runs:
     build/layout/6_final.def: OK
     build/noise/layout/6_final.def: OK

Release 1.2's one failure is the power goal, which the release bars do not
let stand as pending:

::

   FAIL  goals        15 of 16 items passed, 0 s
         fail power_mw: 59.702 (at most 58) [open: ...]

All three final DEFs equal those of the workspace (release 1.2's
``27333d9f...``, the layout of ``b87bd00``), release 1.2's LEF equals the
committed one, and the figures equal those of the sign-off above: power
59.702 mW, setup +27.7 ps, hold +8.1 ps, port skew 9.9 ps, clock skew 40.5
ps, IR drop 0.26%, 80,226 placed cells. Releases 1.0 and 1.1 read 64.893 and
64.501 mW, +70.9 and +66.1 ps of setup and +8.8 and +8.7 ps of hold, as in
their own release runs. Every other check of release 1.2 passed, ``lock``
and ``record`` included.

Left unchecked
--------------

* The release run gives SIGNOFF FAIL for release 1.2 on its power goal
  alone; no run with the release bars has passed release 1.2.
* The SRAM clock offset stays at two tree levels (7 ps ahead of the
  registers' mean at FF). The setup slack into the SRAMs (38.2 ps at SS)
  allows an earlier clock, which was not laid out.
* Cell sizes were not recovered, only flavours, since downsizing moves pins
  and needs new routes.
* The power figures of the three attempts come from sign-off's power check on
  each layout; the first and third were not signed off in full.
