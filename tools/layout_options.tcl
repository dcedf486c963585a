# laypnr options beyond OpenROAD's, by stage

# Bound the skew: without a limit the tree builder spends skew on timing,
# and the latest flops of run 07 came 404 ps after the edge.
set tool_options(cts) {-max_skew 40}
