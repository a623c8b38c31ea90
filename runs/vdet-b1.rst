vdet-b1: bank pairs at the core edges, engine pins facing the middle region
============================================================================

The three layouts of release 1.0 that aimed the top at the specification's
50% (vdet-a1 to vdet-a3) kept both bank pairs in the middle of the spine, so
that every engine net and the outer banks' data passed the stack through
strips of about 126 um. This run turns the floorplan round. The pairs stand
against the spine's south and north core edges, and the region between them
(532 um high) lies level with the channel between the engines. Every pin of
the partition faces that region, so no engine net passes a bank.

The run was made in the build folder ``t1`` from commit 467ee23 with the
flow changes of commit 0e0b04d, each step judged at global route as the
earlier attempts were, and taken to the final layout once global routing
was under 1% over.

Floorplan
---------

- The partition takes the 4:1 shape of vdet-a2, 2,302.08 x 687.96 um
  (1,583,739 um2, 53.8%), with its 299 signal pins at every second Metal3
  track (0.84 um) from 0.84 um above its core's south edge (15.96 to
  266.28 um). The groups that all four engines share (cascade load,
  configuration, test) come first, so that the two copies of a side join
  them across the channel. Mirrored, the south copies put the same pins at
  the north end of their edge.
- Each pair stacks the outer bank at the core edge, a channel of 36.72 um
  for its capture registers (three fenced rows, one spare row, the rest
  closed), then the inner bank. All four banks face their pins toward the
  middle region. The pairs stand against the west engines' halo, and the
  projection memory stands at the north edge against the east engines'
  halo, with the pixel pins in the 15.36 um gap between it and the north
  pair. That row of memories sets the spine at 1,046.88 um, 9.6 um wider
  than 50% alone asks.
- The strips beside the pairs are closed to cells, apart from four rows for
  the south ports' buffers and four rows under the projection memory's
  pins, and so are the channels' unused rows. Their rows are taken out, so
  no rail or rail via stands there, and global routing gives them their
  full tracks.

Die 5,681.76 x 1,421.28 um, 8,075,372 um2 against at most 8,100,000; the
spine holds 49.2% of its free area with scan flops (40.8% as synthesized).

Steps at global route
---------------------

Each line is one global route of the placed top in ``t1``, in order, with
what the congestion report showed and what the next step changed.

===  =================================================  ============  ===========================================
no.  change                                             die over      limit seen
===  =================================================  ============  ===========================================
1    first layout, strips open, port fences kept        1.9%          590 nets across the strip beside u_bank1
                                                                      against 539 tracks
2    strip beside the south pair closed                 2.6%          576 nets across the north strip against 539
3    edge projection fenced in the north strip          3.1%          973 nets across it: its gates, named flat,
                                                                      fell outside the fence
4    both strips closed                                 3.3%          249 nets out of u_bank0's channel against
                                                                      234 tracks
5    channel two rows higher                            3.7%          344 nets: other cells filled the new rows
6    channel rows beyond the capture rows closed        3.7%          10,685 tracks over, vertical, along the
                                                                      engines' edges at the channel
7    shared pin groups nearest the channel              2.9%          6,943 tracks over
8    no fences at the engines' ports                    0.8%          3,059 tracks over, in the closed strips
9    full tracks in the closed strips                   0.7%          4,464 tracks over
10   rows taken out of the closed areas                 0.7%          2,153 tracks over
11   one spare row in each outer channel, scan order    0.4%          routes, see below
===  =================================================  ============  ===========================================

Step 7 and step 8 found the main cause. The engines' port fences (result
FIFO entries and return registers, 452 cells each) stood at 0.6 density in a
column against each engine's pins, and every vertical net along the pin edge
had to pass them. Without them the placer spreads those registers toward the
crossbar, and setup at global route went from -0.537 to +0.203 ns. A trial
that only lowered the layer adjustments (build folder t3) stayed at 2.8%.

Routed layout
-------------

Step 10 routed with 0 violations in 74 s, but the routed repair left two
paths at slow: ``u_bank3`` data into its capture register at -2.295 ns,
because the buffers that repair added belong to no fence and were legalized
beyond the next bank, and ``scan_in[0]`` into the first flop of chain 0 at
-1.200 ns, because that chain began in the pixel clock tree at the north
edge. Step 11 keeps one open row beside each outer bank's capture rows and
starts each chain in the clock tree whose flops lie nearest the scan inputs
(chain 0 now runs axi_clk > pix_clk > core_clk, 2 lockup latches).

::

    [INFO GRT-9011] Tightest area (2304.0, 172.8) (2332.8, 201.6) um: 139% of what detailed routing can fill; 0.4% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.
    Repaired (pins): setup 0.401 ns, hold 0.033 ns, slew 0, capacitance 0

==========================  ================  ================
figure                      vdet-r12 (1.0)    vdet-b1
==========================  ================  ================
spine (um)                  1,350.24          1,046.88
die (um2)                   8,597,785         8,075,372
utilization at floorplan    30.2%             49.2%
global route, die over      0.5%              0.4%
detailed route violations   0                 0
flow setup, slow (ns)       +0.083            +0.401
flow hold (ns)              +0.096            +0.033
==========================  ================  ================

The CI floorplan check was run on a floorplan with a 1,112.16 um spine (the
pixel gap set to 80.64 um, build folder w1) and failed it: ``utilization
44.2% in a spine of 1112.16 um, against 50%``. The architecture's cuts of
demand (cascade load in beats, a shared task bus, records merged per side)
were not needed and were not made. The sign-off of this layout is recorded in
the README and ``signoff.csv``; the flow figures above are the layout flow's
own.
