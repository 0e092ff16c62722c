// Top netlist for the SLVT figure's self test: three of its four cells are SLVT
module ulc_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire first;
  wire second;
  wire third;

  BUFx2_ASAP7_75t_SL u_first (.A(data_in), .Y(first));
  BUFx2_ASAP7_75t_SL u_second (.A(first), .Y(second));
  INVx1_ASAP7_75t_SL u_third (.A(second), .Y(third));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(core_clk), .D(third), .QN(data_out));
  ulc_lane u_lane0 (.core_clk(core_clk));
  ulc_lane u_lane1 (.core_clk(core_clk));
  ulc_lane u_lane2 (.core_clk(core_clk));
  ulc_lane u_lane3 (.core_clk(core_clk));
endmodule
