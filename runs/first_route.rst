First route
===========

The netlist of commit ``434c26a`` (73,990 cells) went from placement to GDS in
under five minutes on 8 threads. Sign-off's slack, electrical, layout, power
and IR checks were run on the result; no whole sign-off run has been made.

==========================  ======  ======  ========  ========  ====  ========  ========
Run                         Stage   WNS ps  Hold ps   Overflow  DRC   Cells     Area um2
==========================  ======  ======  ========  ========  ====  ========  ========
SRAM clock on a leaf net    cts     +1.9    +10.0                               13,828
SRAMs own buffer            cts     +11.6   +10.0                               13,614
pins off the M6 grid        route   +10.2   +5.7      7         2251            13,305
track fix, port buffers     groute  -30.9   +5.3      19                        13,077
final (``8e9777d``)         final   +55.3   +5.7      9         0     88,319    13,119
scan-enable tree rebuilt    final   +55.1   +5.3      9         0     88,526    13,159
(``e8dcdff``)
==========================  ======  ======  ========  ========  ====  ========  ========

The first tree hung each SRAM's clock pin on the nearest register's leaf net,
which lay behind a clock gate, so the SRAMs were clocked from a gated branch
and about 47 ps late at FF; hold repair then added 11,128 buffers. Each SRAM
now has its own buffer two levels above an ungated peer, and hold repair uses
the delay cells for missed hold only: 5,375 buffers at the tree, 118 after.
The remaining hold work is real: about 460 input ports, 900 scan-in paths and
the SRAM inputs.

The pass-through pins sat 16 database units off the block's M6 track grid,
and some on the grid's strap tracks, which gave 1,800 to 2,250 router
violations. On free tracks they route clean. Sign-off requires a buffer on
every switching port, so the placement adds 488 input and 415 output buffers.

Sign-off on the layout of ``8e9777d``:

::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
         17 pins over the 320 ps slew limit at SS, worst scan_enable_tree_1_32/A at 370 ps
   PASS  routing      5 of 5 items passed (0 router violations)
   PASS  power, ir    65.5 mW on the workload, IR drop 0.26% (1.8 mV)

The scan-enable tree is kept from repair, so it was rebuilt with BUFx8 and 16
loads per buffer. On the layout of ``e8dcdff``:

::

   PASS  electrical   13 of 13 items passed

Not run: DRC, LVS, gate-level simulation, equivalence, structure and
crossings by the sign-off command, and the clock check on the last layout.
