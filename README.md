# Channel tracker

The channel tracker follows the path gains of two transmission points that
reach a 5G handset with opposite Doppler on a high-speed-train network. For
each receive antenna, layer and 4-PRB bundle it runs a Kalman filter over two
superposed rotating channels, takes its phase steps from the TRS symbols and
its observations from the DMRS symbols, and hands one pair of gains per
context and DMRS symbol to the equalizer. It is one flat ASAP7 macro,
`channel_tracker`, clocked at 983.04 MHz, with eight SRAMs and 89,383 placed
cells.

![Routed layout](runs/layout.png)

The design is **signed off** as release 1.0: `make signoff`, run once from a
clean checkout of commit `c19878a` into empty folders, rebuilt the layout and
views and ended in SIGNOFF PASS with nothing pending, and the own checks
(`scripts/own_checks.sh`) passed 9 of 9 ([runs/release.rst](runs/release.rst)).
The same command from a clean checkout of the tag `v1.0` gave the same
results.
Its layout is identical to the one that the whole run at `6080b97` judged
and recorded. The figures below come from the release run unless the run
column says otherwise. Every run is in the table of [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1.01725 ns) | met at SS, TT and FF with 5% OCV | sign-off `slack` |
| Setup slack, both modes | >= 0 | +70.9 ps (SS, func); +60.4 ps in the flow | sign-off `slack`; flow `5_3_eco` |
| Hold slack, both modes | >= 0 | +8.8 ps (FF); +11.5 ps in the flow, which reads up to 6.2 ps better | sign-off `slack`; flow `5_3_eco`; `runs/hold_correlation.rst` |
| Port budgets (410, 460, 510 ps, 2.25 ns) | met | met, port skew 31.8 ps | sign-off `slack`, `clocks` |
| Clock tree, clk_core | signoff limits | 314 ps latency, 59.7 ps skew, 30.0 ps slew at SS | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty and SDC | met (13 of 13 items) | sign-off `electrical` |
| SLVT share of cells | <= 32% | 14.0% | `scripts/slvt_share.py` |
| Static IR drop per rail | <= 3% | 0.26% at 64.9 mW (TT, workload activity) | sign-off `ir`, `power` |
| Recurrence stage slack spread at SS | <= 150 ps after routing | 130.7 ps | `scripts/stage_slack.tcl` |
| Loads per recurrence register | <= 24 | 21 | `scripts/recurrence_fanout.py` |
| Utilization at the floorplan | 52% | 52.3% at the floorplan, 53.9% after scan | flow `2_floorplan`, `scripts/check_floorplan.py` |
| Die area | <= 40,546 um2 | 40,546 um2 (245.376 x 165.240 um) | sign-off `goals` |
| Full-band DMRS symbol | <= 6,700 cycles | 6,690 | sign-off `bench` (testbench `workload`) |
| Pass-through latency | <= 3 cycles | 2 | testbench, every run |
| Router violations | 0 | 0 | sign-off `routing` |
| DRC, LVS | clean | LVS clean; DRC 0 judged markers on 85 of 425 windows, SRAMs as black boxes | sign-off `lvs`, `drc` |
| Equivalence of the routed netlist | proved | 1,449 of 1,449 compare points, none undecided | `make equivalence`, own checks |
| Placed cells | about 89,000 planned (one lane) | 89,383 (73,982 at synthesis), by class in the plan | sign-off `size`, `placement`; `scripts/cell_classes.py` |
| Coverage, lines and branches | >= 90% | 97.9%, 96.5% | sign-off `coverage` |
| Mutants caught, all and control | >= 85%, >= 70% | 90%, 95% | sign-off `mutants` |

## Release 1.0

Release 1.0 is tagged `v1.0`. The release run at `c19878a` signed off the
block in both modes at SS, TT and FF with extracted parasitics: timing, clock
tree, electrical limits, crossings, structure, equivalence with the RTL,
gate-level simulation, the testbench's figures, coverage and mutants, power
and IR drop, placement, grid, routing, DRC, LVS and the rebuilt views. The
commit that carries the tag differs from `c19878a` only in the README's
lines on the release, `runs/release.rst` and its row in the runs table, none
of which a build step or the sign-off run reads.

The sign-off leaves out, and the known weaknesses are:

* DRC windows: the deck ran on 85 of the die's 425 windows, drawn by the
  command, and 93,336 markers in 13 rules that stock blocks also break are
  not judged.
* SRAMs: black boxes with their LEF pins in DRC and LVS, and typical-only
  timing views, so every path through them is an estimate. LVS extracts no
  devices.
* Test cases: P11 and P22 are equal in every case, so a swap of the two
  would not be seen by the testbench.
* Four mutants survive (listed in `runs/signoff.rst`), and sign-off's rtl
  check leaves 430 compare points on random cycles.
* Hold at FF has 8.8 ps of margin, and the hand-off views come from the
  flow's extraction, which reads hold up to 6.2 ps better than sign-off's.

## Status

RTL freeze is declared at commit `434c26a` (see the specification). The die
is 245.376 x 165.240 um (40,546 um2) with a core of 241.056 x 160.920 um
(38,791 um2, 1.5:1), frozen in `flow/settings.tcl` and held by a goal in the
limits; the SRAMs and cells fill 52.3% of the core at the floorplan.

Closed: the specification, the bit-exact model, the full RTL with one update
lane, the testbench (twelve runs), constraints of both modes, scan (eight
chains), the clock tree, routing with no router violations, the ECO stage's
hold target set from the measured gap between the flow's and sign-off's
extraction, the GDS, the hand-off views, the crossings, and `make signoff`,
which rebuilds everything from a clean checkout and runs the sign-off command
and the own checks, among them equivalence of the routed netlist and the
cells by class. Every landing runs `make ci`: model tests, unit benches, the
reset check, the sign-off function checks (lock, design, bench, coverage,
mutants), synthesis and layout through scan stitching, a scan shift
simulation and equivalence of that netlist, the early sign-off and the
floorplan check.

The hand-off views, all written by `make views` into `build/views/` (LEF and
Liberty also committed in `views/`):

| View | Corner or mode | File |
|---|---|---|
| GDS | all | `channel_tracker.gds` |
| LEF abstract | all | `channel_tracker.lef` |
| Liberty timing models | SS, TT, FF, one session each | `channel_tracker_SS.lib`, `_TT.lib`, `_FF.lib` |
| Routed netlist | all | `channel_tracker.v` |
| Parasitics | one extraction | `channel_tracker.spef` |
| Constraints, port budgets as plain delays | func, shift | `func.sdc`, `shift.sdc` |
| Bit-exact model | all | `model/` (Python) |

[doc/integration.rst](doc/integration.rst) gives each view's details, the
clock insertion delays per corner and the IR drop that the top builds on.

Nothing is pending. What the sign-off leaves out, and the weaknesses known:

* DRC ran the deck on 85 of the die's 425 windows (the command draws them;
  three more draws of 85 also passed on the release layout,
  `runs/release.rst`), does not judge 93,336 markers in 13 rules that stock
  blocks also break, and reads the two SRAM types as black boxes with their
  LEF pins, as LVS does: the kit has no layout for them.
* LVS traces the GDS's metal and vias to the cells' pins and extracts no
  devices (the kit has no LVS deck). The SRAMs' timing views are typical
  only, so slack on paths that touch them is an estimate; power and IR drop
  take the SRAMs' power from their Liberty, leave glitches out, and the drop
  is static, fed over the M9 supply pins.
* Hold at FF has 8.8 ps of margin. The flow's extraction reads hold up to
  6.2 ps better than sign-off's, and the hand-off SPEF and Liberty views come
  from the flow's extraction.
* The placed cell count (89,383) is far above the first plan of 50,000; one
  lane is the fewest allowed, and the plan now says about 89,000.
* Four mutants survive (`runs/signoff.rst`), and sign-off's rtl check leaves
  430 compare points of the Doppler estimator's products on random cycles
  (the own equivalence check proves the routed netlist in full).
* P11 and P22 are equal in every test case, so a swap of the two would not be
  seen by the testbench.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command that CI runs) |
| `make synth` | synthesis into `build/synth/channel_tracker.v` |
| `make place` | floorplan, power grid, global placement, scan stitching and detailed placement in `build/layout/` |
| `make cts`, `make route`, `make finish` | clock tree, routing, and the final database, netlist and GDS |
| `make views` | the hand-off views in `build/views/` (LEF, Liberty per corner, netlist, SPEF, SDC, GDS) |
| `make signoff` | the whole rebuild to GDS and views, the sign-off command and `scripts/own_checks.sh` |
| `make equivalence NETLIST=...` | equivalence of a gate netlist with the RTL |
| `make check-floorplan` | the floorplan and scan targets on a placed DEF |
| `tb/run_bench.sh` | the top-level testbench runs in Verilator |
| `python3 model/make_cases.py` | regenerates the test cases from the model |

`build/` holds every result and is never committed. Each stage is redone when
the content of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off:
`signoff run signoff/channel_tracker.toml` judges the design against the
specification's limits in `signoff/channel_tracker.limits.toml`, and open
items are listed in `signoff/pending`. The EDA tools that run synthesis,
simulation, placement and routing, and the equivalence check, and how to
change them, are described in [tools/README.rst](tools/README.rst). Verilator,
OpenROAD, KLayout and Python 3 with pytest are also needed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, arithmetic, schedule, resets and modes |
| [doc/interface.rst](doc/interface.rst) | ports, streams, registers and the outcome where requests meet |
| [doc/plan.rst](doc/plan.rst) | budgets, throughput, floorplan, power, clock tree and scan |
| [doc/units.rst](doc/units.rst) | the units and the signals between them |
| [doc/verification.rst](doc/verification.rst) | the model, the test cases and the testbench |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and what covers each |
| [doc/integration.rst](doc/integration.rst) | what the chip top must provide |
