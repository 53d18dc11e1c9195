// Pivot reciprocal floor(2^32 / u) with its shift and zero test, two quotient bits a cycle.
module ccp_recip (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        start,
  input  logic [31:0] pivot,
  input  logic [19:0] threshold,
  output logic        done,
  output logic        zero,
  output logic [5:0]  shift,
  output logic [17:0] reciprocal
);

  localparam int STEPS = 9;                                     // 18 quotient bits

  // INPUT
  logic        loaded;
  logic [31:0] pivot_q;
  logic [19:0] threshold_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      loaded <= 1'b0;
    end else begin
      loaded <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pivot_q <= pivot;
      threshold_q <= threshold;
    end
  end

  // MANTISSA
  logic [5:0]  leading_zeros;
  logic [31:0] normalized;

  always_comb begin
    leading_zeros = 6'd32;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (pivot_q[bit_index]) begin
        leading_zeros = 6'(31 - bit_index);
      end
    end
  end

  assign normalized = pivot_q << leading_zeros;

  // DIVISION
  // The first step takes quotient bits 17 and 16 directly: they are 10 for
  // u = 2^15 and 01 otherwise. Later steps try 2R - u, 4R - u and 4R - 3u at
  // once, so no carry chain follows another.
  logic [3:0]  step;
  logic        running;
  logic [15:0] divisor;
  logic [17:0] triple;
  logic [16:0] remainder;
  logic [17:0] quotient;
  logic [19:0] double_trial;
  logic [19:0] single_trial;
  logic [19:0] triple_trial;
  logic [1:0]  quotient_bits;
  logic [16:0] remainder_next;

  assign double_trial = {2'b00, remainder, 1'b0} - {4'h0, divisor};
  assign single_trial = {1'b0, remainder, 2'b00} - {4'h0, divisor};
  assign triple_trial = {1'b0, remainder, 2'b00} - {2'b00, triple};

  always_comb begin
    quotient_bits[1] = !double_trial[19];
    if (quotient_bits[1]) begin
      quotient_bits[0] = !triple_trial[19];
      remainder_next = quotient_bits[0] ? triple_trial[16:0] : {double_trial[15:0], 1'b0};
    end else begin
      quotient_bits[0] = !single_trial[19];
      remainder_next = quotient_bits[0] ? single_trial[16:0] : {remainder[14:0], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      running <= 1'b0;
      step <= '0;
    end else if (loaded) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= step != 4'(STEPS - 1);
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (loaded) begin
      divisor <= normalized[31:16];
      shift <= 6'd32 - leading_zeros;
      zero <= $signed(pivot_q) <= $signed({{12{threshold_q[19]}}, threshold_q});
    end else if (running && step == '0) begin
      triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      remainder <= divisor == 16'h8000 ? '0 : 17'h10000 - {1'b0, divisor};
      quotient <= divisor == 16'h8000 ? 18'h00002 : 18'h00001;
    end else if (running) begin
      remainder <= remainder_next;
      quotient <= {quotient[15:0], quotient_bits};
    end
  end

  assign reciprocal = quotient;

  // DONE
  always_ff @(posedge clk) begin
    if (rst_core) begin
      done <= 1'b0;
    end else begin
      done <= running && step == 4'(STEPS - 1);
    end
  end

endmodule
