# Channel tracker

The channel tracker follows the path gains of two transmission points that
reach a 5G handset with opposite Doppler on a high-speed-train network. For
each receive antenna, layer and 4-PRB bundle it runs a Kalman filter over two
superposed rotating channels, takes its phase steps from the TRS symbols and
its observations from the DMRS symbols, and hands one pair of gains per
context and DMRS symbol to the equalizer. It is one flat ASAP7 macro,
`channel_tracker`, clocked at 983.04 MHz, with eight SRAMs, 80,871 placed
cells and 1,276 spare cells for metal-only changes. Release 1.5 is the first
such change: three register-port fixes built from 16 spares and new wires on
release 1.4's layout, so that only metal and via masks change.

<img src="runs/eco_1_5.png" width="450" alt="Release 1.5's wires and used spares over release 1.4's layout">

The picture shows release 1.5's change (`make eco-picture`): new nets in
green, the existing nets it touched in orange and the used spares in
magenta, over release 1.4's cells (final DEF of release 1.5, the build of
`e0fa76a`). [doc/release_notes.rst](doc/release_notes.rst) gives the history
of all six releases.

## Results of release 1.5

The figures come from the whole sign-off with `--record` and
`make own-checks-status` on the workspace's build of `e0fa76a`
([runs/release_1_5.rst](runs/release_1_5.rst)).

| Target | Limit | Release 1.5 | Check |
|---|---|---|---|
| Function | the three changes | `ID` 0x4354_0002, `STATUS.core_was_reset` write-1-to-clear, `STATUS.busy`; routed netlist proved equal to the triply patched RTL | sign-off `equiv`, `rtl`, `bench`; own `equivalence` |
| Base layers, clock tree, ports, pins, pin order, outline | unchanged against release 1.4 | unchanged, LEF byte for byte release 1.4's | sign-off `frozen` |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | sign-off `goals` |
| Nets rerouted | <= 300 | 44 (16 new) | sign-off `goals` |
| Masks that differ from release 1.4 | metal and via only | M1 to M7, V1 to V6; no layer below M1 | own `mask_list` |
| Spares used | listed | 16 gates in clusters c05, c06, c15, c16, c28; 1,260 still tied and open | own `spares` |
| Setup and hold, both modes, SS and FF | >= 0 | +54.8 ps (SS), +3.4 ps (FF); busy path +549 ps at SS on the flow's extraction | sign-off `slack` |
| `est_valid` output budget (510 ps) | met | 199.1 ps of slack at SS (222.4 ps in release 1.4) | sign-off `slack` |
| Workload power at TT | <= 45.0 mW | 40.40 mW | sign-off `power`, `goals` |
| Mean clock arrival, port skew, SRAM gates | release 1.4's bounds | 317.6/221.9/168.2 ps, `clk_cfg` 135.5/92.5/69.0 ps, skew 14.1 ps; gates met | sign-off `goals`, own checks |
| Every other target of the requirements | met | met (30 checks) | sign-off |
| Coverage, mutants | >= 90%, >= 85% and 70% | 98.1% / 96.7%, 93.3% / 95.0% | sign-off `coverage`, `mutants` |

## Status

| Release | Function | Sign-off |
|---|---|---|
| 1.0 (`ffe5c2e`) | one process noise for both points | SIGNOFF PASS |
| 1.1 (`8b83e62`) | point B's own process noise, as an ECO on release 1.0 | SIGNOFF PASS |
| 1.2 (layout of `b87bd00`) | release 1.1 laid out anew for power and area | SIGNOFF FAIL on its power goal alone |
| 1.3 (layout of `d8d3567`) | release 1.2 with gated SRAM clocks | SIGNOFF PASS |
| 1.4 (layout of `043fd8d`) | release 1.3 laid out again with 1,276 spare cells in 53 clusters | SIGNOFF PASS with the release bars |
| 1.5 (ECO of `e0fa76a`) | status register fixes, a metal-only ECO on release 1.4 | SIGNOFF PASS with the release bars |

`make signoff SIGNOFF_FLAGS=--release`, run once from a clean clone of
`a70ffb3` with an empty HOME, built all six releases to final DEFs equal to
`runs/release_defs.sha256` and signed them off in two lanes side by side
in 10,263 s (peak memory 44.4 GB, 30.5 GB of disk):

```
release 1.0: SIGNOFF PASS channel_tracker: 29 passed; not applicable: lock, frozen, antenna, levels, faults
release 1.1: SIGNOFF PASS channel_tracker_noise: 30 passed; not applicable: lock, antenna, levels, faults
release 1.2: SIGNOFF FAIL channel_tracker_recovery (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults
release 1.3: SIGNOFF PASS channel_tracker_sram_gating: 30 passed; not applicable: lock, antenna, levels, faults
release 1.4: SIGNOFF PASS channel_tracker_spares: 30 passed; not applicable: lock, antenna, levels, faults
release 1.5: SIGNOFF PASS channel_tracker_status: 30 passed; not applicable: lock, antenna, levels, faults
```

The own checks passed 9, 9, 11, 14, 16 and 17, with none failed. Releases
1.0, 1.1 and 1.3 to 1.5 are signed off with the release bars; release 1.2
fails its power goal alone. The clone had no locked files beside it, so
`lock` was compared in the workspace only
([runs/release_1_5.rst](runs/release_1_5.rst), "Release run").

Open items:

* Hold slack at FF is 3.4 ps in release 1.5 (3.0 ps in release 1.4), under
  the flow's 5 ps aim; a metal-only change can add no hold buffer. The mean
  `clk_cfg` arrival at SS is 2.5 ps under its upper bound.
* Release 1.4 has 1,276 spare cells in 53 clusters, more than the target of
  about 1,000 in about 40, and its low-Vt clusters stand at the control
  modules' densest spots rather than at their tightest endpoints
  (`make spare-reach`).
* Release 1.2's workload power of 59.7 mW misses its goal of 58.0 mW, which
  stands in `signoff/pending` and fails under the release bars.
* DRC runs on 85 of the die's 425 windows and does not judge 14 rules that
  stock blocks also break. The one GATE.ACTIVE.S.4 marker of releases 1.4
  and 1.5 lies inside a kit AO211x2 cell, which shows it wherever it is
  placed ([runs/release_1_5.rst](runs/release_1_5.rst)). The SRAMs are black
  boxes with typical-only timing, and LVS extracts no devices.
* Three mutants survive that no input reaches, and one in the SRAM wrapper
  is caught only by the locked unit bench ([runs/mutants.rst](runs/mutants.rst)).
  The busy check at the ports misses gaps shorter than a register read.

The release notes list every weakness of each release.

## Building and testing

The test command that CI runs on every landing is `make ci`: the model
tests, the unit benches, the sign-off function checks of releases 1.0, 1.1,
1.3, 1.4 and 1.5 (1.5's on its patched copy with its own unit benches),
release 1.0's flow through scan stitching and release 1.4's through
placement with the scan, equivalence, floorplan and spare checks, and
release 1.3's placement DEF against `runs/ci_defs.sha256`. Three groups run
side by side. On a clean clone of `e0fa76a` with an empty HOME and
`CI_THREADS=4`, beside a whole sign-off, it passed 32 steps and failed none
in 1,335 s.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | rebuilds all six releases to GDS and views, runs the sign-off command and the own checks on each (two lanes side by side), compares the final DEFs with `runs/release_defs.sha256` (1.0 to 1.2 from their release runs, 1.3 to 1.5 from the workspace's builds of `d8d3567`, `043fd8d` and `e0fa76a`), and writes the run's time, peak memory and disk use to `build/signoff_resources.txt`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make synth`, `place`, `cts`, `route`, `finish`, `views` | release 1.0's synthesis, layout stages and hand-off views in `build/` |
| `make noise-source`, `noise-synth`, `noise-layout`, `noise-views` | release 1.1's patched copy, synthesis, ECO and views in `build/noise/` |
| `make recovery-synth`, `recovery-layout`, `recovery-views` | release 1.2's synthesis, layout and views in `build/recovery/` |
| `make gating-source`, `gating-synth`, `gating-layout`, `gating-views` | release 1.3's doubly patched copy, synthesis, layout and views in `build/sram_gating/` |
| `make spares-place`, `spares-layout`, `spares-views`, `spare-check`, `spare-reach` | release 1.4's layout with spares, views, spare check, and the control slack with the spares' distance, in `build/spares/` |
| `make status-source`, `status-synth`, `status-layout`, `status-views`, `mask-list`, `eco-picture` | release 1.5's triply patched copy, its synthesis (the equivalence reference), the ECO on release 1.4's database, views, the mask list and the picture, in `build/status/` |
| `make own-checks`, `own-checks-noise`, `own-checks-recovery`, `own-checks-gating`, `own-checks-spares`, `own-checks-status` | the own checks of releases 1.0 to 1.5 |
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
`signoff/channel_tracker_sram_gating.toml` release 1.3,
`signoff/channel_tracker_spares.toml` release 1.4 and
`signoff/channel_tracker_status.toml` release 1.5, all against the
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
| [doc/plan.rst](doc/plan.rst) | budgets, throughput, floorplan, power, clock tree, scan, releases 1.2 to 1.5 |
| [doc/units.rst](doc/units.rst) | the units and the signals between them |
| [doc/verification.rst](doc/verification.rst) | the model, the test cases and the testbench |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and what covers each |
| [doc/integration.rst](doc/integration.rst) | the hand-off views and what the chip top must provide |
| [doc/release_notes.rst](doc/release_notes.rst) | each release's changes, sign-off and weaknesses |
| [runs/README.rst](runs/README.rst) | every run that decided something, with its record |
