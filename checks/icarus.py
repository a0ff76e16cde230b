import glob
import os
import re
import shutil
import subprocess
import time

# expected compiler messages, because Icarus skips some path delays of the kit's models
KNOWN_COMPILE = [
    re.compile(r"^\S+asap7sc7p5t_\w+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")


class CheckError(Exception):
    pass


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = []
        self.passes = 0
        self.start = time.time()

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.say(f"FAIL {text}")

    def ok(self, text):
        self.passes += 1
        self.say(f"pass {text}")

    def close(self, name):
        self.say(f"run time {time.time() - self.start:.1f} s")
        self.say(f"{name}: {self.passes} passed, {len(self.failures)} failed")
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")
        return 1 if self.failures or not self.passes else 0


def tool(name):
    path = shutil.which(name)
    if not path:
        raise CheckError(f"{name} is not on PATH")
    return path


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} does not exist")
    return path


def kit_models(folder):
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    groups = {re.sub(r"^asap7sc7p5t_([A-Z]+)_.*", r"\1", os.path.basename(f)) for f in files}
    missing = {"AO", "OA", "INVBUF", "SIMPLE", "SEQ"} - groups
    if missing:
        raise CheckError(f"no {', '.join(sorted(missing))} cell models in {folder}")
    return files


def default_models():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set and no --models folder is given")
    return os.path.join(home, "platforms", "asap7", "verilog", "stdcell")


def run(command, timeout, log, cwd=None):
    started = time.time()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    return result.returncode, result.stdout.splitlines(), time.time() - started


def compile_bench(sources, output, top, timeout, log, defines=(), includes=()):
    command = [tool("iverilog"), "-o", output, "-s", top]
    command += [f"-D{d}" for d in defines] + [f"-I{i}" for i in includes] + list(sources)
    code, lines, seconds = run(command, timeout, log)
    unknown = [line for line in lines if line.strip() and not any(p.match(line) for p in KNOWN_COMPILE)]
    if code != 0:
        raise CheckError(f"iverilog failed ({code}): " + " | ".join(unknown[:5]))
    if unknown:
        raise CheckError(f"unexpected iverilog message: {unknown[0]} (of {len(unknown)}, see {log})")
    return seconds


def simulate(image, timeout, log, cwd=None):
    code, lines, seconds = run([tool("vvp"), "-n", image], timeout, log, cwd=cwd)
    if code != 0:
        raise CheckError(f"vvp exited with {code}, see {log}")
    return lines, seconds
