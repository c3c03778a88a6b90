// ============================================================================
// uld_model_pkg.sv : uplink decoder reference model
// ============================================================================
package uld_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and types
  // ==========================================================================
  localparam int LANES         = 4;
  localparam int FRAME_BITS    = 256;
  localparam int BODY_BITS     = 240;
  localparam int CODE_BITS     = 232;
  localparam int PARITY_BITS   = 24;
  localparam int PAYLOAD_BITS  = 208;
  localparam int WORDS         = 8;
  localparam int DATA_BITS     = 26;
  localparam int UNITS         = 22;

  localparam logic [15:0] SYNC_PATTERN   = 16'hEB90;
  localparam logic [14:0] SCRAMBLER_SEED = 15'h7FFF;
  localparam logic [7:0]  FIELD_REDUCE   = 8'h1D;

  typedef logic [PAYLOAD_BITS-1:0] payload_t;
  typedef logic [CODE_BITS-1:0]    codeword_t;
  typedef logic [FRAME_BITS-1:0]   frame_t;
  typedef logic [47:0]             tag_t;

  typedef struct packed {
    codeword_t       corrected;
    logic [23:0]     syndromes;
    logic [3:0][7:0] lambda;
    logic [3:0]      degree;
    logic [2:0][7:0] roots;
    logic [1:0]      root_count;
    logic [1:0]      bits;
    logic            uncorrectable;
  } decode_t;

  typedef struct packed {
    logic [25:0] data;
    logic        single_error;
    logic        double_error;
  } secded_t;

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================
  // A private generator keeps a seed's stimulus identical in every simulator.
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed = 64'h1);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) state = 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    // uniform in 0 .. limit-1
    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function payload_t payload();
      payload_t    value;
      logic [31:0] chunk;
      for (int i = 0; i < PAYLOAD_BITS; i += 16) begin
        chunk = next();
        value[i +: 16] = chunk[15:0];
      end
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Hsiao SECDED (32,26) columns of data bits 0 to 25
  // ==========================================================================
  localparam logic [5:0] SECDED_COLUMN [26] = '{
    6'd7,  6'd11, 6'd13, 6'd14, 6'd19, 6'd21, 6'd22, 6'd25, 6'd26, 6'd28,
    6'd35, 6'd37, 6'd38, 6'd41, 6'd42, 6'd44, 6'd49, 6'd50, 6'd52, 6'd56,
    6'd31, 6'd47, 6'd55, 6'd59, 6'd61, 6'd62};

  // ==========================================================================
  // Lane serializer
  // ==========================================================================
  // The first bit queued leaves in bit 7 of the next lane byte.
  class lane_serializer;
    bit bits[$];

    function void push_frame(frame_t frame);
      for (int i = FRAME_BITS - 1; i >= 0; i--) bits.push_back(frame[i]);
    endfunction

    function void push_idle(int count, bit value = 1'b0);
      repeat (count) bits.push_back(value);
    endfunction

    function int size();
      return bits.size();
    endfunction

    function void flush();
      bits.delete();
    endfunction

    function logic [7:0] pop_byte();
      logic [7:0] value;
      for (int i = 7; i >= 0; i--) value[i] = (bits.size() > 0) ? bits.pop_front() : 1'b0;
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Header lock
  // ==========================================================================
  typedef enum int {HUNT, CONFIRM, LOCKED} lock_state_t;

  typedef enum int {LOCK_NONE, LOCK_ACCEPT, LOCK_LOSS} lock_event_t;

  // Bit-serial form of the lock table. A frame is offered to the buffer at
  // LOCK_ACCEPT, and its counter and codeword follow. While confirming, the
  // 8 bits after a sync are its header's counter, which must be the previous
  // counter plus one. An accept decided on the counter comes after it, and
  // body_taken gives the bits of the body already gone. A failed check needs
  // no search of its own: the sync does not overlap itself, so no other sync
  // can end within the counter.
  class lock_tracker;
    lock_state_t state;
    logic [15:0] window;
    longint      position;
    longint      expected;
    int          count;
    int          misses;
    int          confirm_limit;
    int          miss_limit;
    int          losses;
    int          counter_left;
    bit          counter_check;
    logic [7:0]  counter_value;
    logic [7:0]  last_counter;
    int          body_taken;
    longint      first_sync_end;
    int          counter_failures;

    function new();
      confirm_limit    = 2;
      miss_limit       = 3;
      losses           = 0;
      counter_failures = 0;
      restart();
    endfunction

    function void restart();
      state          = HUNT;
      window         = '0;
      position       = 0;
      expected       = 0;
      count          = 0;
      misses         = 0;
      counter_left   = 0;
      counter_check  = 1'b0;
      counter_value  = '0;
      last_counter   = '0;
      body_taken     = 0;
      first_sync_end = -1;
    endfunction

    function void configure(int confirm, int miss);
      confirm_limit = (confirm == 0) ? 1 : confirm;
      miss_limit    = (miss == 0) ? 1 : miss;
    endfunction

    function lock_event_t take_counter(bit line_bit);
      counter_value = {counter_value[6:0], line_bit};
      counter_left--;
      if (counter_left > 0) return LOCK_NONE;
      if (!counter_check) begin
        last_counter = counter_value;
        return LOCK_NONE;
      end
      if (counter_value != last_counter + 8'd1) begin
        state = HUNT;
        counter_failures++;
        return LOCK_NONE;
      end
      last_counter = counter_value;
      count++;
      if (count >= confirm_limit) begin
        state      = LOCKED;
        misses     = 0;
        body_taken = 8;
        return LOCK_ACCEPT;
      end
      return LOCK_NONE;
    endfunction

    function lock_event_t step(bit line_bit);
      bit match;
      window = {window[14:0], line_bit};
      position++;
      match = (position >= 16) && (window == SYNC_PATTERN);
      body_taken = 0;
      case (state)
        HUNT: begin
          if (match) begin
            count    = 1;
            expected = position + FRAME_BITS;
            if (first_sync_end < 0) first_sync_end = position;
            if (count >= confirm_limit) begin
              state  = LOCKED;
              misses = 0;
              return LOCK_ACCEPT;
            end
            state         = CONFIRM;
            counter_left  = 8;
            counter_check = 1'b0;
          end
        end
        CONFIRM: begin
          if (counter_left > 0) return take_counter(line_bit);
          if (position == expected) begin
            if (match) begin
              expected      = position + FRAME_BITS;
              counter_left  = 8;
              counter_check = 1'b1;
            end else begin
              state = HUNT;
            end
          end
        end
        LOCKED: begin
          if (position == expected) begin
            expected = position + FRAME_BITS;
            if (match) begin
              misses = 0;
              return LOCK_ACCEPT;
            end
            misses++;
            if (misses >= miss_limit) begin
              state = HUNT;
              losses++;
              return LOCK_LOSS;
            end
          end
        end
      endcase
      return LOCK_NONE;
    endfunction
  endclass

  // ==========================================================================
  // Expected frame
  // ==========================================================================
  typedef struct packed {
    logic [7:0] counter;
    payload_t   received;
    payload_t   payload;
    decode_t    decoded;
  } expected_frame_t;

  // ==========================================================================
  // Field and code tables
  // ==========================================================================
  // Filled once by model_init(). Lookups keep the functions below free of
  // nested calls, which the simulator would copy into every caller.
  logic [7:0]  alpha_power    [255];
  logic [7:0]  alpha_log      [256];
  logic [23:0] syndrome_terms [CODE_BITS];
  logic [24:0] generator;

  function automatic logic [7:0] gf_mul_shift(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'd0;
    for (int i = 7; i >= 0; i--) begin
      product = {product[6:0], 1'b0} ^ (product[7] ? FIELD_REDUCE : 8'd0);
      if (b[i]) product = product ^ a;
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 8'd0 || b == 8'd0) return 8'd0;
    return alpha_power[(int'(alpha_log[a]) + int'(alpha_log[b])) % 255];
  endfunction

  function automatic logic [7:0] gf_alpha(int exponent);
    return alpha_power[((exponent % 255) + 255) % 255];
  endfunction

  // Minimal polynomial of alpha^i, built from its conjugates.
  function automatic logic [8:0] minimal_polynomial(int i);
    logic [8:0][7:0] coefficient;
    logic [7:0]      root;
    int              exponent;
    logic [8:0]      result;
    coefficient    = '0;
    coefficient[0] = 8'h01;
    exponent       = i;
    for (int j = 0; j < 8; j++) begin
      root = alpha_power[exponent];
      for (int k = 8; k >= 1; k--) coefficient[k] = coefficient[k-1] ^ gf_mul(coefficient[k], root);
      coefficient[0] = gf_mul(coefficient[0], root);
      exponent = (exponent * 2) % 255;
    end
    for (int k = 0; k <= 8; k++) result[k] = coefficient[k][0];
    return result;
  endfunction

  function automatic void model_init();
    logic [8:0]  factor [3];
    logic [24:0] product;
    logic [24:0] next_product;

    alpha_power[0] = 8'h01;
    for (int i = 1; i < 255; i++) alpha_power[i] = gf_mul_shift(alpha_power[i-1], 8'h02);
    alpha_log[0] = 8'd0;
    for (int i = 0; i < 255; i++) alpha_log[alpha_power[i]] = 8'(i);
    for (int d = 0; d < CODE_BITS; d++)
      syndrome_terms[d] = {alpha_power[(5 * d) % 255], alpha_power[(3 * d) % 255], alpha_power[d % 255]};

    // g(x) = m1(x) m3(x) m5(x)
    factor[0] = minimal_polynomial(1);
    factor[1] = minimal_polynomial(3);
    factor[2] = minimal_polynomial(5);
    product   = 25'd1;
    for (int f = 0; f < 3; f++) begin
      next_product = '0;
      for (int a = 0; a <= 24; a++)
        for (int b = 0; b <= 8; b++)
          if (product[a] && factor[f][b] && (a + b) <= 24) next_product[a+b] = ~next_product[a+b];
      product = next_product;
    end
    generator = product;
  endfunction

  function automatic logic [23:0] bch_parity(payload_t payload);
    logic [24:0] g;
    logic [23:0] remainder;
    logic        feedback;
    g         = generator;
    remainder = '0;
    for (int p = PAYLOAD_BITS - 1; p >= 0; p--) begin
      feedback  = payload[p] ^ remainder[23];
      remainder = {remainder[22:0], 1'b0};
      if (feedback) remainder = remainder ^ g[23:0];
    end
    return remainder;
  endfunction

  function automatic codeword_t bch_encode(payload_t payload);
    return {payload, bch_parity(payload)};
  endfunction

  // ==========================================================================
  // Scrambler and frame builder
  // ==========================================================================
  // Codeword bit d sits at vector index d, so the walk from 231 down is the
  // line order. Descrambling is the same call.
  function automatic codeword_t scramble(codeword_t codeword);
    logic [14:0] state;
    logic        key;
    state = SCRAMBLER_SEED;
    for (int d = CODE_BITS - 1; d >= 0; d--) begin
      key           = state[14] ^ state[13];
      state         = {state[13:0], key};
      codeword[d]   = codeword[d] ^ key;
    end
    return codeword;
  endfunction

  // Frame bit 255 is the first on the line.
  function automatic frame_t build_frame(logic [7:0] counter, payload_t payload);
    return {SYNC_PATTERN, counter, scramble(bch_encode(payload))};
  endfunction

  // ==========================================================================
  // Syndromes, locator and Chien search
  // ==========================================================================
  function automatic logic [23:0] syndromes(codeword_t received);
    logic [23:0] result;
    result = '0;
    for (int d = 0; d < CODE_BITS; d++) if (received[d]) result = result ^ syndrome_terms[d];
    return result;
  endfunction

  // Three iterations of the simplified inversionless Berlekamp-Massey
  // algorithm. Terms above degree 3 fall off, as in the hardware.
  function automatic void locate(input logic [23:0] syndrome_value,
                                 output logic [3:0][7:0] lambda, output int degree);
    logic [7:0]      s [0:6];
    logic [3:0][7:0] b;
    logic [3:0][7:0] lambda_new;
    logic [7:0]      gamma;
    logic [7:0]      delta;
    int              index;
    s[0] = 8'd0;
    s[1] = syndrome_value[7:0];
    s[3] = syndrome_value[15:8];
    s[5] = syndrome_value[23:16];
    s[2] = gf_mul(s[1], s[1]);
    s[4] = gf_mul(s[2], s[2]);
    s[6] = gf_mul(s[3], s[3]);

    lambda    = '0;
    lambda[0] = 8'h01;
    b         = '0;
    b[1]      = 8'h01;
    gamma     = 8'h01;
    degree    = 0;

    for (int r = 0; r < 3; r++) begin
      delta = 8'd0;
      for (int i = 0; i <= 3; i++) begin
        index = 2 * r + 1 - i;
        if (index >= 1) delta = delta ^ gf_mul(lambda[i], s[index]);
      end
      for (int i = 0; i <= 3; i++) lambda_new[i] = gf_mul(gamma, lambda[i]) ^ gf_mul(delta, b[i]);
      if (delta != 8'd0 && degree <= r) begin
        b      = {lambda[1], lambda[0], 8'd0, 8'd0};
        gamma  = delta;
        degree = 2 * r + 1 - degree;
      end else begin
        b = {b[1], b[0], 8'd0, 8'd0};
      end
      lambda = lambda_new;
    end
  endfunction

  function automatic decode_t bch_decode(codeword_t received);
    decode_t    result;
    int         degree;
    int         count;
    logic [3:0][7:0] lambda;
    logic [7:0] step [4];
    logic [7:0] term [4];
    logic [7:0] sum;

    result           = '0;
    result.corrected = received;
    result.syndromes = syndromes(received);
    if (result.syndromes == 24'd0) return result;

    locate(result.syndromes, lambda, degree);
    result.lambda = lambda;
    result.degree = degree[3:0];

    // incremental evaluation at alpha^-d for d = 0 .. 231
    for (int i = 0; i <= 3; i++) begin
      step[i] = gf_alpha(-i);
      term[i] = lambda[i];
    end
    count = 0;
    for (int d = 0; d < CODE_BITS; d++) begin
      sum = term[0] ^ term[1] ^ term[2] ^ term[3];
      if (sum == 8'd0) begin
        if (count < 3) result.roots[count] = d[7:0];
        count++;
      end
      for (int i = 0; i <= 3; i++) term[i] = gf_mul(term[i], step[i]);
    end

    if (degree <= 3 && count == degree) begin
      result.root_count = count[1:0];
      result.bits       = degree[1:0];
      for (int k = 0; k < count; k++) result.corrected[result.roots[k]] = ~result.corrected[result.roots[k]];
    end else begin
      result.uncorrectable = 1'b1;
      result.roots         = '0;
    end
    return result;
  endfunction

  // ==========================================================================
  // SECDED Hsiao (32,26)
  // ==========================================================================
  function automatic logic [5:0] secded_column(int bit_index);
    return SECDED_COLUMN[bit_index];
  endfunction

  function automatic logic [5:0] secded_check(logic [25:0] data);
    logic [5:0] check;
    check = '0;
    for (int j = 0; j < DATA_BITS; j++) if (data[j]) check = check ^ secded_column(j);
    return check;
  endfunction

  function automatic logic [31:0] secded_encode(logic [25:0] data);
    return {secded_check(data), data};
  endfunction

  function automatic secded_t secded_decode(logic [31:0] word);
    secded_t    result;
    logic [5:0] syndrome;
    syndrome      = word[31:26] ^ secded_check(word[25:0]);
    result.data   = word[25:0];
    result.single_error = ^syndrome;
    result.double_error = (syndrome != 6'd0) && !result.single_error;
    if (result.single_error)
      for (int j = 0; j < DATA_BITS; j++)
        if (secded_column(j) == syndrome) result.data[j] = ~result.data[j];
    return result;
  endfunction

  // ==========================================================================
  // Payload words, tag and beats
  // ==========================================================================
  function automatic logic [25:0] payload_word(payload_t payload, int word);
    return payload[DATA_BITS * (WORDS - 1 - word) +: DATA_BITS];
  endfunction

  function automatic payload_t replace_word(payload_t payload, int word, logic [25:0] data);
    payload[DATA_BITS * (WORDS - 1 - word) +: DATA_BITS] = data;
    return payload;
  endfunction

  function automatic int word_of_payload_bit(int payload_bit);
    return WORDS - 1 - payload_bit / DATA_BITS;
  endfunction

  function automatic tag_t make_tag(int lane, logic [7:0] counter, logic [1:0] bits, logic uncorrectable);
    return {lane[1:0], counter, bits, uncorrectable, 35'd0};
  endfunction

  function automatic logic [63:0] beat(payload_t payload, tag_t tag, int index);
    logic [255:0] all;
    all = {payload, tag};
    return all[255 - 64 * index -: 64];
  endfunction

  // Counter and line codeword, first bit in [239].
  function automatic expected_frame_t expect_frame(logic [BODY_BITS-1:0] body);
    expected_frame_t frame;
    codeword_t       received;
    received         = scramble(body[CODE_BITS-1:0]);
    frame.counter    = body[239:232];
    frame.received   = received[CODE_BITS-1:PARITY_BITS];
    frame.decoded    = bch_decode(received);
    frame.payload    = frame.decoded.corrected[CODE_BITS-1:PARITY_BITS];
    return frame;
  endfunction

  // ==========================================================================
  // Model self-check
  // ==========================================================================
  function automatic int self_check(logic [63:0] seed);
    random_source random;
    int           failures;
    logic [24:0]  g;
    payload_t     payload;
    codeword_t    codeword;
    codeword_t    received;
    decode_t      result;
    int           positions [3];
    int           position;
    int           errors;
    logic [25:0]  data;
    logic [31:0]  word;
    secded_t      checked;
    int           other;
    bit           distinct;

    random   = new(seed);
    failures = 0;
    model_init();

    // generator
    g = generator;
    if (g[24] !== 1'b1 || g[0] !== 1'b1) begin
      $display("BENCH FAIL model: generator %h has not degree 24", g);
      failures++;
    end
    codeword = bch_encode(random.payload());
    if (syndromes(codeword) != 24'd0) begin
      $display("BENCH FAIL model: codeword with nonzero syndromes");
      failures++;
    end
    if (scramble(scramble(codeword)) !== codeword) begin
      $display("BENCH FAIL model: descrambler is not the inverse");
      failures++;
    end

    // BCH with 0 to 3 errors, edges included
    for (int trial = 0; trial < 120; trial++) begin
      payload  = random.payload();
      codeword = bch_encode(payload);
      errors   = trial % 4;
      received = codeword;
      for (int e = 0; e < errors; e++) begin
        do begin
          case (random.below(6))
            0:       positions[e] = 0;
            1:       positions[e] = CODE_BITS - 1;
            2:       positions[e] = PARITY_BITS - 1 + random.below(2);
            default: positions[e] = random.below(CODE_BITS);
          endcase
          distinct = 1'b1;
          for (int k = 0; k < e; k++) if (positions[k] == positions[e]) distinct = 1'b0;
        end while (!distinct);
        received[positions[e]] = ~received[positions[e]];
      end
      result = bch_decode(received);
      if (result.uncorrectable || result.bits != errors[1:0] || result.corrected !== codeword) begin
        $display("BENCH FAIL model: %0d errors not corrected (degree %0d, bits %0d)",
                 errors, result.degree, result.bits);
        failures++;
      end
    end

    // four or more errors never pass silently as fewer than found
    for (int trial = 0; trial < 30; trial++) begin
      codeword = bch_encode(random.payload());
      received = codeword;
      errors   = 4 + random.below(6);
      for (int e = 0; e < errors; e++) begin
        position = random.below(CODE_BITS);
        received[position] = ~received[position];
      end
      result = bch_decode(received);
      if (!result.uncorrectable && syndromes(result.corrected) != 24'd0) begin
        $display("BENCH FAIL model: corrected word is not a codeword");
        failures++;
      end
    end

    // SECDED, every single error and random doubles
    for (int trial = 0; trial < 8; trial++) begin
      word = random.next();
      data = word[25:0];
      word = secded_encode(data);
      checked = secded_decode(word);
      if (checked.single_error || checked.double_error || checked.data !== data) failures++;
      for (int b = 0; b < 32; b++) begin
        checked = secded_decode(word ^ (32'd1 << b));
        if (!checked.single_error || checked.double_error || checked.data !== data) begin
          $display("BENCH FAIL model: SECDED single error in bit %0d", b);
          failures++;
        end
        other = (b + 1 + random.below(31)) % 32;
        checked = secded_decode(word ^ (32'd1 << b) ^ (32'd1 << other));
        if (checked.single_error || !checked.double_error) begin
          $display("BENCH FAIL model: SECDED double error in bits %0d, %0d", b, other);
          failures++;
        end
      end
    end

    return failures;
  endfunction

endpackage
