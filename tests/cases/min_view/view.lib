library (blk_SS) {
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("din") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("12.50000");
        }
      }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  2.00000");
          values("900.00000,910.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000");
          values("20.00000,30.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  2.00000");
          values("800.00000,805.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000,  2.00000");
          values("21.00000,31.00000");
        }
      }
    }
  }
}
