# GONDOLA-SDM

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an 800G coherent DSP, built on ASAP7 for a 1.078 GHz core clock. Every core cycle it takes eight 4D symbols (four 8-bit samples each) from carrier recovery on its west edge and returns seven 6-bit LLRs per symbol to the FEC deinterleaver on its east edge, 9 cycles later and with no stall. Each lane has a 256x256 candidate table, and a 32x46 register file holds the inverse noise variances and LLR scale of each pilot slot. A 32-bit AHB-Lite slave on the 400 MHz fabric clock loads them. The design has two levels: the top `gondola_sdm`, and the demap tile `sdm_tile`, hardened once and placed eight times.

<img src="runs/top_global_route.png" alt="top level after global routing" height="400"> <img src="runs/tile_final.png" alt="tile, routed" height="200">

Left, the top after global routing (`make picture LEVEL=gondola_sdm PICTURE_STAGE=global_route`, run Top back-end): the eight candidate tables in the west column, the eight tiles beside them, the east output registers (pink) in the east column, and the noise table, table port and AHB slave (red and purple) at mid-height in the feeder channel. Right, the routed tile (`PICTURE_STAGE=final`, run Tile back-end), its flops coloured by pipeline stage.

## Targets and results

Figures are from the commit named in each row, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty unless stated. Sign-off figures come from `signoff run`; flow figures from the flow's own analysis of the same layout.

| Target | Specified | Measured | Run record or run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS sdm_tile** (26 checks passed, 8 with nothing to judge) | Tile back-end, c51970e (flow), 76ab198 (bench) |
| Sign-off, top | SIGNOFF PASS | not run: the top has no routed database (its detailed routing converged to no violation, and the database was lost) | Top back-end, 8ee5bfb |
| Core clock, setup, tile | 927.5 ps at SS | +26.3 ps, every mode and corner (sign-off) | Tile back-end |
| Setup, top | 927.5 ps and 2.5 ns at SS | -24.7 ps after global routing (flow's estimate); sign-off not run | Top back-end |
| Hold | at every corner | tile +7.4 ps (sign-off, FF); top -0.0 ps at FF after global routing (flow's estimate) | Tile back-end, Top back-end |
| Flat timing across the hierarchy | met at SS and FF | on the top's global-route parasitics with the tiles' final netlists and SPEF: func setup -21.9 ps at SS, hold -5.8 ps at FF (fail); shift passes | Top back-end |
| Clock slew at registers | 60 ps at TT | tile 19.8 ps; top 99.3 ps at most after global routing (estimate, over the limit) | Tile back-end, Top back-end |
| Throughput | 8 symbols per cycle | 8 (bench, RTL and gate level) | sign-off bench and gatesim |
| Latency | at most 14 cycles, the same for every symbol | 9 cycles in every run | sign-off bench |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.23% (ideal supplies on its M6 pins); top not run | Tile back-end, Top back-end |
| Power | | tile 5.34 mW at TT under the workload; top not run | Tile back-end, Top back-end |
| Tile size | about 27,000 cells | 34,710 cells at synthesis, 39,932 logic cells routed (33,623 without buffers and ties, sign-off) | Tile back-end |
| Top's own size | about 14,000 cells | 6,979 at synthesis, 16,005 logic cells routed | Top back-end |
| Tile outline | near-square, 52% starting utilization | 88.776 x 88.776 um (frozen), 59.0% routed | Tile back-end |
| Top outline | about 4:1 | 190.186 x 808.380 um (4.25:1) | Top back-end |
| Channels between tiles | at most 12 um | 11.83 to 12.02 um | own layout check |
| SLVT share | at most 32% at each level | tile 10.3%, top 6.2% after global routing | own layout check |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 97.9% and 97.4% | sign-off coverage, 45b7b92 |

## Status

Every figure in this README names the run and the commit that made it, in the table above or beside it.

The tile is signed off: `signoff run signoff/sdm_tile.toml` ends in `SIGNOFF PASS sdm_tile` on its routed layout, and its own checks pass (scan shift through both chains, the four-state reset simulation on RTL and netlist, SLVT share, size and pin sides). The top is not signed off. It has been taken through the clock tree and global routing, with no overflow and a setup miss of 24.7 ps at SS on the global-route estimate; its detailed routing converged to no violation in seven passes, but that database was lost before it was saved (run record Top back-end), so the top has no routed database, GDS, timing views or sign-off run.

Closed:
- The specification, the interface, the plan review (R1 to R15) and the integration notes, in `doc/`.
- The reference model, the standard tables and the committed test inputs with their generator.
- The RTL of both levels at full size, frozen (see RTL freeze).
- The testbench, whose runs pass on the RTL of both levels and on the tile's synthesized and final netlists, and the mutant bars at both levels.
- Constraints by mode for both levels, the views' constraints, and the flow from synthesis to GDS and timing views, run in full on the tile and through detailed routing on the top, with stitched chains, the tables' clock hung on the tree ahead of the registers, and every stage's database kept under `build/`.
- The tile: routed with no violation, GDS, LEF and SS, TT and FF Liberty each written in a session of its own, and SIGNOFF PASS (run record Tile back-end).
- The project's own checks, each seen to fail on a damaged input (Flow checks on bad inputs).

Open:
- The top's detailed routing, to be run again (about 2.5 hours at 8 threads), then its final database, GDS, views, `signoff run signoff/gondola_sdm.toml`, the own checks on its final netlist, and `make handoff`. With it the top-level items of the sign-off: hold, power, static IR drop at the bumps, DRC, LVS, gate-level simulation, equivalence, crossings and the tiles' power in the top's IR report (review finding R15).
- Top timing on the global-route estimate: setup -24.7 ps at SS on the read-back path to `capture_word` (350 um, one net at 663 ps of slew), a lane clock gate's enable from `west_valid`, and clock slew up to 99.3 ps against the 60 ps limit at a few clock pins. The scripted ECO stage on the routed database that these need is not written yet.
- Flat timing on the top's global-route parasitics misses (signoff/pending, key flat_timing): setup -21.9 ps at SS on the core reset into tile 0's stage clock gates, where the tile's timing view and the flat analysis disagree, and hold -5.8 ps at FF on `west_sym` inputs to lane registers.
- The clock tree is the tree builder's, with the tables hung on it by script; the top's registers spread from 334 to 656 ps at SS. An own trunk for the clock gates is the next step.
- Three mutant survivors remain within the bars, without a test: the table port's request synchronizer with its reset stuck at 1, a tile clock gate's test pin inverted, and an inverted bit of a partial square that the sum never uses. By reasoning none can be seen at the ports; the reasoning is not a proof.
- Sizes: the tile is 29% over its estimate of 27,000 cells and 88.78 um square against the planned 72 um, so the top is 808 um tall against the planned 700 um. The top's own logic is half its estimate.

Weaknesses seen and not yet mended are listed in each run record. The run records are in `runs/`, with the table of runs.

## RTL freeze

The RTL is frozen: the latency is 9 core cycles and CANDIDATES is 8 (specification, RTL freeze). Coverage runs in CI from the freeze on, and each later RTL change cites the report, review finding or failing test that needs it. No RTL was changed after the freeze.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs Yosys, OpenROAD with OpenSTA, Verilator, Icarus Verilog 13, KLayout with its Python module, GNU make, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

```
make ci
```

It runs the reference model's tests, the four-state reset simulation on the RTL, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global placement with its constraint, supply, macro and floorplan checks, and `signoff run --early` on the tile's placed database and the top's synthesized netlist. `.ci/run` installs pytest and calls it.

## Building and sign-off

`make signoff` rebuilds both levels from the committed files to GDS (the tile first, since the top reads its views), runs `signoff run` on the tile and then the top, and then the project's own checks (`make checks`): scan shift through every chain of both final netlists, the four-state reset simulation, the layout checks (SLVT share, size, channels, pin sides) on both final databases, and flat timing of the top with the tiles' netlists and parasitics in every mode and corner. `make handoff` collects GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both levels under `build/handoff/`. A single level is built with `make views gds LEVEL=sdm_tile` or `LEVEL=gondola_sdm`, one checkpoint per stage under `build/LEVEL/`; a stage reruns when the content of its inputs changes. `make picture LEVEL=... PICTURE_STAGE=final` draws a layout. The top's sign-off feed points, one bump a rail on a 50 um pitch on M9 (`signoff/gondola_sdm.sources.toml`), are generated from its power grid by `make bump_sources LEVEL=gondola_sdm`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the top-level testbench and the noise table's simulation model |
| `model/` | the bit-exact reference model and the standard tables |
| `tests/` | the model's tests, and test inputs in `tests/cases/` with their generator |
| `constraints/` | SDC by level and mode, and the views' constraints |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `checks/` | the project's own checks: scan shift, four-state reset, layout checks, flat timing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface, the plan review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, sign-off output and `signoff.csv` |
