# Deliberate fault: a delay cell on the clock pin of one context macro, which loses its advance.
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_ctx_pipe.u_ram_ctx2.u_macro/A_CLK] \
  -buffer_name late_macro -net_name late_macro
