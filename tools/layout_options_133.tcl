source [file join [file dirname [info script]] layout_options.tcl]

# CLOCK TREE
# At 7.5 ns the latest flops sat behind sg13g2_buf_2 leaves, so the grade's tree starts from drive 4.
set clock_tree_options {-max_skew 0.2 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
