// Writes the returned Cb and Cr of a block into the chroma unit rows.
module ccp_return_writer
  import ccp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_port,
  input  logic         rst_core,

  input  logic [39:0]  ret_data,
  input  logic         ret_valid,
  output logic         ret_ready,

  output logic         req_valid,
  output logic [4:0]   req_bank,
  output logic [7:0]   req_addr,
  output logic         req_we,
  output logic [31:0]  req_wdata,
  input  logic         gnt,
  input  logic         rd_valid,
  input  logic [31:0]  rd_data,

  input  logic         block_push,
  input  descriptor_t  block_desc,
  input  unit_base_t   block_base,
  output logic         block_returned,
  output logic         last_beat,
  output logic         return_awaited,

  output logic         merge_valid,
  output logic [4:0]   merge_bank,
  output logic [7:0]   merge_addr
);

  localparam int ROW_WORDS = 14;                                // 42 columns of a unit row

  // BLOCK GEOMETRY
  logic [2:0]  row_beats_last;                                  // W / 4 - 1
  logic [2:0]  kept_beats_last;                                 // beats inside the unit, less one
  logic [4:0]  rows_last;                                       // H - 1
  logic [5:0]  kept_rows;                                       // rows inside the unit
  logic [8:0]  first_row_base;                                  // 14 * y0
  logic [3:0]  first_word;                                      // ring word of column x0
  logic [1:0]  first_lane;                                      // lane of column x0

  logic [3:0]  push_width;                                      // W / 4
  logic [3:0]  push_room;                                       // (32 - x0) / 4
  logic [5:0]  push_height;
  logic [5:0]  push_y0;
  logic [6:0]  push_position;
  logic [5:0]  push_column;

  always_comb begin
    push_width = 4'd1 << block_desc.log2w;
    push_room = 4'd8 - 4'(block_desc.x0);
    push_height = 6'd4 << block_desc.log2h;
    push_y0 = 6'({block_desc.y0, 2'b00});
    push_position = 7'(block_base.chroma_unit) + 7'({block_desc.x0, 2'b00});
    push_column = (push_position >= 7'd42) ? 6'(push_position - 7'd42) : 6'(push_position);
  end

  always_ff @(posedge clk) begin
    if (block_push) begin
      row_beats_last <= 3'(push_width - 4'd1);
      kept_beats_last <= 3'(((push_width < push_room) ? push_width : push_room) - 4'd1);
      rows_last <= 5'(push_height - 6'd1);
      kept_rows <= (push_height < 6'd32 - push_y0) ? push_height : 6'd32 - push_y0;
      first_row_base <= 9'(push_y0) * 9'(ROW_WORDS);
      first_word <= 4'(push_column / 6'd3);
      first_lane <= 2'(push_column % 6'd3);
    end
  end

  // BOUNDARY REGISTER AND BUFFER
  // The pins are sampled every cycle, and a beat that was taken moves from
  // the boundary register into the buffer at the next edge. While ret_ready
  // is high it is formed as if the beat offered were taken, so ret_valid does
  // not reach it. The ready also leaves out the packer's pop, which waits on
  // this cycle's crossbar grant. Two entries keep the drain after a block's
  // last beat, which BLOCK_CYCLES counts, short.
  localparam int DEPTH = 2;

  logic                   boundary_valid;
  logic [39:0]            boundary_data;
  logic [DEPTH-1:0][39:0] buffer_data;
  logic [$clog2(DEPTH)-1:0] write_pointer;
  logic [$clog2(DEPTH)-1:0] read_pointer;
  logic [2:0]             buffer_count;
  logic [2:0]             held;                               // beats in the buffer and the boundary register
  logic [9:0]             remaining;                          // beats of the block still to enter the buffer
  logic [9:0]             open;                               // beats still to be offered
  logic [9:0]             remaining_next;
  logic                   remaining_one;
  logic                   remaining_two;
  logic                   accept;
  logic                   pop;
  logic                   ready_kept;
  logic                   ready_taken;

  assign accept = ret_valid & ret_ready;

  always_ff @(posedge clk) begin
    boundary_data <= ret_data;
  end

  always_ff @(posedge clk) begin
    if (boundary_valid) begin
      buffer_data[write_pointer] <= boundary_data;
    end
  end

  assign held = buffer_count + 3'(boundary_valid);
  assign open = remaining - 10'(boundary_valid);
  assign remaining_next = block_push ? 10'd8 << (3'(block_desc.log2w) + 3'(block_desc.log2h)) : open;
  assign ready_kept = (block_push || open != 10'd0) && held < 3'(DEPTH);
  assign ready_taken = open > 10'd1 && held < 3'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      boundary_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      remaining <= '0;
      remaining_one <= 1'b0;
      remaining_two <= 1'b0;
      return_awaited <= 1'b0;
      last_beat <= 1'b0;
    end else begin
      boundary_valid <= accept;
      write_pointer <= write_pointer + $bits(write_pointer)'(boundary_valid);
      read_pointer <= read_pointer + $bits(read_pointer)'(pop);
      buffer_count <= held - 3'(pop);
      remaining <= remaining_next;
      remaining_one <= remaining_next == 10'd1;
      remaining_two <= remaining_next == 10'd2;
      return_awaited <= block_push | (open != 10'd0);
      last_beat <= accept && (boundary_valid ? remaining_two : remaining_one);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= ret_ready ? ready_taken : ready_kept;
    end
  end

  // PACKER STATE
  logic             block_active;
  logic             packed_all;                                 // last beat taken by the packer
  logic             component;
  logic [4:0]       row;
  logic [2:0]       beat;
  logic [8:0]       row_base;                                   // 14 * cy
  logic [3:0]       word;                                       // ring word of the next word
  logic [1:0]       carry_count;
  logic [1:0]       carry_present;
  logic [1:0][9:0]  carry;

  // BEAT TO WORDS
  // A row starts with the lanes left of x0 absent, so its first and last
  // words carry a mask and are merged with the stored word.
  logic [3:0][9:0]  beat_samples;
  logic [5:0][9:0]  sequence_samples;
  logic [5:0]       sequence_present;
  logic             kept;
  logic             row_end;
  logic             kept_row_end;
  logic             block_end;
  logic [1:0]       beat_words;
  logic [1:0][2:0]  word_mask;
  logic [1:0][29:0] word_data;
  logic [1:0]       carry_count_next;
  logic [1:0]       carry_present_next;
  logic [1:0][9:0]  carry_next;

  assign beat_samples = buffer_data[read_pointer];
  assign row_end = beat == row_beats_last;
  assign kept = 6'(row) < kept_rows && beat <= kept_beats_last;
  assign kept_row_end = kept && beat == kept_beats_last;
  assign block_end = component && row == rows_last && row_end;

  always_comb begin
    case (carry_count)
      2'd1: begin
        sequence_samples = {10'd0, beat_samples, carry[0]};
        sequence_present = {1'b0, 4'b1111, carry_present[0]};
        carry_count_next = 2'd2;
      end
      2'd2: begin
        sequence_samples = {beat_samples, carry};
        sequence_present = {4'b1111, carry_present};
        carry_count_next = 2'd0;
      end
      default: begin
        sequence_samples = {20'd0, beat_samples};
        sequence_present = 6'b001111;
        carry_count_next = 2'd1;
      end
    endcase
    carry_next = (carry_count == 2'd1) ? {sequence_samples[4], sequence_samples[3]} : {10'd0, sequence_samples[3]};
    carry_present_next = (carry_count == 2'd1) ? 2'b11 : 2'b01;
    word_data[0] = {sequence_samples[2], sequence_samples[1], sequence_samples[0]};
    word_data[1] = {sequence_samples[5], sequence_samples[4], sequence_samples[3]};
    word_mask[0] = sequence_present[2:0];
    word_mask[1] = sequence_present[5:3];
    beat_words = (carry_count == 2'd2 || kept_row_end) ? 2'b11 : 2'b01;
  end

  // WORD LOCATIONS
  logic [2:0][3:0]  word_at;
  logic [1:0][4:0]  word_bank;
  logic [1:0][7:0]  word_addr;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      word_at[k] = word + 4'(k);
      if (word_at[k] >= 4'(ROW_WORDS)) begin
        word_at[k] = word_at[k] - 4'(ROW_WORDS);
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_word
    logic [8:0] index;

    assign index = row_base + 9'(word_at[k]);
    assign word_bank[k] = 5'(CB_BANK) + (component ? 5'd3 : 5'd0) + 5'(index[8]);
    assign word_addr[k] = index[7:0];
  end

  // WORD SLOTS
  // Slot 0 is always the head. When it is granted, slot 1 moves into it, so
  // the request to the crossbar comes straight from slot 0's flops.
  logic [1:0]        slot_pending;                              // 00, 01 or 11
  logic [1:0][2:0]   slot_mask;
  logic [1:0][4:0]   slot_bank;
  logic [1:0][7:0]   slot_addr;
  logic [1:0][29:0]  slot_data;
  logic              head_full;
  logic              head_blocked;
  logic              merge_ready;                               // merged word waits for its write
  logic [2:0]        merge_mask;
  logic [29:0]       merge_data;
  logic              issue_merge;
  logic              issue_slot;
  logic              head_granted;
  logic              slots_free;

  assign head_full = &slot_mask[0];
  assign head_blocked = merge_valid && (!head_full || (slot_bank[0] == merge_bank && slot_addr[0] == merge_addr));
  assign issue_merge = merge_ready;
  assign issue_slot = !merge_ready && slot_pending[0] && !head_blocked;

  always_comb begin
    req_valid = issue_merge | issue_slot;
    req_bank = issue_merge ? merge_bank : slot_bank[0];
    req_addr = issue_merge ? merge_addr : slot_addr[0];
    req_we = issue_merge | (issue_slot & head_full);
    req_wdata = {2'b00, issue_merge ? merge_data : slot_data[0]};
  end

  assign head_granted = issue_slot & gnt;
  assign slots_free = ~slot_pending[0] | (head_granted & ~slot_pending[1]);
  assign pop = slots_free && buffer_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      slot_pending <= '0;
    end else if (pop && kept) begin
      slot_pending <= beat_words;
    end else if (head_granted) begin
      slot_pending <= {1'b0, slot_pending[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_mask <= word_mask;
      slot_bank <= word_bank;
      slot_addr <= word_addr;
      slot_data <= word_data;
    end else if (head_granted) begin
      slot_mask[0] <= slot_mask[1];
      slot_bank[0] <= slot_bank[1];
      slot_addr[0] <= slot_addr[1];
      slot_data[0] <= slot_data[1];
    end
  end

  // READ-MODIFY-WRITE
  // One merge is in flight at a time. Its read is granted at t, the word
  // returns at t+3 and the merged word is requested from t+4 on.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      merge_valid <= 1'b0;
      merge_ready <= 1'b0;
    end else if (issue_merge && gnt) begin
      merge_valid <= 1'b0;
      merge_ready <= 1'b0;
    end else if (issue_slot && gnt && !head_full) begin
      merge_valid <= 1'b1;
    end else if (rd_valid) begin
      merge_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_slot && gnt && !head_full) begin
      merge_bank <= slot_bank[0];
      merge_addr <= slot_addr[0];
      merge_mask <= slot_mask[0];
      merge_data <= slot_data[0];
    end else if (rd_valid) begin
      for (int lane = 0; lane < 3; lane++) begin
        merge_data[10 * lane +: 10] <= merge_mask[lane] ? merge_data[10 * lane +: 10] : rd_data[10 * lane +: 10];
      end
    end
  end

  // ROW AND COMPONENT SEQUENCE
  always_ff @(posedge clk) begin
    if (rst_core) begin
      block_active <= 1'b0;
      packed_all <= 1'b0;
      component <= 1'b0;
      row <= '0;
      beat <= '0;
      carry_count <= '0;
    end else if (block_push) begin
      block_active <= 1'b1;
      packed_all <= 1'b0;
      component <= 1'b0;
      row <= '0;
      beat <= '0;
      carry_count <= 2'(push_column % 6'd3);
    end else begin
      if (block_returned) begin
        block_active <= 1'b0;
      end
      if (pop) begin
        beat <= row_end ? 3'd0 : beat + 3'd1;
        if (kept) begin
          carry_count <= carry_count_next;
        end
        if (row_end) begin
          carry_count <= first_lane;
          row <= (row == rows_last) ? 5'd0 : row + 5'd1;
          if (row == rows_last) begin
            component <= 1'b1;
          end
        end
        if (block_end) begin
          packed_all <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_push) begin
      row_base <= 9'(push_y0) * 9'(ROW_WORDS);
      word <= 4'(push_column / 6'd3);
      carry_present <= '0;
    end else if (pop) begin
      if (kept) begin
        word <= word_at[(carry_count == 2'd2) ? 2 : 1];
        carry <= carry_next;
        carry_present <= carry_present_next;
      end
      if (row_end) begin
        word <= first_word;
        carry_present <= '0;
        row_base <= (row == rows_last) ? first_row_base : row_base + 9'(ROW_WORDS);
      end
    end
  end

  // last write granted, no merge open
  assign block_returned = block_active && packed_all && slot_pending == 2'b00 && !merge_valid;

endmodule
