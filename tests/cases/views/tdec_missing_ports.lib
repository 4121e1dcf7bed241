/* Bad input of the Liberty view check: a model of tdec that has lost
   every port but the two clocks, rec_ready and rec_valid. */
library (tdec_missing_ports) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1,pf);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 1.60;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;

  cell (tdec) {
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("3.2");
        }
        cell_fall (scalar) {
          values ("3.1");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("3.6");
        }
        cell_fall (scalar) {
          values ("3.5");
        }
      }
    }
    pin (hclk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("3.2");
        }
        cell_fall (scalar) {
          values ("3.2");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("3.3");
        }
        cell_fall (scalar) {
          values ("3.3");
        }
      }
    }
    pin (rec_ready) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.8");
        }
        fall_constraint (scalar) {
          values ("0.8");
        }
      }
      timing () {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("-0.3");
        }
        fall_constraint (scalar) {
          values ("-0.3");
        }
      }
    }
    pin (rec_valid) {
      direction : output;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("4.5");
        }
        cell_fall (scalar) {
          values ("4.4");
        }
        rise_transition (scalar) {
          values ("0.2");
        }
        fall_transition (scalar) {
          values ("0.2");
        }
      }
    }
  }
}
