library (toy_fast) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  cell ("toy") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("21.00000");
        }
        cell_fall(scalar) {
          values("22.00000");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.52866");
        }
        fall_constraint(scalar) {
          values("10.37335");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("9.49730");
        }
        fall_constraint(scalar) {
          values("5.35716");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("46.34022,48.64473,52.74661");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("7.69064,11.74263,20.00055");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("45.64349,47.85733,51.64407");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("7.08612,10.50123,17.30870");
        }
      }
    }
  }
}
