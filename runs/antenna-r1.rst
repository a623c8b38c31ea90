antenna-r1: antenna values in the abstracts, and the top's antenna check with them
==================================================================================

The partition's abstract now states, for every signal pin, the gate area that
the pin's net reaches inside the block and the diffusion area of the drivers
and diodes on it. The values were written from the release 1.1 rebuild of the
partition (``final.odb`` md5 ``13b2ba61``, ``final.def`` md5 ``90feef1e``),
and the top's routed layout of the same rebuild (``final.def`` md5
``301c0bc0``, ``final.odb`` md5 ``a3fedee2``, the database of release 1.1) was
checked with the new abstract in place of the one it was built with. The
commands were::

    make engine_abstract
    tests/antenna/run.sh
    make -f Makefile -f tests/antenna/antenna.mk top_antennas ANTENNA_ENGINE_LEF=LEF ANTENNA_REPORTS=DIR
    signoff run signoff/vdet.toml -j 4 --only antenna --out build/signoff/ant.vdet

``top_antennas`` runs ``tests/antenna/top_antennas.tcl`` in the router, or in
OpenROAD with ``PNR=openroad``, and ``ANTENNA_REMOVE='engine_diode_*'``
deletes the engine diodes before the check. The LEFs compared below were the
abstract as the layout tool wrote it, the same with every antenna line
removed, and the annotated one. The top's layout was not rebuilt. Only its
checks read the new abstract.

Values
------

``flow/antenna_values.tcl`` runs in the layout session that writes the
abstract (``flow/abstract.tcl``, and ``flow/handoff_abstract.tcl`` for both
hand-off abstracts). For each signal pin it sums, over every instance pin on
the pin's net, the kit's ``ANTENNAGATEAREA`` (cell and memory inputs) and
``ANTENNADIFFAREA`` (cell outputs and the ``sg13g2_antennanp`` diodes), taking
the largest value where a LEF pin states several layers. It then replaces the
writer's own gate and diffusion lines in that pin with::

    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;

The diffusion is stated on the highest routing layer that the net reaches
inside the block, or on the pin's own layer if that is higher. A driver or
diode that the block joins to its pin only through Metal5 protects nothing
while the top's Metal3 and Metal4 are etched, and the router's check reads
the layer of this statement. The gate area is stated for every layer, which
counts an internal gate from the pin's own layer on. The writer's partial
metal and cumulative ratio lines are kept as the writer gives them.

An input whose net reaches no gate, or an output whose net has no driver,
stops the run unless ``flow/antenna_exceptions.txt`` lists the pin with a
reason. Neither level needs an exception: every input of the partition drives
a buffer or delay cell and carries a port diode, every output is driven by an
output buffer, and no net joins two pins.

``flow/check_abstract_antennas.py`` takes the values again from the routed
DEF and the kit's LEFs, without the layout tool, and fails on a pin that does
not carry exactly one statement of each with the DEF's values and layer. The
abstract rule runs it and deletes the abstract if it fails.

=============================== ======== ======== ========== ===================================
abstract                        inputs   outputs  exceptions diffusion stated on
=============================== ======== ======== ========== ===================================
``vdet_engine.lef`` (flow)      214      85       0          Metal3 240, Metal4 33, Metal5 26
``handoff/vdet_engine``         214      85       0          the same
``handoff/vdet``                97       126      0          Metal4 154, Metal5 69
=============================== ======== ======== ========== ===================================

The abstract that the layout tool writes already gave the same gate areas on
the 214 inputs and the same diffusion areas on all 299 pins (no pin differed
by more than 0.001 um2). It gave the 85 outputs no gate statement, and it
stated every diffusion on the pin's layer (Metal3), also for the 59 pins whose
net reaches Metal4 or Metal5 inside the block. The check fails on it with 85
pins::

    antenna check: FAIL rec_valid: 0 ANTENNAGATEAREA and 1 ANTENNADIFFAREA statements, not one of each

The top was built and signed off in release 1.1 with that abstract, so its
own check already counted the engines' gates and drivers.

Bad inputs
----------

``tests/antenna/run.sh`` runs the check on the flow's abstract and on two
broken copies, and the annotation on a small block
(``tests/antenna/open_pin.def``) with an input that reaches nothing. All five
cases ended as expected::

    antenna test: PASS antenna check: PASS build/vdet_engine/vdet_engine.lef: 214 inputs, 85 outputs, 0 inouts carry the values of their routed nets, 0 exceptions
    antenna test: PASS antenna check: FAIL cfg_cascade_len[0]: 0 ANTENNAGATEAREA and 0 ANTENNADIFFAREA statements, not one of each
    antenna test: PASS antenna check: FAIL cfg_cascade_len[0]: gate area 0.0903, the routed net reaches 0.1807
    antenna test: PASS antenna: 1 signal pins of antenna_probe have no antenna value: open_in (INPUT, gate 0.0000, diffusion 0.0000)
    antenna test: PASS Antenna values: 1 inputs, 1 outputs, 0 inouts, 1 excepted, written to build/antenna_test/excepted/antenna_probe.lef
    antenna test: 5 passed, 0 failed

What the checks read
--------------------

A block pin with a 150 um Metal3 wire, and each statement added alone, gave
these results in the router's ``check_antennas`` and in OpenROAD's, which the
sign-off runs:

================================== ===================================== =====================
statement on the block pin         router                                OpenROAD
================================== ===================================== =====================
``ANTENNAGATEAREA``                read, with or without a layer         read
``ANTENNADIFFAREA``                read, from its layer upwards          read, on every layer
``ANTENNAPARTIALMETALAREA``        added to the pin's partial area       ignored
``ANTENNAMAXAREACAR``              added to the cumulative ratio         ignored
================================== ===================================== =====================

Without either area, the router warns that the input does not count as a gate,
and both tools skip it. At the top, that was each of the 856 engine inputs.

The top's check
---------------

With the engines' diodes of the layout in place, no check finds a violation
with any of the three abstracts:

============================ ================= ================= ====================
partition abstract           router            OpenROAD          sign-off antenna
============================ ================= ================= ====================
no antenna values            0 nets            0 nets            PASS, 0 nets
as the layout tool wrote it  0 nets            0 nets            PASS, 0 nets
annotated (this run)         0 nets            0 nets            PASS, 0 nets
============================ ================= ================= ====================

The sign-off item with the annotated abstract (sha256 ``1c007a49...``) was::

    PASS  antenna      1 of 1 items passed, 24 s
    {"name": "nets", "status": "pass", "text": "0 nets break an antenna rule"}

With the annotated abstract, 574 of the top's nets carry an engine input as a
gate. The closest of them to a limit is ``u_engine0/task_data[30]`` at a
cumulative ratio of 71.21 on Metal3 against 200 in the router (35.6%). The
worst net of the top, ``_01024_`` at ``rebuffer2720/A`` (197.54 against 200
on Metal4), has no engine pin and reads the same with every abstract.

Without the engine diodes
-------------------------

To see what the 1,554 diodes of ``flow/vdet/engine_diodes.tcl`` still protect,
the check was run again with them deleted from the session (their wires left
in place). The nets that each check reports are listed in its
``check.log``:

============================== ================= =================
partition abstract             router            OpenROAD
============================== ================= =================
no antenna values              135 nets          134 nets
as the layout tool wrote it    12 nets           12 nets
annotated, every layer         12 nets           12 nets
annotated (this run)           14 nets           12 nets
============================== ================= =================

Twelve nets join an engine's ``rec_data`` output (eleven bits of
``u_engine2``, one of ``u_engine0``) to a single hold cell or repeater
whose Metal4 wire meets the engine's pin only through Metal5, so the engine's
driver is not joined to the gate when Metal4 is etched. Their ratios are
202.81 to 487.21 against 200, for example::

    Net: _00198_
      Pin:   hold7802/A (sg13g2_dlygate4sd1_1)
        Layer: Metal4
          Cumulative area ratio:  484.37
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

Their cause is the top's own routing, which no value in the abstract can
change. The diodes that ``engine_diodes.tcl`` puts beside these gates cover
them. The two more nets of the router are ``u_engine0/task_data[26]`` and
``task_data[27]`` (273.85 and 300.18 on Metal3). At those pins a Metal3 wire
of the top meets its driver only through Metal4, and the engine's nets reach
Metal4 inside, so the port diode is stated from Metal4 on. Because the gate
is counted from Metal3, these two may be pessimistic. The diodes beside those
pins cover them. OpenROAD counts the diffusion on every layer and does not
see these two, so the sign-off check alone would not catch them.

The finding is that the top needs no repair for this abstract. The top's
flow could place diodes only where the router's check asks, since that check
now sees the engines' gates and drivers.

What failed and what was not checked
------------------------------------

- The first run of the check with layers stopped on a non-default rule name
  (``CTS_NDR_0``) in a route, which the parser took for a layer. It now reads
  only the routing part of each net.
- The diffusion layer is the highest layer of the whole net inside the block,
  not of the path from the pin to the diode or driver, so it can understate
  the protection. Gate areas are stated on every layer.
- The writer's partial metal and cumulative ratio lines are kept unchecked.
  The side-area and cut statements were not tested in either tool.
- The top was not laid out again with the annotated abstract, and the stricter
  antenna deck of the sign-off guide was not run on its GDS.
- The top's hand-off abstract was written without the partition's hand-off
  timing views, which its make rule also asks for.
