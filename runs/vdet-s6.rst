vdet-s6: the top laid out on the partition's hand-off views
=============================================================

The top's flow now reads the partition's functional hand-off views (run
handoff-r2) and its annotated abstract (run antenna-r1) in place of the
flow's own views, so the top was laid out again from synthesis. The
partition's layout did not change (final DEF md5 90feef1e, as in run
eng-s4).

The annotated abstract alone changed nothing. With the old views and the new
abstract, the top's final DEF came out equal to that of run vdet-s5 (md5
301c0bc0). The hand-off views put about 0.06 ns more clock insertion into
every arc of the partition at the slow corner, and the routed repair then
closed with less setup slack and left the first layout over two limits.

First layout
------------

Sign-off's electrical check failed on one net and its loads::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst _16156_/B1 3.321 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_store/u_bank0/rdata[4]$_DFFE_PP_/Q 477.2 fF (at most 300)

The register ``u_line_store/u_bank0/rdata[4]`` drives four ``a22oi`` gates
and the next flop of its scan chain. The routed repair buffered its net, and
the new route then ran round a bank. The pin stage resized only repeaters,
so it logged the register as "not a repeater, left as it stands". Every cell
output of the kit has a load limit of 0.3 pF, so a stronger driver would not
have helped either.

The pin stage now runs the flow's design repair again, with the same slew
and load margins as the routed repair, before it buffers the memory pins.
That cleared both limits, but the next layout broke the slew limit at one
memory pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line_store/u_bank1/u_mem/A_DIN[45] 0.6791 ns (at most 0.5952)

``A_DIN[45]`` got a diode in the same stage, because its net reached 90% of
its antenna limit. The diode changed the net's pins, so the whole net was
routed again, and the new route ran round a bank. Every memory input that
gets a diode now also gets a buffer at the pin, so the long route ends at
the buffer's input, whose slew limit is 2.5 ns.

=================================== ============ ============ ============
figure (sign-off)                   first        second       this run
=================================== ============ ============ ============
setup, func, slow (ns)              +0.427       +0.297       +0.298
hold, fast (ns)                     +0.058       +0.020       +0.020
slew and load limits                8 pins over  1 pin over   pass
pin stage: nets routed again        22           47           52
=================================== ============ ============ ============

The first column of the table is the sign-off of run vdet-s5 for
comparison. The others are ``--only slack,electrical`` runs on each layout.

Whole sign-off
--------------

The whole sign-off of this layout, on the unfilled GDS and without the
density rules, was run with ``--record`` after the partition's own whole run
(also with ``--record``) on the new bench and views::

    SIGNOFF PASS vdet_engine: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS vdet: 31 passed; not applicable: frozen, faults, record

=============================== =================== ===================
figure                          vdet-s5             vdet-s6
=============================== =================== ===================
final DEF md5                   301c0bc0            dee2ce1f
setup, func, slow (ns)          +0.427              +0.298
hold, fast (ns)                 +0.058              +0.020
shift setup, slow (ns)          +17.296             +16.805
shift hold, fast (ns)           +0.058              +0.020
placed cells                    23,128              22,981
IR drop VDD / VSS               0.70% / 0.86%       0.70% / 0.86%
power on the workload           157.1 mW            156.7 mW
mutants, all / control          90% / 70%           90% / 75%
global route                    0.4% of die over    0.4% of die over
DRC markers, LVS                0, match            0, match
=============================== =================== ===================

Flat timing of the hierarchy passed 48 of 48 on this layout, with a worst
hold of +0.020 ns (func, fast), and the comparison of the views with flat
timing passed (``make flat_timing compare_views`` on the outputs of the
``--only slack,electrical`` run). The stricter antenna reading of its GDS
found no marker (run antenna-r2).

The hold slack of +0.020 ns lies below the routed repair's hold margin of
0.05 ns. The routed layout read +0.072 ns in the flow, so the repair stage
skipped its hold repair, and its design and setup repairs then took the
flow's figure down to +0.022 ns. The stage decides on hold repair only before
the other repairs, which is a weakness of the flow that this layout shows.
Sign-off and flat timing read +0.020 ns.

The tree stage's balance also came out worse than in run vdet-s5. Its own
log reads::

    Mean clock arrival before balance: axi_clk 0.928 ns, pix_clk 0.650 ns, core_clk 2.635 ns
    Delay cells at the root of axi_clk: 3
    Mean clock arrival after balance: axi_clk 3.368 ns, pix_clk 2.518 ns, core_clk 2.635 ns

The third delay cell overshot the core tree by 0.73 ns where two would have
left it about 0.1 ns early. Sign-off reads the mean arrivals at the slow
corner as 3.404 ns (AXI) and 2.847 ns (core), and every path between the two
clocks meets timing with them. The balance loop was not changed for this
release.
