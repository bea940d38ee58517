Release 1.3: SRAM clock gating
==============================

Release 1.3 is release 1.2 with each SRAM clocked through a clock gate that
the SRAM's own chip enable opens (doc/plan.rst, "Release 1.3"), as a drop-in
replacement for release 1.1's and 1.2's hard macro.

Measured on release 1.2 before any change
-----------------------------------------

``scripts/sram_timing.tcl`` (release 1.2's SRAM setup script, extended) on
release 1.2's final DEF of its release run (``b8d62d2``, the layout of
``b87bd00``) with that run's sign-off parasitics at each corner, and with the
workload activity of that run's ``power`` check (``activity/activity.tcl``)
for the enable duty. Times in ps; "setup" is the worst setup slack at the
SRAM's inputs, "ce_in" the setup slack at its chip enable, "hold" the worst
hold slack at its inputs, "clk" the clock pin's rising arrival, "ce%" the
share of the workload's cycles in which the chip enable is high::

   SS                          setup pin    setup   ce_in hold pin      hold     clk   slew    ce%
   u_reorder[0].u_sram          wd_in[44]     79.5   260.5 wd_in[18]     83.4   318.4   33.4   14.4
   u_reorder[1].u_sram          wd_in[38]     43.1   165.6 wd_in[31]     83.3   321.6   33.6   14.4
   u_reorder[2].u_sram          wd_in[63]    131.3   271.5 wd_in[2]      93.6   324.3   33.9   14.4
   u_reorder[3].u_sram          wd_in[17]    121.9   283.6 wd_in[41]    117.1   331.2   33.6   14.4
   u_state[0].u_memory.u_sram   wd_in[46]     56.4   107.7 wd_in[125]    86.4   324.5   33.3    4.0
   u_state[1].u_memory.u_sram   wd_in[109]    84.3   348.3 wd_in[18]     89.1   317.4   34.0    4.0
   u_state[2].u_memory.u_sram   wd_in[3]      38.2   175.0 wd_in[90]    127.4   326.5   33.7    4.0
   u_state[3].u_memory.u_sram   wd_in[14]     50.0   125.4 wd_in[46]     83.5   324.2   34.5    4.0

   FF                          setup pin    setup   ce_in hold pin      hold     clk   slew
   u_reorder[0].u_sram          wd_in[49]    519.4   602.7 wd_in[18]     11.1   172.1   17.2
   u_reorder[1].u_sram          wd_in[38]    498.2   557.9 wd_in[31]     10.4   174.4   17.4
   u_reorder[2].u_sram          wd_in[63]    529.0   599.0 wd_in[2]      13.4   175.8   17.5
   u_reorder[3].u_sram          wd_in[17]    510.0   590.1 addr_in[1]    19.4   182.5   17.4
   u_state[0].u_memory.u_sram   wd_in[2]     450.5   497.9 wd_in[125]     9.9   172.7   17.0
   u_state[1].u_memory.u_sram   wd_in[109]   502.0   613.2 wd_in[18]     10.9   168.9   17.7
   u_state[2].u_memory.u_sram   wd_in[46]    464.8   538.9 wd_in[90]     25.9   178.4   17.5
   u_state[3].u_memory.u_sram   wd_in[14]    452.9   519.2 wd_in[73]     10.8   176.8   18.5

At TT the worst setup into an SRAM is 310.1 ps and the worst hold 36.7 ps
(``u_state[3]``). Every clock pin toggles at clk_core's rate on the
workload: the SRAMs are clocked in every cycle.

The least ``ce_in`` slack at SS is 107.7 ps (``u_state[0]``), then 125.4 ps
(``u_state[3]``). A gate at the SRAM's clock pin, clocked from the node that
feeds the pin's buffer today, needs its enable earlier than ``ce_in`` by its
own delay and setup less the buffer's delay and the SRAM's ``ce_in`` setup;
the Liberty tables give, into the pin's 25 fF at SS, 72 ps and 69 ps for an
ICGx5, 48 ps and 116 ps for an ICGx8DC and 91 ps and 69 ps for an ICGx1 with
a BUFx12, against 54 ps for today's BUFx12 alone.

With ``GATED=1`` the script checks release 1.3's gates; on this release 1.2
layout it fails, as it should ("no clock gate drives u_reorder[0].u_sram/clk",
and the same for the other seven).
