eng-s7: the partition's base of release 1.4
===========================================

Release 1.4 lays both levels out anew. The partition's RTL is unchanged, so
its netlist is that of release 1.3 (24,054 synthesized cells). The only
change of its flow is a routed repair of hold in shift mode, stage
``15_eco_shift`` after ``14_eco``, with the script that the top uses for
the same repair (``flow/eco_signoff.tcl``). It times the routed layout with
the shift constraints at the fast and typical corners and pads paths from
the ports up to the flow's hold margin of 0.1 ns, and paths within the clock
only where they miss.

In release 1.3 the worst hold of the partition was the reset port's path
into the first stage of its synchronizer in shift mode (``core_rst_n`` to
``u_rst_sync/stage[0]/D``, +0.014 ns at fast). The functional constraints
take that path out of hold timing, so the functional repair never saw it.
The new stage found it and four more port paths::

    Routed (shift): setup 24.765 ns, hold 0.011 ns, slew 0, capacitance 0
    Shift hold delay cells: 5
    Nets routed again: 10
    Repaired (shift): setup 24.748 ns, hold 0.115 ns, slew 0, capacitance 0

Every other stage is as in run eng-s6, with its margins: 0.1 ns of hold in
the repair after the tree and in the routed repair. The spare groups are
those of release 1.3, 29 groups and 493 cells (1.54% of 32,060 placed
cells), every cell within 152.5 um of a group.

The final DEF has md5 21041706 and the GDS f35e2191. A second build of the
partition from an empty stage folder at the same thread count (8) wrote the
same files, views and spare map.

Whole sign-off
--------------

``signoff run signoff/vdet_engine.toml --record`` (about 28 minutes)::

    SIGNOFF PASS vdet_engine: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` held the committed views, abstract and spare map to the built
ones (8 of 8), and ``record`` wrote the new figures to
``runs/signoff.csv``.

=================================== =============== ===============
figure (sign-off)                   eng-s6          eng-s7
=================================== =============== ===============
setup, func, slow (ns)              +0.466          +0.466
hold, func, fast (ns)               +0.117          +0.117
setup, shift, slow (ns)             +22.156         +22.125
hold, shift, fast (ns)              +0.014          +0.117
placed cells                        32,055          32,060
cell area (um2)                     762,006         762,088
power, workload (mW)                34.7            34.7
IR drop (worst rail)                0.075%          0.075%
mutants, all / control              86.7% / 95%     86.7% / 95%
lines / branches                    99.7% / 99.0%   99.7% / 99.0%
DRC, LVS                            0, match        0, match
=================================== =============== ===============

The shift-mode hold now equals the functional one, on the same path at
the fast corner. The partition's views were written from this layout, one
corner to a run, before the top's clock tree was built (run vdet-s8).
