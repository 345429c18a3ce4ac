// Last successful retry step of each die and block zone, cleared by a sweep after reset.
module shift_history (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       read,
  input  logic       write,
  input  logic [4:0] die,
  input  logic [2:0] zone,
  input  logic [5:0] write_step,

  output logic       entry_valid,   // entry read on the previous edge
  output logic [5:0] entry_step,
  output logic       init_done
);

  logic [7:0]  sweep_address;
  logic        sweep;
  logic        enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // CLEARING SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= 8'd0;
      init_done     <= 1'b0;
    end else if (!init_done) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255)
        init_done <= 1'b1;
    end
  end

  assign sweep = !init_done;

  // MEMORY PORT
  // The sweep owns the port until it ends. Packets are not sent before init_done, so nothing is lost here.
  assign enable       = sweep || read || write;
  assign write_enable = sweep || write;
  assign address      = sweep ? sweep_address : {die, zone};
  assign write_data   = sweep ? 32'd0 : {25'd0, 1'b1, write_step};

  rdu_sram_256x32 u_memory (
    .clk        (clk),
    .enable     (enable),
    .write      (write_enable),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  assign entry_valid = read_data[6];
  assign entry_step  = read_data[5:0];

endmodule
