"""Checks of the metal-only change's scripts on small made-up inputs."""

import json
import os
import re
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))

from eco_netlist import Library, Miter, Netlist, Simulator, clock_gate_enables  # noqa: E402

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEF = os.path.join(KIT, "lef", "sg13g2_stdcell.lef")
LIBERTY = os.path.join(KIT, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")


def run(*words):
    return subprocess.run([sys.executable, *words], capture_output=True, text=True)


def write_layout(path, cell_at, wire_end):
    """A top cell with one cell of Activ and Metal1 and a Metal2 wire."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    cell = layout.create_cell("inverter")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 2000, 3780))
    cell.shapes(layout.layer(8, 0)).insert(db.Box(200, 500, 400, 3000))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(*cell_at))))
    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 5000, wire_end, 5200))
    layout.write(path)


class XorTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.base = os.path.join(self.folder, "base.gds")
        write_layout(self.base, (10000, 10000), 20000)

    def xor(self, changed):
        return run(os.path.join(ROOT, "flow", "xor_gds.py"), "--base", self.base, "--changed", changed,
                   "--allow", "10,19")

    def test_wire_on_an_allowed_layer(self):
        changed = os.path.join(self.folder, "wire.gds")
        write_layout(changed, (10000, 10000), 25000)
        result = self.xor(changed)
        print(result.stdout)
        self.assertEqual(result.returncode, 0)
        self.assertIn("10/0", result.stdout)
        self.assertNotIn("1/0 ", result.stdout)

    def test_moved_cell_fails(self):
        changed = os.path.join(self.folder, "moved.gds")
        write_layout(changed, (10480, 10000), 20000)
        result = self.xor(changed)
        print(result.stdout)
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"1/0 .* FAIL")
        self.assertRegex(result.stdout, r"8/0 .* FAIL")

    def test_same_file_passes_with_nothing_listed(self):
        result = self.xor(self.base)
        self.assertEqual(result.returncode, 0)
        self.assertIn("Layers that differ: 0", result.stdout)


SPLICE_BASE = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 )
      NEW Metal2 ( 1000 5000 ) Via2_YX ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED Metal3 ( 2000 2000 ) ( 6000 * ) ;
END NETS
END DESIGN
"""


class SpliceTest(unittest.TestCase):
    def splice(self, routed_a, kinds, layers, base=SPLICE_BASE):
        folder = tempfile.mkdtemp()
        self.out = os.path.join(folder, "out.def")
        paths = {}
        edited = base.replace("( u2 A ) + USE", "( u2 A ) ( u5 A ) + USE")
        old_wire = re.search(r"^      \+ ROUTED Metal2 .*?;", edited, re.S | re.M).group(0)
        for name, text in (("base", base), ("edited", edited), ("routed", edited.replace(old_wire, routed_a))):
            paths[name] = os.path.join(folder, f"{name}.def")
            with open(paths[name], "w") as channel:
                channel.write(text)
        paths["nets"] = os.path.join(folder, "nets.txt")
        with open(paths["nets"], "w") as channel:
            channel.write(kinds)
        return run(os.path.join(ROOT, "flow", "splice_def.py"), "--base", paths["base"], "--edited", paths["edited"],
                   "--routed", paths["routed"], "--nets", paths["nets"], "--lef", os.path.join(KIT, "lef", "sg13g2_tech.lef"),
                   "--layers", layers, "--out", self.out)

    def wire_of_a(self):
        with open(self.out) as channel:
            text = channel.read()
        return re.search(r"^    - a .*?;\s*$", text, re.S | re.M).group(0)

    def test_branch_on_allowed_layers(self):
        result = self.splice("      + ROUTED Metal2 ( 1000 3000 ) ( 3000 * ) ;", "branch a\n", "Metal1,Via1,Metal2")
        print(result.stdout)
        self.assertEqual(result.returncode, 0)

    def test_branch_from_the_middle_of_a_segment_gets_a_joint(self):
        # The branch starts half way along the old Metal2 segment: the extraction would leave it apart
        result = self.splice("      + ROUTED Metal2 ( 1000 3000 ) ( 3000 * ) ;", "branch a\n", "Metal1,Via1,Metal2")
        print(result.stdout)
        self.assertEqual(result.returncode, 0)
        self.assertIn("joint on Metal2 from (1000, 3000) to the old wire's node (1000, 1000)", result.stdout)
        self.assertIn("1 joints of branches to old wires", result.stdout)
        wire = self.wire_of_a()
        self.assertIn("NEW Metal2 ( 1000 3000 ) ( 1000 1000 )", wire)
        self.assertIn("( 1000 1000 ) ( 1000 5000 )", wire)

    def test_branch_from_a_node_gets_no_joint(self):
        result = self.splice("      + ROUTED Metal2 ( 1000 5000 ) ( 3000 * ) ;", "branch a\n", "Metal1,Via1,Metal2")
        print(result.stdout)
        self.assertEqual(result.returncode, 0)
        self.assertIn("0 joints of branches to old wires", result.stdout)
        self.assertNotIn("joint on", result.stdout)

    def test_branch_from_inside_a_patch_gets_a_joint(self):
        base = SPLICE_BASE.replace("      NEW Metal2 ( 1000 5000 ) Via2_YX ;",
                                   "      NEW Metal2 ( 1000 5000 ) RECT ( -400 -100 400 100 )\n"
                                   "      NEW Metal2 ( 1000 5000 ) Via2_YX ;")
        result = self.splice("      + ROUTED Metal2 ( 1300 5000 ) ( 3000 * ) ;", "branch a\n", "Metal1,Via1,Metal2",
                             base=base)
        print(result.stdout)
        self.assertEqual(result.returncode, 0)
        self.assertIn("joint on Metal2 from (1300, 5000) to the old wire's node (1000, 5000)", result.stdout)
        self.assertIn("NEW Metal2 ( 1300 5000 ) ( 1000 5000 )", self.wire_of_a())

    def test_branch_above_the_allowed_layers_fails(self):
        result = self.splice("      + ROUTED Metal4 ( 1000 3000 ) ( 3000 * ) ;", "branch a\n", "Metal1,Via1,Metal2")
        print(result.stdout)
        self.assertEqual(result.returncode, 1)
        self.assertIn("new wire on Metal4", result.stdout)

    def test_full_route_that_drops_a_layer(self):
        result = self.splice("      + ROUTED Metal2 ( 1000 1000 ) ( 1000 3000 ) ;", "full a\n", "Metal1,Via1,Metal2")
        print(result.stdout)
        self.assertEqual(result.returncode, 0)
        self.assertIn("shapes removed from Metal2, Metal3, Via2", result.stdout)


NETLIST = """module top (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire n1;
  sg13g2_nand2_1 g1 (.A(a), .B(b), .Y(n1));
  sg13g2_%s g2 (.A(n1), .B(c), .Y(y));
endmodule
"""


class ProofTest(unittest.TestCase):
    def prove(self, second):
        library = Library([LEF], [LIBERTY])
        folder = tempfile.mkdtemp()
        netlists = []
        for index, cell in enumerate(("nand2_1", second)):
            path = os.path.join(folder, f"n{index}.v")
            with open(path, "w") as channel:
                channel.write(NETLIST % cell)
            netlists.append(Netlist(path, library))
        miter = Miter()
        literals = [miter.cone(Simulator(netlist, {}), "y", {}) for netlist in netlists]
        return miter.prove_equal([tuple(literals)], "of the test")

    def test_equal_netlists(self):
        self.assertEqual(self.prove("nand2_1"), "unsat")

    def test_different_gate_is_found(self):
        self.assertEqual(self.prove("nor2_1"), "sat")


GATED = """module top (clk, scan_en, rst_n, a, b, d, q);
  input clk;
  input scan_en;
  input rst_n;
  input a;
  input b;
  input d;
  output q;
  wire enable;
  wire gated_clk;
  wire leaf_clk;
  %s
  sg13g2_slgcp_1 load_gate (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_buf_4 leaf_buffer (.A(gated_clk), .X(leaf_clk));
  sg13g2_dfrbpq_1 data_reg (.CLK(leaf_clk), .D(d), .RESET_B(rst_n), .Q(q));
endmodule
"""

ENABLE_A = "sg13g2_buf_1 enable_logic (.A(a), .X(enable));"
ENABLE_A_AND_B = "sg13g2_and2_1 enable_logic (.A(a), .B(b), .X(enable));"
ENABLE_A_OR_B = "sg13g2_or2_1 enable_logic (.A(a), .B(b), .X(enable));"


class GateEnableTest(unittest.TestCase):
    """A change of a clock gate's enable, with the register's data logic the same, is a changed register."""

    def patch(self, patched_enable):
        import eco_patch
        library = Library([LEF], [LIBERTY])
        folder = tempfile.mkdtemp()
        netlists = []
        for name, enable in (("base", ENABLE_A), ("patched", patched_enable)):
            path = os.path.join(folder, f"{name}.v")
            with open(path, "w") as channel:
                channel.write(GATED % enable)
            netlists.append(Netlist(path, library))
        return eco_patch.Patch(netlists[0], netlists[1], {"scan_en": 0})

    def test_same_enable_is_unchanged(self):
        changed = self.patch(ENABLE_A).changed_registers()
        print(f"Same enable: changed registers {changed}")
        self.assertEqual(changed, [])

    def test_narrowed_enable_is_reported_and_fed_back(self):
        patch = self.patch(ENABLE_A_AND_B)
        changed = patch.changed_registers()
        print(f"Enable a to a & b: changed registers {changed}")
        self.assertEqual(changed, ["data_reg"])
        kind, reference = patch.rectify("data_reg")
        print(f"Rectified as {kind} with {len(patch.gates)} new gates")
        self.assertTrue(any(label == "data_reg/load" for _, _, label in patch.gates))

    def test_proof_sees_the_load_condition(self):
        library = Library([LEF], [LIBERTY])
        folder = tempfile.mkdtemp()
        held = ("wire new_enable;\n  wire held_d;\n  " + ENABLE_A +
                "\n  sg13g2_and2_1 new_enable_logic (.A(a), .B(b), .X(new_enable));"
                "\n  sg13g2_mux2_1 hold (.A0(q), .A1(d), .S(new_enable), .X(held_d));")
        texts = {"base": GATED % ENABLE_A, "patched": GATED % ENABLE_A_AND_B,
                 "held": (GATED % held).replace(".D(d)", ".D(held_d)")}
        simulators = {}
        for name, text in texts.items():
            path = os.path.join(folder, f"{name}.v")
            with open(path, "w") as channel:
                channel.write(text)
            simulators[name] = Simulator(Netlist(path, library), {"scan_en": 0})
        words = {}
        for other in ("base", "held"):
            miter = Miter()
            pair = (miter.load(simulators[other], "data_reg", {}), miter.load(simulators["patched"], "data_reg", {}))
            words[other] = miter.prove_equal([pair], f"of {other} against the patched netlist")
        self.assertEqual(words, {"base": "sat", "held": "unsat"})

    def test_new_gated_register_holds_its_state(self):
        new_register = ENABLE_A + "\n  sg13g2_dfrbpq_1 new_reg (.CLK(leaf_clk), .D(b), .RESET_B(rst_n), .Q(q_new));"
        patch = self.patch(new_register)
        print(f"New registers: {patch.new_registers}")
        self.assertEqual(patch.new_registers, ["new_reg"])
        self.assertEqual(clock_gate_enables(patch.patched, "new_reg"), [["enable", "scan_en"]])
        gate = patch.hold_where_disabled("new_reg", "new_reg", patch.reference("b"))
        expression, inputs, label = patch.gates[gate[1]]
        self.assertEqual(inputs["state"], ("register", "new_reg", False))

    def test_widened_enable_fails(self):
        patch = self.patch(ENABLE_A_OR_B)
        self.assertEqual(patch.changed_registers(), ["data_reg"])
        with self.assertRaises(SystemExit) as stop:
            patch.rectify("data_reg")
        print(stop.exception)
        self.assertIn("cannot widen a clock gate's enable", str(stop.exception))


class DesignTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.copy = os.path.join(self.folder, "build", "change", "src")
        for name in ("rtl/top.sv", "tb/top_tb.sv", "model/model.py", "tests/cases/frames/regs.hex"):
            os.makedirs(os.path.dirname(os.path.join(self.copy, name)), exist_ok=True)
            open(os.path.join(self.copy, name), "w").close()

    def describe(self, files):
        design = {"top": "top", "files": files, "spec": "doc/plan.rst", "model": "model/model.py",
                  "flow": {"config": "flow/settings.tcl"},
                  "bench": {"files": ["tb/top_tb.sv"], "data": ["tests/cases"], "plusargs": ["+test=frames"]}}
        with open(os.path.join(self.copy, "design.json"), "w") as channel:
            json.dump(design, channel)
        return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "eco_design.py"),
                               "--design", "build/change/src/design.json", "--copy", "build/change/src",
                               "--folders", "rtl", "tb", "tests", "model", "--out", "out.json"],
                              cwd=self.folder, capture_output=True, text=True)

    def test_paths_move_into_the_copy(self):
        result = self.describe(["rtl/top.sv"])
        print(result.stdout)
        self.assertEqual(result.returncode, 0)
        with open(os.path.join(self.folder, "out.json")) as channel:
            design = json.load(channel)
        self.assertEqual(design["files"], ["build/change/src/rtl/top.sv"])
        self.assertEqual(design["bench"]["files"], ["build/change/src/tb/top_tb.sv"])
        self.assertEqual(design["bench"]["data"], ["build/change/src/tests/cases"])
        self.assertEqual(design["model"], "build/change/src/model/model.py")
        self.assertEqual(design["spec"], "doc/plan.rst")
        self.assertEqual(design["flow"]["config"], "flow/settings.tcl")
        self.assertEqual(design["bench"]["plusargs"], ["+test=frames"])

    def test_file_missing_from_the_copy_fails(self):
        result = self.describe(["rtl/top.sv", "rtl/lost.sv"])
        print(result.stdout)
        self.assertEqual(result.returncode, 1)
        self.assertIn("rtl/lost.sv is named in the design description but not in build/change/src", result.stderr)


class PatchTest(unittest.TestCase):
    def test_stage_without_a_patch_stops(self):
        change = "no_such_change"
        self.assertFalse(os.path.exists(os.path.join(ROOT, "eco", change)))
        for target in ("eco", "eco_synth", "eco_xor"):
            result = subprocess.run(["make", "-n", target, f"ECO_NAME={change}"], cwd=ROOT,
                                    capture_output=True, text=True)
            print(f"make -n {target}: exit {result.returncode}")
            self.assertNotEqual(result.returncode, 0)
            self.assertIn(f"No patch in eco/{change}/, so there is no metal-only change {change} to build",
                          result.stderr)


if __name__ == "__main__":
    unittest.main()
