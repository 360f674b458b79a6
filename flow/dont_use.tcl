# The floorplan's repair runs before the flow bars any cell, so the list is set here first.
set_dont_use $::env(DONT_USE_CELLS)
