// Round-robin choice among map sources, one whole map at a time.
module rdu_map_arbiter #(
  parameter int POSITIONS = 4  // a power of two
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [POSITIONS-1:0]         candidate,   // a waiting map that may follow the owner's
  input  logic [POSITIONS-1:0]         head_valid,
  input  logic [POSITIONS-1:0]         head_first,
  input  logic [POSITIONS-1:0]         head_last,
  input  logic                         room,
  output logic [$clog2(POSITIONS)-1:0] select,
  output logic [$clog2(POSITIONS)-1:0] data_select,  // copy of select for the data multiplexer
  output logic                         pop,
  output logic [$clog2(POSITIONS)-1:0] owner,
  output logic                         owner_valid,
  output logic                         in_map
);

  localparam int INDEX_WIDTH = $clog2(POSITIONS);

  logic [INDEX_WIDTH-1:0] queued;
  logic                   queued_valid;
  logic [INDEX_WIDTH-1:0] pointer;
  logic [POSITIONS-1:0]   above;
  logic [INDEX_WIDTH-1:0] choice;
  logic                   choice_valid;
  logic                   start;
  logic [INDEX_WIDTH-1:0] owner_next;
  logic                   owner_valid_next;
  logic                   in_map_next;
  logic [INDEX_WIDTH-1:0] queued_next;
  logic                   queued_valid_next;
  logic [INDEX_WIDTH-1:0] pointer_next;

  // SOURCE OF THIS CYCLE
  // Between maps the queued source goes first. Without one, the owner
  // goes on with its own next map, so a lone source also streams back to back.
  // select is kept in a register of its own, equal to
  // (!in_map && queued_valid) ? queued : owner, and so is data_select, which
  // carries the fan-out of the data multiplexer away from the control paths.
  assign start = !in_map && head_first[select] && (queued_valid || owner_valid);
  assign pop = room && head_valid[select] && (in_map || start);

  // NEXT SOURCE
  // The nearest candidate above the pointer wins, else the lowest one.
  always_comb begin
    for (int p = 0; p < POSITIONS; p++)
      above[p] = candidate[p] && INDEX_WIDTH'(p) > pointer;
  end

  always_comb begin
    choice = '0;
    choice_valid = 1'b0;
    for (int p = POSITIONS - 1; p >= 0; p--) begin
      if (candidate[p]) begin
        choice = INDEX_WIDTH'(p);
        choice_valid = 1'b1;
      end
    end
    for (int p = POSITIONS - 1; p >= 0; p--) begin
      if (above[p])
        choice = INDEX_WIDTH'(p);
    end
  end

  // STATE
  always_comb begin
    owner_next = owner;
    owner_valid_next = owner_valid;
    in_map_next = in_map;
    queued_next = queued;
    queued_valid_next = queued_valid;
    pointer_next = pointer;
    if (pop && start) begin
      owner_next = select;
      owner_valid_next = 1'b1;
      pointer_next = select;
      in_map_next = !head_last[select];
      queued_valid_next = 1'b0;
    end else if (pop && head_last[select]) begin
      in_map_next = 1'b0;
    end
    if (!queued_valid && choice_valid) begin
      queued_next = choice;
      queued_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
      owner_valid <= 1'b0;
      in_map <= 1'b0;
      queued <= '0;
      queued_valid <= 1'b0;
      pointer <= '0;
      select <= '0;
      data_select <= '0;
    end else begin
      owner <= owner_next;
      owner_valid <= owner_valid_next;
      in_map <= in_map_next;
      queued <= queued_next;
      queued_valid <= queued_valid_next;
      pointer <= pointer_next;
      select <= (!in_map_next && queued_valid_next) ? queued_next : owner_next;
      data_select <= (!in_map_next && queued_valid_next) ? queued_next : owner_next;
    end
  end

endmodule
