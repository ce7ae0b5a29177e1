module opl_slice (core_clk, scan_en, scan_in, scan_out, ing_tvalid, egr_tvalid);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input ing_tvalid;
  output egr_tvalid;
  wire core_clk;
  wire scan_en;
  wire [1:0] scan_in;
  wire [1:0] scan_out;
  wire ing_tvalid;
  wire egr_tvalid;
  wire scan_enable;
  wire chain0_in;
  wire chain1_n;
  wire chain1_in;
  wire valid_n;
  wire held_n;

  BUFx2_ASAP7_75t_R scan_en_buf (.A(scan_en), .Y(scan_enable));

  BUFx2_ASAP7_75t_R chain0_buf (.A(scan_in[0]), .Y(chain0_in));
  SDFHx1_ASAP7_75t_R valid_reg (.CLK(core_clk), .D(ing_tvalid), .SE(scan_enable), .SI(chain0_in), .QN(valid_n));
  INVx2_ASAP7_75t_R valid_inv (.A(valid_n), .Y(egr_tvalid));
  BUFx2_ASAP7_75t_R chain0_out (.A(valid_n), .Y(scan_out[0]));

  INVx2_ASAP7_75t_R chain1_inv (.A(scan_in[1]), .Y(chain1_n));
  HB1xp67_ASAP7_75t_R chain1_hold (.A(chain1_n), .Y(chain1_in));
  SDFHx1_ASAP7_75t_R held_reg (.CLK(core_clk), .D(valid_n), .SE(scan_enable), .SI(chain1_in), .QN(held_n));
  BUFx2_ASAP7_75t_R chain1_out (.A(held_n), .Y(scan_out[1]));
endmodule
