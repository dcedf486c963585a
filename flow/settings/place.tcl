# Placement settings

set place(density) 0.70
set place(seed) 1
set place(setup_margin) 10
set place(max_displacement) 40
set place(max_utilization) 0.80
