# Deliberate fault: two delay cells ahead of the whole clk_axi tree.
foreach n {1 2} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets clk_axi] -buffer_name late_axi$n -net_name late_axi$n
}
