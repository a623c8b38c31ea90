vdet-a1: top outline at 50%, pin groups facing a centred gap
==============================================================

The first of three layouts that aim the top at the specification's 50% in
the spine, judged at global route. The cause named in the Narrows-VDET
specification (section Cut across the bank stack) is the traffic that must
cross the four banks through the strips beside them. This run attacks the
part of it that the floorplan makes: where each engine's pins and the top's
registers stand.

Changes against commit b17fd0c (``runs/vdet-a2.patch`` holds them with those
of vdet-a2):

- The partition's pins start at the core's south end, in the order line-store
  data, line-store request, clock and reset, records, task, cascade load,
  configuration, scan. In every copy the groups that each engine has to itself
  then face the middle of the strip.
- The gap between the bank pairs (170.10 um) is centred on the engines'
  channel, and the bands share the rest.
- Each bank's capture registers stand in rows beside its pins, the inner
  banks' too. The gap holds the crossbar registers and the records' merge
  register in a fence sized for them, and the cascade entry moves to the
  south band. Each engine's return register is fenced beside its read-data
  pins.
- The spine takes the utilization's width. The partition kept its outline of
  2,196.00 x 721.98 um, so the spine came out at 943.68 um. This run still
  counted the channel between the engines as free area, which made the spine
  45 um narrower than 50% asks (fixed for vdet-a2).

Result
------

Global route stopped with 13.7% of the die over capacity::

    [INFO GRT-9011] Tightest area (3038.4, 619.2) (3067.2, 648.0) um: 1199% of what detailed routing can fill; 13.7% of the die is above 100%.
    [WARNING GRT-1285] 1411 nets must cross the edge of the area from (0.0, 0.0) to (5366.4, 648.0) um, but at these settings the router counts 395 tracks across it

Nets across the line through the middle of each bank after placement
(``reports/cut_8_dpl.txt``), south to north:

===========  ======  ======  ======  ======
group        bank 0  bank 1  bank 2  bank 3
===========  ======  ======  ======  ======
packer       128     120     141     138
return       83      106     133     128
request      3       28      65      73
records      69      191     120     2
cascade      139     152     152     20
config       84      85      86      87
task         71      66      66      0
front        65      51      46      65
scan         17      17      17      17
total        659     816     826     530
===========  ======  ======  ======  ======

The strips give 663 tracks on Metal2 and Metal4 together. Placed timing at
slow: setup -1.593 ns, hold before repair -0.585 ns (``8_dpl.timing.txt``).

A second layout (build folder a1b) put the same pins at every second Metal3
track (0.84 um) and gave the spine its true 50% (989.28 um): 8.1% of the die
over, 1,284 nets across the line at 648 um against 470 tracks, setup -0.052 ns.

What it showed
--------------

The records now cross once (69 at bank 0), but every bus that all engines
share (cascade, configuration, task and the packer's words) crosses twice,
once in each strip, because the engines stand west and east of the stack.
That doubles what the estimate of the floorplan counted (551 nets).
