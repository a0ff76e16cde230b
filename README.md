# GONDOLA-SDM

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an 800G coherent DSP, built on ASAP7 for a 1.078 GHz core clock. Every core cycle it takes eight 4D symbols (four 8-bit samples each) from carrier recovery on its west edge and returns seven 6-bit LLRs per symbol to the FEC deinterleaver on its east edge, 9 cycles later and with no stall. Each lane has a 256x256 candidate table, and a 32x46 register file holds the inverse noise variances and LLR scale of each pilot slot. A 32-bit AHB-Lite slave on the 400 MHz fabric clock loads them. The design has two levels: the top `gondola_sdm`, and the demap tile `sdm_tile`, hardened once and placed eight times.

<img src="runs/top_release_1_2_final.png" alt="routed top level" height="400">

The routed top of release 1.2 (`flow/picture.py`, run record Release 1.2): the eight candidate tables in the west column, each centred on its tile at one lane pitch of 95.808 um; in the 12 um feeder channel between them each lane's input registers (cyan and olive) and table registers (red), with the noise table at mid-height; in the east column the AHB slave (purple) and the table port's capture registers (red) at mid-height, and the east output registers (pink) beside each tile. The tile is that of release 1.1.1, whose routed picture is `runs/tile_release_1_1_1_final.png`.

## Targets and results

Release 1.2's layout is that of commit 47c9083, and it is signed off at commit 711d6a2, which adds only the testbench as now given: its `core_reset` run loads every table cell that it reads back, and stops `core_clk` one and eight edges into a core reset. Release 1.2 differs from release 1.1.1 (commit 1a8d371) in one RTL change at the top, CORE_RESET following the core's own reset (specification, Changes after freeze), and in the change stage, which now buffers a register clock pin whose slew its wire sets; the tile's RTL and flow are unchanged. Its build ran in one build folder that started empty. The tile and the top's synthesis were built as the change's commits landed (ec5f98a and ba7ea2a), and `HOME=/nonexistent make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record` at 293fb0d found them current and built the top through detailed routing. On a copy of that folder the stages whose inputs differ at 47c9083, the top's change stage and those after it, ran again at 47c9083, `make checks` passed in every part, and `make handoff` wrote and read back the views of both levels. At 711d6a2 both levels were signed off on that build, once with the record written and once with the release bars: **SIGNOFF PASS sdm_tile** and **SIGNOFF PASS gondola_sdm** (run record Release 1.2). Every stage has the same inputs, by content, at 47c9083 and at 711d6a2, and every stage before the top's change stage the same as at 293fb0d. Releases 1.1.1 and 1.1 (commit 6764b48) stay buildable from their commits, and their columns below are their release runs'. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty unless stated.

| Target | Specified | Release 1.2 (layout 47c9083, signed off at 711d6a2) | Release 1.1.1 (1a8d371, release run) | Release 1.1 (6764b48, release run) |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS sdm_tile (27; 28 with `--release`) | SIGNOFF PASS sdm_tile (27; 28 with `--release`) | SIGNOFF PASS sdm_tile (27; 28 with `--release`) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS gondola_sdm (29; 30 with `--release`) | SIGNOFF PASS gondola_sdm (29; 30 with `--release`) | SIGNOFF PASS gondola_sdm (29; 30 with `--release`) |
| The project's own checks (`make checks`) | all pass | **all passed** | all passed | all but the clock spread |
| Setup, tile | 927.5 ps at SS | +16.2 ps, every mode and corner (sign-off) | +16.2 ps | +16.2 ps |
| Setup, top | 927.5 ps and 2.5 ns at SS | +5.9 ps at SS, on the read-back chain into the table port (sign-off); -1.0 ps on the flow's own 536 ps bound on `core_reset_n` (final stage), +9.2 ps on the global routes (flow) | +8.7 ps; -26.8 ps routed, -6.1 ps on the global routes | +11.1 ps; -20.0 ps routed, -5.9 ps on the global routes |
| Hold | at every corner | tile +8.3 ps at FF; top +6.5 ps at FF (sign-off) | tile +8.3 ps; top +7.9 ps | tile +8.3 ps; top +8.7 ps |
| Flat timing across the hierarchy | met at SS and FF | func setup +5.9 ps at SS, hold +6.5 ps at FF; shift hold +9.4 ps at FF; every mode and corner passes | func setup +8.7 ps at SS, hold +4.9 ps at FF; shift hold +9.6 ps at FF | func setup +11.1 ps at SS, hold +8.3 ps at FF; shift hold +9.7 ps at FF |
| Clock slew at registers | 60 ps at TT | tile 16.9 ps; top 31.5 ps (sign-off) | tile 16.9 ps; top 30.9 ps | tile 16.9 ps; top 34.9 ps |
| Clock at the top's registers, SS and FF | port registers within 36.4 ps of the mean, groups within 50 ps, all within 80 ps (specification, Clock distribution) | **SS 20.5, 41.2, 44.8 ps; FF 21.7, 32.6, 42.2 ps** (`make checks`) | SS 27.7, 43.5, 61.9 ps; FF 21.8, 23.8, 38.1 ps | SS 41.6 (over 36.4), 67.2 (over 50), 75.9 ps; FF 28.2, 56.6 (over 50), 58.7 ps |
| Port-register skew (sign-off) | 46.4 ps | 20.5 ps at SS, 20.1 ps at TT, 21.7 ps at FF | 27.7 ps at SS, 21.4 ps at TT, 21.8 ps at FF | 41.6 ps at SS, 29.8 ps at TT, 28.2 ps at FF |
| Throughput | 8 symbols per cycle | 8, on the RTL and at gate level on the final netlists | 8 | 8 |
| Latency | at most 14 cycles, the same for every symbol | 9 cycles in every run | 9 cycles | 9 cycles |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.21%; top 1.64% on VDD, 1.43% on VSS (sign-off) | tile 0.21%; top 1.59% on VDD, 1.30% on VSS | tile 0.21%; top 1.58% on VDD, 1.20% on VSS |
| Power at TT under the workload | | tile 4.42 mW; top 89.5 mW (sign-off) | tile 4.42 mW; top 90.0 mW | tile 4.42 mW; top 89.1 mW |
| Tile size | about 27,000 cells; at most 26,000 at synthesis in release 1.1 | 25,467 cells at synthesis, 27,253 logic cells routed | the same | the same |
| Top's own size | about 14,000 cells | 15,052 at synthesis, 20,746 logic cells routed, 1,535 of them hold buffers | 14,931 at synthesis, 21,040 routed, 1,805 hold buffers | 14,931 at synthesis, 21,325 routed, 2,271 hold buffers |
| Placed cells in all | about 230,000 | 238,770 logic cells (8 x 27,253 + 20,746), 3.8% over | 239,064, 3.9% over | 239,349, 4.1% over |
| Tile outline | near-square, 52% starting utilization | 76.410 x 83.970 um, 6,416 um2 (1.10:1), 55.5% at global routing | the same | the same |
| Top outline | about 4:1, at most 153,743 um2 | 159.820 x 768.960 um, 122,895 um2 (4.81:1, design review R51) | the same | the same |
| Channels | at most 12 um | 26 facing pairs of hard blocks, largest 11.990 um (own layout check, routed top) | 26 pairs, largest 11.990 um | 26 pairs, largest 11.990 um |
| SLVT share | at most 32% at each level | tile 3.26%; top 5.46% (own layout check) | tile 3.26%; top 5.86% | tile 3.26%; top 5.05% |
| Coverage | 90% of lines and branches | tile 100% of lines and branches; top 99.3% of lines, 99.3% of branches | the same | the same |

## Status

Closed:
- The specification, the interface, the plan review (R1 to R15), three reviews of the changes after freeze (R16 to R37), the findings from the routed top and its rebuilds (L1 to L7), the review of the clock spine (R38 to R43) and the review of release 1.1 (R44 to R52), and the integration notes, in `doc/`.
- The reference model, the standard tables and the committed test inputs with their generator.
- The RTL of both levels at full size, frozen, with the changes after freeze listed with their causes. Release 1.1 changed the tile's weighted terms alone, and release 1.2 the top's CORE_RESET alone (specification, Changes after freeze). An exhaustive test of the tile's 1,048,576 weighted terms runs in CI (`tests/test_distance.py`) and fails on a wrong constant.
- CORE_RESET follows the core's own reset: a register on `core_clk` that the core's reset synchronizer clears at once, brought to `hclk` through an `sdm_sync`, keeps it at 1 until the core has left reset, so a table command sent while `core_clk` is stopped in reset is refused and no longer holds the AHB bus (specification, Resets). The testbench's `core_reset` run, which stops `core_clk` one and eight edges into a core reset, fails on the RTL before the change and passes with it, and catches mutant 103, `core_ready` without its reset; the four-state reset simulation has a power-up case with `core_clk` stopped that fails on the RTL before the change and on that mutant.
- The interface's statements on IDLE in a core reset, the first group after a core reset (the eighth edge), the slave's refusals after `hresetn`, a CMD write of another size, a transfer that ends at the first edge of `hresetn`, and the slowest `core_clk` for the fixed waits (1.71 ns with `hclk` at 2.5 ns).
- The tile at 25,467 cells at synthesis, under the 26,000 aimed at, and at 12 and 16 candidates 30,484 and 35,086 (specification, Sizes; synthesis only, CANDIDATES stays 8).
- The testbench, 11 runs at the top, including a run in `test_mode`, one of the NOISE guard, and a `core_reset` run that stops `core_clk` in reset, passing on the RTL and at gate level on the synthesized and final netlists of both levels; the mutant bars of both levels, with the survivors listed below.
- Release 1.2's layout: both levels routed with no violation, GDS, LEF and Liberty, SIGNOFF PASS at both levels with the record and with the release bars, every part of `make checks` (scan shift through all 20 chains of the top and both of the tile, the four-state reset simulation, the layout checks including the lane offset, flat timing in every mode and corner, and the clock spread at SS and FF), and the hand-off views written and read back (56 passed).
- The clock slew at `east_valid`, which the tree builder had hung 64 um from its leaf driver (61.4 ps at TT against 60 in the first sign-off of release 1.2): the change stage buffers such a pin, and the top's highest clock-pin slew is 31.5 ps (run record Release 1.2).
- The clock-spread targets of the specification, met since release 1.1.1 by a second padding pass on the global routes and a trim of the routed clock by threshold flavour (specification, Clock distribution; design review L7).
- A clean rebuild of release 1.0.1 from c6f3efe (flow of edda667) repeated every figure of its release run (run table).

Open:
- Release 1.2 was not built by one `make signoff` from an empty folder at one commit: its stages ran at ec5f98a, ba7ea2a, 293fb0d and 47c9083, each with the same inputs by content as at 711d6a2 (above).
- The change stage's routing of its new buffers routed every net of the top again in detail (52 minutes), not only the buffer's two nets, after its swaps and clock trim had been judged on the earlier routes; the final figures are the ones judged, and they moved by under a picosecond in setup and hold (run record Release 1.2).
- Placed cells in all are 238,770 against the plan's 230,000, 3.8% over.
- The top is 4.81 times as tall as wide, against about four, since its height follows the eight tables and the outline is not padded (design review R51).
- CANDIDATES stays frozen at 8, where the rule of the specification (Choice of CANDIDATES) would now pick 9 or 10 (design review R52).
- The change stage's hold buffers stay off at the top, where their detailed route stopped on `DRT-1231` in release 1.0.1; the retry that destroys the named net's wires and routes again is not in the flow.
- The clock trim reads the slow corner's late arrivals in the change stage's session of three corners, not the single-corner session of `make clock_spread`, and counts one port register more, since it reads the flow's constraints (run record Tile area recovery, release 1.1, Clock spread).
- Mutant survivors: in the tile, survivor 12 of sign-off's draw, an and-term of a carry-save level stuck at 1 that is equivalent in the logic of a later level (specification, Mutants), with its own test in `tests/test_distance.py`; at the top, survivor 95, the table port's fetch count with its match of the table-access state inverted, which by reasoning clears the count in states that never read it and cannot be seen at the ports; and survivor 3, an inverted bit of a squarer's partial rows that is always 0, which no test can catch (specification, Mutants).
- The memories' timing, power and IR-drop share are estimates from typical-only views, and their layout is missing (integration notes, What the release leaves open).
- Longer comments in the flow scripts that give the reasons for timing exceptions and settings remain.

Weaknesses seen and not yet mended are listed in each run record. The run records are in `runs/`, with the table of runs. The README's figures come from the build of release 1.2 at commit 47c9083 (with the stages before the change stage from 293fb0d, whose inputs are the same) and its sign-off at 711d6a2, except the 1.1.1 and 1.1 columns, which come from the release runs at 1a8d371 and 6764b48.

## RTL freeze

The RTL is frozen: the latency is 9 core cycles and CANDIDATES is 8 (specification, RTL freeze). Coverage runs in CI from the freeze on, and each later RTL change cites the report, review finding or failing test that needs it. Seven changes were made after the freeze, each with its cause (specification, Changes after freeze): five at the top up to release 1.0, in release 1.1 the tile's weighted terms, for its size (specification, Sizes), and in release 1.2 the top's CORE_RESET, for a bus that a table command could hold while `core_clk` was stopped in reset.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs Yosys, OpenROAD with OpenSTA, Verilator, Icarus Verilog 13, KLayout with its Python module, GNU make, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

```
make ci
```

It runs the reference model's tests and the exhaustive test of the tile's weighted terms, the four-state reset simulation on the RTL, with a power-up in which `core_clk` has not yet run, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global placement with its constraint, supply, macro and floorplan checks, and `signoff run --early` on the tile's placed database and the top's synthesized netlist. `.ci/run` installs pytest and calls it.

## Building and sign-off

`make signoff` rebuilds both levels from the committed files to GDS (the tile first, since the top reads its views), runs `signoff run` on the tile and then the top, and then the project's own checks (`make checks`): scan shift through every chain of both final netlists, the four-state reset simulation, the layout checks (SLVT share, size, channels, pin sides) on both final databases, and flat timing of the top with the tiles' netlists and parasitics in every mode and corner. `make handoff` collects GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both levels under `build/handoff/`. A single level is built with `make views gds LEVEL=sdm_tile` or `LEVEL=gondola_sdm`, one checkpoint per stage under `build/LEVEL/`; a stage reruns when the content of its inputs changes. The top's clock is carried by a spine of its own (`flow/gondola_sdm/clock_spine.tcl`) and padded by `flow/gondola_sdm/clock_balance.tcl` after the tree and once more in the global-route stage on its first routes. The top's routed database passes through an engineering-change stage (`make eco`, `flow/eco.tcl`) that trims the routed clock to the specification's targets and mends setup and hold, in both by swapping cells between threshold flavours of one layout, and buffers a register clock pin whose slew its wire sets, routing the buffer's nets again; its report is `build/gondola_sdm/reports/eco_change.rpt`. `make picture LEVEL=... PICTURE_STAGE=final` draws a layout. The top's sign-off feed points, one bump a rail on a 50 um pitch on M9 (`signoff/gondola_sdm.sources.toml`), are generated from its power grid by `make bump_sources LEVEL=gondola_sdm`.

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
