// ============================================================================
// uld_scrubber.sv : background SECDED scrub of one SRAM pair
// ============================================================================
module uld_scrubber
  import uld_pkg::*;
(
  input  logic        clk,
  input  logic [2:0]  rst_n,
  input  logic        scrub_enable,
  input  logic        buffer_ready,
  output logic        read_request,
  output logic        read_odd,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic [31:0] read_data_even,
  input  logic [31:0] read_data_odd,
  output logic        write_request,
  output logic        write_odd,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  input  logic        write_grant,
  input  logic        port0_write_even,
  input  logic        port0_write_odd,
  input  logic [7:0]  port0_address,
  output logic        scrub_single,
  output logic        scrub_double,
  output logic        mismatch
);

  // ---------------------------------------------------------------- states
  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PORT    = 2'd1;
  localparam logic [1:0] CAPTURE = 2'd2;
  localparam logic [1:0] CHECK   = 2'd3;

  logic [2:0] clocks;
  assign clocks = {3{clk}};

  // ---------------------------------------------------------------- enable from the registers
  logic enable;
  logic enable_mismatch;

  uld_tmr_reg #(.WIDTH(1)) enable_q (
    .clk (clocks), .rst_n (rst_n), .d (scrub_enable), .q (enable), .copies (), .mismatch (enable_mismatch)
  );

  // ---------------------------------------------------------------- word pointer
  // Bit 0 selects the macro, so each address is read in the even macro, then the odd one.
  logic [8:0] pointer_d;
  logic [8:0] pointer;
  logic [1:0] state_d;
  logic [1:0] state;
  logic       cancelled_d;
  logic       cancelled;

  assign read_odd      = pointer[0];
  assign read_address  = pointer[8:1];
  assign write_odd     = pointer[0];
  assign write_address = pointer[8:1];

  // ---------------------------------------------------------------- check of the captured word
  logic [31:0] captured;
  logic [27:0] decoded;
  logic        word_single;
  logic        word_double;
  logic        overwritten;

  assign captured    = pointer[0] ? read_data_odd : read_data_even;
  assign decoded     = secded_decode(captured);
  assign word_single = decoded[26];
  assign word_double = decoded[27];
  assign write_data  = secded_encode(decoded[25:0]);

  // A port 0 write to the word after its read makes the write-back stale.
  assign overwritten = (pointer[0] ? port0_write_odd : port0_write_even) && (port0_address == pointer[8:1]);

  assign read_request  = (state == IDLE) && enable && buffer_ready;
  assign write_request = (state == CHECK) && word_single && !cancelled && !overwritten;

  // A write-back that loses arbitration is dropped and the word is read again.
  always_comb begin
    pointer_d    = pointer;
    state_d      = state;
    cancelled_d  = cancelled;
    scrub_single = 1'b0;
    scrub_double = 1'b0;
    case (state)
      IDLE: begin
        cancelled_d = 1'b0;
        if (read_request && read_grant) state_d = PORT;
      end
      PORT: begin
        cancelled_d = cancelled || overwritten;
        state_d     = CAPTURE;
      end
      CAPTURE: begin
        cancelled_d = cancelled || overwritten;
        state_d     = CHECK;
      end
      default: begin
        state_d = IDLE;
        if (word_double) begin
          scrub_double = 1'b1;
          pointer_d    = pointer + 9'd1;
        end else if (word_single) begin
          if (cancelled || overwritten || write_grant) begin
            scrub_single = 1'b1;
            pointer_d    = pointer + 9'd1;
          end
        end else begin
          pointer_d = pointer + 9'd1;
        end
      end
    endcase
  end

  logic [2:0] state_mismatch;

  uld_tmr_reg #(.WIDTH(9)) pointer_q (
    .clk (clocks), .rst_n (rst_n), .d (pointer_d), .q (pointer), .copies (), .mismatch (state_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(2), .RESET_VALUE(IDLE)) state_q (
    .clk (clocks), .rst_n (rst_n), .d (state_d), .q (state), .copies (), .mismatch (state_mismatch[1])
  );

  uld_tmr_reg #(.WIDTH(1)) cancelled_q (
    .clk (clocks), .rst_n (rst_n), .d (cancelled_d), .q (cancelled), .copies (), .mismatch (state_mismatch[2])
  );

  // ---------------------------------------------------------------- vote mismatch
  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        (enable_mismatch || (|state_mismatch)),
    .q        (mismatch),
    .copies   (),
    .mismatch ()
  );

endmodule
