vdet-s10: the top's base of release 1.6
=======================================

The top was laid out again from the mended RTL of run rtl-r1, with the
outline, pins, macro places and 23 spare groups of releases 1.4 and 1.5.
The partition's RTL and layout are unchanged: its rebuild gave the final
DEF of run eng-s8 to the byte (8a90626c), and its views are those of that
run. The top synthesizes to 13,587 cells (12,764 in release 1.5): the read
guards, the request FIFO's slot groups, the four-stage pointer
synchronizers and the modulo-65,520 line arithmetic add 16,256 um2 with
scan flops, and the floorplan holds 48.3% with scan flops (46.3%).

Two changes to the flow and the RTL came out of this run:

- The first layout failed the sign-off's crossing check on 22 clock-gate
  enables that ``core_rst_n`` reached in the functional mode. Synthesis had
  folded the test-mode choice of the core reset into those enables as
  (``core_rst_n`` and the synchronized reset) or the synchronized reset,
  the same function, but one in which a ``test_mode`` of 0 no longer
  blocks the port. A keep on each domain's chosen reset in ``clk_rst`` makes
  synthesis build the choice as one mux that every reader takes (commit
  302b7d0). The same layout also read hold -0.0096 ns on ``u_bank3``'s
  ``A_DIN[14]`` at the fast corner, after the pin stage had routed memory
  nets again.
- The pin stage now pads every hold path between registers and memories
  that comes within the routed repair's margin of 0.05 ns, where the
  endpoint keeps 1.5 ns of setup slack (commit be19002). On the first
  layout its second pass padded the two pins and the sign-off read
  +0.063 ns. On this layout no path came under the margin in either pass.

The routed stages read::

    Routed: setup -0.082 ns, hold 0.061 ns, slew 46, capacitance 46, fanout 42
    Repaired: setup 0.219 ns, hold -0.071 ns, slew 3, capacitance 5, fanout 0
    Shift hold delay cells: 36
    Repaired (shift): setup 17.702 ns, hold 0.052 ns, slew 0, capacitance 4
    Port hold delay cells: 113
    Hold delay cells: 0
    Pin buffers: 2
    Repaired (pins): setup 0.222 ns, hold 0.051 ns, slew 0, capacitance 0
    Port hold delay cells: 7
    Hold delay cells: 0
    Repaired (pins): setup 0.222 ns, hold 0.051 ns, slew 0, capacitance 0

The final DEF has md5 af1e96e4 and the GDS b4b5c949. The floorplan check
passes all five checks on the placement with nothing listed.

Whole sign-off
--------------

The first whole run of this layout ran before the partition had a run of
its own in the build folder. Its DRC then checked inside the four
partitions and failed on 4,096 markers of ``metal1_pin_Offgrid``, zero-area
pin shapes 1 nm off the grid in the kit's wordline drivers of the
partition's 2-port memory (``RSC_IHPSG13_WLDRVX4``), its ``lvs`` and
``levels`` failed for want of the partition's run, and its power counted
the partitions at 0 mW (11.166 mW). Once the partition's whole run had
passed (run eng-s9), ``signoff run signoff/vdet.toml --record`` passed::

    SIGNOFF PASS vdet: 31 passed; not applicable: frozen, faults, record

=================================== ================= =================
figure (sign-off)                   vdet-s9           vdet-s10
=================================== ================= =================
setup, func, slow (ns)              +0.364            +0.247
hold, func, fast (ns)               +0.039            +0.052
setup, shift, slow (ns)             +17.151           +16.936
hold, shift, fast (ns)              +0.039            +0.052
synthesized / placed cells          12,764 / 21,043   13,587 / 22,439
cell area (um2)                     453,941           474,344
die (um2)                           8,075,372         8,075,372
power, workload (mW)                108.815           109.320
own cells of the top (mW)           10.660            11.165
spares (groups, cells, share)       23, 414, 1.97%    23, 414, 1.85%
IR drop, VDD / VSS                  0.49% / 0.60%     0.49% / 0.60%
mutants, all / control              90% / 75%         90% / 80%
lines / branches                    99.6% / 98.9%     99.7% / 99.0%
global Metal2 density               35.50%            35.58%
DRC, LVS                            0, match          0, match
=================================== ================= =================

The top's own cells take 11.165 mW (clock 4.052, sequential 4.191,
combinational 0.479, its five memories 2.444), against their budget of
18.0 mW, and the whole top 109.320 mW against 138.0 mW. Every area lies
within 146.1 um of a spare group (capture rows 122.7 to 131.5 um, north
rows 130.7 um, south rows 130.9 um). The bench's 12 runs took 101 s under
this sign-off. The survivors of the top's mutant draw are 6, 10 and 17
(all) and 91, 105, 108 and 112 (control), the survivors 6, 10, 17, 91,
102, 105 and 109 of run mut-r4 under new numbers; they were not proved again
on this RTL.

Readings at placement
---------------------

``make vdet_placed_checks`` read the placed top after its tree. The views
check passed, with 0.036 ns at most between the views and flat timing
(tolerance 0.06 ns). Flat timing failed 8 shift-mode hold paths from
``pix_data`` into the FIFO's input registers, by up to 0.060 ns at the slow
corner and 0.001 ns at the fast one. The routed shift repair pads port paths
up to 0.35 ns, and the final layout's flat timing passes.
