// ============================================================================
// uld_locator.sv : syndrome holding and Berlekamp-Massey iterations
// ============================================================================
module uld_locator
  import uld_pkg::*;
(
  input  logic                   clk,
  input  logic [2:0]             rst_n,
  input  logic [LANES-1:0]       syndrome_valid,
  input  logic [LANES-1:0][5:0]  syndrome_slot,
  input  logic [LANES-1:0][23:0] syndrome_value,
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [3:0][7:0]        lambda,
  output logic [2:0]             lambda_length,
  output logic [1:0]             result_lane,
  output logic [5:0]             result_slot,
  output logic                   mismatch
);

  // ---------------------------------------------------------------- constants
  function automatic logic [7:0][7:0] power_basis(input int power);
    logic [7:0][7:0] basis;
    for (int i = 0; i < 8; i++) begin
      basis[i] = gf_alpha_pow(power * i);
    end
    return basis;
  endfunction

  function automatic logic [7:0] linear_map(input logic [7:0] value, input logic [7:0][7:0] basis);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) result = result ^ basis[i];
    end
    return result;
  endfunction

  localparam logic [7:0][7:0] SQUARE_BASIS = power_basis(2);
  localparam logic [7:0][7:0] FOURTH_BASIS = power_basis(4);

  localparam int HOLD_BITS = 1 + 6 + 24;

  logic [2:0] core_clk;
  assign core_clk = {3{clk}};

  // ---------------------------------------------------------------- holding registers
  logic [LANES-1:0]                held_valid;
  logic [LANES-1:0][5:0]           held_slot;
  logic [LANES-1:0][23:0]          held_syndrome;
  logic [LANES-1:0]                take;
  logic [LANES-1:0]                holding_mismatch;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold

    logic [HOLD_BITS-1:0] holding_next;

    always_comb begin
      if (syndrome_valid[lane]) begin
        holding_next = {1'b1, syndrome_slot[lane], syndrome_value[lane]};
      end else if (take[lane]) begin
        holding_next = {1'b0, held_slot[lane], held_syndrome[lane]};
      end else begin
        holding_next = {held_valid[lane], held_slot[lane], held_syndrome[lane]};
      end
    end

    uld_tmr_reg #(.WIDTH(HOLD_BITS)) holding_q (
      .clk      (core_clk),
      .rst_n    (rst_n),
      .d        (holding_next),
      .q        ({held_valid[lane], held_slot[lane], held_syndrome[lane]}),
      .copies   (),
      .mismatch (holding_mismatch[lane])
    );

  end

  // ---------------------------------------------------------------- state
  // Discrepancy form: discrepancy_q holds the coefficients 2r+1, 2r+3 and 2r+5
  // of Lambda(x)S(x) and theta_q the coefficients 2r+3 and 2r+5 of B(x)S(x), so
  // each iteration is one multiplier deep. B(x) loses no term to the degree 3
  // limit before its product is last used, so the discrepancies match the
  // direct sum exactly.
  logic [1:0]      last_lane;
  logic [1:0]      last_lane_next;
  logic [2:0][7:0] discrepancy;
  logic [2:0][7:0] discrepancy_next;
  logic [1:0][7:0] theta;
  logic [1:0][7:0] theta_next;
  logic [1:0]      lane;
  logic [1:0]      lane_next;
  logic [5:0]      slot;
  logic [5:0]      slot_next;
  logic [2:0]      iteration;
  logic [2:0]      iteration_next;
  logic            done;
  logic            done_next;
  logic [3:0][7:0] lambda_value;
  logic [3:0][7:0] lambda_next;
  logic [1:0][7:0] b_value;
  logic [1:0][7:0] b_next;
  logic [7:0]      gamma;
  logic [7:0]      gamma_next;
  logic [2:0]      length;
  logic [2:0]      length_next;
  logic [10:0]     state_mismatch;

  uld_tmr_reg #(.WIDTH(2)) last_lane_q (
    .clk (core_clk), .rst_n (rst_n), .d (last_lane_next), .q (last_lane),
    .copies (), .mismatch (state_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(24)) discrepancy_q (
    .clk (core_clk), .rst_n (rst_n), .d (discrepancy_next), .q (discrepancy),
    .copies (), .mismatch (state_mismatch[1])
  );

  uld_tmr_reg #(.WIDTH(16)) theta_q (
    .clk (core_clk), .rst_n (rst_n), .d (theta_next), .q (theta),
    .copies (), .mismatch (state_mismatch[10])
  );

  uld_tmr_reg #(.WIDTH(2)) lane_q (
    .clk (core_clk), .rst_n (rst_n), .d (lane_next), .q (lane),
    .copies (), .mismatch (state_mismatch[2])
  );

  uld_tmr_reg #(.WIDTH(6)) slot_q (
    .clk (core_clk), .rst_n (rst_n), .d (slot_next), .q (slot),
    .copies (), .mismatch (state_mismatch[3])
  );

  uld_tmr_reg #(.WIDTH(3)) iteration_q (
    .clk (core_clk), .rst_n (rst_n), .d (iteration_next), .q (iteration),
    .copies (), .mismatch (state_mismatch[4])
  );

  uld_tmr_reg #(.WIDTH(1)) done_q (
    .clk (core_clk), .rst_n (rst_n), .d (done_next), .q (done),
    .copies (), .mismatch (state_mismatch[5])
  );

  uld_tmr_reg #(.WIDTH(32), .RESET_VALUE(32'h0000_0001)) lambda_q (
    .clk (core_clk), .rst_n (rst_n), .d (lambda_next), .q (lambda_value),
    .copies (), .mismatch (state_mismatch[6])
  );

  uld_tmr_reg #(.WIDTH(16)) b_q (
    .clk (core_clk), .rst_n (rst_n), .d (b_next), .q (b_value),
    .copies (), .mismatch (state_mismatch[7])
  );

  uld_tmr_reg #(.WIDTH(8), .RESET_VALUE(8'h01)) gamma_q (
    .clk (core_clk), .rst_n (rst_n), .d (gamma_next), .q (gamma),
    .copies (), .mismatch (state_mismatch[8])
  );

  uld_tmr_reg #(.WIDTH(3)) length_q (
    .clk (core_clk), .rst_n (rst_n), .d (length_next), .q (length),
    .copies (), .mismatch (state_mismatch[9])
  );

  // ---------------------------------------------------------------- round-robin selection
  logic       load;
  logic       pick_found;
  logic [1:0] pick_lane;

  always_comb begin
    pick_found = 1'b0;
    pick_lane  = last_lane;
    for (int step = 1; step <= LANES; step++) begin
      if (!pick_found && held_valid[2'(last_lane + step)]) begin
        pick_found = 1'b1;
        pick_lane  = 2'(last_lane + step);
      end
    end
  end

  assign load = pick_found && (iteration == 3'b000) && (!done || result_ready);

  always_comb begin
    take = '0;
    if (load) take[pick_lane] = 1'b1;
  end

  // ---------------------------------------------------------------- initial values
  logic [7:0] pick_s1;
  logic [7:0] pick_s3;
  logic [7:0] pick_s5;

  assign pick_s1 = held_syndrome[pick_lane][7:0];
  assign pick_s3 = held_syndrome[pick_lane][15:8];
  assign pick_s5 = held_syndrome[pick_lane][23:16];

  // ---------------------------------------------------------------- iteration datapath
  // B0 is always zero and B1 is one only in iteration 0, so neither has a
  // register or a multiplier.
  logic [7:0]      delta;
  logic            update;
  logic [3:0][7:0] lambda_update;
  logic [1:0][7:0] discrepancy_update;

  assign delta = discrepancy[0];

  always_comb begin
    update = (delta != 8'h00)
             && ((iteration[0] && length == 3'd0)
              || (iteration[1] && length <= 3'd1)
              || (iteration[2] && length <= 3'd2));
  end

  always_comb begin
    lambda_update[0] = gf_mul(gamma, lambda_value[0]);
    lambda_update[1] = gf_mul(gamma, lambda_value[1]) ^ ({8{iteration[0]}} & delta);
    lambda_update[2] = gf_mul(gamma, lambda_value[2]) ^ gf_mul(delta, b_value[0]);
    lambda_update[3] = gf_mul(gamma, lambda_value[3]) ^ gf_mul(delta, b_value[1]);
  end

  always_comb begin
    discrepancy_update[0] = gf_mul(gamma, discrepancy[1]) ^ gf_mul(delta, theta[0]);
    discrepancy_update[1] = gf_mul(gamma, discrepancy[2]) ^ gf_mul(delta, theta[1]);
  end

  // ---------------------------------------------------------------- next state
  always_comb begin
    last_lane_next   = last_lane;
    discrepancy_next = discrepancy;
    theta_next       = theta;
    lane_next        = lane;
    slot_next        = slot;
    iteration_next   = {iteration[1:0], 1'b0};
    done_next        = iteration[2] || (done && !result_ready);
    lambda_next      = lambda_value;
    b_next           = b_value;
    gamma_next       = gamma;
    length_next      = length;

    if (load) begin
      last_lane_next   = pick_lane;
      discrepancy_next = {pick_s5, pick_s3, pick_s1};
      theta_next       = {linear_map(pick_s1, FOURTH_BASIS), linear_map(pick_s1, SQUARE_BASIS)};
      lane_next        = pick_lane;
      slot_next        = held_slot[pick_lane];
      iteration_next   = 3'b001;
      lambda_next      = {8'h00, 8'h00, 8'h00, 8'h01};
      b_next           = '0;
      gamma_next       = 8'h01;
      length_next      = 3'd0;
    end else if (iteration != 3'b000) begin
      lambda_next      = lambda_update;
      discrepancy_next = {8'h00, discrepancy_update};
      if (update) begin
        b_next        = {lambda_value[1], lambda_value[0]};
        gamma_next    = delta;
        theta_next[0] = discrepancy[1];
      end else begin
        b_next        = {{7'd0, iteration[0]}, 8'h00};
      end
      if (update && iteration[0]) length_next = 3'd1 - length;
      if (update && iteration[1]) length_next = 3'd3 - length;
      if (update && iteration[2]) length_next = 3'd5 - length;
    end
  end

  // ---------------------------------------------------------------- outputs
  assign result_valid  = done;
  assign lambda        = lambda_value;
  assign lambda_length = length;
  assign result_lane   = lane;
  assign result_slot   = slot;

  // ---------------------------------------------------------------- mismatch
  logic mismatch_any;

  assign mismatch_any = (|holding_mismatch) | (|state_mismatch);

  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk (core_clk), .rst_n (rst_n), .d (mismatch_any), .q (mismatch),
    .copies (), .mismatch ()
  );

endmodule
