library (block_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(output) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("2,10,40");
  }
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  cell ("block") {
    area : 320.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.5;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("210,230");
        }
      }
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("12,10",\
                 "15,13");
        }
        fall_constraint(check) {
          values("19,12",\
                 "17,15");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("30,35",\
                 "25,30");
        }
        fall_constraint(check) {
          values("40,45",\
                 "35,40");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 2.0;
      rise_capacitance : 2.0;
      fall_capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(output) {
          values("95,114,171",\
                 "105,124,181");
        }
        cell_fall(output) {
          values("85,101,158",\
                 "95,111,168");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(output) {
          values("100,120,180",\
                 "110,130,190");
        }
        cell_fall(output) {
          values("90,106,166",\
                 "100,116,176");
        }
      }
    }
  }
}
