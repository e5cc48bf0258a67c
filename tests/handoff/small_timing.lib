library (small_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check_table) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_table) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("1,21");
  }
  cell (small) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin("spare") {
      direction : input;
      capacitance : 0.5;
    }
    pin("scan") {
      direction : input;
      capacitance : 0.5;
    }
    pin("din") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_table) {
 values("120,118",\
 "122,120");
        }
        fall_constraint(check_table) {
 values("120,118",\
 "122,120");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_table) {
 values("-100,-98",\
 "-102,-100");
        }
        fall_constraint(check_table) {
 values("-100,-98",\
 "-102,-100");
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 4;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_table) {
 values("300,330",\
 "310,340");
        }
        cell_fall(delay_table) {
 values("300,330",\
 "310,340");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_table) {
 values("400,440",\
 "410,450");
        }
        cell_fall(delay_table) {
 values("400,440",\
 "410,450");
        }
      }
    }
  }
}
