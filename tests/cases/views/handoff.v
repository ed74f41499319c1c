module block (clk, axi_clk, data_in, data_out);
  input clk;
  input axi_clk;
  input data_in;
  output data_out;
  wire first_q;
  wire second_q;
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(data_in), .QN(first_q));
  DFFHQNx1_ASAP7_75t_L second (.CLK(axi_clk), .D(first_q), .QN(second_q));
  BUFx2_ASAP7_75t_L out_buffer (.A(second_q), .Y(data_out));
endmodule
