// ============================================================================
// uplink_decoder.sv : triple-redundant uplink decoder partition
// ============================================================================
module uplink_decoder
  import uld_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] elink_data,
  output logic [63:0] agg_data,
  output logic        agg_valid,
  output logic        agg_last,
  input  logic        agg_ready,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        uncorrectable_error,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------- resets and configuration
  logic [CORE_UNITS-1:0][2:0] unit_rst_n;
  logic [UNIT_REGS-1:0]       unit_mismatch;

  logic [LANES-1:0]           lane_enable;
  logic                       scrub_enable;
  logic [3:0]                 lock_confirm;
  logic [3:0]                 miss_limit;
  logic [LANES-1:0]           sram_inject_arm;
  logic [31:0]                sram_inject_mask;
  logic [LANES-1:0]           sram_inject_done;

  // ---------------------------------------------------------------- lane events
  logic [LANES-1:0]           lane_locked;
  logic [LANES-1:0]           sync_loss;
  logic [LANES-1:0]           frame_received;
  logic [LANES-1:0]           frame_dropped;
  logic [LANES-1:0]           buffer_ready;
  logic [LANES-1:0]           bch_done;
  logic [LANES-1:0][1:0]      bch_bits;
  logic [LANES-1:0]           bch_uncorrectable;
  logic [LANES-1:0][1:0]      buffer_secded_single;
  logic [LANES-1:0][1:0]      buffer_secded_double;
  logic [1:0]                 readout_secded_lane;
  logic [1:0]                 readout_secded_single;
  logic [1:0]                 readout_secded_double;
  logic                       delivered_uncorrectable;

  // ---------------------------------------------------------------- syndromes to the shared decoder
  logic [LANES-1:0]           syndrome_valid;
  logic [LANES-1:0][5:0]      syndrome_slot;
  logic [LANES-1:0][23:0]     syndrome_value;

  // ---------------------------------------------------------------- corrections back to the lanes
  logic                       correction_valid;
  logic [1:0]                 correction_lane;
  logic [5:0]                 correction_slot;
  logic [1:0]                 correction_bits;
  logic                       correction_uncorrectable;
  logic [2:0]                 correction_position_valid;
  logic [2:0][2:0]            correction_word;
  logic [2:0][4:0]            correction_bit;

  // ---------------------------------------------------------------- readout to the lanes
  logic [LANES-1:0]           head_ready;
  logic [LANES-1:0][10:0]     head_tag;
  logic [LANES-1:0]           read_request;
  logic [LANES-1:0][1:0]      read_pair;
  logic [LANES-1:0]           read_valid;
  logic [LANES-1:0][63:0]     read_data;
  logic [LANES-1:0]           read_release;

  // ---------------------------------------------------------------- lane columns
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic        slot_available;
    logic [5:0]  open_slot;
    logic        frame_open;
    logic [7:0]  frame_counter;
    logic        word_valid;
    logic [2:0]  word_index;
    logic [31:0] word_data;
    logic        frame_close;
    logic        frame_clean;
    logic        frame_abort;

    uld_lane_rx #(
      .LANE (lane)
    ) u_rx (
      .clk            (clk),
      .rst_n          (unit_rst_n[UNIT_LANE_RX + lane]),
      .scan_en        (scan_en),
      .lane_data      (elink_data[8*lane +: 8]),
      .lane_enable    (lane_enable[lane]),
      .lock_confirm   (lock_confirm),
      .miss_limit     (miss_limit),
      .slot_available (slot_available),
      .open_slot      (open_slot),
      .frame_open     (frame_open),
      .frame_counter  (frame_counter),
      .word_valid     (word_valid),
      .word_index     (word_index),
      .word_data      (word_data),
      .frame_close    (frame_close),
      .frame_clean    (frame_clean),
      .frame_abort    (frame_abort),
      .syndrome_valid (syndrome_valid[lane]),
      .syndrome_slot  (syndrome_slot[lane]),
      .syndrome_value (syndrome_value[lane]),
      .locked         (lane_locked[lane]),
      .sync_loss      (sync_loss[lane]),
      .frame_received (frame_received[lane]),
      .frame_dropped  (frame_dropped[lane]),
      .mismatch       (unit_mismatch[UNIT_LANE_RX + lane])
    );

    uld_lane_buffer #(
      .LANE (lane)
    ) u_buffer (
      .clk                       (clk),
      .fb_rst_n                  (unit_rst_n[UNIT_FRAME_BUFFER + lane]),
      .rmw_rst_n                 (unit_rst_n[UNIT_RMW + lane]),
      .scrub_rst_n               (unit_rst_n[UNIT_SCRUBBER + lane]),
      .scan_en                   (scan_en),
      .scrub_enable              (scrub_enable),
      .slot_available            (slot_available),
      .open_slot                 (open_slot),
      .frame_open                (frame_open),
      .frame_counter             (frame_counter),
      .word_valid                (word_valid),
      .word_index                (word_index),
      .word_data                 (word_data),
      .frame_close               (frame_close),
      .frame_clean               (frame_clean),
      .frame_abort               (frame_abort),
      .correction_valid          (correction_valid),
      .correction_lane           (correction_lane),
      .correction_slot           (correction_slot),
      .correction_bits           (correction_bits),
      .correction_uncorrectable  (correction_uncorrectable),
      .correction_position_valid (correction_position_valid),
      .correction_word           (correction_word),
      .correction_bit            (correction_bit),
      .head_ready                (head_ready[lane]),
      .head_tag                  (head_tag[lane]),
      .read_request              (read_request[lane]),
      .read_pair                 (read_pair[lane]),
      .read_valid                (read_valid[lane]),
      .read_data                 (read_data[lane]),
      .read_release              (read_release[lane]),
      .sram_inject_arm           (sram_inject_arm[lane]),
      .sram_inject_mask          (sram_inject_mask),
      .sram_inject_done          (sram_inject_done[lane]),
      .buffer_ready              (buffer_ready[lane]),
      .bch_done                  (bch_done[lane]),
      .bch_bits                  (bch_bits[lane]),
      .bch_uncorrectable         (bch_uncorrectable[lane]),
      .secded_single             (buffer_secded_single[lane]),
      .secded_double             (buffer_secded_double[lane]),
      .fb_mismatch               (unit_mismatch[UNIT_FRAME_BUFFER + lane]),
      .rmw_mismatch              (unit_mismatch[UNIT_RMW + lane]),
      .scrub_mismatch            (unit_mismatch[UNIT_SCRUBBER + lane])
    );

  end

  // ---------------------------------------------------------------- shared BCH decoder
  uld_bch_decoder u_bch (
    .clk                       (clk),
    .locator_rst_n             (unit_rst_n[UNIT_LOCATOR]),
    .chien_rst_n               (unit_rst_n[UNIT_CHIEN]),
    .corrector_rst_n           (unit_rst_n[UNIT_CORRECTOR]),
    .scan_en                   (scan_en),
    .syndrome_valid            (syndrome_valid),
    .syndrome_slot             (syndrome_slot),
    .syndrome_value            (syndrome_value),
    .correction_valid          (correction_valid),
    .correction_lane           (correction_lane),
    .correction_slot           (correction_slot),
    .correction_bits           (correction_bits),
    .correction_uncorrectable  (correction_uncorrectable),
    .correction_position_valid (correction_position_valid),
    .correction_word           (correction_word),
    .correction_bit            (correction_bit),
    .locator_mismatch          (unit_mismatch[UNIT_LOCATOR]),
    .chien_mismatch            (unit_mismatch[UNIT_CHIEN]),
    .corrector_mismatch        (unit_mismatch[UNIT_CORRECTOR])
  );

  // ---------------------------------------------------------------- readout
  uld_readout u_readout (
    .clk                     (clk),
    .rst_n                   (unit_rst_n[UNIT_READOUT]),
    .head_ready              (head_ready),
    .head_tag                (head_tag),
    .read_request            (read_request),
    .read_pair               (read_pair),
    .read_valid              (read_valid),
    .read_data               (read_data),
    .read_release            (read_release),
    .agg_data                (agg_data),
    .agg_valid               (agg_valid),
    .agg_last                (agg_last),
    .agg_ready               (agg_ready),
    .secded_lane             (readout_secded_lane),
    .secded_single           (readout_secded_single),
    .secded_double           (readout_secded_double),
    .delivered_uncorrectable (delivered_uncorrectable),
    .mismatch                (unit_mismatch[UNIT_READOUT])
  );

  // ---------------------------------------------------------------- registers, AHB-Lite and resets
  uld_control u_control (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .hsel                    (hsel),
    .haddr                   (haddr),
    .htrans                  (htrans),
    .hwrite                  (hwrite),
    .hsize                   (hsize),
    .hwdata                  (hwdata),
    .hready                  (hready),
    .hrdata                  (hrdata),
    .hreadyout               (hreadyout),
    .hresp                   (hresp),
    .scan_mode               (scan_mode),
    .scan_en                 (scan_en),
    .unit_rst_n              (unit_rst_n),
    .unit_mismatch           (unit_mismatch),
    .lane_enable             (lane_enable),
    .scrub_enable            (scrub_enable),
    .lock_confirm            (lock_confirm),
    .miss_limit              (miss_limit),
    .sram_inject_arm         (sram_inject_arm),
    .sram_inject_mask        (sram_inject_mask),
    .sram_inject_done        (sram_inject_done),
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

  // ---------------------------------------------------------------- scan
  // Chains are stitched after placement; until then the outputs are held low.
  assign scan_out = 8'h00;

endmodule
