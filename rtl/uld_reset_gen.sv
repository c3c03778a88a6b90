// ============================================================================
// uld_reset_gen.sv : core reset synchronizers and injection gates
// ============================================================================
module uld_reset_gen
  import uld_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  input  logic                       inject_fire,
  input  logic [4:0]                 inject_unit,
  input  logic [1:0]                 inject_copy,
  output logic [CORE_UNITS-1:0][2:0] unit_rst_n
);

  // ---------------------------------------------------------------- synchronizers
  logic [2:0] core_rst_n;

  uld_reset_sync u_reset_sync_copy_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n[0])
  );

  uld_reset_sync u_reset_sync_copy_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n[1])
  );

  uld_reset_sync u_reset_sync_copy_c (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n[2])
  );

  // ---------------------------------------------------------------- injection decode
  logic [CORE_UNITS-1:0] target_copy_a;
  logic [CORE_UNITS-1:0] target_copy_b;
  logic [CORE_UNITS-1:0] target_copy_c;

  for (genvar unit = 0; unit < CORE_UNITS; unit++) begin : g_target
    assign target_copy_a[unit] = inject_fire && inject_unit == 5'(unit) && inject_copy == 2'd0;
    assign target_copy_b[unit] = inject_fire && inject_unit == 5'(unit) && inject_copy == 2'd1;
    assign target_copy_c[unit] = inject_fire && inject_unit == 5'(unit) && inject_copy == 2'd2;
  end

  // ---------------------------------------------------------------- injection gate registers
  // One plain register per copy, in that copy's own reset tree, so that the
  // gate input is a clean register output. These are per-copy cells like the
  // synchronizers and are not voted.
  logic [CORE_UNITS-1:0] inject_gate_copy_a;
  logic [CORE_UNITS-1:0] inject_gate_copy_b;
  logic [CORE_UNITS-1:0] inject_gate_copy_c;

  always_ff @(posedge clk or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) inject_gate_copy_a <= '0;
    else                inject_gate_copy_a <= target_copy_a;
  end

  always_ff @(posedge clk or negedge core_rst_n[1]) begin
    if (!core_rst_n[1]) inject_gate_copy_b <= '0;
    else                inject_gate_copy_b <= target_copy_b;
  end

  always_ff @(posedge clk or negedge core_rst_n[2]) begin
    if (!core_rst_n[2]) inject_gate_copy_c <= '0;
    else                inject_gate_copy_c <= target_copy_c;
  end

  // ---------------------------------------------------------------- unit release registers
  // Each unit and copy takes its reset from a register of its own, which the
  // placer puts among that unit's registers. The copy's reset asserts it at
  // once and releases it on the next edge, so every unit leaves reset on the
  // same edge, one cycle after the synchronizer. Only these few registers
  // see the long reset net, and each unit's reset tree stays local. An
  // injection clears the register for one cycle.
  logic [CORE_UNITS-1:0] release_copy_a;
  logic [CORE_UNITS-1:0] release_copy_b;
  logic [CORE_UNITS-1:0] release_copy_c;

  always_ff @(posedge clk or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) release_copy_a <= '0;
    else                release_copy_a <= ~inject_gate_copy_a;
  end

  always_ff @(posedge clk or negedge core_rst_n[1]) begin
    if (!core_rst_n[1]) release_copy_b <= '0;
    else                release_copy_b <= ~inject_gate_copy_b;
  end

  always_ff @(posedge clk or negedge core_rst_n[2]) begin
    if (!core_rst_n[2]) release_copy_c <= '0;
    else                release_copy_c <= ~inject_gate_copy_c;
  end

  // ---------------------------------------------------------------- unit resets
  // The release registers shift with the chains, so shifting holds every
  // unit out of reset. rst_n still reaches them through the synchronizers'
  // bypass, and only the three synchronizers load the pin.
  for (genvar unit = 0; unit < CORE_UNITS; unit++) begin : g_unit
    assign unit_rst_n[unit][0] = release_copy_a[unit] | scan_en;
    assign unit_rst_n[unit][1] = release_copy_b[unit] | scan_en;
    assign unit_rst_n[unit][2] = release_copy_c[unit] | scan_en;
  end

endmodule
