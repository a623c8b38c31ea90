# Metal-only change mapped onto spare cells

# levels of logic
# The new logic is mapped alone and has no clock. The bound from its inputs to its outputs keeps it to
# few levels, because each level is a spare cell with a long wire to the next one. The stage adds a
# bound for each path from the base's arrival times. A change that needs deeper or shallower logic
# sets its own bound here.
set_max_delay 0.9 -from [all_inputs] -to [all_outputs]
