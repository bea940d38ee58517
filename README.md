# Channel tracker

The channel tracker follows the path gains of two transmission points that
reach a 5G handset with opposite Doppler on a high-speed-train network. For
each receive antenna, layer and 4-PRB bundle it runs a Kalman filter over two
superposed rotating channels, takes its phase steps from the TRS symbols and
its observations from the DMRS symbols, and hands one pair of gains per
context and DMRS symbol to the equalizer. It is one flat ASAP7 macro,
`channel_tracker`, clocked at 983.04 MHz, with eight SRAMs and 80,963 placed
cells in release 1.3 (80,226 in release 1.2, 89,996 in release 1.1, 89,383
in release 1.0).

![Routed layout](runs/layout.png)

Four releases stand in the tree. Release 1.0 adds one process noise to both
points. Release 1.1 gives point B its own (`NOISE_Q_B` at 0x00E) and is made
as an ECO on release 1.0's routed layout: the RTL and testbench change is
the patch `eco/noise.patch`, and `eco/noise.tcl` builds it into a copy of
release 1.0's final database. Release 1.2 is release 1.1's function laid out
anew for less power and fewer cells, a drop-in for release 1.1's hard macro
(same die, pins and clock arrival). Release 1.3 is release 1.2 with each
SRAM clocked through a clock gate that its chip enable opens (the patch
`eco/sram_gating.patch`, applied after `eco/noise.patch`), for a third less
power, as a drop-in with the same die, pins and clock arrival. `make signoff`
rebuilds and signs off all four.

Releases 1.0 and 1.1 are **signed off** with the sign-off command's release bars:
`make signoff SIGNOFF_FLAGS=--release`, run once from a clean checkout of
commit `46b777d` into empty folders, rebuilt release 1.0 and the release 1.1
ECO to GDS and views and ended in SIGNOFF PASS for `channel_tracker` (30
checks) and `channel_tracker_noise` (31 checks), with nothing pending and
the own checks of each passing 9 of 9
([runs/release_1_1.rst](runs/release_1_1.rst)); the release run at `b8d62d2`
passed both again on the same layouts. Release 1.2 is **not signed off**: in
that release run it ended in SIGNOFF FAIL on its power goal alone (59.7 mW
against 58.0 mW, in `signoff/pending`), with its 30 other checks and 11 own
checks passing ([runs/release_1_2.rst](runs/release_1_2.rst)). Release 1.3 is
**signed off** with the release bars: the release run of all four
configurations (`make signoff SIGNOFF_FLAGS=--release` from a clean clone of
`d8d3567`, moved to `0e868a9` before release 1.3's sign-off, which adds only
release 1.3's rebuilt timing views) ended in SIGNOFF PASS for
`channel_tracker_sram_gating` (31 checks), with nothing pending for it, its
power 39.9 mW against its goal of 45.0 mW; releases 1.0 and 1.1 passed again
and release 1.2 failed its power goal alone, as before, and the four final
DEFs equal `runs/release_defs.sha256`
([runs/release_1_3.rst](runs/release_1_3.rst)). Release 1.1 is commit
`8b83e62` and release 1.0 commit `ffe5c2e` ([runs/release.rst](runs/release.rst));
the repository holds no tags. The picture shows release 1.0's layout, which release 1.1 keeps but for 613
added cells. Every run is in the table of [runs/](runs/README.rst).

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|---|---|--- |
| Clock | 983.04 MHz (1.01725 ns) | met at SS, TT, FF, 5% OCV | met at SS, TT, FF, 5% OCV | met at SS, TT, FF, 5% OCV | met at SS, TT, FF, 5% OCV | sign-off `slack` |
| Setup slack, both modes | >= 0 | +70.9 ps (SS, func) | +66.1 ps (SS, func) | +27.7 ps (SS, func) | +54.8 ps (SS, func) | sign-off `slack` |
| Hold slack, both modes | >= 0 | +8.8 ps (FF) | +8.7 ps (FF) | +8.1 ps (FF) | +10.4 ps (FF) | sign-off `slack`; `runs/hold_correlation.rst` |
| Port budgets (410, 460, 510 ps, 2.25 ns) | met | met, port skew 31.8 ps | met, port skew 31.7 ps | met, port skew 9.9 ps | met, port skew 17.1 ps | sign-off `slack`, `clocks` |
| Clock tree, clk_core at SS | signoff limits | 314 ps latency, 59.7 ps skew | 315 ps latency, 64.6 ps skew | 310 ps latency, 40.5 ps skew | 320 ps latency, 48.0 ps skew | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty and SDC | met (13 of 13 items) | met (13 of 13 items) | met (13 of 13 items) | met (13 of 13 items) | sign-off `electrical` |
| SLVT share of cells | <= 32% | 14.0% | 13.9% | 4.4% | 5.3% | `scripts/slvt_share.py` |
| Static IR drop per rail | <= 3% | 0.26% at 64.9 mW | 0.26% at 64.5 mW | 0.26% at 59.7 mW | 0.16% at 39.9 mW | sign-off `ir`, `power` (TT, workload run) |
| Recurrence stage slack spread at SS | <= 150 ps after routing | 130.7 ps | 130.3 ps | 16.5 ps | 10.7 ps | `scripts/stage_slack.tcl` |
| Loads per recurrence register | <= 24 | 21 | 21 | 20 | 22 | `scripts/recurrence_fanout.py` |
| Utilization | 52% at the floorplan | 52.3% at the floorplan, 53.9% after scan | 56.0% final, against 1.0's final 55.8% and the added cells | 51.7% at the floorplan, 53.1% after scan | release 1.2's floorplan check, 54.6% final | `scripts/check_floorplan.py` |
| Die area | <= 40,546 um2 | 40,546 um2 (245.376 x 165.240 um) | the same outline | release 1.1's outline and pins | release 1.1's outline and pins | sign-off `goals`, `frozen` |
| Full-band DMRS symbol | <= 6,700 cycles | 6,690 | 6,690 | 6,690 | 6,690 | sign-off `bench` (testbench `workload`) |
| Pass-through latency | <= 3 cycles | 2 | 2 | 2 | 2 | testbench, every run |
| Router violations | 0 | 0 | 0 | 0 | 0 | sign-off `routing` |
| DRC, LVS | clean | LVS clean; DRC 0 judged markers on 85 of 425 windows | the same | the same | the same | sign-off `lvs`, `drc` |
| Equivalence of the routed netlist | proved | 1,449 of 1,449 compare points | 1,449 of 1,449, against the patched RTL | 1,449 of 1,449, against the patched RTL | proved against the doubly patched RTL (own check) | `make equivalence`, own checks |
| Placed cells | about 89,000 planned (one lane) | 89,383 | 89,996 | 80,226 (goal at most 82,000) | 80,963 (goal at most 82,000) | sign-off `placement`; `scripts/cell_classes.py` |
| Coverage, lines and branches | >= 90% | 97.9%, 96.5% | 98.1%, 96.7% | 98.1%, 96.7% | 98.1%, 96.7% | sign-off `coverage` |
| Mutants caught, all and control | >= 85%, >= 70% | 90%, 95% | 93%, 95% | 93%, 95% | 93%, 90% | sign-off `mutants` |
| ECO: cells added, moved, nets rerouted | goals of release 1.1 | | 855, 0, 2,372 (at most 1,000, 0, 3,000) |  |  | sign-off `frozen`, `goals` |
| Workload power at TT | release 1.2 goal: at most 58.0 mW | 64.9 mW | 64.5 mW | 59.7 mW, **missed**, in `signoff/pending` | 39.9 mW (goal at most 45.0 mW) | sign-off `power`, `goals` |
| Hold buffers | release 1.2: at most 3,300 | 6,606 | 6,616 | 2,202 | 2,284 | `scripts/cell_classes.py` |
| Mean clock arrival, clk_core SS/TT/FF | release 1.2: within 10/5/5 ps of 1.1 | 314.3 ps at SS | 315.1/222.2/169.6 ps | 309.8/220.4/169.4 ps | 319.9/224.7/171.3 ps | sign-off `clocks`, `goals`; own `clock_arrival` |

Every figure of releases 1.0 and 1.1 comes from the release run at
`46b777d`, whose layouts are identical to those of release 1.0's release run
at `c19878a` and of release 1.1's whole run at `fb5e240`. Release 1.2's come
from its whole sign-off of `b87bd00`, and the release run at `b8d62d2`
rebuilt that layout and gave the same figures
([runs/release_1_2.rst](runs/release_1_2.rst)). Release 1.3's come from its
release run (layout of `d8d3567`) and its own checks
([runs/release_1_3.rst](runs/release_1_3.rst)).

## Release 1.3

Release 1.3 (layout at `d8d3567`, release run at `d8d3567` and `0e868a9`,
records after it) is release 1.2 with its SRAM clocks gated, a drop-in for
release 1.1's and 1.2's hard macro: its LEF is byte for byte theirs,
`[frozen]` holds ports, pins, pin order and outline to release 1.1's final
layout, and the mean clock arrival of both clocks is within 5 ps of release
1.1's at TT and FF and 10 ps at SS. The SRAMs' Liberty charges their clock
pins at every edge, and the workload enables the reorder SRAMs in 14.4% of
cycles and the state SRAMs in 4.0%. Each SRAM wrapper now clocks its macro
through the project's `clock_gate`, enabled by the macro's chip enable, with
`scan_en` as test enable (`eco/sram_gating.patch`, applied after
`eco/noise.patch` to a copy in `build/sram_gating/source/`; the
specification's section "Release 1.3: SRAM clock gates" gives its behaviour
in each mode). The locked RTL, testbench, cases and patch are unchanged, and
the locked testbench runs on the copy. The layout is release 1.2's flow with
release 1.3's settings (`sram_gating/settings.tcl`) and constraints
(`constraints/sram_gating.sdc`): the tree stage sizes each SRAM's gate to
ICGx5, places it at the SRAM's clock pin and clocks it from the node that
fed release 1.2's SRAM buffer; the gates' clock pins carry -50 ps of latency
until the tree is built; after the build, `clk_cfg`'s root buffer becomes a
BUFx12 and a BUFx4f goes between the `clk_core` port and its root, which
moves each clock's registers together onto release 1.1's arrival; and the
Vt recovery keeps 50 ps of setup margin, since it bought 0.114 mW at 25 ps
and 0.099 mW at 50 ps. `doc/plan.rst` ("Release 1.3") derives the gate, the
offset, the latency, the roots and the margin.

What is signed off: release 1.3, with the release bars. In the release run
(`runs/release_1_3.rst`, "Release run") `signoff/channel_tracker_sram_gating.toml`
ended in SIGNOFF PASS, 31 checks passing and none pending: power 39.863 mW
(goal 45.0; release 1.2 59.7), setup +54.8 ps at SS, hold +10.4 ps at FF,
port skew 17.1 ps, mean `clk_core` arrival 319.9, 224.7 and 171.3 ps at SS,
TT and FF (bounds 305.1 to 325.1, 217.2 to 227.2 and 164.6 to 174.6),
`clk_cfg` 131.8, 90.8 and 68.0 ps, 80,963 placed cells. The four layouts
before it and their failures are in the same record; the two arrival goals
that layout 4 missed left `signoff/pending` with this layout.
`make own-checks-gating` in the same run passed 14 of 14: clock arrival
+3.4, +1.6 and +0.9 ps against release 1.1's layout at SS, TT and FF, 2,284
hold buffers, and every SRAM gate met (least enable setup 79.8 ps at SS,
least enable hold 169.5 ps at FF, SRAM clock edge 64 to 66 ps at SS).

Open and weak in release 1.3:

* The mean `clk_core` arrival at TT is 2.5 ps under its upper bound: any
  added cell delay at the root is about three times larger at SS than at
  FF, so the bounds leave a window of a few picoseconds.
* The offset was derived but not varied in a layout: the gates take release
  1.2's tree node.
* One mutant that sign-off lists survives in the wrapper's read register
  (`~write` stuck at 1 in `read_pending` of `u_state[2]`, a line of the
  locked RTL): the workload bench never writes a state bank while a read
  waits for it. The locked unit bench `tb/unit/wrappers_tb.sv`, which CI
  runs on release 1.3's copy, fails on it (run by hand on a mutated copy);
  no mutant of the gate logic survived.
* The release run's clone was moved from `d8d3567` to `0e868a9` while
  release 1.2 was signed off, since `d8d3567` had left layout 4's timing
  views in `views/sram_gating/`, which sign-off's `rebuilt` check compares;
  no build step reads those files, and the builds were not redone.

## Release 1.2

Release 1.2 (commit `b87bd00` for its layout and sign-off, `b8d62d2` for
its release run, whose only flow change since is the global-route stage's
reading of the router's overflow; the records follow it) is release 1.1's function laid out anew for power and area, and a
drop-in for release 1.1's hard macro: its LEF is byte for byte release 1.1's,
its sign-off holds ports, pins, pin order and outline to release 1.1's final
layout (`[frozen]`), and the mean clock arrival of both clocks stays within
6 ps of release 1.1's at every corner. It is synthesized from the same
patched copy as release 1.1 with clock gates inferred on registers that
share an enable (497 gates for 3,803 bits; data-port, `clk_cfg` and update
lane stage registers stay ungated), laid out with its own settings
(`recovery/settings.tcl`: gates and tree buffers free to size), its chains
reordered by clock leaf after the tree (`recovery/chains.tcl`), and Vt
recovery on the routed database (`recovery/recover.tcl`). The measurement of
release 1.1 that came first, each measure's effect and the failed runs are
in [runs/release_1_2.rst](runs/release_1_2.rst); the targets are derived in
`doc/plan.rst`.

What is signed off: nothing yet. The whole sign-off of the layout of `b87bd00`
(`signoff/channel_tracker_recovery.toml`, without the release bars) ends in
SIGNOFF OPEN at `0fcfa76` (30 checks passed, record included), and the
release run at `b8d62d2` in SIGNOFF FAIL, with only the power goal failing, 59.7 mW against 58.0 mW, which
stands in `signoff/pending` after three layouts (60.3, 59.7, 59.6 mW): 38.2
mW are the SRAMs', and most of the register power left is behind the RTL's
own gates, open through the workload. `make own-checks-recovery` passed 11 of
11 (cells, hold buffers and clock arrival targets included). Placed cells
80,226 (89,996), hold buffers 2,202 (6,616), port skew 9.9 ps (31.7 ps).

Open and weak in release 1.2:

* The release run (`make signoff SIGNOFF_FLAGS=--release` from a clean clone
  of `b8d62d2`, 137 minutes) ends in SIGNOFF FAIL for release 1.2 on the
  power goal, which the release bars do not let stand as pending; releases
  1.0 and 1.1 pass in it, and all three final DEFs equal the workspace's.
* Setup slack at SS is 27.7 ps (66.1 ps in release 1.1), since the Vt
  recovery spends slack down to a 25 ps margin in the flow; FF hold is 8.1 ps.
* The SRAM clock offset was kept at two tree levels; the SRAMs are 7 ps ahead
  of the registers at FF (25 ps in release 1.1), and their inputs took 509
  hold buffers (300). The paths into them keep 38.2 ps of setup slack at SS,
  which would allow an earlier clock; that was not laid out.
* Sizes were not recovered, only flavours.
* The SRAMs' Liberty charges every clock edge, and their enables are high in
  14.4% (reorder) and 4.0% (state) of the workload's cycles, so gating their
  clocks by those enables would take about 19 mW. The RTL clocks them every
  cycle, and sign-off's `equiv` and `rtl` reject gated SRAM clock pins
  (`scripts/sram_gate_probe.tcl`), so that needs an RTL change to the SRAM
  wrappers, which release 1.3 makes.

## Release 1.1

Release 1.1 is commit `8b83e62`. Its release run is at `46b777d`, and that
commit differs from it only in the README, `runs/release_1_1.rst`
and the runs table, which no build step or sign-off run reads. It makes `NOISE_Q` point A's process noise and adds `NOISE_Q_B`
(0x00E) with point B's `q` and a `separate` bit; with `separate` low the
block behaves as release 1.0 (`doc/interface.rst`). The RTL and testbench
changes are one patch, `eco/noise.patch`, which make applies to a copy in
`build/noise/source/`, and nothing in `rtl/` changed. The ECO
(`eco/noise.tcl`, `runs/eco_noise.rst`) copies the fan-in cones of the 51
new and 48 changed registers from the patched synthesis into release 1.0's
final database, sweeps 242 dead cells, places the new ones with every other
cell locked, stitches the new flops into the scan chains, repairs only its
own nets and routes incrementally. Its sign-off configuration,
`signoff/channel_tracker_noise.toml`, includes the same locked limits and
holds ports, pins, pin order, outline, placement and the clock tree to
release 1.0's final layout (`[frozen]`, with the swept cells and new clock
sinks listed), and its own goals bound the cells added and moved and the nets
rerouted. All 12 release 1.0 test cases run unchanged in the release 1.1
testbench, with seven new cases beside them (`tests/cases/README.rst`).

The weaknesses of release 1.1, beyond release 1.0's below:

* The copied cones hold 799 cells, against the plan's estimate of 100 to 200,
  because the copy stops only at registers and SRAM pins.
* Three mutants survive in release 1.1's draw, three of release 1.0's four,
  which no input reaches (`runs/mutants.rst`); the Booth digit of release
  1.0's fourth and the transfer copy's load enable are caught by release 1.1
  cases.
* The clock leaves that took the new sinks were not balanced again; the worst
  setup path, unchanged logic, lost 4.8 ps.

## Release 1.0

Release 1.0 is commit `ffe5c2e`. The release run at `c19878a` signed off the
block in both modes at SS, TT and FF with extracted parasitics: timing, clock
tree, electrical limits, crossings, structure, equivalence with the RTL,
gate-level simulation, the testbench's figures, coverage and mutants, power
and IR drop, placement, grid, routing, DRC, LVS and the rebuilt views. That
commit differs from `c19878a` only in the README's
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

Closed: the specification and the bit-exact model of both releases, the full
RTL with one update lane, the testbench (twelve runs, each with its release
1.1 cases where it has them), constraints of both modes, scan (eight chains),
the clock tree, routing with no router violations, the hold target of the
routed-database repair, the GDS, the hand-off views of both releases with
SDC that reads on its own, the crossings, the release 1.1 ECO and its own
checks, release 1.2's layout, sign-off (but for its power goal) and own
checks, release 1.3's layout, sign-off with the release bars and own
checks, and `make signoff` for all four releases, which also compares the
four final DEFs with `runs/release_defs.sha256`. Open: release 1.2's power
goal, which fails its release run (see "Release 1.2").
Every landing runs `make ci`: model tests, unit
benches, the reset check, the sign-off function checks of release 1.0 (lock,
design, bench, coverage, mutants), the unit benches and the lock, design and
bench checks of release 1.1 on its patched copy, synthesis and layout through scan
stitching, a scan shift simulation and equivalence of that netlist, the
early sign-off and the floorplan check, and the same for release 1.3's
flow (with its control unit benches on its copy, its lock, design, bench,
coverage and mutants checks and equivalence by the gating hints), and
release 1.2's scan-stage and tree DEFs against `runs/ci_defs.sha256`. CI on
a clean clone of `d8d3567` with an empty HOME, beside the release run: 27
passed, 0 failed, 1,769 s (the later commits change only documents,
records and release 1.3's committed timing views, which CI does not read).

The hand-off views, written by `make views` into `build/views/` for release
1.0, by `make noise-views` into `build/noise/views/` for release 1.1 and by
`make recovery-views` into `build/recovery/views/` for release 1.2 and by
`make gating-views` into `build/sram_gating/views/` for release 1.3 (LEF and
Liberty also committed in `views/`, `views/noise/`, `views/recovery/` and
`views/sram_gating/`):

| View | Corner or mode | File |
|---|---|---|--- |
| GDS | all | `channel_tracker.gds` |
| LEF abstract | all | `channel_tracker.lef` |
| Liberty timing models | SS, TT, FF, one session each | `channel_tracker_SS.lib`, `_TT.lib`, `_FF.lib` |
| Routed netlist | all | `channel_tracker.v` |
| Parasitics | one extraction | `channel_tracker.spef` |
| Constraints, port budgets as plain delays | func, shift | `func.sdc`, `shift.sdc` |
| Bit-exact model, both releases | all | `model/` (Python) |

[doc/integration.rst](doc/integration.rst) gives each view's details, the
clock insertion delays per corner and the IR drop that the top builds on.

One item is pending (`signoff/pending`): release 1.2's workload power. What the sign-off leaves out, and the weaknesses known:

* DRC ran the deck on 85 of the die's 425 windows (the command draws them;
  three more draws of 85 also passed on the release 1.0 layout,
  `runs/release.rst`), does not judge the markers (93,336 in release 1.0,
  93,989 in 1.1) in 13 rules that stock blocks also break, and reads the two
  SRAM types as black boxes with their LEF pins, as LVS does: the kit has no
  layout for them.
* LVS traces the GDS's metal and vias to the cells' pins and extracts no
  devices (the kit has no LVS deck). The SRAMs' timing views are typical
  only, so slack on paths that touch them is an estimate; power and IR drop
  take the SRAMs' power from their Liberty, leave glitches out, and the drop
  is static, fed over the M9 supply pins.
* Hold at FF has 8.8 ps of margin in release 1.0 and 8.7 ps in 1.1. The
  flow's extraction reads hold up to 6.2 ps better than sign-off's, and the
  hand-off SPEF and Liberty views of both releases come from the flow's
  extraction.
* The placed cell count is far above the first plan of 50,000; one lane is
  the fewest allowed, and the plan now says about 89,000.
* Sign-off's rtl check leaves 430 compare points of the Doppler estimator's
  products on random cycles (the own equivalence check proves the routed
  netlists in full).
* In release 1.0's cases P11 and P22 are equal, so a swap of the two is seen
  only by the release 1.1 cases, which run on release 1.1 alone.

## Building and testing

| Command | What it does |
|---|---|--- |
| `make ci` | the checks of every landing (the test command that CI runs) |
| `make synth` | synthesis into `build/synth/channel_tracker.v` |
| `make place` | floorplan, power grid, global placement, scan stitching and detailed placement in `build/layout/` |
| `make cts`, `make route`, `make finish` | clock tree, routing, and the final database, netlist and GDS |
| `make views` | the hand-off views in `build/views/` (LEF, Liberty per corner, netlist, SPEF, SDC, GDS) |
| `make signoff` | the whole rebuild of all four releases to GDS and views, the sign-off command on the four configurations, the own checks of each, and the four final DEFs against `runs/release_defs.sha256` (1.0 to 1.2 from their release runs, 1.3 from the workspace's build of `d8d3567`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make noise-source`, `make noise-synth` | the patched copy of release 1.1 in `build/noise/source/` and its synthesis |
| `make noise-layout`, `make noise-views` | the release 1.1 ECO on release 1.0's final layout, and its hand-off views in `build/noise/views/` |
| `make recovery-synth`, `make recovery-layout`, `make recovery-views` | release 1.2's gated synthesis, layout in `build/recovery/layout/` and hand-off views in `build/recovery/views/` |
| `make gating-source`, `make gating-synth`, `make gating-layout`, `make gating-views` | release 1.3's doubly patched copy in `build/sram_gating/source/`, its gated synthesis, layout and hand-off views |
| `make own-checks`, `make own-checks-noise`, `make own-checks-recovery`, `make own-checks-gating` | the own checks of release 1.0's, 1.1's, 1.2's and 1.3's layout |
| `make gating-equivalence NETLIST=...` | equivalence of a release 1.3 netlist with the doubly patched RTL, by the gating hints |
| `make recovery-equivalence NETLIST=...` | equivalence of a release 1.2 netlist with the patched RTL, by the gating hints |
| `make equivalence NETLIST=...` | equivalence of a gate netlist with the RTL |
| `make check-floorplan` | the floorplan and scan targets on a placed DEF |
| `tb/run_bench.sh` | the top-level testbench runs in Verilator |
| `python3 model/make_cases.py` | regenerates the test cases from the model |

`build/` holds every result and is never committed. Each stage is redone when
the content of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off:
`signoff run signoff/channel_tracker.toml` judges release 1.0 and
`signoff run signoff/channel_tracker_noise.toml` release 1.1 and
`signoff run signoff/channel_tracker_recovery.toml` release 1.2 and
`signoff run signoff/channel_tracker_sram_gating.toml` release 1.3 against the
specification's limits in `signoff/channel_tracker.limits.toml`, and open
items are listed in `signoff/pending`. The EDA tools that run synthesis,
simulation, placement and routing, and the equivalence check, and how to
change them, are described in [tools/README.rst](tools/README.rst). Verilator,
OpenROAD, KLayout and Python 3 with pytest are also needed.

## Documents

| Document | Contents |
|---|---|--- |
| [doc/specification.rst](doc/specification.rst) | function, formats, arithmetic, schedule, resets and modes |
| [doc/interface.rst](doc/interface.rst) | ports, streams, registers and the outcome where requests meet |
| [doc/plan.rst](doc/plan.rst) | budgets, throughput, floorplan, power, clock tree and scan |
| [doc/units.rst](doc/units.rst) | the units and the signals between them |
| [doc/verification.rst](doc/verification.rst) | the model, the test cases and the testbench |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and what covers each |
| [doc/integration.rst](doc/integration.rst) | what the chip top must provide |
