# Routing settings of the 1200 MHz grade

# Repair of the routed level, in ps: sign-off extracts again and times each level alone, and read up to
# 2.4 ps away from the flow's extraction on the grade's first layouts
export GRADE_SETUP_MARGIN = 5
export GRADE_HOLD_MARGIN = 3
