/*
 * Thermal sensor timing and power view, TT corner (0.7 V, 25 C).
 * An estimate resting on the stated figures only: 25 MHz reference clock, code and code_valid
 * 5 ns after the ref_clk edge, 2 ns setup on enable, 24 x 18 um (432 um2), 0.2 mW in operation.
 * The same figures stand at every corner. Units follow the kit's standard-cell Liberty.
 */
library (thermal_sensor_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }
  lu_table_template (sensor_constraint) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  power_lut_template (sensor_energy) {
    variable_1 : input_transition_time;
    index_1 ("5, 320");
  }
  type (thermal_sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 432;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    /* 0.02 mW leakage and 7.2 pJ per ref_clk cycle: 0.2 mW at 25 MHz */
    cell_leakage_power : 20000000;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      internal_power () {
        rise_power (sensor_energy) {
          index_1 ("5, 320");
          values ("7200, 7200");
        }
        fall_power (sensor_energy) {
          index_1 ("5, 320");
          values ("0, 0");
        }
      }
    }
    pin (enable) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          values ("2000, 2000", "2000, 2000");
        }
        fall_constraint (sensor_constraint) {
          values ("2000, 2000", "2000, 2000");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          values ("50, 50", "50, 50");
        }
        fall_constraint (sensor_constraint) {
          values ("50, 50", "50, 50");
        }
      }
    }
    bus (code) {
      bus_type : thermal_sensor_code;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("5000, 5000", "5000, 5000");
        }
        cell_fall (sensor_delay) {
          values ("5000, 5000", "5000, 5000");
        }
        rise_transition (sensor_delay) {
          values ("25, 260", "25, 260");
        }
        fall_transition (sensor_delay) {
          values ("25, 260", "25, 260");
        }
      }
    }
    pin (code_valid) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("5000, 5000", "5000, 5000");
        }
        cell_fall (sensor_delay) {
          values ("5000, 5000", "5000, 5000");
        }
        rise_transition (sensor_delay) {
          values ("25, 260", "25, 260");
        }
        fall_transition (sensor_delay) {
          values ("25, 260", "25, 260");
        }
      }
    }
    /* The alarm follows the analog comparator, so it has no arc. */
    pin (alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
