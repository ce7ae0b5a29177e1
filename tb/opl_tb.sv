`timescale 1ns / 1ps

module opl_tb;

  import opl_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] MAP = 12'h008;
  localparam logic [11:0] CMD = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] LEVEL_TOTAL = 12'h014;
  localparam logic [11:0] LEVEL_MODULE_LO = 12'h018;
  localparam logic [11:0] LEVEL_MODULE_HI = 12'h01C;
  localparam logic [11:0] PASS_MAX = 12'h020;
  localparam logic [11:0] WINDOW_COUNT = 12'h024;
  localparam logic [11:0] COMMIT_WINDOW = 12'h028;
  localparam logic [11:0] STORE_ADDR = 12'h030;
  localparam logic [11:0] STORE_DATA_LO = 12'h034;
  localparam logic [11:0] STORE_DATA_HI = 12'h038;
  localparam logic [11:0] CAP_MODULE0 = 12'h040;
  localparam logic [11:0] CAP_TOTAL = 12'h060;
  localparam logic [11:0] WEIGHT0 = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h4F50_4C10;
  localparam logic [31:0] MAP_IDENTITY = 32'h00FA_C688;

  localparam int CMD_COMMIT = 1;
  localparam int CMD_CAPTURE = 2;
  localparam int CMD_STORE_READ = 4;

  localparam int ST_ORDER = 0;
  localparam int ST_GAIN_LATE = 1;
  localparam int ST_GAIN_OVERRUN = 2;
  localparam int ST_MAP_ERROR = 3;
  localparam int ST_CORE_RESET = 4;
  localparam int ST_BUSY_ERROR = 5;
  localparam int ST_BUSY = 8;
  localparam int ST_SHADOW_VALID = 9;
  localparam int ST_CORE_LOADED = 10;

  localparam int PASS_BOUND = 2048 / LANES;
  localparam int PASS_CYCLES = LANES == 16 ? 125 : 233;  // landing to last write-back, every pass
  localparam int WINDOW_BEATS = 8 * WIN;             // beats of one window on a stream
  localparam int POWER_TOLERANCE = 6;                // record units per antenna and window
  localparam real RESET_NS = 80.0;                   // minimum length of either reset

  // CLOCKS AND RESETS
  real period_ns;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  int core_reset_cycles;
  int apb_reset_cycles;

  // PORTS
  logic [63:0] ing_tdata [4];
  logic [2:0]  ing_tuser [4];
  logic        ing_tvalid [4];
  logic        ing_tlast [4];
  logic        ing_tready [4];
  logic [63:0] egr_tdata [4];
  logic [2:0]  egr_tuser [4];
  logic        egr_tvalid [4];
  logic        egr_tlast [4];
  logic        egr_tready [4];
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  // BENCH STATE
  string test;
  string cases;                                      // case folder
  logic [31:0] shadow [64];                          // what the bench last wrote, by word address
  logic [31:0] status;
  logic [31:0] levels_lo;
  logic [31:0] levels_hi;
  logic [31:0] level_total;
  logic [31:0] pass_max;
  logic [31:0] window_count;
  logic [31:0] commit_window;
  logic [31:0] telemetry [64];
  logic [31:0] reply;
  bit commit_pending;
  int commit_slot;
  int watchdog_ns;

  // DEVICE UNDER TEST
  opl_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ing0_tdata    (ing_tdata[0]),
    .ing0_tuser    (ing_tuser[0]),
    .ing0_tvalid   (ing_tvalid[0]),
    .ing0_tlast    (ing_tlast[0]),
    .ing0_tready   (ing_tready[0]),
    .ing1_tdata    (ing_tdata[1]),
    .ing1_tuser    (ing_tuser[1]),
    .ing1_tvalid   (ing_tvalid[1]),
    .ing1_tlast    (ing_tlast[1]),
    .ing1_tready   (ing_tready[1]),
    .ing2_tdata    (ing_tdata[2]),
    .ing2_tuser    (ing_tuser[2]),
    .ing2_tvalid   (ing_tvalid[2]),
    .ing2_tlast    (ing_tlast[2]),
    .ing2_tready   (ing_tready[2]),
    .ing3_tdata    (ing_tdata[3]),
    .ing3_tuser    (ing_tuser[3]),
    .ing3_tvalid   (ing_tvalid[3]),
    .ing3_tlast    (ing_tlast[3]),
    .ing3_tready   (ing_tready[3]),
    .egr0_tdata    (egr_tdata[0]),
    .egr0_tuser    (egr_tuser[0]),
    .egr0_tvalid   (egr_tvalid[0]),
    .egr0_tlast    (egr_tlast[0]),
    .egr0_tready   (egr_tready[0]),
    .egr1_tdata    (egr_tdata[1]),
    .egr1_tuser    (egr_tuser[1]),
    .egr1_tvalid   (egr_tvalid[1]),
    .egr1_tlast    (egr_tlast[1]),
    .egr1_tready   (egr_tready[1]),
    .egr2_tdata    (egr_tdata[2]),
    .egr2_tuser    (egr_tuser[2]),
    .egr2_tvalid   (egr_tvalid[2]),
    .egr2_tlast    (egr_tlast[2]),
    .egr2_tready   (egr_tready[2]),
    .egr3_tdata    (egr_tdata[3]),
    .egr3_tuser    (egr_tuser[3]),
    .egr3_tvalid   (egr_tvalid[3]),
    .egr3_tlast    (egr_tlast[3]),
    .egr3_tready   (egr_tready[3]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STREAMS
  for (genvar s = 0; s < 4; s++) begin : g_stream
    opl_tb_source #(.STREAM(s)) u_source (
      .clk    (core_clk),
      .tdata  (ing_tdata[s]),
      .tuser  (ing_tuser[s]),
      .tvalid (ing_tvalid[s]),
      .tlast  (ing_tlast[s]),
      .tready (ing_tready[s])
    );

    opl_tb_sink #(.STREAM(s)) u_sink (
      .clk    (core_clk),
      .tdata  (egr_tdata[s]),
      .tuser  (egr_tuser[s]),
      .tvalid (egr_tvalid[s]),
      .tlast  (egr_tlast[s]),
      .tready (egr_tready[s])
    );
  end

  // CLOCK GENERATION
  initial begin
    real high_ns;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #1.3;
    forever begin
      #5.0 apb_clk = 1'b1;
      #5.0 apb_clk = 1'b0;
    end
  end

  // RESET MONITORS
  // No port may take or offer a transfer while the logic behind it is in reset. The first cycles
  // after assertion are left out, because assertion reaches the flops through the synchronizers.
  always @(posedge core_clk) begin
    cycle++;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 8) begin
      for (int s = 0; s < 4; s++) begin
        if (ing_tready[s])
          fail($sformatf("ing%0d_tready high in core reset", s));
        if (egr_tvalid[s])
          fail($sformatf("egr%0d_tvalid high in core reset", s));
      end
    end
  end

  always @(posedge apb_clk) begin
    apb_reset_cycles = apb_rst_n ? 0 : apb_reset_cycles + 1;
    if (apb_reset_cycles > 3 && apb_pready)
      fail("apb_pready high in APB reset");
  end

  // INGRESS CLOSED MONITOR
  bit ingress_closed;

  always @(posedge core_clk)
    if (ingress_closed)
      for (int s = 0; s < 4; s++)
        if (ing_tready[s])
          fail($sformatf("ing%0d_tready high while no configuration may be loaded", s));

  // WATCHDOG
  initial begin
    watchdog_ns = 400000;
    #1;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test, watchdog_ns));
    finish();
  end

  // APB MASTER
  // One process drives every transfer, so that each call site waits on a single event.
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;
  int          transfers_issued;
  int          transfers_done;

  // The bench drives and samples APB at the falling edge, half a cycle away from the rising edge that
  // the register file uses, so that no bench process races the design's flops.
  initial begin
    transfers_issued = 0;
    transfers_done = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    forever begin
      int waited;
      bit ready;
      @(negedge apb_clk);
      if (transfers_done != transfers_issued) begin
        apb_paddr = request_address;
        apb_pwrite = request_write;
        apb_pwdata = request_data;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        waited = 0;
        do begin
          ready = apb_pready;
          response_data = apb_prdata;
          response_error = apb_pslverr;
          waited++;
          @(negedge apb_clk);
        end while (!ready && waited < 200);
        if (!ready)
          fail($sformatf("APB transfer at %03h not completed in 200 cycles", request_address));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        transfers_done = transfers_issued;
      end
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    request_write = write;
    request_address = address;
    request_data = data;
    transfers_issued++;
    while (transfers_done != transfers_issued)
      @(negedge apb_clk);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    apb_transfer(1'b1, address, data);
    if (response_error != expect_error)
      fail($sformatf("APB write %03h = %08h: pslverr %0d, expected %0d", address, data, response_error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, input bit expect_error = 1'b0);
    apb_transfer(1'b0, address, 32'h0);
    if (response_error != expect_error)
      fail($sformatf("APB read %03h: pslverr %0d, expected %0d", address, response_error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    apb_read(address);
    if ((response_data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, response_data, expected, mask));
  endtask

  // SHADOW REGISTERS
  function automatic void shadow_reset();
    for (int i = 0; i < 64; i++)
      shadow[i] = 32'h0;
    shadow[CTRL >> 2] = 32'h1;
    shadow[MAP >> 2] = MAP_IDENTITY;
    for (int n = 0; n < 16; n++)
      shadow[(WEIGHT0 >> 2) + n] = 32'h8080_8080;
  endfunction

  function automatic logic [31:0] slot_register(int slot, int index);
    if (index == CTRL >> 2)
      return field(slot, F_CTRL);
    if (index == MAP >> 2)
      return field(slot, F_MAP);
    if (index == CAP_TOTAL >> 2)
      return field(slot, F_CAP_TOTAL);
    if (index >= CAP_MODULE0 >> 2 && index < (CAP_MODULE0 >> 2) + 8)
      return field(slot, F_CAP_MODULE + index - (CAP_MODULE0 >> 2));
    return field(slot, F_WEIGHT + index - (WEIGHT0 >> 2));
  endfunction

  function automatic bit shadow_index(int index);
    return index == CTRL >> 2 || index == MAP >> 2 || index == CAP_TOTAL >> 2
           || (index >= CAP_MODULE0 >> 2 && index < (CAP_MODULE0 >> 2) + 8)
           || (index >= WEIGHT0 >> 2 && index < (WEIGHT0 >> 2) + 16);
  endfunction

  // SERVICES
  // Register work runs in one process as well, and tests request it by operation code.
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_CONFIGURE = 4;
  localparam int OP_COMMIT = 5;
  localparam int OP_CAPTURE = 6;
  localparam int OP_WAIT_NOT_BUSY = 7;
  localparam int OP_CHECK_SLOT = 8;
  localparam int OP_CHECK_LEVELS = 9;
  localparam int OP_REGISTER_FILE = 10;
  localparam int OP_RECOVER = 11;
  localparam int OP_CHECK_CAPS = 12;
  localparam int OP_CHECK_SLOT_LEVELS = 13;

  int service_op;
  int service_argument [3];
  int services_issued;
  int services_done;

  task automatic call(input int op, input int argument0 = 0, input int argument1 = 0, input int argument2 = 0);
    service_op = op;
    service_argument[0] = argument0;
    service_argument[1] = argument1;
    service_argument[2] = argument2;
    services_issued++;
    while (services_done != services_issued)
      @(posedge core_clk);
  endtask

  task automatic serve_wait_not_busy(input int limit);
    int polls;
    polls = 0;
    apb_read(STATUS);
    while (response_data[ST_BUSY] && polls < limit) begin
      apb_read(STATUS);
      polls++;
    end
    status = response_data;
    if (status[ST_BUSY])
      fail($sformatf("STATUS.busy still set after %0d polls", limit));
  endtask

  task automatic serve_capture();
    apb_write(CMD, CMD_CAPTURE);
    serve_wait_not_busy(1000);
    for (int index = LEVEL_TOTAL >> 2; index <= COMMIT_WINDOW >> 2; index++) begin
      apb_read(12'(4 * index));
      telemetry[index] = response_data;
    end
    level_total = telemetry[LEVEL_TOTAL >> 2];
    levels_lo = telemetry[LEVEL_MODULE_LO >> 2];
    levels_hi = telemetry[LEVEL_MODULE_HI >> 2];
    pass_max = telemetry[PASS_MAX >> 2];
    window_count = telemetry[WINDOW_COUNT >> 2];
    commit_window = telemetry[COMMIT_WINDOW >> 2];
  endtask

  task automatic serve_configure(input int slot, input bit force_write);
    for (int index = 0; index < 64; index++)
      if (shadow_index(index) && (force_write || shadow[index] != slot_register(slot, index))) begin
        apb_write(12'(4 * index), slot_register(slot, index));
        shadow[index] = slot_register(slot, index);
      end
  endtask

  task automatic serve_commit(input bit expect_map_error);
    apb_write(CMD, CMD_COMMIT);
    serve_wait_not_busy(1000);
    if (status[ST_MAP_ERROR] != expect_map_error)
      fail($sformatf("commit: STATUS.map_error %0d, expected %0d", status[ST_MAP_ERROR], expect_map_error));
    if (!expect_map_error) begin
      if (!status[ST_SHADOW_VALID])
        fail("commit: STATUS.shadow_valid clear after a completed commit");
      commit_pending = 1'b1;
    end
  endtask

  function automatic void check_levels(int slot);
    int base;
    bit found;
    base = field(slot, F_LEVEL_BASE);
    found = 1'b0;
    for (int w = 0; w < field(slot, F_LEVEL_ROWS) && !found; w++)
      if (case_mem[base + 3 * w] == levels_lo && case_mem[base + 3 * w + 1] == levels_hi
          && case_mem[base + 3 * w + 2] == {24'h0, level_total[7:0]})
        found = 1'b1;
    if (!found)
      fail($sformatf("slot %0d: captured levels %08h %08h total %0d match no window of the model",
                     slot, levels_hi, levels_lo, level_total[7:0]));
  endfunction

  // The last pass captured mid-slot must be one of the slot's own windows.
  function automatic void check_slot_levels(int slot);
    int base;
    int first;
    bit found;
    base = field(slot, F_LEVEL_BASE);
    first = field(slot, F_FIRST_WINDOW);
    found = 1'b0;
    for (int w = first; w < first + field(slot, F_SAMPLES) / WIN && w < field(slot, F_LEVEL_ROWS); w++)
      if (case_mem[base + 3 * w] == levels_lo && case_mem[base + 3 * w + 1] == levels_hi
          && case_mem[base + 3 * w + 2] == {24'h0, level_total[7:0]})
        found = 1'b1;
    if (!found)
      fail($sformatf("slot %0d: levels %08h %08h total %0d captured mid-slot match no window of the slot (model total %0d)",
                     slot, levels_hi, levels_lo, level_total[7:0], case_mem[base + 3 * first + 2]));
  endfunction

  function automatic void check_caps(int slot);
    int first;
    int windows;
    int module_power [8];
    int total;
    logic [31:0] mapping;
    first = field(slot, F_FIRST_WINDOW);
    windows = (field(slot, F_SAMPLES) + WIN - 1) / WIN;
    mapping = field(slot, F_MAP);
    for (int v = first; v < first + windows; v++) begin
      for (int b = 0; b < 8; b++)
        module_power[b] = 0;
      total = 0;
      for (int a = 0; a < 64; a++) begin
        module_power[mapping[3 * (a / 8) +: 3]] += egress_power[a][v];
        total += egress_power[a][v];
      end
      for (int b = 0; b < 8; b++)
        if (module_power[b] > field(slot, F_CAP_MODULE + b) + 8 * POWER_TOLERANCE)
          fail($sformatf("slot %0d window %0d: egress power of module %0d is %0d, cap %0d",
                         slot, v, b, module_power[b], field(slot, F_CAP_MODULE + b)));
      if (total > field(slot, F_CAP_TOTAL) + 64 * POWER_TOLERANCE)
        fail($sformatf("slot %0d window %0d: egress power of the radio is %0d, cap %0d",
                       slot, v, total, field(slot, F_CAP_TOTAL)));
    end
  endfunction

  task automatic serve_check_store(input int slot);
    int window;
    int base;
    logic [63:0] word;
    logic [63:0] expected;
    for (int w = 0; w < field(slot, F_STORE_COUNT); w++) begin
      window = field(slot, F_STORE_WINDOW) + w;
      base = field(slot, F_STORE_BASE) + 64 * w;
      for (int n = 0; n < 32; n++) begin
        apb_write(STORE_ADDR, 32'((n / 4) << 8 | (window % 64) * 4 + n % 4));
        apb_write(CMD, CMD_STORE_READ);
        serve_wait_not_busy(1000);
        apb_read(STORE_DATA_LO);
        word[31:0] = response_data;
        apb_read(STORE_DATA_HI);
        word[63:32] = response_data;
        expected = {case_mem[base + 2 * n + 1], case_mem[base + 2 * n]};
        if (word != expected)
          fail($sformatf("slot %0d store bank %0d window %0d pair %0d: power %0d gain %0d / power %0d gain %0d, model power %0d gain %0d / power %0d gain %0d",
                         slot, n / 4, window, n % 4, word[17:0], word[31:18], word[49:32], word[63:50],
                         expected[17:0], expected[31:18], expected[49:32], expected[63:50]));
      end
    end
  endtask

  // Waits for the passes of every window of the slot and its drain, then checks status and telemetry.
  task automatic serve_check_slot(input int slot);
    int polls;
    logic [2:0] flags;
    polls = 0;
    serve_capture();
    while (window_count < field(slot, F_WINDOWS_END) && polls < 20) begin
      repeat (100) @(posedge core_clk);
      serve_capture();
      polls++;
    end
    if (window_count != field(slot, F_WINDOWS_END))
      fail($sformatf("slot %0d: WINDOW_COUNT %0d, expected %0d", slot, window_count, field(slot, F_WINDOWS_END)));

    flags = 3'(field(slot, F_FLAGS));
    if (status[2:0] != flags)
      fail($sformatf("slot %0d: STATUS gain_overrun, gain_late, order %03b, model %03b", slot, status[2:0], flags));
    if (!status[ST_CORE_LOADED])
      fail($sformatf("slot %0d: STATUS.core_loaded clear", slot));
    if (!flags[0] && (pass_max > PASS_BOUND || pass_max == 0))
      fail($sformatf("slot %0d: PASS_MAX %0d cycles, bound %0d", slot, pass_max, PASS_BOUND));
    else if (!flags[0] && pass_max != PASS_CYCLES)
      fail($sformatf("slot %0d: PASS_MAX %0d cycles, the schedule takes %0d", slot, pass_max, PASS_CYCLES));
    if (!commit_pending && commit_window != field(commit_slot, F_FIRST_WINDOW))
      fail($sformatf("slot %0d: COMMIT_WINDOW %0d, expected %0d", slot, commit_window, field(commit_slot, F_FIRST_WINDOW)));
    check_levels(slot);
    if ((field(slot, F_CHECK) & CHECK_CAPS) != 0)
      check_caps(slot);
    if (field(slot, F_STORE_COUNT) != 0)
      serve_check_store(slot);
    $display("[cycle %0d] slot %0d checked: %0d samples per antenna, WINDOW_COUNT %0d, PASS_MAX %0d, STATUS %08h",
             cycle, slot, field(slot, F_SAMPLES), window_count, pass_max, status);
  endtask

  task automatic serve_register_file();
    logic [31:0] data;
    for (int index = 0; index < 64; index++)
      if (shadow_index(index))
        apb_expect(12'(4 * index), shadow[index], '1);
    apb_expect(CMD, 32'h0, '1);

    // every shadow bit written and read back
    for (int pattern = 0; pattern < 2; pattern++) begin
      data = pattern == 0 ? 32'hAAAA_AAAA : 32'h5555_5555;
      for (int index = 0; index < 64; index++)
        if (shadow_index(index)) begin
          apb_write(12'(4 * index), data ^ 32'(index << 8));
          apb_expect(12'(4 * index), data ^ 32'(index << 8), shadow_mask(index));
        end
    end
    apb_write(STORE_ADDR, 32'hFFFF_FFFF);
    apb_expect(STORE_ADDR, 32'h7FF, '1);

    // unmapped and read-only addresses
    for (int n = 0; n < 4; n++) begin
      apb_read(n == 0 ? 12'h02C : n == 1 ? 12'h03C : n == 2 ? 12'h0C0 : 12'hFFC, 1'b1);
      if (response_data != 0)
        fail($sformatf("unmapped address read gives %08h", response_data));
    end
    apb_write(ID, 32'h0, 1'b1);
    apb_write(PASS_MAX, 32'h0, 1'b1);
    apb_write(12'h100, 32'h0, 1'b1);
    apb_expect(ID, ID_VALUE, '1);

    // an address with bits [1:0] set is unmapped, so its write changes nothing
    apb_read(CTRL);
    data = response_data;
    for (int offset = 1; offset < 4; offset++) begin
      apb_read(CTRL | 12'(offset), 1'b1);
      if (response_data != 0)
        fail($sformatf("unaligned read of %03h gives %08h", CTRL | 12'(offset), response_data));
      apb_write(CTRL | 12'(offset), ~data, 1'b1);
      apb_write(CMD | 12'(offset), CMD_COMMIT, 1'b1);
    end
    apb_expect(CTRL, data, '1);
    apb_expect(STATUS, 32'h0, 32'h0000_033F);
  endtask

  function automatic logic [31:0] shadow_mask(int index);
    if (index == CTRL >> 2)
      return 32'h3;
    if (index == MAP >> 2 || index == CAP_TOTAL >> 2)
      return 32'h00FF_FFFF;
    if (index >= WEIGHT0 >> 2)
      return 32'hFFFF_FFFF;
    return 32'h001F_FFFF;
  endfunction

  // After a reset in the sweep: restore the shadow if the APB side was reset, commit and check.
  task automatic serve_recover(input int kind, input int offset, input int slot);
    if (kind != 0) begin
      if (status[ST_SHADOW_VALID] || status[ST_BUSY])
        fail($sformatf("reset kind %0d offset %0d: STATUS %08h after an APB reset", kind, offset, status));
      serve_configure(slot, 1'b1);
    end
    serve_wait_not_busy(1000);
    serve_commit(1'b0);
    serve_capture();
    if (!status[ST_CORE_LOADED])
      fail($sformatf("reset kind %0d offset %0d: core not loaded after a commit", kind, offset));
    if (kind != 2 && status[ST_CORE_RESET] != (kind == 0))
      fail($sformatf("reset kind %0d offset %0d: STATUS.core_reset %0d", kind, offset, status[ST_CORE_RESET]));
    if (status[ST_MAP_ERROR] || status[ST_BUSY_ERROR])
      fail($sformatf("reset kind %0d offset %0d: STATUS %08h", kind, offset, status));
    apb_write(STATUS, 32'h3F);
  endtask

  initial begin
    services_issued = 0;
    services_done = 0;
    forever begin
      @(posedge core_clk);
      if (services_done != services_issued) begin
        case (service_op)
          OP_WRITE: apb_write(12'(service_argument[0]), service_argument[1], service_argument[2] != 0);
          OP_READ: begin
            apb_read(12'(service_argument[0]), service_argument[1] != 0);
            reply = response_data;
            if (service_argument[0] == STATUS)
              status = response_data;
          end
          OP_EXPECT: apb_expect(12'(service_argument[0]), service_argument[1], service_argument[2]);
          OP_CONFIGURE: serve_configure(service_argument[0], service_argument[1] != 0);
          OP_COMMIT: serve_commit(service_argument[0] != 0);
          OP_CAPTURE: serve_capture();
          OP_WAIT_NOT_BUSY: serve_wait_not_busy(service_argument[0]);
          OP_CHECK_SLOT: serve_check_slot(service_argument[0]);
          OP_CHECK_LEVELS: check_levels(service_argument[0]);
          OP_CHECK_CAPS: check_caps(service_argument[0]);
          OP_CHECK_SLOT_LEVELS: check_slot_levels(service_argument[0]);
          OP_REGISTER_FILE: serve_register_file();
          OP_RECOVER: serve_recover(service_argument[0], service_argument[1], service_argument[2]);
          default: fail($sformatf("unknown service %0d", service_op));
        endcase
        services_done = services_issued;
      end
    end
  end

  // STREAM CONTROL
  function automatic void push_command(int command);
    for (int s = 0; s < 4; s++) begin
      stream_queue[s][stream_queue_tail[s] % 64] = command;
      stream_queue_tail[s]++;
    end
  endfunction

  function automatic int start_slot(int slot);
    int entry;
    entry = expected_count;
    expected_slots[expected_count] = slot;
    expected_count++;
    if (commit_pending) begin
      commit_slot = slot;
      commit_pending = 1'b0;
    end
    push_command(slot);
    return entry;
  endfunction

  function automatic void new_segment();
    segment_epoch++;
    expected_count = 0;
  endfunction

  task automatic wait_beats(input int stream, input longint beats);
    while (stream_accepted[stream] < beats)
      @(posedge core_clk);
  endtask

  function automatic bit entry_done(int entry);
    for (int s = 0; s < 4; s++)
      if (sink_done[s] <= entry)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_entry(input int entry, input int limit);
    int waited;
    waited = 0;
    while (!entry_done(entry) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!entry_done(entry))
      for (int s = 0; s < 4; s++)
        if (sink_done[s] <= entry)
          fail($sformatf("slot %0d: stream %0d egress incomplete after %0d cycles (%0d beats seen)",
                         expected_slots[entry], s, limit, sink_beats[s]));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // RESETS
  // kind 0 core alone, 1 APB alone, 2 both; the reset starts now and lasts length_ns
  task automatic reset_pulse(input int kind, input real length_ns, input int resync_command);
    realtime start;
    #0.1;
    start = $realtime;
    if (kind != 1) begin
      core_reset_active = 1'b1;
      core_rst_n = 1'b0;
      stream_abort = 1'b1;
      new_segment();
      for (int s = 0; s < 4; s++)
        gate_closed_from[s] = NEVER;
    end
    if (kind != 0)
      apb_rst_n = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    if (kind != 1) begin
      stream_abort = 1'b0;
      push_command(resync_command);
    end
    #(length_ns - ($realtime - start));
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    core_reset_active = 1'b0;
    if (kind != 0) begin
      shadow_reset();
      commit_pending = 1'b0;
    end
  endtask

  // TEST STEPS
  task automatic power_on(input int slot, input real length_ns);
    reset_pulse(2, length_ns, COMMAND_SYNC);
    call(OP_EXPECT, ID, ID_VALUE, '1);
    call(OP_EXPECT, STATUS, 0, 32'h0000_0700);
    call(OP_CONFIGURE, slot);
    call(OP_COMMIT);
    call(OP_WRITE, STATUS, 32'h3F);
  endtask

  task automatic run_slot(input int slot);
    int entry;
    entry = start_slot(slot);
    wait_entry(entry, 8 * field(slot, F_SAMPLES) * 3 + 12000);
    call(OP_CHECK_SLOT, slot);
  endtask

  // After a core reset that must not reload: no reload pending, ingress closed, core not loaded.
  task automatic expect_no_reload(input string label);
    longint accepted [4];
    call(OP_WAIT_NOT_BUSY, 2000);
    if (status[ST_SHADOW_VALID])
      fail($sformatf("%s: STATUS.shadow_valid set after the core reset", label));
    for (int s = 0; s < 4; s++)
      accepted[s] = stream_accepted[s];
    ingress_closed = 1'b1;
    idle_cycles(1500);
    ingress_closed = 1'b0;
    for (int s = 0; s < 4; s++)
      if (stream_accepted[s] != accepted[s])
        fail($sformatf("%s: stream %0d took ingress without a configuration", label, s));
    call(OP_CAPTURE);
    if (!status[ST_CORE_RESET] || status[ST_CORE_LOADED] || status[ST_BUSY])
      fail($sformatf("%s: STATUS %08h after a capture, expected core_reset set, core_loaded and busy clear",
                     label, status));
    $display("[cycle %0d] %s: no reload, ingress closed, STATUS %08h", cycle, label, status);
  endtask

  // TESTS
  task automatic test_workload();
    longint accepted [2];
    longint egress [2];
    longint cycles [2];
    realtime times [2];
    realtime idle_start;
    int entry;

    power_on(0, 200.0);
    entry = start_slot(0);

    // 22 windows at full rate once the delay line is full
    wait_beats(0, 1 + 8 * DELAY);
    for (int t = 0; t < 2; t++) begin
      if (t == 1)
        idle_cycles(22 * WINDOW_BEATS);
      accepted[t] = 0;
      egress[t] = 0;
      for (int s = 0; s < 4; s++) begin
        accepted[t] += stream_accepted[s];
        egress[t] += sink_beats[s];
      end
      cycles[t] = cycle;
      times[t] = $realtime;
    end
    $display("FIGURE samples_per_cycle %0.3f", 2.0 * real'(accepted[1] - accepted[0]) / real'(cycles[1] - cycles[0]));
    $display("FIGURE egress_samples_per_cycle %0.3f", 2.0 * real'(egress[1] - egress[0]) / real'(cycles[1] - cycles[0]));
    $display("FIGURE load_start_ns %0.1f", times[0]);
    $display("FIGURE load_end_ns %0.1f", times[1]);
    call(OP_CAPTURE);
    call(OP_CHECK_LEVELS, 0);

    wait_entry(entry, 20000);
    call(OP_CHECK_SLOT, 0);

    // idle tail with APB polling
    idle_start = $realtime;
    while ($realtime - idle_start < 3000.0)
      call(OP_EXPECT, STATUS, 0, 32'h0000_013F);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  task automatic test_slots();
    int entry;
    power_on(0, 200.0);

    // two transmit slots without tlast between them: a pause inside the first slot
    for (int s = 0; s < 4; s++) begin
      stream_pause_beat[s] = 8 * 40;
      stream_pause_cycles[s] = 400;
    end
    run_slot(0);

    // Uplink gap of 1500 cycles, then two slots offered back to back, so the second waits for the drain.
    // Egress back-pressure from here on runs the credits out while slot 1 pads its last window.
    idle_cycles(1500);
    for (int s = 0; s < 4; s++) begin
      stream_pattern[s] = PATTERN_SEVEN_OF_EIGHT;
      sink_pattern[s] = PATTERN_RANDOM;
    end
    entry = start_slot(1);
    entry = start_slot(2);
    wait_entry(entry - 1, 12000);
    for (int s = 0; s < 4; s++)
      stream_pattern[s] = PATTERN_RANDOM;
    wait_entry(entry, 12000);
    call(OP_CHECK_CAPS, 1);
    call(OP_CHECK_SLOT, 2);
  endtask

  task automatic test_reset_peak();
    power_on(0, RESET_NS);
    run_slot(0);
  endtask

  task automatic test_map_swap();
    int entry;
    logic [31:0] duplicate;
    power_on(0, 200.0);
    entry = start_slot(0);

    // new map and caps in one commit, mid-traffic; a shadow write meanwhile is refused
    wait_beats(0, 1 + 10 * WINDOW_BEATS);
    call(OP_CONFIGURE, 1);
    call(OP_WRITE, CMD, CMD_COMMIT);
    idle_cycles(400);
    call(OP_EXPECT, STATUS, 32'h1 << ST_BUSY, 32'h1 << ST_BUSY);
    call(OP_WRITE, CAP_TOTAL, 32'h123);
    call(OP_EXPECT, STATUS, 32'h1 << ST_BUSY_ERROR, 32'h1 << ST_BUSY_ERROR);
    call(OP_EXPECT, CAP_TOTAL, field(1, F_CAP_TOTAL), '1);
    wait_entry(entry, 20000);
    call(OP_WAIT_NOT_BUSY, 2000);
    commit_pending = 1'b1;
    call(OP_CHECK_SLOT, 0);
    call(OP_EXPECT, STATUS, 32'h1 << ST_BUSY_ERROR, 32'h1 << ST_BUSY_ERROR);
    call(OP_WRITE, STATUS, 32'h3F);
    run_slot(1);

    // a map that is not a permutation is refused whole
    duplicate = field(1, F_MAP);
    duplicate[5:3] = duplicate[2:0];
    call(OP_WRITE, MAP, duplicate);
    call(OP_WRITE, CAP_MODULE0, 5);
    call(OP_COMMIT, 1);
    call(OP_EXPECT, STATUS, 0, 32'h1 << ST_SHADOW_VALID);
    call(OP_WRITE, STATUS, 32'h3F);
    call(OP_WRITE, MAP, field(1, F_MAP));
    call(OP_WRITE, CAP_MODULE0, field(1, F_CAP_MODULE));
    run_slot(2);

    // lanes 0 and 4 exchange banks, so slice 2 lane 0 feeds bank 0
    call(OP_CONFIGURE, 3);
    call(OP_COMMIT);
    run_slot(3);
  endtask

  // An open-ended slot never drains, so it is complete when every ingress beat has left on egress.
  task automatic run_open_slot(input int slot);
    int waited;
    bit done;
    longint base [4];
    for (int s = 0; s < 4; s++)
      base[s] = sink_beats[s];
    void'(start_slot(slot));
    waited = 0;
    done = 1'b0;
    while (!done && waited < 40000) begin
      @(posedge core_clk);
      waited++;
      done = 1'b1;
      for (int s = 0; s < 4; s++)
        if (sink_beats[s] - base[s] < longint'(slot_beats(slot)))
          done = 1'b0;
    end
    idle_cycles(200);
    for (int s = 0; s < 4; s++)
      if (sink_beats[s] - base[s] != longint'(slot_beats(slot)))
        fail($sformatf("slot %0d: stream %0d sent %0d egress beats, expected %0d",
                       slot, s, sink_beats[s] - base[s], slot_beats(slot)));
    call(OP_CHECK_SLOT, slot);
  endtask

  task automatic test_order();
    power_on(0, 200.0);

    // antenna 7 stops inside window 12 and the slot has no tlast, so no gain is ever sent and
    // every delayed window 0 starts late on the reset gain of 1.0
    run_open_slot(0);
    reset_pulse(0, RESET_NS, COMMAND_SYNC);
    call(OP_READ, STATUS);
    commit_pending = 1'b1;
    call(OP_WAIT_NOT_BUSY, 2000);
    call(OP_WRITE, STATUS, 32'h3F);
    call(OP_CONFIGURE, 1);
    call(OP_COMMIT);

    run_slot(1);
    run_slot(2);
    run_slot(3);

    // the order broken on one stream at a time, so that every slice's event is seen alone
    for (int s = 0; s < 4; s++) begin
      call(OP_WRITE, STATUS, 32'h3F);
      run_slot(4 + s);
    end
  endtask

  task automatic test_stall();
    int entry;
    longint most;
    longint least;
    longint spread;
    power_on(0, 200.0);
    entry = start_slot(0);
    wait_beats(0, 1 + 18 * WINDOW_BEATS);
    sink_pattern[3] = PATTERN_STALLED;
    spread = 0;
    for (int t = 0; t < 100; t++) begin
      idle_cycles(WINDOW_BEATS);
      most = stream_accepted[0];
      least = stream_accepted[0];
      for (int s = 1; s < 4; s++) begin
        if (stream_accepted[s] > most)
          most = stream_accepted[s];
        if (stream_accepted[s] < least)
          least = stream_accepted[s];
      end
      if (most - least > spread)
        spread = most - least;
    end
    $display("[cycle %0d] stall: ingress of the streams at most %0d beats apart", cycle, spread);
    if (spread > 2 * WINDOW_BEATS)
      fail($sformatf("stall: streams ran %0d beats apart, more than two windows", spread));
    call(OP_CAPTURE);
    call(OP_CHECK_LEVELS, 0);
    sink_pattern[3] = PATTERN_FULL;
    wait_entry(entry, 20000);
    call(OP_CHECK_SLOT, 0);
  endtask

  task automatic test_core_reset();
    int entry;
    int stop;
    longint accepted;
    longint accepted_at [4];
    power_on(0, 200.0);

    // core reset alone in mid-traffic with a valid shadow: the core reloads by itself
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        // Streams 1 to 3 stop on the last window boundary at or before sample 1008 and stream 0 half
        // a window behind, so the reset finds them misaligned. Each stream then sends the rest of its
        // run up to tlast.
        for (int s = 0; s < 4; s++) begin
          stop = WIN * (1008 / WIN) - (s == 0 ? WIN / 2 : 0);
          accepted_at[s] = stream_accepted[s] + 8 * stop;
          stream_pause_beat[s] = 8 * stop;
          stream_pause_cycles[s] = 1000000;
          stream_stale_beats[s] = s == 0 ? 37 + 4 * WIN : 37;
        end
        entry = start_slot(0);
        for (int s = 0; s < 4; s++)
          wait_beats(s, accepted_at[s]);
        idle_cycles(64);
        for (int s = 0; s < 4; s++)
          if (stream_accepted[s] != accepted_at[s])
            fail($sformatf("stream %0d at %0d beats before the reset, expected %0d", s, stream_accepted[s], accepted_at[s]));
      end else begin
        entry = start_slot(2);
        wait_beats(0, stream_accepted[0] + 5 * WINDOW_BEATS);
      end
      reset_pulse(0, RESET_NS, COMMAND_STALE);
      call(OP_READ, STATUS);
      accepted = stream_accepted[0];
      if (round == 0) begin
        commit_pending = 1'b1;
        call(OP_WAIT_NOT_BUSY, 2000);
      end else begin
        expect_no_reload("core reset after a shadow write");
        for (int s = 0; s < 4; s++)
          if (stream_accepted[s] != accepted)
            fail($sformatf("core reset without a valid shadow: stream %0d took ingress", s));
      end
      call(OP_CAPTURE);
      if (!status[ST_CORE_RESET])
        fail($sformatf("core reset %0d: STATUS.core_reset clear", round));
      if (status[ST_CORE_LOADED] != (round == 0))
        fail($sformatf("core reset %0d: STATUS.core_loaded %0d", round, status[ST_CORE_LOADED]));
      call(OP_WRITE, STATUS, 32'h3F);
      if (round == 0) begin
        run_slot(1);

        // a shadow write clears shadow_valid, so the next core reset waits for software
        call(OP_WRITE, CAP_TOTAL, field(2, F_CAP_TOTAL));
        call(OP_EXPECT, STATUS, 0, 32'h1 << ST_SHADOW_VALID);
      end
    end
    call(OP_COMMIT);
    run_slot(3);
  endtask

  task automatic test_skew();
    power_on(0, 200.0);
    stream_delay[1] = 24;
    stream_delay[2] = 40;
    stream_delay[3] = 64;
    run_slot(0);

    // antenna 6 one sample short: its last drain beat carries no egress, so the final egress beat
    // reaches an empty port and the slice must stay busy until it has left
    run_slot(1);

    // One stream stops for 400 cycles at the start of the last full window. The other slices are
    // then a window ahead when they take tlast, and pad the last window under hold. Streams 1, 2 and
    // 0 stop in turn, so every slice pads under hold and every bank is the last to fill a window.
    // Egress is ready in about half the cycles, so the pads also wait for credit at every antenna.
    for (int s = 0; s < 4; s++)
      sink_pattern[s] = PATTERN_HALF;
    for (int p = 2; p < 5; p++) begin
      stream_pause_beat[p == 4 ? 0 : p - 1] = 8 * WIN * (field(p, F_SAMPLES) / WIN - 1);
      stream_pause_cycles[p == 4 ? 0 : p - 1] = 400;
      run_slot(p);
    end
  endtask


  task automatic test_caps();
    power_on(0, 200.0);
    for (int p = 0; p < int'(case_mem[2]); p++) begin
      int entry;
      if (p > 0) begin
        call(OP_CONFIGURE, p);
        call(OP_COMMIT);
      end

      // a long slot is also captured mid-slot, while its last pass is a real window
      if (field(p, F_SAMPLES) >= 8 * WIN) begin
        entry = start_slot(p);
        wait_beats(0, stream_accepted[0] + 6 * 8 * WIN);
        call(OP_CAPTURE);
        call(OP_CHECK_SLOT_LEVELS, p);
        wait_entry(entry, 8 * field(p, F_SAMPLES) * 3 + 12000);
        call(OP_CHECK_SLOT, p);
      end else begin
        run_slot(p);
      end
    end
  endtask

  // Every slot runs under its own configuration, committed between slots.
  task automatic test_full_scale();
    power_on(0, 200.0);
    for (int p = 0; p < int'(case_mem[2]); p++) begin
      if (p > 0) begin
        call(OP_CONFIGURE, p);
        call(OP_COMMIT);
      end
      run_slot(p);
    end
  endtask

  task automatic test_resets();
    int entry;
    int span;
    longint start_cycle;
    bit accepted_once;

    // power-on with both resets at their minimum length, then the register file
    power_on(0, RESET_NS);
    call(OP_REGISTER_FILE);
    call(OP_CONFIGURE, 0, 1);
    call(OP_COMMIT);
    run_slot(0);

    // APB reset alone in mid-traffic, an access in the first cycle after it; the core keeps its set
    entry = start_slot(1);
    wait_beats(0, stream_accepted[0] + 4 * WINDOW_BEATS);
    @(posedge apb_clk);
    #8.9;
    reset_pulse(1, RESET_NS, COMMAND_SYNC);
    call(OP_EXPECT, CTRL, 1, '1);
    call(OP_EXPECT, STATUS, 0, 32'h1 << ST_SHADOW_VALID);
    call(OP_EXPECT, MAP, MAP_IDENTITY, '1);
    wait_entry(entry, 12000);
    call(OP_CHECK_SLOT, 1);

    // a later core reset alone must not load the set that the APB reset cleared
    reset_pulse(0, RESET_NS, COMMAND_SYNC);
    expect_no_reload("core reset after an APB reset");
    call(OP_WRITE, STATUS, 32'h3F);
    call(OP_CONFIGURE, 2);
    call(OP_COMMIT);

    // core reset alone in mid-traffic, an APB access in the first cycle after it
    entry = start_slot(2);
    wait_beats(0, stream_accepted[0] + 6 * WINDOW_BEATS);
    reset_pulse(0, RESET_NS, COMMAND_SYNC);
    call(OP_READ, STATUS);
    commit_pending = 1'b1;
    call(OP_WAIT_NOT_BUSY, 2000);
    call(OP_CAPTURE);
    if (!status[ST_CORE_RESET] || !status[ST_CORE_LOADED])
      fail($sformatf("core reset with a valid shadow: STATUS %08h", status));
    call(OP_WRITE, STATUS, 32'h3F);

    // length of a commit handshake
    start_cycle = cycle;
    call(OP_WRITE, CMD, CMD_COMMIT);
    call(OP_WAIT_NOT_BUSY, 2000);
    span = int'(cycle - start_cycle);
    $display("[cycle %0d] a commit takes %0d core cycles, seen over APB", cycle, span);
    if (span > 150)
      span = 150;

    // each reset kind started in each cycle of a commit handshake; APB-side states change once per APB cycle
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= span; offset += kind == 0 ? 1 : 11) begin
        call(OP_WRITE, CMD, CMD_COMMIT);
        idle_cycles(offset);
        reset_pulse(kind, RESET_NS, COMMAND_SYNC);
        call(OP_READ, STATUS);
        call(OP_RECOVER, kind, offset, 3);
      end

    // A core reset that starts up to 30 ns before the commit is issued. The APB side may still see the
    // core alive at the issue and lose it during the request setup, or see it gone first and refuse the
    // write with busy_error. Once a reset comes late enough to let the write through, every later one must.
    accepted_once = 1'b0;
    for (int delay = 0; delay <= 30; delay++) begin
      @(negedge apb_clk);
      fork
        begin
          #1.0;
          call(OP_WRITE, CMD, CMD_COMMIT);
        end
        begin
          #(1.0 * delay);
          reset_pulse(0, RESET_NS, COMMAND_SYNC);
        end
      join
      call(OP_READ, STATUS);
      if (status[ST_BUSY_ERROR] && accepted_once)
        fail($sformatf("core reset %0d ns after the reference refuses a commit that an earlier reset let through", delay));
      if (!status[ST_BUSY_ERROR] && !accepted_once) begin
        accepted_once = 1'b1;
        $display("[cycle %0d] a core reset %0d ns after the reference is the first that lets the commit write through",
                 cycle, delay);
      end
      call(OP_WRITE, STATUS, 32'h1 << ST_BUSY_ERROR);
      call(OP_RECOVER, 0, -delay, 3);
    end
    if (!accepted_once)
      fail("every core reset before the issue refused the commit");

    // traffic after the sweep
    commit_pending = 1'b1;
    run_slot(3);
  endtask

  // RELOAD AFTER A CORE RESET
  localparam int ACCESS_STATUS = 0;
  localparam int ACCESS_COMMAND = 1;
  localparam int ACCESS_SHADOW = 2;

  function automatic string access_name(int kind);
    if (kind == ACCESS_STATUS)
      return "STATUS read";
    if (kind == ACCESS_COMMAND)
      return "CMD write";
    return "CAP_TOTAL write";
  endfunction

  // Polls STATUS until busy has read 0 four times. Once busy has fallen after a core reset, nothing
  // but a software command may raise it again.
  task automatic watch_busy(input string label, input bit idle_first);
    int idle_reads;
    int polls;
    idle_reads = idle_first ? 1 : 0;
    polls = 0;
    while (idle_reads < 4 && polls < 1000) begin
      call(OP_READ, STATUS);
      polls++;
      if (!status[ST_BUSY]) begin
        idle_reads++;
      end else if (idle_reads > 0) begin
        fail($sformatf("%s: STATUS.busy read 0 and then 1 with no command written", label));
        idle_reads = 0;
      end
    end
    if (idle_reads == 0)
      fail($sformatf("%s: STATUS.busy still set after %0d polls", label, polls));
  endtask

  // One core reset with a valid shadow set and one APB access. The offset counts apb_clk cycles from
  // the cycle in which core_rst_n rises to the access phase. Phase 1 releases the reset 5 ns later in
  // that cycle than phase 0, which moves the core's release against both clocks. complete tells
  // whether the access found the reload already completed.
  task automatic reload_access(input int kind, input int offset, input int phase, output bit complete,
                               output byte outcome);
    string label;
    bit refused;
    logic [31:0] lowered;
    label = $sformatf("%s with its access phase %0d cycles after the core reset release (phase %0d)",
                      access_name(kind), offset, phase);
    lowered = field(1, F_CAP_TOTAL);
    complete = 1'b0;

    // A transfer called just after a falling edge of apb_clk has its setup phase at the next falling
    // edge and its access phase in the cycle after.
    @(posedge apb_clk);
    #(1.0 + 5.0 * phase);
    fork
      reset_pulse(0, RESET_NS, COMMAND_SYNC);
      begin
        #(10.0 * (6 + offset) + 5.0 - 5.0 * phase);
        case (kind)
          ACCESS_STATUS: call(OP_READ, STATUS);
          ACCESS_COMMAND: call(OP_WRITE, CMD, CMD_CAPTURE);
          default: call(OP_WRITE, CAP_TOTAL, lowered);
        endcase
      end
    join
    commit_pending = 1'b1;

    if (kind == ACCESS_STATUS) begin
      complete = !status[ST_BUSY];
      refused = 1'b0;
      outcome = status[ST_BUSY] ? "b" : "-";
      if (!status[ST_SHADOW_VALID])
        fail($sformatf("%s: STATUS %08h, shadow_valid clear with no shadow write", label, status));
    end else begin
      call(OP_READ, STATUS);
      refused = status[ST_BUSY_ERROR];
      outcome = refused ? "r" : "a";
    end

    // The read comes three cycles after the write, well inside the handshake of an accepted capture.
    if (kind == ACCESS_COMMAND && !refused && !status[ST_BUSY])
      fail($sformatf("%s: neither refused with busy_error nor started, STATUS %08h", label, status));
    watch_busy(label, !status[ST_BUSY]);

    // reload completed, set unchanged
    if (kind != ACCESS_SHADOW) begin
      if (!status[ST_SHADOW_VALID])
        fail($sformatf("%s: STATUS %08h after the reload, shadow_valid clear", label, status));
      if (kind == ACCESS_COMMAND && !refused) begin
        complete = 1'b1;
        if (!status[ST_CORE_LOADED])
          fail($sformatf("%s: capture accepted ahead of the reload, it returned core_loaded 0", label));
      end
      call(OP_CAPTURE);
      if (!status[ST_CORE_RESET] || !status[ST_CORE_LOADED] || status[ST_BUSY_ERROR] != refused)
        fail($sformatf("%s: STATUS %08h after a capture, expected core_reset and core_loaded set, busy_error %0d",
                       label, status, refused));
    end

    // A refused shadow write leaves the old set to be reloaded. An accepted one cancels a reload still
    // pending, or else finds the reload completed and the core keeping the old set.
    if (kind == ACCESS_SHADOW) begin
      call(OP_READ, CAP_TOTAL);
      if (refused) begin
        if (reply != field(0, F_CAP_TOTAL))
          fail($sformatf("%s: refused with busy_error, but CAP_TOTAL reads %0d", label, reply));
        if (!status[ST_SHADOW_VALID])
          fail($sformatf("%s: refused with busy_error, STATUS %08h after the reload, shadow_valid clear", label, status));
        call(OP_CAPTURE);
        if (!status[ST_CORE_LOADED])
          fail($sformatf("%s: refused with busy_error, STATUS %08h after a capture, core_loaded clear", label, status));
      end else begin
        if (reply != lowered)
          fail($sformatf("%s: accepted, but CAP_TOTAL reads %0d, written %0d", label, reply, lowered));
        shadow[CAP_TOTAL >> 2] = lowered;
        if (status[ST_SHADOW_VALID])
          fail($sformatf("%s: accepted, STATUS %08h, shadow_valid set with the write not committed", label, status));
        call(OP_CAPTURE);
        if (status[ST_CORE_LOADED]) begin
          complete = 1'b1;
        end else begin
          outcome = "c";
          expect_no_reload(label);
          call(OP_CONFIGURE, 0);
          call(OP_COMMIT);
        end
      end
      run_slot(0);
    end

    // committed set restored for the next reset
    call(OP_WRITE, STATUS, 32'h3F);
    call(OP_READ, STATUS);
    if (!status[ST_SHADOW_VALID] || shadow[CAP_TOTAL >> 2] != field(0, F_CAP_TOTAL)) begin
      call(OP_CONFIGURE, 0);
      call(OP_COMMIT);
    end
  endtask

  // STATUS reads are swept from the last five cycles of the reset and writes from its release, in both
  // release phases, to at least 12 cycles and two cycles past the end of the reload. A slot follows
  // each shadow write, because only that write can change the set that the core runs on, and the last
  // access of the other two sweeps.
  task automatic test_reload();
    power_on(0, 200.0);
    for (int kind = ACCESS_STATUS; kind <= ACCESS_SHADOW; kind++) begin
      int completed;
      int offset;
      int first;
      string outcomes [2];
      completed = 0;
      first = kind == ACCESS_STATUS ? -5 : 0;
      outcomes = '{"", ""};
      for (offset = first; offset <= 40 && (offset <= 12 || completed < 2); offset++) begin
        bit complete;
        bit both;
        byte outcome;
        both = 1'b1;
        for (int phase = 0; phase < 2; phase++) begin
          reload_access(kind, offset, phase, complete, outcome);
          outcomes[phase] = {outcomes[phase], string'(outcome)};
          both &= complete;
        end
        completed = both ? completed + 1 : 0;
      end

      // b busy, - idle, r refused, a accepted, c accepted with the reload cancelled
      $display("[cycle %0d] reload: %s from %0d to %0d cycles after the release, phase 0 %s, phase 1 %s",
               cycle, access_name(kind), first, offset - 1, outcomes[0], outcomes[1]);
      if (completed < 2)
        fail($sformatf("reload: %s still finds the reload running 40 cycles after the release", access_name(kind)));
      if (kind != ACCESS_SHADOW)
        run_slot(0);
    end

    // after the reload a shadow write is an ordinary one, and the next commit applies it
    call(OP_WRITE, CAP_TOTAL, field(1, F_CAP_TOTAL));
    shadow[CAP_TOTAL >> 2] = field(1, F_CAP_TOTAL);
    call(OP_EXPECT, STATUS, 0, 32'h1 << ST_SHADOW_VALID | 32'h1 << ST_BUSY_ERROR);
    call(OP_COMMIT);
    run_slot(1);
  endtask

  // SEQUENCE
  task automatic finish();
    int found;
    int wanted;
    found = 0;
    for (int s = 0; s < 4; s++)
      found += gate_monitors[s] == 1 ? 1 : 0;
    wanted = -1;
    void'($value$plusargs("gate_monitors=%d", wanted));
    if (wanted >= 0) begin
      $display("clock gate monitors on %0d slice root gates and %0d other gates", found, gate_monitors[4]);
      if (found != wanted)
        fail($sformatf("clock gate monitors on %0d slice root gates, expected %0d", found, wanted));
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test);
    $finish;
  endtask

  initial begin
    cycle = 0;
    error_count = 0;
    segment_epoch = 0;
    expected_count = 0;
    stream_abort = 1'b0;
    core_reset_active = 1'b1;
    ingress_closed = 1'b0;
    commit_pending = 1'b0;
    commit_slot = 0;
    core_reset_cycles = 0;
    apb_reset_cycles = 0;
    for (int s = 0; s < 4; s++) begin
      stream_queue_tail[s] = 0;
      stream_delay[s] = 0;
      stream_pattern[s] = PATTERN_FULL;
      stream_pause_beat[s] = 0;
      stream_pause_cycles[s] = 0;
      stream_stale_beats[s] = 37;
      stream_accepted[s] = 0;
      ingress_order_count[s] = 0;
      sink_pattern[s] = PATTERN_FULL;
      sink_done[s] = 0;
      sink_beats[s] = 0;
      gate_closed_from[s] = NEVER;
    end
    for (int a = 0; a < 64; a++)
      for (int v = 0; v < MAX_WINDOWS; v++)
        egress_power[a][v] = 0;
    for (int i = 0; i < CASE_WORDS; i++)
      case_mem[i] = 32'h0;
    shadow_reset();
    status = '0;

    // Both resets start released and each test asserts them 0.1 ns later, before the first clock edge.
    // Held low from time 0 they would give the synchronizers' asynchronous reset no edge, and those
    // flops would clear only at the first clock edge, a cycle later than in silicon.
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    cases = "tests/cases";
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/", test, ".hex"}, case_mem);
    if (case_mem[0] != CASE_MAGIC || case_mem[1] != 32'(LANES)) begin
      fail($sformatf("%s/%s.hex is missing or not a %0d-lane case", cases, test, LANES));
      finish();
    end
    $display("test %s, core clock %0.3f ns", test, period_ns);

    case (test)
      "workload": test_workload();
      "slots": test_slots();
      "reset_peak": test_reset_peak();
      "map_swap": test_map_swap();
      "order": test_order();
      "stall": test_stall();
      "core_reset": test_core_reset();
      "skew": test_skew();
      "caps": test_caps();
      "resets": test_resets();
      "full_scale": test_full_scale();
      "reload": test_reload();
      default: fail($sformatf("unknown test %s", test));
    endcase
    idle_cycles(20);
    finish();
  end

endmodule
