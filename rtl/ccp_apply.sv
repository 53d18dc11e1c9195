// Apply stage: two prediction lanes and the pred_ output register with its skid buffer.
module ccp_apply
  import ccp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_port,
  input  logic                                rst_core,
  input  logic                                scan_en,

  input  logic                                start,
  input  descriptor_t                         desc,
  input  logic                                flat,
  input  logic [1:0]                          tag,
  input  logic [1:0][1:0][6:0][COEF_BITS-1:0] coefficients,

  input  logic [1:0]                          in_valid,
  output logic                                in_ready,
  input  logic [1:0][5:0][TERM_BITS-1:0]      in_terms,
  input  logic [1:0]                          in_group,
  input  logic                                in_last,

  output logic                                first_beat,
  output logic                                done,

  output logic [23:0]                         pred_data,
  output logic                                pred_valid,
  input  logic                                pred_ready
);

  // BLOCK STATE
  // The coefficients are copied at start, since the solver may begin the next
  // block while this block's predictions are still held up by pred_ready.
  // The lanes see the sets of the component being sent, so that only the
  // group is selected in front of the multipliers.
  logic                                       coefficient_clk;
  logic                                       component_switch;
  logic [1:0][6:0][COEF_BITS-1:0]             component_coefficients;
  logic [1:0][6:0][COEF_BITS-1:0]             cr_coefficients;
  logic                                       block_flat;
  logic [1:0]                                 block_tag;
  logic                                       component;       // of the next accepted pair

  ccp_clkgate u_coefficient_gate (
    .clk         (clk),
    .enable      (start | component_switch | rst_core),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    if (start) begin
      component_coefficients <= {coefficients[1][0], coefficients[0][0]};
      cr_coefficients <= {coefficients[1][1], coefficients[0][1]};
    end else begin
      component_coefficients <= cr_coefficients;
    end
  end

  // PIPELINE CONTROL
  // All four stages move together on advance. The skid buffer takes the beat
  // that leaves the sample stage while the output is held, and a full skid
  // buffer stops the pipeline a cycle later.
  logic advance;
  logic accept;
  logic skid_valid;
  logic first_open;                                             // no beat of the block taken yet
  logic digit_valid;
  logic digit_last;
  logic digit_component;
  logic digit_first;
  logic product_valid;
  logic product_last;
  logic product_component;
  logic product_first;
  logic sample_valid;
  logic sample_last;
  logic sample_component;
  logic sample_first;
  logic [1:0][SAMPLE_BITS-1:0] lane_sample;

  assign advance = ~skid_valid;
  assign in_ready = advance;
  assign accept = in_valid[0] & advance;
  assign component_switch = accept & in_last & ~component;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      block_flat <= 1'b0;
      block_tag <= '0;
      component <= 1'b0;
      first_open <= 1'b0;
    end else if (start) begin
      block_flat <= flat;
      block_tag <= tag;
      component <= 1'b0;
      first_open <= 1'b1;
    end else if (accept) begin
      first_open <= 1'b0;
      if (in_last) begin
        component <= ~component;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      digit_valid <= 1'b0;
      product_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else if (advance) begin
      digit_valid <= in_valid[0];
      product_valid <= digit_valid;
      sample_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      digit_last <= in_last;
      digit_component <= component;
      digit_first <= first_open;
      product_last <= digit_last;
      product_component <= digit_component;
      product_first <= digit_first;
      sample_last <= product_last;
      sample_component <= product_component;
      sample_first <= product_first;
    end
  end

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [6:0][COEF_BITS-1:0] selected;

    assign selected = component_coefficients[in_group[lane]];

    ccp_lane u_lane (
      .clk             (clk),
      .rst_core        (rst_core),
      .scan_en         (scan_en),
      .advance         (advance),
      .in_valid        (in_valid[0]),
      .digit_valid     (digit_valid),
      .product_valid   (product_valid),
      .in_terms        (in_terms[lane]),
      .in_coefficients (selected),
      .out_sample      (lane_sample[lane])
    );
  end

  // OUTPUT REGISTER AND SKID BUFFER
  // pred_ready arrives late, so it only opens the output register. The beat
  // to load is chosen from flops, the skid buffer ahead of the sample stage.
  logic [23:0] sample_beat;
  logic [23:0] skid_data;
  logic        skid_first;
  logic        pred_first;
  logic        load;
  logic        next_valid;

  // A flat block sends the mid value, whatever its terms were.
  always_comb begin
    sample_beat[23:22] = block_tag;
    sample_beat[21] = sample_last;
    sample_beat[20] = sample_component;
    if (block_flat) begin
      sample_beat[19:10] = 10'd512;
      sample_beat[9:0] = 10'd512;
    end else begin
      sample_beat[19:10] = lane_sample[1];
      sample_beat[9:0] = lane_sample[0];
    end
  end

  assign load = ~pred_valid | pred_ready;
  assign next_valid = skid_valid | sample_valid;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= next_valid | (pred_valid & ~pred_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pred_data <= skid_valid ? skid_data : sample_beat;
      pred_first <= skid_valid ? skid_first : sample_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= next_valid & pred_valid & ~pred_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= sample_beat;
      skid_first <= sample_first;
    end
  end

  // BLOCK EVENTS
  // Both events are registered, so that pred_ready, which arrives late from
  // the residual adder, drives no counter in the sequencer. The end of the
  // block is registered twice, so that its first flop stays by the pin while
  // done travels to the sequencer's counters.
  logic last_taken;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      first_beat <= 1'b0;
      last_taken <= 1'b0;
      done <= 1'b0;
    end else begin
      first_beat <= pred_valid & pred_ready & pred_first;
      last_taken <= pred_valid & pred_ready & pred_data[21] & pred_data[20];
      done <= last_taken;
    end
  end

endmodule
