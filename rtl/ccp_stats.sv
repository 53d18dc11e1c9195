// Statistics array: reads the chroma of each reference sample and accumulates its group's sums.
module ccp_stats
  import ccp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_core,
  input  logic                                scan_en,
  input  logic                                clear,

  input  logic                                in_valid,
  output logic                                in_ready,
  input  logic [5:0][TERM_BITS-1:0]           in_terms,
  input  logic                                in_group,
  input  logic [1:0]                          in_chroma_index,
  input  logic [7:0]                          in_chroma_addr,
  input  logic [1:0]                          in_chroma_lane,
  input  logic                                in_last,

  output logic [STATS_LANES-1:0]              req_valid,
  output logic [STATS_LANES-1:0][4:0]         req_bank,
  output logic [STATS_LANES-1:0][7:0]         req_addr,
  input  logic [STATS_LANES-1:0]              gnt,
  input  logic [STATS_LANES-1:0]              rd_valid,
  input  logic [STATS_LANES-1:0][31:0]        rd_data,

  output logic                                done,
  output logic [1:0][41:0][ACC_BITS-1:0]      sums
);

  localparam int QUEUE = 3;                                     // covers the read latency at 3 cycles a sample
  localparam int PRODUCTS = 33;

  typedef struct packed {
    logic [5:0][TERM_BITS-1:0] terms;
    logic                      group;
    logic                      last;
    logic [1:0]                chroma_index;
    logic [7:0]                chroma_addr;
    logic [1:0]                chroma_lane;
  } sample_t;

  function automatic logic [1:0] following(input logic [1:0] position);
    following = position == 2'(QUEUE - 1) ? 2'd0 : position + 2'd1;
  endfunction

  // SAMPLE QUEUE
  // A sample enters a free entry, requests its Cb and Cr words, and is
  // multiplied once both have returned.
  sample_t [QUEUE-1:0]                     entry_sample;
  logic [QUEUE-1:0][1:0][SAMPLE_BITS-1:0]  entry_chroma;
  logic [QUEUE-1:0]                        entry_used;
  logic [QUEUE-1:0][1:0]                   entry_requested;
  logic [QUEUE-1:0][1:0]                   entry_arrived;
  logic [1:0]                              fill_position;
  logic [1:0]                              request_position;
  logic [1:0]                              head_position;
  logic                                    accept;
  logic [1:0]                              granted;
  logic                                    request_complete;
  logic                                    head_ready;
  logic [2:0]                              slot;
  logic                                    pop;

  assign in_ready = !entry_used[fill_position];
  assign accept = in_valid && in_ready;

  for (genvar position = 0; position < QUEUE; position++) begin : g_entry
    logic entry_clock;

    ccp_clkgate u_gate (
      .clk         (clk),
      .enable      ((accept && fill_position == 2'(position)) || rst_core),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_sample[position].terms <= in_terms;
      entry_sample[position].group <= in_group;
      entry_sample[position].last <= in_last;
      entry_sample[position].chroma_index <= in_chroma_index;
      entry_sample[position].chroma_addr <= in_chroma_addr;
      entry_sample[position].chroma_lane <= in_chroma_lane;
    end
  end

  // CHROMA REQUESTS
  sample_t    requesting;
  logic [1:0] requesting_done;

  assign requesting = entry_sample[request_position];
  assign requesting_done = entry_requested[request_position];

  for (genvar lane = 0; lane < STATS_LANES; lane++) begin : g_request
    assign req_valid[lane] = entry_used[request_position] && !requesting_done[lane];
    assign req_bank[lane] = 5'(lane == 0 ? CB_BANK : CR_BANK) + 5'(requesting.chroma_index);
    assign req_addr[lane] = requesting.chroma_addr;
    assign granted[lane] = req_valid[lane] && gnt[lane];
  end

  assign request_complete = granted != '0 && (requesting_done | granted) == 2'b11;

  // RETURNED WORDS
  // Each lane carries the entry of its granted read down a delay line that
  // matches the crossbar latency.
  logic [STATS_LANES-1:0]      arriving;
  logic [STATS_LANES-1:0][1:0] arriving_position;

  for (genvar lane = 0; lane < STATS_LANES; lane++) begin : g_return
    logic [ACCESS_LATENCY-1:0]         tag_valid;
    logic [ACCESS_LATENCY-1:0][1:0]    tag_position;
    logic [QUEUE-1:0][SAMPLE_BITS-1:0] lane_chroma;
    logic [1:0]                        word_lane;
    logic [SAMPLE_BITS-1:0]            unpacked;

    always_ff @(posedge clk) begin
      if (rst_core) begin
        tag_valid <= '0;
      end else begin
        tag_valid <= {tag_valid[ACCESS_LATENCY-2:0], granted[lane]};
      end
    end

    always_ff @(posedge clk) begin
      tag_position <= {tag_position[ACCESS_LATENCY-2:0], request_position};
    end

    assign arriving[lane] = rd_valid[lane] && tag_valid[ACCESS_LATENCY-1];
    assign arriving_position[lane] = tag_position[ACCESS_LATENCY-1];
    assign word_lane = entry_sample[arriving_position[lane]].chroma_lane;
    assign unpacked = rd_data[lane][SAMPLE_BITS * word_lane +: SAMPLE_BITS];

    always_ff @(posedge clk) begin
      for (int position = 0; position < QUEUE; position++) begin
        if (arriving[lane] && arriving_position[lane] == 2'(position)) begin
          lane_chroma[position] <= unpacked;
        end
      end
    end

    for (genvar position = 0; position < QUEUE; position++) begin : g_position
      assign entry_chroma[position][lane] = lane_chroma[position];
    end
  end

  // QUEUE STATE
  assign head_ready = entry_used[head_position] && entry_arrived[head_position] == 2'b11;
  assign pop = head_ready && slot == 3'(STAT_CYCLES - 1);

  for (genvar position = 0; position < QUEUE; position++) begin : g_state
    logic       used;
    logic [1:0] requested;
    logic [1:0] arrived;

    always_ff @(posedge clk) begin
      if (rst_core || (pop && head_position == 2'(position))) begin
        used <= 1'b0;
        requested <= '0;
        arrived <= '0;
      end else begin
        if (accept && fill_position == 2'(position)) begin
          used <= 1'b1;
        end
        if (request_position == 2'(position)) begin
          requested <= requested | granted;
        end
        for (int lane = 0; lane < STATS_LANES; lane++) begin
          if (arriving[lane] && arriving_position[lane] == 2'(position)) begin
            arrived[lane] <= 1'b1;
          end
        end
      end
    end

    assign entry_used[position] = used;
    assign entry_requested[position] = requested;
    assign entry_arrived[position] = arrived;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      fill_position <= '0;
      request_position <= '0;
      head_position <= '0;
      slot <= '0;
    end else begin
      if (accept) begin
        fill_position <= following(fill_position);
      end
      if (request_complete) begin
        request_position <= following(request_position);
      end
      if (pop) begin
        head_position <= following(head_position);
        slot <= '0;
      end else if (head_ready) begin
        slot <= slot + 3'd1;
      end
    end
  end

  // MULTIPLY-ACCUMULATE UNITS
  // In cycle c of a sample, unit m forms product c * STAT_MACS + m.
  sample_t                  head;
  logic [1:0][SAMPLE_BITS-1:0] head_chroma;

  assign head = entry_sample[head_position];
  assign head_chroma = entry_chroma[head_position];

  for (genvar index = 0; index < STAT_MACS; index++) begin : g_mac
    localparam int SLOTS = (PRODUCTS - index + STAT_MACS - 1) / STAT_MACS;

    logic [1:0][SLOTS-1:0][ACC_BITS-1:0] mac_sums;

    ccp_mac #(
      .INDEX (index)
    ) u_mac (
      .clk      (clk),
      .rst_core (rst_core),
      .scan_en  (scan_en),
      .clear    (clear),
      .valid    (head_ready),
      .cycle    (slot),
      .group    (head.group),
      .terms    (head.terms),
      .cb       (head_chroma[0]),
      .cr       (head_chroma[1]),
      .sums     (mac_sums)
    );

    for (genvar side = 0; side < 2; side++) begin : g_group
      for (genvar product = 0; product < SLOTS; product++) begin : g_product
        assign sums[side][product * STAT_MACS + index] = mac_sums[side][product];
      end
    end
  end

  // PLAIN SUMS
  // S0 to S5, Sb, Sr and K take each sample once, in its first cycle.
  logic                          plain_valid;
  logic                          plain_group;
  logic [5:0][TERM_BITS-1:0]     plain_terms;
  logic [1:0][SAMPLE_BITS-1:0]   plain_chroma;
  logic [8:0][ACC_BITS-1:0]      plain_addend;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      plain_valid <= 1'b0;
    end else begin
      plain_valid <= head_ready && slot == '0;
    end
  end

  always_ff @(posedge clk) begin
    plain_group <= head.group;
    plain_terms <= head.terms;
    plain_chroma <= head_chroma;
  end

  always_comb begin
    for (int term = 0; term < 6; term++) begin
      plain_addend[term] = ACC_BITS'($signed(plain_terms[term]));
    end
    plain_addend[6] = ACC_BITS'(plain_chroma[0]);
    plain_addend[7] = ACC_BITS'(plain_chroma[1]);
    plain_addend[8] = ACC_BITS'(1);
  end

  // Each sum has an adder per group, so the group bit drives only the gates.
  for (genvar sum = 0; sum < 9; sum++) begin : g_plain
    for (genvar side = 0; side < 2; side++) begin : g_group
      logic                entry_clock;
      logic [ACC_BITS-1:0] entry_value;

      ccp_clkgate u_gate (
        .clk         (clk),
        .enable      ((plain_valid && plain_group == 1'(side)) || clear || rst_core),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_value <= clear || rst_core ? '0 : entry_value + plain_addend[sum];
      end

      assign sums[side][PRODUCTS + sum] = entry_value;
    end
  end

  // DONE
  // The last sample's products reach the high halves of the accumulators
  // three cycles after its final cycle.
  logic [2:0] finishing;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      finishing <= '0;
      done <= 1'b0;
    end else begin
      finishing <= {finishing[1:0], pop && head.last};
      done <= finishing[2];
    end
  end

endmodule
