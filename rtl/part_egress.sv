// Drains finished soft maps of both channels to the spine, one 128-bit beat a cycle.
module part_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // owner of a map buffer
  input  logic              map_start,
  input  logic              map_start_channel,
  input  logic              map_start_buffer,
  input  logic [15:0]       map_start_tag,
  input  logic [3:0]        map_start_die,

  // finished maps
  input  logic [1:0]        map_done,
  input  logic [1:0]        map_done_buffer,

  // buffer drained
  output logic              map_free,
  output logic              map_free_channel,
  output logic              map_free_buffer,

  // map buffer reads
  output logic [1:0]        read,
  output logic              read_buffer,
  output logic [7:0]        read_address,
  input  logic [1:0][127:0] read_data,

  // spine port
  output logic              egr_valid,
  input  logic              egr_ready,
  output logic [127:0]      egr_data,
  output logic              egr_first,
  output logic              egr_last,
  output logic [15:0]       egr_tag,
  output logic [3:0]        egr_die,
  output logic              egr_channel
);

  // MAP OWNERS
  logic [1:0][1:0][15:0] owner_tag;
  logic [1:0][1:0][3:0]  owner_die;

  always_ff @(posedge clk) begin
    if (map_start) begin
      owner_tag[map_start_channel][map_start_buffer] <= map_start_tag;
      owner_die[map_start_channel][map_start_buffer] <= map_start_die;
    end
  end

  // FULL BUFFERS
  logic [1:0][1:0] full;
  logic [1:0]      older;               // buffer that finished first, where both are full
  logic            active;
  logic            current_channel;
  logic            current_buffer;
  logic [7:0]      current_word;
  logic            issue;
  logic            map_end;

  assign map_end = issue && (current_word == 8'd255);

  for (genvar c = 0; c < 2; c++) begin : g_full
    logic [1:0] draining;
    logic       other_stays;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign draining[b] = map_end && current_channel == 1'(c) && current_buffer == 1'(b);
    end

    assign other_stays = full[c][!map_done_buffer[c]] && !draining[!map_done_buffer[c]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[c]  <= 2'b00;
        older[c] <= 1'b0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (map_done[c] && map_done_buffer[c] == 1'(b))
            full[c][b] <= 1'b1;
          else if (draining[b])
            full[c][b] <= 1'b0;
        end
        // A map that finishes beside a waiting one is the younger of the two, so older is written on
        // every finish, not only when the other buffer is empty.
        if (map_done[c])
          older[c] <= other_stays ? !map_done_buffer[c] : map_done_buffer[c];
      end
    end
  end

  // NEXT MAP
  logic [1:0][1:0] waiting;
  logic [1:0]      channel_waiting;
  logic [1:0]      channel_buffer;
  logic            last_channel;
  logic            next_channel;
  logic            next_buffer;
  logic            next_valid;

  for (genvar c = 0; c < 2; c++) begin : g_next
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign waiting[c][b] = full[c][b] && !(active && current_channel == 1'(c) && current_buffer == 1'(b));
    end
    assign channel_waiting[c] = |waiting[c];
    assign channel_buffer[c]  = (&waiting[c]) ? older[c] : waiting[c][1];
  end

  assign next_valid   = |channel_waiting;
  assign next_channel = (&channel_waiting) ? !last_channel : channel_waiting[1];
  assign next_buffer  = channel_buffer[next_channel];

  // READ ISSUE
  // At most three beats are held (port register and two skid entries), counting the read in flight,
  // so a read is issued without looking at egr_ready.
  logic       landing;
  logic       skid_valid;
  logic       skid_full;
  logic [2:0] held;

  assign held  = 3'(egr_valid) + 3'(skid_valid) + 3'(skid_full) + 3'(landing);
  assign issue = active && (held <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      last_channel <= 1'b1;
    end else if (!active || map_end) begin
      active <= next_valid;
      if (next_valid)
        last_channel <= next_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (!active || map_end) begin
      current_channel <= next_channel;
      current_buffer  <= next_buffer;
      current_word    <= 8'd0;
    end else if (issue) begin
      current_word <= current_word + 8'd1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_read
    assign read[c] = issue && (current_channel == 1'(c));
  end
  assign read_buffer  = current_buffer;
  assign read_address = current_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      map_free <= 1'b0;
    else
      map_free <= map_end;
  end

  always_ff @(posedge clk) begin
    map_free_channel <= current_channel;
    map_free_buffer  <= current_buffer;
  end

  // READ STAGE
  logic        landing_channel;
  logic        landing_first;
  logic        landing_last;
  logic [15:0] landing_tag;
  logic [3:0]  landing_die;

  always_ff @(posedge clk) begin
    if (!rst_n)
      landing <= 1'b0;
    else
      landing <= issue;
  end

  always_ff @(posedge clk) begin
    landing_channel <= current_channel;
    landing_first   <= (current_word == 8'd0);
    landing_last    <= (current_word == 8'd255);
    landing_tag     <= owner_tag[current_channel][current_buffer];
    landing_die     <= owner_die[current_channel][current_buffer];
  end

  // SKID BUFFER
  // egr_ready only enables loads and moves pointers, so the late port input reaches no data mux.
  logic [150:0] landing_beat;
  logic [150:0] skid_head;
  logic         output_free;
  logic         skid_push;
  logic         skid_pop;
  logic         output_load;
  logic         output_clk;

  assign landing_beat = {read_data[landing_channel], landing_first, landing_last, landing_tag, landing_die, landing_channel};
  assign output_free  = !egr_valid || egr_ready;
  assign output_load  = output_free && (skid_valid || landing);
  assign skid_pop     = output_free && skid_valid;
  assign skid_push    = landing && (skid_valid || !output_free);

  register_fifo #(
    .WIDTH (151),
    .DEPTH (2),
    .GATED (1'b1)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (skid_push),
    .push_data (landing_beat),
    .pop       (skid_pop),
    .not_empty (skid_valid),
    .full      (skid_full),
    .head      (skid_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      egr_valid <= 1'b0;
    else if (output_free)
      egr_valid <= skid_valid || landing;
  end

  rdu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    {egr_data, egr_first, egr_last, egr_tag, egr_die, egr_channel} <= skid_valid ? skid_head : landing_beat;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 2; c++)
        assert (!(map_done[c] && full[c][map_done_buffer[c]]))
          else $error("part_egress: map finished into a full buffer");
    end
  end
`endif

endmodule
