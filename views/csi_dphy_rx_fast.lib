/* CSI-2 D-PHY receiver, fast corner.
   Its data-sheet timing, pin capacitances and drive are estimates. */
library (csi_dphy_rx_fast_1p32V_m40C) {
  comment : "estimates from the data sheet";
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_voltage : 1.32;
  nom_temperature : -40;
  operating_conditions (fast_1p32V_m40C) {
    process : 1;
    voltage : 1.32;
    temperature : -40;
  }
  default_operating_conditions : fast_1p32V_m40C;
  voltage_map (VDD, 1.32);
  voltage_map (VSS, 0);
  voltage_map (VDDA, 1.32);
  voltage_map (VSSA, 0);

  lu_table_template (drive_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.05, 0.1, 0.2, 0.4");
  }

  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bus3) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }
  type (bus6) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (bus8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (csi_dphy_rx) {
    area : 126000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.02;
      max_transition : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* insertion delay inside the PHY */
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("0.5");
        }
        cell_fall (scalar) {
          values ("0.5");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("0.5");
        }
        cell_fall (scalar) {
          values ("0.5");
        }
      }
    }

    /* Liberty holds one delay per arc. The late figure sits on an arc taken while en is high and
       the early one on an arc taken while en is low. The timer never sees en constant, so it takes
       6.5 ns for setup and 1.2 ns for hold, whatever en does. */

    bus (rx_data0) {
      bus_type : bus8;
      direction : output;
      max_capacitance : 0.4;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        when : "en";
        cell_rise (drive_load) {
          values ("6.5, 6.5, 6.5225, 6.5675, 6.6575");
        }
        rise_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
        cell_fall (drive_load) {
          values ("6.5, 6.5, 6.5225, 6.5675, 6.6575");
        }
        fall_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        when : "!en";
        cell_rise (drive_load) {
          values ("1.2, 1.2, 1.2, 1.2, 1.2");
        }
        rise_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
        cell_fall (drive_load) {
          values ("1.2, 1.2, 1.2, 1.2, 1.2");
        }
        fall_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
      }
    }

    bus (rx_data1) {
      bus_type : bus8;
      direction : output;
      max_capacitance : 0.4;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        when : "en";
        cell_rise (drive_load) {
          values ("6.5, 6.5, 6.5225, 6.5675, 6.6575");
        }
        rise_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
        cell_fall (drive_load) {
          values ("6.5, 6.5, 6.5225, 6.5675, 6.6575");
        }
        fall_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        when : "!en";
        cell_rise (drive_load) {
          values ("1.2, 1.2, 1.2, 1.2, 1.2");
        }
        rise_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
        cell_fall (drive_load) {
          values ("1.2, 1.2, 1.2, 1.2, 1.2");
        }
        fall_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
      }
    }

    bus (rx_valid) {
      bus_type : bus2;
      direction : output;
      max_capacitance : 0.4;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        when : "en";
        cell_rise (drive_load) {
          values ("6.5, 6.5, 6.5225, 6.5675, 6.6575");
        }
        rise_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
        cell_fall (drive_load) {
          values ("6.5, 6.5, 6.5225, 6.5675, 6.6575");
        }
        fall_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        when : "!en";
        cell_rise (drive_load) {
          values ("1.2, 1.2, 1.2, 1.2, 1.2");
        }
        rise_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
        cell_fall (drive_load) {
          values ("1.2, 1.2, 1.2, 1.2, 1.2");
        }
        fall_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
      }
    }

    bus (rx_sync_err) {
      bus_type : bus2;
      direction : output;
      max_capacitance : 0.4;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        when : "en";
        cell_rise (drive_load) {
          values ("6.5, 6.5, 6.5225, 6.5675, 6.6575");
        }
        rise_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
        cell_fall (drive_load) {
          values ("6.5, 6.5, 6.5225, 6.5675, 6.6575");
        }
        fall_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        when : "!en";
        cell_rise (drive_load) {
          values ("1.2, 1.2, 1.2, 1.2, 1.2");
        }
        rise_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
        cell_fall (drive_load) {
          values ("1.2, 1.2, 1.2, 1.2, 1.2");
        }
        fall_transition (drive_load) {
          values ("0.0157, 0.0475, 0.08, 0.145, 0.275");
        }
      }
    }

    pin (en) {
      direction : input;
      capacitance : 0.005;
      max_transition : 1;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("6.5");
        }
        fall_constraint (scalar) {
          values ("6.5");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.3");
        }
        fall_constraint (scalar) {
          values ("0.3");
        }
      }
    }

    bus (lane_en) {
      bus_type : bus2;
      direction : input;
      capacitance : 0.005;
      max_transition : 1;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("6.5");
        }
        fall_constraint (scalar) {
          values ("6.5");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.3");
        }
        fall_constraint (scalar) {
          values ("0.3");
        }
      }
    }

    bus (term_en) {
      bus_type : bus3;
      direction : input;
      capacitance : 0.005;
      max_transition : 1;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("6.5");
        }
        fall_constraint (scalar) {
          values ("6.5");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.3");
        }
        fall_constraint (scalar) {
          values ("0.3");
        }
      }
    }

    bus (settle) {
      bus_type : bus6;
      direction : input;
      capacitance : 0.005;
      max_transition : 1;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("6.5");
        }
        fall_constraint (scalar) {
          values ("6.5");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.3");
        }
        fall_constraint (scalar) {
          values ("0.3");
        }
      }
    }

    pin (clk_p) {
      direction : input;
      capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (clk_n) {
      direction : input;
      capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (d0_p) {
      direction : input;
      capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (d0_n) {
      direction : input;
      capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (d1_p) {
      direction : input;
      capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (d1_n) {
      direction : input;
      capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
  }
}
