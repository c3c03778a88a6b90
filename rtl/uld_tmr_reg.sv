// ============================================================================
// uld_tmr_reg.sv : triplicated register with voter and mismatch flag
// ============================================================================
module uld_tmr_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic [2:0]       clk,
  input  logic [2:0]       rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic [2:0][WIDTH-1:0] copies,
  output logic             mismatch
);

  logic [WIDTH-1:0] copy_a;
  logic [WIDTH-1:0] copy_b;
  logic [WIDTH-1:0] copy_c;

  always_ff @(posedge clk[0] or negedge rst_n[0]) begin
    if (!rst_n[0]) copy_a <= RESET_VALUE;
    else           copy_a <= d;
  end

  always_ff @(posedge clk[1] or negedge rst_n[1]) begin
    if (!rst_n[1]) copy_b <= RESET_VALUE;
    else           copy_b <= d;
  end

  always_ff @(posedge clk[2] or negedge rst_n[2]) begin
    if (!rst_n[2]) copy_c <= RESET_VALUE;
    else           copy_c <= d;
  end

  // raw copies, for crossings that synchronize each copy apart
  assign copies[0] = copy_a;
  assign copies[1] = copy_b;
  assign copies[2] = copy_c;

  // vote
  assign q        = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);
  assign mismatch = |((copy_a ^ copy_b) | (copy_b ^ copy_c));

endmodule
