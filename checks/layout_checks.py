#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("layout_checks.tcl")


def parse_arguments():
    parser = argparse.ArgumentParser(description="layout checks of one or more databases, each in a session of its own")
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--out", default="build/layout_checks")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one database")
    return parser.parse_args()


def check(database, arguments):
    path = Path(database)
    report = Path(arguments.out) / f"{path.parent.name}_{path.stem}.rpt"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, LAYOUT_ODB=str(path), LAYOUT_REPORT=str(report))
    command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), str(CHECK)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
        code = result.returncode
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        code = None
        output = ""
    except OSError as error:
        code = None
        output = f"could not start openroad: {error}"

    # a crash or a time-out leaves no report, or one the check did not finish
    finished = report.exists() and ("checks failed" in report.read_text() or "all checks passed" in report.read_text())
    if code != 0 and not finished:
        why = f"timed out after {arguments.timeout} s" if code is None else f"openroad ended with code {code}"
        tail = "\n".join(output.strip().splitlines()[-10:])
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(f"database {path}\nFAIL  check could not run: {why}\n{tail}\n")
    text = report.read_text()
    print(text, end="" if text.endswith("\n") else "\n")
    print(f"report {report}\n")
    return code == 0 and "all checks passed" in text


def main():
    arguments = parse_arguments()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    results = [check(database, arguments) for database in arguments.databases]
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
