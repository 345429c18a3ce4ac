// Top level of Twill-RDU: eight partitions around the spine.
module twill_rdu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [135:0] scan_in,       // 0 to 7 the spine's chains, 8 + 16p + c chain c of part p
  output logic [135:0] scan_out,

  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic [127:0] rpt_data,
  output logic         rpt_reject_valid,
  output logic [27:0]  rpt_reject_data,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic         egr_first,
  output logic         egr_last,
  output logic [15:0]  egr_tag,
  output logic [3:0]   egr_channel,
  output logic [3:0]   egr_die,

  output logic         ch0_cmd_valid,
  input  logic         ch0_cmd_ready,
  output logic [63:0]  ch0_cmd_data,
  input  logic         ch0_sense_valid,
  input  logic [31:0]  ch0_sense_data,
  input  logic [15:0]  ch0_die_ready,
  input  logic         ch0_sense_idle,

  output logic         ch1_cmd_valid,
  input  logic         ch1_cmd_ready,
  output logic [63:0]  ch1_cmd_data,
  input  logic         ch1_sense_valid,
  input  logic [31:0]  ch1_sense_data,
  input  logic [15:0]  ch1_die_ready,
  input  logic         ch1_sense_idle,

  output logic         ch2_cmd_valid,
  input  logic         ch2_cmd_ready,
  output logic [63:0]  ch2_cmd_data,
  input  logic         ch2_sense_valid,
  input  logic [31:0]  ch2_sense_data,
  input  logic [15:0]  ch2_die_ready,
  input  logic         ch2_sense_idle,

  output logic         ch3_cmd_valid,
  input  logic         ch3_cmd_ready,
  output logic [63:0]  ch3_cmd_data,
  input  logic         ch3_sense_valid,
  input  logic [31:0]  ch3_sense_data,
  input  logic [15:0]  ch3_die_ready,
  input  logic         ch3_sense_idle,

  output logic         ch4_cmd_valid,
  input  logic         ch4_cmd_ready,
  output logic [63:0]  ch4_cmd_data,
  input  logic         ch4_sense_valid,
  input  logic [31:0]  ch4_sense_data,
  input  logic [15:0]  ch4_die_ready,
  input  logic         ch4_sense_idle,

  output logic         ch5_cmd_valid,
  input  logic         ch5_cmd_ready,
  output logic [63:0]  ch5_cmd_data,
  input  logic         ch5_sense_valid,
  input  logic [31:0]  ch5_sense_data,
  input  logic [15:0]  ch5_die_ready,
  input  logic         ch5_sense_idle,

  output logic         ch6_cmd_valid,
  input  logic         ch6_cmd_ready,
  output logic [63:0]  ch6_cmd_data,
  input  logic         ch6_sense_valid,
  input  logic [31:0]  ch6_sense_data,
  input  logic [15:0]  ch6_die_ready,
  input  logic         ch6_sense_idle,

  output logic         ch7_cmd_valid,
  input  logic         ch7_cmd_ready,
  output logic [63:0]  ch7_cmd_data,
  input  logic         ch7_sense_valid,
  input  logic [31:0]  ch7_sense_data,
  input  logic [15:0]  ch7_die_ready,
  input  logic         ch7_sense_idle,

  output logic         ch8_cmd_valid,
  input  logic         ch8_cmd_ready,
  output logic [63:0]  ch8_cmd_data,
  input  logic         ch8_sense_valid,
  input  logic [31:0]  ch8_sense_data,
  input  logic [15:0]  ch8_die_ready,
  input  logic         ch8_sense_idle,

  output logic         ch9_cmd_valid,
  input  logic         ch9_cmd_ready,
  output logic [63:0]  ch9_cmd_data,
  input  logic         ch9_sense_valid,
  input  logic [31:0]  ch9_sense_data,
  input  logic [15:0]  ch9_die_ready,
  input  logic         ch9_sense_idle,

  output logic         ch10_cmd_valid,
  input  logic         ch10_cmd_ready,
  output logic [63:0]  ch10_cmd_data,
  input  logic         ch10_sense_valid,
  input  logic [31:0]  ch10_sense_data,
  input  logic [15:0]  ch10_die_ready,
  input  logic         ch10_sense_idle,

  output logic         ch11_cmd_valid,
  input  logic         ch11_cmd_ready,
  output logic [63:0]  ch11_cmd_data,
  input  logic         ch11_sense_valid,
  input  logic [31:0]  ch11_sense_data,
  input  logic [15:0]  ch11_die_ready,
  input  logic         ch11_sense_idle,

  output logic         ch12_cmd_valid,
  input  logic         ch12_cmd_ready,
  output logic [63:0]  ch12_cmd_data,
  input  logic         ch12_sense_valid,
  input  logic [31:0]  ch12_sense_data,
  input  logic [15:0]  ch12_die_ready,
  input  logic         ch12_sense_idle,

  output logic         ch13_cmd_valid,
  input  logic         ch13_cmd_ready,
  output logic [63:0]  ch13_cmd_data,
  input  logic         ch13_sense_valid,
  input  logic [31:0]  ch13_sense_data,
  input  logic [15:0]  ch13_die_ready,
  input  logic         ch13_sense_idle,

  output logic         ch14_cmd_valid,
  input  logic         ch14_cmd_ready,
  output logic [63:0]  ch14_cmd_data,
  input  logic         ch14_sense_valid,
  input  logic [31:0]  ch14_sense_data,
  input  logic [15:0]  ch14_die_ready,
  input  logic         ch14_sense_idle,

  output logic         ch15_cmd_valid,
  input  logic         ch15_cmd_ready,
  output logic [63:0]  ch15_cmd_data,
  input  logic         ch15_sense_valid,
  input  logic [31:0]  ch15_sense_data,
  input  logic [15:0]  ch15_die_ready,
  input  logic         ch15_sense_idle
);

  logic                reset_n_sync;
  logic [2:0]          reset_stage;
  logic                reset_north_n;
  logic                reset_middle_n;
  logic                reset_south_n;
  logic                part_rst_n;
  logic                reset_released;
  logic                ports_open;

  logic                stop;
  logic                stop_next;
  logic                packet_valid;
  logic [127:102]      packet_header;
  logic [15:0]         packet_value;
  logic [127:0]        edge1_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]        edge1_packet;         // bit 57 is replaced by the disabled-channel flag
  /* verilator lint_on UNUSEDSIGNAL */
  logic                edge1_disabled;
  logic [7:0]          edge1_valid;
  logic                spine_reject_valid;
  logic [27:0]         spine_reject_data;
  logic [127:0]        bc_data;
  logic [7:0]          bc_valid;

  logic [7:0]          rej_valid;
  logic [7:0][27:0]    rej_data;
  logic [3:0]          forwarded_valid;
  logic [3:0][27:0]    forwarded_data;

  logic [7:0]          part_egr_valid;
  logic [7:0]          part_egr_ready;
  logic [7:0][127:0]   part_egr_data;
  logic [7:0]          part_egr_first;
  logic [7:0]          part_egr_last;
  logic [7:0][15:0]    part_egr_tag;
  logic [7:0][3:0]     part_egr_die;
  logic [7:0]          part_egr_channel;
  logic                chain_valid;
  logic [153:0]        chain_word;
  logic                chain_credit;
  logic [3:0]          upstream_request;

  logic [7:0]          init_done;
  logic                init_done_middle;
  logic                init_done_north;

  // The spine's own chains are stitched after placement. Until then their
  // inputs are read by nothing and their outputs are tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]          spine_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign spine_scan_in = scan_in[7:0];
  assign scan_out[7:0] = '0;

  // RESET
  // The partitions leave reset two cycles before the spine, so the spine never
  // sees an init_done left over from before the reset. The ports close with the
  // synchronized reset, before any unit is reset, and open again only when the
  // last stage of the reset pipeline has been released.
  rdu_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (reset_n_sync)
  );

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[1:0], reset_n_sync};
    reset_north_n <= reset_stage[2];
    reset_middle_n <= reset_stage[2];
    reset_south_n <= reset_stage[2];
    reset_released <= &reset_stage && reset_north_n && reset_middle_n && reset_south_n;
  end

  assign ports_open = reset_n_sync && reset_released;

  // NORTH END
  always_ff @(posedge clk) begin
    if (!reset_north_n)
      init_done_north <= 1'b0;
    else
      init_done_north <= init_done_middle;
  end

  rdu_ingress u_ingress (
    .clk           (clk),
    .rst_n         (reset_north_n),
    .scan_en       (scan_en),
    .port_enable   (ports_open),
    .init_done     (init_done_north),
    .stop          (stop),
    .stop_next     (stop_next),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .packet_valid  (packet_valid),
    .packet_header (packet_header),
    .packet_value  (packet_value),
    .bc_data       (edge1_packet)
  );

  rdu_config u_config (
    .clk           (clk),
    .rst_n         (reset_north_n),
    .packet_valid  (packet_valid),
    .packet_header (packet_header),
    .packet_value  (packet_value),
    .part_valid    (edge1_valid),
    .part_disabled (edge1_disabled),
    .reject_valid  (spine_reject_valid),
    .reject_data   (spine_reject_data)
  );

  assign edge1_data = {edge1_packet[127:58], edge1_disabled, edge1_packet[56:0]};

  rdu_reject u_reject (
    .clk              (clk),
    .rst_n            (reset_north_n),
    .scan_en          (scan_en),
    .port_enable      (ports_open),
    .packet_valid     (packet_valid),
    .part_valid       ({rej_valid[7], rej_valid[6], rej_valid[3], rej_valid[2], forwarded_valid}),
    .part_data        ({rej_data[7], rej_data[6], rej_data[3], rej_data[2], forwarded_data}),
    .spine_valid      (spine_reject_valid),
    .spine_data       (spine_reject_data),
    .stop             (stop),
    .stop_next        (stop_next),
    .rpt_reject_valid (rpt_reject_valid),
    .rpt_reject_data  (rpt_reject_data)
  );

  // MIDDLE STATION
  rdu_spine_station u_station (
    .clk              (clk),
    .rst_n            (reset_middle_n),
    .scan_en          (scan_en),
    .part_reset_n     (reset_stage[0]),
    .part_rst_n       (part_rst_n),
    .bc_data_in       (edge1_data),
    .bc_valid_in      (edge1_valid),
    .bc_data          (bc_data),
    .bc_valid         (bc_valid),
    .part_egr_valid   ({part_egr_valid[7], part_egr_valid[6], part_egr_valid[3], part_egr_valid[2]}),
    .part_egr_ready   ({part_egr_ready[7], part_egr_ready[6], part_egr_ready[3], part_egr_ready[2]}),
    .part_egr_data    ({part_egr_data[7], part_egr_data[6], part_egr_data[3], part_egr_data[2]}),
    .part_egr_first   ({part_egr_first[7], part_egr_first[6], part_egr_first[3], part_egr_first[2]}),
    .part_egr_last    ({part_egr_last[7], part_egr_last[6], part_egr_last[3], part_egr_last[2]}),
    .part_egr_tag     ({part_egr_tag[7], part_egr_tag[6], part_egr_tag[3], part_egr_tag[2]}),
    .part_egr_die     ({part_egr_die[7], part_egr_die[6], part_egr_die[3], part_egr_die[2]}),
    .part_egr_channel ({part_egr_channel[7], part_egr_channel[6], part_egr_channel[3], part_egr_channel[2]}),
    .chain_valid      (chain_valid),
    .chain_word       (chain_word),
    .chain_credit     (chain_credit),
    .upstream_request (upstream_request),
    .rej_valid_in     ({rej_valid[5], rej_valid[4], rej_valid[1], rej_valid[0]}),
    .rej_data_in      ({rej_data[5], rej_data[4], rej_data[1], rej_data[0]}),
    .rej_valid_out    (forwarded_valid),
    .rej_data_out     (forwarded_data),
    .init_done_in     (init_done),
    .init_done        (init_done_middle)
  );

  // SOUTH END
  rdu_egress u_egress (
    .clk              (clk),
    .rst_n            (reset_south_n),
    .scan_en          (scan_en),
    .port_enable      (ports_open),
    .part_egr_valid   ({part_egr_valid[5], part_egr_valid[4], part_egr_valid[1], part_egr_valid[0]}),
    .part_egr_ready   ({part_egr_ready[5], part_egr_ready[4], part_egr_ready[1], part_egr_ready[0]}),
    .part_egr_data    ({part_egr_data[5], part_egr_data[4], part_egr_data[1], part_egr_data[0]}),
    .part_egr_first   ({part_egr_first[5], part_egr_first[4], part_egr_first[1], part_egr_first[0]}),
    .part_egr_last    ({part_egr_last[5], part_egr_last[4], part_egr_last[1], part_egr_last[0]}),
    .part_egr_tag     ({part_egr_tag[5], part_egr_tag[4], part_egr_tag[1], part_egr_tag[0]}),
    .part_egr_die     ({part_egr_die[5], part_egr_die[4], part_egr_die[1], part_egr_die[0]}),
    .part_egr_channel ({part_egr_channel[5], part_egr_channel[4], part_egr_channel[1], part_egr_channel[0]}),
    .chain_valid      (chain_valid),
    .chain_word       (chain_word),
    .chain_credit     (chain_credit),
    .upstream_request (upstream_request),
    .egr_valid        (egr_valid),
    .egr_ready        (egr_ready),
    .egr_data         (egr_data),
    .egr_first        (egr_first),
    .egr_last         (egr_last),
    .egr_tag          (egr_tag),
    .egr_channel      (egr_channel),
    .egr_die          (egr_die)
  );

  // PARTITIONS
  // Part p serves channels 2p and 2p+1. Parts 0 to 3 form the west column
  // from the south and parts 4 to 7 the east column.
  rdu_part u_part0 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:8]),
    .scan_out        (scan_out[23:8]),
    .bc_valid        (bc_valid[0]),
    .bc_data         (bc_data),
    .rej_valid       (rej_valid[0]),
    .rej_data        (rej_data[0]),
    .egr_valid       (part_egr_valid[0]),
    .egr_ready       (part_egr_ready[0]),
    .egr_data        (part_egr_data[0]),
    .egr_first       (part_egr_first[0]),
    .egr_last        (part_egr_last[0]),
    .egr_tag         (part_egr_tag[0]),
    .egr_die         (part_egr_die[0]),
    .egr_channel     (part_egr_channel[0]),
    .init_done       (init_done[0]),
    .ch0_cmd_valid   (ch0_cmd_valid),
    .ch0_cmd_ready   (ch0_cmd_ready),
    .ch0_cmd_data    (ch0_cmd_data),
    .ch0_sense_valid (ch0_sense_valid),
    .ch0_sense_data  (ch0_sense_data),
    .ch0_die_ready   (ch0_die_ready),
    .ch0_sense_idle  (ch0_sense_idle),
    .ch1_cmd_valid   (ch1_cmd_valid),
    .ch1_cmd_ready   (ch1_cmd_ready),
    .ch1_cmd_data    (ch1_cmd_data),
    .ch1_sense_valid (ch1_sense_valid),
    .ch1_sense_data  (ch1_sense_data),
    .ch1_die_ready   (ch1_die_ready),
    .ch1_sense_idle  (ch1_sense_idle)
  );

  rdu_part u_part1 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:24]),
    .scan_out        (scan_out[39:24]),
    .bc_valid        (bc_valid[1]),
    .bc_data         (bc_data),
    .rej_valid       (rej_valid[1]),
    .rej_data        (rej_data[1]),
    .egr_valid       (part_egr_valid[1]),
    .egr_ready       (part_egr_ready[1]),
    .egr_data        (part_egr_data[1]),
    .egr_first       (part_egr_first[1]),
    .egr_last        (part_egr_last[1]),
    .egr_tag         (part_egr_tag[1]),
    .egr_die         (part_egr_die[1]),
    .egr_channel     (part_egr_channel[1]),
    .init_done       (init_done[1]),
    .ch0_cmd_valid   (ch2_cmd_valid),
    .ch0_cmd_ready   (ch2_cmd_ready),
    .ch0_cmd_data    (ch2_cmd_data),
    .ch0_sense_valid (ch2_sense_valid),
    .ch0_sense_data  (ch2_sense_data),
    .ch0_die_ready   (ch2_die_ready),
    .ch0_sense_idle  (ch2_sense_idle),
    .ch1_cmd_valid   (ch3_cmd_valid),
    .ch1_cmd_ready   (ch3_cmd_ready),
    .ch1_cmd_data    (ch3_cmd_data),
    .ch1_sense_valid (ch3_sense_valid),
    .ch1_sense_data  (ch3_sense_data),
    .ch1_die_ready   (ch3_die_ready),
    .ch1_sense_idle  (ch3_sense_idle)
  );

  rdu_part u_part2 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:40]),
    .scan_out        (scan_out[55:40]),
    .bc_valid        (bc_valid[2]),
    .bc_data         (bc_data),
    .rej_valid       (rej_valid[2]),
    .rej_data        (rej_data[2]),
    .egr_valid       (part_egr_valid[2]),
    .egr_ready       (part_egr_ready[2]),
    .egr_data        (part_egr_data[2]),
    .egr_first       (part_egr_first[2]),
    .egr_last        (part_egr_last[2]),
    .egr_tag         (part_egr_tag[2]),
    .egr_die         (part_egr_die[2]),
    .egr_channel     (part_egr_channel[2]),
    .init_done       (init_done[2]),
    .ch0_cmd_valid   (ch4_cmd_valid),
    .ch0_cmd_ready   (ch4_cmd_ready),
    .ch0_cmd_data    (ch4_cmd_data),
    .ch0_sense_valid (ch4_sense_valid),
    .ch0_sense_data  (ch4_sense_data),
    .ch0_die_ready   (ch4_die_ready),
    .ch0_sense_idle  (ch4_sense_idle),
    .ch1_cmd_valid   (ch5_cmd_valid),
    .ch1_cmd_ready   (ch5_cmd_ready),
    .ch1_cmd_data    (ch5_cmd_data),
    .ch1_sense_valid (ch5_sense_valid),
    .ch1_sense_data  (ch5_sense_data),
    .ch1_die_ready   (ch5_die_ready),
    .ch1_sense_idle  (ch5_sense_idle)
  );

  rdu_part u_part3 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[71:56]),
    .scan_out        (scan_out[71:56]),
    .bc_valid        (bc_valid[3]),
    .bc_data         (bc_data),
    .rej_valid       (rej_valid[3]),
    .rej_data        (rej_data[3]),
    .egr_valid       (part_egr_valid[3]),
    .egr_ready       (part_egr_ready[3]),
    .egr_data        (part_egr_data[3]),
    .egr_first       (part_egr_first[3]),
    .egr_last        (part_egr_last[3]),
    .egr_tag         (part_egr_tag[3]),
    .egr_die         (part_egr_die[3]),
    .egr_channel     (part_egr_channel[3]),
    .init_done       (init_done[3]),
    .ch0_cmd_valid   (ch6_cmd_valid),
    .ch0_cmd_ready   (ch6_cmd_ready),
    .ch0_cmd_data    (ch6_cmd_data),
    .ch0_sense_valid (ch6_sense_valid),
    .ch0_sense_data  (ch6_sense_data),
    .ch0_die_ready   (ch6_die_ready),
    .ch0_sense_idle  (ch6_sense_idle),
    .ch1_cmd_valid   (ch7_cmd_valid),
    .ch1_cmd_ready   (ch7_cmd_ready),
    .ch1_cmd_data    (ch7_cmd_data),
    .ch1_sense_valid (ch7_sense_valid),
    .ch1_sense_data  (ch7_sense_data),
    .ch1_die_ready   (ch7_die_ready),
    .ch1_sense_idle  (ch7_sense_idle)
  );

  rdu_part u_part4 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[87:72]),
    .scan_out        (scan_out[87:72]),
    .bc_valid        (bc_valid[4]),
    .bc_data         (bc_data),
    .rej_valid       (rej_valid[4]),
    .rej_data        (rej_data[4]),
    .egr_valid       (part_egr_valid[4]),
    .egr_ready       (part_egr_ready[4]),
    .egr_data        (part_egr_data[4]),
    .egr_first       (part_egr_first[4]),
    .egr_last        (part_egr_last[4]),
    .egr_tag         (part_egr_tag[4]),
    .egr_die         (part_egr_die[4]),
    .egr_channel     (part_egr_channel[4]),
    .init_done       (init_done[4]),
    .ch0_cmd_valid   (ch8_cmd_valid),
    .ch0_cmd_ready   (ch8_cmd_ready),
    .ch0_cmd_data    (ch8_cmd_data),
    .ch0_sense_valid (ch8_sense_valid),
    .ch0_sense_data  (ch8_sense_data),
    .ch0_die_ready   (ch8_die_ready),
    .ch0_sense_idle  (ch8_sense_idle),
    .ch1_cmd_valid   (ch9_cmd_valid),
    .ch1_cmd_ready   (ch9_cmd_ready),
    .ch1_cmd_data    (ch9_cmd_data),
    .ch1_sense_valid (ch9_sense_valid),
    .ch1_sense_data  (ch9_sense_data),
    .ch1_die_ready   (ch9_die_ready),
    .ch1_sense_idle  (ch9_sense_idle)
  );

  rdu_part u_part5 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[103:88]),
    .scan_out        (scan_out[103:88]),
    .bc_valid        (bc_valid[5]),
    .bc_data         (bc_data),
    .rej_valid       (rej_valid[5]),
    .rej_data        (rej_data[5]),
    .egr_valid       (part_egr_valid[5]),
    .egr_ready       (part_egr_ready[5]),
    .egr_data        (part_egr_data[5]),
    .egr_first       (part_egr_first[5]),
    .egr_last        (part_egr_last[5]),
    .egr_tag         (part_egr_tag[5]),
    .egr_die         (part_egr_die[5]),
    .egr_channel     (part_egr_channel[5]),
    .init_done       (init_done[5]),
    .ch0_cmd_valid   (ch10_cmd_valid),
    .ch0_cmd_ready   (ch10_cmd_ready),
    .ch0_cmd_data    (ch10_cmd_data),
    .ch0_sense_valid (ch10_sense_valid),
    .ch0_sense_data  (ch10_sense_data),
    .ch0_die_ready   (ch10_die_ready),
    .ch0_sense_idle  (ch10_sense_idle),
    .ch1_cmd_valid   (ch11_cmd_valid),
    .ch1_cmd_ready   (ch11_cmd_ready),
    .ch1_cmd_data    (ch11_cmd_data),
    .ch1_sense_valid (ch11_sense_valid),
    .ch1_sense_data  (ch11_sense_data),
    .ch1_die_ready   (ch11_die_ready),
    .ch1_sense_idle  (ch11_sense_idle)
  );

  rdu_part u_part6 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[119:104]),
    .scan_out        (scan_out[119:104]),
    .bc_valid        (bc_valid[6]),
    .bc_data         (bc_data),
    .rej_valid       (rej_valid[6]),
    .rej_data        (rej_data[6]),
    .egr_valid       (part_egr_valid[6]),
    .egr_ready       (part_egr_ready[6]),
    .egr_data        (part_egr_data[6]),
    .egr_first       (part_egr_first[6]),
    .egr_last        (part_egr_last[6]),
    .egr_tag         (part_egr_tag[6]),
    .egr_die         (part_egr_die[6]),
    .egr_channel     (part_egr_channel[6]),
    .init_done       (init_done[6]),
    .ch0_cmd_valid   (ch12_cmd_valid),
    .ch0_cmd_ready   (ch12_cmd_ready),
    .ch0_cmd_data    (ch12_cmd_data),
    .ch0_sense_valid (ch12_sense_valid),
    .ch0_sense_data  (ch12_sense_data),
    .ch0_die_ready   (ch12_die_ready),
    .ch0_sense_idle  (ch12_sense_idle),
    .ch1_cmd_valid   (ch13_cmd_valid),
    .ch1_cmd_ready   (ch13_cmd_ready),
    .ch1_cmd_data    (ch13_cmd_data),
    .ch1_sense_valid (ch13_sense_valid),
    .ch1_sense_data  (ch13_sense_data),
    .ch1_die_ready   (ch13_die_ready),
    .ch1_sense_idle  (ch13_sense_idle)
  );

  rdu_part u_part7 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[135:120]),
    .scan_out        (scan_out[135:120]),
    .bc_valid        (bc_valid[7]),
    .bc_data         (bc_data),
    .rej_valid       (rej_valid[7]),
    .rej_data        (rej_data[7]),
    .egr_valid       (part_egr_valid[7]),
    .egr_ready       (part_egr_ready[7]),
    .egr_data        (part_egr_data[7]),
    .egr_first       (part_egr_first[7]),
    .egr_last        (part_egr_last[7]),
    .egr_tag         (part_egr_tag[7]),
    .egr_die         (part_egr_die[7]),
    .egr_channel     (part_egr_channel[7]),
    .init_done       (init_done[7]),
    .ch0_cmd_valid   (ch14_cmd_valid),
    .ch0_cmd_ready   (ch14_cmd_ready),
    .ch0_cmd_data    (ch14_cmd_data),
    .ch0_sense_valid (ch14_sense_valid),
    .ch0_sense_data  (ch14_sense_data),
    .ch0_die_ready   (ch14_die_ready),
    .ch0_sense_idle  (ch14_sense_idle),
    .ch1_cmd_valid   (ch15_cmd_valid),
    .ch1_cmd_ready   (ch15_cmd_ready),
    .ch1_cmd_data    (ch15_cmd_data),
    .ch1_sense_valid (ch15_sense_valid),
    .ch1_sense_data  (ch15_sense_data),
    .ch1_die_ready   (ch15_die_ready),
    .ch1_sense_idle  (ch15_sense_idle)
  );

endmodule
