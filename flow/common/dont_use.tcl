# the flow's floorplan and post-placement repair steps bar no cells of their
# own, and would take the kit's weak cells and hold buffers for repair
set_dont_use $::env(DONT_USE_CELLS)
