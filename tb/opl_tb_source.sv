module opl_tb_source #(
  parameter int STREAM = 0
) (
  input  logic        clk,
  output logic [63:0] tdata,
  output logic [2:0]  tuser,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  import opl_tb_pkg::*;

  int head;
  int command;                                       // slot index or command in progress
  bit active;
  int beat;
  int beats;
  int wait_cycles;
  bit presented;
  int phase;
  logic [31:0] random_bits;

  initial begin
    tdata = '0;
    tuser = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    head = 0;
    command = 0;
    active = 1'b0;
    beat = 0;
    beats = 0;
    wait_cycles = 0;
    presented = 1'b0;
    phase = 0;
    random_bits = 32'h1234_5678 + 32'(STREAM);
  end

  function automatic logic [67:0] slot_beat(int slot, int b);
    int k;
    int c;
    bit last;
    logic [31:0] lane0;
    logic [31:0] lane1;
    slot_beat_place(slot, STREAM, b, k, c);
    lane0 = slot_sample(slot, 16 * STREAM + k, c);
    lane1 = slot_sample(slot, 16 * STREAM + 8 + k, c);
    last = b == slot_beats(slot) - 1 && field(slot, F_OPEN_END) == 0;
    return {last, 3'(k), lane1, lane0};
  endfunction

  always @(posedge clk) begin
    random_bits = {random_bits[30:0], random_bits[31] ^ random_bits[21] ^ random_bits[1] ^ random_bits[0]};
    phase = (phase + 1) % 8;

    if (stream_abort) begin
      head = stream_queue_tail[STREAM];
      active = 1'b0;
      presented = 1'b0;
      tvalid <= 1'b0;
      tlast <= 1'b0;
    end else begin
      if (presented && tready && !core_reset_active) begin
        presented = 1'b0;
        stream_accepted[STREAM]++;
        if (command >= 0) begin
          ingress_order[STREAM][ingress_order_count[STREAM] % 1024] = int'(tuser);
          ingress_order_count[STREAM]++;
        end
        beat++;
        if (beat == beats)
          active = 1'b0;
      end

      if (!active && head != stream_queue_tail[STREAM]) begin
        command = stream_queue[STREAM][head % 64];
        head++;
        active = 1'b1;
        beat = 0;
        if (command == COMMAND_SYNC) begin
          beats = 1;
          wait_cycles = 0;
        end else if (command == COMMAND_STALE) begin
          beats = stream_stale_beats[STREAM];
          wait_cycles = 0;
        end else begin
          beats = slot_beats(command);
          wait_cycles = stream_delay[STREAM];
        end
      end

      if (!presented) begin
        if (active && command >= 0 && beat == stream_pause_beat[STREAM] && stream_pause_cycles[STREAM] > 0) begin
          wait_cycles = stream_pause_cycles[STREAM];
          stream_pause_cycles[STREAM] = 0;
        end
        if (active && wait_cycles > 0) begin
          wait_cycles--;
          tvalid <= 1'b0;
        end else if (active && (stream_pattern[STREAM] == PATTERN_FULL
                                || (stream_pattern[STREAM] == PATTERN_SEVEN_OF_EIGHT && phase != 7)
                                || (stream_pattern[STREAM] == PATTERN_RANDOM && random_bits[2:0] != 0))) begin
          presented = 1'b1;
          tvalid <= 1'b1;
          if (command == COMMAND_SYNC) begin
            tdata <= {random_bits, ~random_bits};
            tuser <= 3'd0;
            tlast <= 1'b1;
          end else if (command == COMMAND_STALE) begin
            tdata <= {random_bits, random_bits ^ 32'h5A5A_0F0F};
            tuser <= 3'(beat);
            tlast <= beat == beats - 1;
          end else begin
            {tlast, tuser, tdata} <= slot_beat(command, beat);
          end
        end else begin
          tvalid <= 1'b0;
          tlast <= 1'b0;
        end
      end
    end

    // an offered beat may open the slice's root gate
    if (presented)
      gate_closed_from[STREAM] = NEVER;
  end

endmodule
