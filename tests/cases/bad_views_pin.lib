/* ----------------------------------------------------------------------
   bad_views_pin.lib  Timing view of the small block, one pin renamed
   ---------------------------------------------------------------------- */
library (amo_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  voltage_map ("VDD", 0.63);
  voltage_map ("VSS", 0.00);

  type ("south_req_tag") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("amo") {
    area : 93.312;
    is_macro_cell : true;
    pg_pin ("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin ("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.52;
    }
    pin ("south_req_valid") {
      direction : input;
      capacitance : 0.61;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("42.0");
        }
        fall_constraint (scalar) {
          values ("45.0");
        }
      }
    }
    bus ("south_req_tag") {
      bus_type : south_req_tag;
      direction : input;
      pin ("south_req_tag[1]") {
        direction : input;
        capacitance : 0.60;
      }
      pin ("south_req_tag[0]") {
        direction : input;
        capacitance : 0.59;
      }
    }
    pin ("south_req_rdy") {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("61.0");
        }
        cell_fall (scalar) {
          values ("58.0");
        }
      }
    }
  }
}
