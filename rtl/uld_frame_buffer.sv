// ============================================================================
// uld_frame_buffer.sv : slot control, SRAM ports and tag store
// ============================================================================
module uld_frame_buffer
  import uld_pkg::*;
(
  input  logic        clk,
  input  logic [2:0]  rst_n,
  input  logic        scan_en,

  // lane receiver
  output logic        slot_available,
  output logic [5:0]  open_slot,
  input  logic        frame_open,
  input  logic [7:0]  frame_counter,
  input  logic        word_valid,
  input  logic [2:0]  word_index,
  input  logic [31:0] word_data,
  input  logic        frame_close,
  input  logic        frame_clean,
  input  logic        frame_abort,

  // readout
  output logic        head_ready,
  output logic [10:0] head_tag,
  input  logic        read_request,
  input  logic [1:0]  read_pair,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_release,

  // registers
  input  logic        sram_inject_arm,
  input  logic [31:0] sram_inject_mask,
  output logic        sram_inject_done,
  output logic        buffer_ready,

  // read-modify-write engine
  input  logic        rmw_port_request,
  input  logic        rmw_port_write,
  input  logic        rmw_port_odd,
  input  logic [7:0]  rmw_port_address,
  input  logic [31:0] rmw_port_write_data,
  output logic        rmw_port_grant,
  output logic [31:0] port0_read_data_even,
  output logic [31:0] port0_read_data_odd,
  input  logic        rmw_tag_request,
  input  logic [5:0]  rmw_tag_slot,
  input  logic [1:0]  rmw_tag_bits,
  input  logic        rmw_tag_uncorrectable,
  output logic        rmw_tag_grant,

  // scrubber
  input  logic        scrub_read_request,
  input  logic        scrub_read_odd,
  input  logic [7:0]  scrub_read_address,
  output logic        scrub_read_grant,
  input  logic        scrub_write_request,
  input  logic        scrub_write_odd,
  input  logic [7:0]  scrub_write_address,
  input  logic [31:0] scrub_write_data,
  output logic        scrub_write_grant,
  output logic        port0_write_even,
  output logic        port0_write_odd,
  output logic [7:0]  port0_address,

  // SRAM pair
  output logic        sram_even_p0_enable,
  output logic        sram_odd_p0_enable,
  output logic        sram_p0_write,
  output logic [7:0]  sram_p0_address,
  output logic [31:0] sram_p0_write_data,
  input  logic [31:0] sram_even_p0_read_data,
  input  logic [31:0] sram_odd_p0_read_data,
  output logic        sram_even_p1_enable,
  output logic        sram_odd_p1_enable,
  output logic [7:0]  sram_p1_address,
  input  logic [31:0] sram_even_p1_read_data,
  input  logic [31:0] sram_odd_p1_read_data,

  output logic        mismatch
);

  logic [2:0] clocks;
  assign clocks = {3{clk}};

  // ---------------------------------------------------------------- arrival from the readout and registers
  logic        request_in;
  logic [1:0]  pair_in;
  logic        release_in;
  logic        arm_in;
  logic [31:0] mask_in;
  logic [1:0]  arrival_mismatch;

  uld_tmr_reg #(.WIDTH(4)) readout_in_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({read_request, read_pair, read_release}),
    .q        ({request_in, pair_in, release_in}),
    .copies   (),
    .mismatch (arrival_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(33)) inject_in_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({sram_inject_arm, sram_inject_mask}),
    .q        ({arm_in, mask_in}),
    .copies   (),
    .mismatch (arrival_mismatch[1])
  );

  // ---------------------------------------------------------------- initial fill
  logic [7:0] fill_address;
  logic       fill_done;
  logic       fill_mismatch;

  uld_tmr_reg #(.WIDTH(9)) fill_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({fill_done || (fill_address == 8'd255), fill_address + {7'd0, !fill_done}}),
    .q        ({fill_done, fill_address}),
    .copies   (),
    .mismatch (fill_mismatch)
  );

  assign buffer_ready = fill_done;

  // ---------------------------------------------------------------- slots
  // Slots between head and write pointer hold committed frames, in order.
  logic [5:0] write_pointer;
  logic [5:0] head_pointer;
  logic [6:0] count;
  logic       commit;
  logic       release_slot;
  logic [6:0] count_d;
  logic       slot_mismatch;

  assign commit       = frame_close;
  assign release_slot = release_in && (count != 7'd0);
  assign count_d      = count + {6'd0, commit} - {6'd0, release_slot};

  uld_tmr_reg #(.WIDTH(20)) slot_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({write_pointer + {5'd0, commit}, head_pointer + {5'd0, release_slot}, count_d,
                fill_done && (count_d != 7'd64)}),
    .q        ({write_pointer, head_pointer, count, slot_available}),
    .copies   (),
    .mismatch (slot_mismatch)
  );

  assign open_slot = write_pointer;

  // ---------------------------------------------------------------- tag store
  logic        tag_write;
  logic        tag_open;
  logic        clean_close;
  logic [5:0]  tag_slot;
  logic [1:0]  tag_bits;
  logic        tag_uncorrectable;
  logic [11:0] head_entry;
  logic        tag_mismatch;

  assign clean_close   = frame_close && frame_clean;
  assign rmw_tag_grant = rmw_tag_request && !frame_open && !clean_close;

  assign tag_write         = frame_open || clean_close || rmw_tag_request;
  assign tag_open          = frame_open;
  assign tag_slot          = (frame_open || clean_close) ? write_pointer : rmw_tag_slot;
  assign tag_bits          = (frame_open || clean_close) ? 2'b00 : rmw_tag_bits;
  assign tag_uncorrectable = !(frame_open || clean_close) && rmw_tag_uncorrectable;

  uld_tag_store u_tag_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .write_request       (tag_write),
    .write_open          (tag_open),
    .write_slot          (tag_slot),
    .write_counter       (frame_counter),
    .write_bits          (tag_bits),
    .write_uncorrectable (tag_uncorrectable),
    .head_slot           (head_pointer),
    .head_entry          (head_entry),
    .mismatch            (tag_mismatch)
  );

  // The head is offered to the readout once its tag is done.
  logic head_mismatch;

  uld_tmr_reg #(.WIDTH(12)) head_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({(count != 7'd0) && head_entry[0], head_entry[11:1]}),
    .q        ({head_ready, head_tag}),
    .copies   (),
    .mismatch (head_mismatch)
  );

  // ---------------------------------------------------------------- write-bit injection
  logic inject;
  logic inject_used;
  logic inject_mismatch;

  // The arm level is seen for a few cycles after the registers clear it, so
  // one injection per arm is enforced here.
  assign inject = word_valid && arm_in && !inject_used;

  uld_tmr_reg #(.WIDTH(2)) inject_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({arm_in && (inject_used || inject), inject}),
    .q        ({inject_used, sram_inject_done}),
    .copies   (),
    .mismatch (inject_mismatch)
  );

  // ---------------------------------------------------------------- port 0 arbitration
  logic        p0_even_d;
  logic        p0_odd_d;
  logic        p0_write_d;
  logic [7:0]  p0_address_d;
  logic [31:0] p0_data_d;
  logic        readout_read;
  logic [7:0]  readout_address;
  logic        scrub_write_blocked;

  assign readout_read        = request_in;
  assign readout_address     = {head_pointer, pair_in};
  assign scrub_write_blocked = readout_read && (scrub_write_address == readout_address);

  always_comb begin
    rmw_port_grant    = 1'b0;
    scrub_write_grant = 1'b0;
    p0_even_d         = 1'b0;
    p0_odd_d          = 1'b0;
    p0_write_d        = 1'b0;
    p0_address_d      = '0;
    p0_data_d         = '0;
    if (!fill_done) begin
      p0_even_d    = 1'b1;
      p0_odd_d     = 1'b1;
      p0_write_d   = 1'b1;
      p0_address_d = fill_address;
    end else if (word_valid) begin
      p0_even_d    = !word_index[0];
      p0_odd_d     = word_index[0];
      p0_write_d   = 1'b1;
      p0_address_d = {write_pointer, word_index[2:1]};
      p0_data_d    = word_data ^ (inject ? mask_in : 32'd0);
    end else if (rmw_port_request) begin
      rmw_port_grant = 1'b1;
      p0_even_d      = !rmw_port_odd;
      p0_odd_d       = rmw_port_odd;
      p0_write_d     = rmw_port_write;
      p0_address_d   = rmw_port_address;
      p0_data_d      = rmw_port_write_data;
    end else if (scrub_write_request && !scrub_write_blocked) begin
      scrub_write_grant = 1'b1;
      p0_even_d         = !scrub_write_odd;
      p0_odd_d          = scrub_write_odd;
      p0_write_d        = 1'b1;
      p0_address_d      = scrub_write_address;
      p0_data_d         = scrub_write_data;
    end
  end

  // ---------------------------------------------------------------- port 1 arbitration
  logic p1_even_d;
  logic p1_odd_d;
  logic [7:0] p1_address_d;
  logic scrub_read_blocked;

  assign scrub_read_blocked = p0_write_d && (scrub_read_odd ? p0_odd_d : p0_even_d) &&
                              (p0_address_d == scrub_read_address);
  assign scrub_read_grant   = scrub_read_request && !readout_read && !scrub_read_blocked;

  always_comb begin
    p1_even_d    = readout_read || (scrub_read_grant && !scrub_read_odd);
    p1_odd_d     = readout_read || (scrub_read_grant && scrub_read_odd);
    p1_address_d = readout_read ? readout_address : scrub_read_address;
  end

  // ---------------------------------------------------------------- port registers
  logic       p0_even;
  logic       p0_odd;
  logic       p0_write;
  logic       p1_even;
  logic       p1_odd;
  logic       p1_readout;
  logic [1:0] port_mismatch;

  uld_tmr_reg #(.WIDTH(43)) port0_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({p0_even_d, p0_odd_d, p0_write_d, p0_address_d, p0_data_d}),
    .q        ({p0_even, p0_odd, p0_write, sram_p0_address, sram_p0_write_data}),
    .copies   (),
    .mismatch (port_mismatch[0])
  );

  uld_tmr_reg #(.WIDTH(11)) port1_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({p1_even_d, p1_odd_d, readout_read, p1_address_d}),
    .q        ({p1_even, p1_odd, p1_readout, sram_p1_address}),
    .copies   (),
    .mismatch (port_mismatch[1])
  );

  assign sram_even_p0_enable = p0_even;
  assign sram_odd_p0_enable  = p0_odd;
  assign sram_p0_write       = p0_write;
  assign sram_even_p1_enable = p1_even;
  assign sram_odd_p1_enable  = p1_odd;

  assign port0_write_even = p0_even && p0_write;
  assign port0_write_odd  = p0_odd && p0_write;
  assign port0_address    = sram_p0_address;

  // ---------------------------------------------------------------- capture enables
  // Each capture register is clocked only after a read of its macro port.
  logic [3:0] capture_enable;
  logic       readout_capture;
  logic       capture_stage_mismatch;

  uld_tmr_reg #(.WIDTH(6)) capture_stage_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ({p0_even && !p0_write, p0_odd && !p0_write, p1_even, p1_odd, p1_readout, readout_capture}),
    .q        ({capture_enable, readout_capture, read_valid}),
    .copies   (),
    .mismatch (capture_stage_mismatch)
  );

  // ---------------------------------------------------------------- capture registers
  // A register between reads holds its vote, so a disagreement opens its
  // gates and repairs the copy on the next edge.
  logic [3:0] capture_mismatch;

  uld_gated_tmr_reg #(.WIDTH(32)) port0_even_capture_q (
    .clk         (clocks),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (capture_enable[3]),
    .d           (capture_enable[3] ? sram_even_p0_read_data : port0_read_data_even),
    .q           (port0_read_data_even),
    .copies      (),
    .mismatch    (capture_mismatch[3])
  );

  uld_gated_tmr_reg #(.WIDTH(32)) port0_odd_capture_q (
    .clk         (clocks),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (capture_enable[2]),
    .d           (capture_enable[2] ? sram_odd_p0_read_data : port0_read_data_odd),
    .q           (port0_read_data_odd),
    .copies      (),
    .mismatch    (capture_mismatch[2])
  );

  uld_gated_tmr_reg #(.WIDTH(32)) port1_even_capture_q (
    .clk         (clocks),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (capture_enable[1]),
    .d           (capture_enable[1] ? sram_even_p1_read_data : read_data[31:0]),
    .q           (read_data[31:0]),
    .copies      (),
    .mismatch    (capture_mismatch[1])
  );

  uld_gated_tmr_reg #(.WIDTH(32)) port1_odd_capture_q (
    .clk         (clocks),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (capture_enable[0]),
    .d           (capture_enable[0] ? sram_odd_p1_read_data : read_data[63:32]),
    .q           (read_data[63:32]),
    .copies      (),
    .mismatch    (capture_mismatch[0])
  );

  // ---------------------------------------------------------------- vote mismatch
  uld_tmr_reg #(.WIDTH(1)) mismatch_q (
    .clk      (clocks),
    .rst_n    (rst_n),
    .d        ((|arrival_mismatch) || fill_mismatch || slot_mismatch || tag_mismatch ||
               head_mismatch || inject_mismatch || (|port_mismatch) || capture_stage_mismatch ||
               (|capture_mismatch)),
    .q        (mismatch),
    .copies   (),
    .mismatch ()
  );

endmodule
