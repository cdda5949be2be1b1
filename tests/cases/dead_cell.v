// A port register with one inverter that drives nothing (dead_inverter)
module dead_cell (core_clk, in_bit, out_bit);
  input core_clk;
  input in_bit;
  output out_bit;

  wire port_qn;
  wire unread;

  DFFHQNx1_ASAP7_75t_L port_register (.CLK(core_clk), .D(in_bit), .QN(port_qn));
  INVx1_ASAP7_75t_R output_inverter (.A(port_qn), .Y(out_bit));
  INVx1_ASAP7_75t_R dead_inverter (.A(port_qn), .Y(unread));
endmodule
