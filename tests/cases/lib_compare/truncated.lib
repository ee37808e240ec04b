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
