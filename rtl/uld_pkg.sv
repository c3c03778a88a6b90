// ============================================================================
// uld_pkg.sv : uplink decoder constants and shared functions
// ============================================================================
package uld_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES        = 4;
  localparam int SLOTS        = 64;
  localparam int SLOT_BITS    = 6;
  localparam int WORDS        = 8;
  localparam int PAYLOAD_BITS = 208;
  localparam int DATA_BITS    = 26;
  localparam int CODE_BITS    = 232;
  localparam int COUNTER_BITS = 16;

  // ---------------------------------------------------------------- frame format
  localparam logic [15:0] SYNC_PATTERN   = 16'hEB90;
  localparam logic [14:0] SCRAMBLER_SEED = 15'h7FFF;
  localparam logic [31:0] ID_VALUE       = 32'h554C_4441;

  // ---------------------------------------------------------------- redundancy units
  localparam int UNIT_LANE_RX      = 0;
  localparam int UNIT_FRAME_BUFFER = 4;
  localparam int UNIT_RMW          = 8;
  localparam int UNIT_SCRUBBER     = 12;
  localparam int UNIT_LOCATOR      = 16;
  localparam int UNIT_CHIEN        = 17;
  localparam int UNIT_CORRECTOR    = 18;
  localparam int UNIT_READOUT      = 19;
  localparam int UNIT_REGS         = 20;
  localparam int UNIT_AHB          = 21;
  localparam int UNITS             = 22;
  localparam int CORE_UNITS        = 21;

  // ---------------------------------------------------------------- Hsiao SECDED (32,26)
  // Data columns: the twenty weight-3 patterns, then the six weight-5 patterns,
  // each group in increasing order. Check bits take the weight-1 columns.
  localparam logic [5:0] SECDED_COLUMN [DATA_BITS] = '{
    6'd7,  6'd11, 6'd13, 6'd14, 6'd19, 6'd21, 6'd22, 6'd25, 6'd26, 6'd28,
    6'd35, 6'd37, 6'd38, 6'd41, 6'd42, 6'd44, 6'd49, 6'd50, 6'd52, 6'd56,
    6'd31, 6'd47, 6'd55, 6'd59, 6'd61, 6'd62
  };

  function automatic logic [5:0] secded_check(input logic [25:0] data);
    logic [5:0] check;
    check = '0;
    for (int j = 0; j < DATA_BITS; j++) begin
      if (data[j]) check = check ^ SECDED_COLUMN[j];
    end
    return check;
  endfunction

  function automatic logic [31:0] secded_encode(input logic [25:0] data);
    return {secded_check(data), data};
  endfunction

  // corrected data in [25:0], single error in [26], double error in [27]
  function automatic logic [27:0] secded_decode(input logic [31:0] word);
    logic [5:0]  syndrome;
    logic [25:0] data;
    logic        single;
    logic        double;
    syndrome = word[31:26] ^ secded_check(word[25:0]);
    data     = word[25:0];
    single   = ^syndrome;
    double   = (syndrome != 6'd0) && !single;
    for (int j = 0; j < DATA_BITS; j++) begin
      if (syndrome == SECDED_COLUMN[j]) data[j] = ~data[j];
    end
    return {double, single, data};
  endfunction

  // ---------------------------------------------------------------- GF(2^8), p(x) = x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // alpha^power, for constant multipliers
  function automatic logic [7:0] gf_alpha_pow(input int power);
    logic [7:0] value;
    int         reduced;
    value   = 8'h01;
    reduced = ((power % 255) + 255) % 255;
    for (int i = 0; i < reduced; i++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

endpackage
