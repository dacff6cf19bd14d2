#!/usr/bin/env python3
"""Runs every testbench run that a design description lists, one simulator call a run."""

import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path


def main():
    design, file_list, folder = sys.argv[1:4]
    command = shlex.split(os.environ["BENCH_SIM"])
    bench = json.loads(Path(design).read_text())["bench"]
    period = json.loads(Path(design).read_text())["clocks"][0]["period_ns"]
    out = Path(folder)
    out.mkdir(parents=True, exist_ok=True)
    passed, failed = [], []
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = out / f"{name}.log"
        start = time.time()
        call = command + ["-f", file_list, *shlex.split(plusargs), f"+period_ns={period}"]
        try:
            result = subprocess.run(call, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
            text, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            text, code = (expired.stdout or b"").decode(errors="replace") + "\nrun timed out\n", 124
        log.write_text(text)
        lines = [line.strip() for line in text.splitlines() if line.strip()]
        good = code == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
        (passed if good else failed).append(name)
        print(f"{'pass' if good else 'FAIL'} {name} ({time.time() - start:.1f} s, {log})", flush=True)
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
