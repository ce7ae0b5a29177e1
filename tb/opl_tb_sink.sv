module opl_tb_sink #(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic [63:0] tdata,
  input  logic [2:0]  tuser,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  import opl_tb_pkg::*;

  int entry [16];                                    // index into expected_slots, per lane and antenna
  int position [16];
  logic [31:0] sum [16];
  longint energy [16];
  int epoch;
  int mismatches;
  longint order_checked;
  logic [31:0] random_bits;

  initial begin
    tready = 1'b0;
    epoch = 0;
    mismatches = 0;
    order_checked = 0;
    random_bits = 32'hC0DE_0000 + 32'(STREAM);
    for (int i = 0; i < 16; i++) begin
      entry[i] = 0;
      position[i] = 0;
      sum[i] = '0;
      energy[i] = 0;
    end
  end

  function automatic void take(int lane, int k, logic [31:0] got);
    int i;
    int a;
    int slot;
    int samples;
    int gain;
    int c;
    int d;
    logic [31:0] expected;
    logic [15:0] got_i;
    logic [15:0] got_q;
    i = 8 * lane + k;
    a = 16 * STREAM + i;
    if (entry[i] >= expected_count) begin
      fail($sformatf("stream %0d antenna %0d (lane %0d k %0d): egress beat with no slot expected", STREAM, a, lane, k));
      return;
    end
    slot = expected_slots[entry[i]];
    samples = slot_samples(slot, k);
    got_i = got[15:0];
    got_q = got[31:16];

    if ((field(slot, F_CHECK) & CHECK_DATA) != 0) begin
      expected = expected_egress(slot, a, position[i], gain);
      if (got != expected) begin
        mismatches++;
        if (position[i] < DELAY)
          fail($sformatf("stream %0d antenna %0d slot %0d: delayed zero %0d of 256 is I %0d Q %0d, expected 0",
                         STREAM, a, slot, position[i], $signed(got_i), $signed(got_q)));
        else begin
          d = field(slot, F_START) + position[i] - DELAY;
          fail($sformatf("stream %0d antenna %0d slot %0d window %0d sample %0d: got I %0d Q %0d, expected I %0d Q %0d (gain %0d)",
                         STREAM, a, slot, d / WIN, d % WIN, $signed(got_i), $signed(got_q),
                         $signed(expected[15:0]), $signed(expected[31:16]), gain));
        end
      end
    end
    sum[i] = checksum_step(sum[i], got);

    if (position[i] >= DELAY) begin
      c = position[i] - DELAY;
      d = field(slot, F_START) + c;
      energy[i] += longint'($signed(got_i)) * longint'($signed(got_i)) + longint'($signed(got_q)) * longint'($signed(got_q));
      if (d % WIN == WIN - 1 || c == samples - 1) begin
        if (d / WIN < MAX_WINDOWS)
          egress_power[a][d / WIN] = int'((energy[i] + (64'd1 << (RECORD_SHIFT - 1))) >>> RECORD_SHIFT);
        energy[i] = 0;
      end
    end

    position[i]++;
    if (position[i] == egress_length(slot, k)) begin
      if ((field(slot, F_CHECK) & CHECK_DATA) != 0 && sum[i] != case_mem[SLOT_TABLE + slot * SLOT_WORDS + F_CHECKSUM + a])
        fail($sformatf("stream %0d antenna %0d slot %0d: egress checksum %08h, model %08h",
                       STREAM, a, slot, sum[i], case_mem[SLOT_TABLE + slot * SLOT_WORDS + F_CHECKSUM + a]));
      entry[i]++;
      position[i] = 0;
      sum[i] = '0;
      energy[i] = 0;
    end
  endfunction

  function automatic int finished();
    int least;
    least = entry[0];
    for (int i = 1; i < 16; i++)
      if (entry[i] < least)
        least = entry[i];
    return least;
  endfunction

  always @(posedge clk) begin
    int entry_before;
    bit open_end;
    random_bits = {random_bits[30:0], random_bits[31] ^ random_bits[21] ^ random_bits[1] ^ random_bits[0]};

    if (epoch != segment_epoch) begin
      epoch = segment_epoch;
      for (int i = 0; i < 16; i++) begin
        entry[i] = 0;
        position[i] = 0;
        sum[i] = '0;
        energy[i] = 0;
      end
      sink_done[STREAM] = 0;
      order_checked = ingress_order_count[STREAM];
    end

    if (tvalid && tready && !core_reset_active) begin
      sink_beats[STREAM]++;

      // the first samples of each antenna's slot egress come from ingress beats, in ingress order
      if (entry[tuser] < expected_count && position[tuser] < slot_samples(expected_slots[entry[tuser]], int'(tuser))) begin
        if (order_checked >= ingress_order_count[STREAM])
          fail($sformatf("stream %0d: egress beat of index %0d ahead of its ingress beat", STREAM, tuser));
        else if (int'(tuser) != ingress_order[STREAM][order_checked % 1024])
          fail($sformatf("stream %0d: egress beat %0d has index %0d, ingress order gives %0d",
                         STREAM, order_checked, tuser, ingress_order[STREAM][order_checked % 1024]));
        order_checked++;
      end

      entry_before = entry[tuser];
      open_end = entry_before < expected_count && field(expected_slots[entry_before], F_OPEN_END) != 0;
      take(0, int'(tuser), tdata[31:0]);
      take(1, int'(tuser), tdata[63:32]);
      sink_done[STREAM] = finished();
      if (tlast != (sink_done[STREAM] > entry_before && !open_end))
        fail($sformatf("stream %0d: egr_tlast %0d on a beat of antenna %0d, expected %0d",
                       STREAM, tlast, tuser, sink_done[STREAM] > entry_before && !open_end));

      // once the drain has left, the slice is idle until its next ingress beat
      if (tlast)
        gate_closed_from[STREAM] = cycle + GATE_SETTLE;
    end

    case (sink_pattern[STREAM])
      PATTERN_RANDOM: tready <= random_bits[3:0] > 1;
      PATTERN_HALF: tready <= random_bits[4];
      PATTERN_STALLED: tready <= 1'b0;
      default: tready <= 1'b1;
    endcase
  end

endmodule
