// Fixed-point LDL solver of both groups on one pipelined multiplier.
module ccp_solver
  import ccp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_core,
  input  logic                                scan_en,
  input  logic                                start,
  input  logic                                model7,
  input  logic [1:0][41:0][ACC_BITS-1:0]      sums,
  output logic                                done,
  output logic [1:0][1:0][6:0][COEF_BITS-1:0] coefficients
);

  localparam int SUMS = 42;
  localparam int INDEX_K = 41;
  localparam int VALUE_BITS = 56;                               // assembled value before normalization
  localparam int SUM_BITS = 68;                                 // start value and six exact products
  localparam int VECTOR_ENTRIES = 15;                           // rows of E, later y and x of both sides
  localparam int LOWER_ENTRIES = 21;                            // lower triangle of L
  localparam logic [63:0] BOOTH_CONSTANT = 64'h5555_5556_0000_0000;  // sign extension of 16 Booth rows

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    NORMALIZE,
    RUN,
    DRAIN
  } state_t;

  // The factorization runs by columns (pivot, eliminations, scaling). The
  // forward pass follows, then each backward row after its diagonal scaling.
  typedef enum logic [2:0] {
    PIVOT,
    ELIMINATE,
    SCALE_ROW,
    FORWARD,
    SCALE_RHS,
    BACKWARD
  } phase_t;

  typedef enum logic [1:0] {
    OPERAND_ZERO,
    OPERAND_LOWER,
    OPERAND_RECIPROCAL
  } operand_t;

  typedef enum logic [1:0] {
    TARGET_PIVOT,
    TARGET_VECTOR,
    TARGET_LOWER
  } target_t;

  typedef enum logic [1:0] {
    PLAIN,
    SHIFT9,
    SHIFT18
  } placement_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       scale;                                          // product >> k instead of a sum
    logic       fraction;                                       // scaled into Q20 for L
    logic       held_start;                                     // sum starts from the held w
    logic       hold;                                           // result is a w
    logic [4:0] a_index;
    operand_t   b_kind;
    logic [4:0] b_index;
    logic [2:0] pivot;
    logic [8:0] selection;                                      // statistics entry of the start value
    target_t    target;
    logic [4:0] target_index;
    logic       coefficient;
    logic       component;
    logic [2:0] term;
  } op_t;

  typedef struct packed {
    logic       valid;
    logic       group;
    logic       scale;                                          // product >> k instead of a sum
    logic       fraction;                                       // scaled into Q20 for L
    logic       first;
    logic       last;
    logic       held_start;                                     // sum starts from the held w
    logic       hold;                                           // result is a w
    target_t    target;
    logic [4:0] target_index;
    logic       coefficient;
    logic       component;
    logic [2:0] term;
    logic [5:0] shift;
    logic       zero;
  } control_t;

  function automatic logic [4:0] triangle(input logic [2:0] row);
    case (row)
      3'd2:    triangle = 5'd1;
      3'd3:    triangle = 5'd3;
      3'd4:    triangle = 5'd6;
      3'd5:    triangle = 5'd10;
      3'd6:    triangle = 5'd15;
      default: triangle = 5'd0;
    endcase
  endfunction

  // Row i of E is last read by pivot i, so terms 3 to 5 of rows 4 to 6 take
  // the entries of rows 1 to 3.
  function automatic logic [4:0] elimination_index(input logic [2:0] row, input logic [2:0] term);
    if (term >= 3'd3) begin
      elimination_index = triangle(3'(row - 3'd3)) + 5'(term - 3'd3);
    end else if (row <= 3'd3) begin
      elimination_index = triangle(row) + 5'(term);
    end else begin
      elimination_index = 5'd6 + 5'd3 * 5'(row - 3'd4) + 5'(term);
    end
  endfunction

  function automatic logic [4:0] vector_index(input logic component, input logic [2:0] term);
    vector_index = component ? 5'd7 + 5'(term) : 5'(term);
  endfunction

  // Statistics entry, placement and regularization of system value (row, col):
  // rows 0 to 6 are the matrix (row >= col), 7 and 8 the Cb and Cr sides.
  function automatic logic [8:0] load_select(input logic [3:0] row, input logic [2:0] col);
    logic [5:0] index;
    placement_t placement;
    logic       regularize;
    logic [5:0] row_base;
    case (col)
      3'd2:    row_base = 6'd6;
      3'd3:    row_base = 6'd11;
      3'd4:    row_base = 6'd15;
      3'd5:    row_base = 6'd18;
      3'd6:    row_base = 6'd20;
      default: row_base = 6'd0;
    endcase
    regularize = 1'b0;
    if (row >= 4'd7 && col == 3'd0) begin
      index = 6'd39 + 6'(row - 4'd7);
      placement = SHIFT9;
    end else if (row >= 4'd7) begin
      index = 6'd20 + 6'd6 * 6'(row - 4'd7) + 6'(col);
      placement = PLAIN;
    end else if (row == 4'd0) begin
      index = 6'(INDEX_K);
      placement = SHIFT18;
      regularize = 1'b1;
    end else if (col == 3'd0) begin
      index = 6'd32 + 6'(row);
      placement = SHIFT9;
    end else begin
      index = row_base + 6'(row) - 6'(col);
      placement = PLAIN;
      regularize = 4'(col) == row;
    end
    load_select = {index, placement, regularize};
  endfunction

  function automatic logic [31:0] saturate32(input logic [51:0] value);
    if (value[51:31] == '0 || value[51:31] == '1) begin
      saturate32 = value[31:0];
    end else begin
      saturate32 = value[51] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  endfunction

  function automatic logic [COEF_BITS-1:0] saturate20(input logic [27:0] value);
    if (value[27:19] == '0 || value[27:19] == '1) begin
      saturate20 = value[19:0];
    end else begin
      saturate20 = value[27] ? 20'h80000 : 20'h7ffff;
    end
  endfunction

  function automatic logic [1:0][63:0] compress(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // BLOCK STATE
  state_t      state;
  logic        size7;
  logic [2:0]  last_term;
  logic [1:0]  group_empty;
  logic        scan_issue;
  logic        scan_selected;
  logic [1:0]  scan_stage;
  logic [3:0]  scan_row;
  logic [2:0]  scan_col;
  logic [8:0]  scan_selection;
  logic        pipeline_busy;
  op_t         op;

  assign last_term = size7 ? 3'd6 : 3'd1;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      state <= IDLE;
      scan_issue <= 1'b0;
    end else if (start) begin
      state <= SCAN;
      scan_issue <= 1'b1;
    end else begin
      case (state)
        SCAN: begin
          if (scan_row == 4'd8 && scan_col == last_term) begin
            scan_issue <= 1'b0;
          end
          if (!scan_issue && !scan_selected && scan_stage == '0) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          state <= RUN;
        end
        RUN: begin
          if (!op.valid) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      scan_selected <= 1'b0;
      scan_stage <= '0;
    end else begin
      scan_selected <= scan_issue;
      scan_stage <= {scan_stage[0], scan_selected};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      size7 <= model7;
      group_empty[0] <= sums[0][INDEX_K] == '0;
      group_empty[1] <= sums[1][INDEX_K] == '0;
      scan_row <= '0;
      scan_col <= '0;
    end else if (scan_issue) begin
      if (scan_row >= 4'd7 ? scan_col == last_term : scan_col == 3'(scan_row)) begin
        scan_col <= '0;
        scan_row <= scan_row == 4'(last_term) ? 4'd7 : scan_row + 4'd1;
      end else begin
        scan_col <= scan_col + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_selection <= load_select(scan_row, scan_col);
  end

  assign done = state == DRAIN && !pipeline_busy;

  // SEQUENCER
  // The counters name the op after the registered one. Each op issues for
  // group 0 and in the next cycle for group 1, which loads the next op.
  phase_t      phase;
  logic [2:0]  column;
  logic [2:0]  row;
  logic [2:0]  term;
  logic        component;
  logic        sequence_end;
  logic        second;
  logic        hazard;
  logic        issue;
  logic        load_op;
  op_t         next_op;

  always_comb begin
    logic product;
    logic [3:0] load_row;
    next_op = '0;
    next_op.valid = !sequence_end;
    next_op.first = term == 3'd0;
    next_op.last = column == 3'd0 || term == 3'(column - 3'd1);
    next_op.b_kind = OPERAND_LOWER;
    next_op.b_index = triangle(column) + 5'(term);
    next_op.pivot = column;
    next_op.target = TARGET_VECTOR;
    next_op.component = component;
    next_op.term = row;
    product = column != 3'd0;
    load_row = 4'(row);
    case (phase)
      PIVOT: begin
        next_op.a_index = elimination_index(column, term);
        load_row = 4'(column);
        next_op.target = TARGET_PIVOT;
        next_op.target_index = 5'(column);
      end
      ELIMINATE: begin
        next_op.a_index = elimination_index(row, term);
        next_op.target_index = elimination_index(row, column);
      end
      SCALE_ROW: begin
        next_op.last = 1'b1;
        next_op.scale = 1'b1;
        next_op.fraction = 1'b1;
        product = 1'b1;
        next_op.a_index = elimination_index(row, column);
        next_op.b_kind = OPERAND_RECIPROCAL;
        next_op.target = TARGET_LOWER;
        next_op.target_index = triangle(row) + 5'(column);
      end
      FORWARD: begin
        next_op.a_index = vector_index(component, term);
        load_row = 4'd7 + 4'(component);
        next_op.target_index = vector_index(component, column);
      end
      SCALE_RHS: begin
        next_op.last = 1'b1;
        next_op.scale = 1'b1;
        next_op.hold = 1'b1;
        product = 1'b1;
        next_op.a_index = vector_index(component, row);
        next_op.b_kind = OPERAND_RECIPROCAL;
        next_op.pivot = row;
        next_op.target_index = vector_index(component, row);
        next_op.coefficient = row == last_term;
      end
      default: begin
        next_op.first = term == last_term;
        next_op.last = term == 3'(row + 3'd1);
        next_op.held_start = 1'b1;
        product = 1'b1;
        next_op.a_index = vector_index(component, term);
        next_op.b_index = triangle(term) + 5'(row);
        next_op.target_index = vector_index(component, row);
        next_op.coefficient = 1'b1;
      end
    endcase
    if (!product) begin
      next_op.b_kind = OPERAND_ZERO;
    end
    next_op.selection = load_select(load_row, column);
  end

  assign issue = state == RUN && op.valid && (second || !hazard);
  assign load_op = state == NORMALIZE || (issue && second);

  always_ff @(posedge clk) begin
    if (rst_core || start) begin
      second <= 1'b0;
    end else if (issue) begin
      second <= !second;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core || start) begin
      op.valid <= 1'b0;
    end else if (load_op) begin
      op <= next_op;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core || start) begin
      phase <= PIVOT;
      column <= '0;
      row <= '0;
      term <= '0;
      component <= 1'b0;
      sequence_end <= 1'b0;
    end else if (load_op && !sequence_end) begin
      case (phase)
        PIVOT: begin
          if (!next_op.last) begin
            term <= term + 3'd1;
          end else if (column == last_term) begin
            phase <= FORWARD;
            column <= '0;
            term <= '0;
          end else begin
            phase <= ELIMINATE;
            row <= column + 3'd1;
            term <= '0;
          end
        end
        ELIMINATE: begin
          if (!next_op.last) begin
            term <= term + 3'd1;
          end else begin
            term <= '0;
            if (row == last_term) begin
              phase <= SCALE_ROW;
              row <= column + 3'd1;
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        SCALE_ROW: begin
          if (row == last_term) begin
            phase <= PIVOT;
            column <= column + 3'd1;
          end else begin
            row <= row + 3'd1;
          end
        end
        FORWARD: begin
          if (!next_op.last) begin
            term <= term + 3'd1;
          end else begin
            term <= '0;
            component <= !component;
            if (component && column == last_term) begin
              phase <= SCALE_RHS;
              row <= last_term;
            end else if (component) begin
              column <= column + 3'd1;
            end
          end
        end
        SCALE_RHS: begin
          if (row != last_term) begin
            phase <= BACKWARD;
            term <= last_term;
          end else begin
            component <= !component;
            if (component) begin
              row <= row - 3'd1;
            end
          end
        end
        default: begin
          if (!next_op.last) begin
            term <= term - 3'd1;
          end else begin
            phase <= SCALE_RHS;
            component <= !component;
            if (component && row == 3'd0) begin
              sequence_end <= 1'b1;
            end else if (component) begin
              row <= row - 3'd1;
            end
          end
        end
      endcase
    end
  end

  // HAZARDS
  // Group 1 runs every op one cycle after group 0, so its operands are ready
  // exactly when group 0's were, and only group 0 is checked.
  control_t [5:1] stage;
  logic [6:0]     reciprocal_ready;

  always_comb begin
    hazard = 1'b0;
    for (int index = 1; index <= 4; index++) begin
      if (stage[index].valid && !stage[index].group && stage[index].last) begin
        if (stage[index].target == TARGET_VECTOR && op.b_kind != OPERAND_ZERO
            && stage[index].target_index == op.a_index) begin
          hazard = 1'b1;
        end
        if (stage[index].target == TARGET_LOWER && op.b_kind == OPERAND_LOWER
            && stage[index].target_index == op.b_index) begin
          hazard = 1'b1;
        end
      end
    end
    if (op.b_kind == OPERAND_RECIPROCAL && !reciprocal_ready[op.pivot]) begin
      hazard = 1'b1;
    end
  end

  // SYSTEM VALUES
  // Each group reads its statistics through one port, first to find the
  // normalization shift and then to load the pivots and right-hand sides.
  logic [8:0]                 selection;
  logic [SUMS-1:0]            sum_select;
  logic [1:0][VALUE_BITS-1:0] value;
  logic [1:0][4:0]            normal_shift;

  assign selection = scan_selected ? scan_selection : op.selection;

  always_comb begin
    sum_select = '0;
    sum_select[selection[8:3]] = 1'b1;
  end

  for (genvar group = 0; group < 2; group++) begin : g_load
    logic [ACC_BITS-1:0]        selected_sum;
    logic [VALUE_BITS-1:0]      placed;
    logic [ACC_BITS+2:0]        regularization;
    logic [VALUE_BITS-1:0]      assembled;
    logic [VALUE_BITS-1:0]      absolute;
    logic [VALUE_BITS-1:28]     magnitude;                      // bits below 2^28 need no shift
    logic [4:0]                 shift;

    always_comb begin
      selected_sum = '0;
      for (int index = 0; index < SUMS; index++) begin
        selected_sum = selected_sum | (sums[group][index] & {ACC_BITS{sum_select[index]}});
      end
    end

    always_ff @(posedge clk) begin
      case (placement_t'(selection[2:1]))
        SHIFT9:  placed <= VALUE_BITS'($signed(selected_sum)) << 9;
        SHIFT18: placed <= VALUE_BITS'($signed(selected_sum)) << 18;
        default: placed <= VALUE_BITS'($signed(selected_sum));
      endcase
    end

    // The addend is registered beside the value, because a select bit with a
    // fanout of 80 ahead of the adder does not fit the cycle.
    always_ff @(posedge clk) begin
      regularization <= selection[0] ? {sums[group][INDEX_K], 3'b000} : '0;
    end

    always_ff @(posedge clk) begin
      assembled <= placed + VALUE_BITS'($signed(regularization));
    end

    assign value[group] = assembled;

    // NORMALIZATION SHIFT
    assign absolute = assembled[VALUE_BITS-1] ? -assembled : assembled;

    always_ff @(posedge clk) begin
      if (start) begin
        magnitude <= '0;
      end else if (scan_stage[1]) begin
        magnitude <= magnitude | absolute[VALUE_BITS-1:28];
      end
    end

    always_ff @(posedge clk) begin
      if (state == NORMALIZE) begin
        shift <= '0;
        for (int bit_index = 28; bit_index < VALUE_BITS; bit_index++) begin
          if (magnitude[bit_index]) begin
            shift <= 5'(bit_index - 27);
          end
        end
      end
    end

    assign normal_shift[group] = shift;
  end

  // OPERANDS
  logic [1:0][VECTOR_ENTRIES-1:0][31:0] vector;
  logic [1:0][LOWER_ENTRIES-1:0][31:0]  lower;
  logic [1:0][6:0][17:0]                reciprocal;
  logic [1:0][6:0][5:0]                 pivot_shift;
  logic [1:0][6:0]                      pivot_zero;
  logic [31:0]                          read_a;
  logic [31:0]                          read_b;
  logic [5:0]                           read_shift;
  logic                                 read_zero;
  logic [31:0]                          operand_a;
  control_t                             issued;
  logic [1:0][31:0]                     group_a;
  logic [1:0][31:0]                     group_b;
  logic [1:0][5:0]                      group_shift;
  logic [1:0]                           group_zero;

  for (genvar group = 0; group < 2; group++) begin : g_read
    always_comb begin
      group_a[group] = '0;
      group_b[group] = '0;
      group_shift[group] = '0;
      group_zero[group] = 1'b0;
      for (int index = 0; index < VECTOR_ENTRIES; index++) begin
        group_a[group] = group_a[group] | (vector[group][index] & {32{op.a_index == 5'(index)}});
      end
      for (int index = 0; index < LOWER_ENTRIES; index++) begin
        logic selected;
        selected = op.b_kind == OPERAND_LOWER && op.b_index == 5'(index);
        group_b[group] = group_b[group] | (lower[group][index] & {32{selected}});
      end
      for (int index = 0; index < 7; index++) begin
        logic selected;
        selected = op.pivot == 3'(index);
        group_b[group] = group_b[group]
                       | 32'(reciprocal[group][index] & {18{selected && op.b_kind == OPERAND_RECIPROCAL}});
        group_shift[group] = group_shift[group] | (pivot_shift[group][index] & {6{selected}});
        group_zero[group] = group_zero[group] | (pivot_zero[group][index] & selected);
      end
    end
  end

  assign read_a = group_a[second];
  assign read_b = group_b[second];
  assign read_shift = group_shift[second];
  assign read_zero = group_zero[second];

  always_comb begin
    issued = '0;
    issued.valid = issue;
    issued.group = second;
    issued.scale = op.scale;
    issued.fraction = op.fraction;
    issued.first = op.first;
    issued.last = op.last;
    issued.held_start = op.held_start;
    issued.hold = op.hold;
    issued.target = op.target;
    issued.target_index = op.target_index;
    issued.coefficient = op.coefficient;
    issued.component = op.component;
    issued.term = op.term;
    issued.shift = read_shift;
    issued.zero = read_zero;
  end

  always_ff @(posedge clk) begin
    operand_a <= read_a;
  end

  // PIPELINE CONTROL
  // Stage 1 and 2 multiply, 3 adds, 4 saturates and writes, 5 writes the coefficient.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:1], issued};
    end
  end

  assign pipeline_busy = stage[1].valid || stage[2].valid || stage[3].valid || stage[4].valid || stage[5].valid;

  // MULTIPLIER, BOOTH ROWS
  // The multiplier operand is recoded before its register to shorten the
  // first reduction stage.
  logic [15:0] booth_one;
  logic [15:0] booth_two;
  logic [15:0] booth_negative;
  logic [15:0] digit_one;
  logic [15:0] digit_two;
  logic [15:0] digit_negative;
  logic [16:0][63:0] partial;

  always_comb begin
    logic [32:0] multiplier;
    multiplier = {read_b, 1'b0};
    for (int digit = 0; digit < 16; digit++) begin
      logic [2:0] bits;
      bits = multiplier[2*digit +: 3];
      booth_one[digit] = bits[1] ^ bits[0];
      booth_two[digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      booth_negative[digit] = bits[2];
    end
  end

  always_ff @(posedge clk) begin
    digit_one <= booth_one;
    digit_two <= booth_two;
    digit_negative <= booth_negative;
  end

  always_comb begin
    partial[16] = BOOTH_CONSTANT;
    for (int digit = 0; digit < 16; digit++) begin
      logic [33:0] multiple;
      multiple = '0;
      if (digit_one[digit]) begin
        multiple = 34'($signed(operand_a));
      end else if (digit_two[digit]) begin
        multiple = {operand_a[31], operand_a, 1'b0};
      end
      multiple = multiple ^ {34{digit_negative[digit]}};
      partial[digit] = 64'({~multiple[33], multiple[32:0]}) << (2 * digit);
      partial[16][2*digit] = digit_negative[digit];
    end
  end

  // MULTIPLIER, REDUCTION
  logic [11:0][63:0] level1;
  logic [7:0][63:0]  level2;
  logic [5:0][63:0]  level3;
  logic [3:0][63:0]  level4;
  logic [1:0][63:0]  reduced;

  for (genvar index = 0; index < 5; index++) begin : g_level1
    assign level1[2*index +: 2] = compress(partial[3*index], partial[3*index+1], partial[3*index+2]);
  end

  assign level1[11:10] = partial[16:15];

  for (genvar index = 0; index < 4; index++) begin : g_level2
    assign level2[2*index +: 2] = compress(level1[3*index], level1[3*index+1], level1[3*index+2]);
  end

  for (genvar index = 0; index < 2; index++) begin : g_level3
    assign level3[2*index +: 2] = compress(level2[3*index], level2[3*index+1], level2[3*index+2]);
  end

  assign level3[5:4] = level2[7:6];

  for (genvar index = 0; index < 2; index++) begin : g_level4
    assign level4[2*index +: 2] = compress(level3[3*index], level3[3*index+1], level3[3*index+2]);
  end

  logic [1:0][63:0] level5;
  logic [1:0][63:0] level6;

  assign level5 = compress(level4[0], level4[1], level4[2]);
  assign level6 = compress(level5[0], level5[1], level4[3]);

  always_ff @(posedge clk) begin
    reduced <= level6;
  end

  // MULTIPLIER, ADDITION
  logic [63:0] product;

  always_ff @(posedge clk) begin
    product <= reduced[0] + reduced[1];
  end

  // START VALUES
  // The adder's first operand is chosen a stage early. Valid ops reach the
  // adder alternately for the two groups, so an op's running sum is the newer
  // accumulator while the other group's op is in the adder.
  logic [1:0][31:0]         held;
  logic [1:0][SUM_BITS-1:0] accumulator;
  logic [31:0]              result;
  logic [31:0]              coefficient_result;
  logic [31:0]              start_value;
  logic [SUM_BITS-1:0]      base;
  logic [19:0]              threshold;
  logic [19:0]              pivot_threshold;

  // A w still in the result stage is taken from there.
  always_comb begin
    if (stage[2].held_start && stage[4].valid && stage[4].hold && stage[4].group == stage[2].group) begin
      start_value = result;
    end else if (stage[2].held_start) begin
      start_value = held[stage[2].group];
    end else begin
      start_value = 32'($signed(value[stage[2].group]) >>> normal_shift[stage[2].group]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2].first) begin
      base <= {{(SUM_BITS - 52){start_value[31]}}, start_value, 20'h00000};
    end else begin
      base <= stage[3].valid ? accumulator[0] : accumulator[1];
    end
    threshold <= 20'($signed(start_value) >>> 12);
  end

  // ACCUMULATION AND SCALING
  logic [51:0] scaled;
  logic [52:0] aligned;
  logic [52:0] shifted;

  assign aligned = stage[3].fraction ? {product[48:0], 4'h0} : 53'($signed(product[48:0]));
  assign shifted = $signed(aligned) >>> stage[3].shift;

  always_ff @(posedge clk) begin
    if (stage[3].valid) begin
      accumulator[0] <= base - SUM_BITS'($signed(product));
      accumulator[1] <= accumulator[0];
    end
  end

  always_ff @(posedge clk) begin
    scaled <= stage[3].zero ? '0 : shifted[51:0];
    pivot_threshold <= threshold;
  end

  // RESULT
  assign result = stage[4].scale
                ? saturate32(scaled)
                : saturate32(52'($signed(accumulator[0][SUM_BITS-1:20])));

  always_ff @(posedge clk) begin
    coefficient_result <= result;
  end

  always_ff @(posedge clk) begin
    if (stage[4].valid && stage[4].hold) begin
      held[stage[4].group] <= result;
    end
  end

  // RECIPROCALS
  logic [1:0]       pivot_start;
  logic [1:0]       pivot_done;
  logic [1:0]       pivot_is_zero;
  logic [1:0][5:0]  pivot_bits;
  logic [1:0][17:0] pivot_reciprocal;
  logic [1:0][2:0]  pivot_column;

  for (genvar group = 0; group < 2; group++) begin : g_reciprocal
    assign pivot_start[group] = stage[4].valid && stage[4].last && stage[4].target == TARGET_PIVOT
                              && stage[4].group == 1'(group);

    always_ff @(posedge clk) begin
      if (pivot_start[group]) begin
        pivot_column[group] <= stage[4].target_index[2:0];
      end
    end

    ccp_recip u_recip (
      .clk        (clk),
      .rst_core   (rst_core),
      .start      (pivot_start[group]),
      .pivot      (result),
      .threshold  (pivot_threshold),
      .done       (pivot_done[group]),
      .zero       (pivot_is_zero[group]),
      .shift      (pivot_bits[group]),
      .reciprocal (pivot_reciprocal[group])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_core || start) begin
      reciprocal_ready <= '0;
    end else if (pivot_done[0]) begin
      reciprocal_ready[pivot_column[0]] <= 1'b1;
    end
  end

  // MATRIX STORAGE
  // Every entry has its own clock gate, opened only in the cycle it is written.
  logic write_vector;
  logic write_lower;

  assign write_vector = stage[4].valid && stage[4].last && stage[4].target == TARGET_VECTOR;
  assign write_lower = stage[4].valid && stage[4].last && stage[4].target == TARGET_LOWER;

  for (genvar group = 0; group < 2; group++) begin : g_storage
    for (genvar entry = 0; entry < VECTOR_ENTRIES; entry++) begin : g_vector
      logic        entry_write;
      logic        entry_clock;
      logic [31:0] entry_value;

      assign entry_write = write_vector && stage[4].group == 1'(group) && stage[4].target_index == 5'(entry);

      ccp_clkgate u_gate (
        .clk         (clk),
        .enable      (entry_write || rst_core),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_value <= result;
      end

      assign vector[group][entry] = entry_value;
    end

    for (genvar entry = 0; entry < LOWER_ENTRIES; entry++) begin : g_lower
      logic        entry_write;
      logic        entry_clock;
      logic [31:0] entry_value;

      assign entry_write = write_lower && stage[4].group == 1'(group) && stage[4].target_index == 5'(entry);

      ccp_clkgate u_gate (
        .clk         (clk),
        .enable      (entry_write || rst_core),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_value <= result;
      end

      assign lower[group][entry] = entry_value;
    end

    for (genvar pivot = 0; pivot < 7; pivot++) begin : g_pivot
      logic        entry_write;
      logic        entry_clock;
      logic [17:0] entry_reciprocal;
      logic [5:0]  entry_shift;
      logic        entry_zero;

      assign entry_write = pivot_done[group] && pivot_column[group] == 3'(pivot);

      ccp_clkgate u_gate (
        .clk         (clk),
        .enable      (entry_write || rst_core),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_reciprocal <= pivot_reciprocal[group];
        entry_shift <= pivot_bits[group];
        entry_zero <= pivot_is_zero[group];
      end

      assign reciprocal[group][pivot] = entry_reciprocal;
      assign pivot_shift[group][pivot] = entry_shift;
      assign pivot_zero[group][pivot] = entry_zero;
    end
  end

  // COEFFICIENTS
  // An empty group takes the other group's coefficients, so each result is
  // written to every group whose source it is.
  logic [1:0]           source;
  logic                 clear;
  logic                 write_coefficient;
  logic [COEF_BITS-1:0] coefficient_value;

  assign source[0] = group_empty[0];
  assign source[1] = !group_empty[1];
  assign clear = start || rst_core;
  assign write_coefficient = stage[5].valid && stage[5].last && stage[5].coefficient;
  assign coefficient_value = clear ? '0 : saturate20(28'($signed(coefficient_result) >>> 4));

  for (genvar group = 0; group < 2; group++) begin : g_coefficient
    for (genvar side = 0; side < 2; side++) begin : g_component
      for (genvar index = 0; index < 7; index++) begin : g_term
        logic                 entry_write;
        logic                 entry_clock;
        logic [COEF_BITS-1:0] entry_value;

        assign entry_write = write_coefficient && stage[5].group == source[group]
                           && stage[5].component == 1'(side) && stage[5].term == 3'(index);

        ccp_clkgate u_gate (
          .clk         (clk),
          .enable      (entry_write || clear),
          .test_enable (scan_en),
          .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          entry_value <= coefficient_value;
        end

        assign coefficients[group][side][index] = entry_value;
      end
    end
  end

endmodule
