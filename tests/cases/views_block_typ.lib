/* ============================================================================
   views_block_typ.lib
   Timing model of the small block, typical corner
   ============================================================================ */

library (views_block_typ) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.20;
  voltage_map (VDD, 1.20);
  voltage_map (VSS, 0.0);

  lu_table_template (load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.1");
  }
  type (data_in) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell (views_block) {
    area : 800.0;
    is_macro_cell : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("0.33"); }
        cell_fall (scalar) { values ("0.34"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("0.39"); }
        cell_fall (scalar) { values ("0.26"); }
      }
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : recovery_rising;
        rise_constraint (scalar) { values ("0.20"); }
      }
    }
    bus (data_in) {
      bus_type : data_in;
      direction : input;
      pin (data_in[1]) {
        capacitance : 0.003;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("0.26"); }
          fall_constraint (scalar) { values ("0.29"); }
        }
      }
      pin (data_in[0]) {
        capacitance : 0.003;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("0.26"); }
          fall_constraint (scalar) { values ("0.29"); }
        }
      }
    }
    pin (data_out) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (load) { index_1 ("0.001, 0.1"); values ("0.78, 1.04"); }
        rise_transition (load) { index_1 ("0.001, 0.1"); values ("0.03, 0.39"); }
        cell_fall (load) { index_1 ("0.001, 0.1"); values ("0.81, 1.05"); }
        fall_transition (load) { index_1 ("0.001, 0.1"); values ("0.03, 0.36"); }
      }
    }
  }
}
