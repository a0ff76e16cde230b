#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = {"ss": "SS", "ff": "FF"}
MODES = ["func", "shift"]
VTS = ["LVT", "RVT", "SLVT"]
PHYSICAL = re.compile(r"Warning 198: .* module (FILLER|DECAP|TAPCELL)\w* not found\. Creating black box")


def parse_arguments():
    parser = argparse.ArgumentParser(description="read the hand-off views back as the chip's integration reads them")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--levels", nargs="+", default=["sdm_tile", "gondola_sdm"])
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--allow-empty", default=r"^fake(ram|regfile)",
                        help="GDS cells that may be empty: the kit's memory abstracts")
    parser.add_argument("--work", default="build/handoff_readback")
    parser.add_argument("--report", default=None)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one tool session")
    return parser.parse_args()


class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def check(self, good, text):
        self.say(f"{'ok  ' if good else 'FAIL'}  {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


# liberty: groups, simple and complex attributes, nothing else
TOKEN = re.compile(r'\s*(?:(?P<open>\w+)\s*\((?P<name>[^)]*)\)\s*\{'
                   r'|(?P<close>\})'
                   r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"]*?)\s*;'
                   r'|(?P<complex>\w+)\s*\((?P<arguments>[^)]*)\)\s*;'
                   r'|(?P<comment>/\*.*?\*/))', re.S)


def read_liberty(path):
    text = Path(path).read_text()
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}: line {line} not understood: {text[position:position + 60].strip()!r}")
        position = found.end()
        if found["open"]:
            group = {"type": found["open"], "name": found["name"].strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif found["close"]:
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced closing brace")
            stack.pop()
        elif found["key"]:
            stack[-1]["attributes"][found["key"]] = found["value"].strip('"')
    if len(stack) != 1:
        raise ValueError(f"{path}: ends inside {' / '.join(g['type'] + ' ' + g['name'] for g in stack[1:])}")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cell(library, design):
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if [cell["name"] for cell in cells] != [design]:
        raise ValueError(f"cells {[cell['name'] for cell in cells]}, expected only {design}")
    widths = {group["name"]: (int(group["attributes"]["bit_from"]), int(group["attributes"]["bit_to"]))
              for group in library["groups"] if group["type"] == "type"}
    ports = {}
    pins = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            ports[group["name"]] = (group["attributes"]["direction"], None)
            members = [group]
        elif group["type"] == "bus":
            ports[group["name"]] = (group["attributes"]["direction"], widths[group["attributes"]["bus_type"]])
            members = [member for member in group["groups"] if member["type"] == "pin"]
        else:
            continue
        for pin in members:
            arcs = [(timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", "combinational"))
                    for timing in pin["groups"] if timing["type"] == "timing"]
            pins[pin["name"]] = {"direction": pin["attributes"].get("direction", group["attributes"].get("direction")),
                                 "clock": pin["attributes"].get("clock") == "true", "arcs": arcs}
    return ports, pins


def missing_arcs(pins, exempt):
    missing = []
    for name, pin in pins.items():
        if name in exempt:
            continue
        types = {kind for related, kind in pin["arcs"] if related}
        if pin["clock"]:
            continue
        if pin["direction"] == "input":
            if not any(kind.startswith(("setup", "recovery")) for kind in types) \
                    or not any(kind.startswith(("hold", "removal")) for kind in types):
                missing.append(name)
        elif not any(kind in ("rising_edge", "falling_edge", "combinational") for kind in types):
            missing.append(name)
    return missing


def write_wrapper(design, ports, supplies, path):
    names = sorted(set(ports) - set(supplies))
    lines = [f"module {design}_wrapper ({', '.join(names)});"]
    for name in names:
        direction, width = ports[name]
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    lines.append(f"  {design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run_tool(command, environment, log, timeout):
    full = dict(os.environ)
    full.update(environment)
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, env=full, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        problem = "" if code == 0 else f"exit code {code}"
    except subprocess.TimeoutExpired:
        problem = f"timed out after {timeout} s"
    except OSError as error:
        problem = f"could not start {command[0]}: {error}"
    text = Path(log).read_text(errors="replace") if Path(log).exists() else ""
    return text, problem


def sta(script, environment, log, timeout):
    return run_tool(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / script)], environment, log, timeout)


def kit_libs(platform, corner, families):
    libs = []
    for vt in VTS:
        for family in families:
            date = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}[family]
            path = f"{platform}/lib/NLDM/asap7sc7p5t_{family}_{vt}_{CORNERS[corner]}_nldm_{date}.lib"
            libs.append(path if os.path.exists(path) else path + ".gz")
    return libs


def netlist_masters(path):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    for line in open(path):
        found = pattern.match(line)
        if found and found[1] not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.add(found[1])
    return masters


# inputs that the design reads nowhere, as the sign-off configuration allows them
def unread_inputs(level):
    path = Path("signoff") / f"{level}.toml"
    if not path.exists():
        return []
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)
    return [name for entry in configuration.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry.get("names", [])]


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def check_manifest(report, handoff, levels):
    manifest = Path(handoff) / "manifest.txt"
    if not manifest.exists():
        report.check(False, f"manifest {manifest} present")
        return
    listed = {}
    for line in manifest.read_text().splitlines():
        found = re.match(r"\s+([0-9a-f]{64})\s+(\d+)\s+(\S+/\S+)\s", line + " ")
        if found:
            listed[found[3]] = (found[1], int(found[2]))
    wrong = []
    for level in levels:
        for path in sorted((Path(handoff) / level).iterdir()):
            key = f"{level}/{path.name}"
            if key not in listed:
                wrong.append(f"{key} not listed")
                continue
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            if (digest, path.stat().st_size) != listed.pop(key):
                wrong.append(f"{key} differs from its entry")
    wrong += [f"{key} listed but absent" for key in listed]
    report.check(not wrong, f"manifest: every file present with its size and sha256 {wrong[:5]}")
    commit = re.search(r"^commit (\w+), tree (.*)$", manifest.read_text(), re.M)
    report.say(f"info  manifest: commit {commit[1][:12]}, tree {commit[2]}" if commit else "info  manifest names no commit")


def check_lef(report, level, folder, platform, work, timeout):
    environment = {"READBACK_DESIGN": level, "READBACK_LEF": str(folder / f"{level}.lef"),
                   "READBACK_TECH_LEF": f"{platform}/lef/asap7_tech_1x_201209.lef"}
    text, problem = run_tool(["openroad", "-exit", "-no_init", "-threads", "1", str(HERE / "handoff_lef.tcl")],
                             environment, work / f"{level}_lef.log", timeout)
    problems = re.findall(r"^problem (.*)$", text, re.M)
    report.check(not problem and not problems, f"{level} LEF read by OpenROAD without warning or error {problem} {problems[:3]}")
    macro = re.search(r"^macro \S+ class (\S+) size (\S+) (\S+) origin (\S+) (\S+)$", text, re.M)
    if not macro:
        report.check(False, f"{level} LEF: macro {level} found")
        return None
    size = (float(macro[2]), float(macro[3]))
    report.check(macro[1] == "BLOCK" and macro.group(4, 5) == ("0.000", "0.000"),
                 f"{level} LEF: CLASS {macro[1]}, SIZE {size[0]:.3f} x {size[1]:.3f} um, ORIGIN {macro[4]} {macro[5]}")
    pins = {}
    for found in re.finditer(r"^pin (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
        pins.setdefault(found[1], []).append((found[2], found[3], found[4], found[5]))
    obstructions = re.search(r"^obstructions (.*)$", text, re.M)
    supplies = sorted(pin for pin, shapes in pins.items() if any(shape[1] in ("POWER", "GROUND") for shape in shapes))
    report.say(f"info  {level} LEF: {len(pins)} pins, supplies {supplies}, obstructions on {obstructions[1] if obstructions else 'none'}")
    return {"size": size, "pins": pins, "supplies": supplies}


def check_gds(report, level, folder, lef_sizes, allow_empty):
    try:
        import klayout.db as db
    except ImportError as error:
        report.check(False, f"{level} GDS: KLayout's Python module ({error})")
        return
    layout = db.Layout()
    try:
        layout.read(str(folder / f"{level}.gds"))
    except RuntimeError as error:
        report.check(False, f"{level} GDS read by KLayout ({error})")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report.check(tops == [level], f"{level} GDS: top cell {tops}, expected [{level!r}]")
    names = {cell.name for cell in layout.each_cell()}
    masters = netlist_masters(folder / f"{level}.v")
    absent = sorted(masters - names)
    report.check(not absent, f"{level} GDS: {len(names)} cells, every one of the netlist's {len(masters)} cell types among them {absent[:5]}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not re.search(allow_empty, name)]
    report.check(not unexpected, f"{level} GDS: no empty cell but the memory abstracts (empty: {empty})")
    if level not in names:
        report.check(False, f"{level} GDS: no cell {level}, so its outline cannot be compared with the LEF")
    for name, size in lef_sizes.items():
        if name not in names:
            continue
        box = layout.cell(name).dbbox()
        found = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        report.check(found == (0.0, 0.0, round(size[0], 3), round(size[1], 3)),
                     f"{level} GDS: cell {name} outline {found[2] - found[0]:.3f} x {found[3] - found[1]:.3f} um from"
                     f" ({found[0]:.3f}, {found[1]:.3f}), LEF SIZE {size[0]:.3f} x {size[1]:.3f}")


def liberty_session(level, folder, corner, mode, wrapper, platform, work, timeout):
    environment = {"READBACK_DESIGN": level, "READBACK_LIB": str(folder / f"{level}_{corner}.lib"),
                   "READBACK_WRAPPER": str(wrapper), "READBACK_SDC": str(folder / f"{level}_{corner}_{mode}.sdc"),
                   "READBACK_KIT_LIBS": " ".join(kit_libs(platform, corner, ["INVBUF"]))}
    return sta("handoff_liberty.tcl", environment, work / f"{level}_{corner}_{mode}_liberty.log", timeout)


def judge_liberty(report, level, corner, mode, sdc, text, problem, ports_expected, unread):
    label = f"{level} {corner.upper()} Liberty, {mode}"
    problems = re.findall(r"^problem (.*)$", text, re.M)
    report.check(not problem and not problems, f"{label}: view, wrapper and view constraints read without warning or error {problem} {problems[:3]}")
    clocks = re.findall(r"^clock (\S+) period (\S+) ports (.*)$", text, re.M)
    report.say(f"info  {label}: clocks {', '.join(f'{name} {period} ps at {ports}' for name, period, ports in clocks) or 'none'}")
    setup = re.findall(r"^check_setup (.*)$", text, re.M)
    unconstrained = re.search(r"There (?:are|is) (\d+) unconstrained endpoint", "\n".join(setup))
    others = [line for line in setup if re.search(r"Warning|Error", line) and "unconstrained endpoint" not in line]
    report.check(not unconstrained and not others and clocks,
                 f"{label}: clocks defined, no unconstrained endpoint, nothing else from check_setup "
                 f"{unconstrained[0] if unconstrained else ''} {others[:3]}")

    constraints = Path(sdc).read_text()
    held = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", constraints, re.M))
    no_hold = set(re.findall(r"^set_false_path -hold\s+-from \[get_ports \{(\S+)\}\]$", constraints, re.M))
    timed = {}
    for found in re.finditer(r"^port (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        timed[found[1]] = (found[2], found[3], found[4])
    unreported = sorted(set(ports_expected) - set(timed))
    report.check(not unreported, f"{label}: every data port reported ({len(timed)}) {unreported[:5]}")
    without = sorted(name for name, (direction, setup, hold) in timed.items()
                     if name not in held and name not in unread and (setup == "none" or (hold == "none" and name not in no_hold)))
    report.check(timed and not without, f"{label}: a setup and a hold path through every port but {len(held)} held by case"
                 f" analysis and {len(unread)} unread, no hold path where the constraints waive it {sorted(no_hold)} {without[:8]}")

    groups = {}
    for name, (direction, setup, hold) in timed.items():
        entry = groups.setdefault(group_of(name), [direction, 0, None, None])
        entry[1] += 1
        for index, value in ((2, setup), (3, hold)):
            if value != "none":
                entry[index] = float(value) if entry[index] is None else min(entry[index], float(value))
    return groups


def netlist_session(level, folder, corner, mode, handoff, platform, work, timeout):
    libs = kit_libs(platform, corner, ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"])
    block_libs = []
    if level == "gondola_sdm":
        libs += [f"{platform}/lib/NLDM/fakeram7_256x256.lib", f"{platform}/lib/NLDM/fakeregfile_32x46.lib"]
        block_libs = [str(Path(handoff) / "sdm_tile" / f"sdm_tile_{corner}.lib")]
    environment = {"READBACK_DESIGN": level, "READBACK_NETLIST": str(folder / f"{level}.v"),
                   "READBACK_SPEF": str(folder / f"{level}.spef"), "READBACK_SDC": str(folder / f"{level}_{mode}.sdc"),
                   "READBACK_KIT_LIBS": " ".join(libs), "READBACK_BLOCK_LIBS": " ".join(block_libs)}
    return sta("handoff_netlist.tcl", environment, work / f"{level}_{corner}_{mode}_netlist.log", timeout)


def judge_netlist(report, level, corner, mode, text, problem):
    label = f"{level} netlist, SPEF and {mode} SDC at {corner.upper()}"
    problems = [line for line in re.findall(r"^problem (.*)$", text, re.M) if not PHYSICAL.search(line)]
    physical = re.search(r"^physical (\d+)$", text, re.M)
    report.say(f"info  {label}: {physical[1] if physical else '?'} fill, decap and tap cells without pins or view")
    report.check(not problem and not problems, f"{label}: read and linked without warning or error {problem} {problems[:3]}")
    slack = re.search(r"^slack setup (\S+) hold (\S+)$", text, re.M)
    unconstrained = re.search(r"^unconstrained (\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated (\d+)$", text, re.M)
    if not slack or not unconstrained:
        report.check(False, f"{label}: slack reported")
        return
    report.say(f"info  {label}: setup {slack[1]} ps, hold {slack[2]} ps, {unconstrained[1]} unconstrained endpoints, "
               f"{unannotated[1] if unannotated else '?'} drivers without parasitics")
    groups = {}
    for found in re.finditer(r"^group (\S+) (\S+) (\d+) (\S+) (\S+)$", text, re.M):
        groups[found[1]] = [found[2], int(found[3])] + [None if value == "none" else float(value) for value in found.group(4, 5)]
    return groups


def main():
    arguments = parse_arguments()
    report = Report()
    handoff = Path(arguments.handoff)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    check_manifest(report, handoff, arguments.levels)

    # LEF first, since the GDS outline is judged against it
    sizes = {}
    supplies = {}
    for level in arguments.levels:
        lef = check_lef(report, level, handoff / level, arguments.platform, work, arguments.timeout)
        if lef:
            sizes[level] = lef["size"]
            supplies[level] = lef["supplies"]
            sides = {}
            for pin, shapes in lef["pins"].items():
                for direction, kind, side, layer in set(shapes):
                    sides.setdefault((side, layer, kind, direction), set()).add(pin)
            for (side, layer, kind, direction), pins in sorted(sides.items()):
                groups = sorted({group_of(pin) for pin in pins})
                report.say(f"info  {level} pins {side:6} {layer:3} {kind:7} {direction:7} {len(pins):4}  {' '.join(groups)}")

    for level in arguments.levels:
        check_gds(report, level, handoff / level, sizes, arguments.allow_empty)

    # timing views: each corner and mode in a one-instance wrapper
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for level in arguments.levels:
            folder = handoff / level
            parsed = {}
            for corner in CORNERS:
                try:
                    parsed[corner] = liberty_cell(read_liberty(folder / f"{level}_{corner}.lib"), level)
                except (OSError, ValueError, KeyError) as error:
                    report.check(False, f"{level} {corner.upper()} Liberty parsed: {error}")

            # supply pins are plain inputs in a view that OpenSTA writes, so the chip leaves them open
            level_supplies = supplies.get(level, [])
            unread = unread_inputs(level)
            for corner, (ports, pins) in parsed.items():
                as_inputs = [name for name in level_supplies if pins.get(name, {}).get("direction") == "input"]
                report.say(f"info  {level} {corner.upper()} Liberty: supply pins {as_inputs} written as inputs without arcs; unread inputs {unread}")
                missing = missing_arcs(pins, set(level_supplies) | set(unread))
                clocks = sorted(name for name, pin in pins.items() if pin["clock"])
                report.check(not missing, f"{level} {corner.upper()} Liberty: {len(pins)} pins, clocks {clocks}, "
                             f"an arc on every other pin but the supplies and unread inputs ({len(missing)} without) {missing[:8]}")

            # one wrapper serves both corners, so that OpenSTA also reads a view that did not parse
            if parsed:
                ports, pins = next(iter(parsed.values()))
                wrapper = work / f"{level}_wrapper.v"
                write_wrapper(level, ports, level_supplies, wrapper)
                data_pins = [name for name, pin in pins.items() if not pin["clock"] and name not in level_supplies]
                for corner in CORNERS:
                    for mode in MODES:
                        sessions[(level, corner, mode, "liberty")] = (
                            pool.submit(liberty_session, level, folder, corner, mode, wrapper, arguments.platform, work,
                                        arguments.timeout),
                            data_pins)
            for corner, mode in (("ss", "func"), ("ff", "func"), ("ss", "shift")):
                sessions[(level, corner, mode, "netlist")] = (
                    pool.submit(netlist_session, level, folder, corner, mode, handoff, arguments.platform, work, arguments.timeout),
                    None)

        results = {}
        for (level, corner, mode, kind), (future, data_pins) in sessions.items():
            text, problem = future.result()
            if kind == "netlist":
                results[(level, corner, mode, kind)] = judge_netlist(report, level, corner, mode, text, problem)
                continue
            sdc = handoff / level / f"{level}_{corner}_{mode}.sdc"
            results[(level, corner, mode, kind)] = judge_liberty(report, level, corner, mode, sdc, text, problem,
                                                                 data_pins, unread_inputs(level))

    # port timing of each view beside that of the netlist it was written from
    for level in arguments.levels:
        for corner in CORNERS:
            for mode in MODES:
                view = results.get((level, corner, mode, "liberty")) or {}
                netlist = results.get((level, corner, mode, "netlist")) or {}
                if not view:
                    continue
                report.say(f"info  {level} {corner.upper()} {mode}: worst slack by port in ps, view (setup, hold)"
                           + (", netlist and SPEF (setup, hold)" if netlist else ""))
                for name, (direction, count, setup, hold) in sorted(view.items()):
                    shown = [f"{value:8.1f}" if value is not None else "    none" for value in (setup, hold)]
                    if name in netlist:
                        shown += [f"{value:8.1f}" if value is not None else "    none" for value in netlist[name][2:]]
                    report.say(f"info      {name:16} {direction:6} {count:4}  {'  '.join(shown)}")

    report.say(f"handoff readback: {report.passed} passed, {report.failed} failed")
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(report.lines) + "\n")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
