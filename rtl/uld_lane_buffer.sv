// ============================================================================
// uld_lane_buffer.sv : one lane's frame buffer, engine, scrubber and SRAMs
// ============================================================================
module uld_lane_buffer
  import uld_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic [2:0]      fb_rst_n,
  input  logic [2:0]      rmw_rst_n,
  input  logic [2:0]      scrub_rst_n,
  input  logic            scan_en,
  input  logic            scrub_enable,
  output logic            slot_available,
  output logic [5:0]      open_slot,
  input  logic            frame_open,
  input  logic [7:0]      frame_counter,
  input  logic            word_valid,
  input  logic [2:0]      word_index,
  input  logic [31:0]     word_data,
  input  logic            frame_close,
  input  logic            frame_clean,
  input  logic            frame_abort,
  input  logic            correction_valid,
  input  logic [1:0]      correction_lane,
  input  logic [5:0]      correction_slot,
  input  logic [1:0]      correction_bits,
  input  logic            correction_uncorrectable,
  input  logic [2:0]      correction_position_valid,
  input  logic [2:0][2:0] correction_word,
  input  logic [2:0][4:0] correction_bit,
  output logic            head_ready,
  output logic [10:0]     head_tag,
  input  logic            read_request,
  input  logic [1:0]      read_pair,
  output logic            read_valid,
  output logic [63:0]     read_data,
  input  logic            read_release,
  input  logic            sram_inject_arm,
  input  logic [31:0]     sram_inject_mask,
  output logic            sram_inject_done,
  output logic            buffer_ready,
  output logic            bch_done,
  output logic [1:0]      bch_bits,
  output logic            bch_uncorrectable,
  output logic [1:0]      secded_single,
  output logic [1:0]      secded_double,
  output logic            fb_mismatch,
  output logic            rmw_mismatch,
  output logic            scrub_mismatch
);

  // ---------------------------------------------------------------- internal nets
  logic        rmw_port_request;
  logic        rmw_port_write;
  logic        rmw_port_odd;
  logic [7:0]  rmw_port_address;
  logic [31:0] rmw_port_write_data;
  logic        rmw_port_grant;
  logic [31:0] port0_read_data_even;
  logic [31:0] port0_read_data_odd;
  logic        rmw_tag_request;
  logic [5:0]  rmw_tag_slot;
  logic [1:0]  rmw_tag_bits;
  logic        rmw_tag_uncorrectable;
  logic        rmw_tag_grant;

  logic        scrub_read_request;
  logic        scrub_read_odd;
  logic [7:0]  scrub_read_address;
  logic        scrub_read_grant;
  logic        scrub_write_request;
  logic        scrub_write_odd;
  logic [7:0]  scrub_write_address;
  logic [31:0] scrub_write_data;
  logic        scrub_write_grant;
  logic        port0_write_even;
  logic        port0_write_odd;
  logic [7:0]  port0_address;
  logic        scrub_single;
  logic        scrub_double;

  logic        sram_even_p0_enable;
  logic        sram_odd_p0_enable;
  logic        sram_p0_write;
  logic [7:0]  sram_p0_address;
  logic [31:0] sram_p0_write_data;
  logic [31:0] sram_even_p0_read_data;
  logic [31:0] sram_odd_p0_read_data;
  logic        sram_even_p1_enable;
  logic        sram_odd_p1_enable;
  logic [7:0]  sram_p1_address;
  logic [31:0] sram_even_p1_read_data;
  logic [31:0] sram_odd_p1_read_data;

  // ---------------------------------------------------------------- frame buffer
  uld_frame_buffer u_frame_buffer (
    .clk                    (clk),
    .rst_n                  (fb_rst_n),
    .scan_en                (scan_en),
    .slot_available         (slot_available),
    .open_slot              (open_slot),
    .frame_open             (frame_open),
    .frame_counter          (frame_counter),
    .word_valid             (word_valid),
    .word_index             (word_index),
    .word_data              (word_data),
    .frame_close            (frame_close),
    .frame_clean            (frame_clean),
    .frame_abort            (frame_abort),
    .head_ready             (head_ready),
    .head_tag               (head_tag),
    .read_request           (read_request),
    .read_pair              (read_pair),
    .read_valid             (read_valid),
    .read_data              (read_data),
    .read_release           (read_release),
    .sram_inject_arm        (sram_inject_arm),
    .sram_inject_mask       (sram_inject_mask),
    .sram_inject_done       (sram_inject_done),
    .buffer_ready           (buffer_ready),
    .rmw_port_request       (rmw_port_request),
    .rmw_port_write         (rmw_port_write),
    .rmw_port_odd           (rmw_port_odd),
    .rmw_port_address       (rmw_port_address),
    .rmw_port_write_data    (rmw_port_write_data),
    .rmw_port_grant         (rmw_port_grant),
    .port0_read_data_even   (port0_read_data_even),
    .port0_read_data_odd    (port0_read_data_odd),
    .rmw_tag_request        (rmw_tag_request),
    .rmw_tag_slot           (rmw_tag_slot),
    .rmw_tag_bits           (rmw_tag_bits),
    .rmw_tag_uncorrectable  (rmw_tag_uncorrectable),
    .rmw_tag_grant          (rmw_tag_grant),
    .scrub_read_request     (scrub_read_request),
    .scrub_read_odd         (scrub_read_odd),
    .scrub_read_address     (scrub_read_address),
    .scrub_read_grant       (scrub_read_grant),
    .scrub_write_request    (scrub_write_request),
    .scrub_write_odd        (scrub_write_odd),
    .scrub_write_address    (scrub_write_address),
    .scrub_write_data       (scrub_write_data),
    .scrub_write_grant      (scrub_write_grant),
    .port0_write_even       (port0_write_even),
    .port0_write_odd        (port0_write_odd),
    .port0_address          (port0_address),
    .sram_even_p0_enable    (sram_even_p0_enable),
    .sram_odd_p0_enable     (sram_odd_p0_enable),
    .sram_p0_write          (sram_p0_write),
    .sram_p0_address        (sram_p0_address),
    .sram_p0_write_data     (sram_p0_write_data),
    .sram_even_p0_read_data (sram_even_p0_read_data),
    .sram_odd_p0_read_data  (sram_odd_p0_read_data),
    .sram_even_p1_enable    (sram_even_p1_enable),
    .sram_odd_p1_enable     (sram_odd_p1_enable),
    .sram_p1_address        (sram_p1_address),
    .sram_even_p1_read_data (sram_even_p1_read_data),
    .sram_odd_p1_read_data  (sram_odd_p1_read_data),
    .mismatch               (fb_mismatch)
  );

  // ---------------------------------------------------------------- read-modify-write engine
  uld_rmw #(
    .LANE (LANE)
  ) u_rmw (
    .clk                       (clk),
    .rst_n                     (rmw_rst_n),
    .correction_valid          (correction_valid),
    .correction_lane           (correction_lane),
    .correction_slot           (correction_slot),
    .correction_bits           (correction_bits),
    .correction_uncorrectable  (correction_uncorrectable),
    .correction_position_valid (correction_position_valid),
    .correction_word           (correction_word),
    .correction_bit            (correction_bit),
    .port_request              (rmw_port_request),
    .port_write                (rmw_port_write),
    .port_odd                  (rmw_port_odd),
    .port_address              (rmw_port_address),
    .port_write_data           (rmw_port_write_data),
    .port_grant                (rmw_port_grant),
    .read_data_even            (port0_read_data_even),
    .read_data_odd             (port0_read_data_odd),
    .tag_request               (rmw_tag_request),
    .tag_slot                  (rmw_tag_slot),
    .tag_bits                  (rmw_tag_bits),
    .tag_uncorrectable         (rmw_tag_uncorrectable),
    .tag_grant                 (rmw_tag_grant),
    .scrub_single              (scrub_single),
    .scrub_double              (scrub_double),
    .bch_done                  (bch_done),
    .bch_bits                  (bch_bits),
    .bch_uncorrectable         (bch_uncorrectable),
    .secded_single             (secded_single),
    .secded_double             (secded_double),
    .mismatch                  (rmw_mismatch)
  );

  // ---------------------------------------------------------------- scrubber
  uld_scrubber u_scrubber (
    .clk              (clk),
    .rst_n            (scrub_rst_n),
    .scrub_enable     (scrub_enable),
    .buffer_ready     (buffer_ready),
    .read_request     (scrub_read_request),
    .read_odd         (scrub_read_odd),
    .read_address     (scrub_read_address),
    .read_grant       (scrub_read_grant),
    .read_data_even   (read_data[31:0]),
    .read_data_odd    (read_data[63:32]),
    .write_request    (scrub_write_request),
    .write_odd        (scrub_write_odd),
    .write_address    (scrub_write_address),
    .write_data       (scrub_write_data),
    .write_grant      (scrub_write_grant),
    .port0_write_even (port0_write_even),
    .port0_write_odd  (port0_write_odd),
    .port0_address    (port0_address),
    .scrub_single     (scrub_single),
    .scrub_double     (scrub_double),
    .mismatch         (scrub_mismatch)
  );

  // ---------------------------------------------------------------- SRAM pair
  uld_sram u_sram_even (
    .clk           (clk),
    .p0_enable     (sram_even_p0_enable),
    .p0_write      (sram_p0_write),
    .p0_address    (sram_p0_address),
    .p0_write_data (sram_p0_write_data),
    .p0_read_data  (sram_even_p0_read_data),
    .p1_enable     (sram_even_p1_enable),
    .p1_address    (sram_p1_address),
    .p1_read_data  (sram_even_p1_read_data)
  );

  uld_sram u_sram_odd (
    .clk           (clk),
    .p0_enable     (sram_odd_p0_enable),
    .p0_write      (sram_p0_write),
    .p0_address    (sram_p0_address),
    .p0_write_data (sram_p0_write_data),
    .p0_read_data  (sram_odd_p0_read_data),
    .p1_enable     (sram_odd_p1_enable),
    .p1_address    (sram_p1_address),
    .p1_read_data  (sram_odd_p1_read_data)
  );

endmodule
