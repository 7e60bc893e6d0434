/* A fast view written with the slow corner loaded beside it: its clock-to-output is the slow one */
library (view_corner_fast_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template (load_table) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 10");
  }
  cell (case_block) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (data_out) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (load_table) {
          values ("250.0, 280.0");
        }
        cell_fall (load_table) {
          values ("240.0, 270.0");
        }
      }
    }
  }
}
