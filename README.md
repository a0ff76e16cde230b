# GONDOLA-SDM

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an 800G coherent DSP, built on ASAP7 for a 1.078 GHz core clock. Every core cycle it takes eight 4D symbols (four 8-bit samples each) from carrier recovery on its west edge and returns seven 6-bit LLRs per symbol to the FEC deinterleaver on its east edge, 9 cycles later and with no stall. Each lane has a 256x256 candidate table, and a 32x46 register file holds the inverse noise variances and LLR scale of each pilot slot. A 32-bit AHB-Lite slave on the 400 MHz fabric clock loads them. The design has two levels: the top `gondola_sdm`, and the demap tile `sdm_tile`, hardened once and placed eight times.

<img src="runs/top_release_1_0_1_final.png" alt="routed top level" height="400">

The routed top of release 1.0.1 (`flow/picture.py`, run record Top clock spine, scan groups and repeatable stages, Release run of 1.0.1): the eight candidate tables packed in the west column, the eight tiles beside them 11.83 um apart, each lane's feeder and table registers (red) in the 12 um channel between, and in the east column the AHB slave (purple) at mid-height and the east output registers (pink). The tile's routed picture is `runs/tile_final.png`.

## Targets and results

Release 1.0.1 is commit edda667. Its release run, `make signoff` from a clean clone with build linked to an empty folder, was started three times in that folder on successive commits (fe3e63b, 7d62182, edda667) and reused by hash the stages whose inputs had not changed. At edda667 it gave `SIGNOFF PASS sdm_tile` and `SIGNOFF PASS gondola_sdm`, and `make checks` passed in full. `signoff run --release` on the same databases passed at both levels. `make handoff` wrote and read back the views of both levels (run record Top clock spine, scan groups and repeatable stages, Release run of 1.0.1). Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty unless stated, and all come from that run. The tile's figures are those of release 1.0, to the last digit.

| Target | Specified | Measured | Run record or run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS sdm_tile** (27 checks passed, record written; 28 with `--release`) | release run, edda667 |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS gondola_sdm** (29 checks passed, record written; 30 with `--release`) | release run, edda667 |
| Setup, tile | 927.5 ps at SS | +26.3 ps, every mode and corner (sign-off) | release run |
| Setup, top | 927.5 ps and 2.5 ns at SS | +10.3 ps at SS (sign-off); -10.2 ps routed before the change stage, -8.0 ps on the global routes (flow) | release run |
| Hold | at every corner | tile +7.4 ps at FF; top +8.6 ps at FF (sign-off) | release run |
| Flat timing across the hierarchy | met at SS and FF | func setup +10.3 ps at SS, hold +7.4 ps at FF; shift hold +10.5 ps at FF; every mode and corner passes | release run, `make checks` |
| Clock slew at registers | 60 ps at TT | tile 19.8 ps; top 23.7 ps (sign-off) | release run |
| Clock at the top's registers, SS and FF | port registers within 36.4 ps of the mean, groups within 50 ps, all within 80 ps (specification, Clock distribution) | SS 34.4, 43.6, 66.6 ps; FF 25.9, 34.1, 41.9 ps; sign-off's port-register skew 34.4 ps at SS and 25.9 ps at FF against 46.4 ps | release run, `make checks` |
| Throughput | 8 symbols per cycle | 8, on the RTL and at gate level on the final netlists | sign-off bench and gatesim, release run |
| Latency | at most 14 cycles, the same for every symbol | 9 cycles in every run | sign-off bench, release run |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.20%; top 1.73% (sign-off) | release run |
| Power | | tile 4.73 mW at TT under the workload; top 91.9 mW at TT under the workload (sign-off) | release run |
| Tile size | about 27,000 cells | 34,710 cells at synthesis, 39,932 logic cells routed | release run |
| Top's own size | about 14,000 cells | 14,764 at synthesis, 20,717 logic cells routed, 1,453 of them hold buffers | release run |
| Placed cells in all | about 230,000 | 340,173 logic cells (8 x 39,932 + 20,717), 48% over, because the tile's 16 weighted-term multipliers alone take about 23,000 cells at any candidate count (specification, Sizes) | release run |
| Tile outline | near-square, 52% starting utilization | 88.776 x 88.776 um (frozen), 59.0% at global routing | release run |
| Top outline | about 4:1, at most 153,743 um2 | 172.186 x 807.300 um, 139,006 um2 (4.69:1) | release run |
| Channels | at most 12 um | 28 facing pairs of hard blocks, largest 12.000 um (own layout check, routed top) | release run, `make checks` |
| SLVT share | at most 32% at each level | tile 10.30%; top 5.53% | release run, `make checks` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.3% and 99.2% | sign-off coverage, release run |

## Status

Closed:
- The specification, the interface, the plan review (R1 to R15), three reviews of the changes after freeze (R16 to R37), the findings from the routed top and its rebuilds (L1 to L6) and the review of the clock spine (R38 to R43), and the integration notes, in `doc/`.
- The reference model, the standard tables and the committed test inputs with their generator.
- The RTL of both levels at full size, frozen, with the changes after freeze listed with their causes. Release 1.0.1 changed no RTL.
- The testbench, 11 runs at the top, including a run in `test_mode` and one of the NOISE guard, passing on the RTL and at gate level on the final netlists; the mutant bars of both levels, with the survivors listed below.
- Release 1.0.1 at commit edda667: both levels rebuilt from an empty build folder, routed with no violation, GDS, LEF and Liberty, `SIGNOFF PASS` at each level with and without the release bars, and the project's own checks on both: scan shift through all 20 chains of the top and both of the tile, the four-state reset simulation, the layout checks, the clock-spread targets at SS and FF and flat timing in every mode and corner.
- The top's clock is a spine of its own to one node per lane on each side of the tiles, with the tiles hung on their lanes' nodes; the scan chains follow clock groups. Against release 1.0: hold buffers 1,453 against 3,696, no delay buffer of the tree builder against 156, 98 scan hops between clock branches against 474, routed setup 2.2 ps from its global-route figure against 84 ps, and sign-off hold at FF +8.6 ps against +1.8 ps (run record Top clock spine, scan groups and repeatable stages).
- Repeatability: the global-route stage run twice on one database gave the same database; the cause of the top's spread between rebuilds was `optimize_mirroring` in the tree stage's repair session, which the top leaves out; the release run's placement and tree stage equalled those of builds in other folders, byte for byte in their reports.
- The hand-off views of both levels, written by `make handoff` from the release run's databases and read back (integration notes, Hand-off views).
- The project's own checks, each seen to fail on a damaged input.

Open:
- Release 1.0's verdict on the top did not repeat: a clean rebuild of its flow failed hold at FF by 5.2 ps (run record Top rebuild after freeze, Clean rebuild of release 1.0). Release 1.0.1 is the answer to it. It has been built once; a second clean rebuild of edda667 has not been run.
- The change stage can add a hold buffer beside a capture pin and route its nets again, but on the top that detailed route stopped on a pin without an access point (`DRT-1231`, on `scan_en`, a net it had not touched). The buffers are left out of the top's settings, and the change stage swaps threshold flavours only. The release run left no hold miss: +8.6 ps at FF.
- The change stage's report after its swaps once gave -2,305.6 ps of setup at every corner in run 6, where a fresh session gave -25.6 ps; its cause is not found.
- Setup at SS is +10.3 ps, on the read-back chain into the table port, whose long nets extract about 30% heavier than their estimate. A chain whose flops all lie on one side turns round with one hop of about 700 um (design review R41).
- Mutant survivors: an inverted bit of a partial square that the sum never uses, which no input can show at the ports; and survivor 95, the table port's fetch count with its match of the table-access state inverted, which by reasoning clears the count in states that never read it and cannot be seen at the ports (specification, Mutants). Both survived again in the release run.
- The memories' timing, power and IR-drop share are estimates from typical-only views, and their layout is missing (integration notes, What the release leaves open).
- Longer comments in the flow scripts that give the reasons for timing exceptions and settings remain.

Weaknesses seen and not yet mended are listed in each run record. The run records are in `runs/`, with the table of runs. The README's figures come from the release run at commit edda667.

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

`make signoff` rebuilds both levels from the committed files to GDS (the tile first, since the top reads its views), runs `signoff run` on the tile and then the top, and then the project's own checks (`make checks`): scan shift through every chain of both final netlists, the four-state reset simulation, the layout checks (SLVT share, size, channels, pin sides) on both final databases, and flat timing of the top with the tiles' netlists and parasitics in every mode and corner. `make handoff` collects GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of both levels under `build/handoff/`. A single level is built with `make views gds LEVEL=sdm_tile` or `LEVEL=gondola_sdm`, one checkpoint per stage under `build/LEVEL/`; a stage reruns when the content of its inputs changes. The top's clock is carried by a spine of its own (`flow/gondola_sdm/clock_spine.tcl`) and padded by `flow/gondola_sdm/clock_balance.tcl`. The top's routed database passes through an engineering-change stage (`make eco`, `flow/eco.tcl`) that swaps cells between threshold flavours of one layout, so that no wire changes; its report is `build/gondola_sdm/reports/eco_change.rpt`. `make picture LEVEL=... PICTURE_STAGE=final` draws a layout. The top's sign-off feed points, one bump a rail on a 50 um pitch on M9 (`signoff/gondola_sdm.sources.toml`), are generated from its power grid by `make bump_sources LEVEL=gondola_sdm`.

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
