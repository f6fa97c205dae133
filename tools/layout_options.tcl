# CLOCK TREE
# The tree builder spends skew on setup unless it is bounded, and registers on port paths must stay within
# 300 ps of the mean arrival. It also picks sg13g2_buf_1 for upper nets, where the timer reads several
# times its own estimate (0.48 ns for one such cell on four loads), so the tree takes drive 2 and up.
set clock_tree_options {-max_skew 0.2 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
