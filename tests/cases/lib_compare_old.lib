/* ========================================================================== */
/* lib_compare_old.lib              Small block model, earlier release       */
/* ========================================================================== */

library (compare_old) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,80");
    index_2("5,80");
  }
  lu_table_template(delay_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10,160");
    index_2("2,20,80");
  }
  lu_table_template(slew_3) {
    variable_1 : total_output_net_capacitance;
    index_1("2,20,80");
  }
  lu_table_template(clock_2) {
    variable_1 : input_net_transition;
    index_1("10,160");
  }
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    area : 120.5;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.10;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(clock_2) {
          values("140.2,151.8");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_2) {
          values("160.4,172.0");
        }
      }
    }
    pin("din") {
      direction : input;
      capacitance : 1.20;
      max_transition : 320.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("-12.5,-10.25", \
                 "-8.75,-6.0");
        }
        fall_constraint(constraint_2x2) {
          values("-11.0,-9.5", \
                 "-7.25,-5.5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("30.5,33.75", \
                 "26.0,29.25");
        }
        fall_constraint(constraint_2x2) {
          values("28.0,31.5", \
                 "24.25,27.5");
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 0.80;
      max_capacitance : 80.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x3) {
          values("201.5,212.25,240.0", \
                 "209.75,220.5,248.25");
        }
        rise_transition(slew_3) {
          values("12.0,40.5,130.25");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x3) {
          values("215.5,226.25,254.0", \
                 "223.75,234.5,262.25");
        }
        rise_transition(slew_3) {
          values("12.5,41.0,130.75");
        }
      }
    }
    bus("dbus") {
      bus_type : bus2;
      direction : output;
      pin("dbus[1]") {
        direction : output;
        capacitance : 0.75;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_fall(delay_2x3) {
            values("190.0,199.5,224.75", \
                   "197.25,206.75,232.0");
          }
        }
      }
      pin("dbus[0]") {
        direction : output;
        capacitance : 0.75;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_fall(delay_2x3) {
            values("191.0,200.5,225.75", \
                   "198.25,207.75,233.0");
          }
        }
      }
    }
  }
}
