library (merge_slice_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(clock_to_output) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966");
    index_2("0.0007532,0.0234");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186");
    index_2("0,0.0186");
  }
  cell (merge_slice) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0233;
    }
    pin("bist_res_fail[1]") {
      direction : output;
      capacitance : 0.0008;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(clock_to_output) {
          values("2.11312,2.21770", "2.16578,2.27037");
        }
        cell_fall(clock_to_output) {
          values("2.06994,2.16227", "2.12259,2.21493");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(clock_to_output) {
          values("2.33607,2.45166", "2.39427,2.50986");
        }
        cell_fall(clock_to_output) {
          values("2.28885,2.39090", "2.34705,2.44910");
        }
      }
    }
    pin("disp_data[51]") {
      direction : input;
      capacitance : 0.0039;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("0.55326,0.54292", "0.56458,0.55424");
        }
        fall_constraint(check) {
          values("0.53754,0.52772", "0.54885,0.53904");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-0.28296,-0.27153", "-0.29319,-0.28176");
        }
        fall_constraint(check) {
          values("-0.23308,-0.22224", "-0.24332,-0.23248");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("4.13109,4.14000", "4.12000,4.13000");
        }
      }
    }
  }
}
