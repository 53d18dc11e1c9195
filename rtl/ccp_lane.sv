// One apply lane, forming a clipped prediction from seven products of Q12 coefficients and terms.
module ccp_lane
  import ccp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_core,
  input  logic                            scan_en,
  input  logic                            advance,
  input  logic                            in_valid,
  input  logic                            digit_valid,
  input  logic                            product_valid,
  input  logic [5:0][TERM_BITS-1:0]       in_terms,
  input  logic [6:0][COEF_BITS-1:0]       in_coefficients,
  output logic [SAMPLE_BITS-1:0]          out_sample
);

  // The six products and the bias go into one carry-save tree of radix-4
  // Booth rows, so the product stage ends in two vectors and the sample
  // stage adds them. C and P (terms 0 and 5) are unsigned 10-bit and E, W, X and Y
  // (terms 3 and 4) fit 11 bits signed, so they take six digits, not seven.
  localparam int PRODUCT_ROWS = 38;
  localparam int ROWS = PRODUCT_ROWS + 4;
  localparam int ROW_BITS = COEF_BITS + 2;

  function automatic int digits(input int term);
    return ((term == 1) || (term == 2)) ? 7 : 6;
  endfunction

  function automatic int first_row(input int term);
    int row;
    row = 0;
    for (int i = 0; i < term; i++) begin
      row = row + digits(i);
    end
    return row;
  endfunction

  // Every signed row enters with its sign bit inverted; the constant row
  // takes back the offsets and adds the rounding half.
  function automatic logic [ACC_BITS-1:0] constant_row();
    logic [ACC_BITS-1:0] value;
    value = ACC_BITS'(2048) - (ACC_BITS'(1) << (COEF_BITS - 1 + 9));
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < digits(i); j++) begin
        value = value - (ACC_BITS'(1) << (ROW_BITS - 1 + 2 * j));
      end
    end
    return value;
  endfunction

  // BOOTH DIGITS
  // The group's coefficients and the digit controls of the terms are
  // registered, so that the next stage holds only the row select and the
  // tree.
  logic [PRODUCT_ROWS-1:0] digit_one;
  logic [PRODUCT_ROWS-1:0] digit_two;
  logic [PRODUCT_ROWS-1:0] digit_negative;

  always_comb begin
    logic [13:0] term;
    logic [13:0] term_word;
    logic        below;

    for (int i = 0; i < 6; i++) begin
      term_word = in_terms[i];
      case (i)
        0, 5:    term = {4'd0, term_word[9:0]};
        3, 4:    term = {{3{term_word[10]}}, term_word[10:0]};
        default: term = term_word;
      endcase
      for (int j = 0; j < 7; j++) begin
        if (j < digits(i)) begin
          below = (j == 0) ? 1'b0 : term[2 * j - 1];
          digit_one[first_row(i) + j] = term[2 * j] ^ below;
          digit_two[first_row(i) + j] = (term[2 * j + 1] ^ term[2 * j]) & ~(term[2 * j] ^ below);
          digit_negative[first_row(i) + j] = term[2 * j + 1];
        end
      end
    end
  end

  // DIGIT STAGE
  logic                      digit_clk;
  logic [6:0][COEF_BITS-1:0] coefficients;
  logic [PRODUCT_ROWS-1:0]   one;
  logic [PRODUCT_ROWS-1:0]   two;
  logic [PRODUCT_ROWS-1:0]   negative;

  ccp_clkgate u_digit_gate (
    .clk         (clk),
    .enable      ((advance & in_valid) | rst_core),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    coefficients <= in_coefficients;
    one <= digit_one;
    two <= digit_two;
    negative <= digit_negative;
  end

  // BOOTH ROWS
  logic [ROWS-1:0][ACC_BITS-1:0] rows;

  always_comb begin
    logic [ROW_BITS-1:0] multiplicand;
    logic [ROW_BITS-1:0] partial;
    logic [ACC_BITS-1:0] row;
    logic                previous_negative;
    int                  index;

    rows = '0;
    for (int i = 0; i < 6; i++) begin
      multiplicand = ROW_BITS'($signed(coefficients[i + 1]));
      previous_negative = 1'b0;
      for (int j = 0; j < 7; j++) begin
        if (j < digits(i)) begin
          index = first_row(i) + j;
          if (one[index]) begin
            partial = multiplicand;
          end else if (two[index]) begin
            partial = multiplicand << 1;
          end else begin
            partial = '0;
          end
          partial = partial ^ {ROW_BITS{negative[index]}};
          row = ACC_BITS'({~partial[ROW_BITS-1], partial[ROW_BITS-2:0]}) << (2 * j);
          if (j > 0) begin
            row[2 * j - 2] = previous_negative;
          end
          rows[index] = row;
          previous_negative = negative[index];
        end
      end

      // the last digit's +1 of terms 1 to 4
      case (i)
        1:       rows[PRODUCT_ROWS][12] = previous_negative;
        2:       rows[PRODUCT_ROWS + 1][12] = previous_negative;
        3:       rows[PRODUCT_ROWS][10] = previous_negative;
        4:       rows[PRODUCT_ROWS + 1][10] = previous_negative;
        default: begin
        end
      endcase
    end
    rows[PRODUCT_ROWS + 2] = ACC_BITS'({~coefficients[0][COEF_BITS-1], coefficients[0][COEF_BITS-2:0]}) << 9;
    rows[PRODUCT_ROWS + 3] = constant_row();
  end

  // CARRY-SAVE STAGE
  logic [ACC_BITS-1:0] tree_sum;
  logic [ACC_BITS-1:0] tree_carry;
  logic                product_clk;
  logic [ACC_BITS-1:0] partial_sum;
  logic [ACC_BITS-1:0] partial_carry;

  ccp_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (ACC_BITS)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  ccp_clkgate u_product_gate (
    .clk         (clk),
    .enable      ((advance & digit_valid) | rst_core),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // SUM AND ROUNDING
  logic [ACC_BITS-1:0]         total;
  logic signed [ACC_BITS-13:0] scaled;
  logic                        sample_clk;

  assign total = partial_sum + partial_carry;

  ccp_clkgate u_sample_gate (
    .clk         (clk),
    .enable      ((advance & product_valid) | rst_core),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    scaled <= total[ACC_BITS-1:12];
  end

  // CLIP
  // The clip follows the sample register, because the carry of the 36-bit
  // sum leaves no room for it in the same cycle. It feeds only the output
  // register and the skid buffer.
  always_comb begin
    if (scaled < 0) begin
      out_sample = '0;
    end else if (scaled > 1023) begin
      out_sample = 10'd1023;
    end else begin
      out_sample = scaled[SAMPLE_BITS-1:0];
    end
  end

endmodule
