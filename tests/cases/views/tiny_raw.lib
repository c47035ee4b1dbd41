library (tiny_ss_func) {
  comment : "budget reference clock arrival (ps), early and late: clk {100.0 110.0}";
  time_unit : "1ps";
  cell ("tiny") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    pin("d_in") {
      direction : input;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-20.00000");
        }
        fall_constraint(scalar) {
          values("-18.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("30.00000");
        }
        fall_constraint(scalar) {
          values("32.00000");
        }
      }
    }
    pin("q_out") {
      direction : output;
      capacitance : 0.3000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.00000,  4.00000");
          values("200.00000,210.00000");
        }
        rise_transition(template_1) {
          index_1("2.00000,  4.00000");
          values("10.00000,20.00000");
        }
        cell_fall(template_1) {
          index_1("2.00000,  4.00000");
          values("190.00000,205.00000");
        }
        fall_transition(template_1) {
          index_1("2.00000,  4.00000");
          values("9.00000,19.00000");
        }
      }
    }
  }
}
