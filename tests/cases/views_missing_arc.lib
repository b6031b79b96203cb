library (rze_func_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,10");
  }
  lu_table_template(slew_2) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
  }
  type ("in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("ring_in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("ring_out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }

  cell ("rze") {
    area : 17378.969;
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("clk_ring") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 1.0;
    }
    pin("rst_ring_n") {
      direction : input;
      capacitance : 1.0;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 1.0;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.0;
    }
    pin("ring_in_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("120,125", \
                 "117,122");
        }
        fall_constraint(check_2x2) {
          values("130,135", \
                 "127,132");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("210,215", \
                 "207,212");
        }
        fall_constraint(check_2x2) {
          values("205,210", \
                 "202,207");
        }
      }
    }
    pin("in_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("120,125", \
                 "117,122");
        }
        fall_constraint(check_2x2) {
          values("130,135", \
                 "127,132");
        }
      }
    }
    pin("out_ready") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("120,125", \
                 "117,122");
        }
        fall_constraint(check_2x2) {
          values("130,135", \
                 "127,132");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("210,215", \
                 "207,212");
        }
        fall_constraint(check_2x2) {
          values("205,210", \
                 "202,207");
        }
      }
    }
    pin("ring_out_valid") {
      direction : output;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("360,380", \
                 "366,386");
        }
        rise_transition(slew_2) {
          values("12,60");
        }
        cell_fall(delay_2x2) {
          values("358,378", \
                 "364,384");
        }
        fall_transition(slew_2) {
          values("11,55");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("400,420", \
                 "406,426");
        }
        rise_transition(slew_2) {
          values("12,60");
        }
        cell_fall(delay_2x2) {
          values("398,418", \
                 "404,424");
        }
        fall_transition(slew_2) {
          values("11,55");
        }
      }
    }
    pin("in_ready") {
      direction : output;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("360,380", \
                 "366,386");
        }
        rise_transition(slew_2) {
          values("12,60");
        }
        cell_fall(delay_2x2) {
          values("358,378", \
                 "364,384");
        }
        fall_transition(slew_2) {
          values("11,55");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("400,420", \
                 "406,426");
        }
        rise_transition(slew_2) {
          values("12,60");
        }
        cell_fall(delay_2x2) {
          values("398,418", \
                 "404,424");
        }
        fall_transition(slew_2) {
          values("11,55");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("360,380", \
                 "366,386");
        }
        rise_transition(slew_2) {
          values("12,60");
        }
        cell_fall(delay_2x2) {
          values("358,378", \
                 "364,384");
        }
        fall_transition(slew_2) {
          values("11,55");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("400,420", \
                 "406,426");
        }
        rise_transition(slew_2) {
          values("12,60");
        }
        cell_fall(delay_2x2) {
          values("398,418", \
                 "404,424");
        }
        fall_transition(slew_2) {
          values("11,55");
        }
      }
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
    pin("in_data[1]") {
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("110,115", \
                 "107,112");
        }
        fall_constraint(check_2x2) {
          values("115,120", \
                 "112,117");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("-20,-15", \
                 "-23,-18");
        }
        fall_constraint(check_2x2) {
          values("-10,-5", \
                 "-13,-8");
        }
      }
    }
    pin("in_data[0]") {
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("110,115", \
                 "107,112");
        }
        fall_constraint(check_2x2) {
          values("115,120", \
                 "112,117");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("-20,-15", \
                 "-23,-18");
        }
        fall_constraint(check_2x2) {
          values("-10,-5", \
                 "-13,-8");
        }
      }
    }
    }
    bus("out_data") {
      bus_type : out_data;
      direction : output;
    pin("out_data[0]") {
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("340,360", \
                 "346,366");
        }
        rise_transition(slew_2) {
          values("12,60");
        }
        cell_fall(delay_2x2) {
          values("338,358", \
                 "344,364");
        }
        fall_transition(slew_2) {
          values("11,55");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("360,380", \
                 "366,386");
        }
        rise_transition(slew_2) {
          values("12,60");
        }
        cell_fall(delay_2x2) {
          values("358,378", \
                 "364,384");
        }
        fall_transition(slew_2) {
          values("11,55");
        }
      }
    }
    }
    bus("ring_in_data") {
      bus_type : ring_in_data;
      direction : input;
    pin("ring_in_data[0]") {
      capacitance : 1.0;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("110,115", \
                 "107,112");
        }
        fall_constraint(check_2x2) {
          values("115,120", \
                 "112,117");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("-20,-15", \
                 "-23,-18");
        }
        fall_constraint(check_2x2) {
          values("-10,-5", \
                 "-13,-8");
        }
      }
    }
    }
    bus("ring_out_data") {
      bus_type : ring_out_data;
      direction : output;
    pin("ring_out_data[0]") {
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("340,360", \
                 "346,366");
        }
        rise_transition(slew_2) {
          values("12,60");
        }
        cell_fall(delay_2x2) {
          values("338,358", \
                 "344,364");
        }
        fall_transition(slew_2) {
          values("11,55");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("360,380", \
                 "366,386");
        }
        rise_transition(slew_2) {
          values("12,60");
        }
        cell_fall(delay_2x2) {
          values("358,378", \
                 "364,384");
        }
        fall_transition(slew_2) {
          values("11,55");
        }
      }
    }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
    pin("scan_in[0]") {
      capacitance : 1.0;
    }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
    pin("scan_out[0]") {
      max_capacitance : 92.16;
    }
    }
  }
}
