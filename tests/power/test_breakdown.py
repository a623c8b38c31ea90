# Power breakdown on a hand-made partition and top

import csv
import json
import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "power" / "breakdown.py"

PERIOD_NS = 10.0
WORKLOAD_NS = 1e6

LIBERTY = """library (fixture) {
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; }
  }
  cell (sg13g2_slgcp_1) {
    pin (CLK) { direction : input; }
    pin (GATE) { direction : input; }
    pin (SCE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; }
  }
  cell (sg13g2_dlygate4sd3_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; }
  }
  cell (sg13g2_antennanp) {
    pin (A) { direction : input; }
  }
  cell (sg13g2_fill_1) {
  }
}
"""

PARTITION_LIBERTY = """library (partition) {
  cell ("tiny") {
    pin ("clk") { direction : input; }
    pin ("in_a") { direction : input; }
    pin ("en") { direction : input; }
    pin ("rec_valid") { direction : output; }
  }
}
"""

# name, cell, internal, switching, leakage (W), sign-off group
PARTITION_CELLS = [
    ("u_a/q_reg[0]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 1.0e-6, 0.2e-6, 1e-9, "sequential"),
    ("u_a/q_reg[1]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 1.0e-6, 0.1e-6, 1e-9, "sequential"),
    ("u_a/u_gate/u_gate", "sg13g2_slgcp_1", 0.5e-6, 0.0, 1e-9, "clock"),
    ("u_b/r_reg$_DFFE_PP_", "sg13g2_sdfrbpq_1", 4.0e-6, 0.1e-6, 1e-9, "sequential"),
    ("clkbuf_0_clk", "sg13g2_buf_1", 1.5e-6, 1.0e-6, 1e-9, "clock"),
    ("clkbuf_1__5_", "sg13g2_buf_1", 0.3e-6, 0.2e-6, 1e-9, "clock"),
    ("_10_", "sg13g2_nand2_1", 0.1e-6, 0.1e-6, 1e-9, None),
    ("hold1", "sg13g2_dlygate4sd3_1", 0.05e-6, 0.0, 1e-9, None),
    ("spare_g00_ff_core0", "sg13g2_sdfrbpq_1", 3.6e-6, 0.0, 1e-9, "sequential"),
    ("port_diode_0", "sg13g2_antennanp", -1e-17, 0.0, 4e-12, None),
    ("FILLER_0_1", "sg13g2_fill_1", 0.0, 0.0, 0.0, None),
]

PARTITION_NETLIST = r"""module tiny (clk, en, in_a, rec_valid);
 input clk;
 input en;
 input in_a;
 output rec_valid;

 wire clknet_0;
 wire gclk;
 wire gclk_buf;
 wire \u_a/q[0] ;
 wire \u_a/q[1] ;
 wire n10;
 wire n11;

 sg13g2_buf_1 clkbuf_0_clk (.A(clk),
    .X(clknet_0));
 sg13g2_slgcp_1 \u_a/u_gate/u_gate  (.CLK(clknet_0),
    .GATE(en),
    .SCE(1'b0),
    .GCLK(gclk));
 sg13g2_buf_1 clkbuf_1__5_ (.A(gclk),
    .X(gclk_buf));
 sg13g2_sdfrbpq_1 \u_a/q_reg[0]$_DFF_PP0_  (.CLK(gclk_buf),
    .D(in_a),
    .Q(\u_a/q[0] ));
 sg13g2_sdfrbpq_1 \u_a/q_reg[1]$_DFF_PP0_  (.CLK(gclk_buf),
    .D(\u_a/q[0] ),
    .Q(\u_a/q[1] ));
 sg13g2_nand2_1 _10_ (.A(in_a),
    .B(\u_a/q[1] ),
    .Y(n10));
 sg13g2_dlygate4sd3_1 hold1 (.A(n10),
    .X(n11));
 sg13g2_sdfrbpq_1 \u_b/r_reg$_DFFE_PP_  (.CLK(clknet_0),
    .D(n11),
    .Q(rec_valid));
 sg13g2_sdfrbpq_1 spare_g00_ff_core0 (.CLK(clknet_0),
    .D(),
    .Q());
 sg13g2_antennanp port_diode_0 (.A(in_a));
endmodule
"""

# pin: toggles a second, static probability
PARTITION_ACTIVITY = {
    "clk": (2e8, 0.5), "en": (2e5, 0.25), "in_a": (4e7, 0.5), "rec_valid": (2e5, 1e-3),
    "clkbuf_0_clk.A": (2e8, 0.5), "clkbuf_0_clk.X": (2e8, 0.5),
    "u_a.u_gate.u_gate.CLK": (2e8, 0.5), "u_a.u_gate.u_gate.GATE": (2e5, 0.25),
    "u_a.u_gate.u_gate.GCLK": (5e7, 0.125), "u_a.u_gate.u_gate.SCE": (0, 0),
    "clkbuf_1__5_.A": (5e7, 0.125), "clkbuf_1__5_.X": (5e7, 0.125),
    "u_a.q_reg[0]$_DFF_PP0_.CLK": (5e7, 0.125), "u_a.q_reg[0]$_DFF_PP0_.D": (4e7, 0.5),
    "u_a.q_reg[0]$_DFF_PP0_.Q": (1e7, 0.5),
    "u_a.q_reg[1]$_DFF_PP0_.CLK": (5e7, 0.125), "u_a.q_reg[1]$_DFF_PP0_.D": (1e7, 0.5),
    "u_a.q_reg[1]$_DFF_PP0_.Q": (5e6, 0.5),
    "_10_.A": (4e7, 0.5), "_10_.B": (5e6, 0.5), "_10_.Y": (4e6, 0.5),
    "hold1.A": (4e6, 0.5), "hold1.X": (4e6, 0.5),
    "u_b.r_reg$_DFFE_PP_.CLK": (2e8, 0.5), "u_b.r_reg$_DFFE_PP_.D": (4e6, 0.5),
    "u_b.r_reg$_DFFE_PP_.Q": (2e5, 1e-3),
    "spare_g00_ff_core0.CLK": (2e8, 0.5), "spare_g00_ff_core0.D": (0, 0), "spare_g00_ff_core0.Q": (0, 0),
    "port_diode_0.A": (4e7, 0.5),
}

TOP_LIBERTY_CELLS = ["sg13g2_sdfrbpq_1", "sg13g2_buf_1"]

TOP_CELLS = [
    ("u_part0", "tiny", 0.0, 0.0, 0.0, None),
    ("u_c/x_reg$_DFF_PP0_", "sg13g2_sdfrbpq_1", 4.0e-6, 0.2e-6, 1e-9, "sequential"),
    ("clkbuf_0_clk", "sg13g2_buf_1", 1.5e-6, 1.0e-6, 1e-9, "clock"),
    ("_20_", "sg13g2_buf_1", 0.1e-6, 0.1e-6, 1e-9, None),
    ("u_c/y_reg$_DFF_PP0_", "sg13g2_sdfrbpq_1", 4.0e-6, 1.0e-6, 1e-9, "sequential"),
    ("spare_g00_ff_core0", "sg13g2_sdfrbpq_1", 3.6e-6, 0.0, 1e-9, "sequential"),
]

TOP_NETLIST = r"""module tiny_top (clk, in_a, en, res_ready, res_valid);
 input clk;
 input in_a;
 input en;
 input res_ready;
 output res_valid;

 wire clknet_0;
 wire rv;
 wire rv_buf;

 sg13g2_buf_1 clkbuf_0_clk (.A(clk),
    .X(clknet_0));
 tiny u_part0 (.clk(clknet_0),
    .en(en),
    .in_a(in_a),
    .rec_valid(rv));
 sg13g2_buf_1 _20_ (.A(rv),
    .X(rv_buf));
 sg13g2_sdfrbpq_1 \u_c/x_reg$_DFF_PP0_  (.CLK(clknet_0),
    .D(rv_buf),
    .Q(res_valid));
 sg13g2_sdfrbpq_1 \u_c/y_reg$_DFF_PP0_  (.CLK(clknet_0),
    .D(in_a),
    .Q());
 sg13g2_sdfrbpq_1 spare_g00_ff_core0 (.CLK(clknet_0),
    .D(),
    .Q());
endmodule
"""

TOP_ACTIVITY = {
    "clk": (2e8, 0.5), "in_a": (4e7, 0.5), "en": (2e5, 0.25), "res_ready": (0, 1.0), "res_valid": (2e5, 1e-3),
    "clkbuf_0_clk.A": (2e8, 0.5), "clkbuf_0_clk.X": (2e8, 0.5),
    "u_part0.clk": (2e8, 0.5), "u_part0.en": (2e5, 0.25), "u_part0.in_a": (4e7, 0.5),
    "u_part0.rec_valid": (2e5, 1e-3),
    "_20_.A": (2e5, 1e-3), "_20_.X": (2e5, 1e-3),
    "u_c.x_reg$_DFF_PP0_.CLK": (2e8, 0.5), "u_c.x_reg$_DFF_PP0_.D": (2e5, 1e-3),
    "u_c.x_reg$_DFF_PP0_.Q": (2e5, 1e-3),
    "u_c.y_reg$_DFF_PP0_.CLK": (2e8, 0.5), "u_c.y_reg$_DFF_PP0_.D": (4e7, 0.5), "u_c.y_reg$_DFF_PP0_.Q": (4e7, 0.5),
    "spare_g00_ff_core0.CLK": (2e8, 0.5), "spare_g00_ff_core0.D": (0, 0), "spare_g00_ff_core0.Q": (0, 0),
}

ANNOTATION_TAIL = """proc ::so::annotate {objects setter} {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
    }
}
"""


def write_run(folder, top, cells, netlist, activity, libraries, extra_power_mw=0.0, macro_cells=()):
    power = folder / "power"
    for sub in ("power", "activity", "layout"):
        (folder / sub).mkdir(parents=True, exist_ok=True)
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage, _ in cells:
        lines.append("\t".join([name, cell, repr(internal), repr(switching), repr(leakage),
                                repr(internal + switching + leakage)]))
    (power / "instances.tsv").write_text("\n".join(lines) + "\n")
    groups = [f"GROUP {group} {name}" for name, _, _, _, _, group in cells if group == "sequential"]
    groups += [f"GROUP {group} {name}" for name, _, _, _, _, group in cells if group == "clock"]
    (power / "clocks.log").write_text("\n".join(groups + ["SCRIPT FINISHED"]) + "\n")
    paths = []
    for index, (name, text) in enumerate(libraries):
        path = (power / f"macro{index}.lib") if name == "macro" else (folder.parent / f"{folder.name}.{name}.lib")
        path.write_text(text)
        paths.append(path)
    (power / "power.tcl").write_text("set ::so::libs [list " + " ".join(f'"{path}"' for path in paths) + "]\n")
    (folder / "layout" / "final.v").write_text(netlist)
    activity_lines = []
    for key, (rate, probability) in activity.items():
        escaped = key.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
        activity_lines.append(f'set "::so::activity({escaped})" {{{rate:g} {probability:g}}}')
    (folder / "activity" / "activity.tcl").write_text("\n".join(activity_lines) + "\n" + ANNOTATION_TAIL)

    own = sum(internal + switching + leakage for _, _, internal, switching, leakage, _ in cells) * 1e3
    by_group = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0, "pad": 0.0}
    for name, cell, internal, switching, leakage, group in cells:
        if cell in macro_cells:
            group = "macro"
        by_group[group or "combinational"] += (internal + switching + leakage) * 1e3
    by_group["macro"] += extra_power_mw
    figures = {"power_mw": own + extra_power_mw, "pad_power_mw": 0.0, "period_ns": PERIOD_NS,
               "workload_ns": WORKLOAD_NS}
    for part, column in (("internal", 2), ("switching", 3), ("leakage", 4)):
        figures[f"{part}_power_mw"] = sum(cell[column] for cell in cells) * 1e3
    for group in ("clock", "sequential", "combinational", "macro"):
        figures[f"{group}_power_mw"] = by_group[group]
    (folder / "report.json").write_text(json.dumps({"name": top, "top": top, "figures": figures}))
    return figures


def write_tables(folder):
    (folder / "memories.csv").write_text("level,memory,port,enable_pin,write_pin,capture,used,used_by,caveat\n")
    (folder / "structures.csv").write_text("level,structure,pattern,source\n"
                                           "tiny,shift pair,^u_a/q_reg\\[,the two flops of u_a\n")
    (folder / "candidates.csv").write_text(
        "level,title,kind,row,flops,target,scale,target_source,tree,new_gates,caveat,needs\n"
        "tiny,Halve the shift pair's clock,RTL,Shifting and rotating structures: shift pair,^u_a/q_reg\\[,"
        "fraction:0.5,,the fixture says so,yes,0,,\n")


class PowerBreakdown(unittest.TestCase):
    def setUp(self):
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="power_test."))
        write_tables(self.work)
        self.partition = self.work / "tiny"
        self.partition_figures = write_run(self.partition, "tiny", PARTITION_CELLS, PARTITION_NETLIST,
                                           PARTITION_ACTIVITY, [("cells", LIBERTY)])
        self.top = self.work / "tiny_top"
        write_run(self.top, "tiny_top", TOP_CELLS, TOP_NETLIST, TOP_ACTIVITY,
                  [("cells", LIBERTY), ("macro", PARTITION_LIBERTY)],
                  extra_power_mw=self.partition_figures["power_mw"], macro_cells=("tiny",))

    def tearDown(self):
        shutil.rmtree(self.work)

    def run_partition(self, *extra, run=None):
        return self.run_script("--run", str(run or self.partition), "--record-valid", "rec_valid", "--copies", "4",
                               *extra)

    def run_top(self, run=None):
        return self.run_script("--run", str(run or self.top), "--partition", str(self.partition),
                               "--partition-csv", str(self.work / "out" / "tiny.csv"),
                               "--record-valid", "res_valid", "--record-ready", "res_ready")

    def run_script(self, *arguments):
        command = [sys.executable, str(SCRIPT), *arguments, "--out", str(self.work / "out"), "--least-saving", "0",
                   "--memories", str(self.work / "memories.csv"), "--structures", str(self.work / "structures.csv"),
                   "--candidates", str(self.work / "candidates.csv")]
        print(f"\n  running {SCRIPT.name} {' '.join(arguments[:2])}", flush=True)
        return subprocess.run(command, capture_output=True, text=True)

    def records(self, level):
        with (self.work / "out" / f"{level}.csv").open() as handle:
            rows = list(csv.DictReader(handle))
        return {(row["section"], row["row"], row["quantity"]): row["value"] for row in rows}

    def test_partition_rows(self):
        result = self.run_partition()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("Power: tiny: PASS", result.stdout)
        found = self.records("tiny")
        total = self.partition_figures["power_mw"]
        self.assertAlmostEqual(float(found[("kinds", "total", "power")]), total, places=6)
        self.assertAlmostEqual(float(found[("units", "total", "power")]), total, places=6)

        # every layout row gets its own cells
        self.assertEqual(found[("kinds", "flops", "instances")], "3")
        self.assertEqual(found[("kinds", "spare cells", "instances")], "1")
        self.assertEqual(found[("kinds", "clock tree buffers", "instances")], "2")
        self.assertEqual(found[("kinds", "hold/delay buffers", "instances")], "1")
        self.assertEqual(found[("kinds", "antenna diodes", "instances")], "1")
        self.assertEqual(found[("kinds", "fill", "instances")], "1")

        # the unnamed nand goes to the unit its fan-out reaches through the hold buffer
        self.assertEqual(found[("units", "u_b", "instances")], "2")

        # two flops behind the gate, two on the running clock
        self.assertEqual(found[("gating", "behind a clock gate", "count")], "2")
        self.assertEqual(found[("gating", "on a running clock", "count")], "2")
        self.assertAlmostEqual(float(found[("each_gate", "u_a/u_gate/u_gate", "enable duty")]), 0.25)
        self.assertAlmostEqual(float(found[("each_gate", "u_a/u_gate/u_gate", "clock duty")]), 0.25)

        # 100 records in 1 ms, both ways
        self.assertAlmostEqual(float(found[("records", "records from the toggles", "value")]), 100.0, places=3)
        self.assertAlmostEqual(float(found[("records", "records from the static probabilities", "value")]), 100.0,
                               places=3)
        self.assertAlmostEqual(float(found[("records", "energy per record", "value")]), total * 1e-3 / 1e5 * 1e9,
                               places=6)
        self.assertIn(("candidates", "1", "candidate"), found)

    def test_taken_candidate_is_measured_not_ranked(self):
        (self.work / "decisions.csv").write_text("level,rank,title,status,note\n"
                                                 "tiny,1,Halve the shift pair's clock,taken,\n")
        result = self.run_partition("--decisions", str(self.work / "decisions.csv"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        found = self.records("tiny")
        self.assertEqual(found[("listed_flops", "Halve the shift pair's clock", "flops")], "2")
        self.assertEqual(found[("listed_flops", "Halve the shift pair's clock", "unit")], "u_a")
        titles = [value for (section, _, quantity), value in found.items()
                  if section == "ranking" and quantity == "candidate"]
        self.assertNotIn("Halve the shift pair's clock", titles)

    def test_top_counts_partitions(self):
        self.assertEqual(self.run_partition().returncode, 0)
        result = self.run_top()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        found = self.records("tiny_top")
        self.assertAlmostEqual(float(found[("top", "u_part0 at tiny's own run", "power")]),
                               self.partition_figures["power_mw"], places=6)
        self.assertEqual(found[("top", "u_part0 at tiny's own run", "records")], "100")
        self.assertEqual(found[("units", "u_c", "instances")], "3")
        self.assertEqual(found[("ranking", "1", "copies")], "1")

    def test_cut_header_fails(self):
        table = self.partition / "power" / "instances.tsv"
        table.write_text("\n".join(table.read_text().splitlines()[1:]) + "\n")
        result = self.run_partition()
        print(f"  {result.stdout.strip().splitlines()[-1]}")
        self.assertEqual(result.returncode, 1)
        self.assertIn("line 1 is not the header", result.stdout)

    def test_cut_partition_rows_fails(self):
        self.assertEqual(self.run_partition().returncode, 0)
        table = self.top / "power" / "instances.tsv"
        table.write_text("".join(line + "\n" for line in table.read_text().splitlines() if "\ttiny\t" not in line))
        result = self.run_top()
        print(f"  {result.stdout.strip().splitlines()[-1]}")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no instance of the partition tiny", result.stdout)

    def test_rows_must_meet_the_total(self):
        report = json.loads((self.partition / "report.json").read_text())
        report["figures"]["power_mw"] += 0.01
        (self.partition / "report.json").write_text(json.dumps(report))
        result = self.run_partition()
        self.assertEqual(result.returncode, 1)
        self.assertIn("for total, and report.json", result.stdout)

    def test_unparsed_activity_fails(self):
        activity = self.partition / "activity" / "activity.tcl"
        lines = activity.read_text().splitlines()
        activity.write_text("\n".join(lines[:3] + ["set ::so::activity(x) 1"] + lines[3:]) + "\n")
        result = self.run_partition()
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed line", result.stdout)

    def test_no_instances_fails(self):
        table = self.partition / "power" / "instances.tsv"
        table.write_text(table.read_text().splitlines()[0] + "\n")
        result = self.run_partition()
        self.assertEqual(result.returncode, 1)
        self.assertIn("no instances", result.stdout)

    def test_missing_column_fails(self):
        table = self.partition / "power" / "instances.tsv"
        table.write_text("".join("\t".join(line.split("\t")[:5]) + "\n" for line in table.read_text().splitlines()))
        result = self.run_partition()
        self.assertEqual(result.returncode, 1)
        self.assertIn("not the header", result.stdout)


if __name__ == "__main__":
    unittest.main()
