Release 1.1 ECO: per-point process noise
=========================================

Release 1.1 gives point B its own process noise (``NOISE_Q_B`` at 0x00E) and
is built as an ECO on release 1.0's final database, ``build/layout/6_final``.
``make noise-layout`` applies ``eco/noise.patch`` to a copy of the RTL and
testbench, synthesizes the copy with the same script, lists the cones with
``scripts/eco_cones.py`` and runs ``eco/noise.tcl`` as stage ``5_4_noise``,
then the same final stage as release 1.0 (fill, netlist, GDS). The figures
below come from the run at ``fb5e240`` (8 threads), which
``signoff run signoff/channel_tracker_noise.toml --record`` signed off with
30 checks passed.

What the ECO does
-----------------

The cone script compares the patched synthesis with the start's netlist. It
found 51 new registers (17 bits each of the shadow, transfer and committed
copies of ``NOISE_Q_B``) and took the two changed groups from
``eco/settings.tcl``: ``u_config.port_read_data`` (the read mux gains
0x00E) and ``u_predictor.stage1_p22`` (P22 adds ``NOISE_Q_B`` when
``separate`` is set). Each cone runs back from a D pin to registers, SRAM
outputs and ports, which the start holds under the same names, and the
stage builds it anew with fresh cell and net names. The equivalence checks
then prove the result, so a register missing from the list would show as a
difference there.

::

   eco_cones: 48 changed and 51 new registers, 799 cone cells
   dead gates swept: 235 (AO32 42, AO332 32, AO21 27, INV 24, FA 13, NOR2 12, OA21 11, ...)
   new cells legalized: mean move 1.53 um, largest 19.96 um
   scan: 51 flops stitched in, 7 shift-path buffers swept
   scan enable: largest leaf fanout 16
   repair: 1297 new and touched nets, 94036 held
   before repair: worst setup slack -198.0 ps, worst hold slack -7.8 ps
   after repair: worst setup slack 48.7 ps, worst hold slack 6.8 ps
   detailed route 1: 0 violations
   antennas: 0 nets
   routed: worst setup slack 60.1 ps, worst hold slack 8.6 ps
   hold buffers on the routed wires: 1
   detailed route 4: 0 violations

The cones are larger than the plan's estimate of 100 to 200 gates. The copy
stops only at registers and SRAM pins, so it rebuilds the whole 14-way read
mux of ``port_read_data`` and, for P22, the state-bank select in front of the
adder (four banks and the held state, 16 bits each). 383 of the 799 cells are
inverters, since every register output is QN. The sweep then removed 242
cells of the old cones and shift path, so the block gained 613 cells net.

Fill is removed first and every placed cell is locked. New cells start at the
mean place of the cells on their nets, refined over 40 rounds, and
legalization moves only them. The 17 core flops went to the shortest core
chain each, beside its nearest flop and never at an end, and the 34 cfg flops
into chain 7. Each takes ``scan_en`` from the nearest enable leaf below 16
loads and its clock from the nearest ungated leaf of its own tree, at most
three new sinks a leaf. Repair ran with every other net held by dont_touch:
before routing on placement parasitics, and once more on the routed and
extracted wires, which added one hold buffer. Fill and the GDS follow.

Chains
------

=====  ========  ===========  ===========
Chain  Clock     Release 1.0  Release 1.1
=====  ========  ===========  ===========
0      clk_core  2,165        2,169
1      clk_core  2,166        2,168
2      clk_core  2,166        2,168
3      clk_core  2,165        2,168
4      clk_core  2,166        2,168
5      clk_core  2,166        2,168
6      clk_core  2,166        2,168
7      clk_cfg   340          374
=====  ========  ===========  ===========

The ECO's chain report is ``build/noise/layout/reports/5_4_noise.chains.rpt``,
and the scan shift check passed against it (8 chains, 3,193 cycles).

Before and after
----------------

Release 1.0's figures are from its whole run at ``6080b97``
(``runs/signoff.rst``), release 1.1's from the run named above. Both are
sign-off's, on its own extraction.

=====================================  ===========  ===========
Figure                                 Release 1.0  Release 1.1
=====================================  ===========  ===========
Setup, func, SS                        +70.9 ps     +66.1 ps
Setup, func, FF                        +277.1 ps    +275.7 ps
Hold, func, SS                         +28.3 ps     +28.3 ps
Hold, func and shift, FF               +8.8 ps      +8.7 ps
Setup, shift, SS                       +5,532 ps    +5,531 ps
clk_core mean arrival, SS              314.3 ps     315.1 ps
clk_cfg mean arrival, SS               125.2 ps     128.0 ps
Port skew, clk_core, SS                31.8 ps      31.7 ps
Placed cells                           89,383       89,996
Cell area                              13,223 um2   13,279 um2
Wire length                            676,278 um   688,408 um
Power on the workload, TT              64.9 mW      64.5 mW
IR drop                                0.26%        0.26%
Stage-slack spread, SS                 130.7 ps     130.3 ps
Recurrence fanout                      21           21
SLVT share                             14.0%        13.9%
=====================================  ===========  ===========

The worst setup path at SS moved from the lane to the Doppler estimator's
multiplier (``operand_a_imaginary`` to ``product_bd``), 4.8 ps tighter, with
no cell of it changed: the new clock sinks load some leaves of the tree a
little more. The workload run of release 1.1 carries the 1.0 workload and a
second full-band case, so its power is not a like-for-like comparison.

The ECO's own targets stand as goals in ``signoff/channel_tracker_noise.toml``:

=================  ========  =======  =====================================================
Figure             Measured  Goal     Derivation
=================  ========  =======  =====================================================
``cells_added``    855       1,000    799 cone cells and 51 flops, and room for repair
``cells_moved``    0         0        every start cell is locked through legalization
``nets_rerouted``  2,372     3,000    the 1,297 new and touched nets, the nets of the swept
                                      cells and the neighbours that the router moves
``cells_removed``  242       none     the swept cones, listed under ``[frozen] except``
``cells_resized``  0         none
=================  ========  =======  =====================================================

Runs that decided something
---------------------------

The first stage run stopped on 439 combinational loops in
``check_setup``. The cone script named a cone's output net only after
walking its inputs, so nets met on the way got the same name. It now enters
the name first. The next run failed on a tie cell whose only net had more
than 64 pins, which the placement averaging skips, and such cells now start
at the middle of the other new cells.

The first whole sign-off of the ECO then failed on three checks:

::

   FAIL  parasitics   208 of 96010 loaded nets have no or partial parasitics (unrouted or open?): _00378_, _03582_, ...
   FAIL  slack        hold/func/FF: -0.005417 ns, u_config.committed_noise_q_b[3]$_DFFE_PP_/QN to u_lane.stage12_sum[1][29]$_DFF_P_/SI
   ERROR power        the parasitics do not fit the layout (instance u_config.committed_noise_q_b\[13\]$_DFFE_PP_:SI not found)

Every net of the 208 touched a new flop. The database keeps the netlist's
escaped brackets in instance names (``committed\[3\]``), and the new flops
had been created without them, so the sign-off's SPEF named their pins
otherwise and their nets, the clock leaves among them, went unannotated. The
hold miss came with those leaves. The flops now take escaped names, and a
hold repair on the routed wires was added, which found one path under the
12 ps target. The next whole run passed.

An earlier routed run had its 17 core flops on the nearest leaves with no
cap, and one leaf took nine of them. The flow read the worst setup at
+14.9 ps there, on the new P22 cone. Capping each leaf at three new sinks
brought it back to +60.1 ps, with the cone as it was. The same run raised
the ECO's setup margin from 5 to 40 ps, which changed nothing, since repair
on placement parasitics already read +48.7 ps.

Left unchecked
--------------

* The plan's 100 to 200 gates were not met: the copied cones hold 799 cells.
  No step looks for existing logic that the new cones could share.
* The new registers' ``scan_en`` and clock connections and the chain order
  are checked by the scan shift simulation and by sign-off's clock and timing
  checks. The clock leaves were not balanced again after the new sinks.
* Hold at FF has 8.7 ps of margin, and the flow read it at 8.6 ps, close to
  sign-off here.
* The hand-off views come from the flow's extraction, as in release 1.0.
