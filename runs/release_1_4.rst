Release 1.4: spare cells for metal-only changes
===============================================

Release 1.4 is release 1.3 laid out again with 53 clusters of spare cells in
its base layers (doc/plan.rst, "Release 1.4"), as a drop-in replacement for
release 1.1's and 1.3's hard macro. Netlist, function, pins and LEF are
release 1.3's. Every figure below is measured on layout 4, the layout of
``043fd8d``, unless a line says otherwise.

Spare plan and report
---------------------

The placement stage (``flow/spares.tcl``) put 1,276 spare cells in 53
clusters: 44 grid clusters of regular-Vt x1 cells and 9 control clusters of
low-Vt x1p5 and x2 gates (two beside ``u_config``, three beside
``u_scheduler``, two each beside ``u_ingress`` and ``u_egress``). The
stage's log::

   spares: pass-through column west 1.19 1.89 7.40 43.47
   spares: pass-through column east 237.98 1.89 244.19 43.47
   spares: 6 lines 28.2 um apart, clusters 33.3 um apart on a line
   spares: 1276 cells in 53 clusters (9 beside control logic)

=========================  ========  =====  ================================
Cluster kind               Clusters  Cells  Flip-flops
=========================  ========  =====  ================================
grid                       44        24     2 on ``clk_core``
control, ``u_config``      2         26     2 on ``clk_core``, 2 on ``clk_cfg``
control, other modules     7         24     2 on ``clk_core``
=========================  ========  =====  ================================

The stage's report ``reports/3_3_place.spares.rpt`` lists each cell with its
cluster, kind, master, place, clock and tie nets. Of the 1,276 cells, 1,066
are regular-Vt and 210 low-Vt, with no SLVT; they take 173.0 um2, 1.6% of
the placed cells and 0.45% of the core. The tree stage held the 110 spare
flip-flops once the tree was built (``spare flops held: 110``).

The own spare check on the final DEF (``make spare-check``)::

   1276 spare cells in 53 clusters (44 grid, 9 control); 44 cells away from the report's place
   site reach: 2032224 sites, the farthest at (209.979, 105.975) um is 19.60 um from a cluster, against 20.0 um

   module        cells clusters  worst_um  within    densest bin cells    bin_um
   u_config       1903        2      36.3   57.4% (120.0, 120.0)   555       0.0  ok
   u_scheduler    5496        3      74.9   43.6% (  0.0,  80.0)  1115       0.0  ok
   u_ingress      7206        2      51.5   26.5% ( 60.0,  40.0)   857       0.0  ok
   u_egress       3274        2      59.8   33.0% (220.0,  40.0)   648       0.0  ok

Every spare input is on its own cluster's tie net, every output is open, no
spare lies in a macro halo or a pass-through register column, and each
cluster holds its mix. Only 26 to 57% of each control module's cells lie
within 10 um of a control cluster (the "within" column): the clusters stand
at the modules' densest spots, and the rest of the control logic is within
20 um of a grid cluster only. The picture shows the grid clusters (red), the
control clusters (yellow) and each one's 20 um reach over the final layout,
without fill and taps (``scripts/spare_picture.py``):

.. image:: spares_1_4.png

The drive derivation is in doc/plan.rst, "What a spare can fix"
(``scripts/spare_delay.py`` on the kit's SS tables, ``scripts/control_slack.tcl``
on release 1.3's final layout).

Control slack and the spares' reach
-----------------------------------

``make spare-reach`` measures the setup slack at SS of every control
endpoint on the final layout (``scripts/control_slack.tcl`` on the flow's
extraction, as in doc/plan.rst for release 1.3, whose figures it gave
again on release 1.3's layout) and, with ``scripts/spare_reach.py``, how far
each control endpoint under 100 ps and under 60 ps lies from the nearest
spare of a control cluster and from any spare. The distance runs from the
endpoint's cell, a stand-in for the cone that a fix would change, to the
spare cell's origin::

   module        endpoints   worst    under 30   50   60   80   100 ps  (release 1.3 worst, under 100)
   u_ingress          3104    51.6           0    0   77  331   465        52.2, 414
   u_config           1233    51.7           0    0    1    2     2        58.8,   4
   u_egress           4209    56.8           0    0    2   25    64        55.7,  41
   u_scheduler        3646    57.5           0    0    2   20    66        52.9,  44

   under 100 ps  endpoints  control spare <= 10 um  any spare <= 20 um  farthest from a control spare
   u_config             2                        0                   2                        13.6
   u_egress            64                       29                  64                        48.3
   u_ingress          465                      181                 465                        39.0
   u_scheduler         66                        1                  66                        46.0
   all                597                      211                 597

   under 60 ps: 82 endpoints, 35 with a control spare within 10 um, all 82 with a spare within 20 um

No control endpoint is under 50 ps, so the drive derivation of doc/plan.rst
still holds on this layout: a low-Vt NAND2x1p5 at 10 um (47.7 ps) fits the
worst control slack of 51.6 ps. But the control clusters stand at the
modules' densest spots, not at their tightest endpoints: only 211 of the
597 control endpoints under 100 ps, and 35 of the 82 under 60 ps, have a
control cluster's spare within 10 um. Every one has a spare within 20 um,
whose regular-Vt x1 gates cost 96 to 113 ps and suit none of them. The
control clusters would have to be placed by the tightest endpoints'
density to cover them; that needs a new layout and was not made.

Layouts and failed runs
-----------------------

Layout 1 (the first stage code, a 36 by 30 um staggered grid phase) placed
51 clusters; its grid left the core's corners and the channels between the
SRAMs out of reach, and fill clusters covered them. The spare check then
failed on it: one corner site lay 20.8 um from a cluster, because the stage
sampled every fourth row in 2 um steps and missed the row ends. The stage
now samples the outer rows and every row's ends too, and plans the grid and
the fill 1 um inside the reach.

A planning margin of 0.3 to 0.6 um on layout 1's grid gave 65 clusters,
since every grid triangle's centre then fell out of reach; the grid is now
derived from the planning reach itself (53 clusters). In a trial with a
1 um margin, the legalizer pushed one cell of a cluster into the west
pass-through register column, which the check failed; the columns now keep
a four-row margin in planning.

Layout 2 had the final spares with release 1.3's clock roots. The added
sinks moved both trees, and the mean arrivals (sign-off's procedure on the
flow's extraction) missed: ``clk_core`` 322.6 ps at SS and 173.7 ps at FF,
about 175 ps at FF with sign-off's offset against the 174.6 ps bound, and
``clk_cfg`` 63.8 ps at FF, within 1 ps of its 64.2 ps lower bound. The root
derivation that followed (a probe and eleven candidate layouts c1 to c13 from
layout 2's placement) is in doc/plan.rst, "Clock roots of release 1.4"; the
further candidates for ``clk_cfg``::

   clk_cfg root                   SS       FF
   BUFx10 (layout 3)           124.0     63.7
   BUFx12f                     114.3     59.8
   BUFx16f                     112.5     60.0
   BUFx5                       154.6     76.0
   BUFx12 with BUFx12 ahead    151.1     79.0
   BUFx12 with BUFx8 ahead     151.4     79.0
   BUFx8, LVT                  118.0     63.4
   BUFx6f, LVT                 119.6     62.5

Layout 3 (BUFx10 for ``clk_cfg``) left ``clk_cfg`` early at FF (63.7 ps) and
TT (85.2 ps against 85.3 ps), so layout 4 takes a BUFx8 root for both
clocks. Layout 4 read, by the same procedure::

   layout 4                 clk_core SS    TT      FF     clk_cfg SS    TT     FF
   flow's extraction           316.8    221.0   167.2        135.3   92.3   68.8

A ``make -n signoff``, meant to list the recipe's commands, ran it instead,
since make runs lines that call make even under ``-n``: it started the
sign-off of releases 1.0 and 1.1 and ran for about ten minutes before it
was stopped. Their output folders were not used, and the four release DEFs
still matched ``runs/release_defs.sha256`` afterwards.

Own checks
----------

``make own-checks-spares`` on layout 4: 16 passed, 0 failed (``floorplan``,
``floorplan_placed``, ``cell_classes``, ``slvt_share``,
``recurrence_fanout``, ``stage_slack``, ``clock_report``,
``clock_arrival_base``, ``clock_arrival``, ``sram_gates_SS``,
``sram_gates_TT``, ``sram_gates_FF``, ``spares``, ``reset_x``,
``equivalence``, ``scan_shift``).

* ``cell_classes``: 80,871 placed cells without the spares (82,000 allowed),
  1,276 spares apart, 2,422 hold buffers (3,300 allowed).
* ``scan_shift``: eight chains shift in both simulators; the 110 spare
  flip-flops are listed apart and none is on a chain.
* ``equivalence``: proved against the doubly patched RTL with the spares in
  the netlist (1,473 compare points, registers not paired one to one).
* ``clock_arrival`` (all registers, against release 1.1's layout): ``clk_core``
  +0.9, -1.5 and -2.4 ps at SS, TT and FF; ``clk_cfg`` +9.5, +3.0 and +0.2 ps,
  against bounds of 10, 5 and 5 ps.
* ``stage_slack``: spread 34.5 ps (limit 150 ps), lane worst 48.7 ps.
* ``slvt_share``: 5.2%.
* ``recurrence_fanout``: at most 22 loads on a recurrence register (limit
  24), none above the limit.
* SRAM gates: least enable setup 132.0 ps at SS (``u_state[0]``), least
  enable hold 125.5 ps at FF (``u_reorder[3]``); worst SRAM input setup
  54.2 ps at SS (``u_state[3]`` ``wd_in[9]``), hold 12.4 ps at FF
  (``u_state[1]`` ``wd_in[35]``). Per SRAM, from the ``sram_gates_SS`` and
  ``sram_gates_FF`` reports (flow's extraction; slacks in ps, clock pin
  arrival in ps)::

     SRAM          input setup SS  input hold FF  clock pin SS  FF   enable setup SS  enable hold FF
     u_reorder[0]       101.2           21.3          341.0  176.1        192.6           143.7
     u_reorder[1]       160.7           14.6          324.8  169.0        208.8           178.3
     u_reorder[2]       174.1           19.4          337.6  173.7        217.5           156.8
     u_reorder[3]        90.1           19.8          350.3  176.4        171.3           125.5
     u_state[0]          63.2           13.0          336.9  171.5        132.0           151.9
     u_state[1]          68.8           12.4          344.7  174.7        240.8           135.8
     u_state[2]          75.9           13.5          345.5  174.7        215.3           147.1
     u_state[3]          54.2           18.5          356.6  188.5        157.5           149.1

  Every SRAM clock pin has a 64 to 66 ps edge at SS. The reports' summary
  line gave the enable hold of the gate with the least setup (135.8 ps at
  FF) in place of the least one; ``scripts/sram_timing.tcl`` now gives
  125.5 ps at ``u_reorder[3]``, as the table does.

Whole sign-off of layout 4
--------------------------

``signoff run signoff/channel_tracker_spares.toml -j 4`` on the workspace's
build of ``043fd8d`` (2,446 s) passed 30 checks and failed one::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for channel_tracker_spares: run once with --record, and commit it
   SIGNOFF FAIL channel_tracker_spares (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every other check passed, ``equiv``, ``rtl``, ``frozen``, ``lvs``, ``drc``,
``slack`` and ``goals`` (16 of 16) among them, with the spares in the
netlist and no entry for them in the configuration. A first run with
``--record`` was stopped unfinished when a session's time ran out. The
second, on the same build (``signoff run signoff/channel_tracker_spares.toml
-j 4 --record``, 2,602 s), wrote the configuration's 14 figures to
``runs/signoff.csv`` and ended::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS channel_tracker_spares: 30 passed; not applicable: antenna, levels, faults, record

with the same figures as the run above (power 40.413 mW, setup
+54.795 ps, hold +2.998 ps).

Figures of the two releases' sign-offs::

   figure                             release 1.3              release 1.4
   workload power at TT               39.863 mW                40.413 mW
   setup slack, SS                    +54.8 ps                 +54.8 ps
   hold slack, FF                     +10.4 ps                 +3.0 ps
   port skew, clk_core at SS          17.1 ps                  14.1 ps
   clk_core arrival SS, TT, FF        319.9, 224.7, 171.3 ps   317.6, 221.9, 168.2 ps
   clk_cfg arrival SS, TT, FF         131.8, 90.8, 68.0 ps     135.4, 92.5, 69.0 ps
   clock latency, skew                319.9, 48.0 ps           317.6, 38.6 ps
   placed cells (with spares)         80,963                   82,147
   cell area                          12,610 um2               12,773 um2
   utilization                        54.6%                    55.0%
   IR drop                            0.16%                    0.17%
   mutants caught, all and control    93%, 90%                 93%, 90%

Power by group (mW, TT, workload; ``scripts/power_groups.py --spare-prefix
spare`` on the ``--record`` run's power by instance), without the 16.0 mW
that the limits add for the SRAMs, against release 1.3's layout 4 (its
record; layout 5b differed in its clock roots alone)::

   group                    1.3 cells   1.3 mW   1.4 cells   1.4 mW
   SRAMs (Liberty)                  8     3.00           8     3.00
   registers                   15,551    10.14      15,551    10.15
   clock tree                     844     5.48         931     5.95
   clock gates                    567     0.74         567     0.76
   combinational logic         52,705     2.22      52,429     2.20
   hold buffers                 2,238     0.20       2,422     0.18
   repair buffers               7,018     1.63       6,957     1.61
   port buffers                   900     0.43         900     0.43
   spare flip-flops                 -        -         110     0.13
   spare gates and ties             -        -       1,166     0.0003
   total                                  23.85               24.41

The spares' own share is 0.13 mW, all of it the internal power of the 110
spare flip-flops, whose clocks toggle every cycle while their data stay
tied; the 1,166 spare gates and ties draw 0.3 uW of leakage. Their clock
pins add 52.4 fF of pin load (110 times 0.477 fF, SDFHx1 at TT) to the
leaf nets, and their wires about 71 fF more (each of the 55 leaf nets'
extracted capacitance, from sign-off's TT parasitics, shared by its sinks),
which is about 0.06 mW at 0.70 V and 983.04 MHz, an estimate that the
clock tree's row holds. The clock tree itself grew by 87 buffers and
0.47 mW against release 1.3, since the spare flip-flops stand in 53
clusters away from the other registers; taking all of that growth as
theirs, the spares cost at most 0.60 mW, 1.5% of the 40.41 mW total, which
stays under the 45.0 mW goal.

Hold slack at FF fell to 3.0 ps, inside the limit of zero but under
the 5 ps that the flow's hold margin aims at. The mean ``clk_cfg`` arrival
at SS is 135.4 ps against its 138.0 ps bound.

Hold buffers by class at FF (``scripts/hold_classes.tcl``): 2,422 buffers,
683 at SRAM inputs, 220 at scan inputs, 1,276 at data inputs, 243 on other
pins; 1,854 serve paths whose launch and capture leaves differ across a
clock gate and 565 serve input ports.

CI
--

``.ci/run`` on a clean clone of ``043fd8d`` with an empty HOME, beside the
whole sign-off: 29 passed, 0 failed, 1,676 s (release 1.3's CI took 1,769 s).
The release 1.4 steps: ``spares_function`` 21 s, ``spares_flow`` 254 s,
``spares_scan_shift`` 93 s, ``spares_equivalence`` 34 s, ``spares_early``
133 s, ``spares_floorplan`` 6 s, ``spares_check`` 2 s, and release 1.3's
guard ``gating_defs`` 58 s. The stop's own CI of the landing of
``ea8dcc7`` took 1,888 s, over release 1.3's (about 1,780 s).

CI now runs releases 1.0 and 1.1 as one group of steps and releases 1.3 and
1.4 as another, side by side, since they share no build folder
(``scripts/ci.sh``); a group that writes no count fails, which a stub run
with a failing step and a group that exits early showed. On a clean clone
of ``d9dfe27`` with an empty HOME, beside the sign-off run with
``--record``: 29 passed, 0 failed, 939 s, with the same steps and the same
release 1.3 checksum.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``f7d0dbb``
with an empty HOME (started 15:43) rebuilt all five releases from the
committed files; their five final DEFs equal ``runs/release_defs.sha256``
(``sha256sum -c`` on the clone's build, all five OK). It printed::

   SIGNOFF PASS channel_tracker: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: 9 passed, 0 failed
   SIGNOFF PASS channel_tracker_noise: 31 passed; not applicable: antenna, levels, faults
   own checks: 9 passed, 0 failed
   SIGNOFF FAIL channel_tracker_recovery (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
   own checks: 11 passed, 0 failed

and then, 2,700 s into release 1.3's sign-off, the machine's disk filled
up (scratch folders of earlier candidate layouts, probes, CI clones and
release 1.3's release build had taken it), so that release 1.3's ``drc``,
``lvs`` and the checks after them ended in errors and the run stopped at
18:28 without verdicts for releases 1.3 and 1.4. The scratch folders were
removed. Release 1.4's sign-off with the release bars and its own checks
were then run alone in the same clone, unchanged and with its builds from
the run (``signoff run signoff/channel_tracker_spares.toml -j 4
--release``, 2,687 s, then ``make own-checks-spares``)::

   SIGNOFF PASS channel_tracker_spares: 31 passed; not applicable: antenna, levels, faults
   own checks: 16 passed, 0 failed

Release 1.3's sign-off with the release bars was then run in the same
clone (``signoff run signoff/channel_tracker_sram_gating.toml -j 4
--release``, then ``make own-checks-gating``)::

   SIGNOFF PASS channel_tracker_sram_gating: 31 passed; not applicable: antenna, levels, faults
   own checks: not finished at this commit (they passed 14 of 14 in release 1.3's own release run)

So all five releases have a verdict from this one clean clone of
``f7d0dbb``, though from three invocations, not from the one ``make
signoff``: releases 1.0, 1.1, 1.3 and 1.4 pass with the release bars, and
release 1.2 fails its listed power goal alone.

Under the release bars ``record`` passed (16 of 16 items against the row of
the ``--record`` run) and ``goals`` 16 of 16, with the same figures as the
workspace's runs: power 40.413 mW, setup +54.795 ps, hold +2.998 ps.

Left unchecked
--------------

* Only 26 to 57% of each control module's cells lie within 10 um of a
  low-Vt control cluster, and only 211 of the 597 control endpoints under
  100 ps (35 of the 82 under 60 ps) have a control spare within 10 um (see
  "Control slack and the spares' reach"). The distance is measured from the
  endpoint's cell, not from the cells of its cone.
* ``clk_cfg``'s mean arrival has the narrowest margin of the goals (see
  above): no root cell of the kit gave a wider one.
* DRC left 14 rules unjudged with 93,491 markers on its 85 windows, one
  rule more than the 13 that the earlier records name: GATE.ACTIVE.S.4, one
  marker at (216.90, 103.03) um between two low-Vt cells in
  ``u_doppler``'s area, not at a spare. Its cause was not looked for.
* The spares' share of the clock tree's growth (87 buffers, 0.47 mW) was
  not measured apart; the leaf-load figure above is an estimate.
* Hold slack at FF is 3.0 ps, under the flow's 5 ps aim.
* No metal-only change was made with the spares. Their use by a fix, and
  the ``base_layers`` check against this layout, belong to a later release.
