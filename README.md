# GONDOLA-SDM

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an 800G coherent DSP, built on ASAP7 for a 1.078 GHz core clock. Every core cycle it takes eight 4D symbols (four 8-bit samples each) from carrier recovery on its west edge and returns seven 6-bit LLRs per symbol to the FEC deinterleaver on its east edge, 9 cycles later and with no stall. Each lane has a 256x256 candidate table, and a 32x46 register file holds the inverse noise variances and LLR scale of each pilot slot. A 32-bit AHB-Lite slave on the 400 MHz fabric clock loads them. The design has two levels: the top `gondola_sdm`, and the demap tile `sdm_tile`, hardened once and placed eight times.

<img src="runs/top_release_1_1_1_final.png" alt="routed top level" height="400">

The routed top of release 1.1.1 (`flow/picture.py`, run record Tile area recovery, release 1.1, Release 1.1.1): the eight candidate tables in the west column, each centred on its tile at one lane pitch of 95.808 um; in the 12 um feeder channel between them each lane's input registers (cyan and olive) and table registers (red), with the noise table at mid-height; in the east column the AHB slave (purple) and the table port's capture registers (red) at mid-height, and the east output registers (pink) beside each tile. The tile's routed picture is `runs/tile_release_1_1_1_final.png`.

## Targets and results

Release 1.1.1 is commit 1a8d371. Its release run, `HOME=/nonexistent make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record` from a clean clone with build linked to an empty folder, was run once from start to end at that commit. It gave `SIGNOFF PASS sdm_tile` and `SIGNOFF PASS gondola_sdm`, also under `signoff run --release` on the same databases, `make checks` passed in every part, the clock-spread targets of the specification among them, and `make handoff` wrote and read back the views of both levels (run record Tile area recovery, release 1.1, Release 1.1.1). It differs from release 1.1 (commit 6764b48) in the top's clock alone: a second padding pass in the global-route stage and a trim of the routed clock by threshold flavour in the change stage; the tile is the same, to the last digit of its reports. Release 1.1 passed both sign-offs but missed the clock-spread targets in `make checks`; it and release 1.0.1 (commit edda667) stay buildable from their commits, and their columns below are their release runs'. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty unless stated.

| Target | Specified | Release 1.1.1 (1a8d371, release run) | Release 1.1 (6764b48, release run) | Release 1.0.1 (edda667, release run) |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS sdm_tile** (27 checks passed, record written; 28 with `--release`) | SIGNOFF PASS sdm_tile (27; 28 with `--release`) | SIGNOFF PASS sdm_tile (27; 28 with `--release`) |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS gondola_sdm** (29 checks passed, record written; 30 with `--release`) | SIGNOFF PASS gondola_sdm (29; 30 with `--release`) | SIGNOFF PASS gondola_sdm (29; 30 with `--release`) |
| The project's own checks (`make checks`) | all pass | **all passed** | all but the clock spread | all passed |
| Setup, tile | 927.5 ps at SS | +16.2 ps, every mode and corner (sign-off) | +16.2 ps | +26.3 ps |
| Setup, top | 927.5 ps and 2.5 ns at SS | +8.7 ps at SS, on the read-back chain into the table port (sign-off); -26.8 ps (the flow's own 536 ps bound on `core_reset_n`) routed before the change stage and after it, -6.1 ps on the global routes (flow) | +11.1 ps; -20.0 ps routed, -5.9 ps on the global routes | +10.3 ps; -10.2 ps routed, -8.0 ps on the global routes |
| Hold | at every corner | tile +8.3 ps at FF; top +7.9 ps at FF (sign-off) | tile +8.3 ps; top +8.7 ps | tile +7.4 ps; top +8.6 ps |
| Flat timing across the hierarchy | met at SS and FF | func setup +8.7 ps at SS, hold +4.9 ps at FF; shift hold +9.6 ps at FF; every mode and corner passes | func setup +11.1 ps at SS, hold +8.3 ps at FF; shift hold +9.7 ps at FF | func setup +10.3 ps at SS, hold +7.4 ps at FF |
| Clock slew at registers | 60 ps at TT | tile 16.9 ps; top 30.9 ps (sign-off) | tile 16.9 ps; top 34.9 ps | tile 19.8 ps; top 23.7 ps |
| Clock at the top's registers, SS and FF | port registers within 36.4 ps of the mean, groups within 50 ps, all within 80 ps (specification, Clock distribution) | **SS 27.7, 43.5, 61.9 ps; FF 21.8, 23.8, 38.1 ps** (`make checks`) | SS 41.6 (over 36.4), 67.2 (over 50), 75.9 ps; FF 28.2, 56.6 (over 50), 58.7 ps | SS 34.4, 43.6, 66.6 ps; FF 25.9, 34.1, 41.9 ps |
| Port-register skew (sign-off) | 46.4 ps | 27.7 ps at SS, 21.4 ps at TT, 21.8 ps at FF | 41.6 ps at SS, 29.8 ps at TT, 28.2 ps at FF | 34.4 ps at SS, 25.9 ps at FF |
| Throughput | 8 symbols per cycle | 8, on the RTL and at gate level on the final netlists | 8 | 8 |
| Latency | at most 14 cycles, the same for every symbol | 9 cycles in every run | 9 cycles | 9 cycles |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.21%; top 1.59% on VDD, 1.30% on VSS (sign-off) | tile 0.21%; top 1.58% on VDD, 1.20% on VSS | tile 0.20%; top 1.73% |
| Power at TT under the workload | | tile 4.42 mW; top 90.0 mW (sign-off) | tile 4.42 mW; top 89.1 mW | tile 4.73 mW; top 91.9 mW |
| Tile size | about 27,000 cells; at most 26,000 at synthesis in release 1.1 | **25,467 cells at synthesis**, 27,253 logic cells routed | 25,467 at synthesis, 27,253 routed | 34,710 at synthesis, 39,932 routed |
| Top's own size | about 14,000 cells | 14,931 at synthesis, 21,040 logic cells routed, 1,805 of them hold buffers | 14,931 at synthesis, 21,325 routed, 2,271 hold buffers | 14,764 at synthesis, 20,717 routed, 1,453 hold buffers |
| Placed cells in all | about 230,000 | 239,064 logic cells (8 x 27,253 + 21,040), 3.9% over | 239,349, 4.1% over | 340,173 (48% over) |
| Tile outline | near-square, 52% starting utilization | 76.410 x 83.970 um, 6,416 um2 (1.10:1), 55.5% at global routing | the same | 88.776 x 88.776 um, 7,881 um2, 59.0% |
| Top outline | about 4:1, at most 153,743 um2 | 159.820 x 768.960 um, 122,895 um2 (4.81:1, design review R51) | the same | 172.186 x 807.300 um, 139,006 um2 (4.69:1) |
| Channels | at most 12 um | 26 facing pairs of hard blocks, largest 11.990 um (own layout check, routed top) | 26 pairs, largest 11.990 um | 28 pairs, largest 12.000 um |
| SLVT share | at most 32% at each level | tile 3.26%; top 5.86% (own layout check) | tile 3.26%; top 5.05% | tile 10.30%; top 5.53% |
| Coverage | 90% of lines and branches | tile 100% of lines and branches; top 99.3% of lines, 99.3% of branches | the same | tile 100%, 100%; top 99.3%, 99.2% |

## Status

Closed:
- The specification, the interface, the plan review (R1 to R15), three reviews of the changes after freeze (R16 to R37), the findings from the routed top and its rebuilds (L1 to L7), the review of the clock spine (R38 to R43) and the review of release 1.1 (R44 to R52), and the integration notes, in `doc/`.
- The reference model, the standard tables and the committed test inputs with their generator.
- The RTL of both levels at full size, frozen, with the changes after freeze listed with their causes. Release 1.1 changed the tile's weighted terms alone: radix-4 Booth digits of the squared errors in carry-save levels, bit-exact to the formula for every sample, weight and level (specification, Weighted distances). An exhaustive test of the 1,048,576 terms runs in CI (`tests/test_distance.py`) and fails on a wrong constant.
- The tile at 25,467 cells at synthesis, under the 26,000 aimed at, and at 12 and 16 candidates 30,484 and 35,086 (specification, Sizes; synthesis only, CANDIDATES stays 8).
- The testbench, 11 runs at the top, including a run in `test_mode` and one of the NOISE guard, passing on the RTL and at gate level on the final netlists of release 1.1.1; the mutant bars of both levels, with the survivors listed below.
- Release 1.1.1 at commit 1a8d371: both levels rebuilt from an empty build folder in one run, routed with no violation, GDS, LEF and Liberty, `SIGNOFF PASS` at each level with and without the release bars, every part of `make checks` (scan shift through all 20 chains of the top and both of the tile, the four-state reset simulation, the layout checks including the lane offset, flat timing in every mode and corner, and the clock spread at SS and FF), and the hand-off views written and read back.
- The clock-spread targets of the specification, which release 1.1 missed: the padding runs again on the global-route stage's first routes, and the change stage trims the routed clock by threshold flavour (specification, Clock distribution; design review L7).
- The top's clock spine, scan grouping and repeatable stages of release 1.0.1 are kept: the release run's tile repeated release 1.1's tile to the last digit, and its top's global routes equalled those of a scratch build of the same flow.
- A clean rebuild of release 1.0.1 from c6f3efe (flow of edda667), `make signoff SIGNOFF_CORES=8` from an empty folder once from start to end, repeated every figure of its release run (2 h 26 min, exit status 0; run table).
- The one-sided scan chains' turn of about 700 um is gone: such a chain goes north over every other clock group and back over the rest, and its longest hop was 273 um on the trial placement (design review R41).
- The change stage's report of -2,305.6 ps after its swaps: OpenSTA's per-corner worst slack and total negative slack go astray after the swaps' incremental updates, while the session's paths read right; the report line is dropped, and the final stage reads the figures in a session of its own (run record Tile area recovery, release 1.1).

Open:
- Placed cells in all are 239,064 against the plan's 230,000, 3.9% over.
- The top is 4.81 times as tall as wide, against about four, since its height follows the eight tables and the outline is not padded (design review R51).
- CANDIDATES stays frozen at 8, where the rule of the specification (Choice of CANDIDATES) would now pick 9 or 10 (design review R52).
- The change stage can add a hold buffer beside a capture pin, but its detailed route on the top stopped on `DRT-1231` in release 1.0.1. The retry that destroys the named net's wires and routes again was run on release 1.0.1's top on 4 threads and stopped after 70 minutes in its third pass, to free memory for a release run, before any `DRT-1231`; it was not exercised and is not in the flow. The change stage swaps threshold flavours only.
- The clock trim reads the slow corner's late arrivals in the change stage's session of three corners, not the single-corner session of `make clock_spread`: it read the widest group 1.5 ps wider than the check did, inside its 5 ps margin, and counts one port register more, since it reads the flow's constraints (run record Tile area recovery, release 1.1, Clock spread).
- Mutant survivors: in the tile, survivor 12 of sign-off's draw, an and-term of a carry-save level stuck at 1 that is equivalent in the logic of a later level (specification, Mutants), with its own test in `tests/test_distance.py`; at the top, survivor 95, the table port's fetch count with its match of the table-access state inverted, which by reasoning clears the count in states that never read it and cannot be seen at the ports, and survivor 3, an inverted bit of a squarer's partial rows that is always 0, which no test can catch (specification, Mutants).
- The memories' timing, power and IR-drop share are estimates from typical-only views, and their layout is missing (integration notes, What the release leaves open).
- Longer comments in the flow scripts that give the reasons for timing exceptions and settings remain.

Weaknesses seen and not yet mended are listed in each run record. The run records are in `runs/`, with the table of runs. The README's figures come from the release run of 1.1.1 at commit 1a8d371, except the 1.1 and 1.0.1 columns, which come from the release runs at 6764b48 and edda667.

## RTL freeze

The RTL is frozen: the latency is 9 core cycles and CANDIDATES is 8 (specification, RTL freeze). Coverage runs in CI from the freeze on, and each later RTL change cites the report, review finding or failing test that needs it. Six changes were made after the freeze, each with its cause (specification, Changes after freeze): five at the top up to release 1.0, and in release 1.1 the tile's weighted terms, for its size (specification, Sizes).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs Yosys, OpenROAD with OpenSTA, Verilator, Icarus Verilog 13, KLayout with its Python module, GNU make, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

```
make ci
```

It runs the reference model's tests and the exhaustive test of the tile's weighted terms, the four-state reset simulation on the RTL, with a power-up in which `core_clk` has not yet run, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global placement with its constraint, supply, macro and floorplan checks, and `signoff run --early` on the tile's placed database and the top's synthesized netlist. `.ci/run` installs pytest and calls it.

## Building and sign-off

`make signoff` rebuilds both levels from the committed files to GDS (the tile first, since the top reads its views), runs `signoff run` on the tile and then the top, and then the project's own checks (`make checks`): scan shift through every chain of both final netlists, the four-state reset simulation, the layout checks (SLVT share, size, channels, pin sides) on both final databases, and flat timing of the top with the tiles' netlists and parasitics in every mode and corner. `make handoff` collects GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both levels under `build/handoff/`. A single level is built with `make views gds LEVEL=sdm_tile` or `LEVEL=gondola_sdm`, one checkpoint per stage under `build/LEVEL/`; a stage reruns when the content of its inputs changes. The top's clock is carried by a spine of its own (`flow/gondola_sdm/clock_spine.tcl`) and padded by `flow/gondola_sdm/clock_balance.tcl` after the tree and once more in the global-route stage on its first routes. The top's routed database passes through an engineering-change stage (`make eco`, `flow/eco.tcl`) that trims the routed clock to the specification's targets and mends setup and hold, in both by swapping cells between threshold flavours of one layout, so that no wire changes; its report is `build/gondola_sdm/reports/eco_change.rpt`. `make picture LEVEL=... PICTURE_STAGE=final` draws a layout. The top's sign-off feed points, one bump a rail on a 50 um pitch on M9 (`signoff/gondola_sdm.sources.toml`), are generated from its power grid by `make bump_sources LEVEL=gondola_sdm`.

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
