Hold at FF: flow against sign-off
=================================

On the signed-off layout (inputs of ``348cee4``) the flow's ECO stage reported
+5.3 ps of hold and sign-off +2.7 ps at FF, so the flow's figure did not
bound sign-off's. Setup went the other way (+60.4 ps in the flow, +70.9 ps at
sign-off, SS), which is safe. This record takes the hold gap apart, sets the
ECO stage's hold target from it and gives the result.

The ten worst hold paths at sign-off
------------------------------------

Sign-off run of ``ee9bf91`` (``func`` mode, FF; ``shift`` gives the same
paths). Nine of the ten are scan shift paths into an ``SI`` pin, where a
flip-flop's output runs straight into the next flip-flop of its chain, and one
is a lane register to register path. No input port or SRAM input is among
them.

========================================================  ==========  ==========
Endpoint                                                  Slack (ps)  Class
========================================================  ==========  ==========
``u_scheduler.held_state[1]$_DFF_P_/SI``                  2.7         scan shift
``u_doppler.product_ad[5]$_DFF_P_/SI``                    5.1         scan shift
``u_state[3].u_queue.entry0_data[111]$_DFF_P_/SI``        5.6         scan shift
``u_doppler.buffer_sums[192]$_DFFE_PP_/SI``               5.9         scan shift
``u_egress.storage[10].entry[18]$_DFF_P_/SI``             6.2         scan shift
``u_state[0].doppler_word[43]$_DFF_P_/SI``                6.5         scan shift
``u_lane.stage5_innovation[23]$_DFF_P_/D``                6.6         other
``u_state[3].u_queue.entry0_data[98]$_DFF_P_/SI``         6.7         scan shift
``u_lane.stage5_state[57]$_DFF_P_/SI``                    6.8         scan shift
``u_state[0].u_memory.read_data[45]$_DFFE_PP_/SI``        6.8         scan shift
========================================================  ==========  ==========

By class, the worst were 2.7 ps for scan shift (238 endpoints under 10 ps),
6.6 ps for other register paths (69 under 10 ps), 9.3 ps for input ports
(``cfg_req``) and 13.2 ps for SRAM inputs. The worst path shows the pattern,
a capture flip-flop behind a clock gate, whose branch arrives about 43 ps
after the launch flip-flop's:

::

   Startpoint: u_reorder[3].read_data[0]$_DFFE_PP_
   Endpoint: u_scheduler.held_state[1]$_DFF_P_
      0.1601 ^ u_reorder[3].read_data[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.1939 v u_reorder[3].read_data[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      0.2152 v rebuffer23432/Y (BUFx3_ASAP7_75t_R)
      0.2160 v u_scheduler.held_state[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
      0.1258 ^ u_scheduler.u_held_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      0.2031 ^ u_scheduler.held_state[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0100   clock uncertainty
     -0.0048   clock reconvergence pessimism
      0.0050   library hold time
      0.0027   slack (MET)

Cause of the gap
----------------

``scripts/hold_correlation.tcl`` times given endpoints at FF from the routed
DEF, with the constraints that both tools read, and can load one corner or
all three and take the parasitics either from its own extraction or from a
SPEF. We ran it on the ten endpoints above and on every endpoint under 30 ps:

=====================================================  ===========  ===================
Timer, corners, parasitics                             Worst (ps)   ``held_state[1]``
=====================================================  ===========  ===================
OpenROAD, FF alone, sign-off's FF SPEF                 2.68         2.68
OpenROAD, FF alone, OpenROAD's extraction              2.68         2.68
OpenROAD, SS, TT and FF, OpenROAD's extraction         2.68         2.68
Router, FF alone, sign-off's FF SPEF                   2.62         2.62
Router, SS, TT and FF, the router's own extraction     5.31         5.31
=====================================================  ===========  ===================

The timers agree within 0.1 ps on the same parasitics, and loading three
corners changes nothing (this block has no generated clock). Derates and
uncertainty come from the same SDC. What differs is the extraction: with its
own parasitics the router sees the capture clock earlier, by 2.4 ps at
``held_state[1]`` (200.7 ps against 203.1 ps) and by up to 3.3 ps on the ten
paths, and the data arrival within 0.4 ps. Over the 16,459 endpoints under
30 ps the router's figure was 0.6 ps better on average and at most 6.2 ps
better (``u_scheduler.held_state[127]$_DFF_P_/D``); under 10 ps at sign-off
the largest gap was 3.6 ps.

Fix
---

The ECO stage's hold target (``eco_hold_margin`` in ``flow/settings.tcl``)
went from 5 ps to 12 ps, the 5 ps that we want left at sign-off plus the
largest gap of 6.2 ps, rounded up. Nothing else changed, and the stages
before the ECO were reused.

The repair found 855 endpoints under the new target and inserted 912 hold
buffers. The router then ended with 0 violations.

=====================  ====================  ============
Figure                 Before (``348cee4``)  After
=====================  ====================  ============
Hold at FF, flow       +5.3 ps               +11.5 ps
Hold at FF, sign-off   +2.7 ps               +8.8 ps
Setup at SS, flow      +60.4 ps              +60.4 ps
Setup at SS, sign-off  +70.9 ps              +70.9 ps
Placed cells           88,471                89,383
Hold buffers           5,694                 6,606
Cell area              13,170.3 um2          13,223.5 um2
=====================  ====================  ============

The hold fix cost 912 cells and 53 um2. The sign-off figures after the fix
come from ``signoff run --only slack,electrical,clocks`` on the new layout
(both passed). There the worst paths are again scan shift, now
``u_lane.stage5_state[26]$_DFF_P_/SI`` at +8.8 ps against +12.2 ps in the
router's own timing, with the capture clock 3.0 ps later at sign-off. Over
every endpoint under 30 ps the gap was still at most 6.2 ps, so the flow's
hold figure less 6.2 ps bounds sign-off's on this layout. The gap was
measured on this block and layout only, and a later layout may need the
margin measured again.
