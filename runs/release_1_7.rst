Release 1.7: idle end and reset notice mends
============================================

Release 1.7 mends two paths that release 1.6's own mends left open
(``doc/design_review.rst``, DR-37 and DR-38): an idle commit taken while a
second TRS symbol was still open lost that symbol's last bundle, and two
core resets about 20 cycles apart let a stale acknowledge reopen the status
reload. The RTL and unit-bench change is ``eco/mends.patch``, applied after
release 1.6's four patches to a copy in ``build/mends/``, and the cases are
two new folders in ``tests/cases/``. The netlist is laid out anew with
release 1.6's flow, settings, spare clusters, region and pins, and two
clock-tree settings of its own (``doc/plan.rst``, "Release 1.7"). The
figures below come from the workspace's build of ``7c3c637`` unless a section
names another run.

.. image:: layout_1_7.png
   :width: 600

Each defect against its test
----------------------------

The new cases were run on release 1.6's RTL with release 1.7's testbench
(``tb/run_bench.sh``, Verilator), and ``config_tb`` with release 1.6's
``config_registers``::

   idle_open_trs          ERROR cycle 1656343 (registers run), operation 1077:
                          register 0x010 read 0xe30a1d61, expected 0xe2b61a34
   idle_open_trs_disable  ERROR cycle 543745, operation 1081: register 0x010
                          read 0xffa60121, expected 0xfe8e03e0
   config_tb              held status word 0xb4110001 became 0xc3110001 at
                          38231.815 ns, 685 ps before the clk_cfg edge that took
                          the answer, second of two core resets 17 cycles apart
                          (12 such captures, 161 to 1,015 ps, spacings 17 to 21)

   tb/run_bench.sh on release 1.7's RTL: 12 passed, 0 failed
   (back_to_back with idle_open_trs_disable 6.0 s, registers with
   idle_open_trs 14.6 s; workload 6,690 cycles)
   run_control.sh on release 1.7's RTL: passed; config_tb's close-reset sweep
   169 handshakes met by the second reset, 0 changes within a core period

The read values on release 1.6 are the ones that the generator gets when it
replays each case with bundle 10 of TRS 12 left out. ``run_front.sh``, the
four-state runs and the model tests (81 passed) pass on release 1.7.

Layouts
-------

All candidates start from one placement of release 1.7's netlist (flow's
extraction; setup and hold as the flow reads them)::

   clk_core tree                            SS       FF     setup   hold
   release 1.6's settings (BUFx12 root)     334.2    176.9  +48.9   +12.0
   BUFx16f root                             323.5    173.6  +48.0   +11.2
   BUFx24 root, as built                    323.9    175.4  +48.7   +11.8
   leaf slew 45 ps, BUFx12 root             344.2    187.4  +47.5   +12.0
   leaf slew 50 ps, BUFx12 root             336.7    178.5  +47.7   +12.1
   BUFx8 and BUFx12 only, BUFx12 root       356.1    194.9  not read
   BUFx12 only, BUFx12 root                 342.9    184.1  not read
   BUFx12 root, upper levels BUFx16f        322.5    173.5  +48.5   +11.6
   BUFx16f root, upper levels BUFx16f       310.5    169.8  +49.2   +12.0
   the same, late branch's repeater out     310.8    169.9  +48.4   +10.8

The bounds are 305.1 to 325.1 ps at SS and 164.6 to 174.6 ps at FF. The
first layout's tree is one level deeper than release 1.6's and its
third-level hops are nearly twice as long (``doc/plan.rst``, "Clock tree").
A sign-off run of the first layout
(``--only slack,electrical,goals,frozen,rebuilt,size``) passed slack and
electrical (setup +54.4 ps, hold +4.1 ps).

The whole sign-off with ``--record`` of the second-to-last row (``b387f73``,
after the case-folder fix below) passed 29 checks and failed ``goals`` on
the port skew alone::

   FAIL  goals        15 of 16 items passed, 0 s
           fail port_skew_ns: 0.048459 (at most 0.0317)
   port_skew/func/SS/clk_core: 0.048459 ns, u_egress.write_pointer[0]/CLK
           at 0.358, mean 0.3095; 0 of 846 port registers over

Its own checks failed ``cell_classes`` (83,529 placed cells against 83,000,
with 3,043 hold buffers) and ``floorplan``. The egress's control registers
hung on one branch through a BUFx6f and a BUFx12 repeater beside it, about
50 ps after the port registers' mean by the flow's extraction. The last row
takes that repeater out and gives its driver a BUFx16f: the port registers
then lie within 16.6 ps above and 24.6 ps below their mean at SS on the
flow's extraction. It is release 1.7's layout.

Whole sign-off
--------------

``signoff run signoff/channel_tracker_mends.toml -j 8 --record`` on the
workspace's build of ``3e20999`` (the layout of ``7c3c637``) ran in 2,549 s
beside the own checks of a clean clone, and wrote release 1.7's rows of
``runs/signoff.csv``. Excerpt of its summary::

   PASS  bench        16 of 16 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        33 of 33 items passed
   PASS  clocks       16 of 16 items passed, 1471 s
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed, 2016 s
   PASS  mutants      2 of 2 items passed, 2257 s
   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS channel_tracker_mends: 30 passed; not applicable: antenna, levels, faults, record

============================================  ==========================  ====================
Figure                                        Release 1.7                 Bound
============================================  ==========================  ====================
Setup slack, SS (func)                        +54.4 ps                    >= 0
Hold slack, FF (func)                         +3.7 ps                     >= 0
Workload power at TT                          40.33 mW                    <= 45.0 mW
Mean ``clk_core`` arrival SS, TT, FF          309.5, 220.0, 170.1 ps      305.1-325.1, 217.2-227.2, 164.6-174.6
Mean ``clk_cfg`` arrival SS, TT, FF           127.5, 88.1, 66.6 ps        118.0-138.0, 85.3-95.3, 64.2-74.2
Port skew, ``clk_core`` at SS                 21.6 ps                     <= 31.7 ps
Full-band DMRS symbol                         6,690 cycles                <= 6,700
Coverage, lines and branches                  98.3%, 96.8%                >= 90%
Mutants caught, all and control               93.3%, 90.0%                >= 85%, >= 70%
============================================  ==========================  ====================

The worst hold path at FF is the input ``pilot_data[94]`` to its pin
register, 3.7 ps, under the flow's aim of 5 ps. The four mutant survivors
are release 1.6's: a state bank's read register reloaded after a write,
``dop_rvalid`` stuck at 1 in the estimator's read wait, ``wb_valid`` stuck
at 0 in the symbol-finish condition and the reset value of the ingress's
``trs_any``. Coverage leaves out the notice's second raise in
``config_registers``, which only ``config_tb`` reaches.

The run of ``7c3c637`` itself had passed the same 30 checks with the same
layout, but read 40.33 mW as 36.20 mW: ``idle_open_trs`` then stood in the
workload run, whose 0.53 ms of idle entered the power figure (651 us of
workload against 106 us). The case moved to the registers run in
``3e20999``, and its row was not kept.

Own checks
----------

``make own-checks-mends`` passed 15 of 16, in the workspace and again in the
clean clone below. The floorplan check fails on the cell utilization at the
scan stage::

   FAIL  utilization: 0.539 (12479.5 um2 of cells and 8426.9 um2 of macros),
         target 0.517 (the floorplan's) within 0.02

Release 1.6 read 0.537. The placer's repair added 765 um2 on this netlist
against 660 um2 on release 1.6's, and the die is release 1.1's, so the miss
stands. Every other check passed:

* ``cell_classes``: 82,834 placed cells without the spares (83,000 allowed),
  2,270 hold buffers (3,300 allowed).
* ``clock_arrival`` (all registers, against release 1.1's layout): within
  the bounds of 10, 5 and 5 ps at SS, TT and FF for both clocks.
* ``spares``: 1,324 spares in 55 clusters, the farthest site 19.99 um from
  one.
* ``equivalence``: the routed netlist proved equal to the fivefold patched
  RTL.

Sign-off with the release bars
------------------------------

In a clean clone of ``3e20999`` under the workspace, beside the locked
files, with an empty HOME, ``make mends-views`` rebuilt releases 1.0 and 1.1
and release 1.7 from the RTL in 623 s, to a final DEF equal to
``runs/release_defs.sha256`` (``19832f63...``). The clone was then brought to
``88faf9f``, which adds only release 1.7's rows of ``runs/signoff.csv`` and
its DEF checksum; ``make mends-views`` found nothing to redo. ``signoff run
signoff/channel_tracker_mends.toml -j 8 --release`` then ran in 2,591 s::

   PASS  lock         2 of 2 items passed, 4 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  drc          3 of 3 items passed, 2311 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS channel_tracker_mends: 31 passed; not applicable: antenna, levels, faults

``make own-checks-mends`` in that clone, at ``3e20999``, passed 15 of 16 in
1,359 s, with the same floorplan miss.

CI
--

``.ci/run`` on a clean clone of ``2a966d7`` with an empty HOME and
``CI_THREADS=4``, beside the first whole sign-off and own checks, passed 52
steps and failed none in 2,097 s. Release 1.7 adds 12 steps: its copy, the
flow through placement with scan shift, equivalence, early sign-off,
floorplan and spare checks, and its unit benches and function checks.
On a clean clone of ``88faf9f`` with an empty HOME and ``CI_THREADS=4``,
beside the sign-off with the release bars, it passed 52 steps and failed
none in 1,884 s.

Failed attempts and fixes
-------------------------

* The first whole run failed ``bench``, ``coverage`` and ``mutants`` and was
  stopped: the
  bench runs of release 1.7's copy named release 1.6's case folder, which
  does not hold the two new cases. They now name ``build/mends/source``.
* A tree stage that took the tree builder's leaf slew as a setting was
  tried for the candidates and not kept.
* Release 1.6's layout was rebuilt from its placement with the new tree
  stage to its recorded DEF (``8286696...``), so the new settings are inert
  where unset.
