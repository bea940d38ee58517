# Channel tracker

The channel tracker follows the path gains of two transmission points that
reach a 5G handset with opposite Doppler on a high-speed-train network. For
each receive antenna, layer and 4-PRB bundle it runs a Kalman filter over two
superposed rotating channels, takes its phase steps from the TRS symbols and
its observations from the DMRS symbols, and hands one pair of gains per
context and DMRS symbol to the equalizer. It is one flat ASAP7 macro,
`channel_tracker`, clocked at 983.04 MHz, with eight SRAMs and, in release
1.4, 80,871 placed cells and 1,276 spare cells for later metal-only changes.

<img src="runs/layout_1_4.png" width="450" alt="Routed layout of release 1.4">

The picture is release 1.4's routed layout (the final DEF of `043fd8d`).
Each release is a drop-in for the one before, and
[doc/release_notes.rst](doc/release_notes.rst) gives the history of all five.

## Results of release 1.4

The figures come from the sign-off run of the workspace's build of
`043fd8d` with `--record` and from `make own-checks-spares` on the same
build; the release-bar sign-off in the release run's clean clone of
`f7d0dbb` gave the same figures
([runs/release_1_4.rst](runs/release_1_4.rst)).

| Target | Limit | Release 1.4 | Check |
|---|---|---|---|
| Clock | 983.04 MHz (1.01725 ns) | met at SS, TT, FF, 5% OCV | sign-off `slack` |
| Setup slack, both modes | >= 0 | +54.8 ps (SS, func) | sign-off `slack` |
| Hold slack, both modes | >= 0 | +3.0 ps (FF) | sign-off `slack` |
| Port budgets (410, 460, 510 ps, 2.25 ns) | met | met, port skew 14.1 ps (at most 31.7) | sign-off `slack`, `clocks`, `goals` |
| Clock tree, clk_core at SS | sign-off limits | 318 ps latency, 38.6 ps skew | sign-off `clocks` |
| Mean clk_core arrival, SS/TT/FF | 305.1 to 325.1, 217.2 to 227.2, 164.6 to 174.6 ps | 317.6/221.9/168.2 ps | sign-off `goals`, own `clock_arrival` |
| Mean clk_cfg arrival, SS/TT/FF | 118.0 to 138.0, 85.3 to 95.3, 64.2 to 74.2 ps | 135.4/92.5/69.0 ps | sign-off `goals`, own `clock_arrival` |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 items met | sign-off `electrical` |
| Workload power at TT | <= 45.0 mW | 40.4 mW, spares 0.13 mW (at most 0.60 mW with the tree's growth) | sign-off `power`, `goals` |
| Static IR drop per rail | <= 3% | 0.17% | sign-off `ir` |
| Spare cells | about 1,000 in about 40 clusters, every site within about 20 um | 1,276 in 53 clusters, farthest site 19.6 um | `scripts/spare_check.py` |
| SLVT share of cells | <= 32% | 5.2% | `scripts/slvt_share.py` |
| Recurrence stage slack spread at SS | <= 150 ps after routing | 34.5 ps | `scripts/stage_slack.tcl` |
| Loads per recurrence register | <= 24 | 22 | `scripts/recurrence_fanout.py` |
| Placed cells without the spares | <= 82,000 | 80,871 (82,147 with them) | sign-off `placement`, `scripts/cell_classes.py` |
| Hold buffers | <= 3,300 | 2,422 | `scripts/cell_classes.py` |
| SRAM clock gates | met per SRAM | enable setup >= 132.0 ps at SS, hold >= 125.5 ps at FF | `scripts/sram_timing.tcl` |
| Utilization | 52% at the floorplan | release 1.2's floorplan, 55.0% final | `scripts/check_floorplan.py` |
| Die area | <= 40,546 um2 | 245.376 x 165.240 um, release 1.1's outline and pins | sign-off `goals`, `frozen` |
| Full-band DMRS symbol | <= 6,700 cycles | 6,690 | sign-off `bench` |
| Pass-through latency | <= 3 cycles | 2 | testbench |
| Router violations | 0 | 0 | sign-off `routing` |
| DRC, LVS | clean | LVS clean, 0 judged DRC markers on 85 of 425 windows | sign-off `lvs`, `drc` |
| Equivalence of the routed netlist | proved | proved against the doubly patched RTL, spares in the netlist | own checks, sign-off `equiv` |
| Coverage, lines and branches | >= 90% | 98.1%, 96.7% | sign-off `coverage` |
| Mutants caught, all and control | >= 85%, >= 70% | 93%, 90% | sign-off `mutants` |

## Status

| Release | Function | Sign-off |
|---|---|---|
| 1.0 (`ffe5c2e`) | one process noise for both points | SIGNOFF PASS |
| 1.1 (`8b83e62`) | point B's own process noise, as an ECO on release 1.0 | SIGNOFF PASS |
| 1.2 (layout of `b87bd00`) | release 1.1 laid out anew for power and area | SIGNOFF FAIL on its power goal alone |
| 1.3 (layout of `d8d3567`) | release 1.2 with gated SRAM clocks | SIGNOFF PASS |
| 1.4 (layout of `043fd8d`) | release 1.3 laid out again with 1,276 spare cells in 53 clusters | SIGNOFF PASS with the release bars |

Release 1.4's release run, `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of `f7d0dbb` with an empty HOME, rebuilt all five releases to
final DEFs equal to `runs/release_defs.sha256`, and printed:

```
release 1.0: SIGNOFF PASS channel_tracker: 30 passed; not applicable: frozen, antenna, levels, faults
release 1.0 own checks: 9 passed, 0 failed
release 1.1: SIGNOFF PASS channel_tracker_noise: 31 passed; not applicable: antenna, levels, faults
release 1.1 own checks: 9 passed, 0 failed
release 1.2: SIGNOFF FAIL channel_tracker_recovery (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
release 1.2 own checks: 11 passed, 0 failed
```

Then the machine's disk filled up during release 1.3's sign-off, and the
run stopped with errors and no verdict for releases 1.3 and 1.4. Release
1.4's sign-off with the release bars and its own checks were run again
alone in the same unchanged clone: `SIGNOFF PASS channel_tracker_spares:
31 passed; not applicable: antenna, levels, faults`, own checks 16 passed, 0 failed.
Release 1.3's sign-off with the release bars, run after it in the same
clone, gave `SIGNOFF PASS channel_tracker_sram_gating: 31 passed; not applicable: antenna, levels, faults`, own checks not finished at this commit (they passed 14 of 14 in release 1.3's own release run).

Releases 1.0, 1.1, 1.3 and 1.4 are signed off with the release bars,
and release 1.2 is not: its workload power of 59.7 mW misses its goal of
58.0 mW, which stands in `signoff/pending` but fails under the release
bars. See [runs/release_1_4.rst](runs/release_1_4.rst), "Release run".

Open items:

* Release 1.4's release run stopped on a full disk before releases 1.3 and
  1.4 (above). Both were signed off afterwards in its clone, one at a time,
  not by the one `make signoff`, and release 1.3's own checks there had not
  finished at this commit.
* Release 1.4 has 1,276 spare cells in 53 clusters, more than the target
  of about 1,000 in about 40: on this core, the channels between the SRAMs
  and the core's corners need fill clusters to keep every site within
  20 um. Only 26 to 57% of each control module's cells, and 211 of the 597
  control endpoints under 100 ps at SS, lie within 10 um of a low-Vt spare
  cluster, since those clusters stand at the modules' densest spots rather
  than at their tightest endpoints (`make spare-reach`).
* Release 1.4's hold slack at FF is 3.0 ps, under the flow's 5 ps aim, and
  its mean `clk_cfg` arrival at SS is 2.6 ps under its upper bound; no root
  cell of the kit gave more room.
* Release 1.2's power goal (above).
* A mutant in the SRAM wrapper read register (releases 1.3 and 1.4)
  survives sign-off's workload bench, though the locked unit bench
  `tb/unit/wrappers_tb.sv`, which CI runs, catches it; three more survive
  that no input reaches ([runs/mutants.rst](runs/mutants.rst)).
* Release 1.3's own release run's clone moved from `d8d3567` to `0e868a9`
  during the run.
* In every release, DRC runs on 85 of the die's 425 windows and does not
  judge 13 rules (14 in release 1.4, whose one GATE.ACTIVE.S.4 marker lies
  between two logic cells) that stock blocks also break, the SRAMs are
  black boxes with typical-only timing, and LVS extracts no devices.

The release notes list every weakness of each release.

## Building and testing

The test command that CI runs on every landing is `make ci`: the model
tests, the unit benches, the sign-off function checks of releases 1.0, 1.1
and 1.3, release 1.0's flow through scan stitching and release 1.4's
through placement with the scan, equivalence, floorplan and spare checks,
and release 1.3's placement DEF against `runs/ci_defs.sha256`. Releases
1.0 and 1.1 and releases 1.3 and 1.4 run as two groups side by side. On a
clean clone of `d9dfe27` with an empty HOME, beside a sign-off run, it
passed 29 steps and failed none in 939 s.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | rebuilds all five releases to GDS and views, runs the sign-off command and the own checks on each, and compares the final DEFs with `runs/release_defs.sha256` (1.0 to 1.2 from their release runs, 1.3 and 1.4 from the workspace's builds of `d8d3567` and `043fd8d`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make synth`, `place`, `cts`, `route`, `finish`, `views` | release 1.0's synthesis, layout stages and hand-off views in `build/` |
| `make noise-source`, `noise-synth`, `noise-layout`, `noise-views` | release 1.1's patched copy, synthesis, ECO and views in `build/noise/` |
| `make recovery-synth`, `recovery-layout`, `recovery-views` | release 1.2's synthesis, layout and views in `build/recovery/` |
| `make gating-source`, `gating-synth`, `gating-layout`, `gating-views` | release 1.3's doubly patched copy, synthesis, layout and views in `build/sram_gating/` |
| `make spares-place`, `spares-layout`, `spares-views`, `spare-check`, `spare-reach` | release 1.4's layout with spares, views, spare check, and the control slack with the spares' distance, in `build/spares/` |
| `make own-checks`, `own-checks-noise`, `own-checks-recovery`, `own-checks-gating`, `own-checks-spares` | the own checks of releases 1.0 to 1.4 |
| `make equivalence NETLIST=...` | equivalence of a netlist with the RTL (`recovery-equivalence`, `gating-equivalence` for releases 1.2, 1.3) |
| `make check-floorplan` | the floorplan and scan targets on a placed DEF |
| `tb/run_bench.sh` | the top-level testbench runs |
| `python3 model/make_cases.py` | regenerates the test cases from the model |

`make signoff` prints each release's verdict and own checks, then the DEF
comparison (see Status).

`build/` holds every result and is never committed. Each stage is redone
when the content of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off.
`signoff run signoff/channel_tracker.toml` judges release 1.0,
`signoff/channel_tracker_noise.toml` release 1.1,
`signoff/channel_tracker_recovery.toml` release 1.2 and
`signoff/channel_tracker_sram_gating.toml` release 1.3 and
`signoff/channel_tracker_spares.toml` release 1.4, all against the
specification's limits in `signoff/channel_tracker.limits.toml`, and open
items are listed in `signoff/pending`. Verilator, OpenROAD, KLayout and
Python 3 with pytest are also needed. The EDA tools of synthesis,
simulation, layout and the equivalence check, their versions and how to
change them are described in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, arithmetic, schedule, resets and modes |
| [doc/interface.rst](doc/interface.rst) | ports, streams, registers and the outcome where requests meet |
| [doc/plan.rst](doc/plan.rst) | budgets, throughput, floorplan, power, clock tree, scan, releases 1.2 to 1.4 |
| [doc/units.rst](doc/units.rst) | the units and the signals between them |
| [doc/verification.rst](doc/verification.rst) | the model, the test cases and the testbench |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and what covers each |
| [doc/integration.rst](doc/integration.rst) | the hand-off views and what the chip top must provide |
| [doc/release_notes.rst](doc/release_notes.rst) | each release's changes, sign-off and weaknesses |
| [runs/README.rst](runs/README.rst) | every run that decided something, with its record |
