fill-r1: metal and device fill of both levels, with the density rules on
========================================================================

The final layouts of release 1.1 (the rebuild of commit ced0c64, copied from
its build folder) were given fill by ``flow/fill_gds.py`` in the GDS rules of
both levels, ``make engine_gds`` and ``make build/vdet/final.gds``. Both
rules reran the GDS step alone, and no layout stage ran. The sign-off
configurations of both levels now set ``[decks] density = true``.

Densities before fill
---------------------

The kit's density deck on the partition's unfilled GDS failed every global
minimum but those of GatPoly, and no window rule and no maximum::

    Activ      Density % = 34.87%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 16.89%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.58%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The same deck on the top's unfilled GDS was stopped after 9 minutes at its
Metal2 window rule, on one thread beside other jobs. The top's figures
before fill below are therefore a calculation of this run's own: four times
the partition's layer area plus the merged area of the top's own shapes,
over the top's die. TopMetal1 counts the top's via pads over the engines'
straps twice, which is a small overstatement.

Cause and fix
-------------

Metal2 and Metal3 are routed evenly over the logic, so the free space
between wires is mostly channels under 2 um wide, and the memories, whose
Metal1 to Metal4 may get no fill, cover 28.5% of the partition. Square
templates placed by ``fill_region`` reached only 30.1% on Metal2 and 32.9%
on Metal3. Cutting the free area into rectangles across the routing
direction and splitting them into pieces of 1.0 to 3.6 um raised them to
36.1% and 39.8%.

Two faults of the first versions were found by the sign-off's decks and
fixed before the figures below:

- ``fill_region`` with a free origin shifted parts of one polygon apart and
  left Metal4 and Metal5 pieces 0.2 to 0.4 um apart (``M4Fil.b`` 11 markers,
  ``M5Fil.b`` 2, extra rules). The device templates now sit on a grid from
  the die's origin, and every metal is cut from the free area.
- A gap between pieces wider than twice their spacing to drawn metal shrank
  the keep-out of the drawn shapes: ``M4Fil.c`` 12,732 and ``M5Fil.c``
  13,295 markers (main rules, run of 1,396 s). The keep-out no longer
  shrinks, and Metal4 and Metal5 take a gap of 0.9 um.

After the fix, a check of this run's own on the fill of both levels found
no space under 0.42 um (3 um on the top metals) to drawn shapes or between
fill shapes, no overlap, no width under the minimum and no vertex off the
5 nm grid. That check is not part of the project.

Densities after fill
--------------------

The partition's figures are those of ``make engine_density`` on the final
GDS. The top's are those of the density deck in its sign-off run below.

============ ============ ================ =============== ================ ===============
layer        limits (%)   vdet_engine      vdet_engine     vdet before      vdet after
                          before (%)       after (%)       (own, %)         (%)
============ ============ ================ =============== ================ ===============
Activ        35 to 55     34.87            38.75           32.99            38.34
GatPoly      15 or more   17.78            17.94           16.93            17.10
Metal1       35 to 60     32.37            42.87           31.06            42.92
Metal2       35 to 60     16.89            36.13           17.42            36.06
Metal3       35 to 60     19.95            39.76           20.73            39.20
Metal4       35 to 60     16.37            45.21           18.26            43.89
Metal5       35 to 60     16.75            48.58           17.63            47.97
TopMetal1    25 to 70     5.58             47.50           14.89            47.92
TopMetal2    25 to 70     0.00             0.00            48.99            49.98
============ ============ ================ =============== ================ ===============

The fill of each level, from ``fill.log`` of each GDS rule (shapes and
share of the die):

============ ========================== ==========================
layer        vdet_engine                vdet (top cell only)
============ ========================== ==========================
Activ        5,313, 3.88%               16,129, 2.31%
GatPoly      948, 0.16%                 1,173, 0.04%
Metal1       23,464, 10.50%             34,387, 3.62%
Metal2       60,386, 19.24%             43,959, 3.55%
Metal3       60,769, 19.81%             32,749, 2.93%
Metal4       91,096, 28.84%             50,817, 3.00%
Metal5       84,934, 31.82%             69,608, 5.38%
TopMetal1    11,516, 41.92%             1,756, 1.24%
TopMetal2    none                       1,279, 1.00%
============ ========================== ==========================

The fill step took 98 s on the partition and 122 s on the top, each after a
merge of about 10 s.

Open: TopMetal2 of the partition
--------------------------------

The partition alone fails the global TopMetal2 minimum (``TM2.c``, 0.00%
against 25%). Its LEF leaves TopMetal2 free, and the top draws its 10 um
supply straps, one every 20 um, across the engines on that layer, so any
TopMetal2 fill in the partition would lie under or within 3 um of those
straps. The gaps between the straps are 10 um, and with 3 um to each strap
no 5 um fill piece fits. Inside the top the engines' area is 50% TopMetal2
from the straps. This is a layout matter for the integrator: either the
partition draws TopMetal2 straps of its own on the top's pitch, or the
partition's ``TM2.c`` goes on the pending list with this reason.

Sign-off runs
-------------

Each run below read the GDS of this run's fill, with ``-j 4 --only drc``.

========================================= ======== ====================================================
run (``--out`` under ``build/signoff``)   time     result
========================================= ======== ====================================================
``dens.vdet_engine``, first fill          stopped  density: only ``TM2.c``; extra rules: ``M4Fil.b`` 11,
                                                   ``M5Fil.b`` 2; other decks clean so far
``dens.vdet_engine``, second fill         1,396 s  FAIL: ``M4Fil.c`` 12,732, ``M5Fil.c`` 13,295,
                                                   ``TM2.c`` 1; extra rules clean
``dens.vdet``, final fill                 2,743 s  FAIL: ``metal1_pin_Offgrid`` 4,096; density, front
                                                   end and wells clean
========================================= ======== ====================================================

The top's density deck passed every rule (0 markers). Its main rules report
4,096 off-grid Metal1 pin vertices, the first at (5,609.64, 890.46), which
lie in ``RM_IHPSG13_1P_BLDRV`` of the kit's 512x64 memory inside
``u_engine2`` (engine coordinates (55.56, 172.26) to (56.76, 172.86)), in
the kit's own layout and not in the fill::

    fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: ...' at (5609.64, 890.46) in vdet
    note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

The same shapes are in the unfilled GDS. The top's run of release 1.1 on the
unfilled GDS, in the main build, reported no marker. According to the
sign-off's deck guide, the top takes an own macro as checked after an earlier
run in which drc and lvs passed on that same GDS file. The partition's
filled GDS has no such run yet (its ``TM2.c`` fails, and its LVS was not
run), so the top's run checked inside the engines and found the memories'
own off-grid pins. This is the likely cause, and it was not confirmed by a
second run.

Not run
-------

- The partition's ``--only drc`` on the final fill (Metal4 and Metal5 with a
  0.9 um gap). Its densities come from ``make engine_density``, and the
  fill's spacings and widths from this run's own check.
- ``--only lvs`` at either level, so shorts through the fill are unchecked
  by the sign-off. The fill keeps 0.45 um or more from every drawn shape of
  its layer, by the own check at both levels and by the top's main rules.
- The kit's extra rules on the top's final GDS.
- The kit's density deck on the top's unfilled GDS (stopped, see above).
- The effect of the fill's coupling on the slack.
