# Channel tracker

The channel tracker follows the path gains of two transmission points that
reach a 5G handset with opposite Doppler on a high-speed-train network. For
each receive antenna, layer and 4-PRB bundle it runs a Kalman filter over two
superposed rotating channels, takes its phase steps from the TRS symbols and
its observations from the DMRS symbols, and hands one pair of gains per
context and DMRS symbol to the equalizer. It is one flat ASAP7 macro,
`channel_tracker`, clocked at 983.04 MHz, with eight SRAMs, 82,834 placed
cells and 1,324 spare cells for metal-only changes. Release 1.7 mends two
paths that release 1.6's own mends left open (an idle commit with a TRS
symbol still open, and two close core resets), and is laid out anew as a
drop-in for releases 1.1 to 1.6.

<img src="runs/layout_1_7.png" width="450" alt="Release 1.7's final layout">

The picture is release 1.7's final layout (`make picture` on
`build/mends/layout/6_final.def`, the build of `7c3c637`).
[doc/release_notes.rst](doc/release_notes.rst) gives the history of all
eight releases.

## Results of release 1.7

The figures come from the whole sign-off with `--record` on the
workspace's build of `3e20999`, whose layout is that of `7c3c637`, and from
`make own-checks-mends` ([runs/release_1_7.rst](runs/release_1_7.rst)).

| Target | Limit | Release 1.7 | Check |
|---|---|---|---|
| Function | the two mends on release 1.6 | both new cases and the close-reset sweep fail on release 1.6's RTL and pass on 1.7's; routed netlist proved equal to the fivefold patched RTL | sign-off `equiv`, `rtl`, `bench`, `gatesim`; own `equivalence` |
| Die, core, pins, pin order | release 1.1's | unchanged, LEF byte for byte release 1.6's | sign-off `frozen` |
| Setup and hold, both modes, SS and FF | >= 0 | +54.4 ps (SS), +3.7 ps (FF) | sign-off `slack` |
| Full-band DMRS symbol | <= 6,700 cycles | 6,690, also the first symbol after an enable | sign-off `bench`, testbench check |
| Workload power at TT | <= 45.0 mW | 40.33 mW | sign-off `power`, `goals` |
| Mean clock arrival, clk_core SS/TT/FF | release 1.1's within 10/5/5 ps | 309.5/220.0/170.1 ps (bounds 305.1 to 325.1, 217.2 to 227.2, 164.6 to 174.6) | sign-off `goals`, own `clock_arrival` |
| Mean clock arrival, clk_cfg SS/TT/FF | release 1.1's within 10/5/5 ps | 127.5/88.1/66.6 ps (bounds 118.0 to 138.0, 85.3 to 95.3, 64.2 to 74.2) | sign-off `goals`, own `clock_arrival` |
| Port skew, clk_core at SS | <= 31.7 ps | 21.6 ps | sign-off `goals` |
| Placed cells, spares apart | <= 83,000 | 82,834 (2,270 hold buffers, at most 3,300) | own `cell_classes` |
| Floorplan utilization at the scan stage | 0.517 within 0.02 | 0.539, missed (release 1.6: 0.537) | own `floorplan` |
| Spare cells | about 1,000 | 1,324 in 55 clusters | own `spares` |
| Coverage, mutants | >= 90%, >= 85% and 70% | 98.3% / 96.8%, 93.3% / 90.0% | sign-off `coverage`, `mutants` |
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
| 1.7 (layout of `7c3c637`) | idle end and reset notice mends, laid out anew | SIGNOFF PASS with the release bars |

Releases 1.0 to 1.5 were signed off with the release bars by the release run
of `a70ffb3` ([runs/release_1_5.rst](runs/release_1_5.rst)). Release 1.5's
ECO stage (`eco/status.tcl`, `eco/status_changes.tcl`), its mask list
(`scripts/mask_list.py`), its picture (`scripts/eco_picture.py`) and its
sign-off configuration (`signoff/channel_tracker_status.toml`) stay in the
tree, but the build no longer runs them; `make status-layout`,
`status-views`, `mask-list`, `eco-picture` and `own-checks-status` run them
at commit `564ce86`. Release 1.6 takes release 1.5's function through
`eco/status.patch`, and release 1.7 takes release 1.6's through
`eco/repairs.patch`; release 1.6's layout stays in the build, CI and
`make signoff`.

The whole sign-off of release 1.7 with `--record`, on the workspace's
build of `3e20999`, ran in 2,549 s at `-j 8`:

```
SIGNOFF PASS channel_tracker_mends: 30 passed; not applicable: antenna, levels, faults, record
```

`make own-checks-mends` passed 15 of 16; the floorplan check misses its
utilization target (above). In a clean clone of `3e20999` beside the locked files, with an empty HOME, `make mends-views` rebuilt the layout from the RTL in 623 s to a final DEF equal to `runs/release_defs.sha256`; the clone was then brought to `88faf9f`, which adds only the record, `make mends-views` found nothing to redo, and the sign-off with the release bars gave (2,591 s):

```
SIGNOFF PASS channel_tracker_mends: 31 passed; not applicable: antenna, levels, faults
```

with `lock` and `record` passed. Its own checks in that clone passed 15 of 16, the same floorplan miss.

Open items:

* `make signoff SIGNOFF_FLAGS=--release`, which rebuilds and signs off all
  seven releases, has not run since releases 1.6 and 1.7 joined it; each of
  the two was signed off with the release bars from a clean clone of its
  own.
* Release 1.7's own floorplan check fails: the cell utilization at the scan
  stage is 0.539 against the floorplan's 0.517 within 0.02, since the
  placer's repair added 765 um2 on this netlist (660 um2 on release 1.6's).
* Hold at FF is 3.7 ps (input `pilot_data[94]` to its pin register), under
  the flow's aim of 5 ps.
* Release 1.7's clock-tree settings name three of the tree builder's
  buffers (`mends/settings.tcl`); a new netlist or setting renames them and
  the tree stage then stops with an error.
* The mean `clk_core` arrival at SS is 4.4 ps over its lower bound, and
  `clk_cfg`'s at FF 2.4 ps over its lower bound.
* Tests of the two mends (found while writing them, not run): the idle
  cases enter the idle after a drain only, no case commits after the count
  has already completed or runs the idle case with stalls, and the 300-cycle
  bound of the idle commit is not measured. The close-reset sweep drives the
  synchronized core reset of `config_registers` directly, with 2-cycle
  resets only, and the top-level testbench never reaches the notice's second
  raise.
* A stream must start a new slot after an idle commit; one that continues
  the symbol of the last beat after a change of the symbol map or an
  identity would stop the port, and the model refuses such a case.
* The Doppler estimator's record of written bundles is cleared only by the
  next first TRS symbol, not by a sweep or a slot change as the
  specification says. No case shows a wrong step from it.
* A core reset shorter than a `clk_cfg` period may not reach
  `STATUS.core_reset`, and a read during it returns the values after it.
* `ID` reads 0x4354_0002 as in releases 1.5 and 1.6, so a driver cannot
  tell the three apart.
* Inputs of release 1.6's defect report that no case covers: a pair written
  late (DR-27, Input B), a symbol starting high after a narrow allocation
  (DR-28), commits other than the identities and the symbol map (DR-29);
  DR-30 and DR-32 have one input each. The port check is judged at clock
  edges in a zero-delay simulation, and `est_valid` is judged as a level,
  never as a transfer, during a reset.
* Release 1.7 has 1,324 spare cells in 55 clusters (release 1.6: 1,228 in
  51), more than the target of about 1,000 in about 40; the farthest site
  is 19.99 um from a cluster, against the 20 um reach.
* Release 1.2's workload power of 59.7 mW misses its goal of 58.0 mW, which
  stands in `signoff/pending` and fails under the release bars.
* DRC runs on 85 of the die's 425 windows and does not judge 14 rules that
  stock blocks also break. The SRAMs are black boxes with typical-only
  timing, and LVS extracts no devices.
* Four mutants survive in releases 1.6 and 1.7 (93.3% caught, 90.0% of the
  control mutants): the three that no input reaches in every release, and
  the reset value of the ingress's `trs_any`, which the first beat processed
  after a reset always overwrites
  ([runs/release_1_6.rst](runs/release_1_6.rst)). The busy check at the
  ports misses gaps shorter than a register read.

The release notes list every weakness of each release.

## Building and testing

The test command that CI runs on every landing is `make ci`: the model
tests, the unit benches, the sign-off function checks of releases 1.0, 1.1,
1.3, 1.4, 1.6 and 1.7 (1.6's and 1.7's on their patched copies with their
own unit benches), release 1.0's flow through scan stitching, the flows of
releases 1.4, 1.6 and 1.7 through placement with the scan, equivalence,
floorplan and spare checks, and release 1.3's placement DEF against
`runs/ci_defs.sha256`. The copies of releases 1.6 and 1.7 and release 1.1's
layout are made first, then four groups run side by side. On a clean clone of `88faf9f` with an empty HOME and `CI_THREADS=4`, beside the sign-off with the release bars, it passed 52 steps and failed none in 1,884 s.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | rebuilds releases 1.0 to 1.4, 1.6 and 1.7 to GDS and views, runs the sign-off command and the own checks on each (two lanes side by side), compares the final DEFs with `runs/release_defs.sha256` (1.0 to 1.2 from their release runs, 1.3, 1.4, 1.6 and 1.7 from the workspace's builds of `d8d3567`, `043fd8d`, `15d23b5` and `7c3c637`), and writes the run's time, peak memory and disk use to `build/signoff_resources.txt`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make synth`, `place`, `cts`, `route`, `finish`, `views` | release 1.0's synthesis, layout stages and hand-off views in `build/` |
| `make noise-source`, `noise-synth`, `noise-layout`, `noise-views` | release 1.1's patched copy, synthesis, ECO and views in `build/noise/` |
| `make recovery-synth`, `recovery-layout`, `recovery-views` | release 1.2's synthesis, layout and views in `build/recovery/` |
| `make gating-source`, `gating-synth`, `gating-layout`, `gating-views` | release 1.3's doubly patched copy, synthesis, layout and views in `build/sram_gating/` |
| `make spares-place`, `spares-layout`, `spares-views`, `spare-check`, `spare-reach` | release 1.4's layout with spares, views, spare check, and the control slack with the spares' distance, in `build/spares/` |
| `make repairs-source`, `repairs-synth`, `repairs-place`, `repairs-layout`, `repairs-views` | release 1.6's fourfold patched copy, synthesis, layout and views in `build/repairs/` |
| `make mends-source`, `mends-synth`, `mends-place`, `mends-layout`, `mends-views` | release 1.7's fivefold patched copy, synthesis, layout and views in `build/mends/` |
| `make own-checks`, `own-checks-noise`, `own-checks-recovery`, `own-checks-gating`, `own-checks-spares`, `own-checks-repairs`, `own-checks-mends` | the own checks of releases 1.0 to 1.4, 1.6 and 1.7 |
| `make equivalence NETLIST=...` | equivalence of a netlist with the RTL (`recovery-equivalence`, `gating-equivalence`, `repairs-equivalence`, `mends-equivalence` for releases 1.2, 1.3, 1.6 and 1.7) |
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
`signoff/channel_tracker_spares.toml` release 1.4,
`signoff/channel_tracker_repairs.toml` release 1.6 and
`signoff/channel_tracker_mends.toml` release 1.7, all against the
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
| [doc/plan.rst](doc/plan.rst) | budgets, throughput, floorplan, power, clock tree, scan, releases 1.2 to 1.7 |
| [doc/units.rst](doc/units.rst) | the units and the signals between them |
| [doc/verification.rst](doc/verification.rst) | the model, the test cases and the testbench |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and what covers each |
| [doc/integration.rst](doc/integration.rst) | the hand-off views and what the chip top must provide |
| [doc/release_notes.rst](doc/release_notes.rst) | each release's changes, sign-off and weaknesses |
| [runs/README.rst](runs/README.rst) | every run that decided something, with its record |
