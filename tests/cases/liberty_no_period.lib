/* A tile model cut down to its clock pin, whose minimum_period group is missing. */
library (lidar_tile_func_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_10) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,313.022");
  }
  cell ("lidar_tile") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_10) {
 values("154.07,155.51,157.03,159.78,164.36,170.72,179.26,189.55");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_10) {
 values("175.92,177.38,178.9,181.62,186.16,192.52,200.98,211.28");
        }
      }
    }
  }
}
