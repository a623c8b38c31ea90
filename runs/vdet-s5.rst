vdet-s5: the top's rows mended, its last electrical and antenna items repaired, whole sign-off PASS
=====================================================================================================

The top of run vdet-b1 was laid out again from its power-grid stage, after
two flow changes, and judged by the whole sign-off with ``--record`` at
commit c4f1d21 plus the diode change of the next commit (the layout of
commit 7088586), in the working build folder::

    make vdet_gds
    signoff run signoff/vdet.toml --out build/signoff/vdet --record

The partition is that of run eng-s4 (SIGNOFF PASS), unchanged.

Rows at every height
--------------------

Run vdet-s4 ended on the legality check, whose tool stopped with a vector
range error because the top's DEF had no row at the banks' heights: the
power-grid stage drops the row slivers of the closed strips that no strap
reaches (PDN-0253). ``flow/vdet/pdn.tcl`` now adds, after the grid is built,
a four-site stub row at each height that has none, under the halo blockage
of the east engines (209 stubs at x 3,361.44 um, 368 rows in all). The stubs
get no rail; the fill stage placed 16,690 fill cells and none in the stub
columns, and the legality check passed with::

    pass legal: check_placement: clean

The pending row with the reason ``tool:`` was removed: the check now runs on
this layout, and the fault was in the layout's rows, not in the tool.

Electrical and antenna items
----------------------------

The re-laid top then failed three items that run vdet-s4 had passed. Each
came from a net that the router took round a bank (global route left 36
gcell edges short near (2,304, 173) um, and the capture rows' exits at x
3,100 um were the most crowded):

- a ``sg13g2_buf_1`` driving 362 fF (limit 300), on a net of 1,932 um
  between points 375 um apart; the flow's routed repair had left it as its
  one load miss;
- bank 2's ``A_DIN[7]`` at a slew of 0.639 ns against 0.5952: its net was
  routed over 2,736 um; the flow's own extraction read 0.427 ns at the pin;
- bank 2's ``A_ADDR[3]`` at a cumulative antenna ratio of 206.52 on Metal4
  against 200, where the router's check read 183.90.

The pin stage (``16_eco_pins``) now buffers every memory input within 15% of
its slew limit or on a net routed over 1,000 um, gives a repeater still over
its load limit a stronger twin, and puts a diode beside each memory input
whose net reaches 85% of an antenna limit::

    Pin u_line_store\/u_bank2\/u_mem/A_DIN[7]: slew 0.427 ns against 0.506 ns, net routed over 2736 um
    Pin buffers: 2
    Load limit at load_slew7990/X: sg13g2_buf_1 replaced by sg13g2_buf_8
    Antenna at u_line_store\/u_bank2\/u_mem/A_ADDR[3]: 92% of its limit, diode beside the pin
    Memory pin diodes: 4
    Repaired (pins): setup 0.411 ns, hold 0.068 ns, slew 0, capacitance 0

Verdict
-------

::

    SIGNOFF PASS vdet: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check was not compared, since the run wrote the figures
(``runs/signoff.csv``, committed in 7088586); ``signoff/pending`` is empty.

=============================== ================ ================
figure                          vdet-s4          vdet-s5
=============================== ================ ================
verdict                         FAIL (2)         PASS
setup, func, slow (ns)          +0.470           +0.427
hold, func / shift, fast (ns)   +0.026 / +0.026  +0.058 / +0.058
setup, shift, slow (ns)         +17.3            +17.296
IR drop VDD / VSS               0.71% / 0.87%    0.71% / 0.87%
power, workload (mW)            156.9            157.1
placed cells                    23,348           23,128
cell area (um2)                 462,741          460,304
wire length (um)                2,208,400        2,222,218
global route                    0.4% of die over 0.4% of die over
DRC markers, LVS                0, match         0, match
mutants, all / control          90% / 70%        90% / 70%
=============================== ================ ================

Worst setup paths at slow
-------------------------

``make build/vdet/reports/final.func.slow.worst.txt`` times the final top on
its own extraction at the slow corner (flow figures) and lists the 20 worst
endpoints of each group. The first of each::

    group core_clk
    u_line_store/u_bank3/rdata[61]$_DFFE_PP_/D                 10.57   10.16    0.41 (MET)
    u_line_store/u_bank3/rdata[8]$_DFFE_PP_/D                  10.67   10.25    0.42 (MET)
    u_result_merge/out_entry[45]$_DFFE_PP0P_/D                 10.06    9.60    0.47 (MET)
    group axi_clk
    u_axi_regs/axi_bresp[1]$_DFFE_PP0P_/D                      17.96   17.55    0.41 (MET)
    u_axi_regs/axi_rresp[0]$_DFFE_PP0P_/SCD                    17.98   17.33    0.65 (MET)
    group pix_clk
    u_pix_cdc/entry[0][0]$_DFFE_PP0P_/SCD                      34.62   28.49    6.13 (MET)
    group asynchronous
    u_shadow_search/g_dark_row[4].flags[5]$_DFFE_PP0P_/RESET_B 10.56    9.23    1.33 (MET)

Of the 20 ``core_clk`` endpoints, 18 are the outer north bank's reads into
its capture registers (bank 3, 0.41 to 0.52 ns), one is a record register
of the merge and one is the scan input of engine 0. No engine net and no
crossbar register is among them, where release 1.0's list held six crossbar
registers and seven request FIFO pointers (run vdet-r12). The worst
``axi_clk`` endpoint is an input path from ``axi_awaddr[5]`` (8.4 ns of input
delay) through the write-response decode, whose three last gates are of
drive 1 and each drive 86 to 115 fF; it meets with 0.41 ns, so the repair
did not upsize them.

Not run here: the project's own checks after sign-off (port checks, reset X
check, scan shift simulation, flat timing); they ran on this layout in the
release build (run rel-2).
