# Cells barred from repair

# The floorplan and post-placement repairs run before the flow sets its own list.
set_dont_use $::env(DONT_USE_CELLS)
