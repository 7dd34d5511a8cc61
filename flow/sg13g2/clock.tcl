# CLOCK TREE
# The library's fanout limit of eight holds on the clock too, so leaf clusters take eight sinks at most.
# Left to itself the builder spends skew on data paths and leaves the registers behind two clock gates
# up to 550 ps after the free-running input registers. No useful skew and a bound on the skew, with a
# second pass that evens out the tree, keep every register near the mean arrival. A bound below one is a
# share of the period: 0.02 is 109 ps.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  -sink_clustering_buffer sg13g2_buf_2 \
  -sink_clustering_max_diameter 100 \
  {*}[clock_tree_skew_options 0.02]
balance_clock_tree 0.02
