// Window front end: luma reads, clamped 4:2:0 downsampling and the model terms of two samples a cycle.
module ccp_frontend
  import ccp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_core,
  input  logic                            scan_en,

  input  logic                            cmd_valid,
  input  pass_t                           cmd_pass,
  input  descriptor_t                     cmd_desc,
  input  unit_base_t                      cmd_base,
  output logic                            cmd_ready,
  output logic                            pass_done,

  output logic [FE_LANES-1:0]             req_valid,
  output logic [FE_LANES-1:0][4:0]        req_bank,
  output logic [FE_LANES-1:0][7:0]        req_addr,
  input  logic [FE_LANES-1:0]             gnt,
  input  logic [FE_LANES-1:0]             rd_valid,
  input  logic [FE_LANES-1:0][31:0]       rd_data,

  output logic [1:0]                      out_valid,
  input  logic                            out_ready,
  output logic [1:0][5:0][TERM_BITS-1:0]  out_terms,
  output logic [1:0]                      out_chroma_index,
  output logic [7:0]                      out_chroma_addr,
  output logic [1:0]                      out_chroma_lane,
  output logic                            out_last
);

  localparam int SUM_BITS = 11;
  localparam int SLOT_PAIRS = 16;
  localparam logic [2:0] REGION_END = 3'd7;

  // One luma column of the window: sums over the row pairs that the terms use.
  typedef struct packed {
    logic [SUM_BITS-1:0] south;           // rows 2y+2, 2y+3 (model 1)
    logic [SUM_BITS-1:0] north;           // rows 2y-2, 2y-1 (model 1), or row 2y minus row 2y+1 (model 2)
    logic [SUM_BITS-1:0] centre;          // rows 2y, 2y+1
  } column_t;

  typedef struct packed {
    logic              present;
    logic signed [7:0] x;
    logic signed [7:0] y;
    logic [6:0]        width;
    logic [6:0]        height;
  } region_t;

  // Read position of one region row: word pair within the unit, luma column
  // of its first sample, ring column and bank skew of its first word.
  typedef struct packed {
    logic [4:0]        word;
    logic signed [8:0] column;
    logic [5:0]        ring;
    logic [2:0]        skew;
  } position_t;

  typedef struct packed {
    logic [3:0]        slot_pair;
    logic [2:0]        enable;
    logic              top;
    logic              bottom;
    logic [7:0]        frontier;
  } access_t;

  // REGION GEOMETRY
  // Regions 0 to 4 are the reference regions (above-left, above, above-right,
  // left, below-left); 5 and 6 are the block, scanned once per component.
  function automatic region_t region_of(input logic [2:0] index, input descriptor_t desc, input pass_t pass);
    logic signed [7:0] x0;
    logic signed [7:0] y0;
    logic [6:0]        width;
    logic [6:0]        height;
    logic              reference;
    region_t           result;

    x0 = signed'({3'd0, desc.x0, 2'd0});
    y0 = signed'({3'd0, desc.y0, 2'd0});
    width = 7'd4 << desc.log2w;
    height = 7'd4 << desc.log2h;
    reference = pass != PASS_APPLY;
    result = '0;
    case (index)
      3'd0: begin
        result.present = reference & desc.above & desc.left;
        result.x = x0 - 8'sd6;
        result.y = y0 - 8'sd6;
        result.width = 7'd6;
        result.height = 7'd6;
      end
      3'd1: begin
        result.present = reference & desc.above;
        result.x = x0;
        result.y = y0 - 8'sd6;
        result.width = width;
        result.height = 7'd6;
      end
      3'd2: begin
        result.present = reference & desc.above & desc.above_right;
        result.x = x0 + signed'({1'b0, width});
        result.y = y0 - 8'sd6;
        result.width = width;
        result.height = 7'd6;
      end
      3'd3: begin
        result.present = reference & desc.left;
        result.x = x0 - 8'sd6;
        result.y = y0;
        result.width = 7'd6;
        result.height = height;
      end
      3'd4: begin
        result.present = reference & desc.left & desc.below_left;
        result.x = x0 - 8'sd6;
        result.y = y0 + signed'({1'b0, height});
        result.width = 7'd6;
        result.height = height;
      end
      3'd5, 3'd6: begin
        result.present = ~reference;
        result.x = x0;
        result.y = y0;
        result.width = width;
        result.height = height;
      end
      default: begin
        result.present = 1'b0;
      end
    endcase
    return result;
  endfunction

  function automatic logic [2:0] region_from(input logic [3:0] index, input logic [6:0] present);
    logic [2:0] result;
    result = REGION_END;
    for (int r = 6; r >= 0; r--) begin
      if (present[r] && (r >= int'(index))) begin
        result = 3'(r);
      end
    end
    return result;
  endfunction

  // First read of a region row. The word pairs are aligned to even words of
  // a unit, so a read never spans two units and its first sample is at an
  // even luma column; p div 6 is taken as (p * 43) >> 8, exact for p <= 65.
  function automatic position_t position_of(input logic signed [8:0] first_column, input unit_base_t base);
    logic signed [1:0] unit_offset;
    logic [6:0]        unit_position;
    logic [3:0]        pair;
    logic signed [7:0] word_offset;
    logic signed [7:0] ring;
    position_t         result;

    unit_offset = 2'(first_column >>> 6);
    unit_position = {1'b0, first_column[5:0]} + 7'd2;
    pair = 4'((13'(unit_position) * 13'd43) >> 8);
    word_offset = 8'(unit_offset) * 8'sd22 + signed'({3'd0, pair, 1'b0});
    ring = signed'({2'd0, base.luma_column}) + word_offset;
    if (ring < 0) begin
      ring = ring + 8'sd51;
    end else if (ring >= 8'sd51) begin
      ring = ring - 8'sd51;
    end
    result.word = {pair, 1'b0};
    result.column = 9'(unit_offset) * 9'sd64 + signed'({3'd0, pair, 2'd0}) + signed'({4'd0, pair, 1'b0}) - 9'sd2;
    result.ring = ring[5:0];
    result.skew = base.luma_skew + word_offset[2:0];
    return result;
  endfunction

  // COMMAND
  logic        busy;
  logic        command;
  logic        start;
  pass_t       pass;
  descriptor_t desc;
  unit_base_t  base;
  logic        flat;
  logic [1:0]  model;
  logic [6:0]  present;
  logic [2:0]  first_region;

  assign cmd_ready = ~busy;
  assign command = cmd_valid & ~busy;

  always_ff @(posedge clk) begin
    if (command) begin
      pass <= cmd_pass;
      desc <= cmd_desc;
      base <= cmd_base;
      flat <= (cmd_pass == PASS_APPLY) & (cmd_desc.model == 2'd3);
      model <= (cmd_pass == PASS_CLASSIFY) ? MODEL_LINEAR : cmd_desc.model;
    end
  end

  always_comb begin
    region_t geometry;
    for (int r = 0; r < 7; r++) begin
      geometry = region_of(3'(r), desc, pass);
      present[r] = geometry.present;
    end
  end

  assign first_region = region_from(4'd0, present);

  // Each side loads a region from registered geometry, so the first region
  // is looked up two cycles before the pass is launched.
  logic launch;
  logic prepare;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      start <= 1'b0;
      prepare <= 1'b0;
      launch <= 1'b0;
    end else begin
      start <= command;
      prepare <= start;
      launch <= prepare;
    end
  end

  // ISSUE SIDE
  // Walks the regions row by row and reads every word pair that holds luma
  // of the row's clamp rectangle, six ring rows at a time.
  logic [2:0]        issue_upcoming;
  region_t           issue_geometry;
  position_t         issue_position;
  logic              issue_active;
  logic              issue_fire;
  logic              issue_row_end;
  logic              issue_region_end;
  logic              issue_load;
  logic signed [7:0] issue_y;
  logic signed [7:0] issue_top;
  logic signed [7:0] issue_bottom;
  logic signed [8:0] issue_first;
  logic signed [8:0] issue_last;
  logic [6:0]        issue_width;
  position_t         issue_row_start;
  logic [4:0]        issue_word;
  logic signed [8:0] issue_column;
  logic [5:0]        issue_ring;
  logic [2:0]        issue_skew;
  logic [7:0]        issue_row_base;
  logic [7:0]        read_pointer;
  logic [7:0]        issue_slot;
  logic              issue_credit;
  logic [2:0]        issue_enable;
  logic [7:0]        issue_frontier;
  logic              request_pending;
  logic              request_granted;
  access_t           request_access;

  // The region after the one being read is looked up a region ahead.
  always_ff @(posedge clk) begin
    if (start) begin
      issue_upcoming <= first_region;
    end else if (issue_load) begin
      issue_upcoming <= region_from(4'(issue_upcoming) + 4'd1, present);
    end
  end

  region_t issue_upcoming_geometry;

  assign issue_upcoming_geometry = region_of(issue_upcoming, desc, pass);

  always_ff @(posedge clk) begin
    issue_geometry <= issue_upcoming_geometry;
    issue_position <= position_of(9'($signed(issue_upcoming_geometry.x)) * 9'sd2, base);
  end

  assign issue_slot = issue_row_base + 8'(issue_column - issue_first);
  assign issue_credit = 8'(issue_slot + 8'd5 - read_pointer) < 8'd32;
  assign issue_row_end = (issue_column + 9'sd5) >= issue_last;
  assign issue_region_end = issue_row_end & (issue_y == issue_bottom);
  assign request_granted = request_pending & (&gnt);
  assign issue_fire = issue_active & issue_credit & (~request_pending | request_granted);
  assign issue_load = (launch & ~flat) | (issue_fire & issue_region_end);

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      issue_enable[p] = (issue_column + 9'sd2 * 9'(p) >= issue_first) &
                        (issue_column + 9'sd2 * 9'(p) + 9'sd1 <= issue_last) &
                        ~((issue_word == 5'd0) & (p == 0));
    end
    issue_frontier = issue_slot + 8'd2;
    for (int p = 1; p < 3; p++) begin
      if (issue_enable[p]) begin
        issue_frontier = issue_slot + 8'd2 * 8'(p) + 8'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      issue_active <= 1'b0;
    end else if (issue_load) begin
      issue_active <= issue_upcoming != REGION_END;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_row_base <= '0;
    end else if (issue_fire & issue_row_end) begin
      issue_row_base <= issue_row_base + {issue_width, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_y <= issue_geometry.y;
      issue_top <= issue_geometry.y;
      issue_bottom <= issue_geometry.y + signed'({1'b0, issue_geometry.height}) - 8'sd1;
      issue_first <= 9'($signed(issue_geometry.x)) * 9'sd2;
      issue_last <= 9'($signed(issue_geometry.x)) * 9'sd2 + signed'({1'b0, issue_geometry.width, 1'b0}) - 9'sd1;
      issue_width <= issue_geometry.width;
      issue_row_start <= issue_position;
      issue_word <= issue_position.word;
      issue_column <= $signed(issue_position.column);
      issue_ring <= issue_position.ring;
      issue_skew <= issue_position.skew;
    end else if (issue_fire) begin
      if (issue_row_end) begin
        issue_y <= issue_y + 8'sd1;
        issue_word <= issue_row_start.word;
        issue_column <= $signed(issue_row_start.column);
        issue_ring <= issue_row_start.ring;
        issue_skew <= issue_row_start.skew;
      end else begin
        issue_word <= (issue_word == 5'd20) ? 5'd0 : issue_word + 5'd2;
        issue_column <= issue_column + ((issue_word == 5'd20) ? 9'sd4 : 9'sd6);
        issue_ring <= (issue_ring >= 6'd49) ? issue_ring - 6'd49 : issue_ring + 6'd2;
        issue_skew <= issue_skew + 3'd2;
      end
    end
  end

  // REQUEST REGISTER
  logic [6:0] first_row;

  assign first_row = 7'(issue_y * 8'sd2 + 8'sd14);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      request_pending <= 1'b0;
    end else if (issue_fire) begin
      request_pending <= 1'b1;
    end else if (request_granted) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      for (int word = 0; word < 2; word++) begin
        for (int row = 0; row < 6; row++) begin
          logic [6:0] ring_row;
          logic [5:0] ring_column;
          logic [3:0] skew;
          ring_row = first_row + 7'(row);
          ring_column = issue_ring;
          if (word == 1) begin
            ring_column = (issue_ring == 6'd50) ? 6'd0 : issue_ring + 6'd1;
          end
          skew = 4'(issue_skew + 3'(word));
          req_bank[6 * word + row] <= {1'b0, ring_row[3:0] + skew * 4'd6};
          req_addr[6 * word + row] <= {ring_column, 2'd0} + {2'd0, ring_column} + {5'd0, ring_row[6:4]};
        end
      end
      request_access.slot_pair <= issue_slot[4:1];
      request_access.enable <= issue_enable;
      request_access.top <= issue_y == issue_top;
      request_access.bottom <= issue_y == issue_bottom;
      request_access.frontier <= issue_frontier;
    end
  end

  assign req_valid = {FE_LANES{request_pending}};

  // ARRIVAL
  // Read data returns three cycles after the grant, so the access
  // description travels alongside in a three-stage pipeline.
  access_t [2:0] arrival;
  logic [2:0]    arrival_valid;
  access_t       arrived;
  logic          arrived_valid;
  logic [2:0]    arrived_enable;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= {arrival_valid[1:0], request_granted};
    end
  end

  always_ff @(posedge clk) begin
    arrival <= {arrival[1:0], request_access};
  end

  assign arrived = arrival[2];
  assign arrived_valid = arrival_valid[2];
  assign arrived_enable = arrived.enable;

  // Vertical sums of the six read rows, with the rectangle's top and bottom
  // rows repeated where the north or south taps fall outside it. The addends
  // are chosen before the adders, because the returned words arrive late in
  // the cycle; the row difference of model 2 adds the inverted row with a
  // carry in the extra low bit.
  column_t [5:0] arriving;
  logic          gradients;

  assign gradients = model == MODEL_GRADIENTS;

  for (genvar position = 0; position < 6; position++) begin : g_arriving
    logic [5:0][SAMPLE_BITS-1:0] luma;

    for (genvar row = 0; row < 6; row++) begin : g_row
      logic [31:0] word;
      assign word = rd_data[6 * (position / 3) + row];
      assign luma[row] = word[10 * (position % 3) +: 10];
    end

    always_comb begin
      logic [SUM_BITS-1:0]    north_first;
      logic [SUM_BITS-1:0]    north_second;
      logic [SUM_BITS:0]      north_total;
      logic [SAMPLE_BITS-1:0] south_first;
      logic [SAMPLE_BITS-1:0] south_second;

      north_first = {1'b0, (gradients | arrived.top) ? luma[2] : luma[0]};
      if (gradients) begin
        north_second = ~{1'b0, luma[3]};
      end else begin
        north_second = {1'b0, arrived.top ? luma[2] : luma[1]};
      end
      north_total = {north_first, gradients} + {north_second, gradients};
      south_first = arrived.bottom ? luma[3] : luma[4];
      south_second = arrived.bottom ? luma[3] : luma[5];

      arriving[position].centre = {1'b0, luma[2]} + {1'b0, luma[3]};
      arriving[position].north = north_total[SUM_BITS:1];
      arriving[position].south = {1'b0, south_first} + {1'b0, south_second};
    end
  end

  // WINDOW
  // Sixteen gated slot pairs hold the column stream. Reads write whole pairs,
  // because every region edge and every unit's padding falls on an even column.
  column_t [SLOT_PAIRS-1:0][1:0] slots;
  logic [7:0]                    write_frontier;

  for (genvar pair = 0; pair < SLOT_PAIRS; pair++) begin : g_slot
    logic [3:0]    offset;
    logic          write;
    logic          slot_clk;
    column_t [1:0] data;
    column_t [1:0] stored;

    assign offset = 4'(pair) - arrived.slot_pair;
    assign write = arrived_valid & (offset < 4'd3) & arrived_enable[offset[1:0]];

    always_comb begin
      case (offset[1:0])
        2'd0:    data = {arriving[1], arriving[0]};
        2'd1:    data = {arriving[3], arriving[2]};
        default: data = {arriving[5], arriving[4]};
      endcase
    end

    ccp_clkgate u_slot_gate (
      .clk         (clk),
      .enable      (write | rst_core),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= data;
    end

    assign slots[pair] = stored;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_frontier <= '0;
    end else if (arrived_valid) begin
      write_frontier <= arrived.frontier;
    end
  end

  // CONSUMER
  // One pair of samples a cycle. The pair at chroma x uses the columns from
  // 2x-3 to 2x+5: the group at the read pointer, the next group, and the
  // last three columns of the previous group, kept in a register.
  logic [2:0]        consume_region;
  logic [2:0]        consume_upcoming;
  logic [2:0]        consume_after;
  region_t           consume_geometry;
  logic              consume_active;
  logic              consume_load;
  logic signed [7:0] consume_x;
  logic signed [7:0] consume_y;
  logic signed [7:0] consume_row_x;
  logic signed [7:0] consume_bottom;
  logic [4:0]        consume_pair;
  logic [4:0]        consume_pair_last;
  logic              consume_first;
  logic              consume_last;
  logic              consume_data;
  logic              consume_fire;
  logic              consume_final;
  logic              consume_region_end;
  logic              advance;

  always_ff @(posedge clk) begin
    if (start) begin
      consume_upcoming <= first_region;
    end else if (consume_load) begin
      consume_upcoming <= consume_after;
    end
  end

  always_ff @(posedge clk) begin
    consume_after <= region_from(4'(consume_upcoming) + 4'd1, present);
    consume_geometry <= region_of(consume_upcoming, desc, pass);
  end

  assign consume_first = consume_pair == 5'd0;
  assign consume_last = consume_pair == consume_pair_last;
  assign consume_data = flat | (8'(write_frontier - read_pointer) >= (consume_last ? 8'd4 : 8'd8));
  assign consume_fire = consume_active & consume_data & advance;
  assign consume_region_end = consume_last & (consume_y == consume_bottom);
  assign consume_final = consume_region_end & (consume_upcoming == REGION_END);
  assign consume_load = launch | (consume_fire & consume_region_end);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      consume_region <= REGION_END;
      consume_active <= 1'b0;
    end else if (consume_load) begin
      consume_region <= consume_upcoming;
      consume_active <= consume_upcoming != REGION_END;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_pointer <= '0;
    end else if (consume_fire) begin
      read_pointer <= read_pointer + 8'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (consume_load) begin
      consume_y <= consume_geometry.y;
      consume_bottom <= consume_geometry.y + signed'({1'b0, consume_geometry.height}) - 8'sd1;
      consume_x <= consume_geometry.x;
      consume_row_x <= consume_geometry.x;
      consume_pair <= '0;
      consume_pair_last <= consume_geometry.width[5:1] - 5'd1;
    end else if (consume_fire) begin
      if (consume_last) begin
        consume_pair <= '0;
        consume_x <= consume_row_x;
        consume_y <= consume_y + 8'sd1;
      end else begin
        consume_pair <= consume_pair + 5'd1;
        consume_x <= consume_x + 8'sd2;
      end
    end
  end

  // Window columns 1 to 9 of the pair; edge columns repeat the rectangle's
  // first or last column.
  column_t [3:0]      group_now;
  column_t [1:0]      group_next;
  logic [2:0]         group_index;
  logic               previous_clk;
  logic [1:0][SUM_BITS-1:0] previous_centre;
  column_t            previous_column;
  logic [9:1][SUM_BITS-1:0] centre;
  column_t [7:3]      middle;

  assign group_index = read_pointer[4:2];
  assign group_now = {slots[{group_index, 1'b1}], slots[{group_index, 1'b0}]};
  assign group_next = slots[{3'(group_index + 3'd1), 1'b0}];

  always_comb begin
    if (consume_first) begin
      centre[1] = group_now[0].centre;
      centre[2] = group_now[0].centre;
      middle[3] = group_now[0];
    end else begin
      centre[1] = previous_centre[0];
      centre[2] = previous_centre[1];
      middle[3] = previous_column;
    end
    middle[4] = group_now[0];
    middle[5] = group_now[1];
    middle[6] = group_now[2];
    middle[7] = group_now[3];
    if (consume_last) begin
      centre[8] = group_now[3].centre;
      centre[9] = group_now[3].centre;
    end else begin
      centre[8] = group_next[0].centre;
      centre[9] = group_next[1].centre;
    end
    centre[3] = middle[3].centre;
    centre[4] = middle[4].centre;
    centre[5] = middle[5].centre;
    centre[6] = middle[6].centre;
    centre[7] = middle[7].centre;
  end

  ccp_clkgate u_previous_gate (
    .clk         (clk),
    .enable      (consume_fire | rst_core),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_centre[0] <= group_now[1].centre;
    previous_centre[1] <= group_now[2].centre;
    previous_column <= group_now[3];
  end

  // WINDOW REGISTER
  logic                      window_clk;
  logic                      window_valid;
  logic                      window_last;
  logic                      window_final;
  logic signed [7:0]         window_x;
  logic signed [7:0]         window_y;
  logic [9:1][SUM_BITS-1:0]  window_centre;
  logic [7:3][SUM_BITS-1:0]  window_north;
  logic [7:3][SUM_BITS-1:0]  window_south;
  logic                      stage_valid;
  logic                      output_valid;
  logic                      output_half;
  logic                      stats;

  assign stats = pass == PASS_STATS;
  assign advance = ~output_valid | (out_ready & (~stats | output_half));

  always_ff @(posedge clk) begin
    if (rst_core) begin
      window_valid <= 1'b0;
      stage_valid <= 1'b0;
      output_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= consume_fire;
      stage_valid <= window_valid;
      output_valid <= stage_valid;
    end
  end

  ccp_clkgate u_window_gate (
    .clk         (clk),
    .enable      (consume_fire | rst_core),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_last <= consume_region_end & ((consume_region >= 3'd5) | consume_final);
    window_final <= consume_final;
    window_x <= consume_x;
    window_y <= consume_y;
    window_centre <= centre;
    window_north <= {middle[7].north, middle[6].north, middle[5].north, middle[4].north, middle[3].north};
    window_south <= {middle[7].south, middle[6].south, middle[5].south, middle[4].south, middle[3].south};
  end

  // DOWNSAMPLING AND GRADIENT PARTS
  function automatic logic [SAMPLE_BITS-1:0] downsample(input logic [SUM_BITS-1:0] left, input logic [SUM_BITS-1:0] middle_sum, input logic [SUM_BITS-1:0] right);
    logic [13:0] total;
    total = 14'(left) + 14'(right) + {2'd0, middle_sum, 1'b0} + 14'd4;
    return total[12:3];
  endfunction

  logic [SAMPLE_BITS-1:0]    centre_ds [2];
  logic [SAMPLE_BITS-1:0]    west_ds;
  logic [SAMPLE_BITS-1:0]    east_ds;
  logic [SAMPLE_BITS-1:0]    north_ds [2];
  logic [SAMPLE_BITS-1:0]    south_ds [2];
  logic signed [11:0]        horizontal [2];
  logic signed [13:0]        horizontal3 [2];
  logic signed [11:0]        difference_sum [2];
  logic signed [10:0]        difference_middle [2];

  always_comb begin
    centre_ds[0] = downsample(window_centre[3], window_centre[4], window_centre[5]);
    centre_ds[1] = downsample(window_centre[5], window_centre[6], window_centre[7]);
    west_ds = downsample(window_centre[1], window_centre[2], window_centre[3]);
    east_ds = downsample(window_centre[7], window_centre[8], window_centre[9]);
    for (int k = 0; k < 2; k++) begin
      north_ds[k] = downsample(window_north[3 + 2 * k], window_north[4 + 2 * k], window_north[5 + 2 * k]);
      south_ds[k] = downsample(window_south[3 + 2 * k], window_south[4 + 2 * k], window_south[5 + 2 * k]);
      horizontal[k] = signed'({1'b0, window_centre[3 + 2 * k]}) - signed'({1'b0, window_centre[5 + 2 * k]});
      horizontal3[k] = 14'(horizontal[k]) * 14'sd3;
      difference_sum[k] = 12'(signed'(window_north[3 + 2 * k])) + 12'(signed'(window_north[5 + 2 * k]));
      difference_middle[k] = signed'(window_north[4 + 2 * k]);
    end
  end

  // CHROMA RING COLUMN
  // Unit rows use the 42-column ring and above rows the 72-column ring.
  logic [1:0][6:0] ring_column;
  logic [9:0]      row_start;

  always_comb begin
    logic [6:0] modulus;
    logic [7:0] column;
    for (int k = 0; k < 2; k++) begin
      if (window_y < 0) begin
        modulus = 7'd72;
        column = 8'(base.chroma_above) + 8'(window_x) + 8'd72 + 8'(k);
      end else begin
        modulus = 7'd42;
        column = 8'(base.chroma_unit) + 8'(window_x) + 8'd42 + 8'(k);
      end
      if (column >= 8'({modulus, 1'b0})) begin
        column = column - 8'({modulus, 1'b0});
      end
      if (column >= 8'(modulus)) begin
        column = column - 8'(modulus);
      end
      ring_column[k] = column[6:0];
    end
    if (window_y < 0) begin
      row_start = 10'd448 + 10'(window_y + 8'sd6) * 10'd24;
    end else begin
      row_start = 10'(window_y) * 10'd14;
    end
  end

  // TERM PIPELINE
  logic                      stage_last;
  logic                      stage_final;
  logic signed [7:0]         stage_x;
  logic signed [7:0]         stage_y;
  logic [SAMPLE_BITS-1:0]    stage_centre [2];
  logic [SAMPLE_BITS-1:0]    stage_west;
  logic [SAMPLE_BITS-1:0]    stage_east;
  logic [SAMPLE_BITS-1:0]    stage_north [2];
  logic [SAMPLE_BITS-1:0]    stage_south [2];
  logic signed [11:0]        stage_horizontal [2];
  logic signed [13:0]        stage_horizontal3 [2];
  logic signed [11:0]        stage_difference_sum [2];
  logic signed [10:0]        stage_difference_middle [2];
  logic [1:0][6:0]           stage_column;
  logic [9:0]                stage_row_start;
  logic                      stage_clk;
  logic                      output_last;
  logic                      output_final;
  logic                      output_clk;

  ccp_clkgate u_stage_gate (
    .clk         (clk),
    .enable      ((advance & window_valid) | rst_core),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_last <= window_last;
    stage_final <= window_final;
    stage_x <= window_x;
    stage_y <= window_y;
    stage_west <= west_ds;
    stage_east <= east_ds;
    stage_column <= ring_column;
    stage_row_start <= row_start;
    for (int k = 0; k < 2; k++) begin
      stage_centre[k] <= centre_ds[k];
      stage_north[k] <= north_ds[k];
      stage_south[k] <= south_ds[k];
      stage_horizontal[k] <= horizontal[k];
      stage_horizontal3[k] <= horizontal3[k];
      stage_difference_sum[k] <= difference_sum[k];
      stage_difference_middle[k] <= difference_middle[k];
    end
  end

  // TERMS
  logic [1:0][5:0][TERM_BITS-1:0] terms;
  logic [1:0][11:0]               location;           // chroma index, address and lane

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic signed [13:0] gradient_h;
      logic signed [13:0] gradient_v;
      logic signed [13:0] gradient_d;
      logic signed [13:0] gradient_a;
      logic signed [13:0] gradient_x;
      logic signed [13:0] gradient_y;
      logic signed [14:0] half_sum;
      logic [19:0]        square;
      logic [TERM_BITS-1:0] centre_term;
      logic [TERM_BITS-1:0] power;
      logic [TERM_BITS-1:0] west_term;
      logic [TERM_BITS-1:0] east_term;
      logic signed [TERM_BITS-1:0] x_term;
      logic signed [TERM_BITS-1:0] y_term;
      logic signed [7:0]           x_offset;
      logic signed [7:0]           y_offset;
      logic [5:0][TERM_BITS-1:0]   sample_terms;

      gradient_h = 14'(stage_horizontal[k]);
      gradient_v = 14'(stage_difference_sum[k]) + 14'(stage_difference_middle[k]) * 14'sd2;
      half_sum = 15'(stage_horizontal3[k]) + 15'(stage_difference_sum[k]);
      gradient_d = 14'(half_sum >>> 1) + 14'(stage_difference_middle[k]);
      half_sum = 15'(stage_difference_sum[k]) - 15'(stage_horizontal3[k]);
      gradient_a = 14'(half_sum >>> 1) + 14'(stage_difference_middle[k]);
      case (desc.filter)
        2'd0: begin
          gradient_x = gradient_h;
          gradient_y = gradient_v;
        end
        2'd1: begin
          gradient_x = gradient_d;
          gradient_y = gradient_a;
        end
        2'd2: begin
          gradient_x = gradient_h;
          gradient_y = gradient_d;
        end
        default: begin
          gradient_x = gradient_a;
          gradient_y = gradient_v;
        end
      endcase

      square = stage_centre[k] * stage_centre[k] + 20'd512;
      centre_term = 14'(stage_centre[k]);
      power = 14'(square[19:10]);
      west_term = (k == 0) ? 14'(stage_west) : 14'(stage_centre[0]);
      east_term = (k == 0) ? 14'(stage_centre[1]) : 14'(stage_east);
      x_offset = stage_x + 8'(k) - signed'({3'd0, desc.x0, 2'd0});
      y_offset = stage_y - signed'({3'd0, desc.y0, 2'd0});
      x_term = 14'(x_offset);
      y_term = 14'(y_offset);

      sample_terms = '0;
      sample_terms[0] = centre_term;
      case (model)
        MODEL_NEIGHBOURS: begin
          sample_terms[1] = 14'(stage_north[k]);
          sample_terms[2] = 14'(stage_south[k]);
          sample_terms[3] = east_term;
          sample_terms[4] = west_term;
          sample_terms[5] = power;
        end
        MODEL_GRADIENTS: begin
          sample_terms[1] = gradient_y;
          sample_terms[2] = gradient_x;
          sample_terms[3] = y_term;
          sample_terms[4] = x_term;
          sample_terms[5] = power;
        end
        default: begin
        end
      endcase
      terms[k] = sample_terms;
    end
  end

  // CHROMA LOCATION
  function automatic logic [6:0] word_and_lane(input logic [6:0] column);
    logic [6:0] result;
    result = '0;
    for (int word = 0; word < 24; word++) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (column == 7'(3 * word + lane)) begin
          result = {5'(word), 2'(lane)};
        end
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [6:0] split;
      split = word_and_lane(stage_column[k]);
      location[k] = {stage_row_start + 10'(split[6:2]), split[1:0]};
    end
  end

  ccp_clkgate u_output_gate (
    .clk         (clk),
    .enable      ((advance & stage_valid) | rst_core),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  logic [1:0][5:0][TERM_BITS-1:0] output_terms;
  logic [1:0][11:0]               output_location;

  always_ff @(posedge output_clk) begin
    output_terms <= terms;
    output_location <= location;
    output_last <= stage_last;
    output_final <= stage_final;
  end

  // OUTPUT
  // The statistics pass takes one sample per handshake, so the pair is sent
  // in two halves.
  logic out_fire;

  assign out_fire = output_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      output_half <= 1'b0;
    end else if (out_fire & stats) begin
      output_half <= ~output_half;
    end
  end

  always_comb begin
    out_valid = '0;
    if (output_valid) begin
      out_valid = stats ? 2'b01 : 2'b11;
    end
    out_terms = output_terms;
    if (output_half) begin
      out_terms[0] = output_terms[1];
    end
    {out_chroma_index, out_chroma_addr, out_chroma_lane} = output_half ? output_location[1] : output_location[0];
    out_last = output_valid & output_last & (~stats | output_half);
  end

  // PASS END
  logic no_region;

  assign no_region = start & (flat ? 1'b0 : first_region == REGION_END);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      busy <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= no_region | (out_fire & output_final & (~stats | output_half));
      if (command) begin
        busy <= 1'b1;
      end else if (pass_done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
