/* ----------------------------------------------------------------------------
 * mci_tt.lib    Clock tree paths of the read-back check's small case
 * ---------------------------------------------------------------------------- */

library (mci_tt) {
  cell ("mci") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("2.532");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.780");
        }
      }
    }
  }
}
