library (tiny_ss_func) {
  comment : "budget reference clock arrival (ps), early and late: clk {100.0 110.0}";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";

  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  5.00000,  25.00000");
  }

  cell ("tiny") {
    area : 12.500;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("40.00000");
        }
        cell_fall(scalar) {
          values("42.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("50.00000");
        }
        cell_fall(scalar) {
          values("52.00000");
        }
      }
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
          index_1("1.00000,  5.00000,  25.00000");
          values("200.00000,210.00000,250.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  5.00000,  25.00000");
          values("10.00000,20.00000,60.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  5.00000,  25.00000");
          values("190.00000,196.00000,236.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000,  5.00000,  25.00000");
          values("9.00000,19.00000,55.00000");
        }
      }
    }
  }
}
