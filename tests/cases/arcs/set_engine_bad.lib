library (set_engine_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template (check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0,40");
    index_2 ("0,40");
  }
  lu_table_template (delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0,40");
    index_2 ("1,21");
  }
  cell (set_engine) {
    pin ("core_clk") {
      direction : input;
      clock : true;
    }
    bus ("key_valid") {
      bus_type : key_valid;
      direction : input;
      pin ("key_valid[0]") {
        direction : input;
        timing () {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint (check) {
            values ("-20,-10", \
                    "-15,-5");
          }
          fall_constraint (check) {
            values ("-18,-8", \
                    "-13,-3");
          }
        }
        timing () {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint (check) {
            values ("110,100", \
                    "115,105");
          }
          fall_constraint (check) {
            values ("112,102", \
                    "117,107");
          }
        }
      }
    }
    pin ("cmd_valid") {
      direction : input;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (check) {
          values ("150,160", \
                  "155,165");
        }
        fall_constraint (check) {
          values ("148,158", \
                  "153,163");
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (check) {
          values ("160,150", \
                  "165,155");
        }
        fall_constraint (check) {
          values ("158,148", \
                  "163,153");
        }
      }
    }
    bus ("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin ("scan_in[0]") {
        direction : input;
        timing () {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint (check) {
            values ("-6,4", \
                    "-1,9");
          }
          fall_constraint (check) {
            values ("-7,3", \
                    "-2,8");
          }
        }
        timing () {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint (check) {
            values ("138,128", \
                    "143,133");
          }
          fall_constraint (check) {
            values ("137,127", \
                    "142,132");
          }
        }
      }
    }
    bus ("res_hit") {
      bus_type : res_hit;
      direction : output;
      pin ("res_hit[0]") {
        direction : output;
        capacitance : 1.0;
        timing () {
          related_pin : "core_clk";
          timing_type : rising_edge;
          cell_rise (delay) {
            values ("300,340", \
                    "310,350");
          }
          cell_fall (delay) {
            values ("290,330", \
                    "300,340");
          }
        }
        timing () {
          related_pin : "core_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise (delay) {
            values ("250,290", \
                    "260,300");
          }
          cell_fall (delay) {
            values ("245,285", \
                    "255,295");
          }
        }
      }
    }
    pin ("cmd_done") {
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (delay) {
          values ("280,320", \
                  "290,330");
        }
        cell_fall (delay) {
          values ("270,310", \
                  "280,320");
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay) {
          values ("240,280", \
                  "250,290");
        }
        cell_fall (delay) {
          values ("235,275", \
                  "245,285");
        }
      }
    }
    pin ("read_valid") {
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (delay) {
          values ("290,330", \
                  "300,340");
        }
        cell_fall (delay) {
          values ("285,325", \
                  "295,335");
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay) {
          values ("230,270", \
                  "240,280");
        }
        cell_fall (delay) {
          values ("228,268", \
                  "238,278");
        }
      }
    }
  }
}
