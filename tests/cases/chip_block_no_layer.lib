/* ========================================================================== */
/* chip_block_no_layer.lib          Block model without the layer ports      */
/* ========================================================================== */

library (carillon_no_layer) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : 1pW;
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  type (dac_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
    downto : true;
  }

  cell ("carillon") {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 5.4;
    }
    pin ("hclk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
    }
    bus ("dac_data") {
      bus_type : dac_bus;
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("350"); }
        cell_fall (scalar) { values ("350"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
