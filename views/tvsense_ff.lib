library (tvsense_FF) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.001;
  default_input_pin_cap : 0.001;
  default_output_pin_cap : 0;
  default_max_transition : 0.320;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  input_threshold_pct_rise : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_fall : 50;
  output_threshold_pct_fall : 50;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.010, 0.050, 0.150");
    index_2 ("0.001, 0.005, 0.010, 0.020");
  }
  lu_table_template (sensor_transition) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.005, 0.010, 0.020");
  }
  lu_table_template (sensor_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.010, 0.050, 0.150");
    index_2 ("0.010, 0.050, 0.150");
  }
  type (sensor_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (sensor_temp) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  type (sensor_volt) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (tvsense) {
    area : 324;
    interface_timing : true;

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }

    pin (en) {
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) {
          values ( \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500" \
          );
        }
        fall_constraint (sensor_check) {
          values ( \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) {
          values ( \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500" \
          );
        }
        fall_constraint (sensor_check) {
          values ( \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500" \
          );
        }
      }
    }

    pin (start) {
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) {
          values ( \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500" \
          );
        }
        fall_constraint (sensor_check) {
          values ( \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) {
          values ( \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500" \
          );
        }
        fall_constraint (sensor_check) {
          values ( \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500" \
          );
        }
      }
    }

    bus (trim) {
      bus_type : sensor_trim;
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) {
          values ( \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500" \
          );
        }
        fall_constraint (sensor_check) {
          values ( \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500", \
            "1.500, 1.500, 1.500" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) {
          values ( \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500" \
          );
        }
        fall_constraint (sensor_check) {
          values ( \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500", \
            "0.500, 0.500, 0.500" \
          );
        }
      }
    }

    pin (done) {
      direction : output;
      max_capacitance : 0.020;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ( \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000" \
          );
        }
        cell_fall (sensor_delay) {
          values ( \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000" \
          );
        }
        rise_transition (sensor_transition) {
          values ("0.007, 0.019, 0.035, 0.065");
        }
        fall_transition (sensor_transition) {
          values ("0.007, 0.019, 0.035, 0.065");
        }
      }
    }

    bus (temp) {
      bus_type : sensor_temp;
      direction : output;
      max_capacitance : 0.020;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ( \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000" \
          );
        }
        cell_fall (sensor_delay) {
          values ( \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000" \
          );
        }
        rise_transition (sensor_transition) {
          values ("0.007, 0.019, 0.035, 0.065");
        }
        fall_transition (sensor_transition) {
          values ("0.007, 0.019, 0.035, 0.065");
        }
      }
    }

    bus (volt) {
      bus_type : sensor_volt;
      direction : output;
      max_capacitance : 0.020;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ( \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000" \
          );
        }
        cell_fall (sensor_delay) {
          values ( \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000", \
            "2.000, 2.000, 2.000, 2.000" \
          );
        }
        rise_transition (sensor_transition) {
          values ("0.007, 0.019, 0.035, 0.065");
        }
        fall_transition (sensor_transition) {
          values ("0.007, 0.019, 0.035, 0.065");
        }
      }
    }
  }
}
