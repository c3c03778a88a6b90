// ============================================================================
// uld_chien.sv : parallel Chien search over the codeword degrees
// ============================================================================
module uld_chien
  import uld_pkg::*;
#(
  parameter int CHIEN_POSITIONS = 34
) (
  input  logic            clk,
  input  logic [2:0]      rst_n,
  input  logic            scan_en,
  input  logic            frame_valid,
  output logic            frame_ready,
  input  logic [3:0][7:0] lambda,
  input  logic [2:0]      lambda_length,
  input  logic [1:0]      frame_lane,
  input  logic [5:0]      frame_slot,
  output logic            result_valid,
  output logic [2:0]      result_length,
  output logic [1:0]      result_lane,
  output logic [5:0]      result_slot,
  output logic [1:0]      root_count,
  output logic [2:0][2:0] root_cycle,
  output logic [2:0][5:0] root_index,
  output logic            mismatch
);

  // ---------------------------------------------------------------- constants
  localparam int P           = CHIEN_POSITIONS;
  localparam int CYCLES      = (CODE_BITS + P - 1) / P;
  localparam int LAST_VALID  = CODE_BITS - P * (CYCLES - 1);
  localparam int INDEX_BITS  = $clog2(P);

  typedef logic [P-1:0][3:1][7:0] position_basis_t;

  function automatic position_basis_t position_basis();
    position_basis_t basis;
    for (int p = 0; p < P; p++) begin
      for (int i = 1; i <= 3; i++) begin
        basis[p][i] = gf_alpha_pow(-i * p);
      end
    end
    return basis;
  endfunction

  function automatic logic [P-1:0][P-1:0] lower_mask();
    logic [P-1:0][P-1:0] mask;
    for (int p = 0; p < P; p++) begin
      for (int q = 0; q < P; q++) begin
        mask[p][q] = (q < p);
      end
    end
    return mask;
  endfunction

  localparam position_basis_t POSITION_BASIS = position_basis();
  localparam logic [P-1:0][P-1:0] LOWER_MASK = lower_mask();
  localparam logic [3:1][7:0] CYCLE_STEP = {gf_alpha_pow(-3 * P), gf_alpha_pow(-2 * P), gf_alpha_pow(-P)};

  // ---------------------------------------------------------------- clocks
  // Registers hold through the idle gaps, where every next value equals the
  // vote, so a disagreement opens the gates and repairs the copy on the next
  // edge.
  logic       idle;
  logic       ready;
  logic       root_valid;
  logic       done;
  logic       start;
  logic       clock_enable;
  logic [2:0] search_clk;
  logic [9:0] state_mismatch;

  assign start        = frame_valid && ready;
  assign clock_enable = start || !idle || root_valid || done || (|state_mismatch);

  uld_clock_gate u_gate_copy_a (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk[0])
  );

  uld_clock_gate u_gate_copy_b (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk[1])
  );

  uld_clock_gate u_gate_copy_c (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk[2])
  );

  // ---------------------------------------------------------------- state
  // Three stages: evaluation (term_q), registered root flags (root_q) and
  // collection (degree_q). A new frame starts as the previous one leaves
  // evaluation, so frame_info_q moves to result_info_q with its last cycle.
  logic            idle_next;
  logic            ready_next;
  logic [2:0]      cycle;
  logic [2:0]      cycle_next;
  logic [3:0][7:0] term;
  logic [3:0][7:0] term_next;
  logic [10:0]     frame_info;
  logic [10:0]     frame_info_next;
  logic [P-1:0]    root;
  logic [P-1:0]    root_next;
  logic [2:0]      stage_cycle;
  logic            root_valid_next;
  logic [1:0]      count;
  logic [1:0]      count_next;
  logic [2:0][8:0] degree;
  logic [2:0][8:0] degree_next;
  logic [10:0]     result_info;
  logic [10:0]     result_info_next;
  logic            done_next;

  uld_tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) idle_q (
    .clk (search_clk), .rst_n (rst_n), .d (idle_next), .q (idle),
    .copies (), .mismatch (state_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) ready_q (
    .clk (search_clk), .rst_n (rst_n), .d (ready_next), .q (ready),
    .copies (), .mismatch (state_mismatch[1])
  );

  uld_tmr_reg #(.WIDTH(3)) cycle_q (
    .clk (search_clk), .rst_n (rst_n), .d (cycle_next), .q (cycle),
    .copies (), .mismatch (state_mismatch[2])
  );

  uld_tmr_reg #(.WIDTH(32)) term_q (
    .clk (search_clk), .rst_n (rst_n), .d (term_next), .q (term),
    .copies (), .mismatch (state_mismatch[3])
  );

  uld_tmr_reg #(.WIDTH(11)) frame_info_q (
    .clk (search_clk), .rst_n (rst_n), .d (frame_info_next), .q (frame_info),
    .copies (), .mismatch (state_mismatch[4])
  );

  uld_tmr_reg #(.WIDTH(P + 4)) root_q (
    .clk (search_clk), .rst_n (rst_n), .d ({root_valid_next, cycle, root_next}), .q ({root_valid, stage_cycle, root}),
    .copies (), .mismatch (state_mismatch[5])
  );

  uld_tmr_reg #(.WIDTH(2)) count_q (
    .clk (search_clk), .rst_n (rst_n), .d (count_next), .q (count),
    .copies (), .mismatch (state_mismatch[6])
  );

  uld_tmr_reg #(.WIDTH(27)) degree_q (
    .clk (search_clk), .rst_n (rst_n), .d (degree_next), .q (degree),
    .copies (), .mismatch (state_mismatch[7])
  );

  uld_tmr_reg #(.WIDTH(11)) result_info_q (
    .clk (search_clk), .rst_n (rst_n), .d (result_info_next), .q (result_info),
    .copies (), .mismatch (state_mismatch[8])
  );

  uld_tmr_reg #(.WIDTH(1)) done_q (
    .clk (search_clk), .rst_n (rst_n), .d (done_next), .q (done),
    .copies (), .mismatch (state_mismatch[9])
  );

  // ---------------------------------------------------------------- evaluation
  logic last_cycle;

  assign last_cycle = !idle && (cycle == 3'(CYCLES - 1));

  always_comb begin
    for (int p = 0; p < P; p++) begin
      logic [7:0] value;
      value = term[0];
      for (int i = 1; i <= 3; i++) begin
        value = value ^ gf_mul(term[i], POSITION_BASIS[p][i]);
      end
      root_next[p] = !idle && (value == 8'h00) && !(last_cycle && p >= LAST_VALID);
    end
  end

  always_comb begin
    idle_next        = idle;
    cycle_next       = cycle;
    term_next        = term;
    frame_info_next  = frame_info;
    result_info_next = result_info;

    if (!idle) begin
      cycle_next = cycle + 3'd1;
      for (int i = 1; i <= 3; i++) begin
        term_next[i] = gf_mul(term[i], CYCLE_STEP[i]);
      end
    end

    if (last_cycle) begin
      idle_next        = 1'b1;
      result_info_next = frame_info;
    end

    if (start) begin
      idle_next       = 1'b0;
      cycle_next      = '0;
      term_next       = lambda;
      frame_info_next = {lambda_length, frame_lane, frame_slot};
    end
  end

  assign root_valid_next = !idle;
  assign ready_next      = idle_next || (cycle_next == 3'(CYCLES - 1));

  // ---------------------------------------------------------------- root collection
  // Lambda has degree 3 or less and a nonzero constant term, so no cycle
  // and no frame holds more than three roots: first, last and at most one
  // in between. Slots at or above the count are rewritten every cycle and
  // only the first count slots are read. A root is kept as its cycle and
  // index, and the corrector forms the degree, to keep the adder out of this
  // stage.
  logic [P-1:0]          first_hot;
  logic [P-1:0]          last_hot;
  logic [P-1:0]          middle_hot;
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] last_index;
  logic [INDEX_BITS-1:0] middle_index;
  logic                  any_root;
  logic                  single_root;
  logic                  middle_root;
  logic [1:0]            found;
  logic [1:0]            count_base;
  logic [2:0][5:0]       found_index;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      first_hot[p] = root[p] && !(|(root & LOWER_MASK[p]));
      last_hot[p]  = root[p] && !(|(root & ~LOWER_MASK[p] & ~(P'(1) << p)));
    end
  end

  assign middle_hot  = root & ~first_hot & ~last_hot;
  assign any_root    = |root;
  assign single_root = |(first_hot & last_hot);
  assign middle_root = |middle_hot;

  always_comb begin
    first_index  = '0;
    last_index   = '0;
    middle_index = '0;
    for (int p = 0; p < P; p++) begin
      first_index  = first_index  | ({INDEX_BITS{first_hot[p]}}  & INDEX_BITS'(p));
      last_index   = last_index   | ({INDEX_BITS{last_hot[p]}}   & INDEX_BITS'(p));
      middle_index = middle_index | ({INDEX_BITS{middle_hot[p]}} & INDEX_BITS'(p));
    end
  end

  always_comb begin
    if (!any_root)         found = 2'd0;
    else if (single_root)  found = 2'd1;
    else if (!middle_root) found = 2'd2;
    else                   found = 2'd3;
  end

  assign found_index[0] = 6'(first_index);
  assign found_index[1] = 6'(middle_root ? middle_index : last_index);
  assign found_index[2] = 6'(last_index);

  assign count_base = (stage_cycle == 3'd0) ? 2'd0 : count;

  // The clamp only keeps the index inside the array; pick never reaches 3.
  logic [1:0] pick;

  always_comb begin
    count_next  = count;
    degree_next = degree;
    pick        = 2'd0;
    if (root_valid) begin
      for (int k = 0; k < 3; k++) begin
        pick = 2'(k) - count_base;
        if (3'(k) >= 3'(count_base)) degree_next[k] = {stage_cycle, found_index[(pick == 2'd3) ? 2'd2 : pick]};
      end
      count_next = (3'(count_base) + 3'(found) > 3'd3) ? 2'd3 : 2'(count_base + found);
    end
  end

  assign done_next = root_valid && (stage_cycle == 3'(CYCLES - 1));

  // ---------------------------------------------------------------- outputs
  assign frame_ready   = ready;
  assign result_valid  = done;
  assign result_length = result_info[10:8];
  assign result_lane   = result_info[7:6];
  assign result_slot   = result_info[5:0];
  assign root_count    = count;

  for (genvar k = 0; k < 3; k++) begin : g_root
    assign root_cycle[k] = degree[k][8:6];
    assign root_index[k] = degree[k][5:0];
  end

  // ---------------------------------------------------------------- mismatch
  logic mismatch_any;

  assign mismatch_any = |state_mismatch;

  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk ({3{clk}}), .rst_n (rst_n), .d (mismatch_any), .q (mismatch),
    .copies (), .mismatch ()
  );

endmodule
