// ============================================================================
// uld_gated_tmr_reg.sv : triplicated register behind per-copy clock gates
// ============================================================================
module uld_gated_tmr_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic [2:0]       clk,
  input  logic [2:0]       rst_n,
  input  logic             test_enable,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic [2:0][WIDTH-1:0] copies,
  output logic             mismatch
);

  logic [WIDTH-1:0] copy_a;
  logic [WIDTH-1:0] copy_b;
  logic [WIDTH-1:0] copy_c;
  logic             clock_enable;
  logic [2:0]       gated_clk;

  // A disagreement opens every gate, so an upset copy is rewritten from the
  // vote on the next clock, as in an ungated register. d must hold the
  // voted value whenever enable is low.
  assign clock_enable = enable || mismatch;

  // ---------------------------------------------------------------- gates
  uld_clock_gate u_gate_copy_a (
    .clk         (clk[0]),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk[0])
  );

  uld_clock_gate u_gate_copy_b (
    .clk         (clk[1]),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk[1])
  );

  uld_clock_gate u_gate_copy_c (
    .clk         (clk[2]),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk[2])
  );

  // ---------------------------------------------------------------- copies
  always_ff @(posedge gated_clk[0] or negedge rst_n[0]) begin
    if (!rst_n[0]) copy_a <= RESET_VALUE;
    else           copy_a <= d;
  end

  always_ff @(posedge gated_clk[1] or negedge rst_n[1]) begin
    if (!rst_n[1]) copy_b <= RESET_VALUE;
    else           copy_b <= d;
  end

  always_ff @(posedge gated_clk[2] or negedge rst_n[2]) begin
    if (!rst_n[2]) copy_c <= RESET_VALUE;
    else           copy_c <= d;
  end

  assign copies[0] = copy_a;
  assign copies[1] = copy_b;
  assign copies[2] = copy_c;

  // ---------------------------------------------------------------- vote
  assign q        = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);
  assign mismatch = |((copy_a ^ copy_b) | (copy_b ^ copy_c));

endmodule
