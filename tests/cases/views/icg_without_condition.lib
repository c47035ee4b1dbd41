library (tiny_seq) {
  cell (ICGx1_TINY) {
    pin (CLK) {
      direction : input;
      clock : true;
      timing () {
        related_pin : "CLK";
        timing_type : min_pulse_width;
      }
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        cell_fall (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (scalar) { values ("9.0"); }
      }
      internal_power () {
        related_pin : "CLK";
      }
    }
  }
  cell (DFF_TINY) {
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
      }
    }
  }
}
