#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import icarus
import netlist
from icarus import CheckError

HERE = os.path.dirname(os.path.abspath(__file__))

# periods and reset timing in ps
CORE_PERIOD = 927.5
HCLK_PERIOD = 2500.0
RESET_FALL = 100.0
RESET_CORE_EDGES = 30
RESET_HCLK_EDGES = 12
RUN_AFTER = 120000.0

# power-up with core_clk stopped: core_rst_n rises at this hclk edge count, STATUS is read twice,
# and core_clk starts between the reads
STOPPED_RELEASE_EDGE = 20
STOPPED_FIRST_READ = 34
STOPPED_CLOCK_START = 40
STOPPED_SECOND_READ = 70
STATUS_ADDRESS = 0x004

# ports and idle values
TOP_PORTS = [
    ("core_clk", "input", 1, "clock"), ("core_rst_n", "input", 1, "reset"),
    ("hclk", "input", 1, "clock"), ("hresetn", "input", 1, "reset"),
    ("west_sym", "input", 256, 0), ("west_valid", "input", 1, 0), ("west_slot", "input", 5, 0),
    ("east_llr", "output", 336, None), ("east_valid", "output", 1, None),
    ("ahb_hsel", "input", 1, 0), ("ahb_haddr", "input", 12, 0), ("ahb_htrans", "input", 2, 0),
    ("ahb_hwrite", "input", 1, 0), ("ahb_hsize", "input", 3, 2), ("ahb_hwdata", "input", 32, 0),
    ("ahb_hready", "input", 1, 1), ("ahb_hreadyout", "output", 1, None), ("ahb_hresp", "output", 1, None),
    ("ahb_hrdata", "output", 32, None),
    ("scan_en", "input", 1, 0), ("test_mode", "input", 1, 0),
    ("scan_in", "input", 20, 0), ("scan_out", "output", 20, None),
]


def tile_ports(candidates):
    return [
        ("core_clk", "input", 1, "clock"), ("core_rst_n", "input", 1, "reset"),
        ("west_valid", "input", 1, 0), ("west_sym", "input", 32, 0),
        ("west_cand", "input", 16 * candidates, 0), ("west_noise", "input", 46, 0),
        ("east_llr", "output", 42, None), ("east_valid", "output", 1, None),
        ("scan_en", "input", 1, 0), ("test_mode", "input", 1, 0),
        ("scan_in", "input", 2, 0), ("scan_out", "output", 2, None),
    ]


# checked outputs, their idle value and the first rising edge after the reset falls from which it holds
TOP_CHECKS = [
    ("hclk", "ahb_hreadyout", 1, 1, 1),
    ("hclk", "ahb_hresp", 1, 0, 1),
    ("hclk", "ahb_hrdata", 32, 0, 1),
    ("core_clk", "east_valid", 1, 0, 3),
]
TILE_CHECKS = [
    ("core_clk", "east_valid", 1, 0, 1),
]
RESETS = {"core_clk": "core_rst_n", "hclk": "hresetn"}
PERIODS = {"core_clk": CORE_PERIOD, "hclk": HCLK_PERIOD}


def arguments():
    parser = argparse.ArgumentParser(description="four-state reset simulation: no control output unknown after reset")
    parser.add_argument("--rtl", default="rtl", help="folder of the design's RTL")
    parser.add_argument("--regfile", default="tb/fakeregfile_32x46.v", help="model of the noise table macro")
    parser.add_argument("--ram", default=os.path.join(HERE, "fakeram7_256x256.v"), help="model of the candidate table macro")
    parser.add_argument("--netlist", help="gate-level netlist of the tile, checked as well when given")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", default=os.path.join("build", "sim_checks", "reset_xcheck"))
    parser.add_argument("--models", help="folder of the kit's cell models")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    return parser.parse_args()


# core_rst_n rises between two edges, hresetn just after an edge as AHB requires
def release_times(clocks):
    times = {}
    if "core_clk" in clocks:
        times["core_rst_n"] = CORE_PERIOD / 2 + (RESET_CORE_EDGES - 1) * CORE_PERIOD + 300
    if "hclk" in clocks:
        times["hresetn"] = HCLK_PERIOD / 2 + (RESET_HCLK_EDGES - 1) * HCLK_PERIOD + 100
    return times


def bench(path, top, ports, checks):
    clocks = sorted({name for name, direction, width, idle in ports if idle == "clock"})
    resets = [name for name, direction, width, idle in ports if idle == "reset"]
    releases = release_times(clocks)
    lines = ["`timescale 1ps/1fs", "", "module reset_bench;", ""]
    for name, direction, width, idle in ports:
        size = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {size}{name};")
    lines += [f"  integer {clock}_edges;" for clock in clocks]
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, direction, width, idle in ports))
    lines += ["  );", "", "  // idle inputs"]
    lines.append("  initial begin")
    for name, direction, width, idle in ports:
        if direction == "input" and idle not in ("clock", "reset"):
            lines.append(f"    {name} = {width}'d{idle};")
    lines += ["  end", ""]
    for clock in clocks:
        half = PERIODS[clock] / 2
        sampled = [port for edge_clock, port, width, value, first in checks if edge_clock == clock]
        formats = " ".join("%b" for port in sampled)
        lines += [f"  // {clock}, sampled after each rising edge",
                  f"  initial {clock} = 1'b0;",
                  f"  initial {clock}_edges = 0;",
                  f"  always #{half} {clock} = ~{clock};",
                  f"  always @(posedge {clock}) {clock}_edges = {clock}_edges + 1;",
                  f"  always @(negedge {clock}) $display(\"sample {clock} %0d {formats}\", {clock}_edges, {', '.join(sampled)});",
                  ""]
    lines += ["  // resets fall before the first edge and rise between edges", "  initial begin"]
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines.append(f"    #{RESET_FALL};")
    lines += [f"    {reset} = 1'b0;" for reset in resets]
    now = RESET_FALL
    for reset, time in sorted(releases.items(), key=lambda item: item[1]):
        lines.append(f"    #{time - now} {reset} = 1'b1;")
        now = time
    lines.append(f"    #{RUN_AFTER};")
    checked = {port for clock, port, width, value, first in checks}
    for name, direction, width, idle in ports:
        if direction == "output" and name not in checked and name != "scan_out":
            lines.append(f"    $display(\"final {name} %b\", {name});")
    lines += ["    $display(\"done\");", "    $finish;", "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return releases


def judge(report, label, lines, checks, releases):
    samples = {}
    done = False
    for line in lines:
        match = re.match(r"^sample (\w+) (\d+)((?: [01xzXZ]+)+)$", line)
        if match:
            samples.setdefault(match.group(1), []).append((int(match.group(2)), match.group(3).split()))
        elif line == "done":
            done = True
        elif re.match(r"^final \w+ [01xzXZ]+$", line):
            name, bits = line.split()[1:]
            unknown = len(re.findall("[xzXZ]", bits))
            report.say(f"{label}: {name} has {unknown} of {len(bits)} bits unknown at the end, not checked")
        elif not icarus.FINISH.match(line):
            raise CheckError(f"{label}: unparsed simulator line: {line}")
    if not done:
        raise CheckError(f"{label}: simulation did not reach its end")
    for clock, reset in RESETS.items():
        if clock in samples:
            release = releases[reset]
            edges = int((release - PERIODS[clock] / 2) // PERIODS[clock]) + 1
            report.say(f"{label}: {reset} low from {RESET_FALL:.0f} ps to {release:.2f} ps "
                       f"(after {clock} edge {edges}), {len(samples[clock])} {clock} samples")
    for clock, port, width, value, first in checks:
        column = [p for c, p, w, v, f in checks if c == clock].index(port)
        rows = [(edge, values[column].lower()) for edge, values in samples.get(clock, [])]
        checked = [(edge, bits) for edge, bits in rows if edge >= first]
        after = [(edge, bits) for edge, bits in checked if edge * PERIODS[clock] > releases[RESETS[clock]]]
        if len(after) < 20:
            report.fail(f"{label} {port}: only {len(after)} samples after the reset")
            continue
        unknown = [(edge, bits) for edge, bits in checked if re.search("[xz]", bits)]
        wrong = [(edge, bits) for edge, bits in checked if not re.search("[xz]", bits) and int(bits, 2) != value]
        known_from = next((edge for edge, bits in rows if not re.search("[xz]", bits)), None)
        if unknown:
            edge, bits = unknown[0]
            report.fail(f"{label} {port}: {bits} after {clock} edge {edge}, "
                        f"{len(unknown)} unknown samples from edge {first} on")
        elif wrong:
            edge, bits = wrong[0]
            report.fail(f"{label} {port}: {bits} after {clock} edge {edge}, idle value is {value}")
        else:
            report.ok(f"{label} {port}: {value} from {clock} edge {first} through edge {checked[-1][0]} "
                      f"({len(after)} samples after the release), known from edge {known_from}")


# STATUS read on the AHB bus at the given hclk edges, with core_clk held low until its start edge
def stopped_bench(path, ports):
    lines = ["`timescale 1ps/1fs", "", "module reset_bench;", ""]
    for name, direction, width, idle in ports:
        size = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {size}{name};")
    lines += ["  integer hclk_edges;", "  reg core_running;", "", "  gondola_sdm dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, direction, width, idle in ports))
    lines += ["  );", "", "  // idle inputs", "  initial begin"]
    for name, direction, width, idle in ports:
        if direction == "input" and idle not in ("clock", "reset"):
            lines.append(f"    {name} = {width}'d{idle};")
    half = HCLK_PERIOD / 2
    lines += ["  end", "",
              "  // hclk from the start, core_clk only once core_running is set",
              "  initial hclk = 1'b0;",
              "  initial core_clk = 1'b0;",
              "  initial core_running = 1'b0;",
              "  initial hclk_edges = 0;",
              f"  always #{half} hclk = ~hclk;",
              f"  always #{CORE_PERIOD / 2} if (core_running) core_clk = ~core_clk;",
              "  always @(posedge hclk) hclk_edges = hclk_edges + 1;",
              "",
              "  // one read of STATUS, its address phase sampled at the given edge",
              "  task read_status(input integer sample_edge);",
              "    begin",
              "      wait (hclk_edges == sample_edge - 1);",
              "      #100;",
              "      ahb_hsel = 1'b1;",
              f"      ahb_haddr = 12'h{STATUS_ADDRESS:03x};",
              "      ahb_htrans = 2'd2;",
              "      ahb_hwrite = 1'b0;",
              "      wait (hclk_edges == sample_edge);",
              "      #100;",
              "      ahb_hsel = 1'b0;",
              "      ahb_htrans = 2'd0;",
              f"      #{half - 100};",
              "      $display(\"status %0d %b %b\", sample_edge, ahb_hreadyout, ahb_hrdata);",
              "    end",
              "  endtask",
              "",
              "  // both resets from 100 ps, hresetn released as in the other cases",
              "  initial begin",
              "    core_rst_n = 1'b1;",
              "    hresetn = 1'b1;",
              f"    #{RESET_FALL};",
              "    core_rst_n = 1'b0;",
              "    hresetn = 1'b0;",
              f"    wait (hclk_edges == {RESET_HCLK_EDGES});",
              "    #100 hresetn = 1'b1;",
              f"    wait (hclk_edges == {STOPPED_RELEASE_EDGE});",
              "    #300 core_rst_n = 1'b1;",
              f"    read_status({STOPPED_FIRST_READ});",
              f"    wait (hclk_edges == {STOPPED_CLOCK_START});",
              "    #700 core_running = 1'b1;",
              f"    read_status({STOPPED_SECOND_READ});",
              "    $display(\"done\");",
              "    $finish;",
              "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CORE_RESET must read 1 until core_clk has let the core out of reset, and 0 once it has
def judge_stopped(report, label, lines):
    reads = {}
    done = False
    for line in lines:
        match = re.match(r"^status (\d+) ([01xzXZ]) ([01xzXZ]{32})$", line)
        if match:
            reads[int(match.group(1))] = (match.group(2).lower(), match.group(3).lower())
        elif line == "done":
            done = True
        elif not icarus.FINISH.match(line):
            raise CheckError(f"{label}: unparsed simulator line: {line}")
    if not done:
        raise CheckError(f"{label}: simulation did not reach its end")
    report.say(f"{label}: core_rst_n low from {RESET_FALL:.0f} ps, released after hclk edge "
               f"{STOPPED_RELEASE_EDGE} with core_clk stopped, core_clk started after hclk edge {STOPPED_CLOCK_START}")
    expected = {STOPPED_FIRST_READ: ("1", "before core_clk has run"), STOPPED_SECOND_READ: ("0", "after core_clk has run")}
    for edge, (value, when) in expected.items():
        if edge not in reads:
            report.fail(f"{label}: no STATUS read at hclk edge {edge}")
            continue
        ready, data = reads[edge]
        core_reset = data[-2]
        if ready != "1":
            report.fail(f"{label}: STATUS read at hclk edge {edge} {when}: ahb_hreadyout {ready} in its data phase")
        elif core_reset != value:
            report.fail(f"{label}: STATUS read at hclk edge {edge} {when}: CORE_RESET {core_reset}, expected {value}")
        else:
            report.ok(f"{label}: STATUS read at hclk edge {edge} {when}: CORE_RESET {value}, read data {data}")


def run_stopped(report, work, label, ports, sources, includes, timeout):
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    bench_file = os.path.join(folder, "bench.v")
    stopped_bench(bench_file, ports)
    image = os.path.join(folder, "bench.vvp")
    seconds = icarus.compile_bench([bench_file] + sources, image, "reset_bench", timeout,
                                   os.path.join(folder, "compile.log"), includes=includes)
    lines, run_seconds = icarus.simulate(os.path.abspath(image), timeout, os.path.join(folder, "simulate.log"))
    report.say(f"{label}: compiled in {seconds:.0f} s, simulated in {run_seconds:.0f} s")
    judge_stopped(report, label, lines)


def run_case(report, work, label, top, ports, checks, sources, includes, timeout):
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    bench_file = os.path.join(folder, "bench.v")
    releases = bench(bench_file, top, ports, checks)
    image = os.path.join(folder, "bench.vvp")
    seconds = icarus.compile_bench([bench_file] + sources, image, "reset_bench", timeout,
                                   os.path.join(folder, "compile.log"), includes=includes)
    lines, run_seconds = icarus.simulate(os.path.abspath(image), timeout, os.path.join(folder, "simulate.log"))
    report.say(f"{label}: compiled in {seconds:.0f} s, simulated in {run_seconds:.0f} s")
    judge(report, label, lines, checks, releases)


def main():
    args = arguments()
    report = icarus.Report(args.report)
    try:
        check(args, report)
    except (CheckError, netlist.NetlistError, OSError) as error:
        report.fail(str(error))
    except Exception as error:
        report.fail(f"internal error: {type(error).__name__}: {error}")
    return report.close("reset_xcheck")


def check(args, report):
    models = icarus.kit_models(args.models or icarus.default_models())
    icarus.tool("iverilog")
    icarus.tool("vvp")
    seq = [path for path in models if "_SEQ_" in os.path.basename(path)]
    if not os.path.isdir(args.rtl):
        raise CheckError(f"RTL folder {args.rtl} does not exist")
    rtl = sorted(glob.glob(os.path.join(args.rtl, "*.v")))
    config = icarus.need_file(os.path.join(args.rtl, "sdm_config.vh"), "config header")
    with open(config) as handle:
        match = re.search(r"`define\s+SDM_CANDIDATES\s+(\d+)", handle.read())
    if not match:
        raise CheckError(f"no SDM_CANDIDATES in {config}")
    candidates = int(match.group(1))
    ram = icarus.need_file(args.ram, "candidate table model")
    icarus.need_file(args.regfile, "noise table model")
    os.makedirs(args.work, exist_ok=True)
    report.say(f"RTL {args.rtl}, CANDIDATES {candidates}, memory models {ram} and {args.regfile}")

    run_case(report, args.work, "rtl_top", "gondola_sdm", TOP_PORTS, TOP_CHECKS,
             rtl + [ram, args.regfile] + seq, [args.rtl], args.timeout)
    run_stopped(report, args.work, "rtl_top_stopped_clock", TOP_PORTS,
                rtl + [ram, args.regfile] + seq, [args.rtl], args.timeout)
    tile_rtl = [path for path in rtl if os.path.basename(path) != "gondola_sdm.v"]
    run_case(report, args.work, "rtl_tile", "sdm_tile", tile_ports(candidates), TILE_CHECKS,
             tile_rtl + seq, [args.rtl], args.timeout)

    if args.netlist:
        icarus.need_file(args.netlist, "tile netlist")
        support = icarus.need_file(os.path.join(HERE, "flop_delay.v"), "support file")
        with open(support) as handle:
            delayed = set(re.findall(r"^module (\w+)_delayed", handle.read(), re.M))
        modules = netlist.read_modules(args.netlist)
        tile = netlist.top_module(modules, "sdm_tile")
        ports = tile_ports(candidates)
        expected = {(name, direction, width) for name, direction, width, idle in ports}
        found = {(port, tile.direction(port), len(tile.bits(port))) for port in tile.ports}
        if expected != found:
            raise CheckError(f"netlist ports differ from the tile's: {sorted(expected ^ found)[:4]}")
        copy = os.path.join(args.work, "tile_sim.v")
        dropped, cells = netlist.simulation_copy(args.netlist, copy, modules, delayed)
        report.say(f"gate-level tile {args.netlist}, {dropped} fill, decap and tap cells left out")
        run_case(report, args.work, "gate_tile", "sdm_tile", ports, TILE_CHECKS,
                 [support, copy] + models, [], args.timeout)


if __name__ == "__main__":
    sys.exit(main())
