library (link_sync_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  time_unit : "1ns";
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.005,0.08");
    index_2("0.005,0.08");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.005,0.08");
    index_2("1.0,8.0");
  }
  lu_table_template(slew_2) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0,8.0");
  }
  type ("rxa_word") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("link_sync") {
    pin("clk_rxa") {
      direction : input;
      clock : true;
      capacitance : 5.2;
      rise_capacitance_range (4.6, 5.2);
      fall_capacitance_range (4.7, 5.1);
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 7.0;
    }
    bus("rxa_word") {
      bus_type : rxa_word;
      direction : input;
    pin("rxa_word[1]") {
      capacitance : 1.5;
      rise_capacitance_range (1.4, 1.5);
      fall_capacitance_range (1.4, 1.5);
      timing() {
        related_pin : "clk_rxa";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("0.040,0.050",\
 "0.030,0.060");
        }
        fall_constraint(constraint_2x2) {
 values("0.035,0.045",\
 "0.025,0.055");
        }
      }
      timing() {
        related_pin : "clk_rxa";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("0.010,0.005",\
 "0.020,0.015");
        }
        fall_constraint(constraint_2x2) {
 values("0.012,0.004",\
 "0.018,0.016");
        }
      }
    }
    pin("rxa_word[0]") {
      capacitance : 1.2;
      rise_capacitance_range (1.1, 1.2);
      fall_capacitance_range (1.1, 1.2);
      timing() {
        related_pin : "clk_rxa";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("0.020,0.030",\
 "0.010,0.040");
        }
        fall_constraint(constraint_2x2) {
 values("0.015,0.025",\
 "0.005,0.035");
        }
      }
      timing() {
        related_pin : "clk_rxa";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("0.008,0.003",\
 "0.011,0.009");
        }
        fall_constraint(constraint_2x2) {
 values("0.007,0.002",\
 "0.010,0.008");
        }
      }
    }
    }
    pin("east_release") {
      direction : output;
      capacitance : 0.2;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("0.240,0.300",\
 "0.250,0.310");
        }
        rise_transition(slew_2) {
 values("0.015,0.090");
        }
        cell_fall(delay_2x2) {
 values("0.235,0.290",\
 "0.245,0.305");
        }
        fall_transition(slew_2) {
 values("0.013,0.070");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("0.255,0.320",\
 "0.266,0.330");
        }
        rise_transition(slew_2) {
 values("0.015,0.091");
        }
        cell_fall(delay_2x2) {
 values("0.250,0.310",\
 "0.262,0.325");
        }
        fall_transition(slew_2) {
 values("0.013,0.071");
        }
      }
    }
  }

}
