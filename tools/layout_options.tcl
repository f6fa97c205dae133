# CLOCK TREE
# The tree builder spends skew on setup unless it is bounded, and registers on port paths must stay within
# 300 ps of the mean arrival.
set clock_tree_options {-max_skew 0.2}
