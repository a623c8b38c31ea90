Metal-only changes
==================

A metal-only change (ECO) of the top level is kept as a series of patches
against the released sources. The sources in ``rtl/`` and ``tb/`` stay as
released, so that make still rebuilds the base design, and make applies the
patches to a copy of its own. The change is laid out on the routed top in
``build/vdet``, which is its base.

The make variable ``ECO_NAME`` names the change, and every target below
works on that change alone. Its default is ``vdet_eco2``, the next change
on the base of release 1.4. Give another name on the command line to work on
another change, as in ``make eco_src ECO_NAME=vdet_eco3``.

The first change, ``vdet_eco1`` (``STATUS.boxes lost``, bit 3), was shipped
with release 1.3 and rolled into the base RTL in release 1.4. Its patches
are gone from this folder. To rebuild release 1.3 with it, check out the
release's own commit and run its sign-off::

    git checkout b4978a4
    make signoff

Patches
-------

A change keeps its files in ``eco/<change>/``:

=================  ==========================================================
File               Contents
=================  ==========================================================
``*.patch``        The change of RTL, testbench and tests, applied in name
                   order, for example ``01-rtl.patch`` and ``02-tests.patch``
``avoid.txt``      Spares that the change may not take, one a line, with the
                   reason after ``#``. It is read only when present.
=================  ==========================================================

To write a patch, edit a copy of the files in a scratch git repository whose
root stands for the repository's root, and take ``git diff`` from there. The
paths in the patch are then relative to the root, as ``patch -p1`` needs.
The stage reads the design description from the patched copy, so a new
source file or bench run goes into ``design.json`` within the patch too.

Until ``eco/<change>/`` holds a patch, every target below stops before it
builds anything, with the message ``No patch in eco/vdet_eco2/, so there is
no metal-only change vdet_eco2 to build``.

Add a spare to ``avoid.txt`` when the base's wires shut in one of its pins,
so that every try of the routing run leaves a marker there. On release
1.3's base this held for two spares whose open outputs the router had
crossed (run eco1-r2).

The new logic is mapped onto the spare cells under the bounds of
``constraints/vdet.eco_map.sdc``. The file keeps the logic to few levels
with a bound of 0.9 ns from any input to any output, and the stage adds a
bound for each path from the base's arrival times. A change that needs
deeper or shallower logic sets its own bound in that file.

Patched copy
------------

``make eco_src`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/``,
``design.json`` and ``designs/`` into ``build/<change>/src/`` and applies
every ``eco/<change>/*.patch`` in name order with ``patch -p1``. Fuzz is
off, so a hunk whose context has moved fails as a reject does, and the copy
is then left incomplete with no ``build/<change>/src.log``. The copy is made
again when the content of a source or a patch changes, not when a file is
only touched.

``flow/eco_design.py`` then writes ``build/<change>/design.json``, the
copy's design description with every path in the copied folders moved into
the copy. Synthesis and the change's sign-off read this file. It fails when
the description names a file that the copy does not hold.

Targets
-------

=================  ==========================================================
Target             Result in ``build/<change>``
=================  ==========================================================
``eco_src``        The patched copy, ``src.log`` and ``design.json``
``eco_synth``      ``synth.v`` with the base top's synthesis settings, and
                   its cell counts in ``reports/synth_counts.txt``
``eco_equiv``      The equivalence check of that netlist against the
                   patched RTL
``eco_registers``  ``reports/register_changes.txt``, the new and changed
                   registers against ``build/vdet/synth.v``
``eco``            The changed top on the routed base, to ``final.gds`` and
                   ``reports/xor.txt`` (*Top-level layout*, section
                   *Metal-only change*)
=================  ==========================================================

The tools behind these targets are listed in *Tools*, section *The changed
top*.

Sign-off configuration
----------------------

Each change writes its own sign-off configuration,
``signoff/<change>.toml``:

1. Copy ``signoff/vdet.toml``.
2. Set ``design`` to ``build/<change>/design.json``, and the ``[files]``
   table to the change's ``synth.v``, ``final.def`` and ``final.gds`` in
   ``build/<change>``.
3. Add a ``[frozen]`` table with ``start = "build/vdet/final.def"``. Keep
   ``ports``, ``placement``, ``base_layers``, ``pins``, ``pin_order``,
   ``outline`` and ``clock_tree``, with the layers ``TopMetal1`` and
   ``TopMetal2``. The netlist and the logic are left out, and the reason
   says that the change wires spare cells into new logic.
4. Set ``include`` to ``signoff/<change>.limits.toml``. The lock takes only
   a limits file of the configuration's own name, so the specification's
   locked limits must hold one for the change. For ``vdet_eco1`` it
   included the top's limits and nothing else.
5. Point the ``[[rebuilt]]`` entries at the change's own committed views,
   or take them out until the change hands views off.

Because ``design`` names a built file, run ``make eco_src`` before any
sign-off of the change.

In the same commits, add the change to the ``Makefile``. ``ci`` runs ``make
eco_src eco_synth eco_equiv`` and the sign-off's ``lock``, ``design`` and
``bench`` groups on the change. ``SIGNOFF_STEPS`` runs ``make eco``, the
whole sign-off into ``build/signoff/<change>`` and then ``make eco_paths``,
which reads the new paths with that sign-off's extraction. Release 1.3 also
handed off the changed top and ran the project's own checks on its netlist,
and its commit shows those steps.

Register changes
----------------

``flow/register_changes.py`` reads both netlists with the Liberty functions of
their cells and pairs registers by their source names. A register is changed
when its clock differs or when its data, reset or clock-gate enable takes
another value on any of 393,216 random inputs, each source drawn with its
own chance of a one. For every new or changed register the report gives the
instance, the clock and the registers and ports that each input depends on.
Read it before the layout, because every new register takes a spare flop on
its own clock.
