antenna-r2: both GDS read with the stricter antenna deck
==========================================================

The kit's antenna deck takes a net as protected when any diffusion joins it,
on any layer, so a driver that only a higher metal reaches hides the gates
on the lower metal while that metal is etched. ``make antenna_strict`` reads
each level's final GDS with a copy of the deck that counts a diffusion only
where it joins the net at or below the layer being judged, as the closing
notes of the sign-off command give it for IHP. The copy is made at run time
from the kit's deck (``flow/antenna_strict.mk``), and the rule fails if the
kit's deck no longer takes the four edits. ``flow/antenna_strict.py`` runs
it, fails on a deck that stops or writes no report, and lists every marker
with its rule, layer and ratio.

The reading was first checked on a probe, an inverter whose input runs out
on 200 um of Metal1 with no diffusion on the net
(``make antenna_strict_probe``)::

    antenna_strict: 14 markers in 0.0 min, listed in build/antenna_strict/probe.summary.txt
    antenna_strict:   Ant.b_Metal1 m1_ratio ratio 273.81 at gate (0.65,0.59;0.65,1.33;0.78,1.33;0.78,0.59)
    antenna_strict: PASS, the probe's unprotected gate is flagged

Results
-------

===================================== ================= ========= ========
GDS                                   final DEF md5     time      markers
===================================== ================= ========= ========
partition, run eng-s4 (release 1.1)   90feef1e          8.6 min   0
top, run vdet-s5 (release 1.1)        301c0bc0          27.5 min  0
partition, unchanged layout           90feef1e          7.1 min   0
top, run vdet-s6                      dee2ce1f          16.3 min  0
===================================== ================= ========= ========

No net of either level is over a limit, so nothing was repaired. The first
two readings were made by hand with the same deck before the make rule
existed. The readings were made on the GDS before fill. The fill is drawn
on the filler datatype, which the deck does not read, and it joins no net.

Run antenna-r1 showed what protects the nets across the partition's edge:
with the 1,554 diodes that the top puts at the engines' pins removed, the
top's own check finds 12 to 14 nets over the limit, so the clean reading
rests on those diodes. The four memory inputs that the pin stage finds
within 15% of a limit get a diode too (run vdet-s6 names five).

The commands were::

    make antenna_strict_probe
    make antenna_strict
