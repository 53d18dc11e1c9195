// Classifier: mean luma of the reference area and the group of every sample.
module ccp_classifier
  import ccp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_core,

  input  logic                            cmd_valid,
  input  logic                            cmd_ready,
  input  pass_t                           cmd_pass,
  input  descriptor_t                     cmd_desc,

  input  logic [1:0]                      in_valid,
  output logic                            in_ready,
  input  logic [1:0][5:0][TERM_BITS-1:0]  in_terms,
  input  logic [1:0]                      in_chroma_index,
  input  logic [7:0]                      in_chroma_addr,
  input  logic [1:0]                      in_chroma_lane,
  input  logic                            in_last,

  output logic                            count_zero,

  output logic                            st_valid,
  input  logic                            st_ready,
  output logic [5:0][TERM_BITS-1:0]       st_terms,
  output logic                            st_group,
  output logic [1:0]                      st_chroma_index,
  output logic [7:0]                      st_chroma_addr,
  output logic [1:0]                      st_chroma_lane,
  output logic                            st_last,

  output logic [1:0]                      ap_valid,
  input  logic                            ap_ready,
  output logic [1:0][5:0][TERM_BITS-1:0]  ap_terms,
  output logic [1:0]                      ap_group,
  output logic                            ap_last
);

  localparam int SUM_BITS = 20;
  localparam int COUNT_BITS = 10;

  // THRESHOLD SETS
  // Two sets, because the next block is classified while the current block
  // still assigns groups in its apply pass.
  logic [1:0][SUM_BITS-1:0]               sum;
  logic [1:0][COUNT_BITS-1:0]             count;
  logic                                   classify_set;     // written by the last classification
  logic                                   use_set;          // read by statistics and apply
  logic                                   two_groups;
  pass_t                                  pass;
  logic                                   command;
  logic                                   in_accept;
  logic [1:0][SAMPLE_BITS-1:0]            threshold;
  logic [1:0]                             threshold_valid;
  logic                                   threshold_ready;

  assign command = cmd_valid & cmd_ready;
  assign count_zero = count[classify_set] == '0;

  always_comb begin
    case (pass)
      PASS_STATS:  in_ready = (~st_valid | st_ready) & threshold_ready;
      PASS_APPLY:  in_ready = (~ap_valid[0] | ap_ready) & threshold_ready;
      default:     in_ready = 1'b1;
    endcase
  end

  assign in_accept = in_valid[0] & in_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      pass <= PASS_CLASSIFY;
      classify_set <= 1'b0;
      use_set <= 1'b0;
      two_groups <= 1'b0;
    end else if (command) begin
      pass <= cmd_pass;
      two_groups <= cmd_desc.groups & (cmd_desc.model != 2'd3);
      if (cmd_pass == PASS_CLASSIFY) begin
        classify_set <= ~use_set;
      end
      if (cmd_pass == PASS_STATS) begin
        use_set <= classify_set;
      end
    end
  end

  // SUM AND COUNT
  logic [SUM_BITS-1:0]                    pair_sum;
  logic [1:0]                             pair_count;

  logic [1:0][SAMPLE_BITS-1:0]            centre;

  assign centre[0] = in_terms[0][0][SAMPLE_BITS-1:0];
  assign centre[1] = in_terms[1][0][SAMPLE_BITS-1:0];

  always_comb begin
    pair_sum = '0;
    for (int k = 0; k < 2; k++) begin
      if (in_valid[k]) begin
        pair_sum = pair_sum + SUM_BITS'(centre[k]);
      end
    end
    pair_count = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      sum <= '0;
      count <= '0;
    end else if (command & (cmd_pass == PASS_CLASSIFY)) begin
      sum[~use_set] <= '0;
      count[~use_set] <= '0;
    end else if (in_accept & (pass == PASS_CLASSIFY)) begin
      sum[classify_set] <= sum[classify_set] + pair_sum;
      count[classify_set] <= count[classify_set] + COUNT_BITS'(pair_count);
    end
  end

  // THRESHOLD
  // C * count > sum is C > floor(sum / count). The quotient is found one bit
  // a cycle after the classification pass ends, well before the block's
  // statistics pass can start; the pass waits for it otherwise.
  logic                                   divide_start;
  logic                                   divide_busy;
  logic                                   divide_set;
  logic [3:0]                             divide_step;
  logic [SUM_BITS-1:0]                    remainder;
  logic [SUM_BITS-1:0]                    trial;
  logic [SAMPLE_BITS-1:0]                 quotient;

  assign threshold_ready = ~two_groups | threshold_valid[use_set];
  assign trial = SUM_BITS'(count[divide_set]) << divide_step;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      divide_start <= 1'b0;
      divide_busy <= 1'b0;
      threshold_valid <= '0;
    end else begin
      divide_start <= in_accept & in_last & (pass == PASS_CLASSIFY);
      if (command & (cmd_pass == PASS_CLASSIFY)) begin
        threshold_valid[~use_set] <= 1'b0;
      end
      if (divide_start) begin
        divide_busy <= 1'b1;
      end else if (divide_busy & (divide_step == 4'd0)) begin
        divide_busy <= 1'b0;
        threshold_valid[divide_set] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      divide_set <= classify_set;
      divide_step <= 4'd9;
      remainder <= sum[classify_set];
      quotient <= '0;
    end else if (divide_busy) begin
      divide_step <= divide_step - 4'd1;
      if (remainder >= trial) begin
        remainder <= remainder - trial;
        quotient[divide_step] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_busy & (divide_step == 4'd0)) begin
      threshold[divide_set] <= (remainder >= trial) ? quotient | 10'd1 : quotient;
    end
  end

  // GROUP SELECT
  logic [1:0]                             upper;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      upper[k] = two_groups & (centre[k] > threshold[use_set]);
    end
  end

  // STATISTICS OUTPUT
  always_ff @(posedge clk) begin
    if (rst_core) begin
      st_valid <= 1'b0;
      st_last <= 1'b0;
    end else if (in_accept & (pass == PASS_STATS)) begin
      st_valid <= 1'b1;
      st_last <= in_last;
    end else if (st_ready) begin
      st_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept & (pass == PASS_STATS)) begin
      st_terms <= in_terms[0];
      st_group <= upper[0];
      st_chroma_index <= in_chroma_index;
      st_chroma_addr <= in_chroma_addr;
      st_chroma_lane <= in_chroma_lane;
    end
  end

  // APPLY OUTPUT
  always_ff @(posedge clk) begin
    if (rst_core) begin
      ap_valid <= '0;
      ap_last <= 1'b0;
    end else if (in_accept & (pass == PASS_APPLY)) begin
      ap_valid <= in_valid;
      ap_last <= in_last;
    end else if (ap_ready) begin
      ap_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept & (pass == PASS_APPLY)) begin
      ap_terms <= in_terms;
      ap_group <= upper;
    end
  end

endmodule
