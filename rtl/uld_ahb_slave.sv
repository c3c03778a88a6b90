// ============================================================================
// uld_ahb_slave.sv : AHB-Lite slave with handshake to the core
// ============================================================================
module uld_ahb_slave (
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
  output logic [2:0]  request_copies,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic [2:0]  acknowledge_copies,
  input  logic [2:0]  core_ready_copies,
  input  logic [31:0] response_data,
  input  logic        response_error,
  output logic [2:0]  mismatch_copies
);

  // ---------------------------------------------------------------- states
  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_REQUEST = 2'd1;
  localparam logic [1:0] STATE_WAIT    = 2'd2;
  localparam logic [1:0] STATE_ERROR   = 2'd3;

  function automatic logic majority(input logic [2:0] value);
    return (value[0] & value[1]) | (value[1] & value[2]) | (value[0] & value[2]);
  endfunction

  logic [2:0]  clocks;
  logic [2:0]  resets;

  // The layout gives each copy its own driver of hclk and hresetn.
  assign clocks = {3{hclk}};
  assign resets = {3{hresetn}};

  // ---------------------------------------------------------------- synchronizers
  // Both reset to 1. A request is raised only after the acknowledge reads 0,
  // and by then both synchronizers show the core side, so a transfer right
  // after an AHB reset is neither refused nor answered from a stale state.
  logic [2:0] acknowledge_synced;
  logic [2:0] ready_synced;
  logic       acknowledge;
  logic       core_ready;

  uld_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync_copy_a (
    .clk   (hclk),
    .rst_n (resets[0]),
    .d     (acknowledge_copies[0]),
    .q     (acknowledge_synced[0])
  );

  uld_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync_copy_b (
    .clk   (hclk),
    .rst_n (resets[1]),
    .d     (acknowledge_copies[1]),
    .q     (acknowledge_synced[1])
  );

  uld_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync_copy_c (
    .clk   (hclk),
    .rst_n (resets[2]),
    .d     (acknowledge_copies[2]),
    .q     (acknowledge_synced[2])
  );

  uld_sync #(.RESET_VALUE(1'b1)) u_ready_sync_copy_a (
    .clk   (hclk),
    .rst_n (resets[0]),
    .d     (core_ready_copies[0]),
    .q     (ready_synced[0])
  );

  uld_sync #(.RESET_VALUE(1'b1)) u_ready_sync_copy_b (
    .clk   (hclk),
    .rst_n (resets[1]),
    .d     (core_ready_copies[1]),
    .q     (ready_synced[1])
  );

  uld_sync #(.RESET_VALUE(1'b1)) u_ready_sync_copy_c (
    .clk   (hclk),
    .rst_n (resets[2]),
    .d     (core_ready_copies[2]),
    .q     (ready_synced[2])
  );

  // Synchronizer copies may differ for a cycle, so they are voted without
  // a mismatch flag.
  assign acknowledge = majority(acknowledge_synced);
  assign core_ready  = majority(ready_synced);

  // ---------------------------------------------------------------- registers
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        request;
  logic        request_next;
  logic [9:0]  transfer_address;
  logic        transfer_write;
  logic [10:0] transfer_next;
  logic        address_loaded;
  logic        address_loaded_next;
  logic        data_loaded;
  logic        data_loaded_next;
  logic [9:0]  address;
  logic [9:0]  address_next;
  logic        write;
  logic        write_next;
  logic [31:0] data;
  logic [31:0] data_next;
  logic        ready_out;
  logic        ready_out_next;
  logic        response;
  logic        response_next;

  logic [8:0]  register_mismatch;
  logic [2:0]  crossing_mismatch;
  logic        mismatch_any;

  // ---------------------------------------------------------------- transfer control
  logic accept;
  logic format_error;

  assign accept       = hsel & hready & htrans[1];
  assign format_error = (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  always_comb begin
    state_next     = state;
    request_next   = request;
    address_next   = address;
    write_next     = write;
    data_next      = data;
    ready_out_next = ready_out;
    response_next  = response;
    transfer_next  = {transfer_write, transfer_address};

    address_loaded_next = address_loaded;
    data_loaded_next    = data_loaded;

    case (state)
      STATE_IDLE: begin
        ready_out_next = 1'b1;
        response_next  = 1'b0;
        if (accept) begin
          transfer_next  = {hwrite, haddr[11:2]};
          ready_out_next = 1'b0;
          if (format_error || !core_ready) begin
            response_next = 1'b1;
            state_next    = STATE_ERROR;
          end else if (!hwrite && !acknowledge) begin
            address_next        = haddr[11:2];
            write_next          = 1'b0;
            address_loaded_next = 1'b1;
            request_next        = 1'b1;
            state_next          = STATE_WAIT;
          end else begin
            state_next = STATE_REQUEST;
          end
        end
      end

      // The crossing registers change only with the acknowledge low, so a
      // request still on its way into the core keeps its address and data.
      // Write data is valid from the first data-phase cycle on.
      STATE_REQUEST: begin
        if (!core_ready) begin
          response_next = 1'b1;
          state_next    = STATE_ERROR;
        end else if (!acknowledge) begin
          address_next        = transfer_address;
          write_next          = transfer_write;
          address_loaded_next = 1'b1;
          if (transfer_write) begin
            data_next        = hwdata;
            data_loaded_next = 1'b1;
          end
          request_next = 1'b1;
          state_next   = STATE_WAIT;
        end
      end

      // A core seen in reset ends the access with ERROR, even when an
      // acknowledge arrives in the same cycle.
      STATE_WAIT: begin
        if (!core_ready) begin
          request_next  = 1'b0;
          response_next = 1'b1;
          state_next    = STATE_ERROR;
        end else if (acknowledge) begin
          request_next     = 1'b0;
          data_next        = response_data;
          data_loaded_next = 1'b1;
          if (response_error) begin
            response_next = 1'b1;
            state_next    = STATE_ERROR;
          end else begin
            ready_out_next = 1'b1;
            state_next     = STATE_IDLE;
          end
        end
      end

      // first ERROR cycle, the second one is spent in IDLE
      default: begin
        ready_out_next = 1'b1;
        response_next  = 1'b1;
        state_next     = STATE_IDLE;
      end
    endcase
  end

  uld_tmr_reg #(.WIDTH(2), .RESET_VALUE(STATE_IDLE)) state_q (
    .clk      (clocks),
    .rst_n    (resets),
    .d        (state_next),
    .q        (state),
    .copies   (),
    .mismatch (register_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(1)) request_q (
    .clk      (clocks),
    .rst_n    (resets),
    .d        (request_next),
    .q        (request),
    .copies   (request_copies),
    .mismatch (register_mismatch[1])
  );

  uld_tmr_reg #(.WIDTH(11)) transfer_q (
    .clk      (clocks),
    .rst_n    (resets),
    .d        (transfer_next),
    .q        ({transfer_write, transfer_address}),
    .copies   (),
    .mismatch (register_mismatch[7])
  );

  // The address, write flag and data that cross to the core have no reset.
  // An AHB reset that cleared them while a request was still passing the
  // core's synchronizers would make the core act on a zero address and data.
  // Their copies may differ from power-up until first loaded, so their
  // mismatch counts only from then on.
  uld_tmr_reg #(.WIDTH(10)) address_q (
    .clk      (clocks),
    .rst_n    (3'b111),
    .d        (address_next),
    .q        (address),
    .copies   (),
    .mismatch (crossing_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(1)) write_q (
    .clk      (clocks),
    .rst_n    (3'b111),
    .d        (write_next),
    .q        (write),
    .copies   (),
    .mismatch (crossing_mismatch[1])
  );

  uld_tmr_reg #(.WIDTH(32)) data_q (
    .clk      (clocks),
    .rst_n    (3'b111),
    .d        (data_next),
    .q        (data),
    .copies   (),
    .mismatch (crossing_mismatch[2])
  );

  uld_tmr_reg #(.WIDTH(2)) loaded_q (
    .clk      (clocks),
    .rst_n    (resets),
    .d        ({data_loaded_next, address_loaded_next}),
    .q        ({data_loaded, address_loaded}),
    .copies   (),
    .mismatch (register_mismatch[8])
  );

  assign register_mismatch[2] = address_loaded && crossing_mismatch[0];
  assign register_mismatch[3] = address_loaded && crossing_mismatch[1];
  assign register_mismatch[4] = data_loaded && crossing_mismatch[2];

  uld_tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) hreadyout_q (
    .clk      (clocks),
    .rst_n    (resets),
    .d        (ready_out_next),
    .q        (ready_out),
    .copies   (),
    .mismatch (register_mismatch[5])
  );

  uld_tmr_reg #(.WIDTH(1)) hresp_q (
    .clk      (clocks),
    .rst_n    (resets),
    .d        (response_next),
    .q        (response),
    .copies   (),
    .mismatch (register_mismatch[6])
  );

  // ---------------------------------------------------------------- outputs
  assign hrdata          = data;
  assign hreadyout       = ready_out;
  assign hresp           = response;
  assign request_address = address;
  assign request_write   = write;
  assign request_data    = data;

  // ---------------------------------------------------------------- vote mismatch
  // The flag register's own mismatch is left out of the OR, so that an
  // unknown value cannot hold itself in simulation.
  assign mismatch_any = |register_mismatch;

  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk      (clocks),
    .rst_n    (resets),
    .d        (mismatch_any),
    .q        (),
    .copies   (mismatch_copies),
    .mismatch ()
  );

endmodule
