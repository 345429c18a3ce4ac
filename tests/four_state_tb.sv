// Checks that no control output of the block or of its partitions is unknown once reset has acted.
module four_state_tb;

  localparam int CHANNELS = 16;
  localparam int PARTS = 8;
  localparam int RESET_CYCLES = 16;
  localparam int LOW_FROM_EDGE = 5;       // rising edges after rst_n falls, see below
  localparam int READY_LIMIT = 2000;      // cycles for rpt_ready after reset, sweep included
  localparam int COMMAND_LIMIT = 200;
  localparam realtime HALF_PERIOD = 0.5555ns;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n;                            // unknown until it falls
  logic rpt_valid = 1'b0;
  logic [127:0] rpt_data = '0;
  wire rpt_ready;
  wire rpt_reject_valid;
  wire [27:0] rpt_reject_data;
  wire egr_valid;
  wire [127:0] egr_data;
  wire egr_first;
  wire egr_last;
  wire [15:0] egr_tag;
  wire [3:0] egr_channel;
  wire [3:0] egr_die;
  wire [135:0] scan_out;
  wire [CHANNELS-1:0] cmd_valid;
  wire [63:0] cmd_data [CHANNELS];

  // Channels are idle: every die ready, no sense data outstanding, commands taken at once.
  `define IDLE_CHANNEL(n) \
    .ch``n``_cmd_valid(cmd_valid[n]), .ch``n``_cmd_ready(1'b1), .ch``n``_cmd_data(cmd_data[n]), \
    .ch``n``_sense_valid(1'b0), .ch``n``_sense_data(32'd0), .ch``n``_die_ready(16'hFFFF), \
    .ch``n``_sense_idle(1'b1)

  twill_rdu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (136'd0),
    .scan_out         (scan_out),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_data         (rpt_data),
    .rpt_reject_valid (rpt_reject_valid),
    .rpt_reject_data  (rpt_reject_data),
    .egr_valid        (egr_valid),
    .egr_ready        (1'b1),
    .egr_data         (egr_data),
    .egr_first        (egr_first),
    .egr_last         (egr_last),
    .egr_tag          (egr_tag),
    .egr_channel      (egr_channel),
    .egr_die          (egr_die),
    `IDLE_CHANNEL(0), `IDLE_CHANNEL(1), `IDLE_CHANNEL(2), `IDLE_CHANNEL(3),
    `IDLE_CHANNEL(4), `IDLE_CHANNEL(5), `IDLE_CHANNEL(6), `IDLE_CHANNEL(7),
    `IDLE_CHANNEL(8), `IDLE_CHANNEL(9), `IDLE_CHANNEL(10), `IDLE_CHANNEL(11),
    `IDLE_CHANNEL(12), `IDLE_CHANNEL(13), `IDLE_CHANNEL(14), `IDLE_CHANNEL(15)
  );

  // PARTITION OUTPUTS
  wire [PARTS-1:0] init_done = {dut.u_part7.init_done, dut.u_part6.init_done, dut.u_part5.init_done,
                                dut.u_part4.init_done, dut.u_part3.init_done, dut.u_part2.init_done,
                                dut.u_part1.init_done, dut.u_part0.init_done};
  wire [PARTS-1:0] rej_valid = {dut.u_part7.rej_valid, dut.u_part6.rej_valid, dut.u_part5.rej_valid,
                                dut.u_part4.rej_valid, dut.u_part3.rej_valid, dut.u_part2.rej_valid,
                                dut.u_part1.rej_valid, dut.u_part0.rej_valid};
  wire [PARTS-1:0] part_egr_valid = {dut.u_part7.egr_valid, dut.u_part6.egr_valid, dut.u_part5.egr_valid,
                                     dut.u_part4.egr_valid, dut.u_part3.egr_valid, dut.u_part2.egr_valid,
                                     dut.u_part1.egr_valid, dut.u_part0.egr_valid};

  always #HALF_PERIOD clk = ~clk;

  // CHECKS
  // The outputs that reset holds low must be known and low from the fourth edge after the one that first
  // samples rst_n low, which is the fifth rising edge after the fall here. Once rst_n has risen, every
  // control output must be known in every cycle.
  int edges_in_reset = 0;
  bit released = 1'b0;
  int failures = 0;
  int commands = 0;

  task automatic fail(string what);
    failures++;
    if (failures <= 20)
      $display("FOUR-STATE FAIL at %0t: %s", $realtime, what);
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b0 && edges_in_reset >= LOW_FROM_EDGE) begin
      if (rpt_ready !== 1'b0)
        fail($sformatf("rpt_ready is %b in reset", rpt_ready));
      if (rpt_reject_valid !== 1'b0)
        fail($sformatf("rpt_reject_valid is %b in reset", rpt_reject_valid));
      if (egr_valid !== 1'b0)
        fail($sformatf("egr_valid is %b in reset", egr_valid));
      if (cmd_valid !== '0)
        fail($sformatf("chN_cmd_valid is %b in reset", cmd_valid));
    end
    if (released) begin
      if ($isunknown({rpt_ready, rpt_reject_valid, egr_valid, egr_first, egr_last}))
        fail($sformatf("rpt_ready %b, rpt_reject_valid %b, egr_valid %b, egr_first %b, egr_last %b",
                       rpt_ready, rpt_reject_valid, egr_valid, egr_first, egr_last));
      if ($isunknown(cmd_valid))
        fail($sformatf("chN_cmd_valid (15 to 0) %b", cmd_valid));
      if ($isunknown({init_done, rej_valid, part_egr_valid}))
        fail($sformatf("partitions 7 to 0: init_done %b, rej_valid %b, egr_valid %b",
                       init_done, rej_valid, part_egr_valid));
      commands += $countones(cmd_valid);
    end
  end

  always @(posedge clk)
    if (rst_n === 1'b0)
      edges_in_reset++;

  // PACKETS
  function automatic logic [127:0] failure_report(int tag, int channel, int die);
    logic [127:0] packet = '0;
    packet[125:110] = tag;
    packet[109:106] = channel;
    packet[105:102] = die;
    packet[101:88] = 14'h0123 + tag;
    packet[87:76] = 12'h045;
    packet[75:64] = 12'h010;              // below SOFT_WEIGHT, so a hard retry
    packet[63:58] = 6'd2;
    return packet;
  endfunction

  function automatic logic [127:0] pass_report(int tag, int channel, int die);
    logic [127:0] packet = failure_report(tag, channel, die);
    packet[127:126] = 2'b01;
    return packet;
  endfunction

  function automatic logic [127:0] configuration(logic [7:0] address, logic [31:0] value);
    logic [127:0] packet = '0;
    packet[127:126] = 2'b10;
    packet[119:112] = address;
    packet[31:0] = value;
    return packet;
  endfunction

  task automatic send(logic [127:0] packet);
    rpt_data <= packet;
    rpt_valid <= 1'b1;
    do
      @(posedge clk);
    while (rpt_ready !== 1'b1);
    rpt_valid <= 1'b0;
    rpt_data <= '0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #1ps rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    released = 1'b1;

    for (int cycle = 0; rpt_ready !== 1'b1; cycle++) begin
      if (cycle == READY_LIMIT) begin
        fail($sformatf("rpt_ready did not rise within %0d cycles of reset", READY_LIMIT));
        break;
      end
      @(posedge clk);
    end

    send(configuration(8'h02, 32'd3));
    send(failure_report(1, 0, 3));
    send(failure_report(2, 7, 0));
    send(failure_report(3, 10, 15));
    send(pass_report(4, 15, 8));
    send(failure_report(5, 15, 9));
    send(configuration(8'h80, 32'h0000_FFFF));
    repeat (COMMAND_LIMIT)
      @(posedge clk);

    // A run that gives no command at all has tested little, so it fails too.
    if (commands == 0)
      fail("no sense command left the block after four failure reports");
    if (failures > 0)
      $error("%0d cycles with an unknown or wrong control output", failures);
    else
      $display("FOUR-STATE PASS, %0d command cycles seen", commands);
    $finish;
  end

endmodule
