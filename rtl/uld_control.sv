// ============================================================================
// uld_control.sv : AHB-Lite slave, registers and core resets
// ============================================================================
module uld_control
  import uld_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       hsel,
  input  logic [11:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic [31:0]                hrdata,
  output logic                       hreadyout,
  output logic                       hresp,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  output logic [CORE_UNITS-1:0][2:0] unit_rst_n,
  input  logic [UNIT_REGS-1:0]       unit_mismatch,
  output logic [LANES-1:0]           lane_enable,
  output logic                       scrub_enable,
  output logic [3:0]                 lock_confirm,
  output logic [3:0]                 miss_limit,
  output logic [LANES-1:0]           sram_inject_arm,
  output logic [31:0]                sram_inject_mask,
  input  logic [LANES-1:0]           sram_inject_done,
  input  logic [LANES-1:0]           lane_locked,
  input  logic [LANES-1:0]           buffer_ready,
  input  logic [LANES-1:0]           sync_loss,
  input  logic [LANES-1:0]           frame_received,
  input  logic [LANES-1:0]           frame_dropped,
  input  logic [LANES-1:0]           bch_done,
  input  logic [LANES-1:0][1:0]      bch_bits,
  input  logic [LANES-1:0]           bch_uncorrectable,
  input  logic [LANES-1:0][1:0]      buffer_secded_single,
  input  logic [LANES-1:0][1:0]      buffer_secded_double,
  input  logic [1:0]                 readout_secded_lane,
  input  logic [1:0]                 readout_secded_single,
  input  logic [1:0]                 readout_secded_double,
  input  logic                       delivered_uncorrectable,
  output logic                       uncorrectable_error
);

  // ---------------------------------------------------------------- crossing
  logic [2:0]  request_copies;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [2:0]  acknowledge_copies;
  logic [2:0]  core_ready_copies;
  logic [31:0] response_data;
  logic        response_error;
  logic [2:0]  ahb_mismatch_copies;

  // ---------------------------------------------------------------- injection
  logic        inject_fire;
  logic [4:0]  inject_unit;
  logic [1:0]  inject_copy;

  // ---------------------------------------------------------------- AHB-Lite slave
  uld_ahb_slave u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .request_copies     (request_copies),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_copies (acknowledge_copies),
    .core_ready_copies  (core_ready_copies),
    .response_data      (response_data),
    .response_error     (response_error),
    .mismatch_copies    (ahb_mismatch_copies)
  );

  // ---------------------------------------------------------------- registers
  uld_regs u_regs (
    .clk                     (clk),
    .rst_n                   (unit_rst_n[UNIT_REGS]),
    .request_copies          (request_copies),
    .request_address         (request_address),
    .request_write           (request_write),
    .request_data            (request_data),
    .acknowledge_copies      (acknowledge_copies),
    .core_ready_copies       (core_ready_copies),
    .response_data           (response_data),
    .response_error          (response_error),
    .ahb_mismatch_copies     (ahb_mismatch_copies),
    .unit_mismatch           (unit_mismatch),
    .lane_enable             (lane_enable),
    .scrub_enable            (scrub_enable),
    .lock_confirm            (lock_confirm),
    .miss_limit              (miss_limit),
    .sram_inject_arm         (sram_inject_arm),
    .sram_inject_mask        (sram_inject_mask),
    .sram_inject_done        (sram_inject_done),
    .inject_fire             (inject_fire),
    .inject_unit             (inject_unit),
    .inject_copy             (inject_copy),
    .lane_locked             (lane_locked),
    .buffer_ready            (buffer_ready),
    .sync_loss               (sync_loss),
    .frame_received          (frame_received),
    .frame_dropped           (frame_dropped),
    .bch_done                (bch_done),
    .bch_bits                (bch_bits),
    .bch_uncorrectable       (bch_uncorrectable),
    .buffer_secded_single    (buffer_secded_single),
    .buffer_secded_double    (buffer_secded_double),
    .readout_secded_lane     (readout_secded_lane),
    .readout_secded_single   (readout_secded_single),
    .readout_secded_double   (readout_secded_double),
    .delivered_uncorrectable (delivered_uncorrectable),
    .uncorrectable_error     (uncorrectable_error)
  );

  // ---------------------------------------------------------------- core resets
  uld_reset_gen u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .inject_fire (inject_fire),
    .inject_unit (inject_unit),
    .inject_copy (inject_copy),
    .unit_rst_n  (unit_rst_n)
  );

endmodule
