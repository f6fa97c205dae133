# CLOCK TREE
# The tree builder spends skew on setup unless it is bounded, and registers on port paths must stay within
# 300 ps of the mean arrival. Bounded at 200 ps, it skewed release 1.3's tree on purpose, with the SRAM
# capture banks latest. A tree of buffers alone also agrees better with the timer than one with inverters:
# 193 ps against 230 ps between the flops at slow on global routes, with 1,568 buffers against 1,891.
set clock_tree_options {-max_skew 0.06 -no_inverters}
