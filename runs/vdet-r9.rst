vdet-r9: fences of the final layout
===================================

After vdet-r7 passed, three changes were needed and tried in turn.

The CI placement check failed on ``4_gpl`` and ``6_gpl_again``, because the
halo blockage of each bank reached over the bank that stands back to back
with it. The floorplan now stops a memory's halo at a memory in the same
column. Rows under the macros are cut anyway, so the placement did not need
the overlap.

The repair of the routed layout then met its own margins on slew and load
with buffers that cost setup on paths that had met it, and it repaired setup
only when the routed layout had missed it. It now repairs setup after limits
whenever the settings give margins. After that the worst path left was a
read of bank 1 (-0.331 ns): the memory's clock reached it 0.34 ns after its
capture register's, and the capture register stood at the far side of the
gap, behind four buffers.

Two ways to hold the inner banks' capture registers beside their pins were
tried and given up:

=====================================================  ==========================================
fences in the gap                                      result
=====================================================  ==========================================
four rows beside each inner bank, the rest one fence   detailed route closed in 524 s, the routed
                                                       repair left 19 shorts, extraction refused
two halves, bank and engines of each side              global route stopped, 1321 nets on 1051
                                                       tracks across bank 1
one fence over the whole gap (kept)                    routes in under two minutes
=====================================================  ==========================================

Result
------

See Top-level layout, section Results, and the sign-off run vdet-r10.
