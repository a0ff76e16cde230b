# GONDOLA-SDM

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an 800G coherent DSP, built on ASAP7 for a 1.078 GHz core clock. Every core cycle it takes eight 4D symbols (four 8-bit samples each) from carrier recovery on its west edge and returns seven 6-bit LLRs per symbol to the FEC deinterleaver on its east edge, 9 cycles later and with no stall. Each lane has a 256x256 candidate table, and a 32x46 register file holds the inverse noise variances and LLR scale of each pilot slot. A 32-bit AHB-Lite slave on the 400 MHz fabric clock loads them. The design has two levels: the top `gondola_sdm`, and the demap tile `sdm_tile`, hardened once and placed eight times.

<img src="runs/top_placed.png" alt="top level after placement" height="400">

The top after placement: the eight candidate tables in the west column, the eight tiles beside them, the east output registers (pink) in the east column, and the noise table, table port and AHB slave (red and purple) at mid-height in the feeder channel. The picture is from `make picture LEVEL=gondola_sdm` on the run Top trial placement.

## Targets and results

Figures are from the commit named in each row, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty unless stated. None of them is a sign-off figure yet: see Status.

| Target | Specified | Measured | Run record or run, commit |
|---|---|---|---|
| Core clock, setup, tile | 927.5 ps at SS | WNS +0.3 ps placed (ideal clocks); -0.2 ps after the clock tree, -3.9 ps at global route | Tile trial placement, e15b925; Tile clock tree and global routing, 913929e |
| Core and fabric clocks, setup, top | 927.5 ps and 2.5 ns at SS | WNS +8.3 ps placed (ideal clocks, placed-tile views) | Top trial placement, 913929e |
| Hold | at every corner | tile after the clock tree: +7.3 ps at FF, +22.8 ps at SS; top not yet | Tile clock tree and global routing, 913929e |
| Throughput | 8 symbols per cycle | 8 (FIGURE symbols_per_cycle 8.000) | bench run workload, 32d7c21 |
| Latency | at most 14 cycles, the same for every symbol | 9 cycles in every run, spread 0 | bench, 32d7c21 |
| Tile size | about 27,000 cells | 34,710 cells at synthesis (CANDIDATES 8) | Tile first synthesis, e15b925 |
| Top's own size | about 14,000 cells | 6,979 at synthesis, 13,410 placed with port and repair buffers | Top trial placement, 913929e |
| Tile outline | near-square, 52% starting utilization | 88.78 x 88.78 um, 52.6% at the floorplan | Tile trial placement, e15b925 |
| Top outline | about 4:1, tiles between tables and east registers | 190.19 x 808.38 um (4.25:1) | Top trial placement, 913929e |
| Channels between tiles | at most 12 um | 12.0 um | Top trial placement, 913929e |
| SLVT share | at most 32% at each level | tile 2.7% placed, 10.8% at global route; top 0% placed | as above |
| Routing layers | tile M1 to M6, top signals to M7 | configured so (tile M2 to M6, top M2 to M7), checked by `make check` | Flow checks on bad inputs |
| Static IR drop | 1.0% tile, 2.0% top | not run at sign-off | |
| Sign-off | SIGNOFF PASS at both levels | not reached: `--early` and `--only lock,design,bench,mutants` pass at both levels | `make ci` |

## Status

The design is not signed off. No level has reached a routed database and a full `signoff run` yet.

Closed:
- The specification, the interface, the plan review (R1 to R15) and the integration notes, in `doc/`.
- The reference model, the standard tables and the committed test inputs with their generator.
- The RTL of both levels at full size. CANDIDATES is 8, the value nearest the tile's size estimate at the first synthesis (Tile first synthesis).
- The testbench, whose nine runs pass on the RTL, and the mutant bars at both levels (`make ci`).
- Constraints by mode for both levels, which pass `signoff run --early` at both levels.
- The flow from synthesis through placement at both levels, with stitched chains, and the floorplan and scan check on both placed databases.

Open:
- Clock trees, routing, GDS and the hand-off views. The tile has reached global routing with no overflow, and its detailed routing was converging (116 violations in the ninth pass) when it was stopped (Tile clock tree and global routing); the top has not passed placement.
- The full sign-off at both levels, and with it hold at the top, power, static IR drop, DRC, LVS, gate-level simulation, equivalence and crossings. None of these has been run, so none is claimed. Coverage was run once on the top, outside CI, at commit 218c822: 97.9% of lines and 97.4% of branches. It joins CI at RTL freeze.
- The project's own sign-off scripts: scan shift through every chain, the four-state reset simulation, flat timing across the hierarchy, and the SLVT share. Not written yet.
- RTL freeze. The latency (9) and CANDIDATES (8) are not frozen yet.
- Three mutant survivors, within the bars, that the tool's proof did not settle in its time. None has a test yet, and by reasoning none can be seen at the ports: the table port's request synchronizer with its reset stuck at 1 (the slave raises no request until it has seen the core's reset end, by which time the synchronizer holds the true request), one tile clock gate's test pin inverted (the stage's registers then also load in gaps, but the next stage loads only valid data, so only power changes), and an inverted bit of a partial square that the sum never uses. The reasoning is not a proof.
- Sizes: the tile is 29% over its estimate of 27,000 cells and 88.78 um square against the planned 72 um, so the top is 808 um tall against the planned 700 um. The top's own logic is half its estimate.

Weaknesses seen and not yet mended are listed in each run record. The run records are in `runs/`, with the table of runs.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs Yosys, OpenROAD with OpenSTA, Verilator, KLayout with its Python module, GNU make, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

```
make ci
```

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants` on both levels, the tile's flow through global placement with its constraint, supply, macro and floorplan checks, and `signoff run --early` on the tile's placed database and the top's synthesized netlist. `.ci/run` installs pytest and calls it.

## Building

`make place LEVEL=sdm_tile` and `make place LEVEL=gondola_sdm` rebuild each level from the committed files through placement, one checkpoint per stage under `build/LEVEL/`. A stage reruns when the content of its inputs changes. `make picture LEVEL=...` draws a level's placed layout. The later stages are being added.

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
