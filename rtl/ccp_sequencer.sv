// Block sequencer: descriptor queue, block state machine, unit residency and block statistics.
module ccp_sequencer
  import ccp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst_core,

  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  input  logic        control_hold,
  output logic        status_busy,
  output logic [1:0]  status_queued,
  output logic [1:0]  status_units,
  output logic [31:0] block_cycles,
  output logic [31:0] block_count,
  output logic        error_descriptor,

  input  logic [2:0]  units_complete,
  input  logic        next_above_complete,
  output logic        unit_release,

  output logic        rw_block_push,
  output descriptor_t rw_block_desc,
  output logic        rw_block_invalid,
  output unit_base_t  rw_block_base,
  input  logic        rw_block_returned,
  input  logic        rw_last_beat,

  output logic        fe_cmd_valid,
  output pass_t       fe_cmd_pass,
  output descriptor_t fe_cmd_desc,
  output unit_base_t  fe_cmd_base,
  input  logic        fe_cmd_ready,
  input  logic        fe_pass_done,

  input  logic        cls_count_zero,

  output logic        stats_clear,
  input  logic        stats_done,
  output logic        solver_start,
  output logic        solver_model7,
  input  logic        solver_done,

  output logic        apply_start,
  output descriptor_t apply_desc,
  output logic        apply_flat,
  output logic [1:0]  apply_tag,
  input  logic        apply_first_beat,
  input  logic        apply_done
);

  typedef struct packed {
    descriptor_t desc;
    logic [2:0]  unit;
    unit_base_t  base;
    logic        invalid;
  } block_t;

  typedef enum logic [1:0] {
    NEXT_EMPTY,
    NEXT_WAIT,
    NEXT_CLASSIFY,
    NEXT_READY
  } next_state_t;

  typedef enum logic [2:0] {
    CURRENT_EMPTY,
    CURRENT_RETURN,
    CURRENT_STATS_COMMAND,
    CURRENT_STATS,
    CURRENT_SOLVE,
    CURRENT_APPLY_COMMAND,
    CURRENT_APPLY
  } current_state_t;

  // BOUNDARY REGISTER
  logic        desc_accept;
  logic        boundary_valid;
  descriptor_t boundary_desc;

  assign desc_accept = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      boundary_valid <= 1'b0;
    end else begin
      boundary_valid <= desc_accept;
    end
  end

  // The pins are sampled every cycle, and boundary_valid marks a beat.
  always_ff @(posedge clk) begin
    boundary_desc <= desc_data[$bits(descriptor_t)-1:0];
  end

  // DESCRIPTOR CHECK
  logic [3:0] width_units;                // width / 4
  logic [3:0] height_units;
  logic       invalid;

  assign width_units = 4'd1 << boundary_desc.log2w;
  assign height_units = 4'd1 << boundary_desc.log2h;

  always_comb begin
    invalid = 1'b0;
    if (boundary_desc.model == 2'd3) begin
      invalid = 1'b1;
    end
    if (5'(boundary_desc.x0) + 5'(width_units) > 5'd8) begin
      invalid = 1'b1;
    end
    if (5'(boundary_desc.y0) + 5'(height_units) > 5'd8) begin
      invalid = 1'b1;
    end
    if (boundary_desc.above_right & ~boundary_desc.above) begin
      invalid = 1'b1;
    end
    if (boundary_desc.below_left & ~boundary_desc.left) begin
      invalid = 1'b1;
    end
    if (boundary_desc.below_left & (5'(boundary_desc.y0) + 5'(height_units) + 5'(height_units) > 5'd8)) begin
      invalid = 1'b1;
    end
    if (boundary_desc.above_right & (5'(boundary_desc.x0) + 5'(width_units) + 5'(width_units) > 5'd8) & (boundary_desc.y0 != 3'd0)) begin
      invalid = 1'b1;
    end
  end

  assign error_descriptor = boundary_valid & invalid;

  // UNIT OF EACH DESCRIPTOR
  logic [2:0] arriving_unit;
  unit_base_t arriving_base;
  block_t     arriving_block;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      arriving_unit <= '0;
      arriving_base <= '0;
    end else if (boundary_valid & boundary_desc.last) begin
      arriving_unit <= arriving_unit + 3'd1;
      arriving_base.luma_column <= (arriving_base.luma_column >= 6'd29) ? arriving_base.luma_column - 6'd29 : arriving_base.luma_column + 6'd22;
      arriving_base.luma_skew <= arriving_base.luma_skew + 3'd6;
      arriving_base.chroma_unit <= (arriving_base.chroma_unit >= 6'd10) ? arriving_base.chroma_unit - 6'd10 : arriving_base.chroma_unit + 6'd32;
      arriving_base.chroma_above <= (arriving_base.chroma_above >= 7'd40) ? arriving_base.chroma_above - 7'd40 : arriving_base.chroma_above + 7'd32;
    end
  end

  always_comb begin
    arriving_block.desc = boundary_desc;
    arriving_block.unit = arriving_unit;
    arriving_block.base = arriving_base;
    arriving_block.invalid = invalid;
  end

  // DESCRIPTOR QUEUE
  block_t     queue [2];
  logic [1:0] queue_count;
  logic       queue_pop;
  logic [1:0] occupancy;
  logic [1:0] queue_next;                 // queued after this edge, without the beat in flight

  always_ff @(posedge clk) begin
    if (rst_core) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(boundary_valid) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue[0] <= queue[1];
    end
    if (boundary_valid) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue[0] <= arriving_block;
      end else begin
        queue[1] <= arriving_block;
      end
    end
  end

  assign occupancy = queue_count + 2'(boundary_valid);
  assign queue_next = occupancy - 2'(queue_pop);

  // While desc_ready is high the room is counted as if the descriptor offered
  // were taken, so desc_valid does not reach the ready.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      desc_ready <= 1'b0;
    end else if (desc_ready) begin
      desc_ready <= queue_next == 2'd0;
    end else begin
      desc_ready <= queue_next < 2'd2;
    end
  end

  // FRONT-END COMMANDS
  logic        fe_busy;
  logic        fe_free;
  logic        classify_issue;
  logic        stats_issue;
  logic        apply_issue;

  assign fe_free = ~fe_cmd_valid & ~fe_busy;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      fe_busy <= 1'b0;
    end else if (fe_cmd_valid & fe_cmd_ready) begin
      fe_busy <= 1'b1;
    end else if (fe_pass_done) begin
      fe_busy <= 1'b0;
    end
  end

  // NEXT BLOCK
  next_state_t next_state;
  block_t      next_block;
  logic        next_flat;
  logic [2:0]  next_resident;
  logic        next_above_right;
  logic        next_ready;

  // Residency counts units modulo 8; the writer can be at most two units
  // ahead of the oldest unit that still has blocks.
  assign next_resident = units_complete - next_block.unit;
  assign next_above_right = next_block.desc.above & next_block.desc.above_right &
                            (5'(next_block.desc.x0) + (5'd2 << next_block.desc.log2w) > 5'd8);

  always_comb begin
    next_ready = (next_resident == 3'd1) | (next_resident == 3'd2);
    if (~next_block.invalid & next_above_right) begin
      next_ready = (next_resident == 3'd2) | ((next_resident == 3'd1) & next_above_complete);
    end
  end

  assign queue_pop = (next_state == NEXT_EMPTY) & (queue_count != 2'd0) & ~control_hold;

  // CURRENT BLOCK
  logic        apply_busy;
  block_t      apply_block;
  logic [7:0]  block_number;
  logic [31:0] now;
  logic [31:0] return_stamp;
  logic [31:0] apply_stamp;
  logic        first_accepted;
  current_state_t current_state;
  block_t         current_block;
  logic           current_flat;
  logic [1:0]     unreturned;

  // The next block is classified only while the current block solves, so that
  // the classification never delays a statistics pass.
  assign classify_issue = (next_state == NEXT_WAIT) & next_ready & ~next_block.invalid & fe_free &
                          ((current_state == CURRENT_EMPTY) | (current_state == CURRENT_SOLVE));

  always_ff @(posedge clk) begin
    if (rst_core) begin
      next_state <= NEXT_EMPTY;
      next_flat <= 1'b0;
    end else begin
      case (next_state)
        NEXT_EMPTY: begin
          if (queue_pop) begin
            next_state <= NEXT_WAIT;
          end
        end
        NEXT_WAIT: begin
          if (next_ready & next_block.invalid) begin
            next_flat <= 1'b1;
            next_state <= NEXT_READY;
          end else if (classify_issue) begin
            next_state <= NEXT_CLASSIFY;
          end
        end
        NEXT_CLASSIFY: begin
          if (fe_pass_done) begin
            next_flat <= cls_count_zero;
            next_state <= NEXT_READY;
          end
        end
        default: begin
          if (current_state == CURRENT_EMPTY) begin
            next_state <= NEXT_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      next_block <= queue[0];
    end
  end

  assign stats_issue = (current_state == CURRENT_STATS_COMMAND) & fe_free;
  assign apply_issue = (current_state == CURRENT_APPLY_COMMAND) & fe_free & ~apply_busy;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      current_state <= CURRENT_EMPTY;
      current_flat <= 1'b0;
    end else begin
      case (current_state)
        CURRENT_EMPTY: begin
          if (next_state == NEXT_READY) begin
            current_flat <= next_flat;
            current_state <= CURRENT_RETURN;
          end
        end
        CURRENT_RETURN: begin
          if ((unreturned == 2'd0) & current_flat) begin
            current_state <= CURRENT_APPLY_COMMAND;
          end else if (unreturned == 2'd0) begin
            current_state <= CURRENT_STATS_COMMAND;
          end
        end
        CURRENT_STATS_COMMAND: begin
          if (stats_issue) begin
            current_state <= CURRENT_STATS;
          end
        end
        CURRENT_STATS: begin
          if (stats_done) begin
            current_state <= CURRENT_SOLVE;
          end
        end
        CURRENT_SOLVE: begin
          if (solver_done) begin
            current_state <= CURRENT_APPLY_COMMAND;
          end
        end
        CURRENT_APPLY_COMMAND: begin
          if (apply_issue) begin
            current_state <= CURRENT_APPLY;
          end
        end
        default: begin
          if (fe_pass_done) begin
            current_state <= CURRENT_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((current_state == CURRENT_EMPTY) & (next_state == NEXT_READY)) begin
      current_block <= next_block;
    end
  end

  // PASS COMMANDS
  // An apply command with model 3 tells the front end to scan the block
  // without reading luma; the lanes send 512 for such a block.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      fe_cmd_valid <= 1'b0;
    end else if (classify_issue | stats_issue | apply_issue) begin
      fe_cmd_valid <= 1'b1;
    end else if (fe_cmd_ready) begin
      fe_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (classify_issue) begin
      fe_cmd_pass <= PASS_CLASSIFY;
      fe_cmd_desc <= next_block.desc;
      fe_cmd_base <= next_block.base;
    end else if (stats_issue) begin
      fe_cmd_pass <= PASS_STATS;
      fe_cmd_desc <= current_block.desc;
      fe_cmd_base <= current_block.base;
    end else if (apply_issue) begin
      fe_cmd_pass <= PASS_APPLY;
      fe_cmd_desc <= current_block.desc;
      fe_cmd_base <= current_block.base;
      if (current_flat) begin
        fe_cmd_desc.model <= 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      stats_clear <= 1'b0;
      solver_start <= 1'b0;
      apply_start <= 1'b0;
    end else begin
      stats_clear <= stats_issue;
      solver_start <= (current_state == CURRENT_STATS) & stats_done;
      apply_start <= apply_issue;
    end
  end

  always_ff @(posedge clk) begin
    if ((current_state == CURRENT_STATS) & stats_done) begin
      solver_model7 <= current_block.desc.model != MODEL_LINEAR;
    end
  end

  // UNIT RELEASE
  logic [2:0] units_released;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      unit_release <= 1'b0;
      units_released <= '0;
    end else begin
      unit_release <= apply_done & apply_block.desc.last;
      units_released <= units_released + 3'(unit_release);
    end
  end

  // BLOCK IN APPLY AND RETURN

  always_ff @(posedge clk) begin
    if (rst_core) begin
      unreturned <= '0;
    end else begin
      unreturned <= unreturned + 2'(apply_issue) - 2'(rw_block_returned);
    end
  end

  always_ff @(posedge clk) begin
    if (apply_issue) begin
      apply_block <= current_block;
      apply_desc <= current_block.desc;
      apply_flat <= current_flat;
      apply_tag <= block_number[1:0];
      apply_stamp <= return_stamp;
    end
  end

  assign rw_block_push = apply_first_beat;
  assign rw_block_desc = apply_block.desc;
  assign rw_block_invalid = apply_block.invalid;
  assign rw_block_base = apply_block.base;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      apply_busy <= 1'b0;
      block_number <= '0;
      block_count <= '0;
      block_cycles <= '0;
    end else begin
      if (apply_issue) begin
        apply_busy <= 1'b1;
        block_number <= block_number + 8'd1;
      end else if (apply_done) begin
        apply_busy <= 1'b0;
      end
      if (apply_done) begin
        block_count <= block_count + 32'd1;
        block_cycles <= now - apply_stamp - 32'd1;
      end
    end
  end

  // BLOCK CYCLES
  // The count starts at the last return of the previous block, or for the
  // first block after reset at the acceptance of its descriptor.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      now <= '0;
      first_accepted <= 1'b0;
      return_stamp <= '0;
    end else begin
      now <= now + 32'd1;
      // The return writer and the boundary register flag a beat one cycle
      // after its acceptance, so every stamp is one late. The lanes flag the
      // last beat two cycles after it, so the figure takes one off.
      if (boundary_valid & ~first_accepted) begin
        first_accepted <= 1'b1;
        return_stamp <= now;
      end
      if (rw_last_beat) begin
        return_stamp <= now;
      end
    end
  end

  // STATUS
  logic [2:0] units_resident;

  assign units_resident = units_complete - units_released;
  assign status_queued = occupancy;
  assign status_units = (units_resident > 3'd2) ? 2'd2 : units_resident[1:0];
  assign status_busy = (occupancy != 2'd0) | (next_state != NEXT_EMPTY) | (current_state != CURRENT_EMPTY) | apply_busy;

endmodule
