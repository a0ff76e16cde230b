#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import icarus
import netlist
from icarus import CheckError

HERE = os.path.dirname(os.path.abspath(__file__))
PERIOD = 10
MARGIN = 64


def arguments():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist of the design")
    source.add_argument("--odb", help="OpenROAD database, written out as a netlist first")
    parser.add_argument("--tile", help="netlist of the hardened tile, for a top that instantiates it")
    parser.add_argument("--tile-cell", default="sdm_tile")
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", help="folder for the bench and logs, by default build/sim_checks/scan_shift_<top>")
    parser.add_argument("--models", help="folder of the kit's cell models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--full", action="store_true",
                        help="simulate every cell, not only the fan-in of the scan inputs, scan enables and clocks")
    return parser.parse_args()


def write_netlist(odb, work, timeout):
    icarus.need_file(odb, "database")
    script = os.path.join(work, "write_netlist.tcl")
    target = os.path.join(work, os.path.splitext(os.path.basename(odb))[0] + ".v")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(odb)}\nwrite_verilog {os.path.abspath(target)}\n")
    command = [icarus.tool("openroad"), "-exit", "-no_init", "-threads", "1", script]
    code, lines, seconds = icarus.run(command, timeout, os.path.join(work, "write_netlist.log"))
    if code != 0 or not os.path.isfile(target):
        raise CheckError(f"openroad could not write {target}, see {work}/write_netlist.log")
    return target


def trace(report, module, bits, blocks, label):
    chains, flop_count, unchained = netlist.trace_chains(module, bits, blocks=blocks)
    for chain in chains:
        if chain.error:
            report.fail(f"{label} chain {chain.bit}: trace: {chain.error}")
    # a synchronizer's first stage can go metastable in operation, so it must not drive scan_out
    for chain in chains:
        if not chain.error and chain.last and re.search(r"_sync\.stage1\b", chain.last):
            report.fail(f"{label} chain {chain.bit}: ends on {chain.last}")
    if unchained:
        report.fail(f"{label}: {len(unchained)} scan flops or tile chains on no chain, e.g. {unchained[0]}")
    report.say(f"{label}: {flop_count} scan flops in the module, "
               f"{sum(c.length for c in chains if not c.error and not c.through)} on its own traced chains")
    return chains, flop_count


def bench(path, module, width, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", "",
             f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
             f"  reg [{width - 1}:0] scan_in;",
             f"  wire [{width - 1}:0] scan_out;",
             "  reg clock;",
             "  integer cycle;", ""]
    connections = []
    for port in module.ports:
        direction, msb, lsb = module.decl[port]
        size = 1 if msb is None else abs(msb - lsb) + 1
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port in ("core_clk", "hclk"):
            value = "clock"
        elif port in ("scan_en", "test_mode", "core_rst_n", "hresetn"):
            value = "1'b1"
        else:
            value = f"{size}'d0"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += ["",
              "  // both clocks together at 100 MHz",
              "  initial clock = 1'b0;",
              f"  always #{PERIOD / 2} clock = ~clock;", "",
              "  // sample, then drive the next bit well before the rising edge",
              "  initial begin",
              "    $readmemb(\"stimulus.mem\", stimulus);",
              "    scan_in = 0;",
              "    #1;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      $display(\"out %0d %b\", cycle, scan_out);",
              "      scan_in = stimulus[cycle];",
              f"      #{PERIOD};",
              "    end",
              "    $display(\"done\");",
              "    $finish;",
              "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def judge(report, label, chain, stimulus, samples, width):
    cycles = len(samples)
    inputs = [row[chain.bit] for row in stimulus]
    outputs = [row[width - 1 - chain.bit] for row in samples]

    def matches(delay, inverted):
        return all(outputs[n] == str(int(inputs[n - delay]) ^ inverted) for n in range(delay, cycles))

    found = [(d, i) for d in range(cycles - MARGIN) for i in (0, 1) if matches(d, i)]
    seen = ", ".join(f"delay {d}{' inverted' if i else ''}" for d, i in found[:3]) or "no delay"
    if chain.error:
        tail = outputs[cycles // 2:]
        shape = "unknown" if any(b not in "01" for b in tail) else "constant" if len(set(tail)) < 2 else "toggling"
        report.fail(f"{label} chain {chain.bit}: simulated output {shape}, follows the input at {seen}")
        return
    window = outputs[chain.length:]
    unknown = [n for n in range(chain.length, cycles) if outputs[n] not in "01"]
    if unknown:
        report.fail(f"{label} chain {chain.bit}: output {outputs[unknown[0]]} at cycle {unknown[0]}, "
                    f"{len(unknown)} unknown samples after {chain.length} cycles")
        return
    if len(set(window)) < 2:
        report.fail(f"{label} chain {chain.bit}: output constant {window[0]} after {chain.length} cycles")
        return
    polarity = "inverted" if chain.inverted else "true"
    if matches(chain.length, chain.inverted):
        report.ok(f"{label} chain {chain.bit}: {chain.length} flops, output {polarity}, "
                  f"delay {chain.length} cycles as traced")
    else:
        report.fail(f"{label} chain {chain.bit}: traced {chain.length} flops {polarity}, "
                    f"simulated output follows the input at {seen}")


def main():
    args = arguments()
    report = icarus.Report(args.report)
    try:
        check(args, report)
    except (CheckError, netlist.NetlistError, OSError) as error:
        report.fail(str(error))
    except Exception as error:
        report.fail(f"internal error: {type(error).__name__}: {error}")
    return report.close("scan_shift")


def check(args, report):
    models = icarus.kit_models(args.models or icarus.default_models())
    icarus.tool("iverilog")
    icarus.tool("vvp")
    support = [icarus.need_file(os.path.join(HERE, name), "support file") for name in ("flop_delay.v", "memory_stubs.v")]
    with open(support[0]) as handle:
        delayed = set(re.findall(r"^module (\w+)_delayed", handle.read(), re.M))
    outputs = netlist.kit_outputs(models)
    outputs.update(netlist.module_outputs(netlist.read_modules(support[1])))

    source = args.netlist or args.odb
    icarus.need_file(source, "netlist" if args.netlist else "database")
    stem = os.path.basename(os.path.dirname(os.path.abspath(source))) + "_" + os.path.splitext(os.path.basename(source))[0]
    work = args.work or os.path.join("build", "sim_checks", "scan_shift_" + re.sub(r"\W", "_", stem))
    os.makedirs(work, exist_ok=True)
    if args.odb:
        source = write_netlist(args.odb, work, args.timeout)
    icarus.need_file(source, "netlist")
    report.say(f"netlist {source}")

    blocks = {}
    needed = {}
    copies = []
    cells = set()
    if args.tile:
        icarus.need_file(args.tile, "tile netlist")
        report.say(f"tile netlist {args.tile}")
        tile_modules = netlist.read_modules(args.tile)
        tile = netlist.top_module(tile_modules, args.tile_cell)
        tile_chains, _ = trace(report, tile, [0, 1], {}, tile.name)
        for chain in tile_chains:
            if not chain.error:
                report.say(f"{tile.name} chain {chain.bit}: {chain.length} flops, "
                           f"{'inverted' if chain.inverted else 'true'} by trace")
        blocks[tile.name] = {chain.bit: chain for chain in tile_chains}
        outputs.update(netlist.module_outputs({tile.name: tile}))
        tile_keep = None
        tile_inputs = [port for port in tile.ports if tile.direction(port) == "input"]
        if not args.full:
            kept, tile_inputs = netlist.shift_cone(tile, outputs, {})
            tile_keep = {tile.name: kept}
        needed[tile.name] = tile_inputs
        copy = os.path.join(work, "tile_sim.v")
        dropped, used = netlist.simulation_copy(args.tile, copy, tile_modules, delayed, tile_keep)
        report.say(f"{dropped} {tile.name} cells left out of the simulation")
        copies.append(copy)
        cells |= used

    modules = netlist.read_modules(source)
    module = netlist.top_module(modules, args.top)
    if module.direction("scan_in") != "input" or module.direction("scan_out") != "output":
        raise CheckError(f"{module.name} has no scan_in and scan_out ports")
    width = len(module.bits("scan_in"))
    if len(module.bits("scan_out")) != width:
        raise CheckError("scan_in and scan_out differ in width")
    chains, flop_count = trace(report, module, list(range(width)), blocks, module.name)
    for chain in chains:
        if chain.through and not chain.error:
            inner = ", ".join(f"{name} chain {bit}" for name, bit, length in chain.through)
            report.say(f"{module.name} chain {chain.bit} passes {inner}")
    keep = None
    if not args.full:
        kept, _ = netlist.shift_cone(module, outputs, needed)
        keep = {module.name: kept}
    copy = os.path.join(work, "design_sim.v")
    dropped, used = netlist.simulation_copy(source, copy, modules, delayed, keep)
    copies.insert(0, copy)
    cells |= used
    report.say(f"{dropped} {module.name} cells left out of the simulation")
    if not args.full:
        report.say("left out are fill cells and every cell outside the fan-in of the scan inputs, "
                   "scan enables and clocks, which cannot change a shift")

    known = set()
    for path in models + support + copies:
        with open(path) as handle:
            known |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    missing = sorted(cells - known)
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:6])}")

    # a broken chain has no length, and its simulation only shows what it does within the others' time
    longest = max([c.length for c in chains if not c.error] or [flop_count])
    cycles = 2 * longest + MARGIN
    generator = random.Random(args.seed)
    stimulus = [[str(generator.getrandbits(1)) for bit in range(width)] for cycle in range(cycles)]
    with open(os.path.join(work, "stimulus.mem"), "w") as handle:
        for row in stimulus:
            handle.write("".join(reversed(row)) + "\n")
    bench(os.path.join(work, "bench.v"), module, width, cycles)
    report.say(f"{cycles} shift cycles of {PERIOD} ns, seed {args.seed}")

    image = os.path.join(work, "bench.vvp")
    sources = [os.path.join(work, "bench.v")] + support + copies + models
    seconds = icarus.compile_bench(sources, image, "scan_shift_bench", args.timeout,
                                   os.path.join(work, "compile.log"))
    report.say(f"compiled in {seconds:.0f} s")
    lines, seconds = icarus.simulate(os.path.abspath(image), args.timeout, os.path.join(work, "simulate.log"), cwd=work)
    report.say(f"simulated in {seconds:.0f} s")

    samples = {}
    done = False
    for line in lines:
        match = re.match(r"^out (\d+) ([01xzXZ]+)$", line)
        if match and len(match.group(2)) == width:
            samples[int(match.group(1))] = match.group(2).lower()
        elif line == "done":
            done = True
        elif not icarus.FINISH.match(line):
            raise CheckError(f"unparsed simulator line: {line}")
    if not done or sorted(samples) != list(range(cycles)):
        raise CheckError(f"simulation ended after {len(samples)} of {cycles} cycles")
    ordered = [samples[n] for n in range(cycles)]
    for chain in chains:
        judge(report, module.name, chain, stimulus, ordered, width)


if __name__ == "__main__":
    sys.exit(main())
