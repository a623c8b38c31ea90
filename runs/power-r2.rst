power-r2: power of release 1.5 against power-r1
================================================

``make power`` broke down the sign-off's power of both bases of release 1.5
(runs eng-s8 and vdet-s9) on the workload, as run power-r1 did for release
1.4, and compared every table with power-r1's (``flow/power/compare.py``,
with power-r1's tables as its baseline in ``flow/power/baseline``). It
writes ``build/power/LEVEL.txt``, ``LEVEL.csv`` and ``compare.txt``. Both
goals are met::

    Compare: vdet_engine total: 24.539 mW against 30.0 mW, met
    Compare: vdet total: 108.815 mW against 138.0 mW, met
    Compare: own cells of the top: 10.660 mW against 18.0 mW, met

By class
--------

=================== ================== ================== ================== ==================
class (mW)          ``vdet_engine`` r1 ``vdet_engine`` r2 ``vdet`` r1        ``vdet`` r2
=================== ================== ================== ================== ==================
total               34.689             24.539             158.631            108.815
clock               7.781              5.275              5.659              3.827   
sequential          19.335             11.330             11.130             3.935   
combinational       1.500              1.855              0.644              0.454   
macro               6.073              6.079              141.198            100.599  
goal                30.0               30.0               138.0              138.0
=================== ================== ================== ================== ==================

The top's macro class holds its five memories and the four partitions,
each at its own run's power (34.689 mW in r1, 24.539 mW in r2). The top's
own share is 10.660 mW against its budget of 18.0 mW (19.876 mW in r1).
Flops behind a clock gate are 92.9% of the partition's (81.3%) with 72.7% of
its flop power (60.4%), and 85.0% (46.0%) with 22.0% of its flop power (2.3%) at the top. The energy per record is
534.7 nJ at an engine (755.8 nJ) and 602.8 nJ at the top (879 nJ).

Candidates taken and left
-------------------------

The measured saving is the power of the rows that power-r1 computed the
candidate from, before less after, for one copy. A unit's rows exclude its
clock tree, which is given once for the level.

==== ========================================================== ====== ======== ======= ======== ======
rank candidate                                                  level  estimate bound   measured status
==== ========================================================== ====== ======== ======= ======== ======
1    address the lane banks instead of rotating them            engine 3.332            3.570    taken
2    clock-gate the resampler's enabled registers               engine 2.339    at most 1.911    taken
3    gate the sweep's minimum tree and weighting pipeline       engine 0.898            0.931    taken
4    clock-gate the record unit's enabled registers             engine 0.665    at most 0.663    taken
5    hold the taps that no lane reads in the current pass       engine 0.644            0.532    taken
6    gate the memory wrappers' read registers                   engine 0.544            0.001    left
7    stop the clock of the spare flops                          engine 0.267            -0.029   left
8    clock-gate the sweep's enabled registers                   engine 0.200    at most -0.020   taken
9    clock-gate the cascade's enabled registers                 engine 0.189    at most 0.117    taken
10   give the engine's own always-loading registers a gate      engine 0.141    at most 0.097    taken
12   load the lane differences only while sweeping              engine 0.067            -0.018   left
\-   clock tree of the partition                                engine none             2.596    \-
7    clock-gate the line store's enabled registers              top    1.969    at most 1.835    taken
8    clock-gate the projection's enabled registers              top    1.717    at most 1.709    taken
9    clock-gate the result merge's enabled registers            top    1.301    at most 1.403    taken
10   gate the memory wrappers' read registers                   top    1.090            0.009    left
12   clock-gate the dispatcher's enabled registers              top    0.954    at most 0.908    taken
15   clock-gate the shadow search's enabled registers           top    0.581    at most 0.581    taken
16   clock-gate frame control's enabled registers               top    0.577    at most 0.289    taken
18   clock-gate the AXI registers' enabled registers            top    0.354    at most 0.282    taken
21   stop the clock of the spare flops                          top    0.258            -0.002   left
22   give the line store's always-loading registers a gate      top    0.215    at most \-       partly
25   clock-gate the pixel crossing's enabled registers          top    0.150    at most 0.111    taken
28   give the dispatcher's always-loading registers a gate      top    0.085    at most \-       left
29   give the result merge's always-loading registers a gate    top    0.067    at most \-       left
30   give the pixel crossing's always-loading registers a gate  top    0.049    at most \-       left
31   narrow the enable of the shadow search's dark-row gates    top    0.044    at most 0.001    left
32   clock-gate the cascade loader's enabled registers          top    0.026    at most 0.000    left
\-   clock tree of the top                                      top    none             1.978    \-
==== ========================================================== ====== ======== ======= ======== ======

Rank 8's figure is what remains of the sweep's change after ranks 1, 3 and
5, so it holds the cells that those added outside their own rows (the 14
entry gates, the select register and the ring's read multiplexers). Ranks 11,
13 to 16 are counted with the units of ranks 8, 2, 10, 4 and 9. The
candidates left, with their reasons:

- 6 and 10 (the wrappers' read registers): both goals are met
  without them, and they would put memories' read registers behind gates
  (design review, DR-31). No memory's read register is gated, and the tree
  stage checks that no memory clock pin is behind a gate.
- 7 and 21 (the spare flops' clock): the spare flops stay on the
  running clock, so that a metal-only change can take one without touching
  the tree.
- 11, 13, 15 and 16 (always-loading registers of the sweep, the resampler,
  the record unit and the cascade): the groups hold fewer than 6 flops, or
  their enable could stick open without any port showing it, which the
  partition's mutant bar cannot afford.
- 28 to 32 at the top (always-loading registers of the dispatcher, the
  result merge and the pixel crossing, the dark rows' gate enable, the
  cascade loader): at most 0.09 mW each, with the top's own cells 7.3 mW
  under their budget. A gate on the crossing's registers would also change
  the structure that the crossing check reads.
- 22 is taken only for the line store's registers that were given an
  enable, and is counted with rank 7.
- 12 (the lane differences): its enable would be ``sweeping``, and a
  stuck-open mutant of it changes no port, for 0.07 mW.

Candidate 1 was measured before it was taken. On the gated RTL without it
(a build of commit 7f9ed7c with the lane ring taken out), the flow's own
estimate after the tree read 29.061 mW, and with it 25.245 mW, a net saving
of 3.82 mW an engine, after the ring's read multiplexers had raised the
combinational class from 1.340 to 1.847 mW. Synthesis gave 2,437 cells and
28,163 um2 more. At placement, with ideal clocks and wires estimated from
the placement, the worst path into the sweep read +0.68 ns with the ring
against +0.81 ns without it (the minimum tree's registers, fed by the lane
totals that now also feed the 14 entries).

Gate enables on the workload
----------------------------

The gates' own enable duty, the static probability of each gate's enable
pin on the workload, replaces power-r1's bounds from the busiest flop. The
largest new gates of the partition and of the top (``build/power/LEVEL.txt``,
section *Clock gates and their enables*):

================================================ ====== ====== ===== ==========
gate                                             level  copies flops enable duty
================================================ ====== ====== ===== ==========
``u_sym_sweep/g_bank[*].u_bank_gate``            engine 14     3,360 0.0150
``u_sym_sweep/u_lower_last_gate``                engine 1      128   0.4087
``u_sym_sweep/u_upper_first_gate``               engine 1      128   0.4083
``u_resampler/u_word_gate``                      engine 1      133   0.1982
``u_resampler/u_lane_gate``                      engine 1      68    0.1986
``u_resampler/u_product_gate``                   engine 1      64    0.1982
``u_sym_sweep/g_stage[*].u_tree_gate``           engine 2      110   0.0066
``u_sym_sweep/u_weight_gate``                    engine 1      51    0.0066
``u_resampler/u_setup_gate``                     engine 1      38    0.0008
``u_edge_proj/g_queue[*].u_entry_gate``          top    4      220   0.0499
``u_edge_proj/u_update_gate``                    top    1      63    0.1982
``u_line_store/g_fifo[*].g_entry[*].u_gate``     top    16     208   0.0093
``u_line_store/u_write_gate``                    top    1      92    0.0251
``u_pix_cdc/g_entry[*].u_gate``                  top    8      80    0.0994
================================================ ====== ====== ===== ==========

The resampler's pipeline gates open in about 20% of the cycles, a patch
row's words, which is why candidate 2 saved 1.91 mW and not the bound of
2.34 mW. The held taps open in 41% of the cycles against 79% before.

The clock trees
---------------

The trees' rows (``make engine_tree_rows`` and ``vdet_tree_rows``, with
the sign-off's instance tables) before and after, for ``core_clk``:

=========================== ================== ================== ================== ==================
row                         ``vdet_engine`` r1 ``vdet_engine`` r2 ``vdet`` r1        ``vdet`` r2
=========================== ================== ================== ================== ==================
clock gates                 50                 95                 44                 105
ungated buffers, sinks      321, 1,602         149, 613           394, 2,262         166, 612   
buffers, sinks under gates  1,170, 6,964       1,381, 7,973       505, 2,185         860, 3,833 
leaves, sinks a leaf        1,155, 7.42        1,193, 7.20        616, 7.22          673, 6.60 
leaf wire (mm, um a leaf)   107.4, 93          181.4, 152         56.9, 92           75.9, 113  
leaves' power (mW)          5.043              3.015              3.266              1.439
tree power (mW)             7.781              5.275              5.063              3.363
insertion delay, slow (ns)  1.66 / 1.76 / 1.89 1.76 / 1.87 / 2.00 1.00 / 3.03 / 3.24 0.75 / 2.94 / 3.54
=========================== ================== ================== ================== ==================

Every leaf keeps 8 sinks at most, as the kit's fanout bound of 8 asks. The
partition's leaf wire grew by 69%, because the 14 shared entry gates each
reach 240 registers spread over the sweep, but the leaves behind those gates
see a clock edge in one cycle in 69, so the leaves' power fell by 2.0 mW. A
trial of smaller leaf cells and a bound on the clusters' span (run tree-r1)
gave about 0.4 mW of the partition's leaves back in the estimate and was
not taken.

What this leaves out
--------------------

The caveats of run power-r1 hold: the partition's activity is that of
``u_engine0``, the power is the sign-off's at the typical corner on layouts
extracted without fill, and the RTL enables' own duties enter only through
the activity of the gated clocks. The "max" estimates of power-r1 were
bounds, so their measured savings are lower.
