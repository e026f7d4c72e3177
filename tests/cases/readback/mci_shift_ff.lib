/* ----------------------------------------------------------------------------
 * mci_shift_ff.lib    Shift clock tree paths of the read-back small case
 * ---------------------------------------------------------------------------- */

library (mci_shift_ff) {
  cell ("mci") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.256");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.395");
        }
      }
    }
  }
}
