// ====================================================================
// tdec_unpacker.sv    trace word aligner and packet field extraction
// ====================================================================

module tdec_unpacker
  import tdec_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                rst_async_n,
  input  logic                scan_en,
  input  logic                enable,
  input  logic [BASE_W-1:0]   base,

  input  logic                trc_valid,
  output logic                trc_ready,
  input  logic [31:0]         trc_data,
  input  logic                trc_sync,

  output logic                entry_valid,
  input  logic                entry_ready,
  output logic [ENTRY_W-1:0]  entry,
  output logic                fmt_error
);

  // ==================================================================
  // Word buffer
  // ==================================================================

  typedef enum logic [1:0] {
    DISCARD = 2'd0,
    HEADER  = 2'd1,
    TAIL    = 2'd2,
    PADDING = 2'd3
  } state_t;

  typedef enum logic [2:0] {
    TAG_MAP     = 3'd0,
    TAG_FULLMAP = 3'd1,
    TAG_TAIL    = 3'd2,
    TAG_ADDRESS = 3'd3,
    TAG_SYNC    = 3'd4,
    TAG_ERROR   = 3'd5
  } tag_t;

  logic [2:0][31:0] word;
  logic [2:0]       word_sync;
  logic [1:0]       count;
  logic [4:0]       ptr;
  state_t           state;
  logic [1:0]       boundaries_left;

  logic             accept;
  logic [1:0]       drop;
  logic [1:0]       remaining;
  logic [1:0]       count_next;
  logic [4:0]       ptr_next;
  state_t           state_next;
  logic [1:0]       boundaries_next;
  logic             emit;
  tag_t             emit_tag;
  logic             stage_free;

  assign accept     = trc_valid & trc_ready & enable;
  assign remaining  = count - drop;
  assign count_next = remaining + {1'b0, accept};

  // Slot i takes the word drop places above it, or the incoming word
  // once it runs past the words held. Slots at or above count hold
  // stale data and are never read.
  logic [2:0][31:0] word_next;
  logic [2:0]       word_sync_next;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      word_next[i]      = trc_data;
      word_sync_next[i] = trc_sync;
      for (int j = i; j < 3; j++) begin
        if (int'(drop) == j - i && j < int'(count)) begin
          word_next[i]      = word[j];
          word_sync_next[i] = word_sync[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    word      <= word_next;
    word_sync <= word_sync_next;
  end

  // Emptied while the channel is disabled
  always_ff @(posedge clk) begin
    if (!rst_sync_n || !enable) begin
      count           <= 2'd0;
      ptr             <= 5'd0;
      state           <= DISCARD;
      boundaries_left <= 2'd0;
    end else begin
      count           <= count_next;
      ptr             <= ptr_next;
      state           <= state_next;
      boundaries_left <= boundaries_next;
    end
  end

  // Room for a word whatever the aligner does next cycle. A word is
  // taken only below three words held, so the buffer fills only when
  // nothing is dropped.
  logic full_next;

  assign full_next = drop == 2'd0 && (count == 2'd3 || (count == 2'd2 && accept));

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      trc_ready <= 1'b0;
    end else begin
      trc_ready <= !enable || !full_next;
    end
  end

  // ==================================================================
  // Aligner
  // ==================================================================

  logic [95:0] joined;
  logic [40:0] window;
  logic [6:0]  held;
  logic        header_held;
  logic        at_sync;
  logic        sync_near;
  logic        sync_far;

  assign joined  = {word[2], word[1], word[0]};
  assign window  = 41'(joined >> ptr);

  assign held        = {count, 5'd0} - {2'd0, ptr};
  assign header_held = held >= 7'd7;
  assign at_sync     = count != 2'd0 && ptr == 5'd0 && word_sync[0];
  assign sync_near   = count >= 2'd2 && word_sync[1];
  assign sync_far    = count == 2'd3 && word_sync[2];

  // Header fields
  logic [1:0] format;
  logic [4:0] branches;
  logic       full_map;
  logic [4:0] map_length;

  assign format     = window[1:0];
  assign branches   = window[6:2];
  assign full_map   = branches == 5'd0;
  assign map_length = full_map ? 5'd31 : branches;

  // Branch packet head, 7 + map_length bits. The word limits are
  // compared against the map length alone so that no adder follows
  // the header bits on the way to the buffer controls.
  logic signed [7:0] limit_near;
  logic signed [7:0] limit_far;
  logic signed [7:0] map_signed;
  logic              past_near;
  logic              reach_near;
  logic              past_far;
  logic              reach_far;
  logic              map_cut_near;
  logic              map_cut_far;
  logic              map_enough;
  logic [1:0]        map_drop;
  logic [4:0]        map_ptr;

  assign limit_near = 8'sd25 - $signed({3'd0, ptr});
  assign limit_far  = 8'sd57 - $signed({3'd0, ptr});
  assign map_signed = $signed({3'd0, map_length});

  assign past_near  = map_signed > limit_near;
  assign reach_near = map_signed >= limit_near;
  assign past_far   = map_signed > limit_far;
  assign reach_far  = map_signed >= limit_far;

  assign map_cut_near = sync_near && past_near;
  assign map_cut_far  = sync_far && past_far;

  always_comb begin
    case (count)
      2'd1:    map_enough = !past_near;
      2'd2:    map_enough = !past_far;
      2'd3:    map_enough = 1'b1;
      default: map_enough = 1'b0;
    endcase
  end

  assign map_drop = reach_far ? 2'd2 : {1'b0, reach_near};
  assign map_ptr  = ptr + 5'd7 + map_length;

  // Fixed lengths: address 41, sync 35, branch packet tail 39 bits.
  // All of them pass the next word boundary. Each length is worked
  // out from the pointer alone and picked by the header afterwards.
  typedef struct packed {
    logic       cut_far;
    logic       enough;
    logic [1:0] drop;
    logic [4:0] ptr;
  } step_t;

  function automatic step_t fixed_step(input logic [4:0] start, input logic [1:0] words, input logic [6:0] length);
    logic [6:0] last;
    last                = {2'd0, start} + length;
    fixed_step.cut_far  = last > 7'd64;
    fixed_step.enough   = last <= {words, 5'd0};
    fixed_step.drop     = last[6:5];
    fixed_step.ptr      = last[4:0];
  endfunction

  step_t step_address;
  step_t step_sync;
  step_t step_tail;
  step_t fixed;
  logic  fixed_cut_far;

  assign step_address = fixed_step(ptr, count, 7'd41);
  assign step_sync    = fixed_step(ptr, count, 7'd35);
  assign step_tail    = fixed_step(ptr, count, 7'd39);

  always_comb begin
    if (state == TAIL) begin
      fixed = step_tail;
    end else if (format == 2'd2) begin
      fixed = step_address;
    end else begin
      fixed = step_sync;
    end
  end

  assign fixed_cut_far = sync_far && fixed.cut_far;

  // ==================================================================
  // Packet decision
  // ==================================================================

  // A flagged word inside the packet cuts it: the bits up to that
  // word are dropped and reading restarts at its bit 0. A format 0
  // header is padding when a flagged word starts fewer than 77 bits
  // after its first bit, which covers two word boundaries, or three
  // from bit 20 of a word on.
  always_comb begin
    drop            = 2'd0;
    ptr_next        = ptr;
    state_next      = state;
    boundaries_next = boundaries_left;
    emit            = 1'b0;
    emit_tag        = TAG_ERROR;

    case (state)
      DISCARD: begin
        if (count != 2'd0) begin
          if (at_sync) begin
            state_next = HEADER;
          end else begin
            drop = 2'd1;
          end
        end
      end

      PADDING: begin
        if (count != 2'd0) begin
          if (at_sync) begin
            state_next = HEADER;
          end else if (boundaries_left != 2'd1) begin
            drop            = 2'd1;
            boundaries_next = boundaries_left - 2'd1;
          end else if (stage_free) begin
            drop            = 2'd1;
            emit            = 1'b1;
            emit_tag        = TAG_ERROR;
            state_next      = DISCARD;
          end
        end
      end

      HEADER: begin
        if (header_held) begin
          case (format)
            2'd0: begin
              drop            = 2'd1;
              ptr_next        = 5'd0;
              state_next      = PADDING;
              boundaries_next = ptr >= 5'd20 ? 2'd3 : 2'd2;
            end

            2'd1: begin
              if (map_cut_near) begin
                drop     = 2'd1;
                ptr_next = 5'd0;
              end else if (map_cut_far) begin
                drop     = 2'd2;
                ptr_next = 5'd0;
              end else if (map_enough && stage_free) begin
                drop       = map_drop;
                ptr_next   = map_ptr;
                emit       = 1'b1;
                emit_tag   = full_map ? TAG_FULLMAP : TAG_MAP;
                state_next = full_map ? HEADER : TAIL;
              end
            end

            default: begin
              if (sync_near) begin
                drop     = 2'd1;
                ptr_next = 5'd0;
              end else if (fixed_cut_far) begin
                drop     = 2'd2;
                ptr_next = 5'd0;
              end else if (fixed.enough && stage_free) begin
                emit = 1'b1;
                if (format == 2'd2) begin
                  drop     = fixed.drop;
                  ptr_next = fixed.ptr;
                  emit_tag = TAG_ADDRESS;
                end else if (window[3]) begin
                  drop       = 2'd1;
                  ptr_next   = 5'd0;
                  emit_tag   = TAG_ERROR;
                  state_next = DISCARD;
                end else begin
                  drop     = fixed.drop;
                  ptr_next = fixed.ptr;
                  emit_tag = TAG_SYNC;
                end
              end
            end
          endcase
        end
      end

      TAIL: begin
        if (count != 2'd0) begin
          if (at_sync) begin
            state_next = HEADER;
          end else if (sync_near) begin
            drop       = 2'd1;
            ptr_next   = 5'd0;
            state_next = HEADER;
          end else if (fixed_cut_far) begin
            drop       = 2'd2;
            ptr_next   = 5'd0;
            state_next = HEADER;
          end else if (fixed.enough && stage_free) begin
            drop       = fixed.drop;
            ptr_next   = fixed.ptr;
            emit       = 1'b1;
            emit_tag   = TAG_TAIL;
            state_next = HEADER;
          end
        end
      end
    endcase
  end

  // ==================================================================
  // Entry stage
  // ==================================================================

  logic        stage_valid;
  tag_t        stage_tag;
  logic [40:0] stage_window;
  logic [30:0] map_held;
  logic [4:0]  branches_held;
  logic        stage_done;
  logic        window_clk;
  logic        map_clk;
  logic        map_load;

  assign stage_done = stage_tag == TAG_MAP || entry_ready;
  assign stage_free = !stage_valid || stage_done;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || !enable) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fmt_error <= 1'b0;
    end else begin
      fmt_error <= enable && emit && emit_tag == TAG_ERROR;
    end
  end

  tdec_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    stage_window <= window;
    stage_tag    <= emit_tag;
  end

  // Map and count of a branch packet head, kept for its tail
  logic [30:0] map_mask;

  assign map_load = stage_valid && stage_tag == TAG_MAP;

  always_comb begin
    for (int i = 0; i < MAP_W; i++) begin
      map_mask[i] = i < int'(stage_window[6:2]);
    end
  end

  tdec_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_load),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map_held      <= stage_window[37:7] & map_mask;
    branches_held <= stage_window[6:2];
  end

  // ==================================================================
  // Entry fields
  // ==================================================================

  logic [1:0]  kind;
  logic [4:0]  entry_branches;
  logic [30:0] entry_map;
  logic        has_addr;
  logic [30:0] address;
  logic        discon;
  logic        irreport;
  logic [5:0]  irdepth;
  logic        in_image;

  always_comb begin
    kind           = KIND_BRANCH;
    entry_branches = 5'd0;
    entry_map      = 31'd0;
    has_addr       = 1'b0;
    address        = 31'd0;
    discon         = 1'b0;
    irreport       = 1'b0;
    irdepth        = 6'd0;

    case (stage_tag)
      TAG_FULLMAP: begin
        entry_branches = 5'd31;
        entry_map      = stage_window[37:7];
      end

      TAG_TAIL: begin
        entry_branches = branches_held;
        entry_map      = map_held;
        has_addr       = 1'b1;
        address        = stage_window[30:0];
        discon         = stage_window[31];
        irreport       = stage_window[32];
        irdepth        = stage_window[38:33];
      end

      TAG_ADDRESS: begin
        has_addr = 1'b1;
        address  = stage_window[32:2];
        discon   = stage_window[33];
        irreport = stage_window[34];
        irdepth  = stage_window[40:35];
      end

      TAG_SYNC: begin
        kind     = KIND_SYNC;
        has_addr = 1'b1;
        address  = stage_window[34:4];
      end

      default: begin
        kind = KIND_ERROR;
      end
    endcase
  end

  // Address bits [31:13] against the base, [12:1] as the offset
  assign in_image = has_addr && address[30:12] == base;

  assign entry_valid = stage_valid && stage_tag != TAG_MAP;

  always_comb begin
    entry = '0;
    entry[ENTRY_KIND_LO +: 2]                = kind;
    entry[ENTRY_BRANCHES_LO +: BRANCHES_W]   = entry_branches;
    entry[ENTRY_MAP_LO +: MAP_W]             = entry_map;
    entry[ENTRY_HAS_ADDR]                    = has_addr;
    entry[ENTRY_OFFSET_LO +: OFFSET_W]       = address[11:0];
    entry[ENTRY_IN_IMAGE]                    = in_image;
    entry[ENTRY_DISCON]                      = discon;
    entry[ENTRY_IRREPORT]                    = irreport;
    entry[ENTRY_IRDEPTH_LO +: DEPTH_W]       = irdepth;
  end

endmodule
