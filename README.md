# Korora-MRE

Korora-MRE is the merge-reuse engine of one HEVC encoder core in an H.264-to-HEVC transcoder.
It scales the H.264 motion field of a source picture to the target picture (1:1 to 2:1 per
axis), builds the HEVC merge list of every 8x8, 16x16 and 32x32 PU of each 64x64 CTU from the
scaled field, measures each candidate's SAD against the current luma, and returns the cheapest
candidate of each PU. It is one flat hard macro on ASAP7 with seven SRAM macros, timed at
889 ps (1.125 GHz) at SS, 0.63 V, 100 C.

![routed layout, run base](runs/base_layout.png)

The picture shows the routed run `base`, drawn from its GDS: M4 blue, M5 light blue, M6 orange,
M7 red, the M8 and M9 power mesh grey.

**Status: not signed off.** The whole `signoff run signoff/mre.toml` on the routed database of
run `base` ends SIGNOFF OPEN: every check that fails is in `signoff/pending` with its figure
(setup -18.6 ps and hold -4.2 ps at SS, clock-pin slew at TT, nine slew pins at FF, two scan
ports without a buffer, six router markers on the clock trunk, and the RTL-to-netlist proof).
The design is flat, so the sign-off timing is its flat timing. The RTL is frozen at commit
d72266c, and the outline with it: die 267.203 x 168.502 um (45,024.2 um2).

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| bit-exact results against the model | all runs | 12 of 12 bench runs pass, on the RTL and on the synthesised and final netlists | `base`, whole sign-off run |
| cycles per CTU, sustained workload | at most 2,048 | 1,996 | bench `test=workload` |
| decision latency | at most 12 cycles | 11 | bench, every run with `dec_ready` high |
| cells | about 48,000 (limit 96,000 planned, 144,000 at synthesis) | 107,476 at synthesis, 2.2 times the estimate, with `SCALER_LANES` = 2; 121,695 placed after the tree and repair | `run5`, `base` |
| starting utilization, aspect | 53%, 1.6:1 | 52.7%, 1.603:1 (core 263.142 x 164.160 um) | `run5`, `make utilization` |
| setup and hold at SS and FF, routed | met in every mode | setup -18.6 ps at SS (5 of 39,500 endpoints); hold -4.2 ps at SS, -0.7 ps at FF (2 endpoints) | `base`, sign-off `slack` |
| insertion delay, skew over every sink | 350 ps, 80 ps | 351.0 ps, 85.7 ps (extracted, SS) | `base`, `make clock_tree` |
| port registers at the mean clock arrival | within 5% of the period | met in every mode and corner | `base`, sign-off `clocks` |
| clock-pin slew at TT | at most 60 ps | 71.7 ps on 15 of 17,960 pins | `base`, sign-off `clocks` |
| signals on M1 to M7, power on M8 and M9 | | met | `base`, sign-off `routing` |
| static IR drop | 2% per rail | 1.53% VDD, 1.35% VSS, at 75.8 mW on the workload (TT), fed at the M9 pins | `base`, sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | met (DRC on 92 of 459 windows) | `base`, sign-off `drc`, `lvs` |
| scan | 16 chains, full scan | 16 chains, 17,956 flops, shift simulation passes on the final database | `base`, `make scan_shift_sim` |
| control outputs after reset | never unknown | none unknown (four-state, gate level) | `base`, `make reset_x_sim` |
| bench coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 29 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| SLVT share | at most 25% | 4.4% | `base`, `make vt_mix` |
| RVT share after recovery | at least 35% | 36.0% in a trial on `base`, which is not closed; standard-cell leakage at TT 263.5 to 238.2 uW | `base_leakage`, `runs/leakage_trial.rst` |

Figures of `base` come from the whole sign-off run recorded in `runs/signoff.csv` and from
the own checks on the same database (`make final-checks`), described in `runs/base.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `mre` |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `tb/` | self-checking testbench and simulation models of the SRAM macros |
| `constraints/` | SDC per mode (`func`, `capture`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface notes, design review |
| `runs/` | run table and run records |

## Tools

The project needs, on the PATH: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 (standard
library only; the layout picture needs KLayout's Python module, found through `PYTHON_EXE`).

## Use

| command | does |
|---|---|
| `make ci` | the test command (28 minutes on a clean checkout, against an aim of 20): model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make test` | bench, coverage and mutants through `signoff` |
| `make model-test` | the model's own checks |
| `make cases` | regenerates `tests/cases/` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow, stage by stage, into `build/flow/` (`FLOW_VARIANT` names a run, `NUM_CORES` the threads); a stage runs again when the content of its inputs changes (`scripts/stage_stamps.py`) |
| `make signoff` | the level from a clean checkout to GDS, the whole `signoff run`, and the own checks on the final database |
| `make final-checks` | the own checks on the final database: four-state reset simulation, floorplan and scan targets, utilization, scan shift through every chain, Vt mix, clock insertion delay and skew |
| `make views` | hand-off views in `build/views/`: GDS, abstract LEF, Liberty at SS and FF (each written in a session of its own), netlist, SPEF, SDC by mode |
| `make eco` | the repair after routing in a variant of its own (`flow/eco.tcl`); its detailed route still stops with DRT-1231, so no run uses it |
| `make leakage` | the RVT swap by slack on a copy of the closed database, in the variant `FLOW_VARIANT`_leakage (`eco/leakage.tcl`), with its final report, GDS and leakage at TT before and after; `make leakage-checks` and `make signoff-leakage-run` judge it |
| `make picture` | the run record's picture from the GDS |
| `make check_floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design |

`build/` is not committed. It may be a link to a cache folder. `make signoff` and `make views`
were not run end to end from a clean checkout: run `base` was built stage by stage from
`run5`'s placement (`runs/base.rst`).
