#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "proofs"

# Each mutant is a copy of one RTL module with one edit, renamed with the suffix _mutant.
# The edit must match exactly once, so that a change of the RTL stops the proof instead of
# proving something else.
MUTANTS = {
    "norm_active": {
        "source": "rtl/vdet_engine/cascade_norm.sv",
        "module": "cascade_norm",
        "edits": [("      if (phase == 4'(FINISH)) begin\n        active <= 1'b0;",
                   "      if (phase == 4'(FINISH)) begin\n        active <= 1'b1;")],
    },
    "norm_ready_lost": {
        "source": "rtl/vdet_engine/cascade_norm.sv",
        "module": "cascade_norm",
        "edits": [("        active <= 1'b0;\n        ready <= 1'b1;",
                   "        active <= 1'b0;\n        ready <= 1'b0;")],
    },
    "norm_phase_reset": {
        "source": "rtl/vdet_engine/cascade_norm.sv",
        "module": "cascade_norm",
        "edits": [("    if (!rst_n) begin\n      phase <= '0;\n", "    if (!rst_n) begin\n"),
                  ("      phase <= 4'(SQUARE);\n", ""),
                  ("      phase <= phase + 4'd1;\n", ""),
                  ("  vd_clock_gate u_gate (",
                   "  always_ff @(posedge clk) begin\n    if (start) begin\n      phase <= 4'(SQUARE);\n"
                   "    end else if (active) begin\n      phase <= phase + 4'd1;\n    end\n  end\n\n"
                   "  vd_clock_gate u_gate (")],
    },
    "norm_gate_open": {
        "source": "rtl/vdet_engine/cascade_norm.sv",
        "module": "cascade_norm",
        "edits": [("    .en      (start || active),", "    .en      (1'b1),")],
    },
    # A lost reset leaves a plain flop that keeps its own next-state logic and is clocked in reset
    "field_valid_reset": {
        "source": "rtl/vdet_engine/cascade.sv",
        "module": "cascade",
        "edits": [("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      field_valid <= '0;\n"
                   "    end else if (start) begin",
                   "  always_ff @(posedge clk) begin\n    if (start) begin")],
    },
    "a_minus_reset": {
        "source": "rtl/vdet_engine/cascade.sv",
        "module": "cascade",
        "edits": [("      a_high <= '0;\n      a_minus <= '0;\n", "      a_high <= '0;\n"),
                  ("      a_minus <= {a_minus[0], (second & 8'b0110_0110) != 8'd0};\n", ""),
                  ("  // rectangle sums\n",
                   "  always_ff @(posedge clk) begin\n    if (!start) begin\n"
                   "      a_minus <= {a_minus[0], (second & 8'b0110_0110) != 8'd0};\n    end\n  end\n\n"
                   "  // rectangle sums\n")],
    },
    "running_kept": {
        "source": "rtl/vdet_engine/cascade.sv",
        "module": "cascade",
        "edits": [("        end else if (decide_final) begin\n          running <= 1'b0;\n",
                   "        end else if (decide_final) begin\n")],
    },
    "req_row_flip": {
        "source": "rtl/vdet_engine/resampler.sv",
        "module": "resampler",
        "edits": [("        req_slot_ready <= 1'b1;\n      end else if (issue) begin",
                   "        req_slot_ready <= 1'b1;\n        req_row <= {req_row[5:2], !req_row[1], req_row[0]};\n"
                   "      end else if (issue) begin")],
    },
    # The mutant check inverts the select of bin_j's multiplexer alone, so the other registers of the
    # block keep the condition.
    "bin_j_inverted": {
        "source": "rtl/vdet_engine/resampler.sv",
        "module": "resampler",
        "edits": [("        bin_j <= pair_row[4:1];\n", ""),
                  ("        bin[1] <= 7'(({1'b0, even_row[0][17:9]} + {1'b0, pair_sum[1]}) >> 3);\n      end\n",
                   "        bin[1] <= 7'(({1'b0, even_row[0][17:9]} + {1'b0, pair_sum[1]}) >> 3);\n      end\n"
                   "      if (!(pair_valid && pair_row[0])) begin\n        bin_j <= pair_row[4:1];\n      end\n")],
    },
    # The mutant check breaks bit 7 of the multiplexer of step 4 alone, whose select is last_engine
    # itself, so only engine 3's count bit 1 reads 0, and only in that step.
    "merge_count_bit": {
        "source": "rtl/vdet/result_merge.sv",
        "module": "result_merge",
        "edits": [("      if (in_count[2'(last_engine + 2'(step))] != 2'd0) begin",
                   "      if ((in_count[2'(last_engine + 2'(step))]\n"
                   "           & ((step == ENGINES && last_engine == 2'd3) ? 2'b01 : 2'b11)) != 2'd0) begin")],
    },
    "sync_reset": {
        "source": "rtl/lib/vd_sync.sv",
        "module": "vd_sync",
        "edits": [("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n"
                   "      stage <= {STAGES{RESET_VALUE}};\n    end else begin\n      stage <= STAGES'({stage, d});\n"
                   "    end\n  end\n",
                   "  always_ff @(posedge clk) begin\n    stage <= STAGES'({stage, d});\n  end\n")],
    },
}

# A proof names its miter, its mutant, the depth in solver steps (two a clock cycle) and the
# outcome that it must reach. The last four must fail: three because their mutants change the ports
# (the norm unit's, the synchronizer's once its clear is free in test mode, and the result merge's),
# and the sweep check once its monitor never sees a write, which shows that the check can fail.
NORM = {"miter": "norm_miter.sv", "top": "norm_miter", "rtl": ["rtl/vdet_engine/cascade_norm.sv"],
        "engine": "abc pdr", "depth": 40}

CASCADE = {"miter": "cascade_miter.sv", "top": "cascade_miter",
           "rtl": ["rtl/vdet_engine/cascade_norm.sv", "rtl/vdet_engine/cascade.sv"],
           "engine": "smtbmc yices", "depth": 4}

MERGE = {"miter": "merge_miter.sv", "top": "merge_miter",
         "rtl": ["rtl/vdet/event_counter.sv", "rtl/vdet/result_merge.sv"],
         "mode": "bmc", "engine": "abc bmc3", "depth": 30}

SYNC = {"miter": "sync_miter.sv", "top": "sync_miter", "rtl": ["rtl/lib/vd_sync.sv"], "engine": "abc pdr", "depth": 20}

# A check of the RTL alone names no mutant. The sweep check proves that every bank read before
# the entry's first write is cleared in the next cycle, which makes a lost entry reset invisible.
SWEEP = {"miter": "sweep_bank_check.sv", "top": "sweep_bank_check",
         "rtl": ["rtl/vdet_engine/sweep_lane.sv", "rtl/vdet_engine/sym_sweep.sv"], "engine": "smtbmc yices",
         "depth": 6}

RESAMPLER = {"miter": "resampler_miter.sv", "top": "resampler_miter", "rtl": ["rtl/vdet_engine/resampler.sv"],
             "engine": "smtbmc yices", "depth": 4}

PROOFS = [
    {"name": "norm_active", "mutant": "norm_active", "expect": "PASS", "defines": ["NORM_ACTIVE"],
     **{**NORM, "engine": "smtbmc yices", "depth": 4}},
    {"name": "norm_phase_reset", "mutant": "norm_phase_reset", "expect": "PASS", **NORM},
    {"name": "norm_gate_open", "mutant": "norm_gate_open", "expect": "PASS", **NORM},
    {"name": "field_valid_reset", "mutant": "field_valid_reset", "expect": "PASS",
     "defines": ["FIELD_VALID_RESET"], **CASCADE},
    {"name": "a_minus_reset", "mutant": "a_minus_reset", "expect": "PASS", "defines": ["A_MINUS_RESET"], **CASCADE},
    {"name": "running_kept", "mutant": "running_kept", "expect": "PASS", "defines": ["RUNNING_KEPT"], **CASCADE},
    {"name": "req_row_flip", "mutant": "req_row_flip", "expect": "PASS", "defines": ["REQ_ROW_FLIP"], **RESAMPLER},
    {"name": "bin_j_inverted", "mutant": "bin_j_inverted", "expect": "PASS", "defines": ["BIN_J_INVERTED"],
     **RESAMPLER},
    {"name": "sync_reset", "mutant": "sync_reset", "expect": "PASS", **SYNC},
    {"name": "bank_read_cleared", "expect": "PASS", **SWEEP},
    {"name": "norm_ready_lost", "mutant": "norm_ready_lost", "expect": "FAIL", **NORM},
    {"name": "sync_reset_test_mode", "mutant": "sync_reset", "expect": "FAIL", "defines": ["SYNC_TEST_MODE"], **SYNC},
    {"name": "merge_count_bit", "mutant": "merge_count_bit", "expect": "FAIL", **MERGE},
    {"name": "bank_never_written", "expect": "FAIL", "defines": ["BANK_NEVER_WRITTEN"],
     **{**SWEEP, "mode": "bmc", "depth": 200}},
]


def without_assertions(text, name):
    text = re.sub(r"^[ \t]*\w+:[ \t]*assert property \(.*?\);[ \t]*\n", "", text, flags=re.M | re.S)
    if "assert" in text:
        raise SystemExit(f"proofs: an assertion of {name} was not taken out")
    return text


# The RTL's own assertions use SVA that the formal reader does not take, and the benches check
# them, so the proofs read copies without them, as the mutant check itself does.
def copy_rtl(name, folder):
    path = folder / pathlib.Path(name).name
    path.write_text(without_assertions((ROOT / name).read_text(), name))
    return path


def make_mutant(key, folder):
    spec = MUTANTS[key]
    text = without_assertions((ROOT / spec["source"]).read_text(), spec["source"])
    for old, new in spec["edits"]:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"proofs: mutant {key}: an edit matches {count} times in {spec['source']}")
        text = text.replace(old, new)
    text, renamed = re.subn(rf"^module {spec['module']}\b", f"module {spec['module']}_mutant", text, flags=re.M)
    if renamed != 1:
        raise SystemExit(f"proofs: mutant {key}: module {spec['module']} not found")
    path = folder / f"{spec['module']}_mutant.sv"
    path.write_text(text)
    return path, spec["module"]


def write_job(proof, folder):
    sources = [str(copy_rtl(name, folder)) for name in proof["rtl"]]
    files = [str(HERE / "formal_models.sv"), *sources]
    if "mutant" in proof:
        mutant_path, _ = make_mutant(proof["mutant"], folder)
        files.append(str(mutant_path))
    files.append(str(HERE / proof["miter"]))
    job = folder / "proof.sby"
    job.write_text("\n".join([
        "[options]",
        f"mode {proof.get('mode', 'prove')}",
        f"depth {proof['depth']}",
        "multiclock on",
        "",
        "[engines]",
        proof["engine"],
        "",
        "[script]",
        "read_slang " + " ".join(pathlib.Path(f).name for f in files)
        + "".join(f" -D {name}" for name in proof.get("defines", [])) + f" --top {proof['top']}",
        "read_verilog -formal -overwrite proof_clock.v",
        f"prep -top {proof['top']}",
        "",
        "[files]",
        *files,
        str(HERE / "proof_clock.v"),
        "",
    ]))
    return job


def run(proof, build, timeout):
    folder = build / proof["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    job = write_job(proof, folder)
    start = time.time()
    print(f"proofs: {proof['name']}: started, depth {proof['depth']}, expecting {proof['expect']}", flush=True)
    try:
        result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True,
                                timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\nproofs: timed out after {timeout} s\n"
    (folder / "sby.log").write_text(output)
    match = re.findall(r"DONE \((\w+), rc=\d+\)", output)
    status = match[-1] if match else "ERROR"
    seconds = time.time() - start
    verdict = "ok" if status == proof["expect"] else "WRONG"
    print(f"proofs: {proof['name']}: {status} in {seconds:.0f} s, {verdict}", flush=True)
    for line in output.splitlines():
        if "summary:" in line and ("failed assertion" in line or "returned" in line):
            print("  " + line.split("summary:", 1)[1].strip(), flush=True)
    return status == proof["expect"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--build", default=str(ROOT / "build" / "proofs"))
    parser.add_argument("-j", "--jobs", type=int, default=2, help="proofs at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each proof")
    args = parser.parse_args()

    chosen = [p for p in PROOFS if not args.names or p["name"] in args.names]
    unknown = set(args.names) - {p["name"] for p in PROOFS}
    if unknown or not chosen:
        raise SystemExit(f"proofs: unknown proof {', '.join(sorted(unknown)) or '(none chosen)'}")

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda proof: run(proof, build, args.timeout), chosen))
    wrong = results.count(False)
    print(f"proofs: {len(results) - wrong} of {len(results)} as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
