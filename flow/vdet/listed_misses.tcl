# Floorplan targets that the top misses, read by the floorplan check alone. Each has its reason in
# Top-level layout (section Sizes) and in the README's open items (section Closed and open). The check passes a miss
# only while it is listed here, and fails a listed miss that no longer occurs.
set listed_misses {}
