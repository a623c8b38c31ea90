# Floorplan targets that the top misses, read by the floorplan check alone. Each has its reason in
# Top-level layout (section Sizes) and in the README's open items (section Closed and open). The check passes a miss
# only while it is listed here, and fails a listed miss that no longer occurs.
#
# utilization: the north row of memories (the outer north bank, the pixel pins' gap and the
# projection memory, between the engines' halos) sets the spine at 1,046.88 um, wider than the
# 1,003.68 um that the cells need at 50% since the clock gates of release 1.5 took cells out.
set listed_misses {utilization}
