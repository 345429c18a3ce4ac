// Slot states, aging classes and the two heads of one die.
module die_slots #(
  parameter int SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // report handling
  input  logic [SLOTS-1:0]      ready_set,
  input  logic                  ready_soft,
  input  logic [SLOTS-1:0]      free_set,

  // pick and release
  input  logic                  grant,
  input  logic                  grant_soft,
  input  logic                  sequence_done,
  input  logic                  tick,

  output logic [SLOTS-1:0][1:0] state,

  // heads, one cycle behind the states
  output logic                  hard_valid,
  output logic [SLOTS-1:0]      hard_slot,
  output logic [3:0]            hard_class,     // one-hot
  output logic                  soft_valid,
  output logic [SLOTS-1:0]      soft_slot,
  output logic [3:0]            soft_class,     // one-hot
  output logic                  hard_first      // hard head goes where both are eligible
);

  localparam logic [1:0] FREE     = 2'b00;
  localparam logic [1:0] READY    = 2'b01;
  localparam logic [1:0] WAIT     = 2'b10;
  localparam logic [1:0] SEQUENCE = 2'b11;

  logic [SLOTS-1:0]       soft_kind;
  logic [SLOTS-1:0][1:0]  age_class;
  logic [SLOTS-1:0]       picked;

  assign picked = grant_soft ? soft_slot : hard_slot;

  // SLOT STATES
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n)
        state[k] <= FREE;
      else if (ready_set[k])
        state[k] <= READY;
      else if (free_set[k])
        state[k] <= FREE;
      else if (grant && picked[k])
        state[k] <= grant_soft ? SEQUENCE : WAIT;
      else if (sequence_done && state[k] == SEQUENCE)
        state[k] <= FREE;
    end

    always_ff @(posedge clk) begin
      if (ready_set[k]) begin
        soft_kind[k] <= ready_soft;
        age_class[k] <= 2'd0;
      end else if (tick && state[k] == READY && age_class[k] != 2'd3) begin
        age_class[k] <= age_class[k] + 2'd1;
      end
    end
  end

  // AGE ORDER
  // ordered[i][j], for i < j, is set while slot i turned ready before slot j. A slot that turns ready
  // becomes the youngest.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0][SLOTS-1:0] ordered;        // upper triangle only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0][SLOTS-1:0] older;

  for (genvar i = 0; i < SLOTS; i++) begin : g_row
    for (genvar j = 0; j < SLOTS; j++) begin : g_column
      if (i < j) begin : g_pair
        always_ff @(posedge clk) begin
          if (ready_set[j])
            ordered[i][j] <= 1'b1;
          else if (ready_set[i])
            ordered[i][j] <= 1'b0;
        end

        assign older[i][j] = ordered[i][j];
      end else if (i > j) begin : g_mirror
        assign ordered[i][j] = 1'b0;
        assign older[i][j]   = !ordered[j][i];
      end else begin : g_self
        assign ordered[i][j] = 1'b0;
        assign older[i][j]   = 1'b0;
      end
    end
  end

  // HEADS
  logic [SLOTS-1:0] ready_hard;
  logic [SLOTS-1:0] ready_soft_slots;
  logic [SLOTS-1:0] hard_oldest;
  logic [SLOTS-1:0] soft_oldest;
  logic [3:0]       hard_class_next;
  logic [3:0]       soft_class_next;
  logic             hard_older;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      ready_hard[k]       = (state[k] == READY) && !soft_kind[k];
      ready_soft_slots[k] = (state[k] == READY) && soft_kind[k];
    end

    for (int k = 0; k < SLOTS; k++) begin
      hard_oldest[k] = ready_hard[k];
      soft_oldest[k] = ready_soft_slots[k];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != k) begin
          hard_oldest[k] = hard_oldest[k] && (!ready_hard[j] || older[k][j]);
          soft_oldest[k] = soft_oldest[k] && (!ready_soft_slots[j] || older[k][j]);
        end
      end
    end

    hard_class_next = 4'd0;
    soft_class_next = 4'd0;
    hard_older      = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (hard_oldest[k])
        hard_class_next[age_class[k]] = 1'b1;
      if (soft_oldest[k])
        soft_class_next[age_class[k]] = 1'b1;
      for (int j = 0; j < SLOTS; j++)
        if (hard_oldest[k] && soft_oldest[j] && older[k][j])
          hard_older = 1'b1;
    end
  end

  // A pick clears both heads of its die at once, because the heads computed in the pick cycle still
  // name the picked slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hard_valid <= 1'b0;
      soft_valid <= 1'b0;
    end else begin
      hard_valid <= (|hard_oldest) && !grant;
      soft_valid <= (|soft_oldest) && !grant;
    end
  end

  always_ff @(posedge clk) begin
    hard_slot  <= hard_oldest;
    soft_slot  <= soft_oldest;
    hard_class <= hard_class_next;
    soft_class <= soft_class_next;
    hard_first <= (hard_class_next > soft_class_next) || ((hard_class_next == soft_class_next) && hard_older);
  end

endmodule
