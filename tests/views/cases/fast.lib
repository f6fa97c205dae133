/* A small view of the kind that the hand-off writes, for the view check's own cases
   (tests/views/check_views.py); the delays are those of release 1.5's views, rounded. */
library (case_fast) {
  cell ("case") {
    pin("clk_axi") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("0.87,0.88");
        }
      }
    }
    pin("axi_arready") {
      direction : output;
      timing() {
        related_pin : "clk_axi";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("1.22,1.27");
        }
        cell_fall(template_3) {
 values("1.19,1.23");
        }
      }
    }
  }
}
