// Packs unit_ beats into words of the luma ring and the chroma above rows.
module ccp_unit_writer
  import ccp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_port,
  input  logic                         rst_core,

  input  logic [79:0]                  unit_data,
  input  logic                         unit_valid,
  output logic                         unit_ready,

  output logic [UNIT_LANES-1:0]        req_valid,
  output logic [UNIT_LANES-1:0][4:0]   req_bank,
  output logic [UNIT_LANES-1:0][7:0]   req_addr,
  output logic [UNIT_LANES-1:0][31:0]  req_wdata,
  input  logic [UNIT_LANES-1:0]        gnt,

  output logic [2:0]                   units_complete,
  output logic                         next_above_complete,
  input  logic                         unit_release
);

  localparam int UNIT_BEATS = 656;
  localparam int LUMA_COLUMNS = 51;
  localparam int ABOVE_WORDS = 24;                              // 72 columns of an above row
  localparam int ABOVE_BASE = 448;                              // first word of the above rows

  typedef enum logic [1:0] {
    PART_LUMA_ABOVE = 2'd0,
    PART_CB_ABOVE = 2'd1,
    PART_CR_ABOVE = 2'd2,
    PART_LUMA = 2'd3
  } part_t;

  // BOUNDARY REGISTER AND BUFFER
  // The pins are sampled every cycle, and a beat that was taken moves from
  // the boundary register into the buffer at the next edge. unit_ready counts
  // the beat in the boundary register, and while it is high it is formed for
  // both outcomes of the beat being offered, so unit_valid does not reach it.
  // Three entries keep one beat a cycle flowing.
  localparam int DEPTH = 3;

  logic                   boundary_valid;
  logic [79:0]            boundary_data;
  logic [DEPTH-1:0][79:0] buffer_data;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [1:0]             buffer_count;
  logic [1:0]             count_next;                         // without the beat being offered
  logic [9:0]             input_beat;                         // unit beat in the boundary register
  logic [9:0]             input_beat_next;
  logic [1:0]             resident;                           // units started and not released
  logic [1:0]             resident_next;
  logic                   accept;
  logic                   pop;
  logic                   ready_kept;
  logic                   ready_taken;

  assign accept = unit_valid & unit_ready;

  always_ff @(posedge clk) begin
    boundary_data <= unit_data;
  end

  always_ff @(posedge clk) begin
    if (boundary_valid) begin
      buffer_data[write_pointer] <= boundary_data;
    end
  end

  always_comb begin
    count_next = buffer_count + 2'(boundary_valid) - 2'(pop);
    input_beat_next = input_beat;
    if (boundary_valid) begin
      input_beat_next = (input_beat == 10'(UNIT_BEATS - 1)) ? 10'd0 : input_beat + 10'd1;
    end
    resident_next = resident + 2'(boundary_valid && input_beat == 10'd0) - 2'(unit_release);
    ready_kept = count_next != 2'd3 && !(input_beat_next == 10'd0 && resident_next == 2'd2);
    ready_taken = count_next < 2'd2 && !(input_beat_next == 10'(UNIT_BEATS - 1) && resident_next == 2'd2);
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      boundary_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      input_beat <= '0;
      resident <= '0;
    end else begin
      boundary_valid <= accept;
      if (boundary_valid) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      buffer_count <= count_next;
      input_beat <= input_beat_next;
      resident <= resident_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      unit_ready <= 1'b0;
    end else begin
      unit_ready <= ready_kept & (ready_taken | ~unit_ready);
    end
  end

  // PACKER STATE
  part_t            part;
  logic [6:0]       ring_row;                                   // luma ring row q
  logic [2:0]       above_row;                                  // chroma row cy + 6
  logic [2:0]       beat;
  logic [1:0]       carry_count;
  logic [1:0][9:0]  carry;
  logic [5:0]       luma_column;                                // g mod 51 of the next word
  logic [2:0]       luma_skew;                                  // g mod 8 of the next word
  logic [4:0]       above_word;                                 // ring word of the next chroma word
  logic             flush;                                      // partial word ends a chroma row

  // RING BASES OF THE UNIT BEING PACKED
  logic [5:0]       base_column;                                // 22u mod 51
  logic [2:0]       base_skew;                                  // 22u mod 8
  logic [4:0]       base_above_word;                            // (32u mod 72) div 3
  logic [1:0]       base_above_lane;                            // (32u mod 72) mod 3

  // Last two samples of every above row of the previous unit. They share a
  // word with the first samples of this unit's row, and the SRAM has no
  // write mask, so that word is written whole from here.
  logic [1:0][9:0]  tail [12];                                  // component * 6 + row

  // BEAT TO WORDS
  logic [7:0][9:0]  beat_samples;
  logic [9:0][9:0]  sequence_samples;
  logic             chroma;
  logic             component;
  logic             row_end;
  logic [2:0]       beat_words;
  logic [1:0]       carry_count_next;
  logic [1:0][9:0]  carry_next;
  logic             leftover;

  assign beat_samples = buffer_data[read_pointer];
  assign chroma = part == PART_CB_ABOVE || part == PART_CR_ABOVE;
  assign component = part == PART_CR_ABOVE;
  assign row_end = chroma ? beat == 3'd3 : beat == 3'd7;

  always_comb begin
    case (carry_count)
      2'd1: begin
        sequence_samples = {10'd0, beat_samples, carry[0]};
        beat_words = 3'b111;
        carry_count_next = 2'd0;
        carry_next = '0;
      end
      2'd2: begin
        sequence_samples = {beat_samples, carry};
        beat_words = 3'b111;
        carry_count_next = 2'd1;
        carry_next = {10'd0, sequence_samples[9]};
      end
      default: begin
        sequence_samples = {20'd0, beat_samples};
        beat_words = 3'b011;
        carry_count_next = 2'd2;
        carry_next = {sequence_samples[7], sequence_samples[6]};
      end
    endcase
  end

  assign leftover = carry_count_next != 2'd0;

  // WORD LOCATIONS
  logic [3:0][5:0]  column_at;
  logic [3:0][2:0]  skew_at;
  logic [3:0][4:0]  above_word_at;
  logic [2:0][4:0]  word_bank;
  logic [2:0][7:0]  word_addr;
  logic [9:0]       above_row_base;

  assign above_row_base = 10'(ABOVE_BASE) + 10'(above_row) * 10'd24;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_at[k] = luma_column + 6'(k);
      if (column_at[k] >= 6'(LUMA_COLUMNS)) begin
        column_at[k] = column_at[k] - 6'(LUMA_COLUMNS);
      end
      skew_at[k] = luma_skew + 3'(k);
      above_word_at[k] = above_word + 5'(k);
      if (above_word_at[k] >= 5'(ABOVE_WORDS)) begin
        above_word_at[k] = above_word_at[k] - 5'(ABOVE_WORDS);
      end
    end
  end

  for (genvar k = 0; k < UNIT_LANES; k++) begin : g_word
    logic [3:0] luma_bank;
    logic [7:0] luma_addr;
    logic [9:0] above_index;

    assign luma_bank = ring_row[3:0] + 4'(skew_at[k] * 3'd6);
    assign luma_addr = 8'(column_at[k]) * 8'd5 + 8'(ring_row[6:4]);
    assign above_index = above_row_base + 10'(above_word_at[k]);
    assign word_bank[k] = chroma ? 5'(CB_BANK) + (component ? 5'd3 : 5'd0) + 5'(above_index[9:8]) : {1'b0, luma_bank};
    assign word_addr[k] = chroma ? above_index[7:0] : luma_addr;
  end

  // WORD GROUP OF THE PACKER
  // A flush sends the partial word that ends a chroma row.
  logic                         produce_flush;
  logic                         produce;
  logic [UNIT_LANES-1:0]        group_pending;
  logic                         group_chroma;
  logic                         group_last_above;
  logic                         group_last_unit;
  logic [UNIT_LANES-1:0][29:0]  group_data;

  always_comb begin
    for (int k = 0; k < UNIT_LANES; k++) begin
      group_data[k] = {sequence_samples[3 * k + 2], sequence_samples[3 * k + 1], sequence_samples[3 * k]};
    end
    if (flush) begin
      group_pending = 3'b001;
      group_chroma = 1'b1;
      group_last_above = component && above_row == 3'd5;
      group_last_unit = 1'b0;
      group_data[0] = {10'd0, carry_count[1] ? carry[1] : 10'd0, carry[0]};
    end else begin
      group_pending = beat_words;
      group_chroma = chroma;
      group_last_above = component && above_row == 3'd5 && row_end && !leftover;
      group_last_unit = part == PART_LUMA && ring_row == 7'd79 && row_end;
    end
  end

  // HOLD REGISTER
  // The packer moves on only while the hold register is empty. A group that
  // meets a write stage still waiting for its grants is parked here, so the
  // crossbar grants reach the write stage and never the packer state.
  logic                         hold_valid;
  logic [UNIT_LANES-1:0]        hold_pending;
  logic                         hold_chroma;
  logic                         hold_last_above;
  logic                         hold_last_unit;
  logic [UNIT_LANES-1:0][4:0]   hold_bank;
  logic [UNIT_LANES-1:0][7:0]   hold_addr;
  logic [UNIT_LANES-1:0][29:0]  hold_data;
  logic                         stage_free;

  assign produce_flush = ~hold_valid & flush;
  assign pop = ~hold_valid & ~flush & (buffer_count != 2'd0);
  assign produce = produce_flush | pop;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid | produce) & ~stage_free;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold_valid) begin
      hold_pending <= group_pending;
      hold_chroma <= group_chroma;
      hold_last_above <= group_last_above;
      hold_last_unit <= group_last_unit;
      hold_bank <= word_bank;
      hold_addr <= word_addr;
      hold_data <= group_data;
    end
  end

  // WRITE STAGE
  logic [UNIT_LANES-1:0]        stage_pending;
  logic                         stage_chroma;
  logic                         stage_last_above;
  logic                         stage_last_unit;
  logic [UNIT_LANES-1:0][4:0]   stage_bank;
  logic [UNIT_LANES-1:0][7:0]   stage_addr;
  logic [UNIT_LANES-1:0][29:0]  stage_data;
  logic [UNIT_LANES-1:0]        first_pending;

  assign stage_free = ~|(stage_pending & ~gnt);

  // Chroma words of one row mostly share a bank, so they go one at a time.
  assign first_pending = stage_pending & ~{stage_pending[1:0], 1'b0} & ~{stage_pending[0], 2'b0};

  always_comb begin
    for (int k = 0; k < UNIT_LANES; k++) begin
      req_valid[k] = stage_chroma ? first_pending[k] : stage_pending[k];
      req_bank[k] = stage_bank[k];
      req_addr[k] = stage_addr[k];
      req_wdata[k] = {2'b00, stage_data[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      stage_pending <= '0;
      stage_chroma <= 1'b0;
      stage_last_above <= 1'b0;
      stage_last_unit <= 1'b0;
    end else if (~stage_free) begin
      stage_pending <= stage_pending & ~gnt;
    end else if (hold_valid) begin
      stage_pending <= hold_pending;
      stage_chroma <= hold_chroma;
      stage_last_above <= hold_last_above;
      stage_last_unit <= hold_last_unit;
    end else if (produce) begin
      stage_pending <= group_pending;
      stage_chroma <= group_chroma;
      stage_last_above <= group_last_above;
      stage_last_unit <= group_last_unit;
    end else begin
      stage_pending <= '0;
      stage_last_above <= 1'b0;
      stage_last_unit <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_free) begin
      stage_bank <= hold_valid ? hold_bank : word_bank;
      stage_addr <= hold_valid ? hold_addr : word_addr;
      stage_data <= hold_valid ? hold_data : group_data;
    end
  end

  // ROW AND UNIT SEQUENCE
  logic             next_row;                                   // a chroma row is finished
  logic             next_component;
  logic [2:0]       next_above_row;
  logic [1:0][9:0]  prefill_tail;
  logic [1:0][9:0]  prefill;

  assign next_row = produce_flush || (pop && chroma && row_end && !leftover);

  always_comb begin
    next_component = component;
    next_above_row = above_row + 3'd1;
    if (part == PART_LUMA_ABOVE || above_row == 3'd5) begin
      next_component = part != PART_LUMA_ABOVE;
      next_above_row = 3'd0;
    end
    prefill_tail = tail[4'(next_component) * 4'd6 + 4'(next_above_row)];
    prefill = (base_above_lane == 2'd1) ? {10'd0, prefill_tail[1]} : prefill_tail;
  end

  always_ff @(posedge clk) begin
    if (pop && chroma && row_end) begin
      tail[4'(component) * 4'd6 + 4'(above_row)] <= {beat_samples[7], beat_samples[6]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      part <= PART_LUMA_ABOVE;
      ring_row <= 7'd4;
      above_row <= '0;
      beat <= '0;
      carry_count <= 2'd2;
      carry <= '0;
      luma_column <= '0;
      luma_skew <= '0;
      above_word <= '0;
      flush <= 1'b0;
      base_column <= '0;
      base_skew <= '0;
      base_above_word <= '0;
      base_above_lane <= '0;
    end else begin
      if (pop) begin
        beat <= row_end ? 3'd0 : beat + 3'd1;
        carry_count <= carry_count_next;
        carry <= carry_next;
        luma_column <= column_at[beat_words[2] ? 3 : 2];
        luma_skew <= skew_at[beat_words[2] ? 3 : 2];
        above_word <= above_word_at[beat_words[2] ? 3 : 2];
      end

      // luma row end
      if (pop && !chroma && row_end) begin
        ring_row <= ring_row + 7'd1;
        luma_column <= base_column;
        luma_skew <= base_skew;
        carry_count <= 2'd2;
        carry <= '0;
        if (part == PART_LUMA_ABOVE && ring_row == 7'd15) begin
          part <= PART_CB_ABOVE;
          above_row <= 3'd0;
          above_word <= base_above_word;
          carry_count <= base_above_lane;
          carry <= prefill;
        end
        if (part == PART_LUMA && ring_row == 7'd79) begin
          part <= PART_LUMA_ABOVE;
          ring_row <= 7'd4;
          luma_column <= (base_column >= 6'd29) ? base_column - 6'd29 : base_column + 6'd22;
          luma_skew <= base_skew + 3'd6;
          base_column <= (base_column >= 6'd29) ? base_column - 6'd29 : base_column + 6'd22;
          base_skew <= base_skew + 3'd6;
          if (base_above_lane == 2'd0) begin
            base_above_lane <= 2'd2;
            base_above_word <= (base_above_word >= 5'd14) ? base_above_word - 5'd14 : base_above_word + 5'd10;
          end else begin
            base_above_lane <= base_above_lane - 2'd1;
            base_above_word <= (base_above_word >= 5'd13) ? base_above_word - 5'd13 : base_above_word + 5'd11;
          end
        end
      end

      // chroma row end
      if (pop && chroma && row_end && leftover) begin
        flush <= 1'b1;
      end
      if (produce_flush) begin
        flush <= 1'b0;
      end
      if (next_row) begin
        above_row <= next_above_row;
        above_word <= base_above_word;
        carry_count <= base_above_lane;
        carry <= prefill;
        if (component && above_row == 3'd5) begin
          part <= PART_LUMA;
          luma_column <= base_column;
          luma_skew <= base_skew;
          carry_count <= 2'd2;
          carry <= '0;
        end else if (above_row == 3'd5) begin
          part <= PART_CR_ABOVE;
        end
      end
    end
  end

  // UNIT PROGRESS
  // The grant that completes a part arrives late from the crossbar, so it is
  // registered before it counts.
  logic unit_written;
  logic above_written;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      unit_written <= 1'b0;
      above_written <= 1'b0;
    end else begin
      unit_written <= stage_free & stage_last_unit;
      above_written <= stage_free & stage_last_above;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      units_complete <= '0;
      next_above_complete <= 1'b0;
    end else if (unit_written) begin
      units_complete <= units_complete + 3'd1;
      next_above_complete <= 1'b0;
    end else if (above_written) begin
      next_above_complete <= 1'b1;
    end
  end

endmodule
