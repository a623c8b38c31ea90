handoff-r2: timing views of both modes, read back and compared with flat timing
================================================================================

The Liberty views of both levels were written in both modes (``func`` and
``shift``) at the slow, typical and fast corners from the layouts of the
release 1.1 rebuild, read back, and compared with flat timing of the top.
The partition's final database has md5 13b2ba61 and the top's a3fedee2
(final DEF 301c0bc0), the databases of run rel-2. The sign-off outputs of
both levels (netlists and parasitics) come from the same rebuild.

The partition's views are now those of the hand-off. ``make engine_views``
writes them into ``build/handoff/vdet_engine``, and the top's layout, the
top's sign-off and the hand-off all read them. The earlier second set
(``build/vdet_engine/vdet_engine_<corner>.lib`` from ``final.spef``) and its
script are gone. That changes an input of the top's layout stages, so the
top's views were built without remaking its layout. The first command below
was run as shown, and the targets of the second were run one at a time with
the same options (``-j3`` where they run sessions side by side)::

    make -j3 engine_views -o build/vdet_engine/final.odb -o build/vdet_engine/final.def \
      -o build/vdet_engine/final.v -o build/vdet_engine/final.spef -o build/vdet_engine/final.gds
    make -j3 vdet_views handoff handoff_readback compare_views views \
      -o build/vdet/final.odb -o build/vdet/final.def -o build/vdet/final.v -o build/vdet/final.gds \
      (and the partition's -o options above)

The top's layout must be redone once this change is merged, because its
rules now name the hand-off views.

Views
-----

Each view is written by ``flow/handoff_view.tcl`` in a session that reads
only its own corner, from the mode's constraints without
``set_driving_cell`` and the hand-off extraction of that corner. The top's
views read the partition's views of the same mode and corner (checked in
each log, for example ``view_shift_fast.log`` reads
``vdet_engine_shift_fast.lib``). Each view's first line names its generator.
The clock insertion is that of ``core_clk`` at an ideal clock edge:

============= ====== ================ ================ ================ ============================
level         mode   slow (ns)        typ (ns)         fast (ns)        arcs (setup, hold, clock to
                                                                        output)
============= ====== ================ ================ ================ ============================
vdet_engine   func   1.632 - 1.832    1.032 - 1.162    0.682 - 0.780    211, 210, 170
vdet_engine   shift  1.632 - 1.832    1.032 - 1.162    0.682 - 0.780    211, 211, 170
vdet          func   2.278 - 2.990    1.439 - 1.894    0.953 - 1.288    92, 89, 252
vdet          shift  2.278 - 2.990    1.439 - 1.894    0.953 - 1.288    94, 94, 252
============= ====== ================ ================ ================ ============================

The partition's earlier views gave 1.573 - 1.757 ns at slow. The hand-off
extraction uses the LEF's via resistance and the corner's capacitance scale
(1.12 at slow), which adds about 0.06 ns. The shift views add a hold check
at ``core_rst_n``, which the functional constraints exempt, and time its
setup against the shift clock. Every other arc of the two modes agrees
within a few picoseconds.

The views and both abstracts were copied to ``views/`` by ``make views``
and committed. Both configurations name them under ``[[rebuilt]]``, and
both groups passed::

    signoff run signoff/vdet_engine.toml --only rebuilt --out build/signoff/rebuilt.vdet_engine
    PASS  rebuilt      7 of 7 items passed, 2 s
    signoff run signoff/vdet.toml --only rebuilt --out build/signoff/rebuilt.vdet
    PASS  rebuilt      7 of 7 items passed, 1 s

A view written twice from the same inputs had the same md5. The top's slack
with the new partition views equals that of run rel-2, and that of the
rebuild's own top sign-off with the earlier views (SIGNOFF PASS, setup
0.427472 ns, hold 0.058326 ns)::

    signoff run signoff/vdet.toml --only slack --out build/signoff/slack.vdet
    PASS  slack        48 of 48 items passed, 63 s
    figures: period_ns=8.417 setup_slack_ns=0.42747 hold_slack_ns=0.058326
    signoff run signoff/vdet.toml --only macros,corners --out build/signoff/views.vdet
    PASS  macros       15 of 15 items passed, 38 s
    PASS  corners      12 of 12 items passed, 62 s

Read-back
---------

In run rel-2 the read-back of the slow view printed a violated hold path
and then passed. It now reads the fast view too:

=================================  ======================  ======================  ======================
line                               rel-2, slow             handoff-r2, slow        handoff-r2, fast
=================================  ======================  ======================  ======================
clock insertion, early and late    not applied             2.278, 2.990 ns         0.953, 1.288 ns
into the block                     6.758 ns (MET)          3.771 ns (MET)          6.672 ns (MET)
out of the block                   4.349 ns (MET)          4.349 ns (MET)          6.803 ns (MET)
hold into the block                -1.148 ns (VIOLATED)    1.128 ns (MET)          0.414 ns (MET)
verdict                            PASS                    PASS                    PASS
=================================  ======================  ======================  ======================

The launching register now takes the view's clock insertion as its latency,
as a chip tree balanced to the block would give it, while the clock stays
propagated. The read-back fails when any line
is violated. A copy of ``vdet_func_slow.lib`` in ``build/h_readback_fault``
had the ``min_clock_tree_path`` table of ``core_clk`` set to 0, and
``flow/readback.tcl`` was run on it with the settings of the make rule
(``READBACK_LIBS`` and ``READBACK_VIEW`` naming the copy). It printed::

    Readback: hold into the block, launch_reg -> u_block, slack -1.150 ns (VIOLATED)
    Readback: FAIL, 1 of 3 paths violated

and the layout tool exited with 1.

Comparison with flat timing
---------------------------

``flow/compare_views.tcl`` times the top once with the partition's views and
once flat, with the sign-off netlists and parasitics of both levels, and
writes the worst setup and hold slack through each of the 1,192 pins of the
four copies. Flat, a pin is timed at the cells inside that it joins.
``flow/compare_views.py`` compares the tables. The first comparison let the
flat run read the constraints itself, and the port paths of the top differed
by up to 0.308 ns (hold out of ``u_engine0/scan_out[3]``, slow), because
flat the mean clock arrival behind the port delays takes in the engines'
registers. The flat run now reads the constraints as written by the run with
the views. The largest differences (view less flat, ns) are then:

===== ====== ===== ===================== ===================== ================== =====================
mode  corner views setup into            hold into             setup out          hold out
===== ====== ===== ===================== ===================== ================== =====================
func  slow   func  +0.048 ls_rd_data[2]  -0.046 ls_rd_data[33] -0.033 task_credit +0.028 ls_req_word[4]
func  fast   func  +0.018 ls_rd_data[2]  -0.017 ls_rd_data[2]  -0.013 task_credit +0.011 task_credit
shift slow   func  +0.048 ls_rd_data[33] -0.046 ls_rd_data[33] -0.033 task_credit +0.028 ls_req_word[4]
shift slow   shift -0.051 core_rst_n     -0.046 ls_rd_data[33] -0.033 task_credit +0.028 ls_req_word[4]
shift fast   func  +0.018 ls_rd_data[2]  -0.017 ls_rd_data[2]  -0.013 task_credit +0.011 task_credit
shift fast   shift +0.018 ls_rd_data[2]  -0.017 ls_rd_data[2]  -0.013 task_credit +0.011 task_credit
===== ====== ===== ===================== ===================== ================== =====================

Every worst pin is on ``u_engine3`` or ``u_engine1``. The largest difference
is 0.051 ns, and the most optimistic is 0.048 ns. The tolerance is set to
0.06 ns. The views' wires come from the hand-off extraction, whose partition
SPEF holds 221.2 pF against 211.1 pF in the sign-off's (4.8% more), and the
arcs are interpolated from tables. These move with the layout by a few
picoseconds. The top's worst functional hold is 0.058 ns, so a larger
optimism could hide a hold miss.

The reset input of each copy is judged on its flat slack alone where the
functional views time it. The top bounds its reset ports with
``set_max_delay -ignore_clock_latency``, which drops the latency at the
macro's clock pin but not the partition's insertion inside the view's arc.
The views read 1.683 ns (slow) and 0.710 ns (fast) more slack than flat
timing there, and the flat slack is 4.786 ns and 7.133 ns. In shift mode the
functional views, which the sign-off uses, leave out hold into
``core_rst_n`` (flat 1.594 ns at slow, 0.452 ns at fast) and time its setup
against the functional bound (view 24.692 ns, flat 19.443 ns at slow). The
shift views time both within 0.051 ns of flat timing. The scan inputs and
outputs are timed alike by both views. The comparison ended::

    compare_views: PASS, 0 failure(s)

Failing demonstration
---------------------

A copy of the partition's views was made in ``build/compare_fault/views``,
and in ``vdet_engine_func_slow.lib`` the hold arc of ``task_valid`` (both its
rise and fall constraint tables) was lowered by 0.1 ns. The comparison on
that copy::

    make -j3 compare_views COMPARE_DIR=build/compare_fault COMPARE_VIEW_DIR=build/compare_fault/views

failed on exactly that arc, in both modes that read the view::

    func   slow   func   into     hold     840         0.088     1.144    1.056  u_engine1/task_valid  FAIL
    shift  slow   func   into     hold     840         0.088     1.144    1.056  u_engine1/task_valid  FAIL
    compare_views: FAIL, 2 failure(s)

What was not run
----------------

- No whole sign-off of either level was run with these changes, only the
  groups ``rebuilt`` (both levels) and ``slack``, ``macros`` and
  ``corners`` (top). ``make signoff`` with
  the new steps was not run.
- The top's layout was not redone with the hand-off views of the partition.
  Its stages were kept with make's ``-o`` option, and they must be rebuilt
  after the merge. The committed views then change with it.
- The read-back times the top's functional views at the slow and fast
  corners, on one path each way. The shift views and the partition's views
  are not read back on their own.
- The comparison covers the slow and fast corners, not the typical one, and
  compares the worst slack through each pin, not every path.
- The committed LEF files are regenerated once the abstracts get their
  antenna values.
