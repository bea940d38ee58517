Implementation plan
===================

The channel tracker is hardened as one flat ASAP7 block of about 89,000
placed cells and eight SRAMs. This page derives the sizes, the timing budgets,
the floorplan and the clock, power and scan structure from the function in
:doc:`specification`. Figures that come from a run name it; the runs are
recorded in ``runs/``.

Size
----

The block was first planned at about 50,000 placed cells. With one update
lane, the fewest that the specification allows, synthesis gives 73,982 cells
(``runs/sizing.rst``), so the plan is now about 89,000 placed cells. The front
end (ingress, Doppler estimator and predictor) alone has about 30,000 cells,
much of it registers with enables, and the 50,000 did not allow for that.

The table splits the placed cells of the final database by class
(``scripts/cell_classes.py``, layout of ``518ad8e``). Synthesis cells keep
their names through the layout, so the rows below logic are the cells that
the layout adds. Taps and fillers are not counted as placed cells.

=====================  =========  ======  ==========
Class                  Synthesis  Placed  Area (um2)
=====================  =========  ======  ==========
Registers                 15,500  15,500     5,650.8
Clock gates                   62      62        16.3
Logic                     58,419  56,059     6,003.0
Scan-enable tree               0   1,093       191.1
Clock tree                     0     811       202.0
Hold buffers                   0   6,606       430.5
Port buffers                   0     903        65.9
Other repair                   0   8,337       663.4
Tie cells                      1      12         0.5
Total                     73,982  89,383    13,223.5
Taps (not counted)             0   4,679       136.4
=====================  =========  ======  ==========

The layout adds 15,401 cells, 17% of the total. Most are repair: 6,606 hold
buffers (912 of them from the ECO stage's 12 ps target, ``runs/hold_correlation.rst``)
and 8,337 buffers and remapped gates from setup and slew repair, which also
take out 2,360 of the synthesized gates. Scan adds 1,093 buffers on
``scan_en`` and no cell in the chains, since every flip-flop is swapped for
its scan twin in place.

Clocks and budgets
------------------

``clk_core`` runs at 983.04 MHz (32 times the 30.72 MHz base rate of NR), so
the period is 1,017.25 ps. Setup is timed at SS (0.63 V, 100 C) with 30 ps of
uncertainty and 5% on-chip variation on cells and nets, which leaves about
930 ps for clock-to-output, logic and setup, or about 750 ps of RVT logic
between two flip-flops once the flip-flops' own 180 ps are taken off.
``clk_cfg`` runs at 200 MHz and is asynchronous to the core.

=====================  ==========  ==========  ======================================
Interface              Budget      Left        Consequence
=====================  ==========  ==========  ======================================
Pilot ingress          410 ps      about 500   a register right at each pin
Pass-through           460 ps      about 450   register columns at the west and east
Estimates              510 ps      about 400   output register and ``est_ready`` at
                                               the east edge
Control port           2.25 ns     2.6 ns      registered at the north edge
=====================  ==========  ==========  ======================================

The SRAM macros have typical timing views only, so sign-off derates them by
10%. Their clock-to-output of about 220 ps leaves too little for logic, so
every macro output is registered in its wrapper before any logic, and every
macro input needs about 55 ps of hold at every corner.

Throughput
----------

A full-band DMRS symbol has 552 contexts, 46 groups of 12, and 6,624 update
slots. The limit of 6,700 cycles leaves 76 cycles for fill and drain.

Fill
   Slot 8 of the first group is observation 0 of bundle 1, the pair at
   subcarriers 48 and 50. With one beat a cycle from subcarrier 0 it is
   written about 55 cycles after the first accepted beat, so the group starts
   about 47 cycles in. The predictor's bank reads lead the group by four
   cycles and do not add to this.

Drain
   The last context's twelfth slot leaves the lane 12 cycles after it
   enters, and its estimate reaches ``est_valid`` two cycles later, about 14
   cycles in all.

The testbench measures the figure in the ``workload`` run.

Update lane stages
------------------

The update of :doc:`specification` is about 6 ns of RVT logic at SS from the
observation to the rounded state. The lane cuts it into 12 stages of about
750 ps each, so that the stages' setup slacks lie within 150 ps of each other
after routing. The table gives each stage's logic and its worst setup slack
when the lane alone is synthesized at SS with 150 ps of extra uncertainty as a
margin for placement and scan (run of the lane's synthesis, ``runs/sizing.rst``).
The spread there is 82 ps. Stage 11, twelve Booth products in parallel, is the
tightest.

=====  ===================================================  ==========
Stage  Logic                                                Slack (ps)
=====  ===================================================  ==========
1      rounding and saturation of g and P, entry mux, e     128
2      D, S = D + r, the guard                              127
3      normalization of S and the seed lookup               124
4      m x0 in carry-save form                              144
5      65536 - t                                            167
6      x0 (65536 - t) in carry-save form                    168
7      x1 and its copies, u1.re and u2.re                   134
8      u x1 with the rounding term, three carry-save trees  180
9      carry-propagate add and shift by p + 2               180
10     gain saturation, Booth digits, operand copies        166
11     twelve Booth products                                99
12     eight sums of products                               140
=====  ===================================================  ==========

The reciprocal x1 and the gains K1 and K2 feed every partial-product row of
their multipliers. Their registers, and those of e, u and P12.im, are copied
in the RTL so that each copy feeds half of the rows. The kit's flip-flops have
an inverted output only, so each register drives an inverter, and the limit
of 24 loads is counted through it. The worst lane register then drives 20.

Floorplan
---------

The outline is a rectangle of 1.5:1 with the long side east-west, sized so
that standard cells after synthesis and scan plus the macros fill 52% of the
core. With 11,668 um2 of cells after scan and 8,427 um2 of macros, the core is
241.056 x 160.920 um (38,791 um2) and the die 245.376 x 165.240 um, with a
2.16 um margin that puts the SRAM pins on their tracks. Data enters at the
west edge and leaves at the east edge.

========================  ============================================================
Item                      Place
========================  ============================================================
Reorder buffers (4)       south edge, west half, in back-to-back pairs
State banks (4)           south edge, east half, in back-to-back pairs
Pilot pins                west edge, above the pass-through pins
Pass-through pins         west (in) and east (out) edges, at the height of the macros
Estimate pins             east edge, above the pass-through pins
Control pins              north edge, west half
Clocks, resets, scan      north edge
Pass-through registers    a column at the west core edge and one at the east
========================  ============================================================

The macros sit flush with the south core edge. Each pair stands back to back,
the west macro in R0 with its pins on its west edge and the east macro in MY
with its pins on its east edge, so that each pin edge faces a channel of logic
at least 10 um wide. The pass-through bus crosses on M6 over the macro row, where
M5 to M7 carry only the macro grid, and the grid leaves at least 300 free M6
tracks for its 289 signals.

Power
-----

The grid has rails on M1 and M2, straps on M5 and M6 where the rails and the
macro pins must be joined, and a mesh on M8 and M9 whose top straps are the
block's supply pins. Static IR drop must stay within 3% on each rail, with
1.5 mW per 256x64 macro and 2.5 mW per 256x128 macro at full activity.

A via stack from M6 to M9 cannot pass the other net's M8 straps, so the grid
also has M7 straps. The drop gathers under the densest logic, between the
rails and M7, so M5 (1.62 um pitch) and M7 (5.4 um pitch) are denser than the
mesh alone would need. The mesh straps are 1.6 um wide at a 10.8 um pitch.
Fed at the M9 pins, 0.33 W at SS (a blanket 20% activity) dropped 4.2% with
M5 at 2.16 um and M7 at 10.8 um, and 2.8% with the pitches above.

Clock tree
----------

The tree is built from the north-edge pin towards the centre of the die. The
macros' clock pins join the register tree, not a separate macro tree, so the
SRAMs are clocked with their flip-flops.

Scan
----

Eight chains are stitched by location after the first global placement.
Chains 0 to 6 hold the ``clk_core`` registers and chain 7 the ``clk_cfg``
registers, and no chain ends on a synchronizer's first stage. Every clock
gate has its test enable on ``scan_en``, and the SRAM enables are forced off
while ``scan_en`` is high.

Release 1.2: power and area recovery
------------------------------------

Release 1.2 builds release 1.1's function anew, from the same patched copy of
the RTL, to draw less power with fewer cells. It replaces release 1.1's hard
macro without any change at the top: the die, the core, every pin, the pin
order and the power pins are release 1.1's, and so is the mean clock arrival
that a top balances against. Its settings are in ``recovery/settings.tcl``,
read after ``flow/settings.tcl``, and its two stages of its own are in
``recovery/``.

The targets come from release 1.1's sign-off (``runs/release_1_1.rst``) and
from the measurement of release 1.1 in ``runs/release_1_2.rst``.

=============================  ===========  ============  ==============================
Target                         Release 1.1  Release 1.2   Where it is checked
=============================  ===========  ============  ==============================
Workload power at TT           64.5 mW      58.0 mW       goal on ``power_mw``
Placed cells                   89,996       82,000        own check ``cell_classes``
Hold buffers                   6,616        3,300         own check ``cell_classes``
Mean clock arrival, FF and TT  as 1.1       within 5 ps   goals and own ``clock_arrival``
Mean clock arrival, SS         as 1.1       within 10 ps  goals and own ``clock_arrival``
Port skew, ``clk_core`` at SS  31.7 ps      31.7 ps       goal on ``port_skew_ns``
=============================  ===========  ============  ==============================

Power is 10% below release 1.1. Of release 1.1's 64.5 mW, 38.2 mW are the
SRAMs (21.2 mW from their Liberty, which charges every clock edge whether the
macro is enabled or not, and 16.0 mW that the locked limits add for them),
so the 6.5 mW must come out of the 25 mW that logic, registers and the clock
tree draw. The cell target takes back about half of the 15,400 cells that
layout added to release 1.1, and the hold buffer target half of its hold
buffers, two thirds of which served scan inputs. The clock arrival bounds
are those that a top can absorb against the block's own 8.7 ps of FF hold
margin.

The sign-off goals on the mean arrival use sign-off's own figures of release
1.1 (``clock_arrival_*``: ``clk_core`` 315.1, 222.2 and 169.6 ps at SS, TT and
FF, ``clk_cfg`` 128.0, 90.3 and 69.2 ps). The own check compares the flow's
extraction of both layouts with ``scripts/clock_report.tcl``, which counts
from the registers' clock pins as sign-off does not, so its figures are
higher by 20 to 25 ps at SS.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The gated netlist has 71,400 cells. With every flip-flop swapped for its scan
twin, the cells take 11,638.9 um2 and the SRAMs 8,426.9 um2 of the
241.056 x 160.920 um core (38,790.7 um2), a starting utilization of 0.517
(release 1.1: 0.523). The floorplan check of release 1.2 judges the scan
stage's DEF against this figure (``floorplan_utilization`` in
``recovery/settings.tcl``), within the same 0.02.

Release 1.3: SRAM clock gating
------------------------------

Release 1.3 is release 1.2 with each SRAM clocked through a clock gate that
its chip enable opens (:doc:`specification`, "Release 1.3: SRAM clock
gates"), and a drop-in for release 1.1's and 1.2's hard macro: the same
die, pins, pin order and LEF, and the same bounds on the mean clock arrival.
The RTL change is ``eco/sram_gating.patch``, applied after
``eco/noise.patch`` to a copy in ``build/sram_gating/``. Synthesis, the
chains, the tree settings and the Vt recovery are release 1.2's; release
1.3's own settings are in ``sram_gating/settings.tcl`` (read after
``recovery/settings.tcl``), and its synthesis and layout read
``constraints/sram_gating.sdc``, the functional constraints with the gates'
latency before the tree.

Release 1.2's 59.7 mW hold 38.2 mW of SRAM power, 21.1 mW (2.64 mW a macro)
of it the Liberty power of the clock pins, which the kit's views charge at
every edge whether the macro is enabled or not. The workload enables the
reorder SRAMs in 14.4% of the cycles and the state SRAMs in 4.0%
(``runs/release_1_3.rst``), so gates save about 19.2 mW.

=============================  ===========  ============  ==============================
Target                         Release 1.2  Release 1.3   Where it is checked
=============================  ===========  ============  ==============================
Workload power at TT           59.7 mW      45.0 mW       goal on ``power_mw``
Placed cells                   80,226       82,000        own check ``cell_classes``
Hold buffers                   2,202        3,300         own check ``cell_classes``
Mean clock arrival, FF and TT  as 1.1       within 5 ps   goals and own ``clock_arrival``
Mean clock arrival, SS         as 1.1       within 10 ps  goals and own ``clock_arrival``
Port skew, ``clk_core`` at SS  9.9 ps       31.7 ps       goal on ``port_skew_ns``
SRAM gate enables, SRAM edges  none         met           own ``sram_gates_*``; ``slack``
=============================  ===========  ============  ==============================

The power goal is 59.7 mW less the 19.2 mW saving, about 40.5 mW, with
about a quarter of the saving (4.5 mW) kept as margin. The other targets
are release 1.2's.

The SRAM clock gate
~~~~~~~~~~~~~~~~~~~

The gate must drive the SRAM clock pin's 25 fF itself or through a buffer
of its own. By the kit's SS tables, with the enable's setup counted, the
lead that the enable needs over the SRAM pin's edge is:

=========================  ===========  ==============  =====  ========
Gate into the SRAM pin     Gate delay   Enable setup    Sum    Pin edge
=========================  ===========  ==============  =====  ========
ICGx1 alone                200.6 ps     68.6 ps         269    399 ps
ICGx1 and a BUFx12         90.8 ps      68.6 ps         159    45 ps
ICGx5 alone                72.4 ps      68.5 ps         141    88 ps
ICGx8DC alone              47.9 ps      116.1 ps        164    55 ps
=========================  ===========  ==============  =====  ========

The ICGx5 needs the least, and its edge is well inside the SRAM views'
227 ps limit. Release 1.2's BUFx12 took 53.8 ps and the SRAM's ``ce_in``
needs 50 ps of setup (55 ps with the constraints' 10% derate on the
SRAMs), so with the gate clocked from the node that fed that buffer, the
enable must settle about 141 - 54 - 55 = 32 ps sooner than ``ce_in`` had
to. The least ``ce_in`` slack of release 1.2 is 107.7 ps at SS
(``u_state[0]``), so every SRAM has room, and none needs the wider enable
registered a cycle earlier. The tree stage sizes the RTL's gate to ICGx5,
places it beside the SRAM's clock pin where the buffer stood, and marks it
not to be touched, so that no repair sizes it down.

Before the tree the clocks are ideal, and the gates' clock pins would arrive
with the registers. After it, each gate's clock pin is at the node two
levels above its SRAM's nearest register leaf, which in release 1.2 fed the
SRAM buffers: about 50 ps ahead of the registers' mean arrival at SS (the
1.2 SRAM pins at 317 to 331 ps less the buffer's 54 ps, against the mean of
309.8 ps; the node itself at 257 ps in release 1.3's first layout, against a
mean of 310). So ``constraints/sram_gating.sdc`` gives the gates' clock pins
a clock latency of -50 ps until the tree is built, and takes it off after
(a latency set on a pin holds even where the clock is propagated; the first
layout, which kept it, repaired enable paths against a lead that was not
there and ended with 84,481 cells).

The SRAM clock offset
~~~~~~~~~~~~~~~~~~~~~

The offset is where the SRAM pins' edge sits against the registers. It is
set by the tree level that clocks the gate and by the gate's delay, and it
trades three figures: the enable slack at the gates, which an earlier gate
clock cuts; the setup slack into the SRAMs (38.2 ps at SS in release 1.2,
``u_state[2]`` write data), which an earlier SRAM edge cuts; and the hold at
the SRAM inputs (release 1.2: 509 hold buffers at SRAM inputs with the SRAMs
7 ps ahead of the registers at FF), which a later SRAM edge costs. A level
higher would move the gate's clock and the SRAM edge about 50 ps earlier:
the enable slack would fall to about 108 - 32 - 50 = 26 ps before the
layout's own spread, and the setup into ``u_state[2]`` below zero. A level
lower, the net that feeds the leaf buffer, would move them one buffer later
(about 50 ps at SS and 25 ps at FF), behind the registers that launch the
write data, so that every SRAM input would need that much more hold delay
(release 1.0's SRAMs, 43 ps late at FF, took 11,128 hold buffers), and the
read data would lose as much of its path. So the gate takes
the buffer's node (``cts_sram_levels`` = 2, as in release 1.2), and the
ICGx5's 18 ps over the buffer move the SRAM edge a little later, which gives
the SRAM inputs setup slack and costs a few picoseconds of hold at FF. The
layout's figures per SRAM are in ``runs/release_1_3.rst``.

Vt recovery
~~~~~~~~~~~

Release 1.3's recovery stage is release 1.2's (``recovery/recover.tcl``),
and its own saving was measured on release 1.3's layout (inputs of ``c051f44``)
with ``scripts/power_tt.tcl``: the stage's input and output databases, at
TT, on the parasitics and workload activity of sign-off's ``power`` check,
without the per-macro power that the limits add. The stage took the setup
slack at SS from 57.2 to 23.9 ps (the flow's extraction) and the power
from 23.932 to 23.818 mW: 0.114 mW, 0.3% of the workload's 39.8 mW, most of
it leakage (1.133 to 1.086 mW). A probe of the same stage with a 50 ps
margin ended at 49.2 ps and 23.833 mW, so the last 25 ps of slack bought
0.015 mW.

So power sets no margin here: the goal is met by about 5 mW with or without
the stage, and what the stage buys is almost all in its first swaps. The
margin is set by timing instead. Release 1.2's 25 ps was sign-off's setup
target plus the largest gap seen between this stage's extraction and
sign-off's; that gap read the other way on release 1.3's layout (23.9 ps in
the flow, 28.3 ps at sign-off). Setup slack at SS is the block's only
margin against the SRAMs' typical-only timing views (every path through
them is an estimate) and against that gap, and 25 ps of it are worth more
than 0.015 mW, so release 1.3 sets the margin to 50 ps (``sram_gating/settings.tcl``), which
keeps the slack that the routed repair leaves down to 50 ps and costs the
measured 0.015 mW.

Clock root
~~~~~~~~~~

The mean clock arrival at the registers must stay within 5 ps of release
1.1's at FF and TT and 10 ps at SS (``clk_core`` 315.1, 222.2 and 169.6 ps,
``clk_cfg`` 128.0, 90.3 and 69.2 ps). With release 1.2's BUFx24 at the root,
the sign-off run of release 1.3's second layout (``runs/release_1_3.rst``) read ``clk_core`` 299.6, 211.2 and
161.4 ps and ``clk_cfg`` 119.8, 84.8 and 65.3 ps, about 10 ps under release
1.2's, from a tree that the builder laid out anew round the changed
placement; four of the six goals failed. A BUFx12 given to the tree builder
as the root gained only 8.9, 4.3 and 1.7 ps at ``clk_core`` (the builder
balanced the levels below against it), and a BUFx12 swapped in for the
BUFx24 after the build gained 5.7, 2.0 and 0.3 ps at sign-off: the root
drives only three first-level buffers (about 24 fF), not the 46 fF that an
earlier estimate from the tables assumed, and into that load the two cells
differ little. That fixed ``clk_cfg`` (131.7, 90.7 and 68.0 ps) but left
``clk_core`` at 213.2 and 161.7 ps at TT and FF, under its bounds.

So the shift of each candidate was measured before the next layout, on the
routed layout with the BUFx12 swap (``2682d6f``): ``scripts/clock_root_probe.tcl``
changes the root of ``clk_core`` and writes the layout as DEF, and
``scripts/clock_report.tcl`` gives the mean arrival of each on the unchanged
layout's extracted parasitics. Its own figures lie about 25, 17 and 12 ps
above sign-off's, but its shift for the swap back to the BUFx24 (-5.5,
-1.8 and 0 ps) matched sign-off's difference between the two layouts within
0.3 ps. Any added cell delay is about three times larger at SS than at FF,
so the bounds leave a narrow window: from the BUFx24 root, the FF arrival
needs at least +2.9 ps, and the SS arrival's upper bound allows about +8 ps
at FF. Shifts against the
BUFx24 root, and the arrivals at sign-off that they give::

   root, and buffer ahead of it     shift SS    TT     FF    arrival SS     TT      FF
   BUFx12 (layout 4)                  +5.5   +1.8    0.0       305.3   213.2   161.7
   BUFx8                             +14.5   +7.0   +2.9       314.3   218.4   164.6
   BUFx12, BUFx3 ahead               +23.5  +12.0   +6.1       323.3   223.4   167.8
   BUFx12, BUFx4f ahead              +21.9  +11.0   +5.4       321.7   222.4   167.1
   BUFx24, BUFx2 ahead               +26.7  +15.6   +9.5       326.5   227.0   171.2
   BUFx24, BUFx3 ahead               +21.1  +11.9   +6.9       320.9   223.3   168.6
   BUFx24, BUFx4f ahead              +18.3  +10.0   +5.5       318.1   221.4   167.2

(Arrivals estimated: sign-off's layout-4 figures plus the shift against layout 4.)
By the probe, the BUFx3 ahead of the BUFx24 root leaves the most room on
the tightest side, about 4 ps from each bound (SS 4.2 under 325.1, TT 3.9
under 227.2, FF 4.0 over 164.6). Laid out, both it and the BUFx4f came out
later than the probe gave. The mean arrival by sign-off's own procedure on
the flow's extraction (``make gating-views``, and the same script at TT),
which read layout 4 1.1 to 1.2 ps under sign-off at every corner::

   layout                         clk_core SS    TT      FF     clk_cfg SS    TT     FF
   4: BUFx12 root                    304.1    212.0   160.6        130.1   89.6   67.2
   5a: BUFx24 root, BUFx3 ahead      319.5    224.0   170.5        129.7   89.4   67.0
   5b: BUFx24 root, BUFx4f ahead     318.3    223.2   169.9        130.2   89.7   67.2

With sign-off's 1.2 ps on top, the BUFx3 would leave 2.0 ps under TT's
upper bound and the BUFx4f 2.8 ps, and 3.6 ps or more at the other corners.
So release 1.3 builds both trees with the BUFx24 root, then gives
``clk_cfg``'s root a BUFx12 (``cts_root_swap``) and puts a BUFx4f between the
``clk_core`` port and its root (``cts_root_delay``), both in
``sram_gating/settings.tcl``. Neither moves one register against another,
so skew and the register-to-register paths keep what the tree built. The
release run's sign-off of that layout read ``clk_core`` 319.9, 224.7 and
171.3 ps and ``clk_cfg`` 131.8, 90.8 and 68.0 ps, every goal met
(``runs/release_1_3.rst``, "Release run").

Release 1.4: spare cells for metal-only changes
-----------------------------------------------

Release 1.4 is release 1.3 laid out again with clusters of spare cells in its
base layers, so that a late fix of the control logic can be made in the
metal layers alone, and a drop-in for release 1.1's and 1.3's hard macro.
Function, synthesis and flow are release 1.3's: the same doubly patched copy
and netlist, and release 1.3's settings, read by ``spares/settings.tcl``
before its own. The spares come from the layout, not the RTL. They drive
nothing until a metal change connects them.

=====================================  ===========  =============  ==================================
Target                                 Release 1.3  Release 1.4    Where it is checked
=====================================  ===========  =============  ==================================
Spare cells                            none         about 1,000    own check ``spares``
Workload power at TT                   39.9 mW      45.0 mW        goal on ``power_mw``
Placed cells, spares counted apart     80,963       82,000         own check ``cell_classes``
Hold buffers                           2,284        3,300          own check ``cell_classes``
Mean clock arrival, FF and TT          as 1.1       within 5 ps    goals and own ``clock_arrival``
Mean clock arrival, SS                 as 1.1       within 10 ps   goals and own ``clock_arrival``
Port skew, ``clk_core`` at SS          17.1 ps      31.7 ps        goal on ``port_skew_ns``
SRAM gate enables, SRAM edges          met          met            own ``sram_gates_*``; ``slack``
=====================================  ===========  =============  ==================================

What a spare can fix
~~~~~~~~~~~~~~~~~~~~

A metal fix can only rewire cells that are already placed. The likely fixes
here are in control: a register field or its decode, a status or sticky
flag, a stream handshake or tag, a scheduler or commit condition, a reset or
enable term, with one to a few flip-flops and some tens of gates. A cluster
therefore holds two scan flip-flops of the design's type (SDFHx1), three
NAND2, three NOR2, two inverters, two each of AOI22, OAI22, XOR2, XNOR2 and
AO22 (the kit has no 2:1 multiplexer, and an AO22 with an inverter on the
select is one), two buffers and its own TIELO and TIEHI: 24 cells. Clusters
beside the register port add two flip-flops on ``clk_cfg``.

Every spare input is tied to its cluster's tie cell, never to a rail, so
that a fix cuts one tie connection and adds wires and vias only. NOR2 and
AOI22 inputs go to the TIEHI and all others to the TIELO: in either case
the series transistors of the cell's off network are all off, which keeps
its leakage low. Outputs are left open. The spare flip-flops are sinks of
the ungated tree, so that a fix adds no load to a built tree. Their data,
scan-in and scan-enable are tied low, and they stay out of the chains: a fix
that uses one stitches it in metal or states the lost coverage.

A spare gate in a path costs its own delay and the wires to and from its
cluster, and a metal-only change can neither size nor buffer. The fix
breaks one net: the driver then drives d um of wire to the spare and the
spare drives d um back. By the kit's SS tables and signal wire (32.3 ohm
and 0.173 fF per um), with the 1.05 late derate, a NAND2x1 driver with a
55 ps edge (the median at the control modules' inputs) and one NAND2x1
input as the load, ``scripts/spare_delay.py`` gives the added delay::

   spare            5 um    10 um   15 um   20 um
   NAND2x1   RVT    41.2    60.1    78.0    96.0
   NAND2xp33 RVT    60.7    90.5   118.4   146.0
   NOR2x1    RVT    48.6    68.2    87.1   106.2
   NAND2x1p5 LVT    33.2    47.7    61.9    75.8
   NOR2x1p5  LVT    38.8    53.7    68.5    82.9
   INVx2     LVT    26.7    40.9    54.7    68.9
   AO22x2    LVT    37.8    51.2    64.4    77.3

An earlier estimate of about 70 ps for an x1 NAND2 at 20 um (124 ps for an
xp33) left out the driver's step: the driver then carries about 4.4 fF
instead of 0.9 fF, which costs it 26 ps. A small netlist timed by
OpenSTA with a lumped wire gave 92.6 and 143.0 ps, the tables less their
wire resistance.

The control paths keep this setup slack at SS after the Vt recovery
(release 1.3's final layout, flow's extraction, ``scripts/control_slack.tcl``;
that extraction reads the block's worst slack 5 ps under sign-off's)::

   module        endpoints   worst    under 30   50   60   80   100 ps
   u_ingress          3104    52.2           0    0   25  285   414
   u_scheduler        3646    52.9           0    0    1    5    44
   u_egress           4209    55.7           0    0    2    5    41
   u_config           1233    58.8           0    0    1    2     4

So the grid clusters hold regular-Vt x1 gates within 20 um of every site,
which cost 96 to 113 ps and suit every control endpoint above about 115 ps.
The 503 control endpoints under 100 ps need the control clusters, whose
low-Vt x1p5 and x2 gates at about 10 um cost 41 to 51 ps (NAND2x1p5 47.7,
INVx2 40.9, AO22x2 51.2), inside the worst control slack of 52.2 ps; NOR2x1p5
(53.7 ps), OAI22x1 (56.6) and XOR2x2 (60.2) suit all but the 29 control
endpoints under 60 ps. An xp33 gate would not pay for its area.

No spare can mend the arithmetic of ``u_lane``, ``u_doppler`` and
``u_predictor``: a fix there changes datapath width or pipeline, and their
paths run close (414 ``u_lane`` and 316 ``u_predictor`` endpoints under
80 ps). No control endpoint is left under 30 ps, so no control cone is out
of reach of a control cluster; the 25 ``u_ingress`` endpoints under 60 ps
take only the NAND2, INVx2 and AO22x2 forms at 10 um. A fix on any of these
needs new base layers.

Each cluster has two BUFx4f for a net that must cross the core. One drives
101 um within a 100 ps edge and 211 um within the kit's 320 ps limit, so two
in a chain cross half the core's width plus its height (201 um) at a 294 ps
edge, where a BUFx2 would reach 368 ps.

Cluster placement
~~~~~~~~~~~~~~~~~

The distance is the straight line from a site to the centre of a cluster's
cells; a route to it can be longer by up to the square root of two. The
clusters sit on a staggered grid: lines L apart, with points 2H apart on a
line and every other line shifted by H, form triangles whose circumscribed
circles have the radius R that every point inside must be within. With R the
reach less a 1 um margin for the legalizer, the 161 um core height less two
10 um edges gives six lines 28.2 um apart and points 33.3 um apart. Grid
points inside an SRAM or its halo move to the nearest site if one lies
within H, and are dropped if one does not or if a cluster already lies
within H. Sites still out of reach, at the feet of the channels between
the SRAMs and at the core's corners, get clusters of their own, each where
it covers the most of them.

The control clusters come first: two beside ``u_config``, three beside
``u_scheduler`` and two each beside ``u_ingress`` and ``u_egress``, at the
centre of the module's cells in its densest 20 um squares, 15 um or more
apart. The clusters beside ``u_config`` add the two ``clk_cfg`` flip-flops.
A cluster fills rows outward from its point, about 6 um a row, and keeps out
of the macro halos and of the columns of fixed pass-through registers at the
west and east edges, with a four-row margin, since the legalizer may push a
cluster's cells a few rows.

The spares go in inside the placement stage (``flow/spares.tcl``, sourced
by ``flow/place.tcl`` where ``place_spare_prefix`` is set), after the chains
are stitched and the pass-through repeaters are moved and before
legalization. Added earlier, the scan stage would stitch the spare
flip-flops into the chains with their scan enable tied, and the repeaters
would not exist yet. The stage's stamp hashes ``flow/spares.tcl`` and every
``place_*`` setting, so a change of the spares redoes it, and releases 1.0
to 1.3 run the code they ran. Gates, buffers, tie cells and tie nets are
marked not to be touched, which keeps them from sizing, buffer removal and
the Vt recovery. The flip-flops are left free for the tree builder, which
cannot build through a kept sink; the tree stage marks them once the tree is
built, and repair then neither resizes nor removes them. The SRAM gates'
clock source is found among register peers other than the spares, as in
release 1.3. The stage writes ``reports/3_3_place.spares.rpt`` (cluster,
kind, cell, master, place, clock and tie nets).

Clock roots of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flip-flops add 106 sinks to ``clk_core`` and four to ``clk_cfg``,
and the tree builder laid both trees out differently from release 1.3's.
With release 1.3's roots (BUFx4f ahead of ``clk_core``'s BUFx24, a BUFx12
at ``clk_cfg``), layout 2 read these mean arrivals by sign-off's procedure
on the flow's extraction (``make spares-views``), which reads about 1.2 to
1.6 ps under sign-off::

   layout                                   clk_core SS     FF    clk_cfg SS    FF
   2: BUFx4f ahead of BUFx24; BUFx12           322.6   173.7        122.3   63.8
   c1: BUFx8; BUFx12 with BUFx6f ahead         316.2   166.9        141.7   73.8
   c2: BUFx10; BUFx12 with BUFx4f ahead        310.0   164.4        143.8   74.6
   c3: BUFx8; BUFx8                            316.8   167.2        135.3   68.8
   c4: BUFx8; BUFx6f                           317.5   167.4        137.0   67.6
   c5: BUFx8; BUFx4f                           316.9   167.3        161.0   77.5

So ``clk_core`` would miss its FF bound (174.6 ps) and ``clk_cfg`` sit
within 1 ps of its FF lower bound (64.2 ps). First the probe
(``scripts/clock_root_probe.tcl`` on layout 1) swapped the buffer ahead of
``clk_core``'s root: a BUFx6f moved the arrival by only -2.7, -1.8 and
-1.1 ps at SS, TT and FF, and a BUFx8 or BUFx12 there made it later (+6.7,
+5.2 and +4.1 ps), since the port then drives the larger input. The
candidates c1 to c5 were then laid out from layout 2's placement, each
with its roots set after the tree as in release 1.3. A buffer ahead of
``clk_cfg``'s small tree adds about 20 ps at SS and overshoots, and the
root's size alone moves it by a few ps at FF. A BUFx8 root alone puts
``clk_core`` near the middle of its window (TT 220.6 ps on c1, bounds
217.2 to 227.2), and a BUFx10 for ``clk_cfg`` lies between the BUFx12,
too early at FF, and the BUFx8, 1.5 ps from its SS bound with sign-off's
offset. Release 1.4 therefore sets ``cts_root_swap`` to a BUFx8 for
``clk_core`` and a BUFx10 for ``clk_cfg``, and no buffer ahead of either
(``spares/settings.tcl``).

Release 1.5: status register changes as a metal-only ECO
--------------------------------------------------------

Release 1.5 changes three things at the register port (section "Release
1.5: status register changes" of :doc:`specification`) and is built on
release 1.4's final routed database from its spare cells and new wires
alone. No cell of release 1.4 is added, removed, moved or resized, fill
included, so release 1.4's base masks serve release 1.5 and only metal and
via masks change. The RTL change is ``eco/status.patch``, applied after the
two earlier patches to a copy in ``build/status/``; its synthesis with
release 1.3's settings is the reference for equivalence. The layout change
is a scripted stage, ``eco/status.tcl`` (5_4_status), which applies the
hand-written change list ``eco/status_changes.tcl``.

=====================================  ===========  ====================  ==================================
Target                                 Release 1.4  Release 1.5           Where it is checked
=====================================  ===========  ====================  ==================================
Function                               1.3's        the three changes     sign-off ``equiv``, ``rtl``, ``bench``; own ``equivalence``
Base layers, tree, ports, pins         as 1.4       unchanged             sign-off ``frozen``
Cells added, removed, moved, resized   --           0                     goals on the frozen figures
Nets rerouted                          --           at most 300           goal on ``nets_rerouted``
Masks that differ                      --           metal and via         own ``mask_list``
Spares used                            none         as the change list    own ``spares``
Workload power at TT                   40.4 mW      45.0 mW               goal on ``power_mw``
Mean clock arrival, port skew          met          met                   goals, own ``clock_arrival``
=====================================  ===========  ====================  ==================================

What the netlist has
~~~~~~~~~~~~~~~~~~~~

Release 1.4's routed netlist (``build/spares/layout/6_final.v``) was read
before the change list was written. Every register is a scan flip-flop with
only a QN output, so each register's QN net carries its complement, which
suits the NAND and NOR spares.

* ``core_was_reset`` is one ``clk_cfg`` flip-flop without a clock gate. Its
  next state is one AO32, ``~rst_cfg & flag & A3 | ~rst_cfg & set``, whose
  A3 is ``~status_answered`` (``u_config._1025_``, a NAND2 that loads only
  that pin). The change moves A3 to ``~(write to STATUS with bit 1 high)``.
  No decode of address 0x003 exists; address bits 9:4 = 0
  (``u_config._1059_``), bits 3:2 = 0 (``u_config._0579_``) and the
  register write (``u_config._0584_``, the idle port with a write request)
  do, so six gates complete it.
* ``status_data[4]`` sits behind a clock gate whose enable,
  ``rst_core | (status_request_sync & ~status_ack)``, does not change. Its
  next state is an inverter after an OA332 (``u_config._1576_``), which
  already holds the other three selects and the reset. The change puts an
  AO22 in front of the D pin: ``_1576_ | (busy & select)``, where the
  select is ``STATUS`` selected and the core out of reset (a NOR2 of
  ``~(select = STATUS)``, ``u_config._0760_``, and ``rst_core``, net
  ``net4878``).
* The ID constant is folded into the read multiplexer. Bit 0 of the local
  read data is an OR4 whose first input is an AO21 with address 0 as its
  AND term (``u_config._1050_ & u_config._1059_``); the change ties that
  AND input low. Bit 1 has no ID term, so an AO22 adds address 0 to it in
  front of ``port_read_data[1]``'s multiplexer.
* ``busy`` is the OR of seven register outputs: the ingress's
  ``pin_valid``, ``spare_valid``, ``head_valid``, ``stage_valid`` and
  ``dmrs_first``, the scheduler's ``symbol_busy`` and the egress's
  ``est_valid``. The first six are within 40 um of ``status_data[4]``; only
  ``est_valid`` lies at the east edge.

No function needs a flip-flop, so no spare flip-flop is used and the chains
are unchanged.

Change list
~~~~~~~~~~~

Each spare was chosen by name from release 1.4's spare report, in the
cluster nearest its drivers and loads: ``spare_c05`` (grid, 10 um from the
register port's decode) for the ``clk_cfg`` logic, ``spare_c15`` (grid,
6 um from the ingress registers), the low-Vt control clusters
``spare_c16`` and ``spare_c06`` beside ``u_config`` for the ``clk_core``
path, and ``spare_c28`` (grid, 11 um from ``est_valid``) for the tap.

=====================  ===========================================  ==============================
Function               Spares                                       Existing pins moved
=====================  ===========================================  ==============================
Clearing write         c05: NOR2, NAND2 x3, NOR2, INV               AO32 A3 of ``core_was_reset``
ID bit 0               c05: TIELO (existing tie net)                AO21 A1 of read data bit 0
ID bit 1               c05: AO22 (B2 on the cluster's TIEHI)        AO32 B2 of ``port_read_data[1]``
Busy                   c15: NAND2 x2, NOR2; c16: NAND2, NOR2;       D of ``status_data[4]``
                       c28: BUFx4f; c06: NAND2, NOR2, AO22
=====================  ===========================================  ==============================

That is 16 spare gates and four moved pins. The change list names the net
that each moved pin is on in release 1.4, and the stage stops if it is not.

The busy path at SS
~~~~~~~~~~~~~~~~~~~

The longest path of the change starts at ``est_valid``, 150 um from
``status_data[4]``. Before the list was fixed it was derived from the kit's
SS tables and the figures above (``scripts/spare_delay.py`` for a gate at
10 um, the BUFx4f reach for the long wire): clock to QN of an SDFHx1
driving the existing inverter, about 130 ps; the inverter with the tap,
about 70 ps; the BUFx4f driving 140 um, about 70 ps; NOR2x1p5 and NAND2x1p5
in the low-Vt clusters at about 10 um, 54 and 48 ps; the AO22x2, 51 ps; the
flip-flop's setup, about 30 ps. That is about 450 ps after the launching
edge, against the 1,017 ps period less 30 ps of uncertainty and the two
clock arrivals, which lie within about 40 ps of each other: about 500 ps of
slack. The ingress terms reach ``spare_c15`` within 30 um and
``status_data[4]`` through about 40 um more, well inside that.

The routed stage read 549.4 ps for this path at SS on the flow's extraction
(``reports/5_4_status.paths.rpt``: QN 129.1, inverter 70.5, BUFx4f 68.6,
NOR2 54.5, NAND2 19.2, AO22 28.7 ps). The D pin's worst path at SS is the
existing core-reset term, 204.7 ps at sign-off against 231.7 ps in release
1.4, which the AO22 in front of D costs.

The tap on est_valid
~~~~~~~~~~~~~~~~~~~~

``est_valid`` leaves the egress register through an INVx1 and the port
buffer, against an output budget of 510 ps. The tap hangs the BUFx4f's
input (0.95 fF) and about 11 um of wire (0.173 fF per um, about 1.9 fF) on
the INVx1's output: about 2.9 fF, which its SS table (6.4 ps per fF at
these loads) turns into about 19 ps, plus a slower edge into the port
buffer. Release 1.4's sign-off read 222.4 ps of slack on ``est_valid`` at
SS; release 1.5's reads 199.1 ps (23.3 ps less), and the hold slack at FF
rises from 91.9 to 99.7 ps. Taking ``est_valid`` from the register's QN
instead would load the flip-flop itself and the two other loads of that net.

The ECO stage
~~~~~~~~~~~~~

``eco/status.tcl`` reads release 1.4's ``6_final.odb`` and checks every
spare of the list (inputs on its own cluster's tie nets, output open) and
every moved pin (on the net that the list names). It starts an incremental
global route, makes the new nets, connects the spares and moves the pins,
removes the wires of every touched net and routes those nets again, globally
and in detail on the flow's signal layers (M2 to M7), with every other wire
kept. It then checks the antenna rule, since no diode may be added, and
compares every cell's name, master, place, orientation and status with the
start, and stops on any router violation, antenna fault or changed cell.
It writes the touched nets, the used spares with the farthest pin of their
nets, and the change's own paths at every corner. The final stage is the
flow's, which places no filler (the start is filled) and writes the netlist,
GDS and views. The first build touched 44 nets (16 new), left no router
violation or antenna fault, and ran in 12 s.

Release 1.6: pilot, commit and reset repairs
--------------------------------------------

Release 1.6 mends ten defects of the RTL (DR-27 to DR-36 of
:doc:`design_review`) with ``eco/repairs.patch``, applied after the three
earlier patches to a copy in ``build/repairs/``. The mends add 278
flip-flops: 256 for the second tag bit of the reorder-buffer entries, 20
for the idle count and two for its registered terms. Release 1.4 has two
spare flip-flops in each of its 53 clusters, and the tag array alone needs
256 beside the scheduler, so no metal-only change of release 1.4 can carry
them. Release 1.6 is therefore laid out anew, with release 1.4's flow,
settings (``spares/settings.tcl``) and spare clusters and release 1.1's
pins, as a drop-in for releases 1.1 to 1.5. Release 1.5's ECO stage
(``eco/status.tcl`` and its change list) is not needed: its RTL change
comes in through ``eco/status.patch``. The stage, the mask list and the ECO
picture stay in the tree and are built at commit ``564ce86``.

The targets are release 1.4's, but for the placed cells, and the layout
adds one floorplan constraint, a placement region for the register port
(below). Synthesis of the
repairs gives 72,445 cells against 71,533 for release 1.5's RTL with the
same settings, 912 more, and release 1.4's layout placed 1.14 cells per
synthesized cell. Release 1.2's 82,000 thus becomes 83,000.

=====================================  ===========  =============  ==================================
Target                                 Release 1.4  Release 1.6    Where it is checked
=====================================  ===========  =============  ==================================
Function                               1.3's        the repairs    sign-off ``equiv``, ``rtl``, ``bench``
Die, core, pins, pin order             1.1's        unchanged      sign-off ``frozen``
Spare cells                            1,276        about 1,000    own check ``spares``
Workload power at TT                   40.4 mW      45.0 mW        goal on ``power_mw``
Placed cells, spares counted apart     80,871       83,000         own check ``cell_classes``
Hold buffers                           2,284        3,300          own check ``cell_classes``
Mean clock arrival, FF and TT          as 1.1       within 5 ps    goals and own ``clock_arrival``
Mean clock arrival, SS                 as 1.1       within 10 ps   goals and own ``clock_arrival``
Port skew, ``clk_core`` at SS          met          31.7 ps        goal on ``port_skew_ns``
SRAM gate enables, SRAM edges          met          met            own ``sram_gates_*``; ``slack``
=====================================  ===========  =============  ==================================

The idle count
~~~~~~~~~~~~~~

A slot lasts 0.5 ms, 491,520 ``clk_core`` cycles, so a pending commit is
taken after 2^19 = 524,288 idle cycles (0.53 ms), the first power of two
above it. The count's terms (``pilot_valid``, the ingress's held beats, an
open DMRS symbol, ``est_valid`` and the estimator's work) are registered
once, and the 20-bit counter stops at its top bit, so the count adds no
path longer than an increment and a compare to the scheduler.

Ports at a reset
~~~~~~~~~~~~~~~~

``pilot_ready``, ``est_valid`` and ``cfg_ack`` were registers cleared by
the synchronized reset, which fall one edge after it rises. Each now passes
one AND gate with its domain's synchronized reset register (``u_ingress``'s
``pin_ready``, ``u_egress``'s ``output_valid`` and ``u_config``'s
``ack_pin`` are the registers). That register also drives the reset tree of
its domain, so the port path starts on a high-fanout net; the flow's repair
buffers it. The renamed registers stay ungated like the ones they replace
(``repairs/ungated.txt``).

Register port region
~~~~~~~~~~~~~~~~~~~~

Release 1.4's settings alone placed ``u_config`` with its centre at
(100, 98) um, 40 um further south than release 1.4 had it (126, 140 um): the
scheduler, 1,300 cells larger with the tag array, took the south-west
corner, and the other units moved round it. ``clk_cfg``'s 378 sinks then
spread from 41 to 160 um, the root stood at their centre, 68 um from the
port, and sign-off read the mean ``clk_cfg`` arrival at 171.7, 116.7 and
86.0 ps at SS, TT and FF, against upper bounds of 138.0, 95.3 and 74.2 ps.
Root swaps alone did not recover it: on that layout a BUFx16f root gave
138.2 ps at SS by the flow's extraction, which sign-off reads about 5 ps
later, and moving the root beside the port gained at SS only what the
longer trunk lost at FF (133.6 and 85.6 ps). Release 1.6 therefore gives
``u_config`` a placement region under the north edge, from 60 to 190 um in x
and 118 to 163 um in y (``floorplan_regions`` in ``repairs/settings.tcl``),
which holds it where releases 1.1 and 1.4 had it, beside its port pins.
Other cells may still be placed inside the region.

With the region, release 1.4's BUFx8 roots read 328.9 and 172.9 ps for
``clk_core`` and 132.7 and 68.9 ps for ``clk_cfg`` at SS and FF on the
flow's extraction, which put ``clk_core`` over its SS bound (325.1 ps) once
sign-off's offset of about 3 ps is added. Three layouts from the same
placement, each with a ``clk_cfg`` root of BUFx10, gave::

   clk_core root     clk_core SS      FF     clk_cfg SS      FF
   BUFx10                 316.2   168.6          124.0    65.0
   BUFx12                 313.9   168.5          123.8    64.8
   BUFx16f                300.8   164.4          122.6    64.4

The BUFx16f leaves ``clk_core`` under its SS lower bound (305.1 ps).
Release 1.6 takes a BUFx12 for ``clk_core`` and a BUFx10 for ``clk_cfg``,
which stand near the middle of both windows at SS and FF.

Release 1.7: idle end and reset notice mends
--------------------------------------------

Release 1.7 mends DR-37 and DR-38 of :doc:`design_review` with
``eco/mends.patch``, applied after release 1.6's four patches to a copy in
``build/mends/``. The change needs two new core flip-flops with a
synchronous reset in ``u_config`` (``notice_ack_low`` and ``notice_open``),
takes the reset off the two flip-flops of the acknowledge's synchronizer, and
adds terms to the idle count, the commit take and the ingress's end of a TRS
symbol, whose gates synthesis had merged with others. A metal-only change of
release 1.6 would need these cones derived again by hand from spare gates
and proved against the RTL, so release 1.7 is laid out anew with release
1.6's flow, settings, spare clusters, region and pins instead, and its LEF
is byte for byte release 1.6's. Release 1.6 stays as it is and is still
built. Synthesis of release 1.7 gives 72,382 cells against 72,445 for release
1.6, so its targets are release 1.6's. The layout meets them but one: the
floorplan check reads a cell utilization of 0.539 at the scan stage against
the floorplan's 0.517 within 0.02 (release 1.6 read 0.537), because the
placer's repair added 765 um2 on this netlist against 660 um2 on release
1.6's. The die is release 1.1's, so the target stands as a miss.

Clock tree
~~~~~~~~~~

With release 1.6's settings the ``clk_core`` tree on release 1.7's placement
came out one level deeper than release 1.6's. Most registers sit at depth 6
instead of 5, the 30 third-level buffers (BUFx6f to BUFx12) drive 3.4
buffers each over 61 um on average, against 8.2 over 35 um in release 1.6,
and the tree takes 48.1 mm of wire against 42.5 mm. The register spread is
the same (centroid and spread within 1.3 um). The flow's extraction read::

   clk_core tree                            SS       FF
   release 1.6's settings (BUFx12 root)     334.2    176.9
   BUFx16f root                             323.5    173.6
   BUFx24 root, as built                    323.9    175.4
   leaf slew 45 ps, BUFx12 root             344.2    187.4
   leaf slew 50 ps, BUFx12 root             336.7    178.5
   BUFx8 and BUFx12 only, BUFx12 root       356.1    194.9
   BUFx12 only, BUFx12 root                 342.9    184.1
   BUFx12 root, upper levels BUFx16f        322.5    173.5
   BUFx16f root, upper levels BUFx16f       310.5    169.8

against bounds of 305.1 to 325.1 ps at SS and 164.6 to 174.6 ps at FF.
Looser leaf slews (tried with the builder's slew option, which the flow
does not keep) and other buffer lists gave later arrivals, with trees of 6
to 9 levels. Release 1.7 therefore takes a BUFx16f root and gives the 34
buffers of the two levels below it a BUFx16f (``cts_upper_cells`` in
``mends/settings.tcl``, read by the tree stage), which puts the mean arrival
near the middle of both windows. ``clk_cfg`` keeps its BUFx10 root.

The first whole sign-off of that layout passed every check but the port
skew goal: at SS the egress's write pointer, count and ``sent`` registers
arrived 48.5 ps after the mean of the 846 port registers, against 31.7 ps.
They hang on one branch, where a BUFx6f at the fourth level drives a BUFx12
repeater placed beside it, and that repeater drives four leaves. Release 1.7
takes the repeater out and gives its driver a BUFx16f (``cts_bypass`` and
``cts_resize`` in ``mends/settings.tcl``, both by the builder's names, which
repeat for one netlist and setting). The flow's extraction then puts every
port register within 16.6 ps above and 24.6 ps below their mean at SS, and
the mean arrivals at 310.8 and 169.9 ps at SS and FF.
