#!/usr/bin/env python3
"""Top-level testbench from random start states"""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIMULATE = ROOT / "tools" / "sim_random_start.sh"
ERROR = re.compile(r"\berror:|%Error|%Fatal", re.IGNORECASE)
MAX_JOBS = 4


def kit_models():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sram = pdk / "sg13g2_sram" / "verilog"
    cells = pdk / "sg13g2_stdcell" / "verilog"
    models = [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              sram / "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
              sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
              cells / "sg13g2_udp.v"]
    return models, cells / "sg13g2_stdcell.v"


def write_filelist(design, rtl_root, path):
    models, library = kit_models()
    lines = [str(rtl_root / name) for name in design["files"]]
    lines += [str(model) for model in models]
    lines.append(f"-v {library}")
    lines += [str(ROOT / name) for name in design["bench"]["files"]]
    missing = [line for line in lines if not Path(line.removeprefix("-v ")).is_file()]
    if missing:
        sys.exit("random_start: missing sources: " + " ".join(missing))
    path.write_text("\n".join(lines) + "\n")


def core_period(design):
    return next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")


def run_name(plusargs):
    found = re.search(r"\+test=(\S+)", plusargs)
    return found.group(1) if found else plusargs.split()[0].lstrip("+")


def judge(log, status):
    """Return None for a pass, else the reason"""
    text = log.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    errors = [line for line in lines if ERROR.search(line)]
    if "BENCH FAIL" in lines:
        return errors[0] if errors else "BENCH FAIL"
    if errors:
        return errors[0]
    if status in (126, 127):
        return f"could not start (exit {status})"
    if not lines or lines[-1] != "BENCH PASS":
        return f"log does not end with BENCH PASS (exit {status})"
    if status != 0:
        return f"exit {status}"
    return None


def simulate(filelist, top, part, seed, plusargs, log, timeout):
    log = ROOT / log
    command = [str(SIMULATE), "run", str(filelist), top, part, str(seed)] + plusargs
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            process = subprocess.Popen(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                       start_new_session=True)
    except OSError as error:
        return f"could not start: {error}", 0.0
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return f"timed out after {timeout} s", time.monotonic() - start
    return judge(log, status), time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".",
                        help="folder that the design's RTL paths are read from")
    parser.add_argument("--starts", type=int, default=4, help="random starts, seeds 1 to N")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=float, default=600, help="seconds a run")
    parser.add_argument("--out", default="build/random_start")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    part = design["top"]
    period = core_period(design)
    if args.starts < 1:
        parser.error("--starts must be 1 or more")
    if not bench["plusargs"]:
        print("random_start: the design description lists no bench runs")
        return 1
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, MAX_JOBS))

    # Write the file list and elaborate once
    filelist = out / "files.f"
    write_filelist(design, (ROOT / args.rtl_root).resolve(), filelist)
    elab_log = out / "elab.log"
    print(f"random_start: elaborating {bench['top']} with {part} from a random start")
    with open(elab_log, "w") as log:
        status = subprocess.run([str(SIMULATE), "elab", str(filelist), bench["top"], part],
                                cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(elab_log.read_text()[-3000:])
        print(f"random_start: elaboration failed (exit {status}), no run started")
        return 1

    # Run every bench run from every start
    runs = []
    for seed in range(1, args.starts + 1):
        (out / f"seed{seed}").mkdir(exist_ok=True)
        for plusargs in bench["plusargs"]:
            runs.append((seed, plusargs))
    print(f"random_start: {len(bench['plusargs'])} runs x {args.starts} starts on {jobs} cores")

    failures = []
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for seed, plusargs in runs:
            log = Path(args.out) / f"seed{seed}" / f"{run_name(plusargs)}.log"
            words = plusargs.split() + [f"+period_ns={period}"]
            future = pool.submit(simulate, filelist, bench["top"], part, seed, words, log, args.timeout)
            futures[future] = (seed, plusargs, log)
        for future in as_completed(futures):
            seed, plusargs, log = futures[future]
            reason, seconds = future.result()
            verdict = "PASS" if reason is None else "FAIL"
            print(f"random_start: seed {seed} {run_name(plusargs):17s} {verdict} {seconds:6.1f} s")
            if reason is not None:
                failures.append((seed, plusargs, log, reason))

    # Summary
    for seed, plusargs, log, reason in sorted(failures):
        print(f"FAIL seed {seed} {plusargs}: {reason} ({log})")
    minutes = (time.monotonic() - started) / 60
    print(f"random_start: {len(runs)} runs from {args.starts} starts in {minutes:.1f} min")
    print(f"{len(runs) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
