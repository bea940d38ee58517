Release 1.5: status register fixes as a metal-only ECO
======================================================

Release 1.5 makes ``STATUS.core_was_reset`` write-1-to-clear, adds
``STATUS.busy`` and changes ``ID`` to 0x4354_0002 (``doc/specification.rst``,
"Release 1.5: status register changes"). It is built on release 1.4's final
routed database (``build/spares/layout/6_final.odb``, the layout of
``043fd8d``) from 16 of its spare cells and new wires, by the scripted stage
``eco/status.tcl`` with the hand-written change list
``eco/status_changes.tcl`` (``doc/plan.rst``, "Release 1.5"). The figures
below come from the workspace's build of ``e0fa76a`` unless a section names
another run. The make targets named here are those of commit ``564ce86``,
the last that builds this ECO.

.. image:: eco_1_5.png
   :width: 600

The picture (``make eco-picture``) shows release 1.4's cells in grey, the
SRAMs in blue and the other spares as yellow dots; the new nets are green,
the existing nets that the change touched (and so routed again) orange, and
the 16 used spares magenta. The long green wire runs from ``spare_c28``
beside ``est_valid`` at the east edge to ``spare_c16`` beside the scheduler.

Change list
-----------

The distance is the farthest pin, in um (Manhattan, cell centres), of any
net that the spare connects, from the stage's report
``reports/5_4_status.spares_used.tsv``.

==========================  =============================================  ==================  ===========  ========
Function                    Net (new unless named)                         Spare               Cluster      Distance
==========================  =============================================  ==================  ===========  ========
address bits 1:0 = 3        ``eco_status_low_three``                       ``nor2_1``          c05 grid     19.1
address bits 3:0 != 3       ``eco_status_low_miss``                        ``nand2_1``         c05 grid     12.4
no write, bits 9:4 = 0      ``eco_status_write_miss``                      ``nand2_2``         c05 grid     15.6
write to ``STATUS``         ``eco_status_write_status``                    ``nor2_2``          c05 grid     1.9
write data bit 1            ``eco_status_data_one``                        ``inv_1``           c05 grid     22.2
flag kept (to AO32 A3)      ``eco_status_keep``                            ``nand2_3``         c05 grid     12.9
read data bit 1 with ID     ``eco_status_read_one``                        ``ao22_1``          c05 grid     12.2
ID bit 0 term cut           ``spare_c05_lo`` (existing tie net)            ``tielo_1``         c05 grid     --
pin or spare register       ``eco_status_busy_pin``                        ``nand2_1``         c15 grid     18.1
head or stage register      ``eco_status_busy_head``                       ``nand2_2``         c15 grid     29.8
ingress idle                ``eco_status_ingress_idle``                    ``nor2_1``          c15 grid     39.6
dmrs_first or symbol_busy   ``eco_status_busy_symbol``                     ``nand2_1`` (LVT)   c16 control  27.2
est_valid tap               ``eco_status_est_valid``                       ``buf_1``           c28 grid     136.2
core idle                   ``eco_status_core_idle``                       ``nor2_1`` (LVT)    c16 control  136.2
``STATUS.busy``             ``eco_status_busy``                            ``nand2_1`` (LVT)   c06 control  39.6
STATUS selected, no reset   ``eco_status_select``                          ``nor2_1`` (LVT)    c06 control  14.9
``status_data[4]`` D        ``eco_status_data_four``                       ``ao22_1`` (LVT)    c06 control  7.6
==========================  =============================================  ==================  ===========  ========

Four pins of release 1.4's cells move: ``u_config._2559_/A3`` (the flag's
clear term) to ``eco_status_keep``, ``u_config._2330_/A1`` (ID's bit 0
term) to ``spare_c05_lo``, ``u_config._2339_/B2`` to
``eco_status_read_one`` and ``status_data[4]``'s D to
``eco_status_data_four``. The old clear term's NAND2 (``u_config._2290_``)
now drives nothing; it stays in place, since no cell may be removed.

The ECO stage
-------------

The first build of the stage touched 44 nets (16 new), left 0 router
violations and 0 antenna faults, found every cell's name, master, place and
orientation unchanged, and ran in 12 s; the final stage placed no filler. A
second build in a scratch folder gave the same final DEF (``630792a0``, now
in ``runs/release_defs.sha256``). The routed netlist is equivalent to the
triply patched RTL (own ``equivalence``, 1,473 points proved).

Whole sign-off
--------------

``signoff run signoff/channel_tracker_status.toml -j 6 --record`` on the
workspace's build of ``e0fa76a`` (1,855 s, beside CI on a clean clone) wrote
the configuration's 14 figures to ``runs/signoff.csv`` and ended::

   SIGNOFF PASS channel_tracker_status: 30 passed; not applicable: antenna, levels, faults, record

===================================  ==================  ==================
Figure                               Release 1.4         Release 1.5
===================================  ==================  ==================
setup slack, func SS                 +54.795 ps          +54.825 ps
hold slack, func FF                  +2.998 ps           +3.394 ps
cells added, removed, resized, moved --                  0, 0, 0, 0
nets rerouted                        --                  44
power at TT                          40.41 mW            40.40 mW
mean clk_core arrival SS/TT/FF       317.6/221.9/168.2   317.6/221.9/168.2 ps
mean clk_cfg arrival SS/TT/FF        135.4/92.5/69.0     135.5/92.5/69.0 ps
port skew                            14.1 ps             14.1 ps
IR drop                              0.17%               0.17%
placed cells                         82,147              82,147
lines, branches covered              98.1%, 96.7%        98.1%, 96.7%
mutants, all and control             93%, 90%            93.3%, 95.0%
DRC                                  0 judged markers    0 judged markers, 93,489 in unjudged rules
===================================  ==================  ==================

The own checks (``make own-checks-status``) passed 17 of 17: release 1.4's
15 on release 1.4's floorplan, chains and cell classes, with the spare check
against the change list, plus the mask list.

The busy path against its derivation
------------------------------------

``doc/plan.rst`` derived about 500 ps of setup slack at SS for the path
from ``est_valid`` through the tap, the long wire and three low-Vt spares to
``status_data[4]``. The stage's own report on the flow's extraction
(``reports/5_4_status.paths.rpt``) reads::

   u_egress.est_valid$_DFF_P_/QN     129.10
   _08303_ (INVx1, existing)          70.51
   spare_c28_buf_1 (BUFx4f)           68.57
   spare_c16_nor2_1 (NOR2x1p5_L)      54.48
   spare_c06_nand2_1 (NAND2x1p5_L)    19.19
   spare_c06_ao22_1 (AO22x2_L)        28.67
   slack (MET)                       549.39 ps at SS

The other starts of the busy path read 608.6 (``head_valid``), 649.5
(``pin_valid``) and 673.3 ps (``symbol_busy``). At sign-off (``--only`` run
of the same build) ``status_data[4]``'s worst setup path at SS is the
existing core-reset term, 204.7 ps (231.7 ps in release 1.4), and its
worst hold at FF is on the ``symbol_count`` select, 53.0 ps on the flow's
extraction. The ``clk_cfg`` changes keep over 4 ns of setup slack at SS.

``est_valid``'s output path at SS reads 199.1 ps of slack at sign-off
against 222.4 ps in release 1.4 (the tap's 23.3 ps, against the derived
19 ps and a slower edge), of the 510 ps budget; its hold at FF rises from
91.9 to 99.7 ps.

Timing, frozen figures and masks
--------------------------------

Sign-off's ``frozen``, ``slack`` and ``goals`` on the first build (``--only``
run of ``20072ed``'s build, which ``e0fa76a`` leaves unchanged)::

   PASS  frozen       6 of 6 items passed
   PASS  slack        33 of 33 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44
   setup +54.825 ps (func, SS), hold +3.394 ps (func, FF)

Release 1.4 read +54.795 ps and +2.998 ps. Hold at FF stays under the
flow's 5 ps aim; the ECO can add no hold buffer, and no endpoint of the
change is near it.

The mask list (``make mask-list``) compares release 1.5's GDS with release
1.4's layer by layer: no layer below M1 differs; M1 (12 patches, 0 um2 of
XOR: they sit on existing M1), M2 to M7 and V1 to V6 do, with XOR areas of
1.79 (M2), 2.89 (M3), 5.73 (M4), 3.50 (M5), 3.98 (M6) and 1.15 um2 (M7).
M8, M9 and V7 to V9 are unchanged. It failed, as it should, on a copy with
one added Active shape, one added Gate shape inside a cell master and one
shape on an unnamed layer.

The spare check with the change list (``make spare-check
SPARE_CHANGES=eco/status_changes.tcl``): 16 of 16 used spares connected as
the list gives, 4 moved pins on their new nets, 1,260 spares tied and open.
Without the list it fails on the used spares, and with a change list that
swaps two inputs and names a wrong net it fails on those three pins.

Function checks on the patched copy
-----------------------------------

Sign-off's lock, design and bench pass (16 of 16 bench items, 6,690 cycles
for the full-band symbol). Of the 50 mutants drawn, one sits in the new
logic (``ingress_busy | scheduler_symbol_busy`` stuck at 0) and is caught;
the three survivors are the known ones of ``runs/mutants.rst`` (93.3% and
95.0%). The dropped-term probes, each on a scratch copy of the RTL, are
caught by the busy check at the ports: without the scheduler's term 12 of
12 runs fail, without ``est_valid`` 2 of 12, without the ingress term 9 of
12. The release 1.5 testbench on release 1.4's RTL fails every run.

A first ``--only`` run of the physical and netlist checks, started before
the testbench hunks were in the patch, failed ``gatesim`` on exactly the
nine reads that the patch now changes (2, 1 and 6 errors in the three runs
that hold them); it ran the release 1.4 testbench's expectations on the
release 1.5 netlist.

DRC marker GATE.ACTIVE.S.4
--------------------------

Release 1.4's sign-off showed one GATE.ACTIVE.S.4 marker at
(216.901, 103.032) to (216.906, 103.113). The rule (the kit's design rule
manual, section 3.4, GATE rules) asks 9 nm between active and a gate that is
not cut by GCUT and not on active; the deck codes it as a projection
separation of uncut gate to active. The marker lies inside one cell,
``remap14202``, an ``AO211x2_ASAP7_75t_L`` at (216.810, 102.870) FS, 91 nm
from its left edge, not between two cells. In the kit's AO211x2 the gate at
x 0.071 to 0.091 um runs uncut across the PMOS active and ends 5 nm from
the NMOS active. Placed alone, every AO211x2 of the L, R and SL libraries
gives exactly this one marker, and no other cell of the 212 in each library
gives any. Release 1.4 holds five AO211x2 (releases 1.1 to 1.3 hold 4, 1 and
4); only ``remap14202`` falls in one of the 85 windows that sign-off's DRC
read, which is why no earlier record shows the rule. The cause is the kit's
cell, not the placement, so padding would not remove it. Release 1.5 keeps
the base layers and so keeps the cells; a next base-layer release that wants
no such marker would bar ``AO211x2_ASAP7_75t_*`` from synthesis and repair
(``remap14202`` comes from the repair step). The manual's wording may exempt
a gate that crosses an active; that was not looked into further.

Failed attempts and fixes
-------------------------

* The first change to make stamps safe for runs side by side wrote the
  stamp's temporary file in one recipe line and compared it in the next, each
  with a shell and process number of its own, so the stage stopped at once
  ("cannot stat ... stamp.new.7202"); the write and compare now share one
  shell.

What was not checked
--------------------

* The busy check judges reads whose whole window lies where ``busy`` must
  be 1 or 0; a gap shorter than a read window (about 30 core cycles) is
  caught only if a sample lands in it, and the cycles after TRS and data
  beats are not judged (``doc/verification.rst``).
* A clearing write in exactly the cycle that the reset notice arrives after
  a short reset is not targeted by a case of its own.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of
``a70ffb3`` with an empty HOME (started 23:52, 10,263 s), and the clone was
not changed during the run. It built all six releases in one chain (176,
103, 357, 367, 305 and 123 s) and signed them off in two lanes side by side,
and printed::

   release 1.0: SIGNOFF PASS channel_tracker: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   release 1.0 own checks: 9 passed, 0 failed
   release 1.1: SIGNOFF PASS channel_tracker_noise: 30 passed; not applicable: lock, antenna, levels, faults
   release 1.1 own checks: 9 passed, 0 failed
   release 1.2: SIGNOFF FAIL channel_tracker_recovery (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults
   release 1.2 own checks: 11 passed, 0 failed
   release 1.3: SIGNOFF PASS channel_tracker_sram_gating: 30 passed; not applicable: lock, antenna, levels, faults
   release 1.3 own checks: 14 passed, 0 failed
   release 1.4: SIGNOFF PASS channel_tracker_spares: 30 passed; not applicable: lock, antenna, levels, faults
   release 1.4 own checks: 16 passed, 0 failed
   release 1.5: SIGNOFF PASS channel_tracker_status: 30 passed; not applicable: lock, antenna, levels, faults
   release 1.5 own checks: 17 passed, 0 failed

All six final DEFs equal ``runs/release_defs.sha256``. Release 1.2 fails
its listed power goal alone (59.7 mW against 58.0 mW), as in every release
run, so ``make`` exits non-zero. Release 1.5's ``record`` passed 16 of 16
items against the row of ``e0fa76a``; its figures equal the workspace's
(setup +54.8 ps, hold +3.4 ps, 40.40 mW, 44 nets rerouted).

=====================  ==========  ===========
Lane                   Sign-off    Own checks
=====================  ==========  ===========
1.0, then 1.2, 1.4     2,533 s,    417 s,
                       2,490 s,    695 s,
                       2,540 s     915 s
1.1, then 1.3, 1.5     2,623 s,    412 s,
                       2,446 s,    1,043 s,
                       2,515 s     943 s
=====================  ==========  ===========

Peak memory in use on the machine was 44.4 GB of 47 GB, and the run used
30.5 GB of disk beyond the 94 GB free at its start
(``build/signoff_resources.txt``).

The clone stood where the locked files are not, so
sign-off's ``lock`` had nothing to compare and reads "not applicable" in
every configuration; the lock was compared in the workspace (LOCK PASS, and
``lock`` passed in the whole sign-off of ``e0fa76a``), not in this run.
