// North port register and report queue, with a bypass while the queue is empty.
module rdu_ingress (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           port_enable,    // low while any part of the block is in reset
  input  logic           init_done,
  input  logic           stop,
  input  logic           stop_next,
  input  logic           rpt_valid,
  output logic           rpt_ready,
  input  logic [127:0]   rpt_data,
  output logic           packet_valid,
  output logic [127:102] packet_header,
  output logic [15:0]    packet_value,
  output logic [127:0]   bc_data
);

  localparam int ENTRIES = 256;
  localparam int READY_MARGIN = 16;

  logic         ready_q;
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_clk;
  logic [7:0]   head;
  logic [7:0]   tail;
  logic [8:0]   count;
  logic [8:0]   count_next;
  logic         read_pending;
  logic         read_select;
  logic         header_select;
  logic         read_now;
  logic         write_now;
  logic         bypass_now;
  logic         port_moves;
  logic         port_valid_next;
  logic         ready_next;
  logic [127:0] queue_data;
  logic [127:0] packet_data;
  logic [7:0]   queue_address;
  logic         bc_clk;

  // PORT REGISTER (EDGE 0)
  assign rpt_ready = ready_q && port_enable;

  rdu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rpt_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= rpt_data;
  end

  // QUEUE ACCESS
  // The macros are single-port, so the queue makes one access a cycle. It pops
  // in every cycle but one that follows a pop while a packet waits in the port
  // register, so pushes and pops alternate while reports keep arriving.
  assign read_now = count != '0 && !stop && !(read_pending && port_valid);
  assign bypass_now = port_valid && count == '0 && !read_pending && !stop;
  assign write_now = port_valid && !bypass_now && !read_now;
  assign port_moves = bypass_now || write_now;
  assign queue_address = write_now ? tail : head;

  rdu_sram_256x64 u_queue_low (
    .clk        (clk),
    .enable     (read_now || write_now),
    .write      (write_now),
    .address    (queue_address),
    .write_data (port_data[63:0]),
    .read_data  (queue_data[63:0])
  );

  rdu_sram_256x64 u_queue_high (
    .clk        (clk),
    .enable     (read_now || write_now),
    .write      (write_now),
    .address    (queue_address),
    .write_data (port_data[127:64]),
    .read_data  (queue_data[127:64])
  );

  assign count_next = count + 9'(write_now) - 9'(read_now);
  assign port_valid_next = rpt_ready ? rpt_valid : port_valid && !port_moves;

  // READY
  // The port may take a packet only where the packet before it can leave the
  // port register in the next cycle, that is, where no queue read can be due.
  assign ready_next = init_done
                   && count_next <= 9'(ENTRIES - READY_MARGIN)
                   && !(port_valid_next && count_next != '0 && !read_now && !stop_next);

  always_ff @(posedge clk) begin
    read_select <= read_now;
    header_select <= read_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
      read_pending <= 1'b0;
    end else begin
      ready_q <= ready_next;
      port_valid <= port_valid_next;
      if (write_now)
        tail <= tail + 1'b1;
      if (read_now)
        head <= head + 1'b1;
      count <= count_next;
      read_pending <= read_now;
    end
  end

  // BYPASS REGISTER (EDGE 1)
  // read_select and header_select are copies of read_pending. The first takes
  // the fan-out of the 128-bit data select, the second that of the fields the
  // decode reads, so neither load sits on the control paths.
  assign packet_valid = bypass_now || read_pending;
  assign packet_data = read_select ? queue_data : port_data;
  assign packet_header = header_select ? queue_data[127:102] : port_data[127:102];
  assign packet_value = header_select ? queue_data[15:0] : port_data[15:0];

  rdu_clock_gate u_bc_gate (
    .clk         (clk),
    .enable      (packet_valid),
    .test_enable (scan_en),
    .gated_clk   (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_data <= packet_data;
  end

endmodule
