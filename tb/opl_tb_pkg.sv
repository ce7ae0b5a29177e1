package opl_tb_pkg;

  // CASE FILE LAYOUT
  localparam int CASE_WORDS = 65536;
  localparam logic [31:0] CASE_MAGIC = 32'h4F50_4C43;
  localparam int SLOT_TABLE = 'h100;
  localparam int SLOT_WORDS = 128;
  localparam int MAX_SLOTS = 32;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  localparam int F_SEGMENT = 0;
  localparam int F_SAMPLES = 1;
  localparam int F_START = 2;
  localparam int F_ORDER = 3;
  localparam int F_STIM_BASE = 4;
  localparam int F_GAIN_BASE = 5;
  localparam int F_GAIN_ROWS = 6;
  localparam int F_CTRL = 7;
  localparam int F_MAP = 8;
  localparam int F_CAP_TOTAL = 9;
  localparam int F_CAP_MODULE = 10;
  localparam int F_WEIGHT = 18;
  localparam int F_FLAGS = 34;
  localparam int F_CHECK = 35;
  localparam int F_WINDOWS_END = 36;
  localparam int F_STORE_WINDOW = 37;
  localparam int F_STORE_BASE = 38;
  localparam int F_LEVEL_BASE = 39;
  localparam int F_LEVEL_ROWS = 40;
  localparam int F_FIRST_WINDOW = 41;
  localparam int F_SHORT_INDEX = 42;
  localparam int F_SHORT_SAMPLES = 43;
  localparam int F_OPEN_END = 44;
  localparam int F_STORE_COUNT = 45;
  localparam int F_SAMPLE_BASE = 46;
  localparam int F_ORDER_STREAMS = 47;
  localparam int F_CHECKSUM = 64;

  localparam int ORDER_ROUND_ROBIN = 0;
  localparam int ORDER_PERMUTED = 1;
  localparam int ORDER_BURST = 2;
  localparam int ORDER_WINDOW_BURST = 3;

  localparam int CHECK_DATA = 1;
  localparam int CHECK_CAPS = 2;

  // STREAM COMMANDS
  localparam int COMMAND_SYNC = -1;                  // one beat with tlast, discarded by the slice
  localparam int COMMAND_STALE = -2;                 // stale beats, the last with tlast

  localparam int PATTERN_FULL = 0;
  localparam int PATTERN_SEVEN_OF_EIGHT = 1;
  localparam int PATTERN_RANDOM = 2;
  localparam int PATTERN_STALLED = 3;
  localparam int PATTERN_HALF = 4;                   // egress only, ready in about half the cycles

  // SIZES
  // The bench sizes itself from its own lane count, not from the design's package, because gate-level
  // simulation compiles it against a netlist without that package. The 8-lane build sets OPL_TB_LANES.
`ifdef OPL_TB_LANES
  localparam int LANES = `OPL_TB_LANES;
`else
  localparam int LANES = 16;
`endif
  localparam int WIN = 256 / LANES;
  localparam int WIN_BITS = $clog2(WIN);
  localparam int DELAY = 256;
  localparam int RECORD_SHIFT = 32 + WIN_BITS - 18;  // record = window sum rounded to 18 bits
  localparam int UNITY = 8192;
  localparam int MAX_WINDOWS = 512;
  localparam int MAX_ERRORS_SHOWN = 40;

  // SHARED STATE
  logic [31:0] case_mem [CASE_WORDS];
  longint cycle;
  int error_count;

  int stream_queue [4][64];                          // slot index or command, per stream
  int stream_queue_tail [4];
  int stream_delay [4];                              // idle cycles before a slot's first beat
  int stream_pattern [4];
  int stream_pause_beat [4];                         // slot beat before which the stream pauses once
  int stream_pause_cycles [4];
  int stream_stale_beats [4];                        // length of a stale run before tlast
  int ingress_order [4][1024];                       // antenna index of accepted slot beats, ring
  longint ingress_order_count [4];
  bit stream_abort;
  bit core_reset_active;                             // beats are not judged while the core is in reset
  longint stream_accepted [4];                       // ingress beats accepted

  int expected_slots [64];                           // slot indices expected at egress, in order
  int expected_count;
  int segment_epoch;
  int sink_pattern [4];
  int sink_done [4];                                 // expected slots finished on each stream
  longint sink_beats [4];
  int egress_power [64][MAX_WINDOWS];                // record of the egress samples per window

  // CLOCK GATE MONITORS
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  // After the last real sample has left, a drain may still feed up to WIN pad beats per antenna
  // before its pipeline and record path empty.
  localparam int GATE_SETTLE = 8 * WIN + 32;
  longint gate_closed_from [4] = '{default: NEVER};  // cycle from which a slice's root gate stays shut
  int gate_monitors [5] = '{default: 0};             // root gates found per slice, other gates last

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS_SHOWN)
      $display("ERROR [cycle %0d, %0t] %s", cycle, $time, message);
    else if (error_count == MAX_ERRORS_SHOWN + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  // CASE ACCESS
  function automatic int field(int slot, int index);
    return int'(case_mem[SLOT_TABLE + slot * SLOT_WORDS + index]);
  endfunction

  function automatic logic [15:0] amplitude(int slot, int a, int c);
    logic [31:0] word;
    word = case_mem[field(slot, F_STIM_BASE) + 32 * (c / WIN) + a / 2];
    return a[0] ? word[31:16] : word[15:0];
  endfunction

  // The short antenna index of a slot carries fewer samples, and its beats are left out of the
  // round robin once it has them all. An open-ended slot has no tlast, so it is never drained.
  function automatic int slot_samples(int slot, int k);
    if (field(slot, F_SHORT_INDEX) == k)
      return field(slot, F_SHORT_SAMPLES);
    return field(slot, F_SAMPLES);
  endfunction

  function automatic int slot_beats(int slot);
    return 7 * field(slot, F_SAMPLES) + slot_samples(slot, field(slot, F_SHORT_INDEX));
  endfunction

  function automatic int egress_length(int slot, int k);
    if (field(slot, F_OPEN_END) != 0)
      return slot_samples(slot, k);
    return DELAY + slot_samples(slot, k);
  endfunction

  function automatic logic [31:0] slot_sample(int slot, int a, int c);
    if (field(slot, F_SAMPLE_BASE) != int'(NONE))
      return case_mem[field(slot, F_SAMPLE_BASE) + 64 * c + a];
    return sample(amplitude(slot, a, c), a, field(slot, F_START) + c);
  endfunction

  // antenna index and sample of beat b of a slot on a stream; streams outside the slot's order mask
  // take round robin
  function automatic void slot_beat_place(int slot, int stream, int b, output int k, output int c);
    int short_index;
    int short_samples;
    int rest;
    int order;
    logic [31:0] mask;
    mask = field(slot, F_ORDER_STREAMS);
    order = mask[stream] ? field(slot, F_ORDER) : ORDER_ROUND_ROBIN;
    short_index = field(slot, F_SHORT_INDEX);
    short_samples = field(slot, F_SHORT_SAMPLES);
    if (short_index < 8 && b >= 8 * short_samples) begin
      rest = b - 8 * short_samples;
      c = short_samples + rest / 7;
      k = rest % 7 < short_index ? rest % 7 : rest % 7 + 1;
    end else begin
      k = beat_antenna(order, b);
      c = beat_sample(order, b);
    end
  endfunction

  function automatic int applied_gain(int slot, int a, int window);
    logic [31:0] word;
    if (window < 0 || window >= field(slot, F_GAIN_ROWS))
      return -1;
    word = case_mem[field(slot, F_GAIN_BASE) + 32 * window + a / 2];
    return a[0] ? int'(word[29:16]) : int'(word[13:0]);
  endfunction

  // STIMULUS
  function automatic int cosine(int phase);
    case (phase & 15)
      0: return 32767;
      1: return 30273;
      2: return 23170;
      3: return 12539;
      4: return 0;
      5: return -12539;
      6: return -23170;
      7: return -30273;
      8: return -32767;
      9: return -30273;
      10: return -23170;
      11: return -12539;
      12: return 0;
      13: return 12539;
      14: return 23170;
      default: return 30273;
    endcase
  endfunction

  // sample d of chip antenna a, {Q, I}
  function automatic logic [31:0] sample(logic [15:0] code, int a, int d);
    int m;
    int i;
    int q;
    int phase;
    logic [31:0] hash;
    m = int'(code[14:0]);
    if (code[15]) begin
      hash = (32'(d) * 32'h9E37 + 32'(a) * 32'h7F4B) >> 7;
      i = hash[0] ? -m - 1 : m;
      q = hash[1] ? -m - 1 : m;
    end else begin
      phase = (d * (2 * (a % 4) + 1) + a) & 15;
      i = (m * cosine(phase)) >>> 15;
      q = (m * cosine(phase + 12)) >>> 15;
    end
    return {q[15:0], i[15:0]};
  endfunction

  function automatic int beat_antenna(int order, int b);
    case (order)
      ORDER_PERMUTED: return permutation((b / 8) % 8, b % 8);
      ORDER_BURST: return (b % (16 * WIN)) / (2 * WIN);
      ORDER_WINDOW_BURST: return (b % (8 * WIN)) / WIN;
      default: return b % 8;
    endcase
  endfunction

  function automatic int beat_sample(int order, int b);
    case (order)
      ORDER_BURST: return 2 * WIN * (b / (16 * WIN)) + (b % (16 * WIN)) % (2 * WIN);
      ORDER_WINDOW_BURST: return WIN * (b / (8 * WIN)) + b % WIN;
      default: return b / 8;
    endcase
  endfunction

  function automatic int permutation(int row, int position);
    logic [23:0] table_row;
    case (row)
      0: table_row = {3'd4, 3'd1, 3'd7, 3'd2, 3'd5, 3'd0, 3'd6, 3'd3};
      1: table_row = {3'd3, 3'd6, 3'd1, 3'd4, 3'd2, 3'd7, 3'd0, 3'd5};
      2: table_row = {3'd2, 3'd5, 3'd3, 3'd0, 3'd6, 3'd1, 3'd4, 3'd7};
      3: table_row = {3'd7, 3'd5, 3'd3, 3'd1, 3'd6, 3'd4, 3'd2, 3'd0};
      4: table_row = {3'd4, 3'd2, 3'd5, 3'd7, 3'd0, 3'd3, 3'd1, 3'd6};
      5: table_row = {3'd6, 3'd4, 3'd0, 3'd3, 3'd1, 3'd5, 3'd7, 3'd2};
      6: table_row = {3'd1, 3'd0, 3'd2, 3'd5, 3'd7, 3'd6, 3'd3, 3'd4};
      default: table_row = {3'd3, 3'd7, 3'd0, 3'd6, 3'd4, 3'd2, 3'd5, 3'd1};
    endcase
    return int'(table_row[3 * position +: 3]);
  endfunction

  // GAIN STAGE REFERENCE
  function automatic int ramp(int previous, int current, int position);
    return (WIN * previous + (position + 1) * (current - previous)) >>> WIN_BITS;
  endfunction

  function automatic logic [15:0] scale(logic [15:0] x, int gain);
    longint product;
    longint y;
    product = longint'($signed(x)) * longint'(gain) + 4096;
    y = product >>> 13;
    if (y > 32767)
      y = 32767;
    if (y < -32768)
      y = -32768;
    return y[15:0];
  endfunction

  // egress sample at position pos of a slot's egress for chip antenna a, {Q, I}; gain reports the gain used
  function automatic logic [31:0] expected_egress(int slot, int a, int pos, output int gain);
    int c;
    int d;
    int window;
    int previous;
    int current;
    logic [31:0] x;
    gain = 0;
    if (pos < DELAY)
      return 32'h0;
    c = pos - DELAY;
    d = field(slot, F_START) + c;
    window = d / WIN;
    x = slot_sample(slot, a, c);
    if (field(slot, F_CTRL) & 2) begin
      gain = UNITY;
    end else begin
      current = applied_gain(slot, a, window);
      previous = window > 0 ? applied_gain(slot, a, window - 1) : current;
      if (current < 0 || previous < 0) begin
        fail($sformatf("case has no applied gain for antenna %0d window %0d", a, window));
        current = UNITY;
        previous = UNITY;
      end
      gain = ramp(previous, current, d % WIN);
    end
    return {scale(x[31:16], gain), scale(x[15:0], gain)};
  endfunction

  function automatic logic [31:0] checksum_step(logic [31:0] sum, logic [31:0] value);
    return sum * 31 + value;
  endfunction

endpackage
