// Multiply-accumulate unit of the statistics array, owning a fixed set of products for both groups.
module ccp_mac
  import ccp_pkg::*;
#(
  parameter int INDEX = 0,                                      // m, product c * STAT_MACS + m in cycle c
  parameter int SLOTS = (33 - INDEX + STAT_MACS - 1) / STAT_MACS
)(
  input  logic                                clk,
  input  logic                                rst_core,
  input  logic                                scan_en,
  input  logic                                clear,
  input  logic                                valid,
  input  logic [2:0]                          cycle,
  input  logic                                group,
  input  logic [5:0][TERM_BITS-1:0]           terms,
  input  logic [SAMPLE_BITS-1:0]              cb,
  input  logic [SAMPLE_BITS-1:0]              cr,
  output logic [1:0][SLOTS-1:0][ACC_BITS-1:0] sums
);

  localparam logic [ACC_BITS-1:0] BOOTH_CONSTANT = 36'hf_f555_8000;  // sign extension of 7 Booth rows
  localparam int LOW_BITS = 18;
  localparam int HIGH_BITS = ACC_BITS - LOW_BITS;

  // Products 0 to 20 are M row by row, 21 to 26 Rb and 27 to 32 Rr. Column
  // 6 stands for Cb and 7 for Cr.
  function automatic int product_row(input int product);
    int remaining;
    remaining = product;
    if (product >= 27) begin
      return product - 27;
    end
    if (product >= 21) begin
      return product - 21;
    end
    for (int row = 0; row < 6; row++) begin
      if (remaining < 6 - row) begin
        return row;
      end
      remaining = remaining - (6 - row);
    end
    return 0;
  endfunction

  function automatic int product_column(input int product);
    int remaining;
    remaining = product;
    if (product >= 27) begin
      return 7;
    end
    if (product >= 21) begin
      return 6;
    end
    for (int row = 0; row < 6; row++) begin
      if (remaining < 6 - row) begin
        return row + remaining;
      end
      remaining = remaining - (6 - row);
    end
    return 0;
  endfunction

  function automatic logic [1:0][ACC_BITS-1:0] compress(input logic [ACC_BITS-1:0] a, input logic [ACC_BITS-1:0] b,
                                                        input logic [ACC_BITS-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // OPERANDS
  // The multiplier is recoded into radix-4 Booth digits before its register.
  logic [TERM_BITS-1:0] multiplicand;
  logic [TERM_BITS-1:0] multiplier;
  logic [6:0]           booth_one;
  logic [6:0]           booth_two;
  logic [6:0]           booth_negative;
  logic [TERM_BITS-1:0] operand;
  logic [6:0]           digit_one;
  logic [6:0]           digit_two;
  logic [6:0]           digit_negative;
  logic                 multiply_valid;
  logic [2:0]           multiply_slot;
  logic                 multiply_group;

  always_comb begin
    multiplicand = '0;
    multiplier = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int product;
      int column;
      logic selected;
      product = slot * STAT_MACS + INDEX;
      column = product_column(product);
      selected = cycle == 3'(slot);
      multiplicand = multiplicand | (terms[product_row(product)] & {TERM_BITS{selected}});
      if (column == 6) begin
        multiplier = multiplier | (TERM_BITS'(cb) & {TERM_BITS{selected}});
      end else if (column == 7) begin
        multiplier = multiplier | (TERM_BITS'(cr) & {TERM_BITS{selected}});
      end else begin
        multiplier = multiplier | (terms[column] & {TERM_BITS{selected}});
      end
    end
  end

  always_comb begin
    logic [TERM_BITS:0] extended;
    extended = {multiplier, 1'b0};
    for (int digit = 0; digit < 7; digit++) begin
      logic [2:0] bits;
      bits = extended[2*digit +: 3];
      booth_one[digit] = bits[1] ^ bits[0];
      booth_two[digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      booth_negative[digit] = bits[2];
    end
  end

  always_ff @(posedge clk) begin
    operand <= multiplicand;
    digit_one <= booth_one;
    digit_two <= booth_two;
    digit_negative <= booth_negative;
    multiply_slot <= cycle;
    multiply_group <= group;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= valid;
    end
  end

  // PRODUCT
  // Rows are summed modulo 2^36, so they add to the sign-extended product.
  // The low half of the accumulator is read with the operands and joins the
  // reduction. It was last written one sample, at least three cycles, earlier.
  logic [7:0][ACC_BITS-1:0] partial;
  logic [LOW_BITS-1:0]      current_low;
  logic [1:0][ACC_BITS-1:0] pair;
  logic [1:0][SLOTS-1:0]    accumulate_select;

  always_comb begin
    partial[7] = BOOTH_CONSTANT;
    for (int digit = 0; digit < 7; digit++) begin
      logic [TERM_BITS+1:0] multiple;
      multiple = '0;
      if (digit_one[digit]) begin
        multiple = (TERM_BITS + 2)'($signed(operand));
      end else if (digit_two[digit]) begin
        multiple = {operand[TERM_BITS-1], operand, 1'b0};
      end
      multiple = multiple ^ {(TERM_BITS + 2){digit_negative[digit]}};
      partial[digit] = ACC_BITS'({~multiple[TERM_BITS+1], multiple[TERM_BITS:0]}) << (2 * digit);
      partial[7][2*digit] = digit_negative[digit];
    end
  end

  logic [1:0][LOW_BITS-1:0] group_low;
  logic [5:0][ACC_BITS-1:0] level1;
  logic [3:0][ACC_BITS-1:0] level2;
  logic [2:0][ACC_BITS-1:0] level3;
  logic [1:0][ACC_BITS-1:0] level4;

  for (genvar side = 0; side < 2; side++) begin : g_read
    always_comb begin
      group_low[side] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [ACC_BITS-1:0] entry;
        entry = sums[side][slot];
        group_low[side] = group_low[side] | (entry[LOW_BITS-1:0] & {LOW_BITS{cycle == 3'(slot)}});
      end
    end
  end

  always_ff @(posedge clk) begin
    current_low <= group_low[group];
  end

  assign level1[1:0] = compress(partial[0], partial[1], partial[2]);
  assign level1[3:2] = compress(partial[3], partial[4], partial[5]);
  assign level1[5:4] = partial[7:6];
  assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
  assign level2[3:2] = compress(level1[3], level1[4], level1[5]);
  assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level4 = compress(level3[0], level3[1], level3[2]);

  always_ff @(posedge clk) begin
    pair <= compress(ACC_BITS'(current_low), level4[0], level4[1]);
  end

  for (genvar side = 0; side < 2; side++) begin : g_select
    always_ff @(posedge clk) begin
      if (rst_core) begin
        accumulate_select[side] <= '0;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          accumulate_select[side][slot] <= multiply_valid && multiply_group == 1'(side) && multiply_slot == 3'(slot);
        end
      end
    end
  end

  // LOW HALF
  // The 36-bit sum is split at bit 18 with a registered carry, so the high
  // half is written one cycle after the low half. Its accumulator is read
  // only then, which keeps the three-cycle loop of eleven MACs.
  logic [LOW_BITS:0]            low_total;
  logic                         high_carry;
  logic [1:0][HIGH_BITS-1:0]    high_pair;
  logic [HIGH_BITS-1:0]         current_high;
  logic [1:0][SLOTS-1:0]        high_select;
  logic [HIGH_BITS-1:0]         high_read;

  assign low_total = clear || rst_core ? '0 : (LOW_BITS + 1)'(pair[0][LOW_BITS-1:0]) + (LOW_BITS + 1)'(pair[1][LOW_BITS-1:0]);

  logic [1:0][HIGH_BITS-1:0]    group_high;

  for (genvar side = 0; side < 2; side++) begin : g_read_high
    always_comb begin
      group_high[side] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [ACC_BITS-1:0] entry;
        entry = sums[side][slot];
        group_high[side] = group_high[side] | (entry[ACC_BITS-1:LOW_BITS] & {HIGH_BITS{accumulate_select[side][slot]}});
      end
    end
  end

  assign high_read = group_high[0] | group_high[1];

  always_ff @(posedge clk) begin
    current_high <= high_read;
    high_carry <= low_total[LOW_BITS];
    high_pair[0] <= pair[0][ACC_BITS-1:LOW_BITS];
    high_pair[1] <= pair[1][ACC_BITS-1:LOW_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      high_select <= '0;
    end else begin
      high_select <= accumulate_select;
    end
  end

  // HIGH HALF
  logic [1:0][HIGH_BITS-1:0] high_sum;
  logic [HIGH_BITS-1:0]      high_majority;
  logic [HIGH_BITS-1:0]      high_total;

  assign high_sum[0] = high_pair[0] ^ high_pair[1] ^ current_high;
  assign high_majority = (high_pair[0] & high_pair[1]) | (high_pair[0] & current_high) | (high_pair[1] & current_high);
  assign high_sum[1] = {high_majority[HIGH_BITS-2:0], high_carry};
  assign high_total = clear || rst_core ? '0 : high_sum[0] + high_sum[1];

  // ACCUMULATORS
  // Each half of an accumulator has its own clock gate, opened when its part
  // of the product is added.
  for (genvar side = 0; side < 2; side++) begin : g_group
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic                 low_clock;
      logic                 high_clock;
      logic [LOW_BITS-1:0]  low_value;
      logic [HIGH_BITS-1:0] high_value;

      ccp_clkgate u_low_gate (
        .clk         (clk),
        .enable      (accumulate_select[side][slot] || clear || rst_core),
        .test_enable (scan_en),
        .gated_clk   (low_clock)
      );

      ccp_clkgate u_high_gate (
        .clk         (clk),
        .enable      (high_select[side][slot] || clear || rst_core),
        .test_enable (scan_en),
        .gated_clk   (high_clock)
      );

      always_ff @(posedge low_clock) begin
        low_value <= low_total[LOW_BITS-1:0];
      end

      always_ff @(posedge high_clock) begin
        high_value <= high_total;
      end

      assign sums[side][slot] = {high_value, low_value};
    end
  end

endmodule
