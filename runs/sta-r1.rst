sta-r1: flow timing against sign-off
====================================

The flow's routed-timing reports read shift-mode hold between clocks about
0.125 ns better than sign-off (run vdet-r11). This run traces the gap and
brings the flow's extraction and constraint loading into line with
sign-off's. Both levels were timed on their routed databases:

=========  ================================  ==========================================
Level      Database                          Sign-off run
=========  ================================  ==========================================
top        ``build/vdet/16_eco_pins.odb``    ``build/signoff/vdet`` (the vdet-r11 sign-off)
partition  ``build/vdet_engine/14_eco.odb``  ``build/h_sta_so_engine``
=========  ================================  ==========================================

The partition was rebuilt by the floorplan work while this run went on, so its
sign-off was run again on the new layout with::

    signoff run signoff/vdet_engine.toml --only slack --out build/h_sta_so_engine

The flow's figures come from ``flow/report_timing.tcl`` with
``FLOW_REPORT_EXTRACT=1``, one session for each mode and corner
(``FLOW_CORNERS=slow`` or ``fast``, ``FLOW_SDC`` the mode's constraints), and
the tables from::

    flow/compare_timing.py --flow build/h_sta_top/reports --stage 16_eco_pins \
      --signoff build/signoff/vdet --skip 'u_engine*' --skip 'scan_out*'
    flow/compare_timing.py --flow build/h_sta_engine/reports --stage 14_eco \
      --signoff build/h_sta_so_engine

Cause
-----

The core tree's stages on long wires were slower in sign-off (for example
``clkbuf_7_1_0_core_clk``, 0.174 ns against 0.137). Their nets carry the
same capacitance in both extractions but about three times the resistance in
sign-off's (``clknet_6_1_0_core_clk``: 1351 ohm against 880). The platform's
RC script sets the via layers to 2 ohm (``set_layer_rc -via``) for estimates,
and the router writes those values into the technology of every database
after it. The flow's extraction then read vias at a tenth of the LEF's 20 ohm,
which sign-off uses. Over all nets the flow's resistance was 3.5 times lower.
Within one clock the shared tree cancels most of this, but paths between
clocks share none of it, so hold between ``pix_clk`` and ``core_clk`` read
0.125 ns better in the flow.

Three smaller causes showed up once the vias were right:

- The port delays count from the register whose clock arrives nearest the
  mean. The flow read the constraints before the parasitics, so it picked that
  register with no wires. With two corners loaded it also picked one register
  for both corners.
- ``read_extracted`` scaled the capacitance to the slow and fast corners only
  when two corners were loaded.
- The partition's settings had no capacitance scales at all, so its flow read
  nominal wires at the slow and fast corners.

Fix
---

``flow/load.tcl`` keeps the LEF's layer values before any database is read.
The new ``extract_routed`` sets them for the extraction and gives the
estimates their own values back. ``read_extracted`` scales the capacitance at
every loaded corner and then reads the constraints again. The routed repair
(``flow/eco.tcl``) and both sign-off repairs (``flow/vdet/eco_signoff.tcl``)
extract through ``extract_routed``. The partition's settings get the same
``spef_scales`` as the top, and ``flow/report_timing.tcl`` times a routed stage
on its extraction, one corner a session, and writes every endpoint's slack.

With the wires right the paths between clocks read within 12 ps of sign-off,
so ``eco_shift_hold_margin`` drops from 0.2 ns to 0.05 ns, the margin of the
routed repair.

Result
------

Worst slack in ns (flow minus sign-off in "diff", and the largest such
difference on sign-off's 20 worst endpoints in "spread"). "Before" is the old
flow: the flow's extraction with the platform's vias, both corners in one
session, constraints read before the parasitics.

===========  ======  ========  ======  =======  ========  ======  =======  ========
Level        Mode    Check     Sign-   Before   Before    Before  After    After
                               off     flow     diff      spread  diff     spread
===========  ======  ========  ======  =======  ========  ======  =======  ========
top          func    setup     0.063   0.058    -0.005    -0.109  -0.017   -0.105
top          func    hold      0.083   0.085    +0.002    +0.013  -0.002   +0.015
top          shift   setup     19.393  19.444   +0.051    +0.106  -0.109   -0.119
top          shift   hold      0.066   0.067    +0.001    +0.125  -0.122   -0.122
partition    func    setup     0.426   0.442    +0.015    +0.015  -0.006   -0.019
partition    func    hold      0.092   0.123    +0.031    +0.048  +0.002   +0.003
partition    shift   setup     23.238  23.271   +0.033    +0.033  -0.029   -0.038
partition    shift   hold      0.092   0.123    +0.031    +0.048  +0.002   +0.003
===========  ======  ========  ======  =======  ========  ======  =======  ========

Over every endpoint of the top (partition pins left out), the flow read at
most this much better (+) or worse (-) than sign-off:

=========  ======  =================  =================
Check      Mode    Before             After
=========  ======  =================  =================
setup      func    +0.529 / -0.346    +0.049 / -0.188
hold       func    +0.143 / -0.315    +0.040 / -0.077
setup      shift   +0.529 / -0.361    +0.049 / -0.256
hold       shift   +0.143 / -0.315    +0.041 / -0.123
=========  ======  =================  =================

Shift-mode hold of the pixel FIFO's read into ``core_clk``, the case of
vdet-r11, went from +0.125 to -0.007 ns of sign-off. At fast-corner hold 98%
of the functional endpoints now agree within 20 ps, against 68% before.

What remains
------------

Every remaining gap over 20 ps on the worst paths has the flow reading worse
than sign-off, so the flow repairs a little more than needed and no repair
margin is needed for it:

- Ports timed against a register of another clock. The shift-mode outputs
  are launched by ``axi_clk`` and count from a ``core_clk`` register. For hold
  the router takes that register's late clock arrival and sign-off its early
  one, which differ by the derates on 1.1 ns of tree (0.12 ns). The old flow's
  agreement here was two errors that cancelled. No setting of the router
  changes this, so at the top the shift hold figure of the flow is 0.12 ns
  low on these ports.
- Port and reset paths at the slow corner (up to 0.26 ns on 20 ns of slack).
  The register picked as reference still differs by a few picoseconds, and
  the router's extraction gives 2.3% more capacitance than sign-off's on the
  same layout (616 against 602 pF, with every option of the extraction
  tried). Memory reads read 10 to 28 ps worse for the same reason.
- One register path (``u_line_store/g_return[0].cross_data[36]``) reads
  0.105 ns worse in the flow at slow setup. It was not traced.

The largest reading better than sign-off is 41 ps (a few reset removals and
memory inputs at fast hold, none among the worst), which the routed repair's
hold margin of 0.05 ns covers.

Not checked
-----------

The paths through the partitions' pins at the top were left out. The
partition's views were rewritten after the top's sign-off, and a fresh
sign-off of the top stopped on its parasitics, because the top's layout no
longer matches the partition's new abstract. The repair stages were not run
again with the new extraction or the lower shift margin. ``flow/final.tcl``
and the partition's timing views still extract with the platform's via
values. The typical corner was not compared.
