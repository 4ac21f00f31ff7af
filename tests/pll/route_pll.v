// PLL pin access netlist

module tpc_pll_route (input ref_clk, input cfg_clk, input cfg_en, input [7:0] cfg_div, output clk_out, output lock);
  wire r, c, e, o, l;
  wire [7:0] d;
  BUFx2_ASAP7_75t_R b_ref (.A(ref_clk), .Y(r));
  BUFx2_ASAP7_75t_R b_cfg (.A(cfg_clk), .Y(c));
  BUFx2_ASAP7_75t_R b_en (.A(cfg_en), .Y(e));
  BUFx2_ASAP7_75t_R b_d0 (.A(cfg_div[0]), .Y(d[0]));
  BUFx2_ASAP7_75t_R b_d1 (.A(cfg_div[1]), .Y(d[1]));
  BUFx2_ASAP7_75t_R b_d2 (.A(cfg_div[2]), .Y(d[2]));
  BUFx2_ASAP7_75t_R b_d3 (.A(cfg_div[3]), .Y(d[3]));
  BUFx2_ASAP7_75t_R b_d4 (.A(cfg_div[4]), .Y(d[4]));
  BUFx2_ASAP7_75t_R b_d5 (.A(cfg_div[5]), .Y(d[5]));
  BUFx2_ASAP7_75t_R b_d6 (.A(cfg_div[6]), .Y(d[6]));
  BUFx2_ASAP7_75t_R b_d7 (.A(cfg_div[7]), .Y(d[7]));
  BUFx2_ASAP7_75t_R b_out (.A(o), .Y(clk_out));
  BUFx2_ASAP7_75t_R b_lock (.A(l), .Y(lock));
  tpc_pll u_pll (.ref_clk(r), .clk_out(o), .cfg_clk(c), .cfg_div(d), .cfg_en(e), .lock(l));
endmodule
