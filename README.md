# GONDOLA-SDM

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an 800G coherent DSP, built on ASAP7 for a 1.078 GHz core clock. Every core cycle it takes eight 4D symbols (four 8-bit samples each) from carrier recovery on its west edge and returns seven 6-bit LLRs per symbol to the FEC deinterleaver on its east edge, 9 cycles later and with no stall. Each lane has a 256x256 candidate table, and a 32x46 register file holds the inverse noise variances and LLR scale of each pilot slot. A 32-bit AHB-Lite slave on the 400 MHz fabric clock loads them. The design has two levels: the top `gondola_sdm`, and the demap tile `sdm_tile`, hardened once and placed eight times.

<img src="runs/top_run5_final.png" alt="routed top level" height="400">

The routed top of run 5 (`flow/picture.py`, run record Top rebuild after freeze, Run 5 and the clock-path steps): the eight candidate tables packed in the west column, the eight tiles beside them 11.83 um apart, each lane's feeder and table registers (red) in the 12 um channel between, and in the east column the AHB slave (purple) at mid-height and the east output registers (pink). The tile's routed picture is `runs/tile_final.png`.

## Targets and results

Both levels are signed off. The tile and the top were built from an empty build folder at commit 87ae547 (run 5), and the top's change stage, final stage, views and GDS were rebuilt by make at commit b943748, whose flow differs from 87ae547 only in that stage. On those databases `signoff run` gives `SIGNOFF PASS sdm_tile` and `SIGNOFF PASS gondola_sdm`, and `make checks` passes on both levels. Release 1.0 has not been declared: its clean `make signoff` from an empty build folder failed in the top's change stage (see Status). Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty unless stated, and come from run 5 with the change stage of b943748.

| Target | Specified | Measured | Run record or run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS sdm_tile** (27 checks passed, record written) | run 5, 87ae547; `runs/sdm_tile_signoff_run5.txt` |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS gondola_sdm** (29 checks passed, record written) | run 5, change stage of b943748; `runs/gondola_sdm_signoff_run5b.txt` |
| Setup, tile | 927.5 ps at SS | +26.3 ps, every mode and corner (sign-off) | run 5 |
| Setup, top | 927.5 ps and 2.5 ns at SS | +7.8 ps at SS (sign-off); -52.2 ps routed before the change stage, -8.5 ps on the global routes (flow) | run 5, b943748 |
| Hold | at every corner | tile +7.4 ps at FF; top +0.4 ps at FF (sign-off) | run 5, b943748 |
| Flat timing across the hierarchy | met at SS and FF | top with tiles flattened: func setup +7.8 ps at SS, hold +0.4 ps at FF; shift hold +0.6 ps at FF; every mode and corner passes | run 5, b943748, `make checks` |
| Clock slew at registers | 60 ps at TT | tile 19.8 ps; top 25.1 ps (sign-off) | run 5, b943748 |
| Clock at the top's registers | port registers within 36.4 ps of the mean, groups within 50 ps, all within 80 ps (specification, Clock distribution) | 23.5 ps, 39.0 ps, 42.7 ps on the routed top; sign-off's port-register skew 23.5 ps at SS and 24.8 ps at FF against 46.4 ps | run 5, b943748, `make checks` |
| Throughput | 8 symbols per cycle | 8, on the RTL and at gate level on the final netlists | sign-off bench and gatesim, run 5 |
| Latency | at most 14 cycles, the same for every symbol | 9 cycles in every run | sign-off bench, run 5 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.20%; top 1.58% on VDD and 1.36% on VSS (sign-off) | run 5, b943748 |
| Power | | tile 4.73 mW at TT under the workload; top 93.2 mW at TT under the workload (sign-off) | run 5, b943748 |
| Tile size | about 27,000 cells | 34,710 cells at synthesis, 39,932 logic cells routed | run 5 |
| Top's own size | about 14,000 cells | 14,764 at synthesis, 23,367 logic cells routed | run 5 |
| Placed cells in all | about 230,000 | 342,823 logic cells (8 x 39,932 + 23,367), 49% over, because the tile's 16 weighted-term multipliers alone take about 23,000 cells at any candidate count (specification, Sizes) | run 5 |
| Tile outline | near-square, 52% starting utilization | 88.776 x 88.776 um (frozen), 59.0% routed | run 5 |
| Top outline | about 4:1, at most 153,743 um2 | 172.186 x 807.300 um, 139,006 um2 (4.69:1) | run 5 |
| Channels | at most 12 um | 28 facing pairs of hard blocks, largest 12.000 um (own layout check, routed top) | run 5, b943748, `make checks` |
| SLVT share | at most 32% at each level | tile 10.30%; top 7.53% (5.1% before the change stage) | run 5, b943748, `make checks` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 97.9% and 98.2% | sign-off coverage |

## Status

Closed:
- The specification, the interface, the plan review (R1 to R15) and three reviews of the changes after freeze (R16 to R37), and the integration notes, in `doc/`.
- The reference model, the standard tables and the committed test inputs with their generator.
- The RTL of both levels at full size, frozen, with the changes after freeze listed with their causes.
- The testbench, 11 runs at the top, including a run in `test_mode` and one of the NOISE guard, passing on the RTL and at gate level on the final netlists; the mutant bars of both levels, with the survivors listed below.
- Both levels signed off (run 5, with the change stage of b943748): routed with no violation, GDS, LEF and Liberty, `SIGNOFF PASS` at each level, and the project's own checks on both: scan shift through all 20 chains of the top and both of the tile, the four-state reset simulation, the layout checks (channels, outline, SLVT share, pin sides, table orientation), the clock-spread targets and flat timing in every mode and corner.
- The project's own checks, each seen to fail on a damaged input.

Open:
- Release 1.0 has not been declared. Its clean run, `make signoff` of b943748 from an empty build folder, failed in the flow: the tile passed sign-off again, but the top's global route came out different from run 5's, and the change stage was killed by the kernel at 49 GB after two capture-side rounds, because each swap that the clock-path steps try reads the routed SPEF again and the memory is not returned (run record Top rebuild after freeze, Release run at b943748). The stage needs parasitics kept across a swap, or a bound on the swaps tried, before the release run is repeated.
- The top's global-route stage does not repeat on one machine at a fixed thread count (run 5 and the release run agree up to the tree stage and part at global routing), so a rebuild of the top is a new sample of its timing, not a replay of run 5.
- The top's hold margin at FF is 0.4 ps. The change stage swaps threshold flavours only and adds no buffer, so the next margin must come from the tree or the scan stitching (run record Top rebuild after freeze, Run 5 and the clock-path steps).
- Mutant survivors: an inverted bit of a partial square that the sum never uses, which no input can show at the ports; and survivor 95, the table port's fetch count with its match of the table-access state inverted, which by reasoning clears the count in states that never read it and cannot be seen at the ports (specification, Mutants). Both survived a repeated mutant run at commit 8d37437.
- The flow scripts have not had a pass for the comment style; a comment change reruns every stage whose script it touches, so it waits for the next rebuild.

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
