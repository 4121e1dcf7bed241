// ====================================================================
// tdec_walker.sv    three-cycle image walk of one channel
// ====================================================================

module tdec_walker
  import tdec_pkg::*;
#(
  parameter int RAS_DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [5:0]       depth,
  input  logic             head_valid,
  input  logic [59:0]      head_entry,
  output logic             head_pop,
  output logic [3:0]       mem_read,
  output logic [3:0][8:0]  mem_row,
  input  logic [3:0][31:0] mem_dout,
  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [2:0]       rec_cause,
  output logic [11:0]      rec_count,
  output logic [11:0]      rec_start,
  output logic [11:0]      rec_end,
  output logic             idle,
  output logic             synced,
  output logic             walk_error,
  output logic             window_fetch
);

  // ==================================================================
  // Constants
  // ==================================================================

  localparam logic [1:0]  MODE_UNSYNC = 2'd0;
  localparam logic [1:0]  MODE_WALK   = 2'd1;
  localparam logic [1:0]  MODE_STOP   = 2'd2;

  localparam logic [11:0] QUIET_LIMIT = 12'(WALK_LIMIT);
  localparam logic [11:0] COUNT_LAST  = 12'd4094;

  localparam int SOURCE_TARGET     = 0;
  localparam int SOURCE_TOP        = 1;
  localparam int SOURCE_PACKET     = 2;
  localparam int SOURCE_SEQUENTIAL = 3;

  // ==================================================================
  // Helpers
  // ==================================================================

  function automatic logic [7:0] first_set(input logic [7:0] bits);
    logic [7:0] lower;
    lower[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      lower[i] = lower[i-1] | bits[i-1];
    end
    return bits & ~lower;
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // ==================================================================
  // Loop and walk state
  // ==================================================================

  logic        read_q;
  logic        decode_q;
  logic        end_q;
  logic [1:0]  mode_q;

  logic [11:0] pc_q;
  logic [11:0] start_q;
  logic [11:0] count_q;
  logic [11:0] last_q;
  logic [11:0] quiet_q;

  logic        current_valid_q;
  logic [4:0]  current_remaining_q;
  logic [30:0] current_map_q;
  logic        current_has_address_q;
  logic [11:0] current_offset_q;
  logic        current_in_image_q;
  logic        current_discon_q;
  logic        current_irreport_q;
  logic [5:0]  current_irdepth_q;

  logic        pending_valid_q;
  logic [59:0] pending_entry_q;

  logic        rec_valid_q;
  logic        walk_error_q;

  logic [12:0] stack_top;
  logic [5:0]  stack_held;

  // ==================================================================
  // Pending and head entry fields
  // ==================================================================

  logic [1:0]  pending_kind;
  logic [11:0] pending_offset;
  logic        pending_in_image;
  logic [1:0]  head_kind;

  assign pending_kind     = pending_entry_q[ENTRY_KIND_LO +: 2];
  assign pending_offset   = pending_entry_q[ENTRY_OFFSET_LO +: OFFSET_W];
  assign pending_in_image = pending_entry_q[ENTRY_IN_IMAGE];
  assign head_kind        = head_entry[ENTRY_KIND_LO +: 2];

  // ==================================================================
  // Window context, built while the macros read
  // ==================================================================

  logic        stop_armed;
  logic [12:0] stop_distance;
  logic [7:0]  stop_position;
  logic [7:0]  bit_valid;
  logic [7:0]  bit_zero;
  logic [7:0]  bit_last;
  logic [7:0]  branch_end_select;
  logic        allowed;
  logic        reported;
  logic        predicted;
  logic [7:0]  count_full_position;
  logic [9:1]  beyond_position;
  logic [12:0] window_base;

  assign window_base   = {1'b0, pc_q[11:1], 1'b0};
  assign stop_armed    = current_has_address_q && (current_remaining_q == 5'd0) && !current_discon_q && current_in_image_q;
  assign stop_distance = {1'b0, current_offset_q} - window_base;

  for (genvar i = 0; i < 8; i++) begin : g_context
    assign stop_position[i]       = stop_armed && (stop_distance == 13'(i));
    assign bit_valid[i]           = current_remaining_q > 5'(i);
    assign bit_zero[i]            = bit_valid[i] && !current_map_q[i];
    assign bit_last[i]            = current_remaining_q == 5'(i + 1);
    assign count_full_position[i] = count_q == (COUNT_LAST - 12'(i));
  end

  for (genvar p = 1; p < 10; p++) begin : g_beyond
    assign beyond_position[p] = (window_base + 13'(p)) >= 13'd4096;
  end

  assign branch_end_select = first_set(bit_zero | bit_last);
  assign allowed           = current_has_address_q && (current_remaining_q == 5'd0) && current_discon_q;
  assign reported          = allowed && current_irreport_q && (stack_held == current_irdepth_q);
  assign predicted         = (stack_held != 6'd0) && !reported;

  logic        read_clk;
  logic [7:0]  context_stop_q;
  logic        context_no_bits_q;
  logic [7:0]  context_branch_end_q;
  logic        context_taken_q;
  logic        context_branch_retire_q;
  logic        context_predicted_q;
  logic        context_return_error_q;
  logic        context_indirect_error_q;
  logic        context_nonempty_q;
  logic [7:0]  context_count_full_q;
  logic [9:1]  context_beyond_q;

  tdec_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    context_stop_q           <= stop_position;
    context_no_bits_q        <= current_remaining_q == 5'd0;
    context_branch_end_q     <= branch_end_select;
    context_taken_q          <= |(branch_end_select & bit_zero);
    context_branch_retire_q  <= |(branch_end_select & bit_last) && !current_has_address_q;
    context_predicted_q      <= predicted;
    context_return_error_q   <= predicted ? stack_top[12] : !(allowed && current_in_image_q);
    context_indirect_error_q <= !(allowed && current_in_image_q);
    context_nonempty_q       <= stack_held != 6'd0;
    context_count_full_q     <= count_full_position;
    context_beyond_q         <= beyond_position;
  end

  // ==================================================================
  // Read data
  // ==================================================================

  // Word i of the window comes from macro (w + i) mod 4, so the words
  // are put in window order before they are registered.
  logic [127:0] window_data;
  logic [127:0] window_data_q;

  for (genvar i = 0; i < 4; i++) begin : g_rotate
    assign window_data[32*i +: 32] = mem_dout[2'(pc_q[2:1] + 2'(i))];
  end

  always_ff @(posedge read_clk) begin
    window_data_q <= window_data;
  end

  // ==================================================================
  // Instruction classes at each halfword
  // ==================================================================

  logic [8:0][15:0] half;
  logic [7:0]       is_wide;
  logic [7:0]       is_branch;
  logic [7:0]       is_jump;
  logic [7:0]       is_return;
  logic [7:0]       is_indirect;
  logic [7:0]       is_call;
  logic [7:0]       target_out;
  logic [7:0][11:0] target;

  assign half = {16'd0, window_data_q};

  for (genvar j = 0; j < 8; j++) begin : g_position
    logic [31:0] word;
    logic [6:0]  opcode;
    logic        rd_zero;
    logic        rd_link;
    logic        rs1_link;
    logic        op_branch;
    logic        op_jal;
    logic        op_jalr;
    logic        op_xret;
    logic        quadrant1;
    logic        quadrant2;
    logic [2:0]  funct3;
    logic        c_branch;
    logic        c_j;
    logic        c_jal;
    logic        c_register;
    logic        c_jr;
    logic        c_jalr;
    logic [12:0] imm_b;
    logic [12:0] imm_j;
    logic [12:0] imm_cb;
    logic [12:0] imm_cj;
    logic [12:0] imm;
    logic [7:0]  jal_upper;
    logic        jal_far;
    logic [12:0] position;
    logic [12:0] sum;

    assign word     = {half[j+1], half[j]};
    assign opcode   = word[6:0];
    assign rd_zero  = word[11:7] == 5'd0;
    assign rd_link  = (word[11:7] == 5'd1) || (word[11:7] == 5'd5);
    assign rs1_link = (word[19:15] == 5'd1) || (word[19:15] == 5'd5);

    // 32-bit encodings
    assign op_branch = opcode == 7'b1100011;
    assign op_jal    = opcode == 7'b1101111;
    assign op_jalr   = opcode == 7'b1100111;
    assign op_xret   = (word == 32'h3020_0073) || (word == 32'h1020_0073);

    // 16-bit encodings
    assign quadrant1  = word[1:0] == 2'b01;
    assign quadrant2  = word[1:0] == 2'b10;
    assign funct3     = word[15:13];
    assign c_branch   = quadrant1 && (funct3[2:1] == 2'b11);
    assign c_j        = quadrant1 && (funct3 == 3'b101);
    assign c_jal      = quadrant1 && (funct3 == 3'b001);
    assign c_register = quadrant2 && (funct3 == 3'b100) && (word[6:2] == 5'd0) && !rd_zero;
    assign c_jr       = c_register && !word[12];
    assign c_jalr     = c_register && word[12];

    // Classes
    assign is_wide[j]     = word[1:0] == 2'b11;
    assign is_branch[j]   = is_wide[j] ? op_branch : c_branch;
    assign is_jump[j]     = is_wide[j] ? op_jal : (c_j || c_jal);
    assign is_return[j]   = is_wide[j] ? (op_jalr && rd_zero && rs1_link) : (c_jr && rd_link);
    assign is_indirect[j] = is_wide[j] ? ((op_jalr && !(rd_zero && rs1_link)) || op_xret) : (c_jalr || (c_jr && !rd_link));
    assign is_call[j]     = is_wide[j] ? ((op_jal || op_jalr) && rd_link) : (c_jal || c_jalr);

    // Offsets in halfwords, sign-extended to 13 bits
    assign imm_b  = {word[31], word[31], word[7], word[30:25], word[11:8]};
    assign imm_j  = {word[13], word[12], word[20], word[30:21]};
    assign imm_cb = {{6{word[12]}}, word[6:5], word[2], word[11:10], word[4:3]};
    assign imm_cj = {{3{word[12]}}, word[8], word[10:9], word[6], word[7], word[2], word[11], word[5:3]};
    assign imm    = is_wide[j] ? (op_jal ? imm_j : imm_b) : (c_branch ? imm_cb : imm_cj);

    // A jal that moves 8 KB or more always leaves the image, whatever
    // the 13-bit sum says, because its upper offset bits are not added.
    assign jal_upper = {word[31], word[19:13]};
    assign jal_far   = (jal_upper != 8'h00) && (jal_upper != 8'hFF);

    assign position      = window_base + 13'(j);
    assign sum           = position + imm;
    assign target[j]     = sum[11:0];
    assign target_out[j] = sum[12] || (is_wide[j] && op_jal && jal_far);
  end

  // ==================================================================
  // Window end
  // ==================================================================

  logic [7:0]      starts;
  logic            misfit_last;
  logic [7:0]      walkable;
  logic [7:0]      branch_start;
  logic [7:0][2:0] branch_before;
  logic [7:0][2:0] index_before;
  logic [7:0]      crossing;
  logic [7:0]      beyond_next;
  logic [7:0]      branch_end;
  logic [7:0]      branch_taken;
  logic [7:0]      count_full;
  logic [7:0]      plain;
  logic [7:0]      class_error;
  logic [7:0]      error;
  logic [7:0]      decoded;
  logic [7:0]      transfer;
  logic [7:0]      block_end;
  logic [7:0]      last_whole;
  logic [7:0]      window_end;
  logic [7:0]      first_end;

  // Instruction boundaries
  always_comb begin
    logic open;
    open      = !pc_q[0];
    starts[0] = open;
    open      = pc_q[0] || !(open && is_wide[0]);
    starts[1] = open;
    for (int j = 2; j < 8; j++) begin
      open      = !(open && is_wide[j-1]);
      starts[j] = open;
    end
  end

  // A 32-bit instruction at the last halfword is left to the next
  // window, also where it is the stop point or leaves the image.
  assign misfit_last = is_wide[7];
  assign walkable    = {starts[7] && !misfit_last, starts[6:0]};

  assign branch_start = walkable & is_branch;

  for (genvar j = 0; j < 8; j++) begin : g_end
    assign branch_before[j] = 3'(count_ones(branch_start & 8'((1 << j) - 1)));
    assign index_before[j]  = 3'(count_ones(starts & 8'((1 << j) - 1)));

    assign crossing[j]    = is_wide[j] && context_beyond_q[j+1];
    assign beyond_next[j] = is_wide[j] ? context_beyond_q[j+2] : context_beyond_q[j+1];
    assign branch_end[j]   = is_branch[j] && context_branch_end_q[branch_before[j]];
    assign branch_taken[j] = branch_end[j] && context_taken_q;
    assign count_full[j]   = context_count_full_q[index_before[j]];
    assign plain[j]        = !(is_branch[j] || is_jump[j] || is_return[j] || is_indirect[j]);

    assign class_error[j] = crossing[j]
                         || (is_branch[j] && (context_no_bits_q || (branch_taken[j] ? target_out[j] : beyond_next[j])))
                         || (is_jump[j] && target_out[j])
                         || (is_return[j] && context_return_error_q)
                         || (is_indirect[j] && context_indirect_error_q)
                         || (plain[j] && beyond_next[j]);

    assign error[j]     = !context_stop_q[j] && class_error[j];
    assign decoded[j]   = !context_stop_q[j] && !error[j];
    assign transfer[j]  = branch_taken[j] || is_jump[j] || is_return[j] || is_indirect[j];
    assign block_end[j] = context_stop_q[j] || (decoded[j] && (transfer[j] || count_full[j]));
  end

  // Last instruction wholly in the window
  assign last_whole[7]   = 1'b1;
  assign last_whole[6]   = is_wide[6] || misfit_last;
  assign last_whole[5]   = is_wide[5] && misfit_last;
  assign last_whole[4:0] = 5'd0;

  assign window_end = walkable & (error | block_end | branch_end | last_whole);
  assign first_end  = first_set(window_end);

  // ==================================================================
  // Window outcome
  // ==================================================================

  logic            end_error_d;
  logic            end_stop_d;
  logic            end_block_d;
  logic [2:0]      end_cause_d;
  logic            end_retire_d;
  logic            end_push_d;
  logic            end_pop_d;
  logic [3:0]      end_source_d;
  logic [3:0]      end_consumed_d;
  logic [3:0]      end_walked_d;
  logic [3:0]      end_delta_d;
  logic [2:0]      end_index_d;
  logic [7:0][2:0] cause;
  logic [7:0][3:0] source;
  logic [7:0]      retire;

  for (genvar j = 0; j < 8; j++) begin : g_outcome
    always_comb begin
      if (error[j]) begin
        cause[j] = CAUSE_ERROR;
      end else if (context_stop_q[j]) begin
        cause[j] = CAUSE_SYNC;
      end else if (branch_taken[j]) begin
        cause[j] = CAUSE_BRANCH;
      end else if (is_jump[j]) begin
        cause[j] = CAUSE_JUMP;
      end else if (is_return[j]) begin
        cause[j] = CAUSE_RETURN;
      end else if (is_indirect[j]) begin
        cause[j] = CAUSE_INDIRECT;
      end else begin
        cause[j] = CAUSE_COUNT;
      end
    end

    assign source[j][SOURCE_TARGET]     = decoded[j] && (branch_taken[j] || is_jump[j]);
    assign source[j][SOURCE_TOP]        = decoded[j] && is_return[j] && context_predicted_q;
    assign source[j][SOURCE_PACKET]     = decoded[j] && (is_indirect[j] || (is_return[j] && !context_predicted_q));
    assign source[j][SOURCE_SEQUENTIAL] = !(source[j][SOURCE_TARGET] || source[j][SOURCE_TOP] || source[j][SOURCE_PACKET]);

    assign retire[j] = context_stop_q[j]
                    || (decoded[j] && (is_indirect[j] || (is_return[j] && !context_predicted_q)))
                    || (decoded[j] && branch_end[j] && context_branch_retire_q);
  end

  always_comb begin
    end_cause_d    = 3'd0;
    end_source_d   = 4'd0;
    end_consumed_d = 4'd0;
    end_walked_d   = 4'd0;
    end_delta_d    = 4'd0;
    end_index_d    = 3'd0;
    for (int j = 0; j < 8; j++) begin
      end_cause_d    = end_cause_d | ({3{first_end[j]}} & cause[j]);
      end_source_d   = end_source_d | ({4{first_end[j]}} & source[j]);
      end_consumed_d = end_consumed_d | ({4{first_end[j]}} & ({1'b0, branch_before[j]} + {3'd0, decoded[j] && is_branch[j]}));
      end_walked_d   = end_walked_d | ({4{first_end[j]}} & ({1'b0, index_before[j]} + {3'd0, !error[j]}));
      end_delta_d    = end_delta_d | ({4{first_end[j]}} & (4'(j) + (is_wide[j] ? 4'd2 : 4'd1)));
      end_index_d    = end_index_d | ({3{first_end[j]}} & 3'(j));
    end
  end

  assign end_error_d  = |(first_end & error);
  assign end_stop_d   = |(first_end & context_stop_q);
  assign end_block_d  = |(first_end & block_end);
  assign end_retire_d = |(first_end & retire);
  assign end_push_d   = |(first_end & decoded & is_call);
  assign end_pop_d    = |(first_end & decoded & is_return) && context_nonempty_q;

  logic            decode_clk;
  logic [7:0]      end_onehot_q;
  logic            end_error_q;
  logic            end_stop_q;
  logic            end_block_q;
  logic [2:0]      end_cause_q;
  logic            end_retire_q;
  logic            end_push_q;
  logic            end_pop_q;
  logic [3:0]      end_source_q;
  logic [3:0]      end_consumed_q;
  logic [3:0]      end_walked_q;
  logic [3:0]      end_delta_q;
  logic [2:0]      end_index_q;
  logic [7:0][11:0] target_q;

  tdec_clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (decode_q),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    end_onehot_q   <= first_end;
    end_error_q    <= end_error_d;
    end_stop_q     <= end_stop_d;
    end_block_q    <= end_block_d;
    end_cause_q    <= end_cause_d;
    end_retire_q   <= end_retire_d;
    end_push_q     <= end_push_d;
    end_pop_q      <= end_pop_d;
    end_source_q   <= end_source_d;
    end_consumed_q <= end_consumed_d;
    end_walked_q   <= end_walked_d;
    end_delta_q    <= end_delta_d;
    end_index_q    <= end_index_d;
    target_q       <= target;
  end

  // ==================================================================
  // Next address
  // ==================================================================

  logic [11:0] end_address;
  logic [12:0] sequential_next;
  logic [11:0] target_pick;
  logic [11:0] window_next;
  logic [11:0] walked_count;

  assign end_address     = window_base[11:0] + {9'd0, end_index_q};
  assign sequential_next = window_base + {9'd0, end_delta_q};
  assign walked_count    = count_q + {8'd0, end_walked_q};

  always_comb begin
    target_pick = 12'd0;
    for (int j = 0; j < 8; j++) begin
      target_pick = target_pick | ({12{end_onehot_q[j]}} & target_q[j]);
    end
  end

  assign window_next = ({12{end_source_q[SOURCE_TARGET]}} & target_pick)
                     | ({12{end_source_q[SOURCE_TOP]}} & stack_top[11:0])
                     | ({12{end_source_q[SOURCE_PACKET]}} & current_offset_q)
                     | ({12{end_source_q[SOURCE_SEQUENTIAL]}} & sequential_next[11:0]);

  // ==================================================================
  // Step
  // ==================================================================

  // A step is taken at the end of each window, and in every cycle with
  // no window in flight.
  logic        deciding;
  logic [1:0]  base_mode;
  logic        base_current;
  logic [11:0] base_pc;
  logic [11:0] base_start;
  logic [11:0] base_count;
  logic        base_count_nonzero;
  logic [11:0] base_last;
  logic [11:0] base_quiet;
  logic        window_record;

  assign deciding = enable && (end_q || !(read_q || decode_q));

  always_comb begin
    if (end_q) begin
      base_current       = !end_error_q && !end_retire_q;
      base_pc            = end_stop_q ? end_address : window_next;
      base_start         = end_block_q ? base_pc : start_q;
      base_count         = end_block_q ? 12'd0 : walked_count;
      base_count_nonzero = !end_block_q && ((count_q != 12'd0) || (end_walked_q != 4'd0));
      base_last          = end_address;
      base_quiet         = ((end_consumed_q != 4'd0) || end_retire_q) ? 12'd0 : quiet_q + 12'd1;
      window_record      = end_error_q || end_block_q;
      if (end_error_q) begin
        base_mode = MODE_UNSYNC;
      end else if (end_stop_q) begin
        base_mode = MODE_STOP;
      end else begin
        base_mode = MODE_WALK;
      end
    end else begin
      base_current       = current_valid_q;
      base_pc            = pc_q;
      base_start         = start_q;
      base_count         = count_q;
      base_count_nonzero = count_q != 12'd0;
      base_last          = last_q;
      base_quiet         = quiet_q;
      window_record      = 1'b0;
      base_mode          = mode_q;
    end
  end

  // Entries taken without a window. At the end of a window only those
  // that give no record of their own are taken, the rest wait a cycle.
  logic pending_branch;
  logic pending_sync;
  logic benign;
  logic take_entry;
  logic entry_sync;
  logic entry_load;
  logic entry_error;
  logic entry_walk_error;
  logic entry_sync_record;
  logic limit_error;
  logic quiet_block;

  assign pending_branch    = pending_kind == KIND_BRANCH;
  assign pending_sync      = pending_kind == KIND_SYNC;
  assign benign            = (pending_branch && (base_mode == MODE_WALK)) || (pending_sync && pending_in_image);
  assign take_entry        = pending_valid_q && !base_current && !(end_q && (end_error_q || !benign));
  assign entry_sync        = take_entry && pending_sync && pending_in_image;
  assign entry_load        = take_entry && pending_branch && (base_mode == MODE_WALK);
  assign entry_error       = take_entry && (base_mode != MODE_UNSYNC) && !entry_sync && !entry_load;
  assign entry_walk_error  = take_entry && ((pending_sync && !pending_in_image) || (pending_branch && (base_mode == MODE_STOP)));
  assign entry_sync_record = entry_sync && (base_mode == MODE_WALK) && base_count_nonzero;

  // The window that follows 2,048 windows without progress is not
  // fetched, and the error is found at its first instruction a cycle later.
  assign limit_error = !end_q && (mode_q == MODE_WALK) && current_valid_q && (quiet_q == QUIET_LIMIT);
  assign quiet_block = end_q && (quiet_q == QUIET_LIMIT - 12'd1) && (end_consumed_q == 4'd0) && !end_retire_q;

  logic need_record;
  logic stall;
  logic advance;
  logic head_to_current;
  logic [1:0] final_mode;
  logic final_current;
  logic issue;

  assign need_record     = window_record || entry_sync_record || entry_error || limit_error;
  assign stall           = need_record && rec_valid_q && !rec_ready;
  assign advance         = deciding && !stall;
  assign head_to_current = entry_sync && head_valid && (head_kind == KIND_BRANCH);

  always_comb begin
    final_mode    = base_mode;
    final_current = base_current;
    if (entry_sync) begin
      final_mode    = MODE_WALK;
      final_current = head_to_current;
    end else if (entry_load) begin
      final_current = 1'b1;
    end else if (entry_error || limit_error) begin
      final_mode    = MODE_UNSYNC;
      final_current = 1'b0;
    end
  end

  assign issue = advance && (final_mode == MODE_WALK) && final_current && !quiet_block && !limit_error;

  // ==================================================================
  // Loop and mode registers
  // ==================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_q          <= 1'b0;
      decode_q        <= 1'b0;
      end_q           <= 1'b0;
      mode_q          <= MODE_UNSYNC;
      current_valid_q <= 1'b0;
      walk_error_q    <= 1'b0;
    end else begin
      read_q       <= issue;
      decode_q     <= enable && read_q;
      end_q        <= enable && (decode_q || (end_q && stall));
      walk_error_q <= advance && ((end_q && end_error_q) || entry_walk_error || limit_error);
      if (!enable) begin
        mode_q          <= MODE_UNSYNC;
        current_valid_q <= 1'b0;
      end else if (advance) begin
        mode_q          <= final_mode;
        current_valid_q <= final_current;
      end
    end
  end

  // ==================================================================
  // Walk state
  // ==================================================================

  logic walk_load;
  logic walk_clk;

  assign walk_load = (advance && (end_q || entry_sync)) || !rst_sync_n;

  tdec_clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  // pc is reset so that the macro rows are known from reset on
  always_ff @(posedge walk_clk) begin
    if (!rst_sync_n) begin
      pc_q <= 12'd0;
    end else if (entry_sync) begin
      pc_q <= pending_offset;
    end else begin
      pc_q <= base_pc;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (entry_sync) begin
      start_q <= pending_offset;
      count_q <= 12'd0;
      quiet_q <= 12'd0;
    end else begin
      start_q <= base_start;
      count_q <= base_count;
      quiet_q <= base_quiet;
    end
    last_q <= base_last;
  end

  // ==================================================================
  // Current entry
  // ==================================================================

  logic        current_shift;
  logic        current_load;
  logic        current_clk;
  logic [59:0] incoming;

  assign current_shift = end_q && base_current;
  assign current_load  = advance && (current_shift || entry_load || head_to_current);
  assign incoming      = head_to_current ? head_entry : pending_entry_q;

  tdec_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  // The map stays right-aligned, so the k-th branch of a window always
  // takes map bit k.
  always_ff @(posedge current_clk) begin
    if (current_shift) begin
      current_map_q       <= current_map_q >> end_consumed_q;
      current_remaining_q <= current_remaining_q - {1'b0, end_consumed_q};
    end else begin
      current_map_q         <= incoming[ENTRY_MAP_LO +: MAP_W];
      current_remaining_q   <= incoming[ENTRY_BRANCHES_LO +: BRANCHES_W];
      current_has_address_q <= incoming[ENTRY_HAS_ADDR];
      current_offset_q      <= incoming[ENTRY_OFFSET_LO +: OFFSET_W];
      current_in_image_q    <= incoming[ENTRY_IN_IMAGE];
      current_discon_q      <= incoming[ENTRY_DISCON];
      current_irreport_q    <= incoming[ENTRY_IRREPORT];
      current_irdepth_q     <= incoming[ENTRY_IRDEPTH_LO +: DEPTH_W];
    end
  end

  // ==================================================================
  // Pending entry
  // ==================================================================

  logic pending_consume;
  logic pending_load;
  logic pending_clk;

  assign pending_consume = advance && take_entry;
  assign pending_load    = enable && head_valid && (!pending_valid_q || pending_consume) && !(advance && head_to_current);
  assign head_pop        = pending_load || (advance && head_to_current);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_valid_q <= 1'b0;
    end else if (!enable) begin
      pending_valid_q <= 1'b0;
    end else if (pending_load) begin
      pending_valid_q <= 1'b1;
    end else if (pending_consume) begin
      pending_valid_q <= 1'b0;
    end
  end

  tdec_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_entry_q <= head_entry;
  end

  // ==================================================================
  // Record
  // ==================================================================

  logic        rec_emit;
  logic        record_clk;
  logic [2:0]  record_cause;
  logic [11:0] record_start;
  logic [11:0] record_end;
  logic [11:0] record_count;
  logic [2:0]  rec_cause_q;
  logic [11:0] rec_count_q;
  logic [11:0] rec_start_q;
  logic [11:0] rec_end_q;

  assign rec_emit = advance && need_record;

  always_comb begin
    if (window_record) begin
      record_cause = end_cause_q;
      record_start = start_q;
      record_end   = end_address;
      record_count = walked_count;
    end else if (entry_sync_record) begin
      record_cause = CAUSE_SYNC;
      record_start = base_start;
      record_end   = base_last;
      record_count = base_count;
    end else begin
      record_cause = CAUSE_ERROR;
      record_start = base_start;
      record_end   = base_pc;
      record_count = base_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rec_valid_q <= 1'b0;
    end else if (rec_emit) begin
      rec_valid_q <= 1'b1;
    end else if (rec_ready) begin
      rec_valid_q <= 1'b0;
    end
  end

  tdec_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (rec_emit),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_cause_q <= record_cause;
    rec_count_q <= record_count;
    rec_start_q <= record_start;
    rec_end_q   <= record_end;
  end

  // ==================================================================
  // Return stack
  // ==================================================================

  tdec_return_stack #(
    .RAS_DEPTH (RAS_DEPTH)
  ) u_stack (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .depth      (depth),
    .clear      ((advance && entry_sync) || !enable),
    .push       (advance && end_q && end_push_q),
    .pop        (advance && end_q && end_pop_q),
    .push_entry (sequential_next),
    .top_entry  (stack_top),
    .held       (stack_held)
  );

  // ==================================================================
  // Fetch
  // ==================================================================

  // Rows are driven whether or not the macros read, only the selects
  // carry the decision, to keep it off the row path.
  logic [10:0] fetch_word;
  logic [8:0]  row_low;
  logic [8:0]  row_high;
  logic [3:0]  row_wrap;

  always_comb begin
    if (entry_sync) begin
      fetch_word = pending_offset[11:1];
    end else if (end_q) begin
      fetch_word = window_next[11:1];
    end else begin
      fetch_word = pc_q[11:1];
    end
  end

  assign row_low    = fetch_word[10:2];
  assign row_high   = fetch_word[10:2] + 9'd1;
  assign row_wrap   = {1'b0, &fetch_word[1:0], fetch_word[1], |fetch_word[1:0]};

  for (genvar k = 0; k < 4; k++) begin : g_row
    assign mem_row[k]  = row_wrap[k] ? row_high : row_low;
    assign mem_read[k] = issue;
  end

  // ==================================================================
  // Outputs
  // ==================================================================

  assign rec_valid    = rec_valid_q;
  assign rec_cause    = rec_cause_q;
  assign rec_count    = rec_count_q;
  assign rec_start    = rec_start_q;
  assign rec_end      = rec_end_q;
  assign idle         = !enable && !read_q;
  assign synced       = mode_q != MODE_UNSYNC;
  assign walk_error   = walk_error_q;
  assign window_fetch = read_q;

endmodule
