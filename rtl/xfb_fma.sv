// Position transform multiply-add

module xfb_fma (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic        in_valid,
  input  logic        in_transform,
  input  logic [31:0] in_x,
  input  logic [31:0] in_w,
  input  logic [31:0] offset,

  output logic        out_valid,
  output logic        out_transform,
  output logic [31:0] out_x
);

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_NAN  = 2'd1;
  localparam logic [1:0] SPECIAL_INF  = 2'd2;
  localparam logic [1:0] SPECIAL_ZERO = 2'd3;

  // Rows left after each level of the partial product tree
  localparam int TREE_LEVELS = 7;

  // Width of the low part of the sum, which holds the product
  localparam int LOW = 50;

  // Round up with prefix ANDs instead of an adder, because full-adder
  // extraction in synthesis turns an incrementer into a ripple chain
  function automatic logic [23:0] round_up(input logic [22:0] value, input logic enable);
    for (int i = 0; i < 23; i++) begin
      round_up[i] = value[i] ^ (enable && (&(value | ~((23'd1 << i) - 23'd1))));
    end
    round_up[23] = enable && (&value);
  endfunction

  function automatic logic [6:0] leading_zeros(input logic [74:0] value);
    logic [127:0]      node_valid;
    logic [127:0][6:0] node_count;
    logic [127:0]      padded;
    padded = {value, 53'd0};
    for (int i = 0; i < 128; i++) begin
      node_valid[i] = padded[i];
      node_count[i] = 7'd0;
    end
    for (int k = 0; k < 7; k++) begin
      for (int i = 0; i < (64 >> k); i++) begin
        if (node_valid[2 * i + 1]) begin
          node_count[i] = node_count[2 * i + 1];
        end else begin
          node_count[i] = node_count[2 * i] | 7'(1 << k);
        end
        node_valid[i] = node_valid[2 * i + 1] || node_valid[2 * i];
      end
    end
    leading_zeros = node_count[0];
  endfunction

  // Stage 1 operands, partial product tree and alignment

  logic [31:0] operand_x;
  logic [31:0] operand_w;
  logic        zero_x;
  logic        zero_w;
  logic        zero_offset;
  logic        inf_x;
  logic        inf_w;
  logic        inf_offset;
  logic        nan_any;
  logic [23:0] significand_x;
  logic [23:0] significand_w;
  logic [23:0] significand_offset;
  logic        sign_product;
  logic        product_zero;
  logic        product_inf;
  logic        invalid;
  logic [9:0]  exponent_sum;
  logic [10:0] shift_raw;
  logic        clamp;
  logic        align_top;
  logic        align_far;
  logic [73:0] addend_shifted;
  logic        addend_sticky;
  logic [74:0] addend_field;
  logic [9:0]  exponent_product;
  logic [1:0]  special;
  logic        special_sign;

  assign operand_x = in_x;
  assign operand_w = in_w;

  // Classify operands
  assign zero_x      = operand_x[30:23] == 8'd0;
  assign zero_w      = operand_w[30:23] == 8'd0;
  assign zero_offset = offset[30:23] == 8'd0;
  assign inf_x       = (operand_x[30:23] == 8'hFF) && (operand_x[22:0] == 23'd0);
  assign inf_w       = (operand_w[30:23] == 8'hFF) && (operand_w[22:0] == 23'd0);
  assign inf_offset  = (offset[30:23] == 8'hFF) && (offset[22:0] == 23'd0);
  assign nan_any     = ((operand_x[30:23] == 8'hFF) && (operand_x[22:0] != 23'd0))
                    || ((operand_w[30:23] == 8'hFF) && (operand_w[22:0] != 23'd0))
                    || ((offset[30:23] == 8'hFF) && (offset[22:0] != 23'd0));

  // A denormal factor sets product_zero, and stage 2 then discards the
  // product, so the tree takes both factors with the hidden bit set.
  assign significand_x      = zero_x ? 24'd0 : {1'b1, operand_x[22:0]};
  assign significand_w      = {1'b1, operand_w[22:0]};
  assign significand_offset = {1'b1, offset[22:0]};
  assign sign_product       = offset[31] ^ operand_w[31];
  assign product_zero       = zero_offset || zero_w;
  assign product_inf        = inf_offset || inf_w;

  // Select special results
  assign invalid = nan_any
                || (inf_offset && zero_w)
                || (inf_w && zero_offset)
                || (product_inf && inf_x && (sign_product != operand_x[31]));

  always_comb begin
    if (invalid) begin
      special      = SPECIAL_NAN;
      special_sign = 1'b0;
    end else if (product_inf) begin
      special      = SPECIAL_INF;
      special_sign = sign_product;
    end else if (inf_x) begin
      special      = SPECIAL_INF;
      special_sign = operand_x[31];
    end else if (product_zero && zero_x) begin
      special      = SPECIAL_ZERO;
      special_sign = sign_product && operand_x[31];
    end else begin
      special      = SPECIAL_NONE;
      special_sign = 1'b0;
    end
  end

  // Reduce the 24 partial products to two rows with 3:2 counters, seven
  // levels deep. The rows are never negative, so their sum is the exact
  // product and fits in 48 bits.
  logic [23:0][47:0] tree [TREE_LEVELS + 1];
  logic [47:0]       product_sum;
  logic [47:0]       product_carry;
  int                rows;

  always_comb begin
    for (int level = 0; level <= TREE_LEVELS; level++) begin
      tree[level] = '0;
    end
    for (int row = 0; row < 24; row++) begin
      tree[0][row] = {24'd0, significand_offset & {24{significand_w[row]}}} << row;
    end
    for (int level = 0; level < TREE_LEVELS; level++) begin
      rows = (level == 0) ? 24 : (level == 1) ? 16 : (level == 2) ? 11 : (level == 3) ? 8 : (level == 4) ? 6 : (level == 5) ? 4 : 3;
      for (int group = 0; group < rows / 3; group++) begin
        tree[level + 1][2 * group]     = tree[level][3 * group] ^ tree[level][3 * group + 1] ^ tree[level][3 * group + 2];
        tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1])
                                        | (tree[level][3 * group] & tree[level][3 * group + 2])
                                        | (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
      end
      for (int row = 3 * (rows / 3); row < rows; row++) begin
        tree[level + 1][row - rows / 3] = tree[level][row];
      end
    end
  end

  assign product_sum   = tree[TREE_LEVELS][0];
  assign product_carry = tree[TREE_LEVELS][1];

  // Place the addend against the product
  assign exponent_sum = {2'd0, offset[30:23]} + {2'd0, operand_w[30:23]};
  assign shift_raw    = {1'b0, exponent_sum} - {3'd0, operand_x[30:23]} - 11'd100;
  assign clamp        = product_zero || (!zero_x && shift_raw[10]);
  assign align_top    = clamp || shift_raw[10];
  assign align_far    = !shift_raw[10] && (shift_raw[9:7] != 3'd0);

  // Shift by the raw count, and fix the out-of-range cases after the
  // shifter so that the range checks stay off its select lines
  assign addend_shifted = {significand_x, 50'd0} >> shift_raw[6:0];

  always_comb begin
    addend_sticky = 1'b0;
    for (int i = 0; i < 24; i++) begin
      if (shift_raw[6:0] >= 7'(51 + i)) begin
        addend_sticky = addend_sticky || significand_x[i];
      end
    end
  end

  always_comb begin
    if (align_top) begin
      addend_field = {significand_x, 51'd0};
    end else if (align_far) begin
      addend_field = {74'd0, !zero_x};
    end else begin
      addend_field = {addend_shifted, addend_sticky};
    end
  end

  // Exponent of field bit 74 when the product sets the alignment
  assign exponent_product = exponent_sum - 10'd100;

  logic         stage1_valid;
  logic         stage1_transform;
  logic [31:0]  stage1_x;
  logic [47:0]  stage1_product_sum;
  logic [47:0]  stage1_product_carry;
  logic [74:0]  stage1_addend;
  logic         stage1_product_zero;
  logic         stage1_sign_product;
  logic         stage1_clamp;
  logic [9:0]   stage1_exponent_product;
  logic [1:0]   stage1_special;
  logic         stage1_special_sign;
  logic         stage1_x_clk;
  logic         stage1_arith_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  xfb_clock_gate u_stage1_x_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (stage1_x_clk)
  );

  xfb_clock_gate u_stage1_arith_gate (
    .clk     (clk),
    .enable  (in_valid && in_transform),
    .scan_en (scan_en),
    .gclk    (stage1_arith_clk)
  );

  always_ff @(posedge stage1_x_clk) begin
    stage1_transform <= in_transform;
    stage1_x         <= in_x;
  end

  always_ff @(posedge stage1_arith_clk) begin
    stage1_product_sum      <= product_sum;
    stage1_product_carry    <= product_carry;
    stage1_addend           <= addend_field;
    stage1_product_zero     <= product_zero;
    stage1_sign_product     <= sign_product;
    stage1_clamp            <= clamp;
    stage1_exponent_product <= exponent_product;
    stage1_special          <= special;
    stage1_special_sign     <= special_sign;
  end

  // Stage 2 signed sum

  logic             sign_x;
  logic             subtract;
  logic [48:0]      row_sum;
  logic [48:0]      row_carry;
  logic [75:0]      row_addend;
  logic [LOW - 1:0] low_x;
  logic [LOW - 1:0] low_y;
  logic [LOW - 1:0] generate_bit;
  logic [LOW - 1:0] propagate_bit;
  logic [LOW - 1:0] group_generate;
  logic [LOW - 1:0] group_propagate;
  logic [LOW - 1:0] low_plain;
  logic [LOW - 1:0] low_plus_one;
  logic [25:0]      high;
  logic [25:0]      high_next;
  logic [75:0]      total;
  logic [74:0]      total_plus_one;
  logic             negative;
  logic [74:0]      magnitude;
  logic             result_sign;
  logic [9:0]       exponent_top;

  assign sign_x   = stage1_x[31];
  assign subtract = sign_x ^ stage1_sign_product;

  // Take the exponent of field bit 74 from the addend when it is clamped
  // there, here rather than in stage 1 where the clamp decision is late
  assign exponent_top = stage1_clamp ? {2'd0, stage1_x[30:23]} : stage1_exponent_product;

  // Collapse a product far below the addend into the sticky bit
  assign row_sum    = stage1_clamp ? {48'd0, !stage1_product_zero} : {stage1_product_sum, 1'b0};
  assign row_carry  = stage1_clamp ? 49'd0 : {stage1_product_carry, 1'b0};
  assign row_addend = {1'b0, stage1_addend} ^ {76{subtract}};

  // Merge the three rows where the product lies
  always_comb begin
    low_x = {row_addend[LOW - 1], 49'd0};
    low_y = '0;
    for (int i = 0; i < 49; i++) begin
      low_x[i]     = row_sum[i] ^ row_carry[i] ^ row_addend[i];
      low_y[i + 1] = (row_sum[i] & row_carry[i]) | (row_sum[i] & row_addend[i]) | (row_carry[i] & row_addend[i]);
    end
  end

  // Add the low part with a Kogge-Stone carry tree, giving the sum and the
  // sum plus one together
  assign generate_bit  = low_x & low_y;
  assign propagate_bit = low_x ^ low_y;

  always_comb begin
    logic [LOW - 1:0] next_generate;
    logic [LOW - 1:0] next_propagate;
    group_generate  = generate_bit;
    group_propagate = propagate_bit;
    for (int distance = 1; distance < LOW; distance = 2 * distance) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = distance; i < LOW; i++) begin
        next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        next_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
  end

  assign low_plain    = propagate_bit ^ {group_generate[LOW - 2:0], 1'b0};
  assign low_plus_one = propagate_bit ^ ({group_generate[LOW - 2:0], 1'b0} | {group_propagate[LOW - 2:0], 1'b1});

  // Select the high part, which holds only the addend, by the low carries
  assign high      = row_addend[75:LOW];
  assign high_next = high + 26'd1;

  assign total          = {group_generate[LOW - 1] ? high_next : high, low_plain};
  assign total_plus_one = {(group_generate[LOW - 1] | group_propagate[LOW - 1]) ? high_next[24:0] : high[24:0], low_plus_one};

  // The inverted addend makes total one less than the difference, so a
  // negative total inverts to the magnitude and an exact cancellation
  // gives zero.
  assign negative = subtract && total[75];

  always_comb begin
    if (negative) begin
      magnitude   = ~total[74:0];
      result_sign = sign_x;
    end else if (subtract) begin
      magnitude   = total_plus_one;
      result_sign = stage1_sign_product;
    end else begin
      magnitude   = total[74:0];
      result_sign = sign_x;
    end
  end

  logic         stage2_valid;
  logic         stage2_transform;
  logic [31:0]  stage2_x;
  logic [74:0]  stage2_magnitude;
  logic         stage2_sign;
  logic [9:0]   stage2_exponent_top;
  logic [1:0]   stage2_special;
  logic         stage2_special_sign;
  logic         stage2_x_clk;
  logic         stage2_arith_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  xfb_clock_gate u_stage2_x_gate (
    .clk     (clk),
    .enable  (stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_x_clk)
  );

  xfb_clock_gate u_stage2_arith_gate (
    .clk     (clk),
    .enable  (stage1_valid && stage1_transform),
    .scan_en (scan_en),
    .gclk    (stage2_arith_clk)
  );

  always_ff @(posedge stage2_x_clk) begin
    stage2_transform <= stage1_transform;
    stage2_x         <= stage1_x;
  end

  always_ff @(posedge stage2_arith_clk) begin
    stage2_magnitude    <= magnitude;
    stage2_sign         <= result_sign;
    stage2_exponent_top <= exponent_top;
    stage2_special      <= stage1_special;
    stage2_special_sign <= stage1_special_sign;
  end

  // Stage 3 zero counts and normalization

  logic [74:0] magnitude_reversed;
  logic [6:0]  zero_count;
  logic [6:0]  trailing_count;
  logic [23:0] fraction;

  always_comb begin
    for (int i = 0; i < 75; i++) begin
      magnitude_reversed[i] = stage2_magnitude[74 - i];
    end
  end

  assign zero_count = leading_zeros(stage2_magnitude);

  // Count trailing zeros alongside, so that the sticky bit needs no wide OR
  // after the normalizing shift
  assign trailing_count = leading_zeros(magnitude_reversed);

  // Move the leading one to bit 74 and keep the 24 bits below it
  assign fraction = 24'((stage2_magnitude << zero_count) >> 50);

  logic         stage3_valid;
  logic         stage3_transform;
  logic [31:0]  stage3_x;
  logic [23:0]  stage3_fraction;
  logic [6:0]   stage3_shift;
  logic [6:0]   stage3_trailing;
  logic         stage3_cancel;
  logic         stage3_sign;
  logic [9:0]   stage3_exponent_top;
  logic [1:0]   stage3_special;
  logic         stage3_special_sign;
  logic         stage3_x_clk;
  logic         stage3_arith_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  xfb_clock_gate u_stage3_x_gate (
    .clk     (clk),
    .enable  (stage2_valid),
    .scan_en (scan_en),
    .gclk    (stage3_x_clk)
  );

  xfb_clock_gate u_stage3_arith_gate (
    .clk     (clk),
    .enable  (stage2_valid && stage2_transform),
    .scan_en (scan_en),
    .gclk    (stage3_arith_clk)
  );

  always_ff @(posedge stage3_x_clk) begin
    stage3_transform <= stage2_transform;
    stage3_x         <= stage2_x;
  end

  always_ff @(posedge stage3_arith_clk) begin
    stage3_fraction     <= fraction;
    stage3_shift        <= zero_count;
    stage3_trailing     <= trailing_count;
    stage3_cancel       <= stage2_magnitude == 75'd0;
    stage3_sign         <= stage2_sign;
    stage3_exponent_top <= stage2_exponent_top;
    stage3_special      <= stage2_special;
    stage3_special_sign <= stage2_special_sign;
  end

  // Stage 4 round and pack

  logic [22:0]        kept;
  logic               round_bit;
  logic               sticky;
  logic               increment;
  logic [23:0]        rounded;
  logic signed [10:0] exponent;
  logic [7:0]         exponent_next;
  logic               overflow_plain;
  logic               overflow_carry;
  logic               underflow_plain;
  logic               underflow_carry;
  logic               overflow;
  logic               underflow;
  logic [7:0]         exponent_field;
  logic [31:0]        result;

  // Keep the fraction and round bit below the leading one
  assign {kept, round_bit} = stage3_fraction;
  assign sticky    = ({1'b0, stage3_trailing} + {1'b0, stage3_shift}) <= 8'd49;
  assign increment = round_bit && (sticky || kept[0]);
  assign rounded   = round_up(kept, increment);

  // Check both exponents while the significand rounds
  assign exponent        = $signed({stage3_exponent_top[9], stage3_exponent_top}) - $signed({4'd0, stage3_shift});
  assign exponent_next   = stage3_exponent_top[7:0] + 8'd1 - {1'b0, stage3_shift};
  assign overflow_plain  = exponent >= 11'sd255;
  assign overflow_carry  = exponent >= 11'sd254;
  assign underflow_plain = exponent <= 11'sd0;
  assign underflow_carry = exponent <= -11'sd1;
  assign overflow        = rounded[23] ? overflow_carry : overflow_plain;
  assign underflow       = rounded[23] ? underflow_carry : underflow_plain;
  assign exponent_field  = rounded[23] ? exponent_next : exponent[7:0];

  always_comb begin
    if (stage3_special == SPECIAL_NAN) begin
      result = 32'h7FC0_0000;
    end else if (stage3_special == SPECIAL_INF) begin
      result = {stage3_special_sign, 8'hFF, 23'd0};
    end else if (stage3_special == SPECIAL_ZERO) begin
      result = {stage3_special_sign, 31'd0};
    end else if (stage3_cancel) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {stage3_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {stage3_sign, 31'd0};
    end else begin
      result = {stage3_sign, exponent_field, rounded[22:0]};
    end
  end

  assign out_valid     = stage3_valid;
  assign out_transform = stage3_transform;
  assign out_x         = stage3_transform ? result : stage3_x;

endmodule
