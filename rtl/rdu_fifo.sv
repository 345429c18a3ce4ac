// Small flop FIFO with a clock gate on every entry.
module rdu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2  // a power of two
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : slot
    logic [WIDTH-1:0] word;

    rdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      word <= push_data;
    end

    assign entry[e] = word;
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];

endmodule
