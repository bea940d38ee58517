Whole sign-off
==============

Two whole runs of ``signoff run signoff/channel_tracker.toml -j 4`` are
recorded here: every check in both modes at SS, TT and FF with extracted
parasitics. The first found the GDS merge at fault; the second is the run of
``make signoff`` from an empty build folder after the merge fix.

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

Second whole run: make signoff
------------------------------

``make signoff`` at commit ``b7defc1``, from an empty build folder on a new
machine: synthesis, the layout to GDS (about two minutes on 8 threads), the
hand-off views, the sign-off command and ``scripts/own_checks.sh``, as one
command. The layout's inputs are those of ``348cee4``, and the database
came out as before (88,471 placed cells, 675,850 um of wire, 0 router
violations). The sign-off run took 39 minutes.

::

   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row channel_tracker:drc: remove the row
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
         note: the deck ran on 85 of the die's 425 windows; --seed draws others
         note: 93338 markers lie in 13 rules that stock blocks break too, and are not judged
   FAIL  record       16 of 17 items passed
         fail pending/*: nothing fails under the pending row channel_tracker:record: remove the row
   SIGNOFF FAIL channel_tracker (not signed off): 28 passed; failed: drc, record;
         not applicable: frozen, antenna, levels, faults

DRC items: ``gds/wires`` 0 wires, vias or pins of the database missing from
the GDS; ``gds/cells`` 0 cells differ; ``deck`` 258 rules run, 0 judged
markers. Both failures were the pending rows themselves, which were then
removed. What the DRC run leaves out stays a limit of this sign-off: the
deck ran on 85 of the die's 425 windows, the two SRAM types are black boxes
with their LEF pins only, and 93,338 markers in 13 rules that stock blocks
also break are not judged.

Every figure equals the first run's (setup +70.9 ps at SS, hold +2.7 ps at
FF, 64.9 mW, 0.26% IR drop). The rtl check this time left 430 of 50,703
compare points on 20,000 random cycles (512 in the first run); the same four
mutants survive. The own checks gave the same results as above, 7 passed.

Signed-off run
--------------

``make signoff`` again at commit ``ee9bf91``, with the pending list empty and
the build folder of the run above (every stage was up to date, so the
command ran the views, the sign-off command and the own checks). The run took
40 minutes.

::

   PASS  drc          3 of 3 items passed
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
         note: the deck ran on 85 of the die's 425 windows; --seed draws others
         note: 93338 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  record       16 of 16 items passed
   figures: bench_symbol_cycles=6690 synth_cells=73982 die_area_um2=40546 core_area_um2=38791
            cell_area_um2=13170 wire_length_um=6.7585e+05 power_mw=64.868 period_ns=1.0172
            setup_slack_ns=0.070918 hold_slack_ns=0.002676 timed_endpoints=64626 exceptions=18
            excepted_endpoints=800 max_delays_ns=16.017
   SIGNOFF PASS channel_tracker: 30 passed; not applicable: frozen, antenna, levels, faults

The notes of this run name what the sign-off leaves out: the SRAMs' timing
views are typical only, so paths that touch them are estimates; power leaves
glitches out and takes the SRAMs' power from their Liberty; the IR drop is
static, fed over the supply pin shapes on M9; LVS traces metal and vias to
the cells' pins and extracts no devices; DRC as in the run above. The rtl
check again left 430 of 50,703 compare points on random cycles, and the same
four mutants survive.

Further DRC draws
-----------------

``signoff run signoff/channel_tracker.toml --only drc --seed N`` on the same
layout, for seeds 2, 3 and 4: each drew 85 of the die's 425 windows, and each
passed with 0 judged markers (94,702, 94,253 and 95,749 markers in 12 to 14
rules that stock blocks break too, not judged). Which windows the draws share
was not read, so together they cover at least 85 windows and at most 340 of
the 425; the rest of the die has not been through the deck.

Whole run with the 12 ps hold target
------------------------------------

``signoff run signoff/channel_tracker.toml -j 4 --record`` at commit
``6080b97``, on the layout that the ECO stage rebuilt with its hold target
raised from 5 to 12 ps (``518ad8e``, ``runs/hold_correlation.rst``), and
``scripts/own_checks.sh`` on the same layout. Only the ECO stage and the
final stage were redone. The run took 34 minutes and wrote the new figures to
``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 85 of the die's 425 windows; --seed draws others
         note: 93336 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 430 of 50703 compare points rest on 20000 random cycles
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS channel_tracker: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================  ==============  ==============
Figure                         ``ee9bf91``     ``6080b97``
=============================  ==============  ==============
Setup slack, SS, func          +70.9 ps        +70.9 ps
Hold slack, FF                 +2.7 ps         +8.8 ps
Hold slack, FF, flow           +5.3 ps         +11.5 ps
Placed cells                   88,471          89,383
Cell area                      13,170 um2      13,223 um2
Wire length                    675,850 um      676,278 um
Power on the workload, TT      64.87 mW        64.89 mW
IR drop                        0.26%           0.26%
clk_core latency, skew, SS     314 ps, 59.7    314 ps, 59.7
DRC markers not judged         93,338          93,336
=============================  ==============  ==============

The same four mutants survive. The own checks passed 9 of 9, with the two new
ones: the cells by class (``scripts/cell_classes.py``, every cell in a class)
and equivalence of the routed netlist with the RTL, which proved all 1,449
compare points (407 outputs, 856 SRAM pins, 186 register inputs) and left
none undecided, with ``scan_en`` held at 0 and the 15,573 registers free
rather than paired. The stage slack spread is 130.7 ps (64.6 to 195.3 ps) and
the most loads on a recurrence register 21.
