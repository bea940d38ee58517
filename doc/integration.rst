Integration notes
=================

The channel tracker is delivered as a hard macro with a GDS, a LEF abstract,
Liberty views at the slow, typical and fast corners, the routed netlist, its
parasitics and the SDC of both modes. The modem carries two of them, one per
downlink carrier. This page lists the views and what the chip top must
provide.

Hand-off views
--------------

``make views`` writes every view from the final routed database into
``build/views/``, and ``make signoff`` rebuilds them before the sign-off run.
The LEF and the three Liberty views are also committed in ``views/``, and the
sign-off run checks that they equal the ones just built.

===========================  ========================  ==========================
File                         Corner or mode            Contents
===========================  ========================  ==========================
``channel_tracker.gds``      all                       layout with cells and fill
``channel_tracker.lef``      all                       abstract, pins on M4 to M7,
                                                       supply straps on M9
``channel_tracker_SS.lib``   SS, 0.63 V, 100 C         timing model
``channel_tracker_TT.lib``   TT, 0.70 V, 25 C          timing model
``channel_tracker_FF.lib``   FF, 0.77 V, 0 C           timing model
``channel_tracker.v``        all                       routed netlist without
                                                       taps and fillers
``channel_tracker.spef``     one extraction            parasitics of the routed
                                                       nets
``func.sdc``                 ``func``                  functional constraints
``shift.sdc``                ``shift``                 scan shift constraints
===========================  ========================  ==========================

Each timing model is written in a session with its own corner alone, from the
routed netlist, the SPEF and the ``func`` constraints without their
``set_driving_cell`` lines, so that the top's own drivers are not counted
twice. The SPEF comes from the flow's extraction, which read hold at FF up
to 6.2 ps better than sign-off's extraction on this layout
(``runs/hold_correlation.rst``), so the models' hold figures can be that much
optimistic. The SRAMs have typical timing views only, so every arc through
them is an estimate.

The SDC files read on their own. In ``constraints/`` the port budgets count
from the mean clock arrival at the block's registers, which only the sign-off
procedures (``/opt/signoff/sdc.tcl``) can find. ``make views`` measures that
arrival on the routed layout with its parasitics, at SS and at FF in sessions
of their own, and writes each budget as a plain delay against the clock at
the block's clock pin. An input budget D becomes ``-max`` D + A(SS) and
``-min`` D + A(FF), and an output budget D becomes ``-max`` D - A(SS) and
``-min`` D - A(FF). On the release 1.0 layout ``make views`` measured A of
``clk_core`` as 314.1 ps at SS and 168.6 ps at FF, so the pilot inputs' 410 ps
become ``-max 724.1``. These arrivals come from the flow's extraction and lie
within 0.6 ps of the sign-off figures in the table under Port timing. Each
file's header gives the rule, the arrivals and the layout they came from.

The ``-max`` delays are meant for setup at SS and the ``-min`` delays for
hold at FF. At another corner the clock reaches the registers at another
time, so the port checks there are off by the difference. Note that sign-off
times a budget from the late clock arrival at one register near the mean for
``-max`` and from the early one for ``-min``. With the derates on the clock
tree it therefore reads the input budgets a little tighter and the output
budgets a little looser than the plain delays do.

Release 1.1 views
-----------------

Release 1.1 is an ECO on release 1.0's final layout (``runs/eco_noise.rst``),
and ``make noise-views`` writes the same set of files from the ECO's final
database into ``build/noise/views/``. Its LEF and three Liberty views are
committed in ``views/noise/``, and the release 1.1 sign-off checks them
against the ones just built. The outline, the pins and their order are those
of release 1.0, which the ECO's sign-off holds with its ``frozen`` check, so
the LEF is the same and a top can take release 1.1 in place of 1.0 with no
change to its floorplan. The timing models and the SDC files differ a little,
since 51 registers joined the clock trees and the port budgets count from the
new mean arrival.

==============================  ==============================  ==========================
Release 1.0                     Release 1.1                     Built by
==============================  ==============================  ==========================
``build/views/``                ``build/noise/views/``          ``make views``,
                                                                ``make noise-views``
``views/*.lef``, ``*.lib``      ``views/noise/*.lef``,          committed, checked by
                                ``*.lib``                       ``rebuilt``
==============================  ==============================  ==========================

Release 1.2 views
-----------------

Release 1.2 is release 1.1's function laid out anew for less power and fewer
cells (``runs/release_1_2.rst``), and ``make recovery-views`` writes the same
set of files into ``build/recovery/views/``. Its LEF and Liberty views are
committed in ``views/recovery/``. The die, the core, the pins, their order
and the power pins are release 1.1's, which its sign-off holds with the
``frozen`` check, and the LEF is byte for byte release 1.1's. The mean clock
arrival at the registers, which a top balances against, stays within 5 ps of
release 1.1's at TT and FF and 10 ps at SS (sign-off figures for
``clk_core``: 309.8, 220.4 and 169.4 ps against 315.1, 222.2 and 169.6 ps),
so a top takes release 1.2 in place of 1.1 by swapping the views. The timing
models and SDC files differ a little, since the tree and the port budgets
that count from its mean arrival are new.

Release 1.3 views
-----------------

Release 1.3 is release 1.2 with its SRAM clocks gated
(``runs/release_1_3.rst``), and ``make gating-views`` writes the same set of
files into ``build/sram_gating/views/``. Its LEF and Liberty views are
committed in ``views/sram_gating/``, and its LEF is byte for byte release
1.1's and 1.2's. The mean ``clk_core`` arrival at the registers is 319.9,
224.7 and 171.3 ps at SS, TT and FF by sign-off (release 1.1: 315.1, 222.2
and 169.6 ps), and ``clk_cfg``'s 131.8, 90.8 and 68.0 ps (128.0, 90.3 and
69.2 ps), within the bounds of 10 ps at SS and 5 ps at TT and FF, so a top
that swaps release 1.1's views for these keeps its clock balance within
those bounds. ``clk_core`` enters through a BUFx4f ahead of its root buffer.
Nothing at the ports shows the SRAM clock gates.

Release 1.4 views
-----------------

Release 1.4 is release 1.3 laid out again with 1,276 spare cells in 53
clusters for later metal-only changes (``runs/release_1_4.rst``), and
``make spares-views`` writes the same set of files into
``build/spares/views/``. Its LEF and Liberty views are committed in
``views/spares/``, and its LEF is byte for byte release 1.3's and so release
1.1's. The mean ``clk_core`` arrival at the registers is 317.6, 221.9 and
168.2 ps at SS, TT and FF by the sign-off run of ``043fd8d`` (release 1.1:
315.1, 222.2 and 169.6 ps), and ``clk_cfg``'s 135.4, 92.5 and 69.0 ps
(128.0, 90.3 and 69.2 ps), within the bounds of 10 ps at SS and 5 ps at TT
and FF; ``clk_cfg`` at SS keeps the least room, 2.6 ps. Both clocks now
enter straight into a BUFx8 root buffer, with no buffer ahead of it; the
TT views give ``clk_core`` and ``clk_cfg`` 8.37 and 5.47 fF of input
capacitance (release 1.3: 8.95 and 5.85 fF).

The routed netlist ``channel_tracker.v`` holds the spares (instance names
``spare_c<cluster>_<function>_<n>``). Their inputs are tied to their
cluster's own TIELO or TIEHI cell and their outputs are open, so a top's
netlist checks see 1,276 cells with unconnected outputs inside the block;
the 110 spare flip-flops are extra sinks of ``clk_core`` (and four of
``clk_cfg``), off every scan chain. Nothing at the ports shows them. The
layout stage's spare report (``build/spares/layout/reports/3_3_place.spares.rpt``)
lists each spare's cluster, master, place, clock and tie nets, for the later
release that uses them.

Release 1.5 views
-----------------

Release 1.5 is a metal-only change of release 1.4: the status register
changes of :doc:`specification` (section "Release 1.5: status register
changes"), built from 16 of release 1.4's spare cells and new wires
(``runs/release_1_5.rst``). Its LEF and Liberty views are committed in
``views/status/``, written by ``make status-views`` at commit ``564ce86``,
the last commit that builds the ECO. The LEF is byte for byte release 1.4's, so
pins, pin order, outline and blockages are unchanged, and a top swaps the
Liberty views and the GDS and netlist. The clock trees are release 1.4's,
untouched, so the clock arrivals and the port budgets are release 1.4's;
``est_valid`` now also drives a spare buffer beside the egress, which costs
its output path 23.3 ps at SS of the 510 ps budget (199.1 ps left, against
222.4 ps in release 1.4).

Masks
   Every cell keeps its place and master, fill included, so release 1.4's
   base masks serve release 1.5: well, fin, gate, gate cut, active, the
   implants, LIG, LISD and V0 are unchanged (``make mask-list`` at
   ``564ce86``, which compares the two GDS files layer by layer). M1 to M7 and V1 to V6
   change; M8, M9 and V7 to V9 do not.
Netlist
   The used spares keep their names (``spare_c05_*``, ``spare_c06_*``,
   ``spare_c15_*``, ``spare_c16_*``, ``spare_c28_buf_1``) and the new nets
   are named ``eco_status_*``. The other 1,260 spares stay tied and open.
Driver
   A driver tells release 1.5 by ``ID`` = 0x4354_0002. It no longer clears
   ``STATUS.core_was_reset`` by reading it: once it has seen bit 1 set and
   ``STATUS.core_reset`` reads 0, it writes 0x2 to ``STATUS``. A write of
   0x2 while ``core_reset`` still reads 1 does nothing. Before a core reset
   or a disable it stops offering beats and polls ``STATUS.busy`` until it
   reads 0, so that no accepted beat or estimate is lost; ``busy`` does not
   cover a Doppler step being computed from a processed TRS symbol.

Release 1.6 views
-----------------

Release 1.6 is the repairs of :doc:`specification` (section "RTL freeze")
laid out anew with release 1.4's flow, settings and spare cells and release
1.1's pins. ``make repairs-views`` writes the same set of files into
``build/repairs/views/``, and its LEF and Liberty views are committed in
``views/repairs/``. The LEF is byte for byte release 1.4's and 1.5's, so a
top swaps the Liberty views, the GDS and the netlist, and nothing else.

Ports
   ``pilot_ready``, ``est_valid`` and ``cfg_ack`` each pass one gate with
   their domain's synchronized reset register, so from the third edge after
   a reset pin falls they are low (:doc:`interface`).
Driver
   The register map and ``ID`` are release 1.5's, so the driver of release
   1.5 runs unchanged. Once the stream has stopped and ``busy`` reads 0, a
   disabling commit completes within 0.54 ms (524,288 ``clk_core`` cycles
   of idle), and at once if the tracker has been idle that long; the
   driver polls ``COMMIT`` until it reads 0. A driver cannot tell release
   1.6 from 1.5 by ``ID``.

Release 1.7 views
-----------------

Release 1.7 mends two paths that release 1.6's repairs left open (section
"RTL freeze" of :doc:`specification`): the idle commit now ends a TRS symbol
left open before it sweeps, and the core's reset notice closes only on an
acknowledge of its own. It is laid out anew with release 1.6's flow,
settings, spare cells and pins. ``make mends-views`` writes its views into
``build/mends/views/``, and its LEF and Liberty views are committed in
``views/mends/``. The LEF is byte for byte release 1.6's, so a top swaps the
Liberty views, the GDS and the netlist, and nothing else. The mean clock
arrivals are 309.5, 220.0 and 170.1 ps for ``clk_core`` and 127.5, 88.1 and
66.6 ps for ``clk_cfg`` at SS, TT and FF, within release 1.1's bounds, and
the port skew is 21.6 ps (whole sign-off of the layout of ``7c3c637``,
``runs/release_1_7.rst``).

Driver
   The register map and ``ID`` are release 1.6's, so release 1.6's driver
   runs unchanged, and a driver cannot tell release 1.7 from 1.6 or 1.5 by
   ``ID``. A disabling commit made after the stream has stopped may wait up
   to 300 cycles longer than in release 1.6, while a TRS symbol left open is
   ended and its steps made. A read of a core value after back-to-back core
   resets may take up to about six ``clk_cfg`` cycles longer.

The bit-exact model in ``model/`` (Python, ``model/tracker.py``) belongs to
the hand-off too. It describes the functions (``Tracker(release="1.0")``, ``"1.1"``,
the default, which releases 1.2 to 1.4 share, ``"1.5"``, ``"1.6"`` or ``"1.7"``). It gives the
block's outputs for any input stream, and
``python3 model/make_cases.py`` writes the test cases that the testbench
compares against.

Placement and neighbours
------------------------

The RE demapper abuts the west edge, where the pilot pins and the
pass-through inputs lie, and the equalizer sits across a routing channel at
the east edge, where the estimate pins and the pass-through outputs lie. The
control port, clocks, resets and scan pins are on the north edge. Signals use
M1 to M7 inside the block, and M8 and M9 carry its power mesh, whose top
straps on M9 are the supply pins. The top's grid must land on those straps.

Port timing
-----------

Every budget counts from the mean arrival of the clock at the block's
registers, with a minimum of 0 ps.

=====================  ==================  ====================================
Ports                  Budget inside       Outside the block
=====================  ==================  ====================================
``pilot_*``            410 ps in and out   the demapper's register, abutting
``pass_in_*``          460 ps in           the FFT's register
``pass_out_*``         460 ps out          the equalizer's register
``est_*``              510 ps in and out   the equalizer, across a channel
``cfg_*``              2.25 ns             the register bus on ``clk_cfg``
``scan_*``             4 ns in shift       the tester at 100 MHz
=====================  ==================  ====================================

The clock inputs are the tree's roots. The top must balance the block's
clock latency against the demapper's and the equalizer's registers. The
insertion delays below are the mean arrival of each clock at the block's
registers, from the clock pin, as the sign-off run reads them at each corner
alone (whole run at ``6080b97``, ``runs/signoff.rst``). Both modes give the
same figures.

=============  ===========  ===========  ===========  ==================
Clock          SS           TT           FF           Registers
=============  ===========  ===========  ===========  ==================
``clk_core``   314.3 ps     221.6 ps     169.2 ps     15,160 and 8 SRAMs
``clk_cfg``    125.2 ps     88.4 ps      67.8 ps      340
=============  ===========  ===========  ===========  ==================

Inside the block, ``clk_core`` has 59.7 ps of skew at SS, and its port
budgets count from the mean arrival, so the ports see at most 31.8 ps of the
skew. The Liberty views were written with propagated clocks, so their arcs
include the tree's latency.

Resets and start-up
-------------------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous, active low, and may be
asserted and released in any order. Each is synchronized inside the block.
Each reset pin must stay low across at least two rising edges of its own
running clock.
After power-up, software writes the configuration, sets ``CONTROL.enable``
and writes 1 to ``COMMIT``. The block then initializes its state banks
(207 cycles) and raises ``pilot_ready``. After a core reset alone, software
must commit again. A reset of the register port alone leaves the tracker
running with its last committed configuration.

Power
-----

The block has one supply, VDD, and one ground, VSS. The specification allows
3% of static IR drop from the bump to the cell, and the block's share of it
is small:

==========================  ==================================================
Figure                      Value (whole run at ``6080b97``)
==========================  ==================================================
Power                       64.9 mW at TT (0.70 V, 25 C), 38.2 mW of it in the
                            SRAMs and 1.2 mW leakage
Activity                    gate-level simulation of the ``workload`` test, a
                            full-band DMRS symbol (24.2 us, 1.57 uJ)
IR drop in the block        0.26% (1.84 mV) worst on either rail, fed over the
                            22 VDD and 23 VSS pin shapes on M9
==========================  ==================================================

This leaves about 2.7% of the 3% to the chip top's grid and bumps for each
instance. The figure is static and leaves glitch power out, and the SRAMs'
power comes from their Liberty views only, so it is an estimate. Leakage at
SS is several times the TT figure, so a top that budgets its drop at SS
should allow for that.

Scan
----

There are eight chains. ``scan_in[6:0]`` and ``scan_out[6:0]`` carry the
``clk_core`` chains and ``scan_in[7]`` and ``scan_out[7]`` the ``clk_cfg``
chain. Shift runs at 100 MHz with ``scan_en`` high, which also turns the SRAM
enables off. The ASAP7 scan flip-flops have inverting outputs, so a chain
inverts its data once for each flip-flop, and the chain lengths are listed in
``runs/``.
