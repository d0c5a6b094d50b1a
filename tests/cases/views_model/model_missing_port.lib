library (tiny_model) {
  time_unit : "1ps";
  cell ("cfr") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk") {
      direction : input;
    }
    pin("pclk") {
      direction : input;
    }
    pin("s_axis_tdata[0]") {
      direction : input;
    }
    pin("s_axis_tdata[63]") {
      direction : input;
    }
    pin("s_axis_tuser") {
      direction : input;
    }
    pin("s_axis_tvalid") {
      direction : input;
    }
    pin("s_axis_tready") {
      direction : output;
    }
    pin("m_axis_tdata[0]") {
      direction : output;
    }
    pin("m_axis_tdata[63]") {
      direction : output;
    }
    pin("m_axis_tvalid") {
      direction : output;
    }
    pin("m_axis_tready") {
      direction : input;
    }
    pin("paddr[2]") {
      direction : input;
    }
    pin("pwdata[31]") {
      direction : input;
    }
    pin("psel") {
      direction : input;
    }
    pin("penable") {
      direction : input;
    }
    pin("prdata[0]") {
      direction : output;
    }
    pin("pready") {
      direction : output;
    }
    pin("pslverr") {
      direction : output;
    }
    pin("scan_in[0]") {
      direction : input;
    }
    pin("scan_in[15]") {
      direction : input;
    }
    pin("scan_out[0]") {
      direction : output;
    }
  }
}
