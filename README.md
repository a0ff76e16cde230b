# GONDOLA-SDM

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an 800G coherent DSP, built on ASAP7 for a 1.078 GHz core clock. Every core cycle it takes eight 4D symbols (four 8-bit samples each) from carrier recovery on its west edge and returns seven 6-bit LLRs per symbol to the FEC deinterleaver on its east edge, 9 cycles later and with no stall. Each lane has a 256x256 candidate table, and a 32x46 register file holds the inverse noise variances and LLR scale of each pilot slot. A 32-bit AHB-Lite slave on the 400 MHz fabric clock loads them. The design has two levels: the top `gondola_sdm`, and the demap tile `sdm_tile`, hardened once and placed eight times.

<img src="runs/top_placed.png" alt="top level after placement" height="480"> <img src="runs/tile_placed.png" alt="tile after placement" width="240">

The top after placement (left): the eight candidate tables in the west column, the eight tiles beside them, the east output registers in the east column, and the noise table, table port and AHB slave at mid-height. The tile (right) with its flip-flops coloured by pipeline edge, west to east. Both pictures are from `make picture` on the runs named below.

## Targets and results

Figures are from the commit named in each row, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty unless stated. None of them is a sign-off figure yet: see Status.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 927.5 ps at SS | TILE_TIMING | runs/tile_backend.rst, COMMIT |
| Top, setup | 927.5 ps at SS | TOP_TIMING | runs/top_trial_placement.rst, COMMIT |
| Hold | at every corner | TILE_HOLD | runs/tile_backend.rst, COMMIT |
| Throughput | 8 symbols per cycle | 8.0 | bench run workload, 082f97d |
| Latency | at most 14 cycles, the same for every symbol | 9 cycles in every run, spread 0 | bench, 082f97d |
| Tile size | about 27,000 cells | 34,710 cells at synthesis (CANDIDATES 8) | runs/tile_first_synthesis.rst, e15b925 |
| Top's own size | about 14,000 cells | TOP_CELLS | runs/top_trial_placement.rst, COMMIT |
| Tile outline | near-square, 52% starting utilization | 88.8 x 88.8 um, 52.6% at the floorplan | runs/tile_trial_placement.rst, e15b925 |
| Top outline | about 4:1, tiles between tables and east registers | TOP_OUTLINE | runs/top_trial_placement.rst, COMMIT |
| Channels between tiles | at most 12 um | 12.0 um | runs/top_trial_placement.rst, COMMIT |
| SLVT share | at most 32% at each level | SLVT_FIGURES | as above |
| Routing layers | tile M1 to M6, top signals to M7 | TILE_ROUTE | runs/tile_backend.rst, COMMIT |
| Static IR drop | 1.0% tile, 2.0% top | not run at sign-off | |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF_STATE | |

## Status

STATUS_TEXT

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs Yosys, OpenROAD with OpenSTA, Verilator, KLayout with its Python module, GNU make, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

```
make ci
```

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants` on both levels, the tile's flow through global placement with its constraint, supply, macro and floorplan checks, and `signoff run --early` on the tile's placed database and the top's synthesized netlist. `.ci/run` installs pytest and calls it.

## Building

`make place LEVEL=sdm_tile` and `make place LEVEL=gondola_sdm` rebuild each level from the committed files through placement, one checkpoint per stage under `build/LEVEL/`. A stage reruns when the content of its inputs changes. BUILD_TEXT

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the top-level testbench and the noise table's simulation model |
| `model/` | the bit-exact reference model and the standard tables |
| `tests/` | the model's tests, and test inputs in `tests/cases/` with their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the specification, the interface, the plan review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
