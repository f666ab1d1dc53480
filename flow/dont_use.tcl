# Cells barred from sizing

# Apply the list in the floorplan's repair too
# The flow applies it only in placement, tree and routing, so the floorplan's own setup repair and the
# placed repair hook would otherwise size to any cell of the Liberty.
set_dont_use $::env(DONT_USE_CELLS)
