#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

CONTENTS = {
    ".gds": "layout",
    ".lef": "abstract: outline, pins, obstructions, supply pins",
    "_ss.lib": "timing view, SS 0.63 V 100 C",
    "_ff.lib": "timing view, FF 0.77 V 0 C",
    ".v": "netlist as routed, with scan chains, clock gates and hold buffers",
    ".spef": "parasitics, the one extraction corner, for SS, TT and FF alike",
    "_func.sdc": "func mode, for the netlist and SPEF",
    "_shift.sdc": "shift mode, for the netlist and SPEF",
    "_ss_func.sdc": "func mode, for the SS timing view",
    "_ff_func.sdc": "func mode, for the FF timing view",
    "_ss_shift.sdc": "shift mode, for the SS timing view",
    "_ff_shift.sdc": "shift mode, for the FF timing view",
}
SOURCES = ["final.odb", "final.def", "final.v", "final.spef", "final.gds"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--rules", required=True, help="the extraction rules the SPEF was written with")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    out = Path(arguments.out)

    # the rules hold one model for each extraction corner
    rules = Path(arguments.rules)
    models = sum(1 for line in rules.read_text().splitlines() if line.startswith("DensityModel"))
    if models < 1:
        sys.exit(f"{rules}: no DensityModel found")

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = [
        f"GONDOLA-SDM hand-off, release {arguments.release}",
        f"commit {commit}, tree {'clean' if not changed else 'with uncommitted changes: ' + ' '.join(changed.split())}",
        f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by make handoff",
        f"extraction rules {rules.name}: {models} corner{'s' if models > 1 else ''}"
        + (", so each level has one SPEF, read at SS, TT and FF alike" if models == 1 else ""),
        "",
    ]

    problems = []
    for level in arguments.levels:
        folder = out / level
        expected = {f"{level}{suffix}": contents for suffix, contents in CONTENTS.items()}
        present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
        problems += [f"{level}: {name} missing" for name in sorted(set(expected) - present)]
        problems += [f"{level}: {name} not expected" for name in sorted(present - set(expected))]

        lines.append(f"{level}")
        lines.append(f"  {'sha256':64}  {'bytes':>11}  file")
        for name in expected:
            path = folder / name
            if not path.is_file():
                continue
            if path.stat().st_size == 0:
                problems.append(f"{level}: {name} is empty")
            lines.append(f"  {sha256(path)}  {path.stat().st_size:>11}  {level}/{name}  ({expected[name]})")
        lines.append(f"  written from build/{level}:")
        for name in SOURCES:
            path = Path("build") / level / name
            if path.is_file():
                lines.append(f"  {sha256(path)}  {path.stat().st_size:>11}  {name}")
        lines.append("")

    if problems:
        sys.exit("manifest not written:\n" + "\n".join(problems))
    (out / "manifest.txt").write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
