# Channel tracker

The channel tracker follows the path gains of two transmission points that
reach a 5G handset with opposite Doppler on a high-speed-train network. For
each receive antenna, layer and 4-PRB bundle it runs a Kalman filter over two
superposed rotating channels, takes its phase steps from the TRS symbols and
its observations from the DMRS symbols, and hands one pair of gains per
context and DMRS symbol to the equalizer. It is one flat ASAP7 macro,
`channel_tracker`, clocked at 983.04 MHz, with eight SRAMs, 82,684 placed
cells and 1,228 spare cells for metal-only changes. Release 1.6 mends ten
defects of the pilot, commit and reset paths that every earlier release has,
and is laid out anew as a drop-in for releases 1.1 to 1.5.

<img src="runs/layout_1_6.png" width="450" alt="Release 1.6's final layout">

The picture is release 1.6's final layout (`make picture` on
`build/repairs/layout/6_final.def`, the build of `15d23b5`).
[doc/release_notes.rst](doc/release_notes.rst) gives the history of all
seven releases.

## Results of release 1.6

The figures come from the whole sign-off with `--record` and
`make own-checks-repairs` on the workspace's build of `15d23b5`
([runs/release_1_6.rst](runs/release_1_6.rst)).

| Target | Limit | Release 1.6 | Check |
|---|---|---|---|
| Function | the ten repairs on release 1.5 | every new case and check passes on the patched RTL and fails on release 1.5's; routed netlist proved equal to the fourfold patched RTL | sign-off `equiv`, `rtl`, `bench`, `gatesim`; own `equivalence` |
| Die, core, pins, pin order | release 1.1's | unchanged, LEF byte for byte release 1.4's and 1.5's | sign-off `frozen` |
| Setup and hold, both modes, SS and FF | >= 0 | +53.9 ps (SS), +9.0 ps (FF) | sign-off `slack` |
| Full-band DMRS symbol | <= 6,700 cycles | 6,690, also the first symbol after an enable | sign-off `bench`, testbench check |
| Workload power at TT | <= 45.0 mW | 40.17 mW | sign-off `power`, `goals` |
| Mean clock arrival, clk_core SS/TT/FF | release 1.1's within 10/5/5 ps | 315.5/220.7/168.1 ps (bounds 305.1 to 325.1, 217.2 to 227.2, 164.6 to 174.6) | sign-off `goals`, own `clock_arrival` |
| Mean clock arrival, clk_cfg SS/TT/FF | release 1.1's within 10/5/5 ps | 131.6/90.7/68.3 ps (bounds 118.0 to 138.0, 85.3 to 95.3, 64.2 to 74.2) | sign-off `goals`, own `clock_arrival` |
| Port skew, clk_core at SS | <= 31.7 ps | 13.8 ps | sign-off `goals` |
| Placed cells, spares apart | <= 83,000 | 82,684 (1,754 hold buffers, at most 3,300) | own `cell_classes` |
| Spare cells | about 1,000 | 1,228 in 53 clusters | own `spares` |
| Coverage, mutants | >= 90%, >= 85% and 70% | 98.5% / 97.1%, 93.3% / 90.0% | sign-off `coverage`, `mutants` |
| Every other target of the requirements | met | met (30 checks) | sign-off |

## Status

| Release | Function | Sign-off |
|---|---|---|
| 1.0 (`ffe5c2e`) | one process noise for both points | SIGNOFF PASS |
| 1.1 (`8b83e62`) | point B's own process noise, as an ECO on release 1.0 | SIGNOFF PASS |
| 1.2 (layout of `b87bd00`) | release 1.1 laid out anew for power and area | SIGNOFF FAIL on its power goal alone |
| 1.3 (layout of `d8d3567`) | release 1.2 with gated SRAM clocks | SIGNOFF PASS |
| 1.4 (layout of `043fd8d`) | release 1.3 laid out again with 1,276 spare cells in 53 clusters | SIGNOFF PASS with the release bars |
| 1.5 (ECO of `e0fa76a`) | status register fixes, a metal-only ECO on release 1.4 | SIGNOFF PASS with the release bars |
| 1.6 (layout of `15d23b5`) | pilot, commit and reset repairs, laid out anew | SIGNOFF PASS with the release bars |

Releases 1.0 to 1.5 were signed off with the release bars by the release run
of `a70ffb3` ([runs/release_1_5.rst](runs/release_1_5.rst)). Release 1.5's
ECO stage (`eco/status.tcl`, `eco/status_changes.tcl`), its mask list
(`scripts/mask_list.py`), its picture (`scripts/eco_picture.py`) and its
sign-off configuration (`signoff/channel_tracker_status.toml`) stay in the
tree, but the build no longer runs them; `make status-layout`,
`status-views`, `mask-list`, `eco-picture` and `own-checks-status` run them
at commit `564ce86`. Release 1.6 takes release 1.5's function through
`eco/status.patch`.

The whole sign-off of release 1.6 with `--record`, on the workspace's build
of `15d23b5`, ran in 2,155 s at `-j 8` beside its own checks and CI:

```
SIGNOFF PASS channel_tracker_repairs: 30 passed; not applicable: antenna, levels, faults, record
```

`make own-checks-repairs` passed 16 of 16. Then, in a clean clone of
`47055b8` beside the locked files, with an empty HOME, `make repairs-views`
rebuilt the layout from the RTL in 592 s to a final DEF equal to
`runs/release_defs.sha256`, and the sign-off with the release bars gave
(2,074 s):

```
SIGNOFF PASS channel_tracker_repairs: 31 passed; not applicable: antenna, levels, faults
```

with the same figures and `lock` and `record` passed. Its own checks first
failed the two clock arrival checks, since `make own-checks-repairs` did not
build release 1.1's views that they compare with; the target now makes
them first, and the rerun in that clone passed 16 of 16.

Open items:

* `make signoff SIGNOFF_FLAGS=--release`, which rebuilds and signs off all
  six releases, has not run since release 1.6 joined it; release 1.6's own
  sign-off with the release bars ran from a clean clone.
* The mean `clk_cfg` arrival at SS is 6.4 ps under its upper bound and at
  FF 4.1 ps over its lower bound, and `clk_core`'s at SS 9.6 ps under its
  upper bound.
* The register port's placement region pushes other cells out of it: the
  layout holds 9,268 repair cells (5,849 without the region), and 82,684
  placed cells against release 1.6's target of 83,000 (release 1.2's 82,000
  plus the 912 cells of the repairs).
* A commit taken after 2^19 idle cycles while a second TRS symbol is open
  without `pilot_last` closes that symbol under the new configuration; if
  the commit sweeps, the last bundle's product is lost. A stream must start
  a new slot after such a commit; one that continues the symbol of the last
  beat after a change of the symbol map or an identity would stop the port,
  and the model refuses such a case.
* The Doppler estimator's record of written bundles is cleared only by the
  next first TRS symbol, not by a sweep or a slot change as the
  specification says. No case shows a wrong step from it.
* Two core resets within about 30 ns can meet a still-high reset notice
  acknowledge and reopen the status reload window (found by reasoning, not
  simulated). A core reset shorter than a `clk_cfg` period may not reach
  `STATUS.core_reset`, and a read during it returns the values after it.
* `ID` reads 0x4354_0002 as in release 1.5, so a driver cannot tell the two
  releases apart.
* The new cases leave some inputs of the report uncovered: a pair written
  late (DR-27, Input B), a symbol starting high after a narrow allocation
  (DR-28), commits other than the identities and the symbol map (DR-29);
  DR-30 and DR-32 have one input each. The port check is judged at clock
  edges in a zero-delay simulation, and `est_valid` is judged as a level,
  never as a transfer, during a reset.
* Release 1.4 had 1,276 spare cells in 53 clusters and release 1.6 has 1,228
  in 51, more than the target of about 1,000 in about 40.
* Release 1.2's workload power of 59.7 mW misses its goal of 58.0 mW, which
  stands in `signoff/pending` and fails under the release bars.
* DRC runs on 85 of the die's 425 windows and does not judge 14 rules that
  stock blocks also break. The SRAMs are black boxes with typical-only
  timing, and LVS extracts no devices.
* Four mutants survive in release 1.6 (93.3% caught, 90.0% of the control
  mutants): the three that no input reaches in every release, and the reset
  value of the ingress's `trs_any`, which the first beat processed after a
  reset always overwrites ([runs/release_1_6.rst](runs/release_1_6.rst)).
  The busy check at the ports misses gaps shorter than a register read.

The release notes list every weakness of each release.

## Building and testing

The test command that CI runs on every landing is `make ci`: the model
tests, the unit benches, the sign-off function checks of releases 1.0, 1.1,
1.3, 1.4 and 1.6 (1.6's on its patched copy with its own unit benches),
release 1.0's flow through scan stitching, the flows of releases 1.4 and 1.6
through placement with the scan, equivalence, floorplan and spare checks,
and release 1.3's placement DEF against `runs/ci_defs.sha256`. Release 1.6's
copy is made first, then three groups run side by side. On a clean clone of `15d23b5` with an empty HOME and
`CI_THREADS=4`, beside a whole sign-off, it passed 40 steps and failed none
in 2,000 s.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | rebuilds releases 1.0 to 1.4 and 1.6 to GDS and views, runs the sign-off command and the own checks on each (two lanes side by side), compares the final DEFs with `runs/release_defs.sha256` (1.0 to 1.2 from their release runs, 1.3, 1.4 and 1.6 from the workspace's builds of `d8d3567`, `043fd8d` and `15d23b5`), and writes the run's time, peak memory and disk use to `build/signoff_resources.txt`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make synth`, `place`, `cts`, `route`, `finish`, `views` | release 1.0's synthesis, layout stages and hand-off views in `build/` |
| `make noise-source`, `noise-synth`, `noise-layout`, `noise-views` | release 1.1's patched copy, synthesis, ECO and views in `build/noise/` |
| `make recovery-synth`, `recovery-layout`, `recovery-views` | release 1.2's synthesis, layout and views in `build/recovery/` |
| `make gating-source`, `gating-synth`, `gating-layout`, `gating-views` | release 1.3's doubly patched copy, synthesis, layout and views in `build/sram_gating/` |
| `make spares-place`, `spares-layout`, `spares-views`, `spare-check`, `spare-reach` | release 1.4's layout with spares, views, spare check, and the control slack with the spares' distance, in `build/spares/` |
| `make repairs-source`, `repairs-synth`, `repairs-place`, `repairs-layout`, `repairs-views` | release 1.6's fourfold patched copy, synthesis, layout and views in `build/repairs/` |
| `make own-checks`, `own-checks-noise`, `own-checks-recovery`, `own-checks-gating`, `own-checks-spares`, `own-checks-repairs` | the own checks of releases 1.0 to 1.4 and 1.6 |
| `make equivalence NETLIST=...` | equivalence of a netlist with the RTL (`recovery-equivalence`, `gating-equivalence`, `repairs-equivalence` for releases 1.2, 1.3 and 1.6) |
| `make check-floorplan` | the floorplan and scan targets on a placed DEF |
| `tb/run_bench.sh` | the top-level testbench runs |
| `python3 model/make_cases.py` | regenerates the test cases from the model |

`make signoff` prints each release's verdict and own checks, then the DEF
comparison.

`build/` holds every result and is never committed. Each stage is redone
when the content of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off.
`signoff run signoff/channel_tracker.toml` judges release 1.0,
`signoff/channel_tracker_noise.toml` release 1.1,
`signoff/channel_tracker_recovery.toml` release 1.2,
`signoff/channel_tracker_sram_gating.toml` release 1.3,
`signoff/channel_tracker_spares.toml` release 1.4 and
`signoff/channel_tracker_repairs.toml` release 1.6, all against the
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
| [doc/plan.rst](doc/plan.rst) | budgets, throughput, floorplan, power, clock tree, scan, releases 1.2 to 1.6 |
| [doc/units.rst](doc/units.rst) | the units and the signals between them |
| [doc/verification.rst](doc/verification.rst) | the model, the test cases and the testbench |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and what covers each |
| [doc/integration.rst](doc/integration.rst) | the hand-off views and what the chip top must provide |
| [doc/release_notes.rst](doc/release_notes.rst) | each release's changes, sign-off and weaknesses |
| [runs/README.rst](runs/README.rst) | every run that decided something, with its record |
