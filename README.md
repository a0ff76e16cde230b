# GONDOLA-SDM

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an 800G coherent DSP, built on ASAP7 for a 1.078 GHz core clock. Every core cycle it takes eight 4D symbols (four 8-bit samples each) from carrier recovery on its west edge and returns seven 6-bit LLRs per symbol to the FEC deinterleaver on its east edge, 9 cycles later and with no stall. Each lane has a 256x256 candidate table, and a 32x46 register file holds the inverse noise variances and LLR scale of each pilot slot. A 32-bit AHB-Lite slave on the 400 MHz fabric clock loads them. The design has two levels: the top `gondola_sdm`, and the demap tile `sdm_tile`, hardened once and placed eight times.

<img src="runs/top_rebuild_global_route.png" alt="top level on its global routes" height="400">

The top on its global routes, rebuilt after freeze (`flow/picture.py`, run Top rebuild after freeze, b7): the eight candidate tables packed in the west column, the eight tiles beside them 11.83 um apart, each lane's feeder and table registers (red) in the 12 um channel between, and in the east column the AHB slave (purple) at mid-height and the east output registers (pink). The routed pictures of the previous netlist's top and of the tile are `runs/top_final.png` and `runs/tile_final.png`.

## Targets and results

The tile is signed off. The top is being rebuilt from synthesis after changes made after RTL freeze (specification, Changes after freeze): a table register set in every lane, a registered RUN in every lane, 32-bit table buses, a floorplan whose every channel is 12 um or less, and a padded clock tree. The rebuild has reached global routing without overflow (run b7); it has not been routed in detail, so the top's sign-off figures below still come from the second layout pass of the previous netlist (flow of 6b84bc3, RTL of 7ed1f2e). Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty unless stated; each row names its run and commit.

| Target | Specified | Measured | Run record or run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS sdm_tile** (26 checks passed, 8 with nothing to judge) | Tile back-end, c51970e (flow), 76ab198 (bench) |
| Sign-off, top | SIGNOFF PASS | **not signed off**. Previous netlist: electrical open, 4 pins over the slew limit; every other check passed. Rebuild: not routed | Top back-end (second layout pass), 6b84bc3; Top rebuild after freeze |
| Core clock, setup, tile | 927.5 ps at SS | +26.3 ps, every mode and corner (sign-off) | Tile back-end |
| Setup, top | 927.5 ps and 2.5 ns at SS | previous netlist +5.0 ps (sign-off); rebuild -28.7 ps on the global routes, one path, a scan chain's end to its port (flow) | Top back-end, 6b84bc3; Top rebuild after freeze, run b7 |
| Hold | at every corner | tile +7.4 ps (sign-off, FF); top, previous netlist +8.0 ps at FF (sign-off); rebuild +6.5 ps at FF on the global routes (flow) | Tile back-end, Top back-end, Top rebuild after freeze |
| Flat timing across the hierarchy | met at SS and FF | previous netlist: func setup -3.6 ps at SS on a lane clock gate's enable from `west_valid` (fail; the enable now comes from a register in the lane), hold +7.4 ps at FF | Top back-end (6b84bc3), own check |
| Clock slew at registers | 60 ps at TT | tile 19.8 ps; top, previous netlist 35.8 ps (sign-off); rebuild 68.8 ps on the global routes (fail, at padded leaves) | Tile back-end, Top back-end, Top rebuild after freeze, run b7 |
| Clock at the top's registers | port registers within 36.4 ps of the mean, groups within 50 ps, all within 80 ps (specification, Clock distribution) | previous netlist, routed: 45.4 ps, 114.3 ps, 114.3 ps (fail); rebuild on the global routes: 28.5 ps, 39.9 ps, 61.5 ps | `make clock_spread`; Top rebuild after freeze, run b7 |
| Throughput | 8 symbols per cycle | 8 (bench on the RTL, and at gate level on the previous netlists) | sign-off bench and gatesim |
| Latency | at most 14 cycles, the same for every symbol | 9 cycles in every run | sign-off bench |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.23%; top, previous netlist 1.41% on VDD and 1.10% on VSS (sign-off) | Tile back-end, Top back-end (6b84bc3) |
| Power | | tile 5.34 mW at TT under the workload; top, previous netlist 94.7 mW at TT (sign-off) | Tile back-end, Top back-end (6b84bc3) |
| Tile size | about 27,000 cells | 34,710 cells at synthesis, 39,932 logic cells routed | Tile back-end |
| Top's own size | about 14,000 cells | rebuild: 14,673 at synthesis, 22,751 logic cells on the global routes | Top rebuild after freeze, run b7 |
| Tile outline | near-square, 52% starting utilization | 88.776 x 88.776 um (frozen), 59.0% routed | Tile back-end |
| Top outline | about 4:1, at most 153,743 um2 | rebuild 172.186 x 807.300 um, 139,006 um2 (4.69:1); previous netlist 190.186 x 808.380 um | Top rebuild after freeze |
| Channels | at most 12 um | rebuild: 28 facing pairs of hard blocks, largest 12.000 um (own layout check); previous layout 30.038 um (fail) | Top rebuild after freeze |
| SLVT share | at most 32% at each level | tile 10.3%; top, previous netlist 20.7%; rebuild 4.4% on the global routes | Tile back-end, Top back-end, Top rebuild after freeze |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 97.9% and 98.2% | sign-off coverage, Bench survivors |

## Status

The tile is signed off: `signoff run signoff/sdm_tile.toml` ends in `SIGNOFF PASS sdm_tile` on its routed layout, and its own checks pass. Its synthesis reads its own RTL files only, so the top's changes leave it as it is.

The top is not signed off. Its second layout pass (previous netlist) passed every sign-off check but electrical, where 4 pins exceeded the slew limit, and missed flat timing by 3.6 ps. The rebuild mends those causes and the causes behind them (run record Top rebuild after freeze): no table input is driven across the die any more, no input port drives a clock-gate enable, no net runs more than 100 um unbuffered, every channel is 12 um or less, and the clock tree is padded to within 44 ps at SS. Its first global routes overflowed on the vertical layers along the 12 um channel, where the 256-bit table buses ran the die's full height; with the buses 32 bits wide the wire halved and global routing ends without overflow, with the port registers within 28.5 ps of the clock's mean. Two misses remain before detailed routing: one scan chain's last flop far from its port, and the clock-pin slew at the padded leaves.

Closed:
- The specification, the interface, the plan review (R1 to R15) and three reviews of the changes after freeze (R16 to R37), and the integration notes, in `doc/`.
- The reference model, the standard tables and the committed test inputs with their generator.
- The RTL of both levels at full size, frozen, with the changes after freeze listed with their causes.
- The testbench, 11 runs at the top, including a run in `test_mode` and one of the NOISE guard, passing on the RTL; the mutant bars of both levels (run records Bench survivors and Bench noise guard), with the survivors listed below.
- The tile: routed with no violation, GDS, LEF and Liberty, SIGNOFF PASS.
- Hand-off views and their read-back (`make handoff`, run record Hand-off views), on the last routed databases.
- The project's own checks, each seen to fail on a damaged input, including the clock-spread check (`make clock_spread`), which fails the previous layout's tree at 45.4 ps against 36.4 ps.

Open:
- The top's rebuild: the end of scan chain 18 near its port, the clock-pin slew at the padded leaves (68.8 ps against 60 ps at TT), detailed routing, the engineering change, sign-off, its static IR drop with the relieved M7, and `make checks` (run record Top rebuild after freeze).
- Hold at FF on the padded tree: the tree is balanced at SS, and its two halves (the tree builder's tree of clock gates and its tree of free registers) scale apart towards FF, by up to about 70 ps, which took 2,175 hold buffers at the tree stage in run b7.
- Mutant survivors: an inverted bit of a partial square that the sum never uses, which no input can show at the ports; and, since the 32-bit buses, survivor 95, the table port's fetch count with its match of the table-access state inverted, which by reasoning clears the count in the other states instead and cannot be seen at the ports (specification, Mutants); the mutant run has not been repeated since the check for it was added.
- Release 1.0 has not been declared: it needs one clean `make signoff` that passes at both levels.

Weaknesses seen and not yet mended are listed in each run record. The run records are in `runs/`, with the table of runs. The figures of this README come from the commits named in each row; the README itself is at the commit that changed it last.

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
