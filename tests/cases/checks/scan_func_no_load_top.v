module opl_top (core_clk, scan_en, scan_in, scan_out, ing0_tvalid, egr0_tvalid);
  input core_clk;
  input scan_en;
  input [9:0] scan_in;
  output [9:0] scan_out;
  input ing0_tvalid;
  output egr0_tvalid;
  wire core_clk;
  wire scan_en;
  wire [9:0] scan_in;
  wire [9:0] scan_out;
  wire ing0_tvalid;
  wire egr0_tvalid;
  wire scan_enable;
  wire chain0_in;
  wire ing0_n;
  wire ing0_valid;
  wire lockup_q;
  wire chain1_a_n;
  wire chain1_b_n;
  wire [7:0] slice_in;
  wire [3:0] slice_valid;

  BUFx2_ASAP7_75t_R scan_en_buf (.A(scan_en), .Y(scan_enable));

  BUFx2_ASAP7_75t_R chain0_buf (.A(scan_in[0]), .Y(chain0_in));
  SDFHx1_ASAP7_75t_R ing0_reg (.CLK(core_clk), .D(ing0_tvalid), .SE(scan_enable), .SI(chain0_in), .QN(ing0_n));
  INVx2_ASAP7_75t_R ing0_inv (.A(ing0_n), .Y(ing0_valid));
  BUFx2_ASAP7_75t_R chain0_out (.A(ing0_n), .Y(scan_out[0]));

  DLLx1_ASAP7_75t_R chain1_lockup (.CLK(core_clk), .D(scan_in[1]), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R chain1_a_reg (.CLK(core_clk), .D(ing0_valid), .SE(scan_enable), .SI(lockup_q), .QN(chain1_a_n));
  SDFLx1_ASAP7_75t_R chain1_b_reg (.CLK(core_clk), .D(chain1_a_n), .SE(scan_enable), .SI(lockup_q), .QN(chain1_b_n));
  BUFx2_ASAP7_75t_R chain1_out (.A(chain1_b_n), .Y(scan_out[1]));

  BUFx2_ASAP7_75t_R slice0_buf0 (.A(scan_in[2]), .Y(slice_in[0]));
  BUFx2_ASAP7_75t_R slice0_buf1 (.A(scan_in[3]), .Y(slice_in[1]));
  BUFx2_ASAP7_75t_R slice1_buf0 (.A(scan_in[4]), .Y(slice_in[2]));
  BUFx2_ASAP7_75t_R slice1_buf1 (.A(scan_in[5]), .Y(slice_in[3]));
  BUFx2_ASAP7_75t_R slice2_buf0 (.A(scan_in[6]), .Y(slice_in[4]));
  BUFx2_ASAP7_75t_R slice2_buf1 (.A(scan_in[7]), .Y(slice_in[5]));
  BUFx2_ASAP7_75t_R slice3_buf0 (.A(scan_in[8]), .Y(slice_in[6]));
  BUFx2_ASAP7_75t_R slice3_buf1 (.A(scan_in[8]), .Y(slice_in[7]));

  opl_slice u_slice0 (.core_clk(core_clk), .scan_en(scan_enable), .scan_in(slice_in[1:0]), .scan_out(scan_out[3:2]),
    .ing_tvalid(ing0_valid), .egr_tvalid(slice_valid[0]));
  opl_slice u_slice1 (.core_clk(core_clk), .scan_en(scan_enable), .scan_in(slice_in[3:2]), .scan_out(scan_out[5:4]),
    .ing_tvalid(slice_valid[0]), .egr_tvalid(slice_valid[1]));
  opl_slice u_slice2 (.core_clk(core_clk), .scan_en(scan_enable), .scan_in(slice_in[5:4]), .scan_out(scan_out[7:6]),
    .ing_tvalid(slice_valid[1]), .egr_tvalid(slice_valid[2]));
  opl_slice u_slice3 (.core_clk(core_clk), .scan_en(scan_enable), .scan_in(slice_in[7:6]), .scan_out(scan_out[9:8]),
    .ing_tvalid(slice_valid[2]), .egr_tvalid(slice_valid[3]));
  BUFx2_ASAP7_75t_R egr0_buf (.A(slice_valid[3]), .Y(egr0_tvalid));
endmodule
