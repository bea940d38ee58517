Release 1.6: pilot, commit and reset repairs
============================================

Release 1.6 mends ten defects of the pilot, commit and reset paths that
every earlier release has (``doc/design_review.rst``, DR-27 to DR-36). The
RTL and testbench change is ``eco/repairs.patch``, applied after the three
earlier patches to a copy in ``build/repairs/``, and the cases are twelve
new folders in ``tests/cases/``. The netlist is laid out anew with release
1.4's flow, settings and spare clusters, release 1.1's pins and one
placement region (``doc/plan.rst``, "Release 1.6"). The figures below come
from the workspace's build of ``15d23b5`` unless a section names another
run.

.. image:: layout_1_6.png
   :width: 600

Each defect against its case
----------------------------

Every new case was run alone on release 1.5's RTL with release 1.6's
testbench (Verilator, ``+busy_check=1``), and every run of
``tb/run_bench.sh`` on release 1.6's RTL::

   case               first error on release 1.5's RTL
   pair_alias         estimate 337, bundle 42: 03f000b403f000b4, expected 0
   pair_alias_high    estimate 561, bundle 1 of symbol 11: fd34fbe8..., expected fd9cf...
   late_first_pair    watchdog: no progress for 20000 core cycles (operation 16)
   reset_high_pair    pilot_ready is 1 at clk_core edge 3 after rst_core_n fell
                      (with the port check left out: watchdog at operation 1942)
   commit_seed        STATUS.busy read 1 with no work held (the stream stopped)
   commit_seed_map    the same, operation 145
   steps_pending      estimate 81, bundle 0 of symbol 12: fb5bfd64..., expected fe59f8cd...
   boundary_doppler   register 0x010 read 0xf8f1ea11, expected 0xf9a5eac8
   boundary_dmrs      estimate 66, slot 16: 00df0169..., expected 00df0168...
   first_symbol       a full-band symbol took 6749 cycles, the limit is 6700
   idle_commit        register 0x002 read 0x00000001, expected 0x00000000
   reset_ports        pilot_ready is 1 at clk_core edge 3 after rst_core_n fell

   tb/run_bench.sh on release 1.6's RTL: 12 passed, 0 failed
   (registers run with the six cases behind it: 16.8 s; workload 6,690 cycles)
   tb/run_bench.sh on release 1.5's RTL: 5 passed, 7 failed

``config_tb`` fails on release 1.5's RTL (the held word changes 392 to 848 ps
before the ``clk_cfg`` edge that takes it) and passes on release 1.6's.
The mends were first tried on release 1.5's copy one by one, each against a
scratch stimulus of its own, and then merged; the unit benches
(``run_control.sh``, ``run_front.sh``) and the four-state runs pass on the
merged RTL.

Layouts
-------

=================================  ==========  ==========  ======  ==============================  =========================================================
Layout                             Setup       Hold        Cells   clk_core SS/FF, clk_cfg SS/FF   Outcome
                                   (flow)      (flow)              (flow's extraction)
=================================  ==========  ==========  ======  ==============================  =========================================================
release 1.5's RTL in this flow     +49.2       +11.9       --      not read                        dry run of the flow
1: release 1.4's settings          +49.3       +12.1       82,264  321.5/167.8, 166.7/83.6         ``clk_cfg`` late (171.7 ps at SS in sign-off)
roots alone (c12f, c16f, at port)  +46 to +49  +11 to +12  --      ``clk_cfg`` at best 133.6/85.6  SS and FF not met together
2: register port region            +48.7       +12.0       --      328.9/172.9, 132.7/68.9         ``clk_core`` late at SS
roots k10, k12, k16                +48 to +49  +12.0       --      see doc/plan.rst                BUFx12 and BUFx10 chosen
3: roots BUFx12, BUFx10            +49.4       +12.0       82,808  313.9/168.5, 123.8/64.8         spare check failed: six clusters pushed out of the region
4: spares join the region          +44.4       +12.1       82,684  314.7/166.9, 131.3/68.0         signed off
=================================  ==========  ==========  ======  ==============================  =========================================================

Layout 1's whole sign-off (with ``--record``, its row since replaced) failed
``crossings`` and ``goals`` alone: the register port's transfer now also
reaches ``u_scheduler.first_after_sweep`` and ``current_slot`` through the
sweep's start, which the qualified entry now names, and the mean ``clk_cfg``
arrival read 171.7, 116.7 and 86.0 ps against upper bounds of 138.0, 95.3
and 74.2 ps. Every other check passed, setup +47.4 ps at SS, hold +8.9 ps at
FF and 39.89 mW. The cause and the region are in ``doc/plan.rst``, "Register
port region".

Whole sign-off
--------------

``signoff run signoff/channel_tracker_repairs.toml -j 8 --record`` on layout
4 ran in 2,155 s beside the own checks and CI on a clean clone, and wrote
release 1.6's rows of ``runs/signoff.csv``. Excerpt of its summary::

   PASS  bench        16 of 16 items passed, 112 s
   PASS  crossings    9 of 9 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  frozen       4 of 4 items passed, 432 s
   PASS  slack        33 of 33 items passed, 615 s
   PASS  power        4 of 4 items passed, 1121 s
   PASS  gatesim      24 of 24 items passed, 2051 s
   PASS  drc          3 of 3 items passed, 2066 s
   PASS  mutants      2 of 2 items passed, 2138 s
   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS channel_tracker_repairs: 30 passed; not applicable: anten

============================================  ==========================  ====================
Figure                                        Release 1.6                 Bound
============================================  ==========================  ====================
Setup slack, SS (func)                        +53.9 ps                    >= 0
Hold slack, FF (func)                         +9.0 ps                     >= 0
Workload power at TT                          40.17 mW                    <= 45.0 mW
Mean ``clk_core`` arrival SS, TT, FF          315.5, 220.7, 168.1 ps      305.1-325.1, 217.2-227.2, 164.6-174.6
Mean ``clk_cfg`` arrival SS, TT, FF           131.6, 90.7, 68.3 ps        118.0-138.0, 85.3-95.3, 64.2-74.2
Port skew, ``clk_core`` at SS                 13.8 ps                     <= 31.7 ps
Full-band DMRS symbol                         6,690 cycles                <= 6,700
Coverage, lines and branches                  98.5%, 97.1%                >= 90%
Mutants caught, all and control               93.3%, 90.0%                >= 85%, >= 70%
============================================  ==========================  ====================

Four mutants survive. Three are release 1.5's: a state bank's read register
reloaded after a write, ``dop_rvalid`` stuck at 1 in the estimator's read
wait, and ``wb_valid`` stuck at 0 in the symbol-finish condition
(``runs/mutants.rst``). The fourth inverts the reset value of the
ingress's ``trs_any``. Its only reader is the bundle-change term, which
needs a beat that is not a new symbol, and the first beat processed after a
reset always starts a new symbol and loads ``trs_any``, so no input reaches
it; no test was added for it.

Own checks
----------

``make own-checks-repairs`` passed 16 of 16: ``floorplan``,
``floorplan_placed``, ``cell_classes``, ``slvt_share``,
``recurrence_fanout``, ``stage_slack``, ``clock_report``,
``clock_arrival_base``, ``clock_arrival``, ``sram_gates_SS``, ``_TT``,
``_FF``, ``spares``, ``reset_x``, ``equivalence`` and ``scan_shift``.

* ``cell_classes``: 82,684 placed cells without the spares (83,000 allowed),
  1,754 hold buffers (3,300 allowed), 9,268 other repair cells.
* ``clock_arrival`` (all registers, against release 1.1's layout):
  ``clk_core`` -0.9, -2.5 and -2.2 ps and ``clk_cfg`` +5.1, +1.1 and
  -0.6 ps at SS, TT and FF, against bounds of 10, 5 and 5 ps.
* ``spares``: 1,228 spares in 51 clusters, every site within 20 um of one.
* ``equivalence``: the routed netlist proved equal to the fourfold patched
  RTL.

CI
--

``.ci/run`` on a clean clone of ``15d23b5`` with an empty HOME and
``CI_THREADS=4``, beside the whole sign-off, passed 40 steps and failed none
in 2,000 s. A clone of ``25d521e``, before the region, had passed the same
40 steps in 2,177 s beside the first whole sign-off.

Failed attempts and fixes
-------------------------

* The first whole run failed ``design``: the bench had 16 runs, and
  sign-off allows 12. The twelve release 1.6 cases now follow the cases of
  the two runs without stalls.
* Two ``make own-checks-repairs`` ran at once on the same folder and wrote
  each other's logs; both were stopped and the checks run once more alone.
* A clean-clone CI of ``3b18fc9`` and layout 3's whole sign-off were
  stopped when layout 3's spare check failed, and started again on layout
  4.

Sign-off with the release bars
------------------------------

In a clean clone of ``47055b8`` beside the locked files, with an empty HOME,
``make repairs-views`` rebuilt releases 1.0 and 1.1 and release 1.6 from the
RTL in 592 s; the final DEFs of releases 1.0, 1.1 and 1.6 equal
``runs/release_defs.sha256`` (the others were not built). ``signoff run
signoff/channel_tracker_repairs.toml -j 8 --release`` then ran in 2,074 s::

   PASS  lock         2 of 2 items passed, 4 s
   PASS  mutants      2 of 2 items passed, 2065 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS channel_tracker_repairs: 31 passed; not applicable: antenna, levels, faults

with the figures of the workspace's run. ``make own-checks-repairs`` in the
clone passed 14 and failed ``clock_arrival_base`` and ``clock_arrival``:
release 1.1's views, which they compare with, had not been built
(``cannot read build/noise/views/channel_tracker.spef``). The target now
makes ``noise-views`` first, and run again in the clone with that change it
passed 16 of 16.

What was not checked
--------------------

* ``make signoff`` with the release bars, which rebuilds and signs off all
  six releases, has not run since release 1.6 joined it.
* The inputs of the defect report that no case covers, and the weaknesses
  that README.md lists.
