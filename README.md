# GONDOLA-SDM

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an 800G coherent DSP, built on ASAP7 for a 1.078 GHz core clock. Every core cycle it takes eight 4D symbols (four 8-bit samples each) from carrier recovery on its west edge and returns seven 6-bit LLRs per symbol to the FEC deinterleaver on its east edge, 9 cycles later and with no stall. Each lane has a 256x256 candidate table, and a 32x46 register file holds the inverse noise variances and LLR scale of each pilot slot. A 32-bit AHB-Lite slave on the 400 MHz fabric clock loads them. The design has two levels: the top `gondola_sdm`, and the demap tile `sdm_tile`, hardened once and placed eight times.

<img src="runs/top_rebuild_final.png" alt="routed top level" height="400">

The routed top of the closing build (`flow/picture.py`, run record Top rebuild after freeze, run 3): the eight candidate tables packed in the west column, the eight tiles beside them 11.83 um apart, each lane's feeder and table registers (red) in the 12 um channel between, and in the east column the AHB slave (purple) at mid-height and the east output registers (pink). The tile's routed picture is `runs/tile_final.png`.

## Targets and results

The tile is signed off. The top is not: its closing build (run 3, rebuilt from synthesis after the changes made after RTL freeze) routes without violations and passes every sign-off check but two, hold at FF on four scan hops and the static IR drop. Release 1.0 has not been declared. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty unless stated. The top's figures come from run 3, built from commits b5580f4 (to the clock tree), e1656a1 (global and detailed routing) and c2829e3 (from the change stage on), and judged by sign-off at commit 341e37c; the tile's come from its own run.

| Target | Specified | Measured | Run record or run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS sdm_tile** (27 checks passed, 7 with nothing to judge), on the routed tile of Tile back-end | sign-off rerun at 956a666 (`runs/sdm_tile_signoff_2.txt`); Tile back-end, c51970e (flow) |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF FAIL gondola_sdm**: slack (hold at FF) and ir fail; levels failed because the tile's sign-off record predated the top's RTL changes, and passes since the tile's sign-off was rerun (`--only levels` at 956a666); 26 checks pass, DRC among them | Top rebuild after freeze, run 3 |
| Setup, tile | 927.5 ps at SS | +26.3 ps, every mode and corner (sign-off) | Tile back-end |
| Setup, top | 927.5 ps and 2.5 ns at SS | +5.8 ps at SS (sign-off); -64.8 ps routed before the change stage, +9.1 ps on the global routes (flow) | Top rebuild after freeze, run 3 |
| Hold | at every corner | tile +7.4 ps at FF; top -2.9 ps at FF on 4 of 12,051 endpoints (sign-off, fail) | Tile back-end; Top rebuild after freeze, run 3 |
| Flat timing across the hierarchy | met at SS and FF | top with tiles flattened: func setup -10.6 ps at SS into tile 0's stage clock gates from `core_reset_n`, hold -2.9 ps at FF (fail); shift passes | Top rebuild after freeze, run 3, own check |
| Clock slew at registers | 60 ps at TT | tile 19.8 ps; top 20.5 ps (sign-off) | Tile back-end; Top rebuild after freeze, run 3 |
| Clock at the top's registers | port registers within 36.4 ps of the mean, groups within 50 ps, all within 80 ps (specification, Clock distribution) | 35.3 ps, 38.7 ps, 61.2 ps on the routed top; sign-off's port-register skew 35.3 ps at SS and 37.5 ps at FF against 46.4 ps | `make clock_spread`; Top rebuild after freeze, run 3 |
| Throughput | 8 symbols per cycle | 8, on the RTL and at gate level on the final netlists | sign-off bench and gatesim, run 3 |
| Latency | at most 14 cycles, the same for every symbol | 9 cycles in every run | sign-off bench |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.23%; top 2.12% on VDD and 2.09% on VSS (fail) | Tile back-end; Top rebuild after freeze, run 3 |
| Power | | tile 4.73 mW at TT under the workload (5.34 mW in its first sign-off, whose bench started the workload 1.9 us earlier); top 97.9 mW at TT under the workload, the tiles counted at 5.34 mW each (sign-off) | Tile back-end; Top rebuild after freeze, run 3 |
| Tile size | about 27,000 cells | 34,710 cells at synthesis, 39,932 logic cells routed | Tile back-end |
| Top's own size | about 14,000 cells | 14,764 at synthesis, 22,940 logic cells routed | Top rebuild after freeze, run 3 |
| Placed cells in all | about 230,000 | 342,396 logic cells (8 x 39,932 + 22,940), 49% over, because the tile's 16 weighted-term multipliers alone take about 23,000 cells at any candidate count (specification, Sizes) | Tile back-end; Top rebuild after freeze, run 3 |
| Tile outline | near-square, 52% starting utilization | 88.776 x 88.776 um (frozen), 59.0% routed | Tile back-end |
| Top outline | about 4:1, at most 153,743 um2 | 172.186 x 807.300 um, 139,006 um2 (4.69:1) | Top rebuild after freeze |
| Channels | at most 12 um | 28 facing pairs of hard blocks, largest 12.000 um (own layout check, routed top) | Top rebuild after freeze, run 3 |
| SLVT share | at most 32% at each level | tile 10.3%; top 7.5% (5.0% before the change stage) | Tile back-end; Top rebuild after freeze, run 3 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 97.9% and 98.2% | sign-off coverage |

## Status

The tile is signed off: `signoff run signoff/sdm_tile.toml` ends in `SIGNOFF PASS sdm_tile` on its routed layout, last at commit 956a666, and its own checks pass. That rerun recorded a lower power under the workload (4.73 mW against 5.34 mW); the workload now starts 1.9 us later in the bench, and the cause of the difference has not been looked into. A rebuild of the tile from an empty build folder gave the same netlist, DEF, LEF and Liberty byte for byte, and a GDS and SPEF that differ only in their dates (run record Top rebuild after freeze, run 3).

The top is not signed off. Its closing build (run 3) takes each cause of the previous layout's misses out at its source: no table input is driven across the die, no input port drives a clock-gate enable, no net runs more than 100 um unbuffered, every channel is 12 um or less, the table buses are 32 bits wide, the clock tree is padded and its port registers lie within 35.3 ps of the mean, and every scan chain ends at the flop nearest its port. It routed without a violation in 2 hours, and sign-off passes electrical, setup, clocks, routing, LVS, the bench, gate-level simulation and the mutant bars on it. Three misses remain, each with its cause in the run record and in `signoff/pending`:

- Hold at FF, -2.9 ps on four scan hops whose capture leaf the padded tree clocks 104 ps after the launch leaf at FF. The tree is balanced at SS, and its two halves (the tree builder's tree of clock gates and its tree of free registers) scale apart towards FF, which took 2,225 hold buffers at the tree stage.
- Static IR drop, 2.12% and 2.09% against 2.0%, in the channel at mid-height under the M7 straps that were spread for a routing congestion that is gone.
- Flat timing, -10.6 ps at SS from `core_reset_n` into tile 0's stage clock gates, a path that the tile's timing view passes.

The routed read-back paths to `capture_word` were also 70 ps slower than their global-route estimate, which the change stage covered with SLVT swaps (5.0% to 7.5%).

Closed:
- The specification, the interface, the plan review (R1 to R15) and three reviews of the changes after freeze (R16 to R37), and the integration notes, in `doc/`.
- The reference model, the standard tables and the committed test inputs with their generator.
- The RTL of both levels at full size, frozen, with the changes after freeze listed with their causes.
- The testbench, 11 runs at the top, including a run in `test_mode` and one of the NOISE guard, passing on the RTL and at gate level on the final netlists; the mutant bars of both levels, with the survivors listed below.
- The tile: routed with no violation, GDS, LEF and Liberty, SIGNOFF PASS.
- The top's layout checks (channels, outline, SLVT share, pin sides, table orientation), scan shift through all 20 chains, the four-state reset simulation and the clock-spread targets, on the routed top of run 3.
- The project's own checks, each seen to fail on a damaged input.

Open:
- The top's three misses above. The next build of the top takes the M7 straps over the table column and the channel back to 5.4 um, repairs hold on the global routes with a margin for the FF spread of the scan hops, and shortens the reset's path into the tiles; then sign-off and `make checks`.
- Mutant survivors: an inverted bit of a partial square that the sum never uses, which no input can show at the ports; and survivor 95, the table port's fetch count with its match of the table-access state inverted, which by reasoning clears the count in states that never read it and cannot be seen at the ports (specification, Mutants). Both survived a repeated mutant run at commit 8d37437.
- Release 1.0 has not been declared: it needs one clean `make signoff` that passes at both levels, and `make handoff` on its databases.

Weaknesses seen and not yet mended are listed in each run record. The run records are in `runs/`, with the table of runs. The README is at the commit that changed it last.

## RTL freeze

The RTL is frozen: the latency is 9 core cycles and CANDIDATES is 8 (specification, RTL freeze). Coverage runs in CI from the freeze on, and each later RTL change cites the report, review finding or failing test that needs it. Five changes were made after the freeze, all at the top, each with its cause (specification, Changes after freeze).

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
