# laypnr options beyond OpenROAD's, by stage

# Bound the skew: without a limit the tree builder spends skew on timing,
# and the latest flops of run 07 came 404 ps after the edge.
set tool_options(cts) {-max_skew 40}

# Buffer the nets of ports under case analysis as well. scan_en and test_mode
# are constants in every mode, and without the option their port nets keep
# every load.
set tool_options(repair_design) {-case_ports}
