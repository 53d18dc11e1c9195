`timescale 1ns/100fs
module ccp_latency_tb;

  localparam int BANKS = 22;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [79:0] unit_data = '0;
  logic        unit_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_valid = 1'b0;
  logic [39:0] ret_data = '0;
  logic        ret_valid = 1'b0;

  wire        unit_ready;
  wire        desc_ready;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        ret_ready;
  wire [23:0] pred_data;
  wire        pred_valid;
  wire [15:0] scan_out;

  localparam realtime PERIOD = 0.943;

  always #(PERIOD / 2) clk = ~clk;

  // STROBE
  // The bench drives its inputs and reads every register at the strobe,
  // +strobe ps after each rising edge at the clk port (the falling edge if
  // none is given). With the netlist's delays it must come after the last
  // register has changed, which the report checks. +delays names their SDF.
  realtime strobe_delay = PERIOD / 2;
  logic    strobe = 1'b0;
  int      strobe_ps;
  string   sdf_file = "";

  initial begin
    if ($value$plusargs("strobe=%d", strobe_ps)) strobe_delay = strobe_ps / 1000.0;
    void'($value$plusargs("delays=%s", sdf_file));
  end

  always @(posedge clk) begin
    strobe <= #(strobe_delay) 1'b1;
    strobe <= #(strobe_delay + 0.1) 1'b0;
  end

  ccp dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .unit_data  (unit_data),
    .unit_valid (unit_valid),
    .unit_ready (unit_ready),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .ret_data   (ret_data),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .pred_data  (pred_data),
    .pred_valid (pred_valid),
    .pred_ready (1'b1),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // REGISTER PORT
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(posedge strobe);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 100) begin
        $display("FAIL bank latency: no acknowledge for 0x%03h", address);
        $finish;
      end
      @(posedge strobe);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(posedge strobe);
  endtask

  // PROBES
  // RQ is each bank's request register and RT its return register. The
  // operand registers are the front end's window slots, the statistics
  // queue's chroma samples, the return writer's merge word and reg_rdata.
  // The SRAM outputs are read for their change times only.
  wire [BANKS-1:0]    request_ce;
  wire [BANKS-1:0]    request_we;
  wire [8*BANKS-1:0]  request_addr;
  wire [32*BANKS-1:0] request_wdata;
  wire [32*BANKS-1:0] sram_word;
  wire [32*BANKS-1:0] return_word;
  wire [32*11-1:0]    slot_centre;
  wire [2:0]          slot_enable;
  wire [1:0]          stats_position;
  wire [2:0]          stats_used;
  wire [5:0]          stats_requested;
  wire [35:0]         stats_entry;
  wire [59:0]         stats_chroma;
  wire [29:0]         merge_data;
  wire [2:0]          merge_mask;
  wire [31:0]         window_data;

  `include "probes.svh"

  // Edges are counted from the first one after rst_n rises.
  int edges = 0;

  always @(posedge clk) begin
    if (rst_n) edges <= edges + 1;
  end

  // CASE
  // Descriptors and beat counts come from the case. The samples are
  // pseudo-random instead of the case's, so that a word read can be told
  // apart from what its operand register held before.
  logic [63:0] descriptors [0:63];
  logic [15:0] return_counts [0:63];
  logic [31:0] sizes [0:3];
  string       folder;
  int          cycles;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/workload/";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    $readmemh({folder, "sizes.hex"}, sizes);
    $readmemh({folder, "desc.hex"}, descriptors, 0, sizes[1] - 1);
    $readmemh({folder, "ret_count.hex"}, return_counts, 0, sizes[1] - 1);
  end

  function automatic logic [9:0] sample(input int index);
    logic [31:0] hash;
    hash = index * 32'h9e3779b1;
    return hash[21:12];
  endfunction

  // STREAMS
  // Units and descriptors are sent as fast as they are taken. A block's
  // chroma goes back from its first prediction on.
  bit traffic = 1'b0;
  int unit_sent = 0;
  int descriptors_sent = 0;
  int return_block = 0;
  int return_sent = 0;
  int return_total = 0;
  int predicted_blocks = 0;
  bit block_open = 1'b0;

  always @(posedge clk) begin
    if (unit_valid && unit_ready === 1'b1) unit_sent <= unit_sent + 1;
    if (desc_valid && desc_ready === 1'b1) descriptors_sent <= descriptors_sent + 1;
    if (ret_valid && ret_ready === 1'b1) begin
      return_total <= return_total + 1;
      if (return_sent + 1 == return_counts[return_block]) begin
        return_block <= return_block + 1;
        return_sent <= 0;
      end else begin
        return_sent <= return_sent + 1;
      end
    end
    if (pred_valid === 1'b1) begin
      if (!block_open) predicted_blocks <= predicted_blocks + 1;
      block_open <= !(pred_data[21] && pred_data[20]);
    end
  end

  always @(posedge strobe) begin
    unit_valid <= traffic && unit_sent < sizes[0];
    for (int lane = 0; lane < 8; lane++) begin
      unit_data[10 * lane +: 10] <= sample(8 * unit_sent + lane);
    end
    desc_valid <= traffic && descriptors_sent < sizes[1];
    desc_data <= descriptors[descriptors_sent];
    ret_valid <= traffic && return_block < predicted_blocks && return_block < sizes[1];
    for (int lane = 0; lane < 4; lane++) begin
      ret_data[10 * lane +: 10] <= sample(32'h100000 + 4 * return_total + lane);
    end
  end

  // REQUESTERS
  localparam int FRONT = 0;
  localparam int STATS = 1;
  localparam int RETURN = 2;
  localparam int WINDOW = 3;
  localparam int DEADLINE = 8;                     // edges after RQ before a read counts as lost

  string requester_name [4] = '{"front end", "statistics", "return writer", "register window"};

  // The front end reads luma, statistics chroma, and the return writer only
  // the chroma unit rows (banks 16, 17, 19 and 20), for its merges.
  function automatic bit planned(input int requester, input int bank);
    bit result;
    case (requester)
      FRONT:   result = bank < 16;
      STATS:   result = bank >= 16;
      RETURN:  result = bank == 16 || bank == 17 || bank == 19 || bank == 20;
      default: result = 1'b1;
    endcase
    return result;
  endfunction

  // RESULTS
  int reads [4][BANKS];
  int timed [4][BANKS];
  int lost [4][BANKS];
  int unclear [4][BANKS];
  int operand_min [4][BANKS];
  int operand_max [4][BANKS];
  int return_min [4][BANKS];
  int return_max [4][BANKS];
  int map_errors = 0;

  initial begin
    for (int requester = 0; requester < 4; requester++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        operand_min[requester][bank] = 99;
        operand_max[requester][bank] = -1;
        return_min[requester][bank] = 99;
        return_max[requester][bank] = -1;
      end
    end
  end

  task automatic record(input int requester, input int bank, input int outcome, input int latency);
    case (outcome)
      0: begin
        timed[requester][bank]++;
        if (latency < operand_min[requester][bank]) operand_min[requester][bank] = latency;
        if (latency > operand_max[requester][bank]) operand_max[requester][bank] = latency;
      end
      1: unclear[requester][bank]++;
      default: lost[requester][bank]++;
    endcase
  endtask

  // READS IN FLIGHT
  // Each read is followed from its RQ edge to the first edge at which its
  // operand register takes the word. A word that the register already held
  // is not timed.
  localparam int FLIGHT = 256;

  bit          flight_used [FLIGHT];
  int          flight_requester [FLIGHT];
  int          flight_edge [FLIGHT];
  int          flight_bank [FLIGHT];          // front end: bank of row 0, word column 0
  int          flight_entry [FLIGHT];         // statistics: 2 x entry + lane
  logic [31:0] flight_expected [FLIGHT];
  logic [65:0] flight_pairs [FLIGHT];         // front end: the three slot pairs
  logic [2:0]  flight_enable [FLIGHT];
  int          flight_found [FLIGHT][3];

  // RT is followed the same way for every bank of every read.
  bit          return_used [FLIGHT];
  int          return_requester [FLIGHT];
  int          return_edge [FLIGHT];
  int          return_bank [FLIGHT];
  logic [31:0] return_expected [FLIGHT];
  int          return_found [FLIGHT];

  int overflow = 0;

  // Icarus 13 crashes on a return from inside a loop, so the searches
  // below run to the end of their loops.
  task automatic follow_return(input int requester, input int bank, input logic [31:0] word);
    int index;
    index = -1;
    for (int candidate = FLIGHT - 1; candidate >= 0; candidate--) begin
      if (!return_used[candidate]) index = candidate;
    end
    if (index < 0) begin
      overflow++;
    end else begin
      return_used[index] = 1'b1;
      return_requester[index] = requester;
      return_edge[index] = edges;
      return_bank[index] = bank;
      return_expected[index] = word;
      return_found[index] = -1;
    end
  endtask

  task automatic follow(input int requester, input int bank, input int entry, input logic [31:0] expected,
                        input logic [65:0] pairs);
    int index;
    index = -1;
    for (int candidate = FLIGHT - 1; candidate >= 0; candidate--) begin
      if (!flight_used[candidate]) index = candidate;
    end
    if (index < 0) begin
      overflow++;
    end else begin
      flight_used[index] = 1'b1;
      flight_requester[index] = requester;
      flight_edge[index] = edges;
      flight_bank[index] = bank;
      flight_entry[index] = entry;
      flight_expected[index] = expected;
      flight_pairs[index] = pairs;
      flight_enable[index] = 3'b000;
      for (int pair = 0; pair < 3; pair++) flight_found[index][pair] = -1;
    end
  endtask

  // OPERAND VALUES
  logic [32*11-1:0]    previous_centre;
  logic [59:0]         previous_chroma;
  logic [29:0]         previous_merge;
  logic [31:0]         previous_window;
  logic [32*BANKS-1:0] previous_return;
  logic [1:0]          previous_position;
  logic [2:0]          previous_used;
  logic [5:0]          previous_requested;
  logic [35:0]         previous_entry;

  function automatic logic [31:0] operand_now(input int requester, input int entry, input bit previous);
    logic [31:0] result;
    case (requester)
      STATS:   result = previous ? previous_chroma[10 * entry +: 10] : stats_chroma[10 * entry +: 10];
      RETURN:  result = previous ? previous_merge : merge_data;
      default: result = previous ? previous_window : window_data;
    endcase
    return result;
  endfunction

  // Slot pair holding a front-end pattern: -1 if none, -2 if one holds it
  // but held it already at the edge before.
  function automatic int slot_holding(input logic [21:0] pattern);
    int result;
    result = -1;
    for (int pair = 15; pair >= 0; pair--) begin
      if (slot_centre[22 * pair +: 22] === pattern) begin
        if (previous_centre[22 * pair +: 22] !== pattern) begin
          result = pair;
        end else if (result < 0) begin
          result = -2;
        end
      end
    end
    return result;
  endfunction

  // MONITOR
  // Values are read at the falling edge, after the edge that loaded them.
  bit window_reading = 1'b0;
  bit monitor_on = 1'b0;
  logic [31:0] shadow [BANKS][256];

  int oldest [BANKS];

  task automatic check_flights();
    for (int index = 0; index < FLIGHT; index++) begin
      if (flight_used[index]) begin
        int requester;
        int age;
        requester = flight_requester[index];
        age = edges - flight_edge[index];
        if (requester == FRONT) begin
          if (age == 2) flight_enable[index] = slot_enable;
          for (int pair = 0; pair < 3; pair++) begin
            if (flight_found[index][pair] < 0 && slot_holding(flight_pairs[index][22 * pair +: 22]) >= 0) begin
              flight_found[index][pair] = edges;
            end
          end
          if (age == DEADLINE) begin
            int status [3];
            for (int pair = 0; pair < 3; pair++) begin
              if (!flight_enable[index][pair]) begin
                status[pair] = -1;
              end else if (flight_found[index][pair] >= 0) begin
                status[pair] = 0;
              end else if (slot_holding(flight_pairs[index][22 * pair +: 22]) == -2) begin
                status[pair] = 1;
              end else begin
                status[pair] = 2;
              end
            end

            // Pair 1 spans both word columns, so a column is judged by its
            // own pair where that was written. A lost pair 1 is laid to the
            // column whose own pair did not fail, or to both.
            for (int column = 0; column < 2; column++) begin
              int own;
              int other;
              int outcome;
              int latency;
              own = 2 * column;
              other = 2 - 2 * column;
              outcome = -1;
              latency = 0;
              if (status[own] >= 0) begin
                outcome = status[own];
                latency = flight_found[index][own] - flight_edge[index];
                if (status[own] == 0 && status[1] == 0 && flight_found[index][1] - flight_edge[index] > latency) begin
                  latency = flight_found[index][1] - flight_edge[index];
                end
              end else if (status[1] >= 0 && !(status[1] == 2 && status[other] == 2)) begin
                outcome = status[1];
                latency = flight_found[index][1] - flight_edge[index];
              end
              if (outcome >= 0) begin
                for (int row = 2; row < 4; row++) record(FRONT, (flight_bank[index] + 6 * column + row) % 16, outcome, latency);
              end
            end
            flight_used[index] = 1'b0;
          end
        end else begin
          if (flight_found[index][0] < 0 && operand_now(requester, flight_entry[index], 1'b0) === flight_expected[index] &&
              operand_now(requester, flight_entry[index], 1'b1) !== flight_expected[index]) begin
            flight_found[index][0] = edges;
          end
          if (age == DEADLINE) begin
            if (flight_found[index][0] >= 0) begin
              record(requester, flight_bank[index], 0, flight_found[index][0] - flight_edge[index]);
            end else if (operand_now(requester, flight_entry[index], 1'b0) === flight_expected[index]) begin
              record(requester, flight_bank[index], 1, 0);
            end else begin
              record(requester, flight_bank[index], 2, 0);
            end
            flight_used[index] = 1'b0;
          end
        end
      end
    end

    // A new word in RT goes to the oldest read of that word still waiting,
    // because a lane that reads one word twice in a row sees it change once.
    for (int bank = 0; bank < BANKS; bank++) oldest[bank] = -1;
    for (int index = 0; index < FLIGHT; index++) begin
      if (return_used[index] && return_found[index] < 0) begin
        int bank;
        bank = return_bank[index];
        if (return_word[32 * bank +: 32] === return_expected[index] &&
            previous_return[32 * bank +: 32] !== return_expected[index] &&
            (oldest[bank] < 0 || return_edge[index] < return_edge[oldest[bank]])) begin
          oldest[bank] = index;
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (oldest[bank] >= 0) begin
        int index;
        int requester;
        index = oldest[bank];
        requester = return_requester[index];
        return_found[index] = edges - return_edge[index];
        if (return_found[index] < return_min[requester][bank]) return_min[requester][bank] = return_found[index];
        if (return_found[index] > return_max[requester][bank]) return_max[requester][bank] = return_found[index];
      end
    end
    for (int index = 0; index < FLIGHT; index++) begin
      if (return_used[index] && edges - return_edge[index] == DEADLINE) return_used[index] = 1'b0;
    end
  endtask

  task automatic new_reads();
    logic [15:0] luma_read;
    luma_read = '0;

    // REQUESTS AT THIS EDGE
    for (int bank = 0; bank < BANKS; bank++) begin
      if (request_ce[bank] === 1'b1 && request_we[bank] === 1'b0) begin
        logic [7:0]  address;
        logic [31:0] word;
        address = request_addr[8 * bank +: 8];
        word = shadow[bank][address];
        if (window_reading) begin
          reads[WINDOW][bank]++;
          follow(WINDOW, bank, 0, word, '0);
          follow_return(WINDOW, bank, word);
        end else if (bank < 16) begin
          luma_read[bank] = 1'b1;
        end else begin
          int lane;
          int entry;
          logic [11:0] fields;
          lane = bank >= 19;
          entry = previous_position;
          fields = previous_entry[12 * entry +: 12];
          if (previous_used[entry] && !previous_requested[2 * entry + lane] &&
              fields[11:10] == 2'(bank - 16 - 3 * lane) && fields[9:2] == address) begin
            reads[STATS][bank]++;
            follow(STATS, bank, 2 * entry + lane, {22'd0, word[10 * fields[1:0] +: 10]}, '0);
            follow_return(STATS, bank, word);
          end else begin
            logic [29:0] merged;
            for (int lane_index = 0; lane_index < 3; lane_index++) begin
              merged[10 * lane_index +: 10] = merge_mask[lane_index] ? merge_data[10 * lane_index +: 10]
                                                                     : word[10 * lane_index +: 10];
            end
            reads[RETURN][bank]++;
            follow(RETURN, bank, 0, {2'd0, merged}, '0);
            follow_return(RETURN, bank, word);
          end
        end
      end
    end

    // FRONT-END READ
    // Six rows of two word columns lie in twelve consecutive banks (modulo
    // 16): row r of column c is in bank first + r + 6c. The centre sum of a
    // sample adds rows 2 and 3, and slot pair p takes samples 2p and 2p+1 of
    // the six (three per word).
    if (luma_read != '0) begin
      int first;
      first = -1;
      for (int start = 0; start < 16; start++) begin
        bit run;
        run = 1'b1;
        for (int offset = 0; offset < 12; offset++) run &= luma_read[(start + offset) % 16];
        if (run && $countones(luma_read) == 12) first = start;
      end
      if (first < 0) begin
        if (map_errors < 10) $display("edge %0d: front-end read of banks %016b is not twelve consecutive banks", edges, luma_read);
        map_errors++;
      end else begin
        logic [65:0] pairs;
        logic [5:0][10:0] centre;
        for (int position = 0; position < 6; position++) begin
          int column;
          logic [31:0] upper;
          logic [31:0] lower;
          column = position / 3;
          upper = shadow[(first + 6 * column + 2) % 16][request_addr[8 * ((first + 6 * column + 2) % 16) +: 8]];
          lower = shadow[(first + 6 * column + 3) % 16][request_addr[8 * ((first + 6 * column + 3) % 16) +: 8]];
          centre[position] = {1'b0, upper[10 * (position % 3) +: 10]} + {1'b0, lower[10 * (position % 3) +: 10]};
        end
        for (int pair = 0; pair < 3; pair++) pairs[22 * pair +: 22] = {centre[2 * pair + 1], centre[2 * pair]};
        follow(FRONT, first, 0, '0, pairs);
        for (int offset = 0; offset < 12; offset++) begin
          int bank;
          bank = (first + offset) % 16;
          reads[FRONT][bank]++;
          follow_return(FRONT, bank, shadow[bank][request_addr[8 * bank +: 8]]);
        end
      end
    end

    // WRITES AT THIS EDGE
    for (int bank = 0; bank < BANKS; bank++) begin
      if (request_ce[bank] === 1'b1 && request_we[bank] === 1'b1) begin
        shadow[bank][request_addr[8 * bank +: 8]] = request_wdata[32 * bank +: 32];
      end
    end
  endtask

  always @(posedge strobe) begin
    if (monitor_on) begin
      check_flights();
      new_reads();
    end
    previous_centre = slot_centre;
    previous_chroma = stats_chroma;
    previous_merge = merge_data;
    previous_window = window_data;
    previous_return = return_word;
    previous_position = stats_position;
    previous_used = stats_used;
    previous_requested = stats_requested;
    previous_entry = stats_entry;
  end

  function automatic bit all_checked();
    bit result;
    result = 1'b1;
    for (int requester = 0; requester < 4; requester++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (planned(requester, bank) && timed[requester][bank] + lost[requester][bank] == 0) result = 1'b0;
      end
    end
    return result;
  endfunction

  // CHANGE TIMES
  // Each change is timed in ps after the last rising edge at the clk port.
  // At zero delay every register changes at the edge itself.
  localparam int RQ = 0;
  localparam int SRAM = 1;
  localparam int RT = 2;
  localparam int OPERANDS = 3;
  localparam int PORTS = 4;

  real change_early [5][BANKS];
  real change_late [5][BANKS];

  initial begin
    for (int group = 0; group < 5; group++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        change_early[group][bank] = 1.0e6;
        change_late[group][bank] = -1.0;
      end
    end
  end

  task automatic note_change(input int group, input int bank);
    longint ticks;
    real    offset;
    if (monitor_on) begin
      ticks = longint'($realtime * 10000.0) - longint'(PERIOD * 5000.0);
      offset = (ticks % longint'(PERIOD * 10000.0)) / 10.0;
      if (offset < change_early[group][bank]) change_early[group][bank] = offset;
      if (offset > change_late[group][bank]) change_late[group][bank] = offset;
    end
  endtask

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_change
    always @(request_ce[bank], request_we[bank], request_addr[8 * bank +: 8], request_wdata[32 * bank +: 32]) note_change(RQ, bank);
    always @(sram_word[32 * bank +: 32]) note_change(SRAM, bank);
    always @(return_word[32 * bank +: 32]) note_change(RT, bank);
  end

  always @(slot_centre, slot_enable, stats_position, stats_used, stats_requested, stats_entry, stats_chroma, merge_data,
           merge_mask, window_data) begin
    note_change(OPERANDS, 0);
  end

  always @(reg_ack, reg_rdata, unit_ready, desc_ready, ret_ready, pred_valid, pred_data) note_change(PORTS, 0);

  // SEQUENCE
  // Each bank first gets a word of its own through the window and reads it
  // back. The case's traffic follows until a read of every planned bank and
  // requester has reached its operand register or was lost on the way.
  initial begin
    logic [31:0] data;

    repeat (4) @(posedge strobe);
    if (^sizes[1] === 1'bx || sizes[1] == 0 || sizes[1] > 64) begin
      $display("FAIL bank latency: no case of at most 64 descriptors in %s", folder);
      $finish;
    end
    rst_n = 1'b1;
    repeat (4) @(posedge strobe);
    monitor_on = 1'b1;

    for (int bank = 0; bank < BANKS; bank++) begin
      logic [7:0] address;
      address = 8'(37 * bank + 5);
      register_access(1'b1, 12'h006, 32'(bank), data);
      register_access(1'b1, {4'h1, address}, {8'(bank), 8'(~bank), address, 8'h5a}, data);
      window_reading = 1'b1;
      register_access(1'b0, {4'h1, address}, 'x, data);
      window_reading = 1'b0;
    end

    traffic = 1'b1;
    while (!all_checked() && edges < cycles) @(posedge strobe);
    traffic = 1'b0;
    repeat (DEADLINE + 1) @(posedge strobe);
    report();
    $finish;
  end

  // REPORT
  function automatic string span(input int low, input int high);
    string text;
    if (high < 0) begin
      text = "-";
    end else if (low == high) begin
      text = $sformatf("%0d", high);
    end else begin
      text = $sformatf("%0d-%0d", low, high);
    end
    return text;
  endfunction

  function automatic string times(input int group, input int bank);
    string text;
    if (change_late[group][bank] < 0.0) begin
      text = "-";
    end else begin
      text = $sformatf("%0.1f-%0.1f", change_early[group][bank], change_late[group][bank]);
    end
    return text;
  endfunction

  task automatic report();
    int latency;
    int failed;
    int missing;
    int lost_reads;
    int pairs;
    string faulty;
    bit late;
    real latest;
    string delays;

    $display("bank latency on %0d edges: %0d unit beats, %0d descriptors, %0d blocks predicted, %0d return beats",
             edges, unit_sent, descriptors_sent, predicted_blocks, return_total);
    $display("A front-end read is timed in the banks of its rows 2 and 3, whose centre sums the window slots keep.");
    $display("A read is not timed when its operand register held an equal value already (column equal).");
    $display("%-15s  %4s  %6s  %6s  %6s  %6s  %8s  %8s", "requester", "bank", "reads", "timed", "equal", "lost",
             "RQ to RT", "RQ to OP");
    latency = -1;
    failed = 0;
    missing = 0;
    lost_reads = 0;
    pairs = 0;
    faulty = "";
    for (int requester = 0; requester < 4; requester++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        string return_text;
        string operand_text;
        string note;
        if (!planned(requester, bank) && reads[requester][bank] == 0) begin
          if (requester == RETURN && bank >= 16) begin
            $display("%-15s  %4d  %6s  %6s  %6s  %6s  %8s  %8s  holds above rows only, which the return writer never writes",
                     requester_name[requester], bank, "-", "-", "-", "-", "-", "-");
          end
          continue;
        end
        return_text = span(return_min[requester][bank], return_max[requester][bank]);
        operand_text = span(operand_min[requester][bank], operand_max[requester][bank]);
        note = "";
        if (!planned(requester, bank)) begin
          note = "  not in the bank map";
          map_errors++;
        end
        if (timed[requester][bank] == 0) begin
          note = {note, $sformatf("  no timed read in %0d edges", edges)};
          missing++;
        end
        if (lost[requester][bank] > 0) begin
          note = {note, "  read data never reached the operand register"};
          lost_reads += lost[requester][bank];
        end
        if (timed[requester][bank] > 0) begin
          pairs++;
          if (latency < 0) latency = operand_max[requester][bank];
          if (operand_min[requester][bank] != latency || operand_max[requester][bank] != latency) begin
            note = {note, "  count differs from the first pair's"};
            failed++;
          end
        end
        if (note != "") faulty = {faulty, faulty == "" ? "" : ", ", $sformatf("%s %0d", requester_name[requester], bank)};
        $display("%-15s  %4d  %6d  %6d  %6d  %6d  %8s  %8s%s", requester_name[requester], bank, reads[requester][bank],
                 timed[requester][bank], unclear[requester][bank], lost[requester][bank], return_text, operand_text, note);
      end
    end
    if (overflow > 0) $display("%0d reads could not be followed, too many in flight", overflow);

    // BANKS
    // The cycles over every requester of the bank, and the change times
    // after the rising edge at the clk port.
    $display("");
    $display("%4s  %8s  %8s  %14s  %14s  %14s", "bank", "RQ to RT", "RQ to OP", "RQ changes ps", "SRAM out ps",
             "RT changes ps");
    for (int bank = 0; bank < BANKS; bank++) begin
      int return_low;
      int return_high;
      int operand_low;
      int operand_high;
      string note;
      return_low = 99;
      return_high = -1;
      operand_low = 99;
      operand_high = -1;
      for (int requester = 0; requester < 4; requester++) begin
        if (return_min[requester][bank] < return_low) return_low = return_min[requester][bank];
        if (return_max[requester][bank] > return_high) return_high = return_max[requester][bank];
        if (timed[requester][bank] > 0 && operand_min[requester][bank] < operand_low) operand_low = operand_min[requester][bank];
        if (timed[requester][bank] > 0 && operand_max[requester][bank] > operand_high) operand_high = operand_max[requester][bank];
      end
      note = "";
      if (operand_high < 0) begin
        note = "  no timed read";
      end else if (operand_low != latency || operand_high != latency) begin
        note = "  count differs";
      end
      if (lost[FRONT][bank] + lost[STATS][bank] + lost[RETURN][bank] + lost[WINDOW][bank] > 0) note = {note, "  reads lost"};
      $display("%4d  %8s  %8s  %14s  %14s  %14s%s", bank, span(return_low, return_high), span(operand_low, operand_high),
               times(RQ, bank), times(SRAM, bank), times(RT, bank), note);
    end

    // The bench reads every register at the strobe, so the last change must
    // come before it.
    late = 0;
    latest = -1.0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (change_late[RQ][bank] > latest) latest = change_late[RQ][bank];
      if (change_late[RT][bank] > latest) latest = change_late[RT][bank];
    end
    if (change_late[OPERANDS][0] > latest) latest = change_late[OPERANDS][0];
    if (change_late[PORTS][0] > latest) latest = change_late[PORTS][0];
    late = latest >= strobe_delay * 1000.0;
    delays = "zero";
    if (sdf_file != "") delays = {"SDF ", sdf_file};
    $display("");
    $display("delays: %s; operand registers change %s ps and output ports %s ps after the clock edge, strobe at %0.1f ps",
             delays, times(OPERANDS, 0), times(PORTS, 0), strobe_delay * 1000.0);
    if (failed || missing || lost_reads || map_errors || overflow || latency < 0 || latency > 4 || late) begin
      if (late) $display("a register or port changes %0.1f ps after the clock edge, at or after the strobe", latest);
      $display("FAIL bank latency: %0d reads lost, %0d pairs with another count, %0d without a timed read, %0d map errors, first count %0d, limit 4 (%s)",
               lost_reads, failed, missing, map_errors, latency, faulty);
    end else begin
      $display("PASS bank latency: %0d cycles from RQ to the operand register for all %0d requester and bank pairs, limit 4, the specification's 3",
               latency, pairs);
    end
  endtask

endmodule
