// Small first-in first-out queue held in flops.
module register_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0            // one clock gate per entry
) (
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,      // clock-gate test enable, unused without GATED
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             not_empty,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign not_empty = (count != '0);
  assign full      = (count == COUNT_BITS'(DEPTH));

  // The pointers never pass DEPTH - 1, so the last entry also stands for the values above it.
  always_comb begin
    head = entries[DEPTH-1];
    for (int i = 0; i < DEPTH - 1; i++)
      if (read_pointer == POINTER_BITS'(i))
        head = entries[i];
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    assign entries[i] = value;

    if (GATED) begin : g_gated
      logic entry_clk;

      rdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == POINTER_BITS'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        value <= push_data;
    end else begin : g_plain
      always_ff @(posedge clk)
        if (push && write_pointer == POINTER_BITS'(i))
          value <= push_data;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full && !pop)) else $error("register_fifo: push while full");
      assert (!(pop && !not_empty)) else $error("register_fifo: pop while empty");
    end
  end
`endif

endmodule
