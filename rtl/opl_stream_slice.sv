// AXI4-Stream register slice with a skid buffer and registered ready.
module opl_stream_slice #(
  parameter int WIDTH = 68,
  parameter int CONTROL_BITS = 4            // upper bits (tlast, tuser) are cleared by reset
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,          // upstream transfers are accepted only while high
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;
  logic             skid_valid_next;

  assign take = in_valid & in_ready;
  assign advance = !out_valid | out_ready;
  assign skid_valid_next = !advance & (skid_valid | take);

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= open & !skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data[WIDTH-1 -: CONTROL_BITS] <= '0;
    end else if (advance & (skid_valid | take)) begin
      out_data[WIDTH-1 -: CONTROL_BITS] <= skid_valid ? skid_data[WIDTH-1 -: CONTROL_BITS] : in_data[WIDTH-1 -: CONTROL_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (skid_valid | take)) begin
      out_data[WIDTH-CONTROL_BITS-1:0] <= skid_valid ? skid_data[WIDTH-CONTROL_BITS-1:0] : in_data[WIDTH-CONTROL_BITS-1:0];
    end
    if (!advance & take) begin
      skid_data <= in_data;
    end
  end

endmodule
