// ============================================================================
// scan_flush_tb.sv : shift patterns through every scan chain
// ============================================================================
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS      = 8;
  localparam int  WALK_BITS   = 32;
  localparam int  RANDOM_BITS = 512;
  localparam time PERIOD      = 50ns;

  // ---------------------------------------------------------------- clocks
  // hclk follows clk by a quarter period. A lockup latch holds the clk
  // flops' old data while clk is high, so the hclk edge inside that phase is
  // the case it is built for, and a clk-to-hclk link without a latch loses a
  // cycle and shows up as a chain one flop short.
  logic clk = 1'b0;
  logic hclk;

  always #(PERIOD / 2) clk = ~clk;
  assign #(PERIOD / 4) hclk = clk;

  // ---------------------------------------------------------------- design
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [63:0]       agg_data;
  wire  [31:0]       hrdata;
  wire               agg_valid, agg_last, hreadyout, hresp, uncorrectable_error;

  uplink_decoder dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .elink_data          (32'd0),
    .agg_data            (agg_data),
    .agg_valid           (agg_valid),
    .agg_last            (agg_last),
    .agg_ready           (1'b1),
    .hclk                (hclk),
    .hresetn             (1'b1),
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
    .scan_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------- patterns
  // Each chain gets random bits of its own, so that a link crossed between
  // two chains of equal length still shows.
  int length [CHAINS];
  int stream_bits [CHAINS];
  bit random_bits [CHAINS][RANDOM_BITS];

  function automatic bit pattern_bit(int chain, int index);
    if (index < WALK_BITS / 2) return index == 0;
    if (index < WALK_BITS) return index != WALK_BITS / 2;
    index -= WALK_BITS;
    if (index < RANDOM_BITS) return random_bits[chain][index];
    index -= RANDOM_BITS;
    return index >= length[chain];
  endfunction

  // ---------------------------------------------------------------- shift and compare
  int seed = 1;
  int value;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  int first_one [CHAINS];
  int cycles;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan flush: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      stream_bits[chain] = WALK_BITS + RANDOM_BITS + 2 * length[chain];
      cycles = (length[chain] + stream_bits[chain] > cycles) ? length[chain] + stream_bits[chain] : cycles;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
      first_one[chain] = -1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index < RANDOM_BITS; index++)
        random_bits[chain][index] = $urandom_range(0, 1);

    // Inputs change and outputs are read 5 ns before each clk edge, when
    // both the clk and the hclk flops have settled.
    #(PERIOD / 2 - 5ns);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (first_one[chain] < 0 && scan_out[chain] === 1'b1) first_one[chain] = cycle;
        if (index >= 0 && index < stream_bits[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_error[chain] < 0) first_error[chain] = index;
          end else if (scan_out[chain] !== pattern_bit(chain, index)) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = index;
          end
        end
        scan_in[chain] = cycle < stream_bits[chain] ? pattern_bit(chain, cycle) : 1'b1;
      end
      #(PERIOD);
    end

    // ---------------------------------------------------------------- results
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan flush: chain %0d length %0d first_one %0d bits %0d mismatches %0d unknown %0d first_error %0d",
               chain, length[chain], first_one[chain], stream_bits[chain], mismatches[chain],
               unknowns[chain], first_error[chain]);
    $display("scan flush: done after %0d cycles", cycles);
    $finish;
  end

endmodule
