// APB register file: shadow configuration, commands, status and telemetry.
module opl_apb_regs (
  input  logic         clk,
  input  logic         rst_n,               // control flops
  input  logic         shadow_rst_n,        // shadow set, asserted after and released before pready
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // command channel
  output logic         issue,
  output logic [2:0]   issue_code,          // one-hot: store read, capture, commit
  input  logic         channel_busy,
  input  logic         complete,
  input  logic [2:0]   command_code,
  input  logic         core_alive,

  // shadow set, held while a command is out
  output logic [1:0]   shadow_control,      // {bypass, enable}
  output logic [23:0]  shadow_map,
  output logic [167:0] shadow_cap_module,
  output logic [23:0]  shadow_cap_total,
  output logic [511:0] shadow_weights,
  output logic [10:0]  store_address,       // {bank, address}

  // core results, sampled only on complete
  input  logic [155:0] capture_result,
  input  logic [63:0]  store_result
);

  localparam logic [31:0] ID_VALUE = 32'h4F50_4C10;

  localparam int COMMIT = 0;
  localparam int CAPTURE = 1;
  localparam int STORE_READ = 2;

  // register addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] MAP = 10'h002;
  localparam logic [9:0] CMD = 10'h003;
  localparam logic [9:0] STATUS = 10'h004;
  localparam logic [9:0] LEVEL_TOTAL = 10'h005;
  localparam logic [9:0] LEVEL_MODULE_LO = 10'h006;
  localparam logic [9:0] LEVEL_MODULE_HI = 10'h007;
  localparam logic [9:0] PASS_MAX = 10'h008;
  localparam logic [9:0] WINDOW_COUNT = 10'h009;
  localparam logic [9:0] COMMIT_WINDOW = 10'h00A;
  localparam logic [9:0] STORE_ADDR = 10'h00C;
  localparam logic [9:0] STORE_DATA_LO = 10'h00D;
  localparam logic [9:0] STORE_DATA_HI = 10'h00E;
  localparam logic [9:0] CAP_MODULE0 = 10'h010;
  localparam logic [9:0] CAP_TOTAL = 10'h018;
  localparam logic [9:0] WEIGHT0 = 10'h020;

  logic [9:0]   word;
  logic         aligned;
  logic         is_cap_module;
  logic         is_weight;
  logic         is_shadow;
  logic         read_only;
  logic         mapped;
  logic [31:0]  read_value;
  logic         access;
  logic         write;

  logic [5:0]   sticky;                     // busy_error, core_reset, map_error, gain_overrun, gain_late, order
  logic         shadow_valid;
  logic         core_alive_previous;
  logic         reload_pending;
  logic         command_free;
  logic         reload_issue;
  logic         status_busy;
  logic         map_permutation;
  logic         command_write;
  logic         shadow_write;
  logic [5:0]   sticky_set;

  logic [7:0]   level_total;
  logic [63:0]  levels_module;
  logic [15:0]  pass_max;
  logic [31:0]  window_count;
  logic [31:0]  commit_window;
  logic         core_loaded;
  logic [63:0]  store_data;

  // DECODE
  assign word = paddr[11:2];
  assign aligned = (paddr[1:0] == 2'b00);
  assign is_cap_module = (word[9:3] == CAP_MODULE0[9:3]);
  assign is_weight = (word[9:4] == WEIGHT0[9:4]);
  assign is_shadow = aligned & (word == CTRL || word == MAP || is_cap_module || word == CAP_TOTAL || is_weight);

  always_comb begin
    read_only = 1'b0;
    mapped = aligned;
    read_value = '0;
    case (word)
      ID: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
      end
      CTRL: begin
        read_value = {30'd0, shadow_control};
      end
      MAP: begin
        read_value = {8'd0, shadow_map};
      end
      CMD: begin
        read_value = '0;
      end
      STATUS: begin
        read_value = {21'd0, core_loaded, shadow_valid, status_busy, 2'd0, sticky};
      end
      LEVEL_TOTAL: begin
        read_value = {24'd0, level_total};
        read_only = 1'b1;
      end
      LEVEL_MODULE_LO: begin
        read_value = levels_module[31:0];
        read_only = 1'b1;
      end
      LEVEL_MODULE_HI: begin
        read_value = levels_module[63:32];
        read_only = 1'b1;
      end
      PASS_MAX: begin
        read_value = {16'd0, pass_max};
        read_only = 1'b1;
      end
      WINDOW_COUNT: begin
        read_value = window_count;
        read_only = 1'b1;
      end
      COMMIT_WINDOW: begin
        read_value = commit_window;
        read_only = 1'b1;
      end
      STORE_ADDR: begin
        read_value = {21'd0, store_address};
      end
      STORE_DATA_LO: begin
        read_value = store_data[31:0];
        read_only = 1'b1;
      end
      STORE_DATA_HI: begin
        read_value = store_data[63:32];
        read_only = 1'b1;
      end
      CAP_TOTAL: begin
        read_value = {8'd0, shadow_cap_total};
      end
      default: begin
        if (is_cap_module) begin
          read_value = {11'd0, shadow_cap_module[21*word[2:0] +: 21]};
        end else if (is_weight) begin
          read_value = shadow_weights[32*word[3:0] +: 32];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
    if (!aligned) begin
      read_value = '0;
    end
  end

  // APB TIMING
  // Read data and error are registered in the setup phase because the bus budget leaves no time for a
  // combinational path from paddr to prdata. An access that waited out a reset on pready registers
  // them in its first ready cycle instead.
  always_ff @(posedge clk) begin
    if (!rst_n || !shadow_rst_n) begin
      pready <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b1;
      if (psel && (!penable || !pready)) begin
        prdata <= pwrite ? 32'd0 : read_value;
        pslverr <= !mapped | (pwrite & read_only);
      end else if (!psel) begin
        pslverr <= 1'b0;
      end
    end
  end

  assign access = psel & penable & pready;
  assign write = access & pwrite & mapped & !read_only;
  assign shadow_write = write & is_shadow;
  assign command_write = write & (word == CMD) & (|pwdata[2:0]);

  // PERMUTATION CHECK
  always_comb begin
    logic [7:0] banks_seen;
    banks_seen = '0;
    for (int j = 0; j < 8; j++) begin
      banks_seen[shadow_map[3*j +: 3]] = 1'b1;
    end
    map_permutation = &banks_seen;
  end

  // COMMAND ISSUE
  // A reload is pending from the core's reset, while the shadow set holds a committed configuration, until
  // it is issued. Software commands are refused while it is pending, and it is issued in the first cycle
  // with the core alive, the channel free and no shadow write accepted. An accepted shadow write cancels it.
  assign command_free = !channel_busy & core_alive & !reload_pending;
  assign reload_issue = reload_pending & shadow_valid & !channel_busy & core_alive & !shadow_write;
  assign status_busy = channel_busy | !core_alive | reload_pending;

  always_comb begin
    issue = 1'b0;
    issue_code = '0;
    sticky_set = '0;
    if (command_write) begin
      if (!command_free) begin
        sticky_set[5] = 1'b1;
      end else if (pwdata[COMMIT]) begin
        if (map_permutation) begin
          issue = 1'b1;
          issue_code[COMMIT] = 1'b1;
        end else begin
          sticky_set[3] = 1'b1;
        end
      end else if (pwdata[CAPTURE]) begin
        issue = 1'b1;
        issue_code[CAPTURE] = 1'b1;
      end else begin
        issue = 1'b1;
        issue_code[STORE_READ] = 1'b1;
      end
    end
    if (reload_issue) begin
      issue = 1'b1;
      issue_code[COMMIT] = 1'b1;
    end
    if (write && (is_shadow || word == STORE_ADDR) && channel_busy) begin
      sticky_set[5] = 1'b1;
    end
    if (core_alive_previous && !core_alive) begin
      sticky_set[4] = 1'b1;
    end
    if (complete && command_code[CAPTURE]) begin
      sticky_set[2:0] = capture_result[2:0];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
      core_alive_previous <= 1'b0;
      reload_pending <= 1'b0;
    end else begin
      if (write && word == STATUS) begin
        sticky <= (sticky & ~pwdata[5:0]) | sticky_set;
      end else begin
        sticky <= sticky | sticky_set;
      end
      core_alive_previous <= core_alive;
      if (!shadow_valid || reload_issue || (shadow_write && !channel_busy)) begin
        reload_pending <= 1'b0;
      end else if (!core_alive) begin
        reload_pending <= 1'b1;
      end
    end
  end

  // SHADOW SET
  always_ff @(posedge clk) begin
    if (!shadow_rst_n) begin
      shadow_control <= 2'b01;
      shadow_map <= 24'hFAC688;
      shadow_cap_module <= '0;
      shadow_cap_total <= '0;
      shadow_weights <= {64{8'h80}};
      shadow_valid <= 1'b0;
    end else begin
      if (shadow_write && !channel_busy) begin
        shadow_valid <= 1'b0;
        if (word == CTRL) begin
          shadow_control <= pwdata[1:0];
        end
        if (word == MAP) begin
          shadow_map <= pwdata[23:0];
        end
        // Each field is selected by a compare against a constant index, because Yosys's reader wrote only
        // field 0 for a part-select at a variable offset on the left-hand side.
        for (int module_index = 0; module_index < 8; module_index++) begin
          if (is_cap_module && word[2:0] == 3'(module_index)) begin
            shadow_cap_module[21*module_index +: 21] <= pwdata[20:0];
          end
        end
        if (word == CAP_TOTAL) begin
          shadow_cap_total <= pwdata[23:0];
        end
        for (int weight_word = 0; weight_word < 16; weight_word++) begin
          if (is_weight && word[3:0] == 4'(weight_word)) begin
            shadow_weights[32*weight_word +: 32] <= pwdata;
          end
        end
      end else if (complete && command_code[COMMIT]) begin
        shadow_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_address <= '0;
    end else if (write && word == STORE_ADDR && !channel_busy) begin
      store_address <= pwdata[10:0];
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      levels_module <= '0;
      level_total <= '0;
      pass_max <= '0;
      window_count <= '0;
      commit_window <= '0;
      core_loaded <= 1'b0;
      store_data <= '0;
    end else if (complete) begin
      if (command_code[CAPTURE]) begin
        {core_loaded, commit_window, window_count, pass_max, level_total, levels_module} <= capture_result[155:3];
      end
      if (command_code[STORE_READ]) begin
        store_data <= store_result;
      end
    end
  end

endmodule
