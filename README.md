# GONDOLA-SDM

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an 800G coherent DSP, built on ASAP7 for a 1.078 GHz core clock. Every core cycle it takes eight 4D symbols (four 8-bit samples each) from carrier recovery on its west edge and returns seven 6-bit LLRs per symbol to the FEC deinterleaver on its east edge, 9 cycles later and with no stall. Each lane has a 256x256 candidate table, and a 32x46 register file holds the inverse noise variances and LLR scale of each pilot slot. A 32-bit AHB-Lite slave on the 400 MHz fabric clock loads them. The design has two levels: the top `gondola_sdm`, and the demap tile `sdm_tile`, hardened once and placed eight times.

<img src="runs/top_final.png" alt="top level, routed" height="400"> <img src="runs/tile_final.png" alt="tile, routed" height="200">

Left, the routed top (`make picture LEVEL=gondola_sdm PICTURE_STAGE=final`, run Top back-end): the eight candidate tables in the west column, the eight tiles beside them, the east output registers (pink) in the east column, and the noise table, table port and AHB slave (red and purple) at mid-height in the feeder channel. Right, the routed tile (`PICTURE_STAGE=final`, run Tile back-end), its flops coloured by pipeline stage.

## Targets and results

Figures are from the commit named in each row, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty unless stated. Sign-off figures come from `signoff run`; flow figures from the flow's own analysis of the same layout.

| Target | Specified | Measured | Run record or run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS sdm_tile** (26 checks passed, 8 with nothing to judge) | Tile back-end, c51970e (flow), 76ab198 (bench) |
| Sign-off, top | SIGNOFF PASS | **not signed off**: electrical open, 4 pins over the slew limit (signoff/pending); every other check passes, hold and clock slew among them. The full run ended in SIGNOFF FAIL only on the two pending rows that no longer failed (slack, clocks), since removed | Top back-end (second layout pass), 6b84bc3 (flow) |
| Core clock, setup, tile | 927.5 ps at SS | +26.3 ps, every mode and corner (sign-off) | Tile back-end |
| Setup, top | 927.5 ps and 2.5 ns at SS | +5.0 ps, every mode and corner (sign-off); -75.5 ps on the routed layout before the engineering change | Top back-end, 6b84bc3 |
| Hold | at every corner | tile +7.4 ps (sign-off, FF); top +8.0 ps at FF, +14.6 ps at TT, +27.8 ps at SS (sign-off) | Tile back-end, Top back-end (6b84bc3) |
| Flat timing across the hierarchy | met at SS and FF | both levels' final netlists and extracted SPEF: func setup -3.6 ps at SS on a lane clock gate's enable from `west_valid` (fail), +153.3 ps at FF; hold +27.3 ps at SS, +7.4 ps at FF; shift passes at SS, TT and FF | Top back-end (6b84bc3), own check |
| Clock slew at registers | 60 ps at TT | tile 19.8 ps; top 35.8 ps, no pin of 2,072 over (sign-off) | Tile back-end, Top back-end (6b84bc3) |
| Throughput | 8 symbols per cycle | 8 (bench, RTL and gate level) | sign-off bench and gatesim |
| Latency | at most 14 cycles, the same for every symbol | 9 cycles in every run | sign-off bench |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.23% (ideal supplies on its M6 pins); top 1.41% on VDD and 1.10% on VSS (sign-off, static, fed at bumps on a 50 um pitch on M9, each tile at its own run's power) | Tile back-end, Top back-end (6b84bc3) |
| Power | | tile 5.34 mW at TT under the workload; top 94.7 mW at TT, each tile at its own 5.34 mW and each candidate table at 5 mW (sign-off) | Tile back-end, Top back-end (6b84bc3) |
| Tile size | about 27,000 cells | 34,710 cells at synthesis, 39,932 logic cells routed (33,623 without buffers and ties, sign-off) | Tile back-end |
| Top's own size | about 14,000 cells | 6,962 at synthesis (sign-off), 16,274 logic cells routed | Top back-end (6b84bc3) |
| Tile outline | near-square, 52% starting utilization | 88.776 x 88.776 um (frozen), 59.0% routed | Tile back-end |
| Top outline | about 4:1 | 190.186 x 808.380 um (4.25:1) | Top back-end |
| Channels between tiles | at most 12 um | 11.83 to 12.02 um | own layout check |
| SLVT share | at most 32% at each level | tile 10.3%, top 20.7% (own layout check on both final databases) | Tile back-end, Top back-end (6b84bc3) |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 97.9% and 97.4% | sign-off coverage, 45b7b92 |

## Status

Every figure in this README names the run and the commit that made it, in the table above or beside it.

The tile is signed off: `signoff run signoff/sdm_tile.toml` ends in `SIGNOFF PASS sdm_tile` on its routed layout, and its own checks pass (scan shift through both chains, the four-state reset simulation on RTL and netlist, SLVT share, size and pin sides). The top is not signed off. Its second layout pass (flow of 6b84bc3) rebuilt the clock tree with short leaf wires, repaired the global routes with margin and without buffer removal, routed with no violation and closed timing by a change of threshold flavours on the routed database. In its sign-off every check passes except electrical, where 4 pins exceed the slew limit (signoff/pending). The full run ended in `SIGNOFF FAIL`, because the pending rows for hold and clock slew no longer failed; they were removed, and a run of slack, clocks and electrical alone on the same layout then passed slack and clocks and left electrical open (`SIGNOFF PARTIAL`, since that run leaves the other checks out).

Closed:
- The specification, the interface, the plan review (R1 to R15) and the integration notes, in `doc/`.
- The reference model, the standard tables and the committed test inputs with their generator.
- The RTL of both levels at full size, frozen (see RTL freeze).
- The testbench, whose ten runs pass on the RTL of both levels and on both levels' synthesized and final netlists (sign-off gate-level simulation, bench of 81ae77c), and the mutant bars at both levels: 29 of 30 at the top and 30 of 30 at the tile (run record Bench survivors). The test plan is in the specification, section Test plan.
- Constraints by mode for both levels, the views' constraints, and the flow from synthesis to GDS and timing views for both levels, with stitched chains, the tables' clock hung on the tree ahead of the registers, an engineering-change stage on the routed database, and every stage's database kept under `build/`.
- The tile: routed with no violation, GDS, LEF and SS, TT and FF Liberty each written in a session of its own, and SIGNOFF PASS (run record Tile back-end).
- The top's layout: detailed routing with no violation, GDS, LEF and timing views; in sign-off setup, hold, clock slew, DRC, LVS, static IR drop at the bumps, power with each tile at its own run's power (review finding R15), routing, grid, crossings and structure pass.
- The project's own checks, each seen to fail on a damaged input (Flow checks on bad inputs); on the final databases scan shift (20 of 20 chains at the top), the four-state reset simulation and the layout checks pass.

Open:
- Top slew, in sign-off: 4 pins over 320 ps at SS (worst 418 ps at `_8972_/A1`) and 2 at TT and FF, read-back multiplexer inputs at the ends of long point-to-point nets whose drivers are already SLVT (signoff/pending). New buffers on these nets cost a full detailed route of the top, about 3 hours, which this pass did not run.
- Flat timing across the hierarchy on the final netlists and SPEF misses setup by 3.6 ps at SS on lane 7's sample clock gate, whose enable comes from `west_valid` (signoff/pending, key flat_timing). The flattened analysis counts the tiles' registers into the mean clock arrival that the input budget starts from, so the input arrives later there than in sign-off, which passes the path. Hold passes at every corner.
- The clock tree is the tree builder's, with the tables hung on it by script and its long wires buffered every 40 um; the top's registers spread from 355 to 625 ps at SS.
- Routed parasitics read the tables' write data 75 to 96 ps slower than the global routes do. Synthesis merges the eight tables' equal write-data registers beside table 0, and the engineering change covers the difference with SLVT cells (top share 20.7%).
- One mutant survivor remains within the bars at the top: an inverted bit of a partial square that is always 0 and whose effect the square's cleared bit 1 removes, so no input can show it. The two other survivors of the last sign-off runs (the RUN synchronizer's second flop without its reset, reported as the request synchronizer's, and a tile clock gate's test pin inverted) are now caught by the `test_mode` run.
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

`make signoff` rebuilds both levels from the committed files to GDS (the tile first, since the top reads its views), runs `signoff run` on the tile and then the top, and then the project's own checks (`make checks`): scan shift through every chain of both final netlists, the four-state reset simulation, the layout checks (SLVT share, size, channels, pin sides) on both final databases, and flat timing of the top with the tiles' netlists and parasitics in every mode and corner. `make handoff` collects GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both levels under `build/handoff/`. A single level is built with `make views gds LEVEL=sdm_tile` or `LEVEL=gondola_sdm`, one checkpoint per stage under `build/LEVEL/`; a stage reruns when the content of its inputs changes. The top's routed database passes through an engineering-change stage (`make eco`, `flow/eco.tcl`) that swaps cells between threshold flavours of one layout, so that no wire changes; its report is `build/gondola_sdm/reports/eco_change.rpt`. `make picture LEVEL=... PICTURE_STAGE=final` draws a layout. The top's sign-off feed points, one bump a rail on a 50 um pitch on M9 (`signoff/gondola_sdm.sources.toml`), are generated from its power grid by `make bump_sources LEVEL=gondola_sdm`.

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
