library (splitter_func_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,11");
  }
  type ("axi_arid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("ring_in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 0;
    bit_to : 1;
  }
  cell ("splitter") {
    area : 5000.0;
    is_macro_cell : true;
    pin("axi_arready") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_fabric";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("150.0,152.0",\
 "151.0,153.0");
        }
        fall_constraint(template_1) {
 values("146.0,148.0",\
 "147.0,149.0");
        }
      }
      timing() {
        related_pin : "clk_fabric";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("215.94,217.94",\
 "216.94,218.94");
        }
        fall_constraint(template_1) {
 values("211.94,213.94",\
 "212.94,214.94");
        }
      }
    }
    pin("clk_fabric") {
      direction : input;
      capacitance : 0.8000;

    }
    pin("clk_panel") {
      direction : input;
      capacitance : 0.8000;

    }
    pin("clk_ring") {
      direction : input;
      capacitance : 0.8000;

    }
    pin("panel_valid") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_panel";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("480,500",\
 "490,510");
        }
        cell_fall(template_2) {
 values("474,494",\
 "484,504");
        }
      }
      timing() {
        related_pin : "clk_panel";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("500,520",\
 "510,530");
        }
        cell_fall(template_2) {
 values("494,514",\
 "504,524");
        }
      }
    }
    bus("axi_arid") {
      bus_type : axi_arid;
      direction : output;
      pin("axi_arid[1]") {
        direction : output;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk_fabric";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_2) {
 values("380,400",\
 "390,410");
          }
          cell_fall(template_2) {
 values("374,394",\
 "384,404");
          }
        }
        timing() {
          related_pin : "clk_fabric";
          timing_type : rising_edge;
          cell_rise(template_2) {
 values("400,420",\
 "410,430");
          }
          cell_fall(template_2) {
 values("394,414",\
 "404,424");
          }
        }
      }
      pin("axi_arid[0]") {
        direction : output;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk_fabric";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_2) {
 values("380,400",\
 "390,410");
          }
          cell_fall(template_2) {
 values("374,394",\
 "384,404");
          }
        }
        timing() {
          related_pin : "clk_fabric";
          timing_type : rising_edge;
          cell_rise(template_2) {
 values("400,420",\
 "410,430");
          }
          cell_fall(template_2) {
 values("394,414",\
 "404,424");
          }
        }
      }
    }
    bus("ring_in_data") {
      bus_type : ring_in_data;
      direction : input;
      pin("ring_in_data[1]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(template_1) {
 values("10.0,12.0",\
 "11.0,13.0");
          }
          fall_constraint(template_1) {
 values("6.0,8.0",\
 "7.0,9.0");
          }
        }
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(template_1) {
 values("300.0,302.0",\
 "301.0,303.0");
          }
          fall_constraint(template_1) {
 values("296.0,298.0",\
 "297.0,299.0");
          }
        }
      }
      pin("ring_in_data[0]") {
        direction : input;
        capacitance : 1.0000;
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(template_1) {
 values("10.0,12.0",\
 "11.0,13.0");
          }
          fall_constraint(template_1) {
 values("6.0,8.0",\
 "7.0,9.0");
          }
        }
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(template_1) {
 values("300.0,302.0",\
 "301.0,303.0");
          }
          fall_constraint(template_1) {
 values("296.0,298.0",\
 "297.0,299.0");
          }
        }
      }
    }
  }
}
