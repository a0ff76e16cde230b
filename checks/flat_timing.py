#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHECK = Path(__file__).with_name("flat_timing.tcl")


def parse_arguments():
    parser = argparse.ArgumentParser(description="flat timing of the top with the tiles flattened in, one session per mode and corner")
    parser.add_argument("--design", default="gondola_sdm")
    parser.add_argument("--netlists", nargs="+", default=["build/gondola_sdm/final.v", "build/sdm_tile/final.v"])
    parser.add_argument("--top-spef", default="build/gondola_sdm/final.spef")
    parser.add_argument("--no-top-spef", action="store_true", help="read no SPEF for the top's own nets")
    parser.add_argument("--tile-spef", default="build/sdm_tile/final.spef")
    parser.add_argument("--modes", nargs="+", default=["constraints/gondola_sdm/func.sdc", "constraints/gondola_sdm/shift.sdc"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast", "typical"])
    parser.add_argument("--untimed-modes", nargs="*", default=[],
                        help="mode SDCs whose unconstrained endpoints are reported and not failed")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--out", default="build/layout_checks")
    parser.add_argument("--report", default=None)
    return parser.parse_args()


def run_session(arguments, mode, corner):
    name = f"flat_{arguments.design}_{Path(mode).stem}_{corner}"
    report = Path(arguments.out) / f"{name}.rpt"
    log = Path(arguments.out) / f"{name}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_DESIGN": arguments.design,
        "FLAT_NETLISTS": " ".join(arguments.netlists),
        "FLAT_TOP_SPEF": arguments.top_spef,
        "FLAT_NO_TOP_SPEF": "1" if arguments.no_top_spef else "0",
        "FLAT_TILE_SPEF": arguments.tile_spef,
        "FLAT_SDC": mode,
        "FLAT_CORNER": corner,
        "FLAT_UNTIMED_MODES": " ".join(arguments.untimed_modes),
        "FLAT_REPORT": str(report),
    })
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), str(CHECK)]
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        problem = "" if code == 0 else f"sta exit code {code}"
    except subprocess.TimeoutExpired:
        problem = f"timed out after {arguments.timeout} s"
    except OSError as error:
        problem = f"could not start sta: {error}"
    seconds = time.monotonic() - started

    figures = {}
    lines = report.read_text().splitlines() if report.exists() else []
    for line in lines:
        found = re.search(r"(setup|hold) wns (-?[\d.]+) ps, tns (-?[\d.]+) ps", line)
        if found:
            figures[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if not lines:
        problem = problem or "no report written"
    elif len(figures) != 2 and not problem:
        problem = "slack not found in the report"
    failures = [line for line in lines if line.startswith("FAIL")]
    if failures and problem.startswith("sta exit code 1"):
        problem = ""
    return {"mode": Path(mode).stem, "corner": corner, "seconds": seconds, "figures": figures,
            "failures": failures, "problem": problem, "report": report, "log": log}


def main():
    arguments = parse_arguments()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    report = Path(arguments.report or Path(arguments.out) / f"flat_{arguments.design}.rpt")
    if not CHECK.exists():
        print(f"FAIL  {CHECK} missing")
        return 1

    results = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            print(f"running {Path(mode).stem} at {corner}", flush=True)
            results.append(run_session(arguments, mode, corner))

    def figure(result, check, index):
        return f"{result['figures'][check][index]:.1f}" if check in result["figures"] else "-"

    lines = [f"flat timing of {arguments.design}, tiles flattened from {' '.join(arguments.netlists[1:]) or 'none'}",
             "top SPEF: " + ("none (--no-top-spef)" if arguments.no_top_spef else arguments.top_spef)
             + f", tile SPEF: {arguments.tile_spef}",
             "memories: fakeram7_256x256 and fakeregfile_32x46 have a single typical view, read at every corner",
             "",
             f"{'mode':8} {'corner':8} {'setup wns':>10} {'setup tns':>10} {'hold wns':>10} {'hold tns':>10} {'time s':>8}  result"]
    failed = 0
    for result in results:
        verdict = "ok"
        if result["problem"] or result["failures"]:
            verdict = "FAIL"
            failed += 1
        lines.append(f"{result['mode']:8} {result['corner']:8} {figure(result, 'setup', 0):>10} {figure(result, 'setup', 1):>10} "
                     f"{figure(result, 'hold', 0):>10} {figure(result, 'hold', 1):>10} {result['seconds']:8.0f}  {verdict}")
    lines.append("")
    for result in results:
        for line in result["failures"]:
            lines.append(f"{result['mode']} {result['corner']}: {line}")
        if result["problem"]:
            lines.append(f"{result['mode']} {result['corner']}: FAIL  {result['problem']}, see {result['log']}")
    lines.append(f"{len(results) - failed} passed, {failed} failed")
    text = "\n".join(lines)
    print(text)
    report.write_text(text + "\n")
    print(f"report {report}")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
