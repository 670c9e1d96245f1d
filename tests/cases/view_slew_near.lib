/* A timing view for the test of flow/liberty_slews.py, written by hand: view_slew_0 at 0 ps of input transition, view_slew_40 at 40 ps, view_slew_near and view_slew_far at 40 ps with a clock-to-output delay 4 fs and 20 fs later, view_slew_bad at 40 ps with a clock-to-output delay that no input transition can change */
library (case_ss) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("case") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    pin("d") {
      direction : input;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("60.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-31.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("30.00400, 40.00000");
        }
      }
    }
  }
}
