// Soft-map merge of one channel into its two 256x128 map buffers.
module softbit_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // channel sense ports
  input  logic         sense_valid,
  input  logic [31:0]  sense_data,
  input  logic         sense_idle,
  output logic         idle_seen,

  // sense order
  input  logic         order_valid,
  input  logic         order_buffer,
  input  logic [3:0]   order_die,
  input  logic         order_first,
  input  logic         order_last,
  output logic         order_pop,

  // last beat of a sequence
  output logic         done,
  output logic [3:0]   done_die,
  output logic         done_buffer,

  // egress reads of a full buffer
  input  logic         read,
  input  logic         read_buffer,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  // SENSE INPUT REGISTERS
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      idle_q     <= 1'b0;
      idle_seen  <= 1'b0;
    end else begin
      beat_valid <= sense_valid;
      idle_q     <= sense_idle;
      if (idle_q)
        idle_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    beat_data <= sense_data;

  // BEAT POSITION
  // Beats are dropped until the sequencer has been seen idle after reset, because it may still
  // return data of soft senses sent before the reset.
  logic       beat;
  logic [9:0] beat_count;
  logic [1:0] lane;
  logic [7:0] word;
  logic       sense_end;

  assign beat      = beat_valid && idle_seen && order_valid;
  assign lane      = beat_count[1:0];
  assign word      = beat_count[9:2];
  assign sense_end = beat && (beat_count == 10'd1023);
  assign order_pop = sense_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_count <= 10'd0;
    else if (beat)
      beat_count <= beat_count + 10'd1;
  end

  // LANE ASSEMBLY
  logic [2:0][31:0] lanes;

  for (genvar l = 0; l < 3; l++) begin : g_lane
    logic lane_clk;

    rdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat && lane == 2'(l)),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk)
      lanes[l] <= beat_data;
  end

  // READ-MODIFY-WRITE
  // The first sense writes without reading. Later senses read the word on its first beat and write it
  // on its last. Nothing else touches a merging buffer in between, so the read data stay on the macro
  // outputs until the write.
  logic [1:0]        buffer_read;
  logic [1:0]        buffer_write;
  logic [1:0][127:0] buffer_data;
  logic [127:0]      sensed_word;
  logic [127:0]      map_word;
  logic [127:0]      merged_word;

  assign sensed_word = {beat_data, lanes[2], lanes[1], lanes[0]};
  assign map_word    = buffer_data[order_buffer];

  always_comb begin
    if (order_first)
      merged_word = sensed_word;
    else if (order_last)
      merged_word = map_word ^ sensed_word;
    else
      merged_word = map_word & sensed_word;
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_read[b]  = beat && (lane == 2'd0) && !order_first && (order_buffer == 1'(b));
    assign buffer_write[b] = beat && (lane == 2'd3) && (order_buffer == 1'(b));
  end

  // MAP BUFFERS
  logic read_buffer_q;

  always_ff @(posedge clk)
    if (read)
      read_buffer_q <= read_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_map
    logic       egress_read;
    logic       enable;
    logic [7:0] address;

    assign egress_read = read && (read_buffer == 1'(b));
    assign enable      = egress_read || buffer_read[b] || buffer_write[b];
    assign address     = egress_read ? read_address : word;

    rdu_sram_256x128 u_memory (
      .clk        (clk),
      .enable     (enable),
      .write      (buffer_write[b]),
      .address    (address),
      .write_data (merged_word),
      .read_data  (buffer_data[b])
    );
  end

  assign read_data = buffer_data[read_buffer_q];

  // SEQUENCE END
  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= sense_end && order_last;
  end

  always_ff @(posedge clk) begin
    done_die    <= order_die;
    done_buffer <= order_buffer;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++)
        assert (!(read && read_buffer == 1'(b) && (buffer_read[b] || buffer_write[b])))
          else $error("softbit_merge: egress and merge on one buffer");
      assert (!(beat_valid && idle_seen && !order_valid))
        else $error("softbit_merge: sense beat with no soft command outstanding");
    end
  end
`endif

endmodule
