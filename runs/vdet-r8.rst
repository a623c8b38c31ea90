vdet-r8: narrower spines with the banks back to back
====================================================

The settings of vdet-r7 were run on spines of 1249.92 um and 1299.84 um in
folders of their own, to find how far the back-to-back stack can narrow.

==================================  ==============  ==============  ==============
figure                              1249.92 um      1299.84 um      1350.24 um
==================================  ==============  ==============  ==============
utilization at the floorplan        32.0%           30.2%           28.6%
global route                        stops           passes          passes
nets across the tightest edge       1102 on 873     0.5% over 100%  0.7% over 100%
setup after global-route repair     not reached     -0.034 ns       +0.118 ns
detailed route markers              not reached     30              0
detailed route time                 not reached     1187 s          84 s
==================================  ==============  ==============  ==============

At 1249.92 um the strips beside bank 1 carry too few tracks. At 1299.84 um
the detailed router needed twenty minutes and still left 30 markers, where
the wider spine closed in under two. The spine stays at 1350.24 um, the
narrowest width that routes clean.
