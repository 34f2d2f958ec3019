/* A clock gate whose falling GCLK arc carries no condition: scripts/icg_liberty.py must refuse it. */
library (icg_case) {
  time_unit : "1ps";
  cell (ICGx1_CASE) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (ENA) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        cell_fall (scalar) {
          values ("10");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_rise;
        cell_rise (scalar) {
          values ("10");
        }
      }
    }
  }
}
