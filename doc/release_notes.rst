Release notes
=============

The channel tracker is delivered as one flat ASAP7 hard macro,
``channel_tracker``, and eight releases of it stand in the tree. Release 1.0
adds one process noise to both transmission points, and release 1.1 gives
point B its own. Releases 1.2 and 1.3 keep release 1.1's function and lay it
out again for less power, release 1.4 lays release 1.3 out again with spare
cells for later metal-only changes, and release 1.5 is the first such
change, three register-port fixes. Release 1.6 mends ten defects of the
pilot, commit and reset paths and is laid out anew, and release 1.7 mends
two paths that release 1.6's own mends left open and is laid out anew once
more. Each later release keeps
the die, the pins and their order of the one before, and its mean clock
arrival within set bounds, so a chip top takes it by swapping the views
(:doc:`integration`). ``make signoff`` rebuilds and signs off releases 1.0
to 1.4, 1.6 and 1.7; release 1.5's ECO is built at commit ``564ce86``.

The RTL in ``rtl/`` is frozen at commit ``434c26a`` (:doc:`specification`,
"RTL freeze"). Every later change of function or of the SRAM wrappers is a
patch in ``eco/`` that the build applies to a copy in ``build/``. The
repository holds no tags, so a release is named by its commit.

=======  ========================  ==========================================  ==========================
Release  Commit                    Sign-off                                    Record
=======  ========================  ==========================================  ==========================
1.0      ``ffe5c2e``               SIGNOFF PASS, release run at ``c19878a``    ``runs/release.rst``
1.1      ``8b83e62``               SIGNOFF PASS, release run at ``46b777d``    ``runs/release_1_1.rst``
1.2      layout of ``b87bd00``     SIGNOFF FAIL on its power goal alone,       ``runs/release_1_2.rst``
                                   release run at ``b8d62d2``
1.3      layout of ``d8d3567``     SIGNOFF PASS, release run at ``d8d3567``,   ``runs/release_1_3.rst``
                                   moved to ``0e868a9``
1.4      layout of ``043fd8d``     SIGNOFF PASS, release run at ``f7d0dbb``    ``runs/release_1_4.rst``
                                   (release 1.4 signed off again in its clone
                                   after a full disk stopped the run)
1.5      ECO of ``e0fa76a``        SIGNOFF PASS, release run at ``a70ffb3``    ``runs/release_1_5.rst``
                                   (all six releases in one invocation)
1.6      layout of ``15d23b5``     SIGNOFF PASS with the release bars in a     ``runs/release_1_6.rst``
                                   clean clone of ``47055b8``
1.7      layout of ``7c3c637``     SIGNOFF PASS with the release bars in a     ``runs/release_1_7.rst``
                                   clean clone of ``3e20999`` (``88faf9f``)
=======  ========================  ==========================================  ==========================

Every run that decided something is listed in ``runs/README.rst``.

Release 1.7: idle end and reset notice mends
--------------------------------------------

What changed
~~~~~~~~~~~~

Release 1.7 mends two paths that release 1.6's own mends left open (DR-37
and DR-38 of :doc:`design_review`):

* once the idle count is complete with a commit pending, the ingress ends a
  TRS symbol that the stream left open as ``pilot_last`` would, and both the
  boundary and the idle commit wait until that symbol has been handed to the
  estimator and its sums or steps are made, so an idle commit that sweeps no
  longer loses the symbol's last bundle; the estimator's work no longer
  stops the idle count;
* the core's reset notice closes only on an acknowledge that rose after the
  core saw it low, and a notice that an older acknowledge lowered is raised
  again, so after any sequence of core resets ``status_data`` is not loaded
  while ``clk_cfg`` can take it on an acknowledge from before a reset.

The change is ``eco/mends.patch`` on release 1.6's copy, with two new cases
in ``tests/cases/``, a close-reset sweep in ``config_tb`` and model release
1.7. The register map and ``ID`` are release 1.6's. It is laid out anew
with release 1.6's flow, settings, spare clusters, region and pins, and its
LEF is byte for byte release 1.6's. On its placement the ``clk_core`` tree
came out a level deeper, so the layout gives the root and the two levels
below it a BUFx16f (``mends/settings.tcl``).

Sign-off
~~~~~~~~

The whole sign-off with ``--record`` on the workspace's build of
``3e20999`` (the layout of ``7c3c637``) gave SIGNOFF PASS (30 passed):
setup +54.4 ps at SS, hold +3.7 ps at FF, 40.33 mW, mean arrivals of
``clk_core`` 309.5, 220.0 and 170.1 ps and of ``clk_cfg`` 127.5, 88.1 and
66.6 ps at SS, TT and FF, port skew 21.6 ps, coverage 98.3% and 96.8%,
mutants 93.3% and 90.0%. The own checks passed 15 of 16 (82,834 placed
cells, 2,270 hold buffers, 1,324 spares in 55 clusters); the floorplan
check missed its utilization target. CI passed 52 steps on a clean clone.
In a clean clone of ``3e20999`` the layout was rebuilt to the recorded
DEF, and at ``88faf9f`` (the record added) the sign-off with the release
bars gave SIGNOFF PASS (31 passed, ``lock`` and ``record`` passed).

Open items
~~~~~~~~~~

* ``make signoff`` with the release bars, over all seven releases, has not
  run since releases 1.6 and 1.7 joined it.
* The floorplan check reads a cell utilization of 0.539 at the scan stage
  against 0.517 within 0.02 (release 1.6: 0.537).
* Hold at FF is 3.7 ps, under the flow's aim of 5 ps.
* The clock-tree settings name three of the tree builder's buffers, so a
  new netlist or setting stops the tree stage until they are chosen again.
* The tests of the two mends leave out an idle entered without a drain, a
  commit after the count has completed, stalls during the idle cases and a
  measure of the 300-cycle bound; the close-reset sweep drives the
  synchronized core reset of ``config_registers`` directly with 2-cycle
  resets, and the top-level testbench never reaches the notice's second
  raise.
* Carried from release 1.6: a stream that continues the last beat's symbol
  after an idle commit that changes the symbol map or an identity would stop
  the port; the estimator's record of written bundles is cleared by the next
  first TRS symbol only; a core reset shorter than a ``clk_cfg`` period may
  not reach ``STATUS.core_reset``; ``ID`` cannot tell releases 1.5 to 1.7
  apart; the report inputs without a case; the four mutant survivors.

Release 1.6: pilot, commit and reset repairs
--------------------------------------------

What changed
~~~~~~~~~~~~

Release 1.6 mends ten defects that every earlier release has (DR-27 to
DR-36 of :doc:`design_review`). Seven gave wrong estimates or stopped the
block for good:

* the reorder-buffer tag keeps pair bits 9:8, so pairs 512 apart no longer
  share an entry;
* a symbol's first beat passes the ingress's reorder-buffer limit, so a
  first pair of 256 or more no longer stops ``pilot_ready``;
* no beat is processed in the cycle in which a commit cancels its Gold
  seeds;
* a DMRS head waits while new Doppler steps are being made;
* a boundary commit waits for the estimator's work of the old slot and for
  a DMRS start on its way from the ingress;
* the D = 0 factors are made while the sweep runs, so the first full-band
  symbol after an enable takes 6,690 cycles (6,749 before);
* a pending commit of an enabled tracker is also taken after 2^19 idle
  ``clk_core`` cycles, so the driver's stop, poll and disable sequence
  completes;
* ``pilot_ready``, ``est_valid`` and ``cfg_ack`` are gated by their
  domain's synchronized reset, so nothing is transferred from the third
  edge after a reset pin falls;
* ``status_data`` has no reset and is loaded again after a core reset only
  once ``clk_cfg`` has taken the reset notice.

The change is ``eco/repairs.patch`` on release 1.5's copy, with twelve new
cases in ``tests/cases/`` and three new testbench checks. The register map
and ``ID`` are release 1.5's. It is laid out anew with release 1.4's flow,
settings and spare clusters, since the tag array alone needs 256 new
flip-flops, and its LEF is byte for byte release 1.4's and 1.5's.

The layout adds a placement region that keeps ``u_config`` under the control
port, where releases 1.1 and 1.4 had it, since left free it moved 40 um
south and ``clk_cfg``'s mean arrival missed its bounds. The roots are a
BUFx12 for ``clk_core`` and a BUFx10 for ``clk_cfg``. Spare clusters planned
inside the region join it. The placed-cell target becomes 83,000, release
1.2's 82,000 and the 912 cells that synthesis adds for the repairs.

Sign-off
~~~~~~~~

The whole sign-off with ``--record`` on the workspace's build of
``15d23b5`` gave SIGNOFF PASS (30 passed): setup +53.9 ps at SS, hold
+9.0 ps at FF, 40.17 mW, mean arrivals of ``clk_core`` 315.5, 220.7 and
168.1 ps and of ``clk_cfg`` 131.6, 90.7 and 68.3 ps at SS, TT and FF, port
skew 13.8 ps, coverage 98.5% and 97.1%, mutants 93.3% and 90.0%. The own
checks passed 16 of 16 (82,684 placed cells, 1,754 hold buffers, 1,228
spares in 51 clusters within reach of every site). CI passed 40 steps on a
clean clone. In a clean clone of ``47055b8`` the layout was rebuilt to the
recorded DEF and the sign-off with the release bars gave SIGNOFF PASS (31
passed); ``make signoff`` for all six releases has not run since.

Open items
~~~~~~~~~~

* ``make signoff`` with the release bars, over all six releases, has not run
  since release 1.6 joined it.
* The region pushes other cells out: 9,268 repair cells against 5,849
  without it, and 82,684 placed cells against the target of 83,000.
* A commit taken by the idle count while a second TRS symbol is open without
  ``pilot_last`` closes that symbol under the new configuration, and a sweep
  then loses the last bundle's product. A stream that continues the last
  beat's symbol after an idle commit that changes the symbol map or an
  identity would stop the port; the specification requires a new slot.
* The estimator's record of written bundles is cleared by the next first TRS
  symbol only, not by a sweep or a slot change as the specification says.
* Two core resets within about 30 ns may reopen the status reload window
  (reasoning only). A core reset shorter than a ``clk_cfg`` period may not
  reach ``STATUS.core_reset``; a read during it returns the values after it.
* ``ID`` is release 1.5's, so a driver cannot tell release 1.6 from 1.5.
* Inputs of the defect report that no case covers: a pair written late
  (DR-27, Input B), a symbol starting high after a narrow allocation
  (DR-28), commits of other fields (DR-29); DR-30 and DR-32 have one input
  each. The port check is judged at edges of a zero-delay simulation.
* Four mutants survive: the three known ones and the reset value of the
  ingress's ``trs_any``, which no input reaches because the first beat
  processed after a reset always starts a new symbol and loads it.

Release 1.5: status register fixes, a metal-only ECO
----------------------------------------------------

What changed
~~~~~~~~~~~~

``ID`` reads 0x4354_0002. ``STATUS.core_was_reset`` is write-1-to-clear: a
read no longer clears it, a write with bit 1 high does, except while the
synchronized core reset is high or in the cycle the reset notice arrives.
``STATUS.busy`` (bit 4) is new and reads 1 from the cycle after a beat is
accepted until the last estimate of its DMRS symbol is taken. The change is
``eco/status.patch``, built on release 1.4's routed database from 16 spare
gates and 44 rerouted nets (``eco/status.tcl``, ``eco/status_changes.tcl``).
No cell was added, removed, moved or resized, so release 1.4's base masks
serve it; the LEF is release 1.4's.

Sign-off
~~~~~~~~

The whole sign-off with ``--record`` on the workspace's build of
``e0fa76a`` gave SIGNOFF PASS (30 passed): setup +54.8 ps at SS, hold
+3.4 ps at FF, 40.40 mW. The own checks passed 17 of 17, among them the
used spares against the change list and the mask list (no layer below M1
differs). CI passed 32 steps on a clean clone. ``make signoff`` now builds
all six releases in one invocation; its release run from a clean clone of
``a70ffb3`` rebuilt them to their recorded DEFs and gave SIGNOFF PASS with
the release bars for releases 1.0, 1.1 and 1.3 to 1.5 (release 1.2 failing
its power goal alone) and every own check passed, in 10,263 s.

Open items
~~~~~~~~~~

* Hold slack at FF is 3.4 ps, under the flow's 5 ps aim. A metal-only
  change can add no hold buffer.
* ``est_valid`` drives a spare buffer for ``busy``, which costs its output
  path 23.3 ps at SS (199.1 ps of the 510 ps budget left).
* The old clear term's NAND2 (``u_config._2290_``) drives nothing now and
  stays in place.
* ``busy`` does not cover a Doppler step being computed or the sweep, and
  a TRS or data beat counts only until the cycle after it is processed. The
  busy check at the ports misses gaps shorter than one register read.
* The GATE.ACTIVE.S.4 marker of release 1.4 stays: it lies inside a kit
  AO211x2 cell, which every AO211x2 shows.

Release 1.4: spare cells for metal-only changes
-----------------------------------------------

What changed
~~~~~~~~~~~~

Release 1.4 is release 1.3 laid out again with 1,276 spare cells in 53
clusters (44 grid clusters of regular-Vt x1 cells, 9 low-Vt clusters beside
the control modules), added in the placement stage by ``flow/spares.tcl``.
Every spare input is tied to its cluster's tie cell and every output is
open; the 110 spare flip-flops are sinks of the ungated trees and on no
chain. Both clock roots are BUFx8. Netlist, pins and LEF are release 1.3's.

Sign-off
~~~~~~~~

The sign-off of layout 4 (``043fd8d``) with ``--record``, on the
workspace's build, gave SIGNOFF PASS (30 passed; ``record`` not compared,
since the run wrote the row) after a first whole run had failed ``record``
alone for want of that row. The own checks passed 16 of 16, and CI passed on
a clean clone. The release run from a clean clone of ``f7d0dbb`` rebuilt
all five releases to their recorded final DEFs and passed releases 1.0 and
1.1 (release 1.2 failing its power goal alone, as before); the disk then
filled up during release 1.3's sign-off and the run stopped. Release 1.4's
sign-off with the release bars, run alone in the same unchanged clone, gave
SIGNOFF PASS (31 passed), and its own checks 16 passed, 0 failed.

Open items
~~~~~~~~~~

* The release run stopped on a full disk before releases 1.3 and 1.4; both
  were signed off afterwards in its clone, one at a time (release 1.3: SIGNOFF PASS, 31 passed, own checks not finished at this commit (they passed 14 of 14 in release 1.3's own release run)).
* 1,276 spare cells in 53 clusters, more than the target of about 1,000 in
  about 40: the channels between the SRAMs and the core's corners need fill
  clusters to keep every site within 20 um.
* Hold slack at FF is 3.0 ps, under the flow's 5 ps aim, and the mean
  ``clk_cfg`` arrival at SS is 135.4 ps against its 138.0 ps bound.
* Only 26 to 57% of each control module's cells lie within 10 um of a
  low-Vt cluster, and 211 of the 597 control endpoints under 100 ps at SS
  (35 of the 82 under 60 ps): the control clusters stand at the modules'
  densest spots, not at their tightest endpoints.
* The spares draw 0.13 mW themselves (the spare flip-flops' clock pins); the
  clock tree grew 0.47 mW against release 1.3, most likely for the spare
  sinks, so their share is at most 0.60 mW of the 40.41 mW.
* DRC left 14 rules unjudged, one more than the 13 that the earlier
  records name (GATE.ACTIVE.S.4, one marker between two logic cells, none
  at a spare), with 93,491 unjudged markers.

Release 1.3: SRAM clock gating
------------------------------

What changed
~~~~~~~~~~~~

Release 1.3 is release 1.2 with its SRAM clocks gated. The SRAMs' Liberty
charges their clock pins at every edge, while the workload enables the
reorder SRAMs in 14.4% of the cycles and the state SRAMs in 4.0%. Each SRAM
wrapper now clocks its macro through the project's ``clock_gate``, enabled
by the macro's chip enable and with ``scan_en`` as test enable. The change is
the patch ``eco/sram_gating.patch``, which the build applies after
``eco/noise.patch`` to a copy in ``build/sram_gating/source/``, and
:doc:`specification`, "Release 1.3: SRAM clock gates", gives its behaviour
in each mode. The locked RTL, testbench, cases and patch are unchanged, and
the locked testbench runs on the copy.

It is a drop-in for release 1.1's and 1.2's hard macro. Its LEF is byte for
byte theirs, sign-off's ``[frozen]`` holds ports, pins, pin order and
outline to release 1.1's final layout, and the mean clock arrival of both
clocks stays within 5 ps of release 1.1's at TT and FF and 10 ps at SS.
``make gating-views`` writes its views into ``build/sram_gating/views/``,
and its LEF and Liberty views are committed in ``views/sram_gating/``.

The layout is release 1.2's flow with release 1.3's settings
(``sram_gating/settings.tcl``) and constraints
(``constraints/sram_gating.sdc``). The tree stage sizes each SRAM's gate to
ICGx5, places it at the SRAM's clock pin and clocks it from the node that
fed release 1.2's SRAM buffer. The gates' clock pins carry -50 ps of latency
until the tree is built. After the build, ``clk_cfg``'s root buffer becomes
a BUFx12 and a BUFx4f is placed between the ``clk_core`` port and its root,
which moves the registers of each clock together onto release 1.1's
arrival. The Vt recovery keeps 50 ps of setup margin, because it saved
0.114 mW at 25 ps and 0.099 mW at 50 ps. :doc:`plan`, "Release 1.3: SRAM
clock gating", derives the gate, the offset, the latency, the roots and the
margin. The layouts that came first and their failures are in
``runs/release_1_3.rst``, and the routed layout is pictured in
``runs/layout_1_3.png``.

Sign-off
~~~~~~~~

Release 1.3 is signed off with the release bars. Its release run was ``make
signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``d8d3567``, moved
to ``0e868a9`` before release 1.3's sign-off. That commit adds only release
1.3's rebuilt timing views. ``signoff/channel_tracker_sram_gating.toml``
ended in SIGNOFF PASS with 31 checks passing and none pending:

=================================  ===================================
Figure                             Release run
=================================  ===================================
Workload power at TT               39.863 mW (goal 45.0, release 1.2
                                   59.7)
Setup slack, SS                    +54.8 ps
Hold slack, FF                     +10.4 ps
Port skew, ``clk_core``            17.1 ps
Mean ``clk_core`` arrival          319.9, 224.7 and 171.3 ps at SS, TT
                                   and FF (bounds 305.1 to 325.1,
                                   217.2 to 227.2 and 164.6 to 174.6)
Mean ``clk_cfg`` arrival           131.8, 90.8 and 68.0 ps at SS, TT
                                   and FF
Placed cells                       80,963
=================================  ===================================

The two arrival goals that layout 4 had missed left ``signoff/pending`` with
this layout. ``make own-checks-gating`` in the same run passed 14 of 14. The
clock arrival moved +3.4, +1.6 and +0.9 ps against release 1.1's layout at
SS, TT and FF, the layout has 2,284 hold buffers, and every SRAM gate met
its timing (least enable setup 79.8 ps at SS, least enable hold 138.8 ps at
FF, SRAM clock edge 64 to 66 ps at SS; the hold figure first recorded,
169.5 ps, came from a faulty summary line, see ``runs/release_1_3.rst``). In the same run releases 1.0 and 1.1
passed again, release 1.2 failed its power goal alone as before, and the
four final DEFs equal ``runs/release_defs.sha256``. CI on a clean clone of
``d8d3567`` with an empty HOME, beside the release run, passed 27 steps and
failed none in 1,769 s.

Open items
~~~~~~~~~~

* The mean ``clk_core`` arrival at TT is 2.5 ps under its upper bound. Any
  cell delay added at the root is about three times larger at SS than at FF,
  so the bounds leave a window of a few picoseconds.
* The offset was derived but not varied in a layout. The gates take release
  1.2's tree node, and no layout tried another level.
* One mutant that sign-off lists survives in the wrapper's read register
  (``~write`` stuck at 1 in ``read_pending`` of ``u_state[2]``, a line of the
  locked RTL), because the workload bench never writes a state bank while a
  read waits for it. The locked unit bench ``tb/unit/wrappers_tb.sv``, which
  CI runs on release 1.3's copy, fails on it (run by hand on a mutated
  copy). No mutant of the gate logic survived.
* The release run's clone was moved from ``d8d3567`` to ``0e868a9`` while
  release 1.2 was signed off, since ``d8d3567`` had left layout 4's timing
  views in ``views/sram_gating/``, which sign-off's ``rebuilt`` check
  compares. No build step reads those files, and the builds were not redone.
  The run is therefore not one of a single commit from its start, and no run
  from a clean clone of ``0e868a9`` alone was made.
* Each SRAM's gated clock duty on the workload (14.4% for the reorder SRAMs
  and 4.0% for the state SRAMs) was read from layout 3's sign-off activity,
  not from a later layout's.
* Power by group, the timing of each SRAM gate and the hold buffers by class
  in the record are layout 4's. They were not measured again on the final
  layout, whose clock roots alone differ (39.863 against 39.853 mW at
  sign-off).
* The clock root probe's shifts came out 1 to 3 ps short of the laid-out
  ones, and the cause was not looked for. The choice of root rests on the
  laid-out figures.

Release 1.2: power and area recovery
------------------------------------

What changed
~~~~~~~~~~~~

Release 1.2 is release 1.1's function laid out anew for power and area. It
is synthesized from the same patched copy as release 1.1, with clock gates
inferred on registers that share an enable (497 gates for 3,803 bits). The
registers at the data ports, those of ``clk_cfg`` and the update lane's
stage registers stay ungated. The layout uses its own settings
(``recovery/settings.tcl``, where gates and tree buffers are free to size),
reorders the chains by clock leaf after the tree (``recovery/chains.tcl``)
and runs Vt recovery on the routed database (``recovery/recover.tcl``).
:doc:`plan`, "Release 1.2: power and area recovery", derives the targets,
and ``runs/release_1_2.rst`` holds the measurement of release 1.1 that came
first, the effect of each measure and the failed runs. The routed layout is
pictured in ``runs/layout_1_2.png``.

It is a drop-in for release 1.1's hard macro. Its LEF is byte for byte
release 1.1's, its sign-off holds ports, pins, pin order and outline to
release 1.1's final layout (``[frozen]``), and the mean clock arrival of both
clocks stays within 6 ps of release 1.1's at every corner. ``make
recovery-views`` writes its views into ``build/recovery/views/``, and its
LEF and Liberty views are committed in ``views/recovery/``.

The layout and its sign-off are at commit ``b87bd00``, and the release run
at ``b8d62d2``, whose only flow change since is the way the global-route
stage reads the router's overflow.

Sign-off
~~~~~~~~

Release 1.2 is not signed off. The whole sign-off of the layout of
``b87bd00`` (``signoff/channel_tracker_recovery.toml``, without the release
bars) ends in SIGNOFF OPEN at ``0fcfa76``, with 30 checks passing, record
included. The release run at ``b8d62d2`` ends in SIGNOFF FAIL with the power
goal failing alone, 59.7 mW against 58.0 mW. The miss stands in
``signoff/pending`` after three layouts (60.3, 59.7 and 59.6 mW). Of the
power, 38.2 mW are the SRAMs', and most of the register power left is behind
the RTL's own gates, which stay open through the workload. ``make
own-checks-recovery`` passed 11 of 11, the targets on cells, hold buffers
and clock arrival included.

=====================  ============  ============
Figure                 Release 1.1   Release 1.2
=====================  ============  ============
Placed cells           89,996        80,226
Hold buffers           6,616         2,202
Port skew              31.7 ps       9.9 ps
=====================  ============  ============

Open items
~~~~~~~~~~

* The release run (``make signoff SIGNOFF_FLAGS=--release`` from a clean
  clone of ``b8d62d2``, 137 minutes) ends in SIGNOFF FAIL for release 1.2 on
  the power goal, which the release bars do not let stand as pending.
  Releases 1.0 and 1.1 pass in it, and all three final DEFs equal the
  workspace's.
* Setup slack at SS is 27.7 ps (66.1 ps in release 1.1), because the Vt
  recovery spends slack down to a 25 ps margin in the flow. FF hold is
  8.1 ps.
* The SRAM clock offset was kept at two tree levels. The SRAMs are 7 ps
  ahead of the registers at FF (25 ps in release 1.1), and their inputs took
  509 hold buffers (300). The paths into them keep 38.2 ps of setup slack at
  SS, which would allow an earlier clock, but that was not laid out.
* Sizes were not recovered, only flavours.
* The SRAMs' Liberty charges every clock edge, and their enables are high in
  14.4% (reorder) and 4.0% (state) of the workload's cycles, so gating their
  clocks by those enables would save about 19 mW. The RTL clocks them in
  every cycle, and sign-off's ``equiv`` and ``rtl`` reject gated SRAM clock
  pins (``scripts/sram_gate_probe.tcl``), so this needs an RTL change to the
  SRAM wrappers, which release 1.3 makes.

Release 1.1: per-point process noise
------------------------------------

What changed
~~~~~~~~~~~~

Release 1.1 makes ``NOISE_Q`` point A's process noise and adds
``NOISE_Q_B`` (0x00E) with point B's ``q`` and a ``separate`` bit. With
``separate`` low the block behaves as release 1.0 (:doc:`interface`). The
RTL and testbench changes are one patch, ``eco/noise.patch``, which make
applies to a copy in ``build/noise/source/``, and nothing in ``rtl/``
changed. All 12 release 1.0 test cases run unchanged in the release 1.1
testbench, with seven new cases beside them (``tests/cases/README.rst``).

Release 1.1 is made as an ECO on release 1.0's routed layout
(``eco/noise.tcl``, ``runs/eco_noise.rst``), which builds it into a copy of
release 1.0's final database. The ECO copies the fan-in cones of the 51 new
and 48 changed registers from the patched synthesis, sweeps 242 dead cells,
places the new cells with every other cell locked, stitches the new flops
into the scan chains, repairs only its own nets and routes incrementally.
The layout is release 1.0's but for 613 added cells (``runs/layout.png``
shows release 1.0's). ``make noise-views`` writes its views into
``build/noise/views/``, and its LEF and Liberty views are committed in
``views/noise/``.

Its sign-off configuration, ``signoff/channel_tracker_noise.toml``, includes
the same locked limits and holds ports, pins, pin order, outline, placement
and the clock tree to release 1.0's final layout (``[frozen]``, with the
swept cells and new clock sinks listed). Its own goals bound the cells added
and moved and the nets rerouted, and the ECO added 855 cells, moved none and
rerouted 2,372 nets against at most 1,000, 0 and 3,000.

Sign-off
~~~~~~~~

Release 1.1 is commit ``8b83e62`` and is signed off with the release bars.
``make signoff SIGNOFF_FLAGS=--release``, run once from a clean checkout of
commit ``46b777d`` into empty folders, rebuilt release 1.0 and the release
1.1 ECO to GDS and views and ended in SIGNOFF PASS for ``channel_tracker``
(30 checks) and ``channel_tracker_noise`` (31 checks), with nothing pending
and the own checks of each passing 9 of 9 (``runs/release_1_1.rst``). That
commit differs from ``8b83e62`` only in the README, ``runs/release_1_1.rst``
and the runs table, which no build step or sign-off run reads. The release
runs at ``b8d62d2`` and ``d8d3567`` passed both again on the same layouts.

Open items
~~~~~~~~~~

These come on top of release 1.0's below.

* The copied cones hold 799 cells, against the plan's estimate of 100 to
  200, because the copy stops only at registers and SRAM pins.
* Three mutants survive in release 1.1's draw, three of release 1.0's four,
  which no input reaches (``runs/mutants.rst``). The Booth digit of release
  1.0's fourth and the transfer copy's load enable are caught by release 1.1
  cases.
* The clock leaves that took the new sinks were not balanced again, and the
  worst setup path, in unchanged logic, lost 4.8 ps.
* Hold at FF has 8.7 ps of margin, and the DRC run left 93,989 markers
  unjudged (see "Limits of the sign-off").

Release 1.0
-----------

Design
~~~~~~

Release 1.0 is the first release, with one process noise for both points and
one update lane. The die is 245.376 x 165.240 um (40,546 um2) with a core of
241.056 x 160.920 um (38,791 um2, 1.5:1), frozen in ``flow/settings.tcl``
and held by a goal in the limits. The SRAMs and cells fill 52.3% of the core
at the floorplan. ``make views`` writes its views into ``build/views/``, and
its LEF and Liberty views are committed in ``views/``. The routed layout is
pictured in ``runs/layout.png``.

Sign-off
~~~~~~~~

Release 1.0 is commit ``ffe5c2e``. The release run at ``c19878a`` signed off
the block in both modes at SS, TT and FF with extracted parasitics: timing,
clock tree, electrical limits, crossings, structure, equivalence with the
RTL, gate-level simulation, the testbench's figures, coverage and mutants,
power and IR drop, placement, grid, routing, DRC, LVS and the rebuilt views.
The layout is identical to the one that the whole run at ``6080b97`` judged
with ``--record`` (``runs/release.rst``). The release commit differs from
``c19878a`` only in the README's lines on the release, ``runs/release.rst``
and its row in the runs table, none of which a build step or the sign-off
run reads. The release runs at ``46b777d``, ``b8d62d2`` and ``d8d3567``
passed it again with the release bars.

Open items
~~~~~~~~~~

* DRC windows. The deck ran on 85 of the die's 425 windows, drawn by the
  command, and 93,336 markers in 13 rules that stock blocks also break are
  not judged.
* SRAMs. They are black boxes with their LEF pins in DRC and LVS and have
  typical-only timing views, so every path through them is an estimate. LVS
  extracts no devices.
* Test cases. P11 and P22 are equal in every case, so a swap of the two
  would not be seen by the testbench.
* Four mutants survive (listed in ``runs/signoff.rst``), and sign-off's rtl
  check leaves 430 compare points on random cycles.
* Hold at FF has 8.8 ps of margin, and the hand-off views come from the
  flow's extraction, which reads hold up to 6.2 ps better than sign-off's.

Limits of the sign-off
----------------------

These hold for every release, and sign-off leaves them out:

* DRC runs the deck on 85 of the die's 425 windows, which the command draws.
  Three more draws of 85 also passed on the release 1.0 layout
  (``runs/release.rst``) and two on the release 1.1 layout
  (``runs/release_1_1.rst``). It does not judge the markers (93,336 in
  release 1.0, 93,989 in 1.1) in 13 rules that stock blocks also break, and
  it reads the two SRAM types as black boxes with their LEF pins, as LVS
  does, because the kit has no layout for them.
* LVS traces the GDS's metal and vias to the cells' pins and extracts no
  devices, since the kit has no LVS deck.
* The SRAMs' timing views are typical only, so slack on paths that touch
  them is an estimate. Power and IR drop take the SRAMs' power from their
  Liberty and leave glitches out, and the drop is static, fed over the M9
  supply pins.
* Hold at FF has 8.8 ps of margin in release 1.0 and 8.7 ps in 1.1. The
  flow's extraction reads hold up to 6.2 ps better than sign-off's, and the
  hand-off SPEF and Liberty views of both releases come from the flow's
  extraction (``runs/hold_correlation.rst``).
* The placed cell count of releases 1.0 and 1.1 is far above the first plan
  of 50,000. One lane is the fewest allowed, and the plan now says about
  89,000.
* Sign-off's rtl check leaves 430 compare points of the Doppler estimator's
  products on random cycles. The own equivalence check proves the routed
  netlists in full.
* In release 1.0's cases P11 and P22 are equal, so a swap of the two is seen
  only by the release 1.1 cases, which do not run on release 1.0.

Figures by release
------------------

Every figure of releases 1.0 and 1.1 comes from the release run at
``46b777d``, whose layouts are identical to those of release 1.0's release
run at ``c19878a`` and of release 1.1's whole run at ``fb5e240``. Release
1.2's come from its whole sign-off of ``b87bd00``, and the release run at
``b8d62d2`` rebuilt that layout and gave the same figures
(``runs/release_1_2.rst``). Release 1.3's come from its release run (layout
of ``d8d3567``) and its own checks (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 13 13 13 13 18

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Check
   * - Clock
     - 983.04 MHz (1.01725 ns)
     - met at SS, TT, FF, 5% OCV
     - met at SS, TT, FF, 5% OCV
     - met at SS, TT, FF, 5% OCV
     - met at SS, TT, FF, 5% OCV
     - sign-off ``slack``
   * - Setup slack, both modes
     - >= 0
     - +70.9 ps (SS, func)
     - +66.1 ps (SS, func)
     - +27.7 ps (SS, func)
     - +54.8 ps (SS, func)
     - sign-off ``slack``
   * - Hold slack, both modes
     - >= 0
     - +8.8 ps (FF)
     - +8.7 ps (FF)
     - +8.1 ps (FF)
     - +10.4 ps (FF)
     - sign-off ``slack``, ``runs/hold_correlation.rst``
   * - Port budgets (410, 460, 510 ps, 2.25 ns)
     - met
     - met, port skew 31.8 ps
     - met, port skew 31.7 ps
     - met, port skew 9.9 ps
     - met, port skew 17.1 ps
     - sign-off ``slack``, ``clocks``
   * - Clock tree, clk_core at SS
     - sign-off limits
     - 314 ps latency, 59.7 ps skew
     - 315 ps latency, 64.6 ps skew
     - 310 ps latency, 40.5 ps skew
     - 320 ps latency, 48.0 ps skew
     - sign-off ``clocks``
   * - Slew, capacitance, fanout
     - Liberty and SDC
     - met (13 of 13 items)
     - met (13 of 13 items)
     - met (13 of 13 items)
     - met (13 of 13 items)
     - sign-off ``electrical``
   * - SLVT share of cells
     - <= 32%
     - 14.0%
     - 13.9%
     - 4.4%
     - 5.3%
     - ``scripts/slvt_share.py``
   * - Static IR drop per rail
     - <= 3%
     - 0.26% at 64.9 mW
     - 0.26% at 64.5 mW
     - 0.26% at 59.7 mW
     - 0.16% at 39.9 mW
     - sign-off ``ir``, ``power`` (TT, workload run)
   * - Recurrence stage slack spread at SS
     - <= 150 ps after routing
     - 130.7 ps
     - 130.3 ps
     - 16.5 ps
     - 10.7 ps
     - ``scripts/stage_slack.tcl``
   * - Loads per recurrence register
     - <= 24
     - 21
     - 21
     - 20
     - 22
     - ``scripts/recurrence_fanout.py``
   * - Utilization
     - 52% at the floorplan
     - 52.3% at the floorplan, 53.9% after scan
     - 56.0% final, against 1.0's final 55.8% and the added cells
     - 51.7% at the floorplan, 53.1% after scan
     - release 1.2's floorplan check, 54.6% final
     - ``scripts/check_floorplan.py``
   * - Die area
     - <= 40,546 um2
     - 40,546 um2 (245.376 x 165.240 um)
     - the same outline
     - release 1.1's outline and pins
     - release 1.1's outline and pins
     - sign-off ``goals``, ``frozen``
   * - Full-band DMRS symbol
     - <= 6,700 cycles
     - 6,690
     - 6,690
     - 6,690
     - 6,690
     - sign-off ``bench`` (testbench ``workload``)
   * - Pass-through latency
     - <= 3 cycles
     - 2
     - 2
     - 2
     - 2
     - testbench, every run
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - sign-off ``routing``
   * - DRC, LVS
     - clean
     - LVS clean, DRC 0 judged markers on 85 of 425 windows
     - the same
     - the same
     - the same
     - sign-off ``lvs``, ``drc``
   * - Equivalence of the routed netlist
     - proved
     - 1,449 of 1,449 compare points
     - 1,449 of 1,449, against the patched RTL
     - 1,449 of 1,449, against the patched RTL
     - proved against the doubly patched RTL (own check)
     - ``make equivalence``, own checks
   * - Placed cells
     - about 89,000 planned (one lane)
     - 89,383
     - 89,996
     - 80,226 (goal at most 82,000)
     - 80,963 (goal at most 82,000)
     - sign-off ``placement``, ``scripts/cell_classes.py``
   * - Coverage, lines and branches
     - >= 90%
     - 97.9%, 96.5%
     - 98.1%, 96.7%
     - 98.1%, 96.7%
     - 98.1%, 96.7%
     - sign-off ``coverage``
   * - Mutants caught, all and control
     - >= 85%, >= 70%
     - 90%, 95%
     - 93%, 95%
     - 93%, 95%
     - 93%, 90%
     - sign-off ``mutants``
   * - ECO cells added, moved, nets rerouted
     - goals of release 1.1
     -
     - 855, 0, 2,372 (at most 1,000, 0, 3,000)
     -
     -
     - sign-off ``frozen``, ``goals``
   * - Workload power at TT
     - release 1.2 goal at most 58.0 mW, release 1.3 at most 45.0 mW
     - 64.9 mW
     - 64.5 mW
     - 59.7 mW, **missed**, in ``signoff/pending``
     - 39.9 mW
     - sign-off ``power``, ``goals``
   * - Hold buffers
     - releases 1.2 and 1.3 at most 3,300
     - 6,606
     - 6,616
     - 2,202
     - 2,284
     - ``scripts/cell_classes.py``
   * - Mean clock arrival, clk_core SS/TT/FF
     - releases 1.2 and 1.3 within 10/5/5 ps of 1.1
     - 314.3 ps at SS
     - 315.1/222.2/169.6 ps
     - 309.8/220.4/169.4 ps
     - 319.9/224.7/171.3 ps
     - sign-off ``clocks``, ``goals``, own ``clock_arrival``
