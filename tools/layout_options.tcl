# laypnr options beyond OpenROAD's, by stage

# Bound the skew: without a limit the tree builder spends skew on timing,
# and the latest flops of run 07 came 404 ps after the edge.
set tool_options(cts) {-max_skew 40}

# Let the routed repair trade more area for slack. At the default price
# (1% of period worth 1.2% of area) the setup repair of a trial on run 11's
# routed database stopped after resizing one cell, 150 ps short, with 47%
# of the core still free.
set tool_options(eco_repair) {-area_per_period 10}
