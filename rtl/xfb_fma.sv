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

  function automatic logic [23:0] significand(input logic [30:0] value);
    significand = (value[30:23] == 8'd0) ? 24'd0 : {1'b1, value[22:0]};
  endfunction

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

  // Stage 1 operands, partial products and alignment

  logic [31:0] operand_x;
  logic [31:0] operand_w;
  logic        zero_x;
  logic        zero_w;
  logic        zero_offset;
  logic        inf_x;
  logic        inf_w;
  logic        inf_offset;
  logic        nan_any;
  logic [23:0] significand_w;
  logic [23:0] significand_offset;
  logic        sign_product;
  logic        product_zero;
  logic        product_inf;
  logic        invalid;
  logic [9:0]  exponent_sum;
  logic signed [10:0] shift_raw;
  logic        clamp;
  logic [6:0]  shift;
  logic [9:0]  exponent_top;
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

  // A denormal operand sets product_zero, which discards the product, so
  // the multiplier takes its fraction unmasked.
  assign significand_w      = {!zero_w, operand_w[22:0]};
  assign significand_offset = {!zero_offset, offset[22:0]};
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

  // Place the addend against the product
  assign exponent_sum = {2'd0, offset[30:23]} + {2'd0, operand_w[30:23]};
  assign shift_raw    = $signed({1'b0, exponent_sum}) - $signed({3'd0, operand_x[30:23]}) - 11'sd100;
  assign clamp        = product_zero || (!zero_x && (shift_raw < 0));

  always_comb begin
    if (clamp || (shift_raw < 0)) begin
      shift = 7'd0;
    end else if (shift_raw > 11'sd76) begin
      shift = 7'd76;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  // The exponent belongs to a result whose leading one sits at field bit 74
  assign exponent_top = clamp ? {2'd0, operand_x[30:23]} : (exponent_sum - 10'd100);

  logic         stage1_valid;
  logic         stage1_transform;
  logic [31:0]  stage1_x;
  logic [3:0][29:0] stage1_product_part;
  logic         stage1_product_zero;
  logic         stage1_sign_product;
  logic         stage1_clamp;
  logic [6:0]   stage1_shift;
  logic [9:0]   stage1_exponent_top;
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
    for (int k = 0; k < 4; k++) begin
      stage1_product_part[k] <= significand_offset * significand_w[6 * k +: 6];
    end
    stage1_product_zero  <= product_zero;
    stage1_sign_product  <= sign_product;
    stage1_clamp         <= clamp;
    stage1_shift         <= shift;
    stage1_exponent_top  <= exponent_top;
    stage1_special       <= special;
    stage1_special_sign  <= special_sign;
  end

  // Stage 2 product sum and addend alignment

  logic [47:0] product;
  logic [23:0] significand_x;
  logic [73:0] addend_high;
  logic        addend_sticky;
  logic [74:0] addend_field;
  logic [48:0] product_field;

  assign product       = {18'd0, stage1_product_part[0]} + {12'd0, stage1_product_part[1], 6'd0}
                       + {6'd0, stage1_product_part[2], 12'd0} + {stage1_product_part[3], 18'd0};
  assign significand_x = significand(stage1_x[30:0]);

  // Shift the addend down, folding bits below the product into the sticky bit
  assign addend_high = {significand_x, 50'd0} >> stage1_shift;

  always_comb begin
    addend_sticky = 1'b0;
    for (int i = 0; i < 24; i++) begin
      if (stage1_shift >= 7'(51 + i)) begin
        addend_sticky = addend_sticky || significand_x[i];
      end
    end
  end

  assign addend_field = {addend_high, addend_sticky};

  // Collapse a product far below the addend into the sticky bit
  assign product_field = stage1_clamp ? {48'd0, !stage1_product_zero} : {product, 1'b0};

  logic         stage2_valid;
  logic         stage2_transform;
  logic [31:0]  stage2_x;
  logic [74:0]  stage2_addend;
  logic [48:0]  stage2_product;
  logic         stage2_sign_product;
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
    stage2_addend       <= addend_field;
    stage2_product      <= product_field;
    stage2_sign_product <= stage1_sign_product;
    stage2_exponent_top <= stage1_exponent_top;
    stage2_special      <= stage1_special;
    stage2_special_sign <= stage1_special_sign;
  end

  // Stage 3 signed sum and zero counts

  logic        sign_x;
  logic        subtract;
  logic [74:0] sum;
  logic [75:0] difference_addend;
  logic [74:0] difference_product;
  logic [74:0] magnitude;
  logic        result_sign;
  logic [6:0]  zero_count;

  assign sign_x   = stage2_x[31];
  assign subtract = sign_x ^ stage2_sign_product;

  // Form both differences so that no negation follows the adder
  assign sum                = stage2_addend + {26'd0, stage2_product};
  assign difference_addend  = {1'b0, stage2_addend} - {27'd0, stage2_product};
  assign difference_product = {26'd0, stage2_product} - stage2_addend;

  always_comb begin
    if (!subtract) begin
      magnitude   = sum;
      result_sign = sign_x;
    end else if (difference_addend[75]) begin
      magnitude   = difference_product;
      result_sign = stage2_sign_product;
    end else begin
      magnitude   = difference_addend[74:0];
      result_sign = sign_x;
    end
  end

  assign zero_count = leading_zeros(magnitude);

  // Count trailing zeros alongside, so that the sticky bit needs no wide OR
  // after the normalizing shift
  logic [74:0] magnitude_reversed;
  logic [6:0]  trailing_count;

  always_comb begin
    for (int i = 0; i < 75; i++) begin
      magnitude_reversed[i] = magnitude[74 - i];
    end
  end

  assign trailing_count = leading_zeros(magnitude_reversed);

  logic         stage3_valid;
  logic         stage3_transform;
  logic [31:0]  stage3_x;
  logic [74:0]  stage3_magnitude;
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
    stage3_magnitude    <= magnitude;
    stage3_shift        <= zero_count;
    stage3_trailing     <= trailing_count;
    stage3_cancel       <= magnitude == 75'd0;
    stage3_sign         <= result_sign;
    stage3_exponent_top <= stage2_exponent_top;
    stage3_special      <= stage2_special;
    stage3_special_sign <= stage2_special_sign;
  end

  // Stage 4 normalize, round and pack

  logic [22:0]        kept;
  logic               round_bit;
  logic               sticky;
  logic               increment;
  logic [23:0]        rounded;
  logic signed [10:0] exponent;
  logic signed [10:0] exponent_next;
  logic signed [10:0] exponent_final;
  logic [31:0]        result;

  // Keep the fraction and round bit below the leading one, which the shift
  // places at bit 74
  assign {kept, round_bit} = 24'((stage3_magnitude << stage3_shift) >> 50);
  assign sticky    = ({1'b0, stage3_trailing} + {1'b0, stage3_shift}) <= 8'd49;
  assign increment = round_bit && (sticky || kept[0]);
  assign rounded   = round_up(kept, increment);

  // Form both exponents while the significand rounds
  assign exponent       = $signed({stage3_exponent_top[9], stage3_exponent_top}) - $signed({4'd0, stage3_shift});
  assign exponent_next  = exponent + 11'sd1;
  assign exponent_final = rounded[23] ? exponent_next : exponent;

  always_comb begin
    if (stage3_special == SPECIAL_NAN) begin
      result = 32'h7FC0_0000;
    end else if (stage3_special == SPECIAL_INF) begin
      result = {stage3_special_sign, 8'hFF, 23'd0};
    end else if (stage3_special == SPECIAL_ZERO) begin
      result = {stage3_special_sign, 31'd0};
    end else if (stage3_cancel) begin
      result = 32'd0;
    end else if (exponent_final >= 11'sd255) begin
      result = {stage3_sign, 8'hFF, 23'd0};
    end else if (exponent_final <= 11'sd0) begin
      result = {stage3_sign, 31'd0};
    end else begin
      result = {stage3_sign, exponent_final[7:0], rounded[22:0]};
    end
  end

  assign out_valid     = stage3_valid;
  assign out_transform = stage3_transform;
  assign out_x         = stage3_transform ? result : stage3_x;

endmodule
