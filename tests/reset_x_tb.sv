// ============================================================================
// reset_x_tb.sv : control outputs known from reset on
// ============================================================================
`timescale 1ns / 1ps

module reset_x_tb;

  localparam time CLK_PERIOD   = 12.5ns;
  localparam time HCLK_PERIOD  = 25ns;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES   = 400;

  // ---------------------------------------------------------------- clocks
  // Both clocks stay low until reset has been asserted for a while, and hclk
  // is offset from clk so that no edges of the two coincide.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic clocks_on = 1'b0;

  always #(CLK_PERIOD / 2) if (clocks_on) clk = ~clk;
  initial begin
    wait (clocks_on);
    #3ns;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // ---------------------------------------------------------------- design
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  wire  [63:0] agg_data;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;
  wire         agg_valid, agg_last, hreadyout, hresp, uncorrectable_error;

  uplink_decoder dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .elink_data          (32'd0),
    .agg_data            (agg_data),
    .agg_valid           (agg_valid),
    .agg_last            (agg_last),
    .agg_ready           (1'b1),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (1'b0),
    .haddr               (12'd0),
    .htrans              (2'd0),
    .hwrite              (1'b0),
    .hsize               (3'd2),
    .hwdata              (32'd0),
    .hready              (1'b1),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .uncorrectable_error (uncorrectable_error),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------- control outputs
  localparam int CONTROLS = 6;

  int unknown [CONTROLS];
  real first_unknown [CONTROLS];
  int samples;
  int data_unknown;
  int data_unknown_valid;
  int read_unknown;

  function automatic string control_name(int index);
    case (index)
      0: return "agg_valid";
      1: return "agg_last";
      2: return "hreadyout";
      3: return "hresp";
      4: return "uncorrectable_error";
      default: return "scan_out";
    endcase
  endfunction

  function automatic bit control_unknown(int index);
    case (index)
      0: return $isunknown(agg_valid);
      1: return $isunknown(agg_last);
      2: return $isunknown(hreadyout);
      3: return $isunknown(hresp);
      4: return $isunknown(uncorrectable_error);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // agg_data counts against the design only while agg_valid is high. No read
  // is issued, so hrdata has no valid data phase and X on it is only counted.
  task automatic sample();
    samples++;
    for (int index = 0; index < CONTROLS; index++)
      if (control_unknown(index)) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    if ($isunknown(agg_data)) begin
      data_unknown++;
      if (agg_valid !== 1'b0) data_unknown_valid++;
    end
    if ($isunknown(hrdata)) read_unknown++;
  endtask

  // ---------------------------------------------------------------- reset and run
  // The first sample is taken before any clock edge. Both resets assert
  // asynchronously, so a register without one is still X there, even where
  // its first clock would load a known value.
  initial begin
    #5ns;
    sample();
    clocks_on = 1'b1;

    repeat (RESET_CYCLES) begin
      @(negedge clk);
      sample();
    end
    rst_n = 1'b1;
    hresetn = 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      sample();
    end

    // ---------------------------------------------------------------- results
    for (int index = 0; index < CONTROLS; index++)
      $display("reset x: control %s unknown %0d first %0.3f ns", control_name(index), unknown[index],
               unknown[index] ? first_unknown[index] : -1.0);
    $display("reset x: data agg_data unknown %0d with agg_valid %0d", data_unknown, data_unknown_valid);
    $display("reset x: data hrdata unknown %0d", read_unknown);
    $display("reset x: done, %0d samples", samples);
    $finish;
  end

endmodule
