tree-r1: leaf clusters of the partition's clock tree
=====================================================

Release 1.5 adds clock gates to ``vdet_engine``, and 14 of them are shared by
the 16 sweep lanes. Each drives 240 registers spread over the sweep, so the
builder's clusters under these gates are long and are driven by ``buf_8``
and ``buf_16``. The trial asks whether a bound on the cluster span or a
list of smaller leaf cells gives power back. Both are settings of the tree
stage (``cluster_diameter`` and ``leaf_buffers``), empty by default, which
leaves the tree exactly as before.

The trial ran on the gated RTL of commit 7f9ed7c, before the gates were also
opened in reset and before the partition's core was held at its release 1.4
size, so its figures are those of that layout. Every trial starts from the same ``8_dpl.odb`` and reruns ``9_cts`` and
``10_repair`` alone, with a settings file that sources the partition's own
and sets one or both values. Each was then given the power estimate after
the tree and the tree rows with that estimate's instance table::

    make ENGINE_DIR=build/t3 ENGINE_SETTINGS=build/t3/settings.tcl -o build/t3/8_dpl.odb build/t3/10_repair.odb
    make engine_power_estimate STAGE=10_repair ENGINE_DIR=build/t3 ENGINE_SETTINGS=build/t3/settings.tcl \
      POWER_ESTIMATE_DIR=build/estimate_t3
    make engine_tree_rows ENGINE_DIR=build/t3 ENGINE_SETTINGS=build/t3/settings.tcl \
      TREE_DB=build/t3/10_repair.odb TREE_NAME=t3 TREE_POWER=POWER_TABLE

The tree rows want the power table in watts, so the estimate's
``instances.tsv`` (mW) was converted first. The base reproduces the figures
of main (25.245 mW, clock 6.052 mW, setup +0.486 ns, hold +0.100 ns), and a
run with the new code and empty settings wrote the same ``9_cts`` and
``10_repair`` DEFs as the base.

Results
-------

Power is the estimate after the tree at the typical corner. Leaf wire is
the half perimeter of the leaf nets' pins, since the stage is not routed.
Insertion delay is the rising arrival at the sinks at the slow corner.
Hold buffers are those of the repair after the tree.

=====  ===========================  ======  =====  ======  =======  ===========  ===========  ===================  ======  =====  ====
Trial  Setting                      Total   Clock  Leaves  Leaves'  Leaf wire    buf_8 and    Insertion delay ns   Setup   Hold   Hold
                                    mW      mW             mW       um (a leaf)  buf_16       min / mean / max     ns      ns     bufs
=====  ===========================  ======  =====  ======  =======  ===========  ===========  ===================  ======  =====  ====
base   none                         25.245  6.052  1,207   3.395    145,885      555 / 13     2.000 / 2.063 /      +0.486  0.100  195
                                                                    (121)                     2.150
t1     ``cluster_diameter 80``      25.177  5.990  2,417   2.917    124,024      56 / 0       1.788 / 1.854 /      +0.435  0.100  258
                                                                    (51)                      1.910
t4     ``cluster_diameter 160``     25.234  6.046  1,450   3.207    144,742      517 / 0      1.709 / 1.791 /      +0.378  0.100  233
                                                                    (100)                     1.889
t2     ``leaf_buffers`` buf_2,      25.035  5.853  1,690   2.991    146,929      0 / 0        1.570 / 1.636 /      +0.435  0.101  235
       buf_4                                                        (87)                      1.722
t3     both, span 160 um            24.696  5.518  1,661   2.954    145,056      0 / 0        1.613 / 1.685 /      +0.487  0.100  346
                                                                    (87)                      1.821
=====  ===========================  ======  =====  ======  =======  ===========  ===========  ===================  ======  =====  ====

Every leaf drives 8 sinks at most in every trial. The clock gates take
0.273 to 0.280 mW throughout, and the sequential, combinational and memory
groups move by less than 0.01 mW.

Cause
-----

A bound on the span alone does not pay. At 80 um it halves the wire of a
leaf, but the registers of one gate lie among those of the other lanes, so
a leaf then holds 3.6 sinks on average and the tree doubles its leaves. The
leaves save 0.48 mW and the tree above them spends 0.41 mW more. At 160 um
it removes only the ``buf_16`` leaves.

Smaller leaf cells pay at the leaves in both trials that use them (3.395 mW
down to 2.95 to 2.99 mW). Leaf wire stays as it is, and the leaves hold 5.1
to 5.2 sinks in place of 7.1, because a ``buf_4`` meets the leaf slew aim
(83.6 ps) over 100 um of wire with fewer loads. With this list the builder
also drops its rule of one cell family: the cells above the leaves become
largely inverters (``inv_1`` to ``inv_16``), and the insertion delay falls
by about 0.4 ns.

The rest of the tree, without leaves and gates, is what separates t2 from
t3: 2.589 mW and 2.291 mW against 2.383 mW in the base. That part changes
with every build of the tree and is not counted as a saving of the setting.

Decision
--------

Trial t3 is the candidate, at 0.55 mW less in the estimate and the same
setup and hold after repair. Of that, about 0.40 mW comes from the leaves
and is the part that t2 repeats. Settle it by a full layout before adopting
it, because these points are open:

* The hold repair adds 151 buffers more than the base.
* The tree mixes inverters and buffers, which sign-off's check of the ways
  to the registers has not seen.
* The partition's clock latency falls by about 0.4 ns, which changes the
  hand-off views and the top's interface timing.

Release 1.5 does not take it. Both power goals are met without it (run
power-r2), and a layout to settle these points did not fit the release.

Unchecked
---------

Nothing was routed. The figures are the estimate after the tree on
placement wires, and its margin on sign-off was 0.45 mW for the base
(25.245 against 24.793 mW). Each trial was built once, so the spread of the
builder from one build to the next is not measured. The top, the hand-off
views and sign-off were not run.
