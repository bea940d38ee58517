Runs of the channel tracker
===========================

This table holds the runs of the ``channel_tracker`` block that decided
something, failed ones included, from the first synthesis to the last whole
sign-off. Each row gives the run's commit, the stage it reached, its worst
setup slack, total negative slack and worst hold slack in ps at the corner
given, the global-route overflow, the DRC count (router violations or
sign-off markers, as the cell says) and the area, and it names the record
that holds the notes of the run.

.. list-table::
   :header-rows: 1
   :widths: 14 10 9 11 6 9 9 11 11 10

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area
     - Record
   * - First synthesis, whole RTL
     - not recorded (record ``f786e0b``)
     - synthesis
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 74,486 cells, 18,953 um2 with 8,256 um2 of macros
     - ``runs/sizing.rst``
   * - Synthesis with the lane's register copies
     - ``434c26a``
     - synthesis
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 73,990 cells
     - ``runs/sizing.rst``
   * - Experimental global route, SRAM read registers left free
     - not recorded (record ``f786e0b``)
     - global route
     - -73
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/first_placement.rst``
   * - Experimental global route, read and pass-through registers fixed
     - not recorded (record ``f786e0b``)
     - global route
     - -11
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/first_placement.rst``
   * - First placement
     - not recorded (record ``f786e0b``)
     - placement
     - +32.5 (-69.7 after global placement)
     - 0
     - not recorded
     - not recorded
     - not recorded
     - 80,921 cells, 12,357.4 um2 of cells
     - ``runs/first_placement.rst``
   * - Experimental global route of the first placement
     - not recorded (record ``f786e0b``)
     - global route
     - -67.5
     - not recorded
     - not recorded
     - 1,142 gcell edges over the adjusted capacity, 0 over the real one
     - not recorded
     - not recorded
     - ``runs/first_placement.rst``
   * - Mutants, first cases (failed)
     - not recorded (record ``e1869d7``)
     - sign-off (bench and mutants only)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/mutants.rst``
   * - Mutants with ``slot_gap`` and ``saturation``
     - ``d06d238`` (cases)
     - sign-off (bench and mutants only)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/mutants.rst``
   * - Mutants with ``narrow_high``, ``commit_change`` and ``back_to_back``
     - ``d4c355b`` (cases)
     - sign-off (bench and mutants only)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/mutants.rst``
   * - SRAM clock on a register's leaf net
     - ``434c26a`` (netlist)
     - clock tree
     - +1.9
     - not recorded
     - +10.0
     - not recorded
     - not recorded
     - 13,828 um2
     - ``runs/first_route.rst``
   * - SRAMs on their own clock buffers
     - ``434c26a`` (netlist)
     - clock tree
     - +11.6
     - not recorded
     - +10.0
     - not recorded
     - not recorded
     - 13,614 um2
     - ``runs/first_route.rst``
   * - Pass-through pins off the M6 grid
     - ``434c26a`` (netlist)
     - detailed route
     - +10.2
     - not recorded
     - +5.7
     - 7
     - 2,251 router violations
     - 13,305 um2
     - ``runs/first_route.rst``
   * - Track fix, port buffers
     - ``434c26a`` (netlist)
     - global route
     - -30.9
     - not recorded
     - +5.3
     - 19
     - not recorded
     - 13,077 um2
     - ``runs/first_route.rst``
   * - First route to GDS, partial sign-off (electrical failed)
     - ``8e9777d``
     - GDS
     - +55.3 flow, +68.6 SS sign-off
     - not recorded
     - +5.7 flow, +5.4 sign-off
     - 9
     - 0 router violations
     - 88,319 cells, 13,119 um2
     - ``runs/first_route.rst``
   * - Scan-enable tree rebuilt with BUFx8
     - ``e8dcdff``
     - GDS
     - +55.1 SS flow
     - not recorded
     - +5.3 flow
     - 9
     - 0 router violations
     - 88,526 cells, 13,159 um2
     - ``runs/first_route.rst``
   * - Crossings and structure
     - ``38614c7``
     - sign-off (crossings and structure only)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - none (commit message of ``38614c7``)
   * - First whole sign-off (LVS and DRC failed on the GDS merge)
     - ``66cde75`` (layout), ``c1c60cb`` (configuration)
     - sign-off
     - +70.9 SS func sign-off, +60.4 SS func flow
     - 0 (setup met)
     - +2.7 FF sign-off, +5.3 flow
     - 2 gcell edges over capacity (flow, global route)
     - 239,381 sign-off markers (GDS fault)
     - 88,471 cells, 13,170 um2
     - ``runs/signoff.rst``, "First whole run"
   * - Own checks of the routed layout
     - ``66cde75`` (layout)
     - GDS
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/signoff.rst``, "Own checks of the routed layout"
   * - LVS of the GDS with the merge fix
     - ``2c5dd75`` (layout of ``348cee4``)
     - sign-off (LVS only)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - DRC not judged
     - not recorded
     - none (commit message of ``2c5dd75`` and the README of that commit)
   * - ``make signoff`` from an empty build folder (DRC and record failed on their pending rows)
     - ``b7defc1`` (layout inputs of ``348cee4``)
     - sign-off
     - +70.9 SS func sign-off
     - 0 (setup met)
     - +2.7 FF sign-off
     - 2 gcell edges over capacity (flow, global route)
     - 0 judged markers on 85 of 425 windows, 0 router violations
     - 88,471 cells, 13,170 um2
     - ``runs/signoff.rst``, "Second whole run: make signoff"
   * - Signed-off run (SIGNOFF PASS)
     - ``ee9bf91``
     - sign-off
     - +70.9 SS func sign-off
     - 0 (setup met)
     - +2.7 FF sign-off
     - 2 gcell edges over capacity (flow, global route)
     - 0 judged markers on 85 of 425 windows
     - 88,471 cells, 13,170 um2 (73,982 at synthesis)
     - ``runs/signoff.rst``, "Signed-off run"
   * - DRC draw, seed 2
     - ``7b6cde5`` (record), signed-off layout
     - sign-off (DRC only)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 judged markers on 85 windows (94,702 not judged)
     - not recorded
     - ``runs/signoff.rst``, "Further DRC draws"
   * - DRC draw, seed 3
     - ``7b6cde5`` (record), signed-off layout
     - sign-off (DRC only)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 judged markers on 85 windows (94,253 not judged)
     - not recorded
     - ``runs/signoff.rst``, "Further DRC draws"
   * - DRC draw, seed 4
     - ``7b6cde5`` (record), signed-off layout
     - sign-off (DRC only)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 judged markers on 85 windows (95,749 not judged)
     - not recorded
     - ``runs/signoff.rst``, "Further DRC draws"
   * - ECO with a 12 ps hold target, checked by ``signoff run --only slack,electrical``
     - ``518ad8e``
     - GDS
     - +60.4 SS flow, +70.9 SS sign-off
     - 0 (setup met)
     - +11.5 flow, +8.8 FF sign-off
     - 2 gcell edges over capacity (flow, global route)
     - 0 router violations
     - 89,383 cells, 13,223.5 um2
     - ``runs/hold_correlation.rst``
   * - Whole sign-off with ``--record`` (SIGNOFF PASS)
     - ``6080b97`` (layout of ``518ad8e``)
     - sign-off
     - +70.9 SS func sign-off
     - 0 (setup met)
     - +8.8 FF sign-off
     - 2 gcell edges over capacity (flow, global route)
     - 0 judged markers on 85 of 425 windows, 0 router violations
     - 89,383 cells, 13,223 um2
     - ``runs/signoff.rst``, "Whole run with the 12 ps hold target"
   * - Release 1.0: ``make signoff`` from a clean checkout (SIGNOFF PASS)
     - ``c19878a``
     - sign-off
     - +70.9 SS func sign-off, +60.4 SS flow
     - 0 (setup met)
     - +8.8 FF sign-off, +11.5 flow
     - 2 gcell edges over capacity (flow, global route)
     - 0 judged markers on 85 of 425 windows, 0 router violations
     - 89,383 cells, 13,223 um2
     - ``runs/release.rst``
   * - Release 1.0 again, ``make signoff`` from a clean checkout of the release commit
     - ``ffe5c2e``
     - sign-off
     - +70.9 SS func sign-off, +60.4 SS flow
     - 0 (setup met)
     - +8.8 FF sign-off, +11.5 flow
     - 2 gcell edges over capacity (flow, global route)
     - 0 judged markers on 85 of 425 windows, 0 router violations
     - 89,383 cells, 13,223 um2
     - ``runs/release.rst``, "Run at the release commit"
   * - DRC draws, seeds 2, 3 and 4, on the release layout
     - ``ffe5c2e`` (layout of ``518ad8e``)
     - sign-off (DRC only)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 judged markers on 85 windows each
     - not recorded
     - ``runs/release.rst``, "DRC draws on the release layout"
   * - Release 1.1 ECO, first stage runs (cone names, tie cell)
     - ``ee433f4`` (before it)
     - ECO stage, stopped
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/eco_noise.rst``
   * - Release 1.1 ECO, leaves uncapped
     - ``ee433f4`` (before it)
     - ECO final stage
     - +14.9 (SS, flow)
     - 0
     - +7.7 (FF, flow)
     - not recorded
     - 0 router violations
     - 13,280 um2 cells
     - ``runs/eco_noise.rst``
   * - Release 1.1 ECO, first whole sign-off
     - ``4747bb7``
     - sign-off, failed (parasitics, slack, power)
     - not recorded
     - not recorded
     - -5.4 (FF)
     - not recorded
     - not recorded
     - 13,279 um2 cells
     - ``runs/eco_noise.rst``
   * - Release 1.1 ECO, whole sign-off with ``--record``
     - ``fb5e240``
     - sign-off, SIGNOFF PASS
     - +66.1 (SS)
     - 0
     - +8.7 (FF)
     - not recorded
     - 0 router violations, 0 judged DRC markers
     - 89,996 cells, 13,279 um2
     - ``runs/eco_noise.rst``
   * - Release 1.1 run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (both configurations)
     - ``46b777d``
     - sign-off, SIGNOFF PASS for release 1.0 and 1.1
     - +70.9 and +66.1 (SS)
     - 0
     - +8.8 and +8.7 (FF)
     - not recorded
     - 0 router violations, 0 judged DRC markers
     - 89,383 and 89,996 cells
     - ``runs/release_1_1.rst``
   * - DRC draws on the release 1.1 layout, seeds 2 and 3
     - ``b40fa22`` (layout of ``46b777d``)
     - sign-off (DRC only)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 judged markers on 85 windows each
     - not recorded
     - ``runs/release_1_1.rst``, "DRC draws on the release 1.1 layout"
   * - Release 1.2, first layout (gates barred from resizing, one tree buffer size), power only
     - not recorded (inputs of ``583d74a`` but for the tree and Vt settings)
     - sign-off (power only)
     - +57.5 SS flow
     - 0 (flow)
     - +12.1 FF flow
     - not recorded
     - 0 router violations
     - 80,687 cells, 12,697 um2, 60.3 mW
     - ``runs/release_1_2.rst``, "Failed runs and fixes"
   * - Release 1.2, whole sign-off, chains rewired at the scan outputs
     - ``583d74a``
     - sign-off (stopped after equiv failed)
     - +24.4 SS flow
     - 0 (flow)
     - +12.1 FF flow
     - not recorded
     - 0 router violations
     - 80,357 cells, 12,534 um2, 59.7 mW
     - ``runs/release_1_2.rst``, "Failed runs and fixes"
   * - Release 1.2, whole sign-off with ``--record``
     - ``b87bd00``
     - sign-off
     - +27.7 SS func sign-off, +23.7 SS flow
     - 0 (setup met)
     - +8.1 FF sign-off, +12.0 flow
     - 0 gcell edges over capacity (flow, global route, by ``b8d62d2``; the stage had read 1 from a stale report)
     - 0 judged markers, 0 router violations
     - 80,226 cells, 12,527 um2, 59.7 mW
     - ``runs/release_1_2.rst``, "Sign-off of release 1.2"
   * - Release 1.2, third power attempt (gates of 4 bits and up, BUFx4f in the tree), power only
     - not recorded (``b87bd00`` with two settings and a local change to global route)
     - sign-off (power only)
     - +23.7 SS flow
     - 0 (flow)
     - +12.0 FF flow
     - 0 gcell edges over capacity (flow, global route)
     - not recorded
     - 80,289 cells, 12,575 um2, 59.6 mW
     - ``runs/release_1_2.rst``, "Failed runs and fixes"
   * - Release 1.2 first release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (three configurations)
     - ``d55b4d8``
     - sign-off, SIGNOFF PASS for release 1.0; stopped, release 1.2's global-route stage failed on a missing congestion report
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/release_1_2.rst``, "Failed runs and fixes"
   * - Release 1.2 release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (three configurations)
     - ``b8d62d2``
     - sign-off, SIGNOFF PASS for release 1.0 and 1.1, SIGNOFF FAIL for release 1.2 (power goal alone)
     - +70.9, +66.1 and +27.7 (SS)
     - 0
     - +8.8, +8.7 and +8.1 (FF)
     - 2, not recorded and 0 gcell edges over capacity (flow, global route)
     - 0 router violations, 0 judged DRC markers
     - 89,383, 89,996 and 80,226 cells; release 1.2 59.7 mW
     - ``runs/release_1_2.rst``, "Release run"
   * - Release 1.3, layout 1 (ICGx8DC SRAM gates, pre-tree latency kept after the tree)
     - not recorded (working tree before ``c051f44``)
     - routed repair; stopped in Vt recovery
     - -13.3 SS flow at the tree, +10.1 after routed repair
     - -429 (flow, tree stage)
     - +12.0 FF flow
     - not recorded
     - not recorded
     - 84,481 cells, 12,919 um2
     - ``runs/release_1_3.rst``, "Layouts and failed runs"
   * - Release 1.3, layout 2 (ICGx5 gates), whole sign-off with ``--record``
     - ``c051f44``
     - sign-off, SIGNOFF FAIL on four clock arrival goals
     - +28.3 SS func sign-off, +23.9 SS flow
     - 0 (setup met)
     - +9.5 FF sign-off, +11.9 flow
     - not recorded
     - 0 router violations
     - 80,520 cells, 12,571 um2, 39.8 mW
     - ``runs/release_1_3.rst``, "Layouts and failed runs"
   * - Release 1.3, layout 3 (BUFx12 root given to the tree builder, Vt margin 50 ps), whole sign-off with ``--record``
     - ``204b124``
     - sign-off, SIGNOFF FAIL on four clock arrival goals
     - +43.7 SS func sign-off, +50.0 SS flow
     - 0 (setup met)
     - +10.5 FF sign-off
     - not recorded
     - 0 router violations
     - 80,911 cells, 12,632 um2, 40.4 mW
     - ``runs/release_1_3.rst``, "Layouts and failed runs"
   * - Release 1.3, layout 4 (root swapped after the build), whole sign-off with ``--record``
     - ``2682d6f``
     - sign-off, SIGNOFF FAIL on two clock arrival goals (pending)
     - +54.0 SS func sign-off, +45.8 SS flow
     - 0 (setup met)
     - +10.1 FF sign-off, +12.0 flow
     - 0 (flow, global route)
     - 0 router violations, 0 judged DRC markers
     - 80,937 cells, 12,599 um2, 39.9 mW
     - ``runs/release_1_3.rst``, "Sign-off of layout 4"
   * - Release 1.3, probe of the clock root on layout 4 (``scripts/clock_root_probe.tcl``, ``scripts/clock_report.tcl``)
     - ``88b8c47`` (layout 4 rebuilt)
     - probe; not a layout
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - shifts per root in ``doc/plan.rst``, "Clock root"
     - ``runs/release_1_3.rst``, "Layouts and failed runs"
   * - Release 1.3, layout 5a (BUFx3 ahead of clk_core's BUFx24 root), own checks
     - working tree of ``d8d3567`` (BUFx3)
     - layout; own checks 13 of 14 (``cell_classes`` failed on the buffer's first name)
     - +49.3 SS flow
     - 0 (flow)
     - +12.1 FF flow
     - not recorded
     - not recorded
     - mean clk_core arrival 319.5/224.0/170.5 ps (flow's extraction)
     - ``runs/release_1_3.rst``, "Layouts and failed runs"
   * - Release 1.3, layout 5b (BUFx4f ahead of clk_core's BUFx24 root)
     - ``d8d3567``
     - layout
     - +49.3 SS flow
     - 0 (flow)
     - +12.0 FF flow
     - not recorded
     - not recorded
     - 80,963 cells, 12,610 um2; mean clk_core arrival 318.3/223.2/169.9 ps (flow's extraction)
     - ``runs/release_1_3.rst``, "Layouts and failed runs"
   * - Release 1.3 first release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (four configurations)
     - ``88b8c47``
     - stopped: the sign-off processes of releases 1.0 and 1.1 were killed when memory ran out, beside other runs
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/release_1_3.rst``, "Layouts and failed runs"
   * - Release 1.3 release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (four configurations)
     - ``d8d3567``, moved to ``0e868a9`` before release 1.3's sign-off
     - sign-off, SIGNOFF PASS for releases 1.0, 1.1 and 1.3, SIGNOFF FAIL for release 1.2 (power goal alone)
     - +70.9, +66.1, +27.7 and +54.8 (SS)
     - 0
     - +8.8, +8.7, +8.1 and +10.4 (FF)
     - not recorded
     - 0 router violations, 0 judged DRC markers
     - 89,383, 89,996, 80,226 and 80,963 cells; release 1.3 39.9 mW
     - ``runs/release_1_3.rst``, "Release run"
   * - CI, ``.ci/run`` on a clean clone with an empty HOME, beside the release run
     - ``d8d3567``
     - CI, 27 passed, 0 failed, 1,769 s
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/release_1_3.rst``, "CI"
   * - Release 1.4, layout 4 (spares, BUFx8 roots), whole sign-off
     - ``043fd8d``
     - sign-off (FAIL on ``record`` alone)
     - +54.8 (SS)
     - 0
     - +3.0 (FF)
     - 0
     - 0, 0
     - 82,147 cells (1,276 spares), 12,773 um2
     - ``runs/release_1_4.rst``
   * - Release 1.4, layout 4, sign-off with ``--record`` on the same build
     - ``043fd8d``
     - sign-off, SIGNOFF PASS (``record`` wrote the row, not compared)
     - +54.8 (SS)
     - 0
     - +3.0 (FF)
     - 0
     - 0, 0
     - 82,147 cells, 40.41 mW, spare flip-flops 0.13 mW
     - ``runs/release_1_4.rst``, "Whole sign-off of layout 4"
   * - CI, ``.ci/run`` on a clean clone with an empty HOME, two groups side by side, beside the sign-off run
     - ``d9dfe27``
     - CI, 29 passed, 0 failed, 939 s
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/release_1_4.rst``, "CI"
   * - Release 1.4 release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (five configurations)
     - ``f7d0dbb``
     - stopped: the disk filled up in release 1.3's sign-off; SIGNOFF PASS for releases 1.0 and 1.1, SIGNOFF FAIL for release 1.2 (power goal alone), five DEFs equal to the record
     - +70.9, +66.1 and +27.7 (SS)
     - 0
     - +8.8, +8.7 and +8.1 (FF)
     - not recorded
     - 0 router violations, 0 judged DRC markers
     - not recorded
     - ``runs/release_1_4.rst``, "Release run"
   * - Release 1.4 sign-off with the release bars, alone in the release run's clone
     - ``f7d0dbb``
     - sign-off, SIGNOFF PASS (31 passed), own checks 16 passed, 0 failed
     - +54.8 (SS)
     - 0
     - +3.0 (FF)
     - 0
     - 0, 0
     - 82,147 cells, 40.41 mW
     - ``runs/release_1_4.rst``, "Release run"
   * - Release 1.3 sign-off with the release bars, alone in the same clone
     - ``f7d0dbb``
     - sign-off, SIGNOFF PASS (31 passed), own checks not finished at this commit (they passed 14 of 14 in release 1.3's own release run)
     - +54.8 (SS)
     - 0
     - +10.4 (FF)
     - 0
     - 0, 0
     - 39.86 mW
     - ``runs/release_1_4.rst``, "Release run"
   * - Release 1.5 ECO stage, first build on release 1.4's final database
     - ``20072ed``
     - ECO stage and final stage, 44 nets touched, routed netlist equivalent to the triply patched RTL
     - +48.7 (flow, SS)
     - 0
     - +12.0 (flow)
     - not applicable (incremental)
     - 0 router violations
     - 82,147 cells, no cell changed
     - ``runs/release_1_5.rst``, "The ECO stage"
   * - Release 1.5, ``--only frozen,slack,goals``
     - ``20072ed``
     - frozen and slack PASS; goals not measured by the partial run
     - +54.8 (SS)
     - 0
     - +3.4 (FF)
     - not applicable
     - not run
     - 0 cells added, removed, resized, moved; 44 nets rerouted
     - ``runs/release_1_5.rst``, "Timing, frozen figures and masks"
   * - Release 1.5, ``--only`` physical and netlist checks, before the testbench hunks
     - ``20072ed``
     - FAIL on ``gatesim`` (the nine altered reads, old expectations); the other checks run passed
     - not recorded
     - not recorded
     - not recorded
     - not applicable
     - 0 judged DRC markers
     - 40.41 mW
     - ``runs/release_1_5.rst``, "Function checks on the patched copy"
   * - Release 1.5 whole sign-off with ``--record``
     - ``e0fa76a``
     - sign-off, SIGNOFF PASS (30 passed), own checks 17 passed, 0 failed
     - +54.8 (SS)
     - 0
     - +3.4 (FF)
     - not applicable
     - 0, 0
     - 82,147 cells, 40.40 mW
     - ``runs/release_1_5.rst``, "Whole sign-off"
   * - CI, ``.ci/run`` on a clean clone with an empty HOME, three groups, ``CI_THREADS=4``, beside the sign-off run
     - ``e0fa76a``
     - CI, 32 passed, 0 failed, 1,335 s
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/release_1_5.rst``
   * - Release 1.5 release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (six configurations, one invocation)
     - ``a70ffb3``
     - SIGNOFF PASS for releases 1.0, 1.1, 1.3, 1.4 and 1.5, SIGNOFF FAIL for release 1.2 (power goal alone), all own checks passed, six DEFs equal to the record, 10,263 s
     - +70.9, +66.1, +27.7, +54.8, +54.8, +54.8 (SS)
     - 0
     - +8.8, +8.7, +8.1, +10.4, +3.0, +3.4 (FF)
     - not recorded
     - 0 judged DRC markers
     - peak 44.4 GB, 30.5 GB of disk
     - ``runs/release_1_5.rst``, "Release run"
   * - Release 1.6 layout 1, release 1.4's settings, whole sign-off with ``--record``
     - ``25d521e``
     - sign-off, SIGNOFF FAIL (28 passed; ``crossings``, ``goals``)
     - +47.4 (SS)
     - 0
     - +8.9 (FF)
     - not recorded
     - 0, 0 judged DRC markers
     - 82,264 cells, 39.89 mW
     - ``runs/release_1_6.rst``, "Layouts"
   * - CI, ``.ci/run`` on a clean clone with an empty HOME, ``CI_THREADS=4``, beside that sign-off
     - ``25d521e``
     - CI, 40 passed, 0 failed, 2,177 s
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/release_1_6.rst``, "CI"
   * - Release 1.6 root candidates on layout 1 and on layout 2 (register port region)
     - not recorded (inputs of ``25d521e`` and ``3b18fc9``)
     - final views
     - +46.1 to +49.4 (flow)
     - 0
     - +11.2 to +12.1 (flow)
     - not recorded
     - 0 router violations
     - not recorded
     - ``doc/plan.rst``, "Register port region"
   * - Release 1.6 layout 3, roots BUFx12 and BUFx10
     - ``3b18fc9``
     - own checks, spare check failed
     - +49.4 (flow)
     - 0
     - +12.0 (flow)
     - not recorded
     - 0 router violations
     - 82,808 cells
     - ``runs/release_1_6.rst``, "Layouts"
   * - Release 1.6 layout 4, whole sign-off with ``--record``
     - ``15d23b5``
     - sign-off, SIGNOFF PASS (30 passed), own checks 16 passed, 0 failed
     - +53.9 (SS)
     - 0
     - +9.0 (FF)
     - not recorded
     - 0, 0 judged DRC markers
     - 82,684 cells, 40.17 mW
     - ``runs/release_1_6.rst``, "Whole sign-off"
   * - CI, ``.ci/run`` on a clean clone with an empty HOME, ``CI_THREADS=4``, beside that sign-off
     - ``15d23b5``
     - CI, 40 passed, 0 failed, 2,000 s
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/release_1_6.rst``, "CI"
   * - Release 1.6 sign-off with the release bars in a clean clone beside the locked files, after ``make repairs-views`` from the RTL
     - ``47055b8``
     - SIGNOFF PASS (31 passed), DEFs of releases 1.0, 1.1 and 1.6 equal to the record, own checks 16 passed, 0 failed (after the target's fix)
     - +53.9 (SS)
     - 0
     - +9.0 (FF)
     - not recorded
     - 0, 0 judged DRC markers
     - 82,684 cells, 40.17 mW
     - ``runs/release_1_6.rst``, "Sign-off with the release bars"
   * - Release 1.7 first layout, release 1.6's settings, and clock-tree candidates from its placement
     - not recorded (inputs of ``2a966d7``, candidate settings outside the tree)
     - final views
     - +47.5 to +49.2 (flow)
     - 0
     - +10.8 to +12.1 (flow)
     - not recorded
     - 0 router violations
     - not recorded
     - ``runs/release_1_7.rst``, "Layouts"
   * - Release 1.7 layout with BUFx16f root and upper levels, whole sign-off with ``--record``
     - ``2a966d7`` (layout of ``b387f73``)
     - sign-off, SIGNOFF FAIL (29 passed; ``goals`` on the port skew), own checks 14 passed, 2 failed
     - +53.6 (SS)
     - 0
     - +9.3 (FF)
     - not recorded
     - 0, 0 judged DRC markers
     - 83,529 cells, 36.26 mW (diluted, see the record)
     - ``runs/release_1_7.rst``, "Layouts"
   * - CI, ``.ci/run`` on a clean clone with an empty HOME, ``CI_THREADS=4``, beside that sign-off
     - ``2a966d7``
     - CI, 52 passed, 0 failed, 2,097 s
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/release_1_7.rst``, "CI"
   * - Release 1.7 layout with the late branch's repeater out, whole sign-off with ``--record``
     - ``7c3c637``
     - sign-off, SIGNOFF PASS (30 passed), own checks 15 passed, 1 failed (``floorplan``); power diluted by an idle case in the workload run
     - +54.4 (SS)
     - 0
     - +3.7 (FF)
     - not recorded
     - 0, 0 judged DRC markers
     - 82,834 cells, 36.20 mW
     - ``runs/release_1_7.rst``, "Whole sign-off"
   * - Release 1.7 final, the same layout with ``idle_open_trs`` in the registers run, whole sign-off with ``--record``
     - ``3e20999`` (layout of ``7c3c637``)
     - sign-off, SIGNOFF PASS (30 passed), own checks 15 passed, 1 failed (``floorplan``)
     - +54.4 (SS)
     - 0
     - +3.7 (FF)
     - not recorded
     - 0, 0 judged DRC markers
     - 82,834 cells, 40.33 mW
     - ``runs/release_1_7.rst``, "Whole sign-off"
   * - Release 1.7 sign-off with the release bars in a clean clone beside the locked files, after ``make mends-views`` from the RTL
     - ``3e20999`` (build), ``88faf9f`` (sign-off)
     - SIGNOFF PASS (31 passed), DEF equal to the record, own checks 15 passed, 1 failed (``floorplan``)
     - +54.4 (SS)
     - 0
     - +3.7 (FF)
     - not recorded
     - 0, 0 judged DRC markers
     - 82,834 cells, 40.33 mW
     - ``runs/release_1_7.rst``, "Sign-off with the release bars"
   * - CI, ``.ci/run`` on a clean clone with an empty HOME, ``CI_THREADS=4``, beside that sign-off
     - ``88faf9f``
     - CI, 52 passed, 0 failed, 1,884 s
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``runs/release_1_7.rst``, "CI"

A figure that no record or commit message states is written as "not
recorded", and a slack with no corner is one whose record names none. Where a
record names no commit for the run itself, the commit cell gives the commit of
the run's input (netlist, cases or layout), or else the commit that added the
record, marked as such. The slack figures of the first route come from its
record, except the sign-off slack of ``8e9777d``, which its commit message
gives. The SS corner of that slack and of the flow slack of ``e8dcdff`` is
given by the README of commit ``852be92``. The first whole run's routing check
passed, but its section of ``runs/signoff.rst`` gives no count of router
violations.

Signed-off state
----------------

Release 1.7 is signed off with the release bars: in a clean clone of
``3e20999`` beside the locked files, its layout was rebuilt from the RTL to
the recorded DEF, and at ``88faf9f`` its sign-off with ``--release`` ended
in SIGNOFF PASS for ``channel_tracker_mends``; the whole sign-off of the
workspace's build of ``3e20999`` with ``--record`` had passed before. Its own
checks passed 15 of 16, missing the floorplan's utilization target.
``make signoff`` over all seven releases has not run since
(``runs/release_1_7.rst``).

Release 1.6 is signed off with the release bars: in a clean clone of
``47055b8`` beside the locked files, its layout was rebuilt from the RTL to
the recorded DEF and its sign-off with ``--release`` ended in SIGNOFF PASS
for ``channel_tracker_repairs``; the whole sign-off of the workspace's build
of ``15d23b5`` with ``--record`` had passed before, with its own checks 16
passed, 0 failed. ``make signoff`` over all six releases has not run since
(``runs/release_1_6.rst``).

Release 1.5 is signed off with the release bars: its release run, ``make
signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``a70ffb3`` in one
invocation, rebuilt all six releases to final DEFs equal to
``runs/release_defs.sha256`` and ended in SIGNOFF PASS for
``channel_tracker_status`` and for releases 1.0, 1.1, 1.3 and 1.4, with
every own check passed; release 1.2 fails its power goal alone
(``runs/release_1_5.rst``, "Release run").

Release 1.4 is signed off with the release bars: in the clean clone of
``f7d0dbb`` that its release run rebuilt all five releases in (their final
DEFs equal ``runs/release_defs.sha256``), its sign-off with the release bars
ended in SIGNOFF PASS for ``channel_tracker_spares`` and its own checks
16 passed, 0 failed. It ran alone after the release run itself had stopped on a full
disk during release 1.3's sign-off (``runs/release_1_4.rst``, "Release
run"); release 1.3's release-bar sign-off passed after it in the same clone.

Release 1.3 is signed off with the release bars: its release run, ``make
signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``d8d3567`` (moved to
``0e868a9``, which adds only release 1.3's rebuilt timing views, before
release 1.3's sign-off), ended in SIGNOFF PASS for
``channel_tracker_sram_gating`` with nothing pending for it, and in the same
verdicts as before for releases 1.0 to 1.2; the four final DEFs equal
``runs/release_defs.sha256`` (``runs/release_1_3.rst``, "Release run").

Release 1.2 is not signed off: its power goal (59.7 mW against 58.0 mW, in
``signoff/pending``) fails. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of ``b8d62d2``, gave SIGNOFF FAIL
for release 1.2 on that goal alone (30 checks passed, its 11 own checks
passed), and SIGNOFF PASS for releases 1.0 and 1.1 with their own checks
passing and their final DEFs equal to their release runs'; without the
release bars, the whole run at ``0fcfa76`` gave SIGNOFF OPEN
(``runs/release_1_2.rst``).

Release 1.1, the per-point noise ECO on release 1.0's final layout, is
signed off with the release bars: ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of ``46b777d`` ended in SIGNOFF PASS for both configurations with
the own checks of both passing (``runs/release_1_1.rst``), and again at
``b8d62d2`` and at ``d8d3567`` on the same layouts. Release 1.0's
signed-off state is: ``make signoff`` from a clean
checkout of ``c19878a`` ended in SIGNOFF PASS with the own checks passing, on
a layout identical to the one that the whole run at ``6080b97`` judged with
``--record``. The DRC deck ran on 85 of the die's 425 windows in those runs,
and the two SRAM types are read as black boxes with their LEF pins, as
``runs/release.rst`` and ``runs/signoff.rst`` set out.
