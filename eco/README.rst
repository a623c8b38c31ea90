Metal-only changes
==================

A metal-only change (ECO) of the top level is kept as a series of patches
against the released sources. The sources in ``rtl/`` and ``tb/`` stay as
released, so that make still rebuilds the base design, and make applies the
patches to a copy of its own.

The first change, ``vdet_eco1``, adds ``STATUS.boxes lost`` (bit 3), which
the interface specification describes in section Boxes lost. Its patches are
in ``eco/vdet_eco1/``:

==================  =========================================================
Patch               Change
==================  =========================================================
``01-rtl.patch``    The flag ``lost_flag`` in the core domain, the read
                    toggles in ``axi_regs`` and the drop events of
                    ``dispatcher``
==================  =========================================================

Patched copy
------------

``make vdet_eco1_src`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/``,
``design.json`` and ``designs/`` into ``build/vdet_eco1/src/`` and applies
every ``eco/vdet_eco1/*.patch`` in name order with ``patch -p1``. Fuzz is
off, so a hunk whose context has moved fails as a reject does, and the copy
is then left incomplete with no ``build/vdet_eco1/src.log``. The copy is made
again when the content of a source or a patch changes, not when a file is
only touched.

To write a patch, edit a copy of the files in a scratch git repository whose
root stands for the repository's root, and take ``git diff`` from there. The
paths in the patch are then relative to the root, as ``patch -p1`` needs.

``eco/vdet_eco1.json`` describes the patched design in the form of
``design.json``, with every path in the copy. Add a new source file or bench
run there as well as in the patch.

Targets
-------

=========================  ===================================================
Target                     Result
=========================  ===================================================
``vdet_eco1_src``          The patched copy and ``build/vdet_eco1/src.log``
``vdet_eco1_synth``        ``build/vdet_eco1/synth.v`` with the base top's
                           synthesis settings, and its cell counts in
                           ``reports/synth_counts.txt``
``vdet_eco1_equiv``        The equivalence check of that netlist against the
                           patched RTL
``vdet_eco1_registers``    ``reports/register_changes.txt``, the new and
                           changed registers against ``build/vdet/synth.v``
``ref_sky130_eco1``        The sky130 reference of the patched copy in
                           ``build/ref_sky130_eco1/vdet.v``
=========================  ===================================================

The tools behind these targets are listed in ``tools/README.rst``.
``signoff/vdet_eco1.toml`` signs off the changed top from
``eco/vdet_eco1.json``. CI builds the copy, synthesizes and proves it, and
runs the sign-off's ``lock``, ``design`` and ``bench`` groups on it.

Register changes
----------------

``flow/register_changes.py`` reads both netlists with the Liberty functions of
their cells and pairs registers by their source names. A register is changed
when its clock differs or when its data, reset or clock-gate enable takes
another value on any of 393,216 random inputs, each source drawn with its
own chance of a one. For every new or changed register the report gives the
instance, the clock and the registers and ports that each input depends on.

The change of ``vdet_eco1`` gives these registers (stand-in for the partition,
``build/vdet/synth.v`` against ``build/vdet_eco1/synth.v``):

=============================  ========  ========  ==========================================
Register                       Status    Clock     Data depends on
=============================  ========  ========  ==========================================
``u_axi_regs/status_read``     new       axi_clk   ``axi_araddr``, ``state``, itself
``u_axi_regs/take_toggle``     new       axi_clk   ``axi_araddr``, ``state``, core block,
                                                   itself
``u_axi_regs/clear_toggle``    new       axi_clk   ``axi_rready``, ``state``,
                                                   ``status_read``, ``axi_rdata[3]``,
                                                   core block, itself
``u_axi_regs/axi_rdata[3]``    changed   axi_clk   As before, and ``u_lost_flag/lost``
``u_lost_flag/take_seen``      new       core_clk  ``take_toggle``, AXI block
``u_lost_flag/clear_seen``     new       core_clk  ``clear_toggle``, AXI block
``u_lost_flag/last_drop``      new       core_clk  Drop events
``u_lost_flag/after``          new       core_clk  Drop events, ``last_drop``,
                                                   ``take_toggle``, ``take_seen``, AXI
                                                   block, itself
``u_lost_flag/lost``           new       core_clk  Drop events, ``after``,
                                                   ``clear_toggle``, ``clear_seen``, AXI
                                                   block, itself
=============================  ========  ========  ==========================================

The drop events are ``u_shadow_search/prop_valid`` with the queue count
``u_dispatcher/count`` (queue full) and ``u_dispatcher/head_checked`` with
``head_stale`` (age window). The core block is ``u_clk_rst/u_core_sync/stage[1]``
and the AXI block ``u_clk_rst/u_axi_sync/stage[1]``, each with ``test_mode``.
Every new register resets to 0, the AXI ones by the AXI reset and the core
ones by the core reset. The other 4,667 registers are unchanged.
