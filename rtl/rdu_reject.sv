// Reject merge FIFO at the north end and the broadcast stop that keeps it from overflowing.
module rdu_reject #(
  parameter int REJECT_LATENCY = 6,  // most cycles from bc_valid to rej_valid at a partition
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_enable,     // low while any part of the block is in reset
  input  logic             packet_valid,
  input  logic [7:0]       part_valid,      // 3:0 parts 0, 1, 4, 5 by way of the station, 7:4 parts 2, 3, 6, 7
  input  logic [7:0][27:0] part_data,
  input  logic             spine_valid,
  input  logic [27:0]      spine_data,
  output logic             stop,
  output logic             stop_next,
  output logic             rpt_reject_valid,
  output logic [27:0]      rpt_reject_data
);

  // A packet that leaves the ingress in cycle x reaches a partition in x+2 and
  // its reject is counted in the FIFO by x+5+REJECT_LATENCY at the latest.
  localparam int WINDOW = REJECT_LATENCY + 4;
  localparam int INPUTS = 9;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int FLIGHT_WIDTH = $clog2(WINDOW + 1);
  localparam int RANK_WIDTH = $clog2(INPUTS + 1);
  localparam int SUM_WIDTH = (COUNT_WIDTH > FLIGHT_WIDTH ? COUNT_WIDTH : FLIGHT_WIDTH) + 2;

  logic [INPUTS-1:0]                  arrival_valid;
  logic [INPUTS-1:0][RANK_WIDTH-1:0]  arrival_rank;
  logic [RANK_WIDTH-1:0]              arrivals;
  logic [INPUTS-1:0]                  write_valid;
  logic [INPUTS-1:0][27:0]            write_data;
  logic [INPUTS-1:0][RANK_WIDTH-1:0]  write_rank;
  logic [RANK_WIDTH-1:0]              writes;
  logic [DEPTH-1:0][INDEX_WIDTH-1:0]  distance;
  logic [DEPTH-1:0]                   entry_write;
  logic [DEPTH-1:0][27:0]             entry_data;
  logic [DEPTH-1:0]                   entry_clk;
  logic [DEPTH-1:0][27:0]             entry;
  logic [INDEX_WIDTH-1:0]             head;
  logic [COUNT_WIDTH-1:0]             count;
  logic                               pop;
  logic [WINDOW-1:0]                  window;
  logic [FLIGHT_WIDTH-1:0]            in_flight;
  logic                               reject_valid_q;
  logic [SUM_WIDTH-1:0]               claimed;

  // INPUT REGISTERS
  // Each reject gets its rank among those of the same cycle before the
  // register. Every rank is counted on its own, since a running sum over nine
  // inputs is a long chain.
  assign arrival_valid = {spine_valid, part_valid};

  always_comb begin
    for (int j = 0; j < INPUTS; j++)
      arrival_rank[j] = RANK_WIDTH'($countones(arrival_valid & INPUTS'((1 << j) - 1)));
  end

  assign arrivals = RANK_WIDTH'($countones(arrival_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      writes <= '0;
    end else begin
      write_valid <= arrival_valid;
      writes <= arrivals;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {spine_data, part_data};
    write_rank <= arrival_rank;
  end

  // WRITE SLOTS
  // Every entry keeps its distance from the tail in a register, so a reject of
  // rank r goes to the entry at distance r without an adder in the write cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++)
        distance[e] <= INDEX_WIDTH'(e);
    end else begin
      for (int e = 0; e < DEPTH; e++)
        distance[e] <= distance[e] - INDEX_WIDTH'(writes);
    end
  end

  always_comb begin
    entry_write = '0;
    entry_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int j = 0; j < INPUTS; j++) begin
        if (write_valid[j] && INDEX_WIDTH'(write_rank[j]) == distance[e]) begin
          entry_write[e] = 1'b1;
          entry_data[e] = entry_data[e] | write_data[j];
        end
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : slot
    logic [27:0] word;

    rdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      word <= entry_data[e];
    end

    assign entry[e] = word;
  end

  // POINTERS AND PORT REGISTER
  assign pop = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      reject_valid_q <= 1'b0;
    end else begin
      head <= head + INDEX_WIDTH'(pop);
      count <= count + COUNT_WIDTH'(writes) - COUNT_WIDTH'(pop);
      reject_valid_q <= pop;
    end
  end

  assign rpt_reject_valid = reject_valid_q && port_enable;

  always_ff @(posedge clk) begin
    rpt_reject_data <= entry[head];
  end

  // BROADCAST STOP
  // Every packet counts as a possible reject for WINDOW cycles. The stop rises
  // while the FIFO could not take all of them, plus the packet of this cycle
  // and one more, which is either the next cycle's or a queue read already
  // under way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      in_flight <= '0;
      stop <= 1'b0;
    end else begin
      window <= {window[WINDOW-2:0], packet_valid};
      in_flight <= in_flight + FLIGHT_WIDTH'(packet_valid) - FLIGHT_WIDTH'(window[WINDOW-1]);
      stop <= stop_next;
    end
  end

  assign claimed = SUM_WIDTH'(count) + SUM_WIDTH'(in_flight) + SUM_WIDTH'(packet_valid) + SUM_WIDTH'(1);
  assign stop_next = claimed > SUM_WIDTH'(DEPTH);

`ifndef SYNTHESIS
  // A reject that finds the FIFO full is lost: the partition took longer than
  // REJECT_LATENCY. Checked only after a reset, since the state is random at power-up.
  logic checked;

  initial checked = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checked <= 1'b1;
    else if (checked && SUM_WIDTH'(count) + SUM_WIDTH'(writes) > SUM_WIDTH'(DEPTH))
      $error("rdu_reject: reject FIFO overflow");
  end
`endif

endmodule
