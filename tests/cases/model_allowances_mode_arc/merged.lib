library (merge_slice_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340,  0.03900");
  }
  cell ("merge_slice") {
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
        cell_rise(template_1) {
          values("2.32310,2.43185,2.49974");
        }
        cell_fall(template_1) {
          values("2.26615,2.36219,2.42049");
        }
      }
    }
    pin("disp_data[51]") {
      direction : input;
      capacitance : 0.0039;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.45699");
        }
        fall_constraint(scalar) {
          values("0.43968");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.37929");
        }
        fall_constraint(scalar) {
          values("-0.33098");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0051;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.81234");
        }
        fall_constraint(scalar) {
          values("0.79012");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("3.82786");
        }
      }
    }
  }
}
