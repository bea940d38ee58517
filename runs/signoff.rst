Whole sign-off
==============

The layout was rebuilt from a clean build folder with the frozen outline
(commit ``66cde75``, about four minutes to GDS on 8 threads) and put through
``signoff run signoff/channel_tracker.toml -j 4``, every check in both modes
at SS, TT and FF with extracted parasitics. The run took 69 minutes.

First whole run
---------------

Layout of ``66cde75``, configuration of ``c1c60cb``. Every check passed except
two and the record, which had no row yet.

::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks, crossings, structure, equiv, rtl, gatesim, bench, coverage, mutants
   PASS  placement, macros, grid, routing, power, ir, corners, parasitics, rebuilt
   OPEN  lvs          1 of 3 items passed
         fail gds/cells: 698540 cells differ between the GDS and the database:
         FILLER_101_1026 (FILLER_ASAP7_75t_R) is not at its place in the GDS, ...
   OPEN  drc          2 of 32 items passed (the same cell fault, then 239,381 markers)
   OPEN  record       runs/signoff.csv has no row for channel_tracker

The GDS merge had been given only the technology LEF, so it made empty
stand-ins for the cells, and every flipped row (FS, S) came out one row
height off. The merge now reads every cell and SRAM LEF, and the final stage
fails if the merge log names a cell without a LEF (248 such lines in the old
log, 0 in the new). The DEF and database did not change.

==============================  ==============  ==============
Figure                          Flow            Sign-off
==============================  ==============  ==============
Setup slack, SS, func           +60.4 ps        +70.9 ps
Hold slack, worst corner        +5.3 ps         +2.7 ps (FF)
Clock latency, clk_core, SS                     314 ps
Clock skew                                      59.7 ps
Power on the workload                           64.9 mW
IR drop                                         0.26% (1.84 mV)
Placed cells                    88,471          88,471
Cell area                       13,170 um2      13,170 um2
==============================  ==============  ==============

The rtl check proved 50,191 of 50,703 compare points, and 512 points of the
Doppler estimator's products rest on 20,000 random cycles, as the check
notes. Four mutants survive (three of them already listed in
``runs/mutants.rst``): a partial product of a Booth multiplier group, the SRAM
wrapper's read-pending flag, the Doppler read valid and the write-back valid
in the symbol finish.

Own checks of the routed layout
-------------------------------

``scripts/own_checks.sh`` on the same layout, with the parasitics that
``make views`` extracts:

::

   PASS floorplan          utilization 0.539 at the scan stage, target 0.52 within 0.02
   PASS slvt_share         14.1% of the standard cells
   PASS recurrence_fanout  21 loads at most, limit 24
   PASS stage_slack        spread 128.4 ps (64.6 to 193.0), limit 150 ps
   PASS clock_report       clk_core at SS: 339.6 ps mean insertion, 64.2 ps skew
                           over 15,160 registers; SRAMs 290.1 ps mean
   PASS reset_x            1,672 samples after reset, 0 unknown
   PASS scan_shift         8 chains, 3,190 cycles, in both simulators

The first try of the floorplan check read the placed DEF, whose repair
buffers give 0.541. The check now reads the scan stage's DEF, as CI does.
