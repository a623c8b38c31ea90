# Comparison with the baseline tables

import csv
import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "power" / "compare.py"

# classes, kinds and units of each table: (row, before mW, after mW)
CLASSES = [("clock", 4.0, 3.0), ("sequential", 5.0, 3.5), ("combinational", 0.5, 0.6), ("macro", 0.5, 0.5),
           ("pad", 0.0, 0.0)]
KINDS = [("flops", 5.0, 3.5), ("clock gates", 0.1, 0.2), ("logic", 0.5, 0.6), ("memories", 0.5, 0.5),
         ("spare cells", 0.4, 0.4), ("clock tree buffers", 3.5, 2.4)]
UNITS = [("u_a", 4.0, 2.0), ("u_b", 2.0, 1.9), ("u_c", 0.5, 0.5), ("spare cells", 0.4, 0.4),
         ("clock tree buffers", 3.1, 2.8)]
STRUCTURES = [("ring", 2.0, 0.8)]
LISTED = [("Hold the ring", 2.0, 0.8, "u_a"), ("Gate the pipe", 0.6, 0.1, "u_a")]

# rank, title, level, saving a copy, bound
RANKING = [("1", "Hold the ring", "tiny", 1.0, "estimate"),
           ("2", "Gate the pipe", "tiny", 0.4, "estimate"),
           ("3", "Clock-gate the enabled registers of u_a", "tiny", 0.3, "at most"),
           ("4", "Clock-gate the enabled registers of u_b", "tiny", 0.2, "at most"),
           ("5", "Stop the clock of the spare flops", "tiny", 0.1, "estimate"),
           ("6", "Give the always-loading registers of u_b an enable and a gate", "tiny", 0.05, "at most")]

CANDIDATES = """level,title,kind,row,flops,target,scale,target_source,tree,new_gates,caveat,needs
tiny,Hold the ring,RTL,"Shifting and rotating structures: ring",^u_a/ring\\[,fraction:0.5,,half,no,1,,
tiny,Gate the pipe,RTL,"Largest registers on a running clock: u_a/pipe[]",^u_a/pipe\\[,fraction:0.1,,tenth,no,1,,
"""

STRUCTURE_TABLE = """level,structure,pattern,source
tiny,ring,^u_a/ring\\[,the ring
"""

DECISIONS = """level,rank,title,status,note
tiny,1,Hold the ring,taken,
tiny,2,Gate the pipe,taken,
tiny,3,Clock-gate the enabled registers of u_a,taken,
tiny,4,Clock-gate the enabled registers of u_b,taken,
tiny,5,Stop the clock of the spare flops,left,The spares stay on the clock.
"""


def table_rows(after, classes_total=None):
    pick = 2 if after else 1
    rows = []
    total = sum(row[pick] for row in CLASSES)
    rows.append(("classes", "total", "power", classes_total if classes_total is not None else total, "mW"))
    rows += [("classes", row[0], "power", row[pick], "mW") for row in CLASSES]
    for section, entries in (("kinds", KINDS), ("units", UNITS)):
        rows += [(section, row[0], "power", row[pick], "mW") for row in entries]
        rows.append((section, "total", "power", total, "mW"))
    rows += [("structures", row[0], "power", row[pick], "mW") for row in STRUCTURES]
    for title, before, after_mw, unit in LISTED:
        rows.append(("listed_flops", title, "power", after_mw if after else before, "mW"))
        rows.append(("listed_flops", title, "unit", unit, ""))
    gated = 900 if after else 600
    rows += [("gating", "behind a clock gate", "count", gated, ""),
             ("gating", "all flops", "count", 1000, ""),
             ("gating", "behind a clock gate", "share of count", gated / 10, "%"),
             ("gating", "behind a clock gate", "share of power", 80 if after else 50, "%"),
             ("gating", "on a running clock", "power", 0.7 if after else 2.5, "mW")]
    rows += [("records", "records from the static probabilities", "value", 10, ""),
             ("records", "record rate", "value", 1000, ""),
             ("records", "power", "value", total, ""),
             ("records", "energy per record", "value", total * 1e3, "")]
    if not after:
        for rank, title, level, saving, bound in RANKING:
            rows += [("ranking", rank, "candidate", title, ""), ("ranking", rank, "made in", level, ""),
                     ("ranking", rank, "saving", saving, "mW"), ("ranking", rank, "bound", bound, ""),
                     ("ranking", rank, "copies", 2, "")]
    return rows


def write_table(path, rows):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "section", "row", "quantity", "value", "unit"])
        for section, row, quantity, value, unit in rows:
            writer.writerow(["tiny", section, row, quantity, value, unit])


class PowerCompare(unittest.TestCase):
    def setUp(self):
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="compare_test."))
        self.baseline = self.work / "baseline"
        self.tables = self.work / "tables"
        self.baseline.mkdir()
        self.tables.mkdir()
        before = table_rows(False)
        write_table(self.baseline / "tiny.csv", [row for row in before if row[0] != "listed_flops"])
        write_table(self.baseline / "tiny.listed.csv", [row for row in before if row[0] == "listed_flops"])
        write_table(self.tables / "tiny.csv", table_rows(True))
        (self.work / "candidates.csv").write_text(CANDIDATES)
        (self.work / "structures.csv").write_text(STRUCTURE_TABLE)
        (self.work / "decisions.csv").write_text(DECISIONS)

    def tearDown(self):
        shutil.rmtree(self.work)

    def run_script(self):
        command = [sys.executable, str(SCRIPT), "--levels", "tiny", "--tables", str(self.tables),
                   "--baseline", str(self.baseline), "--decisions", str(self.work / "decisions.csv"),
                   "--candidates", str(self.work / "candidates.csv"),
                   "--structures", str(self.work / "structures.csv"),
                   "--goal", "tiny=9.0", "--own-budget", "1.0", "--out", str(self.work / "compare.txt")]
        print(f"\n  running {SCRIPT.name} on tiny", flush=True)
        return subprocess.run(command, capture_output=True, text=True)

    def candidate_line(self, rank):
        lines = (self.work / "compare.txt").read_text().splitlines()
        start = next(index for index, line in enumerate(lines) if line.startswith("Candidates of power-r1"))
        return next(line for line in lines[start:] if line.split()[:1] == [rank])

    def test_measures_each_candidate(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("Compare: tiny total: 7.600 mW against 9.0 mW, met", result.stdout)

        # structure and pattern rows, a copy and at two copies
        self.assertRegex(self.candidate_line("1"), r"taken\s+1\.000\s+estimate\s+1\.200\s+2\s+2\.400\s+structure ring")
        self.assertRegex(self.candidate_line("2"), r"0\.5000\s+2\s+1\.000\s+flops of its pattern")

        # The unit row less the two rows inside it: 2.0 - 1.2 - 0.5.
        self.assertRegex(self.candidate_line("3"), r"0\.3000\s+2\s+0\.6000\s+unit u_a less ranks 1, 2")
        self.assertRegex(self.candidate_line("6"), r"open\s+0\.0500\s+at most\s+-\s+2\s+-\s+unit u_b, counted at rank 4")
        self.assertRegex(self.candidate_line("-"), r"1\.100\s+2\s+2\.200\s+kind clock tree buffers")
        text = (self.work / "compare.txt").read_text()
        self.assertIn("5 (left): The spares stay on the clock.", text)
        self.assertIn("No decision recorded for ranks 6.", text)

    def test_unknown_candidate_fails(self):
        with (self.work / "decisions.csv").open("a") as handle:
            handle.write("tiny,7,Address the lane banks,taken,\n")
        result = self.run_script()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("power-r1 has no candidate 7 at tiny", result.stdout)

    def test_wrong_title_fails(self):
        text = DECISIONS.replace("tiny,2,Gate the pipe", "tiny,2,Hold the ring")
        (self.work / "decisions.csv").write_text(text)
        result = self.run_script()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("candidate 2 at tiny is 'Gate the pipe'", result.stdout)

    def test_left_without_reason_fails(self):
        (self.work / "decisions.csv").write_text(DECISIONS.replace("The spares stay on the clock.", ""))
        result = self.run_script()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("is left without a reason", result.stdout)

    def test_baseline_classes_must_add_up(self):
        rows = [row for row in table_rows(False, classes_total=11.0) if row[0] != "listed_flops"]
        write_table(self.baseline / "tiny.csv", rows)
        result = self.run_script()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("the classes add up to 10.0000 mW, the total is 11.0000 mW", result.stdout)
        self.assertFalse((self.work / "compare.txt").exists())

    def test_missing_row_is_shown(self):
        write_table(self.tables / "tiny.csv", [row for row in table_rows(True) if row[0] != "structures"])
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(self.candidate_line("1"), r"1\.000\s+estimate\s+-\s+2\s+-\s+structure ring "
                                                   r"\(no such row in this release\)")

    def test_missing_table_fails(self):
        (self.tables / "tiny.csv").unlink()
        result = self.run_script()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("tiny.csv: missing", result.stdout)


if __name__ == "__main__":
    unittest.main()
