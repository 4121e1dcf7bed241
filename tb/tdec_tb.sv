// ====================================================================
// tdec_tb.sv    self-checking top-level testbench of tdec
// ====================================================================

`timescale 1ns/1ps

module tdec_tb;

  // ==================================================================
  // Address map, limits and codes
  // ==================================================================

  localparam logic [15:0] IMAGE0   = 16'h0000;
  localparam logic [15:0] IMAGE1   = 16'h2000;
  localparam logic [15:0] CTRL     = 16'h4000;
  localparam logic [15:0] STATUS   = 16'h4004;
  localparam logic [15:0] BASE0    = 16'h4008;
  localparam logic [15:0] BASE1    = 16'h400C;
  localparam logic [15:0] DEPTH0   = 16'h4010;
  localparam logic [15:0] DEPTH1   = 16'h4014;
  localparam logic [15:0] ERRFMT0  = 16'h4018;
  localparam logic [15:0] ERRWALK0 = 16'h401C;
  localparam logic [15:0] ERRFMT1  = 16'h4020;
  localparam logic [15:0] ERRWALK1 = 16'h4024;
  localparam logic [15:0] PARAM    = 16'h4028;
  localparam logic [15:0] WINDOWS0 = 16'h402C;
  localparam logic [15:0] SPAN0    = 16'h4030;
  localparam logic [15:0] WINDOWS1 = 16'h4034;
  localparam logic [15:0] SPAN1    = 16'h4038;
  localparam logic [15:0] RECSTALL = 16'h403C;

  localparam int IMAGE_WORDS = 2048;
  localparam int MAX_STREAM  = 32768;
  localparam int MAX_RECORDS = 16384;
  localparam int RING        = 1024;
  localparam int HISTORY     = 4096;

  // Expected AHB responses
  localparam int OKAY   = 0;
  localparam int ERROR  = 1;
  localparam int EITHER = 2;

  // Ingress sources: case file, or streams built for the counter tests
  localparam int PATTERN_FILE         = 0;
  localparam int PATTERN_FORMAT_ERROR = 1;
  localparam int PATTERN_SYNC_OUTSIDE = 2;

  // Record checking per channel
  localparam int EXPECT_NONE    = 0;
  localparam int EXPECT_LIST    = 1;
  localparam int EXPECT_IGNORED = 2;

  // Link state demanded of a RECSTALL transfer
  localparam int LINK_ANY     = 0;
  localparam int LINK_QUIET   = 1;
  localparam int LINK_STALLED = 2;

  // Round-robin check: a stall this long with a short next block
  // leaves a record waiting in both channels.
  localparam int RR_STALL     = 450;
  localparam int RR_MAX_COUNT = 30;

  // Records that a channel holds with rec_ready low: one on the link,
  // four in its record FIFO and one in the walker's record register
  localparam int RECORDS_HELD = 6;

  // ==================================================================
  // Clocks
  // ==================================================================

  real core_period = 13.333;
  real hclk_period = 20.0;
  real hclk_phase  = 7.071;

  // Rising edges of each clock in ps, as the drivers below place them
  longint core_first_ps;
  longint core_ps;
  longint hclk_first_ps;
  longint hclk_ps;

  // Access edges added to a register transfer in clk_core
  localparam int REGISTER_EDGES    = 0;
  localparam int IMAGE_WRITE_EDGES = 2;
  localparam int IMAGE_READ_EDGES  = 3;

  // Synchronizer depths and the slave's hold-off after a core reset
  localparam int SYNC_EDGES     = 2;
  localparam int HOLD_OFF_EDGES = 2;

  // Figures derived from the clocks (tdec specification, section 6.3)
  real reset_min_ns;
  int  fall_either_hclk;
  int  rise_error_hclk;
  int  rise_either_hclk;
  int  reset_wait_hclk;
  int  settle_hclk;
  int  sweep_steps;

  logic clk_core = 1'b0;
  logic hclk     = 1'b0;

  // A run may stretch one low phase of clk_core to move its phase
  // against hclk. The edges that follow keep the period.
  real  core_stretch = 0.0;

  initial begin : core_clock_driver
    real low;
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    low  = $rtoi(core_period * 500.0) / 1000.0;
    high = core_period - low;
    forever begin
      #(low);
      if (core_stretch > 0.0) begin
        #(core_stretch);
        core_first_ps = core_first_ps + longint'(core_stretch * 1000.0);
        core_stretch  = 0.0;
      end
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
    end
  end

  // The phase keeps hclk edges off the clk_core edges at the start
  initial begin : hclk_driver
    void'($value$plusargs("hclk_phase=%f", hclk_phase));
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  // ==================================================================
  // Design under test
  // ==================================================================

  logic        rst_n;
  logic        hresetn;

  logic        trc_valid [2];
  logic [31:0] trc_data  [2];
  logic        trc_sync  [2];
  wire         trc0_ready;
  wire         trc1_ready;

  wire         rec_valid;
  logic        rec_ready;
  wire  [79:0] rec_data;

  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;

  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in   = 8'd0;
  wire  [7:0]  scan_out;

  // Port copies, written only by module-level processes. Verilator does
  // not wake the design on a write from a class task, so the tasks write
  // the variables above and the processes below copy them to the ports.
  logic        trc_valid_port [2];
  logic [31:0] trc_data_port  [2];
  logic        trc_sync_port  [2];
  logic        rec_ready_port;
  logic        hsel_port;
  logic [15:0] haddr_port;
  logic [1:0]  htrans_port;
  logic        hwrite_port;
  logic [2:0]  hsize_port;
  logic [31:0] hwdata_port;
  logic        scan_mode_port = 1'b0;

  tdec dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .trc0_valid (trc_valid_port[0]),
    .trc0_ready (trc0_ready),
    .trc0_data  (trc_data_port[0]),
    .trc0_sync  (trc_sync_port[0]),
    .trc1_valid (trc_valid_port[1]),
    .trc1_ready (trc1_ready),
    .trc1_data  (trc_data_port[1]),
    .trc1_sync  (trc_sync_port[1]),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready_port),
    .rec_data   (rec_data),
    .hsel       (hsel_port),
    .haddr      (haddr_port),
    .htrans     (htrans_port),
    .hwrite     (hwrite_port),
    .hsize      (hsize_port),
    .hwdata     (hwdata_port),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode_port),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==================================================================
  // Outputs sampled at the clock edges
  // ==================================================================

  // Inputs are driven 1 ns after an edge and outputs are taken at the
  // edge itself, so every check reads what the design saw.
  logic [1:0]  s_trc_ready;
  logic        s_rec_valid;
  logic [79:0] s_rec_data;
  logic        s_rst_n;

  always @(posedge clk_core) begin
    s_trc_ready <= {trc1_ready, trc0_ready};
    s_rec_valid <= rec_valid;
    s_rec_data  <= rec_data;
    s_rst_n     <= rst_n;
  end

  logic        s_hreadyout;
  logic        s_hresp;
  logic [31:0] s_hrdata;
  logic        s_hready;
  logic        s_hresetn;

  always @(posedge hclk) begin
    s_hreadyout <= hreadyout;
    s_hresp     <= hresp;
    s_hrdata    <= hrdata;
    s_hready    <= hready;
    s_hresetn   <= hresetn;
  end

  // Reset history
  int      core_reset_falls = 0;
  realtime core_reset_fall  = -1.0e9;
  realtime core_reset_rise  = -1.0e9;
  realtime ahb_reset_fall   = -1.0e9;
  realtime ahb_reset_rise   = -1.0e9;
  bit      checks_on        = 1'b0;

  // ==================================================================
  // Reporting and random numbers
  // ==================================================================

  int failures          = 0;
  int records_compared  = 0;
  int transfers_checked = 0;
  int words_sent        = 0;
  int checks_done       = 0;
  int rr_checks         = 0;
  int sweep_points      = 0;
  int cases_run         = 0;

  // Stimulus draws from its own generator, so that both simulators see
  // the same sequence for one seed.
  int unsigned random_state = 32'h2545_F491;

  // ==================================================================
  // Case files
  // ==================================================================

  string       case_name;
  int          image_count   [2];
  int          image_word    [2][IMAGE_WORDS];
  logic [31:0] image_value   [2][IMAGE_WORDS];
  int          stream_length [2];
  logic [32:0] stream_words  [2][MAX_STREAM];
  int          expect_count  [2];
  logic [79:0] expect_record [2][MAX_RECORDS];
  logic [31:0] config_base   [2];
  logic [31:0] config_depth  [2];
  int          config_errfmt [2];
  int          config_errwalk[2];
  int          config_windows[2];
  int          config_span   [2];
  logic [127:0] packer_value [2];
  int           packer_width [2];
  bit           packer_flag  [2];

  // ==================================================================
  // AHB-Lite master
  // ==================================================================

  // Requests wait in a ring, and the master puts the next address on
  // the bus during the data phase of the one before.
  logic        request_write   [RING];
  logic [15:0] request_address [RING];
  logic [31:0] request_data    [RING];
  logic [2:0]  request_size    [RING];
  logic [31:0] request_read    [RING];
  bit          request_done    [RING];
  bit          request_error   [RING];
  bit          request_aborted [RING];
  int          request_cycles  [RING];
  realtime     request_start   [RING];
  realtime     request_end     [RING];
  realtime     previous_end = -1.0e9;
  longint      request_fall_ps = -1000000;
  int          posted    = 0;
  int          issued    = 0;
  int          completed = 0;

  // Bus state
  localparam int PHASE_NONE  = 0;
  localparam int PHASE_DUT   = 1;
  localparam int PHASE_IDLE  = 2;
  localparam int PHASE_OTHER = 3;

  bit   ahb_on        = 1'b0;
  bit   ahb_noise     = 1'b0;
  bit   ahb_pipelined = 1'b1;
  bit   ahb_ghost     = 1'b0;
  int   address_kind  = PHASE_NONE;
  int   address_id;
  int   data_owner    = PHASE_NONE;
  int   data_id;
  bit   error_first;
  int   data_waits;
  int   other_waits;
  bit   lengths_near_reset = 1'b0;
  logic other_ready   = 1'b1;
  bit   reset_edge_before = 1'b0;

  bit   hready_garbage_on = 1'b0;
  logic hready_garbage;

  assign hready = hready_garbage_on ? hready_garbage
                : (data_owner == PHASE_DUT || data_owner == PHASE_IDLE) ? hreadyout : other_ready;

  // ==================================================================
  // Trace ingress and record link
  // ==================================================================

  bit   stream_running  [2];
  int   stream_position [2];
  int   stream_stop     [2];
  int   gap_percent     [2];
  int   stream_delay    [2];
  bit   ingress_garbage [2];
  int   stream_pattern  [2];
  logic [31:0] pattern_address [2];
  bit   channel_enabled [2];
  bit   ctrl_pending    = 1'b0;
  int   core_edges      = 0;
  int   edges_released  = 0;

  int          expect_mode  [2];
  int          received     [2];
  int          mismatches   [2];
  bit          link_pending = 1'b0;
  logic [79:0] link_data;
  int          link_resets;
  int          ready_mode    = 0;
  int          ready_percent = 100;
  int          stall_left    = 0;
  int          stall_cycles  = 0;
  int          last_stall    = 0;
  bit          rr_armed      = 1'b0;
  int          rr_first;
  int          last_record_edge = 0;

  // Stall history by clk_core edge, and the edges at which RECSTALL may
  // have been cleared last, each with the stall count before it
  int          stall_count = 0;
  int          stall_total [HISTORY];
  realtime     stall_time  [HISTORY];
  int          clear_edge  [$];
  int          clear_base  [$];
  int          recstall_reads = 0;

  // Stall count hold. Each hypothesis of the count is a hold state and a
  // number: the base that the stall history is counted from while the
  // count runs, or the value kept while it is held.
  bit          ctrl_hold = 1'b0;
  bit          hold_held   [$];
  int          hold_number [$];
  bit          next_held   [$];
  int          next_number [$];
  int          hold_reads  = 0;
  int          hold_writes = 0;

  // ==================================================================
  // Images and test state
  // ==================================================================

  logic [31:0] shadow       [2][IMAGE_WORDS];
  bit          shadow_known [2][IMAGE_WORDS];
  bit          image_fill   = 1'b0;
  logic [31:0] ras_depth    = 32'd32;

  string       case_list      [$];
  bit          background_on  = 1'b0;
  int          background_ids [$];

  // ==================================================================
  // Procedures
  // ==================================================================

  // Procedures are static methods of one class, so that the simulator
  // compiles each of them once instead of at every call.
  class bench;

    // ==================================================================
    // Reporting and random numbers
    // ==================================================================

    static function automatic void fail(string message);
      failures++;
      if (failures <= 100) begin
        $display("FAIL %0.3f ns  %s", $realtime, message);
      end else if (failures == 101) begin
        $display("FAIL further failures are counted but not printed");
      end
    endfunction

    static function automatic void check(bit condition, string message);
      checks_done++;
      if (!condition) begin
        fail(message);
      end
    endfunction

    static function automatic int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    static function automatic bit random_percent(int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    // Item of a comma-separated list, empty past its end
    static function automatic string list_item(string text, int index);
      int start = 0;
      int found = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text.getc(i) == ",") begin
          if (found == index) return (i > start) ? text.substr(start, i - 1) : "";
          found++;
          start = i + 1;
        end
      end
      return "";
    endfunction

    // The generator restarts from the seed of each test of a run
    // (+seed=A,B), so that a test draws what it draws in a run of its
    // own. A test without a seed goes on from the one before.
    static function automatic void reseed(int index);
      string text;
      string item;
      if (!$value$plusargs("seed=%s", text)) return;
      item = list_item(text, index);
      if (item == "") return;
      random_state = 32'h2545_F491 ^ (item.atoi() * 32'h9E37_79B9);
    endfunction

    // ==================================================================
    // Clock edges and derived figures
    // ==================================================================

    static function automatic longint to_ps(realtime value);
      return longint'(value * 1000.0);
    endfunction

    // First edge after a time, in ps. An edge at that very time counts as
    // before it, since a flip-flop clocked then still takes the old value.
    static function automatic longint next_edge(longint time_ps, longint first_ps, longint period_ps);
      if (time_ps < first_ps) return first_ps;
      return first_ps + ((time_ps - first_ps) / period_ps + 1) * period_ps;
    endfunction

    // hclk edge that raises the request of a transfer whose address phase
    // ends at start_ps. The request of the transfer before fell at fall_ps,
    // and the slave waits to see the core's acknowledge low. Its
    // acknowledge synchronizer resets to 1 under hresetn, so it samples
    // the acknowledge afresh from the first edge after hresetn rises.
    static function automatic longint request_edge(longint start_ps, longint fall_ps);
      longint dropped;
      longint released;
      longint seen;
      longint free;
      dropped  = next_edge(fall_ps, core_first_ps, core_ps) + SYNC_EDGES * core_ps;
      released = next_edge(to_ps(ahb_reset_rise), hclk_first_ps, hclk_ps);
      seen     = next_edge(dropped, hclk_first_ps, hclk_ps);
      if (released > seen) seen = released;
      free     = seen + SYNC_EDGES * hclk_ps;
      return (free > start_ps + hclk_ps) ? free : start_ps + hclk_ps;
    endfunction

    // hclk cycles from the address phase to the edge that ends the
    // transfer with OKAY
    static function automatic int transfer_cycles(longint start_ps, longint fall_ps, int access_edges);
      longint request;
      longint acknowledge;
      longint seen;
      request     = request_edge(start_ps, fall_ps);
      acknowledge = next_edge(request, core_first_ps, core_ps) + (SYNC_EDGES + 1 + access_edges) * core_ps;
      seen        = next_edge(acknowledge, hclk_first_ps, hclk_ps);
      return int'((seen + (SYNC_EDGES + 1) * hclk_ps - start_ps) / hclk_ps);
    endfunction

    static function automatic longint gcd(longint a, longint b);
      longint rest;
      while (b != 0) begin
        rest = a % b;
        a    = b;
        b    = rest;
      end
      return a;
    endfunction

    static function automatic string range_text(int low, int high);
      return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
    endfunction

    // Transfer lengths over every phase between the clocks that this run
    // meets: all of them at 1 ps steps when the periods in ps are coprime,
    // one when they are commensurate
    static function automatic void transfer_figures();
      int     low  [4];
      int     high [4];
      int     cycles [4];
      longint phases;
      longint start;
      longint alone;
      phases = core_ps / gcd(core_ps, hclk_ps);
      for (int k = 0; k < 4; k++) begin
        low[k]  = 1 << 30;
        high[k] = 0;
      end
      for (longint m = 0; m < phases; m++) begin
        start     = hclk_first_ps + (m + 16) * hclk_ps;
        alone     = start - 8 * hclk_ps;
        cycles[0] = transfer_cycles(start, alone, REGISTER_EDGES);
        cycles[1] = transfer_cycles(start, alone, IMAGE_WRITE_EDGES);
        cycles[2] = transfer_cycles(start, alone, IMAGE_READ_EDGES);
        cycles[3] = transfer_cycles(start, start - hclk_ps, REGISTER_EDGES) - cycles[0];
        for (int k = 0; k < 4; k++) begin
          if (cycles[k] < low[k]) low[k] = cycles[k];
          if (cycles[k] > high[k]) high[k] = cycles[k];
        end
      end
      $display("DERIVED clock_phases %0d", phases);
      $display("DERIVED register_transfer_cycles %s", range_text(low[0], high[0]));
      $display("DERIVED image_write_cycles %s", range_text(low[1], high[1]));
      $display("DERIVED image_read_cycles %s", range_text(low[2], high[2]));
      $display("DERIVED back_to_back_extra_cycles %s", range_text(low[3], high[3]));
      sweep_steps = $rtoi($ceil(high[2] * hclk_period / 7.0));
      $display("DERIVED reset_sweep_steps %0d", sweep_steps);
    endfunction

    // Reset windows in hclk periods, from the slave's synchronizers, and
    // the shortest rst_n that both synchronizers see
    static function automatic void reset_figures();
      real core_ready_ns;
      real settle_ns;
      fall_either_hclk = SYNC_EDGES + 1;
      rise_error_hclk  = SYNC_EDGES + HOLD_OFF_EDGES - 1;
      rise_either_hclk = SYNC_EDGES + HOLD_OFF_EDGES + 1;
      reset_wait_hclk  = rise_either_hclk + 1;
      settle_hclk      = 2 * reset_wait_hclk;
      reset_min_ns     = SYNC_EDGES * hclk_period;
      if ((SYNC_EDGES + 1) * core_period > reset_min_ns) reset_min_ns = (SYNC_EDGES + 1) * core_period;

      // The windows hold only while the core is armed before the first
      // request the slave serves, and its handshake is back within the
      // window that the length check leaves out
      core_ready_ns = (2 * SYNC_EDGES + 2) * core_period;
      settle_ns     = (SYNC_EDGES + 1) * core_period + (SYNC_EDGES + 2) * hclk_period;
      if (core_ready_ns > rise_either_hclk * hclk_period || settle_ns > settle_hclk * hclk_period) begin
        fail($sformatf("clk_core %0.3f ns: the reset windows do not hold (core ready %0.3f ns, handshake back %0.3f ns)",
                       core_period, core_ready_ns, settle_ns));
      end
      $display("DERIVED reset_min_ns %0.3f", reset_min_ns);
      $display("DERIVED core_reset_windows_hclk %0d %0d %0d %0d", fall_either_hclk, rise_error_hclk, rise_either_hclk, reset_wait_hclk);
      $display("DERIVED length_check_settle_hclk %0d", settle_hclk);
      $display("DERIVED core_phase_ps %0d", core_ps);
    endfunction

    static function automatic void derive_figures();
      real low;
      void'($value$plusargs("period_ns=%f", core_period));
      void'($value$plusargs("hclk_phase=%f", hclk_phase));
      low           = $rtoi(core_period * 500.0) / 1000.0;
      core_first_ps = to_ps(low);
      core_ps       = core_first_ps + to_ps(core_period - low);
      hclk_first_ps = to_ps(hclk_phase);
      hclk_ps       = 2 * to_ps(hclk_period / 2.0);
      transfer_figures();
      reset_figures();
    endfunction

    static function automatic string record_text(logic [79:0] record);
      return $sformatf("ch %0d cause %0d count %0d end %08h start %08h",
                       record[79], record[78:76], record[75:64], record[63:32], record[31:0]);
    endfunction

    static function automatic string register_name(logic [15:0] address);
      case (address)
        CTRL:     return "CTRL";
        STATUS:   return "STATUS";
        BASE0:    return "BASE0";
        BASE1:    return "BASE1";
        DEPTH0:   return "DEPTH0";
        DEPTH1:   return "DEPTH1";
        ERRFMT0:  return "ERRFMT0";
        ERRWALK0: return "ERRWALK0";
        ERRFMT1:  return "ERRFMT1";
        ERRWALK1: return "ERRWALK1";
        PARAM:    return "PARAM";
        WINDOWS0: return "WINDOWS0";
        SPAN0:    return "SPAN0";
        WINDOWS1: return "WINDOWS1";
        SPAN1:    return "SPAN1";
        RECSTALL: return "RECSTALL";
        default:  return $sformatf("0x%04h", address);
      endcase
    endfunction

    // ==================================================================
    // Case files
    // ==================================================================

    // Drop a comment and surrounding blanks
    static function automatic string clean_line(string line);
      int first;
      int last;
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      end
      first = 0;
      last  = line.len() - 1;
      while (first <= last && (line.getc(first) == " " || line.getc(first) == "\t")) first++;
      while (last >= first && (line.getc(last) == " " || line.getc(last) == "\t"
                               || line.getc(last) == "\n" || line.getc(last) == "\r")) last--;
      if (last < first) return "";
      return line.substr(first, last);
    endfunction

    static function automatic int count_fields(string line);
      int  fields = 0;
      bit  in_field = 1'b0;
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) == " " || line.getc(i) == "\t") begin
          in_field = 1'b0;
        end else if (!in_field) begin
          in_field = 1'b1;
          fields++;
        end
      end
      return fields;
    endfunction

    static function automatic void clear_case(string name);
      case_name = name;
      for (int c = 0; c < 2; c++) begin
        image_count[c]    = 0;
        stream_length[c]  = 0;
        expect_count[c]   = 0;
        config_base[c]    = 32'd0;
        config_depth[c]   = 32'd0;
        config_errfmt[c]  = -1;
        config_errwalk[c] = -1;
        config_windows[c] = -1;
        config_span[c]    = -1;
        stream_pattern[c] = PATTERN_FILE;
        packer_value[c]   = '0;
        packer_width[c]   = 0;
        packer_flag[c]    = 1'b0;
      end
    endfunction

    // ==================================================================
    // Streams built in the bench
    // ==================================================================

    // Packets go in least significant bit first. A flagged packet
    // starts a new word, with zero padding before it.
    static function automatic void pack_packet(int c, logic [63:0] value, int width, bit flagged);
      if (flagged && packer_width[c] > 0) pack_flush(c);
      if (flagged) packer_flag[c] = 1'b1;
      packer_value[c] |= 128'(value & ((64'd1 << width) - 64'd1)) << packer_width[c];
      packer_width[c] += width;
      while (packer_width[c] >= 32) begin
        stream_words[c][stream_length[c]] = {packer_flag[c], packer_value[c][31:0]};
        stream_length[c]++;
        packer_flag[c]  = 1'b0;
        packer_value[c] = packer_value[c] >> 32;
        packer_width[c] -= 32;
      end
    endfunction

    static function automatic void pack_flush(int c);
      if (packer_width[c] > 0) begin
        packer_width[c] = 32;
        pack_packet(c, 64'd0, 0, 1'b0);
      end
    endfunction

    static function automatic void pack_sync(int c, logic [31:0] address, logic [1:0] subformat = 2'd0);
      pack_packet(c, {29'd0, address[31:1], subformat, 2'd3}, 35, 1'b1);
    endfunction

    static function automatic void pack_address(int c, logic [31:0] address, bit discon);
      pack_packet(c, {23'd0, 6'd0, 1'b0, discon, address[31:1], 2'd2}, 41, 1'b0);
    endfunction

    static function automatic void pack_full_map(int c, logic [30:0] map);
      pack_packet(c, {26'd0, map, 5'd0, 2'd1}, 38, 1'b0);
    endfunction

    static function automatic void add_image(int c, int first, int last, logic [31:0] value);
      for (int w = first; w <= last; w++) begin
        image_word[c][image_count[c]]  = w;
        image_value[c][image_count[c]] = value;
        image_count[c]++;
      end
    endfunction

    static function automatic void add_record(int c, logic [2:0] cause, int count, logic [31:0] last, logic [31:0] first);
      expect_record[c][expect_count[c]] = {c[0], cause, 12'(count), last, first};
      expect_count[c]++;
    endfunction

    static task automatic read_case(string name);
      int          file;
      string       path;
      string       line;
      string       text;
      string       key;
      int          number;
      logic [31:0] value;
      logic [31:0] word;
      logic [31:0] fields [4];
      string       channel_text;

      clear_case(name);

      // Configuration
      path = {"tests/cases/", name, "/config.txt"};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("case %s: cannot open %s", name, path));
        return;
      end
      while ($fgets(line, file) > 0) begin
        text = clean_line(line);
        if (text.len() == 0) continue;
        if (count_fields(text) != 2 || $sscanf(text, "%s %h", key, value) != 2) begin
          fail($sformatf("case %s: config.txt line not understood: %s", name, text));
          continue;
        end
        case (key)
          "base0":    config_base[0]    = value;
          "base1":    config_base[1]    = value;
          "depth0":   config_depth[0]   = value;
          "depth1":   config_depth[1]   = value;
          "errfmt0":  config_errfmt[0]  = int'(value);
          "errfmt1":  config_errfmt[1]  = int'(value);
          "errwalk0": config_errwalk[0] = int'(value);
          "errwalk1": config_errwalk[1] = int'(value);
          "windows0": config_windows[0] = int'(value);
          "windows1": config_windows[1] = int'(value);
          default:    fail($sformatf("case %s: config.txt key not known: %s", name, key));
        endcase
      end
      $fclose(file);

      for (int c = 0; c < 2; c++) begin
        channel_text = (c == 0) ? "0" : "1";

        // Image
        path = {"tests/cases/", name, "/image", channel_text, ".txt"};
        file = $fopen(path, "r");
        if (file != 0) begin
          while ($fgets(line, file) > 0) begin
            text = clean_line(line);
            if (text.len() == 0) continue;
            if (count_fields(text) != 2 || $sscanf(text, "%h %h", word, value) != 2 || word >= IMAGE_WORDS) begin
              fail($sformatf("case %s: image%s.txt line not understood: %s", name, channel_text, text));
              continue;
            end
            if (image_count[c] < IMAGE_WORDS) begin
              image_word[c][image_count[c]]  = int'(word);
              image_value[c][image_count[c]] = value;
              image_count[c]++;
            end
          end
          $fclose(file);
        end

        // Stream
        path = {"tests/cases/", name, "/stream", channel_text, ".txt"};
        file = $fopen(path, "r");
        if (file != 0) begin
          while ($fgets(line, file) > 0) begin
            text = clean_line(line);
            if (text.len() == 0) continue;
            if (count_fields(text) != 2 || $sscanf(text, "%h %h", fields[0], fields[1]) != 2 || fields[0] > 1) begin
              fail($sformatf("case %s: stream%s.txt line not understood: %s", name, channel_text, text));
              continue;
            end
            if (stream_length[c] >= MAX_STREAM) begin
              fail($sformatf("case %s: stream%s.txt longer than %0d words", name, channel_text, MAX_STREAM));
              break;
            end
            stream_words[c][stream_length[c]] = {fields[0][0], fields[1]};
            stream_length[c]++;
          end
          $fclose(file);
        end

        // Expected records
        path = {"tests/cases/", name, "/expect", channel_text, ".txt"};
        file = $fopen(path, "r");
        if (file != 0) begin
          while ($fgets(line, file) > 0) begin
            text = clean_line(line);
            if (text.len() == 0) continue;
            if (count_fields(text) != 4
                || $sscanf(text, "%h %h %h %h", fields[0], fields[1], fields[2], fields[3]) != 4
                || fields[0] > 6 || fields[1] > 32'hFFF) begin
              fail($sformatf("case %s: expect%s.txt line not understood: %s", name, channel_text, text));
              continue;
            end
            if (expect_count[c] >= MAX_RECORDS) begin
              fail($sformatf("case %s: expect%s.txt longer than %0d records", name, channel_text, MAX_RECORDS));
              break;
            end
            expect_record[c][expect_count[c]] = {c[0], fields[0][2:0], fields[1][11:0], fields[2], fields[3]};
            expect_count[c]++;
          end
          $fclose(file);
        end
      end

      if (stream_length[0] == 0 && stream_length[1] == 0) begin
        fail($sformatf("case %s: no stream found", name));
      end
      $display("CASE %s: %0d and %0d words, %0d and %0d records expected",
               name, stream_length[0], stream_length[1], expect_count[0], expect_count[1]);
    endtask

    // ==================================================================
    // AHB-Lite master
    // ==================================================================

    static function automatic void finish_request(int id, bit error, bit aborted, logic [31:0] data);
      int slot = id % RING;
      request_error[slot]   = error;
      request_aborted[slot] = aborted;
      request_read[slot]    = data;
      request_end[slot]     = $realtime - 1.0;
      if (!aborted) previous_end = request_end[slot];
      request_done[slot]    = 1'b1;
      completed++;
    endfunction

    static task automatic drive_idle_bus();
      int choice;
      hsel   = 1'b0;
      htrans = 2'b00;
      address_kind = PHASE_NONE;
      if (!ahb_noise) return;
      choice = random_range(0, 5);
      haddr  = 16'(random_word());
      hwrite = random_word() % 2 == 1;
      hsize  = 3'(random_word());
      if (choice == 1) begin
        hsel   = 1'b1;
        htrans = {1'b0, random_word() % 2 == 1};
        address_kind = PHASE_IDLE;
      end else if (choice == 2) begin
        htrans = 2'b10;
        address_kind = PHASE_OTHER;
      end
    endtask

    // The length of each transfer follows from the clock edges around it
    // (tdec specification, section 6.3). Transfers near a reset are left
    // out, unless a run that knows the slave's view of the resets asks
    // for them.
    static function automatic void check_duration(int slot);
      realtime latest;
      int      access_edges;
      int      expected;
      latest = core_reset_fall;
      if (core_reset_rise > latest) latest = core_reset_rise;
      if (ahb_reset_fall > latest) latest = ahb_reset_fall;
      if (ahb_reset_rise > latest) latest = ahb_reset_rise;
      if (!checks_on || (!lengths_near_reset && latest > request_start[slot] - settle_hclk * hclk_period)) return;
      access_edges = (request_address[slot] >= CTRL) ? REGISTER_EDGES
                   : request_write[slot] ? IMAGE_WRITE_EDGES : IMAGE_READ_EDGES;
      expected = transfer_cycles(to_ps(request_start[slot]), request_fall_ps, access_edges);
      if (request_address[slot] >= CTRL) begin
        check(data_waits + 1 == expected,
              $sformatf("%s %s: OKAY after %0d cycles, %0d expected",
                        request_write[slot] ? "write" : "read", register_name(request_address[slot]), data_waits + 1, expected));
      end else begin
        check(data_waits + 1 == expected,
              $sformatf("image %s at 0x%04h: OKAY after %0d cycles, %0d expected",
                        request_write[slot] ? "write" : "read", request_address[slot], data_waits + 1, expected));
      end
    endfunction

    static task automatic ahb_step();
      int slot;

      // Edge just passed
      if (s_hresetn !== 1'b1) begin
        if (address_kind == PHASE_DUT) finish_request(address_id, 1'b0, 1'b1, 32'd0);
        if (data_owner == PHASE_DUT) begin
          finish_request(data_id, 1'b0, 1'b1, 32'd0);
          request_fall_ps = to_ps(ahb_reset_fall);
        end
        address_kind      = PHASE_NONE;
        data_owner        = PHASE_NONE;
        other_ready       = 1'b1;
        reset_edge_before = 1'b1;
      end else begin
        if (reset_edge_before && checks_on) begin
          check(s_hreadyout === 1'b1 && s_hresp === 1'b0,
                $sformatf("hresetn low at the last edge but hreadyout %b hresp %b", s_hreadyout, s_hresp));
        end
        reset_edge_before = 1'b0;
        if (checks_on && ($isunknown(s_hreadyout) || $isunknown(s_hresp))) begin
          fail($sformatf("hreadyout %b or hresp %b unknown after reset", s_hreadyout, s_hresp));
        end

        // Data phase
        case (data_owner)
          PHASE_DUT: begin
            slot = data_id % RING;
            if (s_hreadyout === 1'b1) begin
              if (s_hresp === 1'b1 && !error_first) begin
                fail($sformatf("%s: ERROR response without its first cycle", register_name(request_address[slot])));
              end
              if (s_hresp !== 1'b1 && error_first) begin
                fail($sformatf("%s: first ERROR cycle followed by OKAY", register_name(request_address[slot])));
              end
              if (s_hresp !== 1'b1) check_duration(slot);

              // The request falls one edge before an OKAY ends and two
              // before an ERROR does. A transfer refused in its address
              // phase raises none, and its ERROR starts in the first
              // data-phase cycle.
              if (s_hresp !== 1'b1) begin
                request_fall_ps = to_ps($realtime - 1.0) - hclk_ps;
              end else if (data_waits > 1) begin
                request_fall_ps = to_ps($realtime - 1.0) - 2 * hclk_ps;
              end
              request_cycles[slot] = data_waits + 1;
              finish_request(data_id, s_hresp === 1'b1, 1'b0, s_hrdata);
              transfers_checked++;
              data_owner = PHASE_NONE;
            end else begin
              if (error_first) begin
                fail($sformatf("%s: first ERROR cycle not followed by the second", register_name(request_address[slot])));
              end
              error_first = s_hresp === 1'b1;
              data_waits++;
              if (data_waits > 64) begin
                fail($sformatf("%s: hreadyout low for 64 cycles", register_name(request_address[slot])));
                finish_request(data_id, 1'b0, 1'b1, 32'd0);
                data_owner = PHASE_NONE;
              end
            end
          end
          PHASE_IDLE: begin
            if (checks_on) begin
              check(s_hreadyout === 1'b1 && s_hresp === 1'b0,
                    $sformatf("idle transfer got hreadyout %b hresp %b", s_hreadyout, s_hresp));
            end
            data_owner = PHASE_NONE;
          end
          PHASE_OTHER: begin
            if (s_hready === 1'b1) begin
              data_owner = PHASE_NONE;
            end
          end
          default: ;
        endcase

        // Address phase taken at this edge
        if (s_hready === 1'b1) begin
          case (address_kind)
            PHASE_DUT: begin
              slot = address_id % RING;
              data_owner = PHASE_DUT;
              data_id    = address_id;
              error_first = 1'b0;
              data_waits  = 0;
              request_start[slot] = $realtime - 1.0;
              hwdata = request_data[slot];
            end
            PHASE_IDLE: begin
              data_owner = PHASE_IDLE;
              if (ahb_noise) hwdata = random_word();
            end
            PHASE_OTHER: begin
              data_owner  = PHASE_OTHER;
              other_waits = random_range(0, 2);
              if (ahb_noise) hwdata = random_word();
            end
            default: begin
              if (ahb_noise && data_owner != PHASE_DUT) hwdata = random_word();
            end
          endcase
          address_kind = PHASE_NONE;
        end
      end

      // Wait states of the other slave
      if (data_owner == PHASE_OTHER) begin
        other_ready = (other_waits == 0);
        if (other_waits > 0) other_waits--;
      end else begin
        other_ready = 1'b1;
      end

      // Next address phase, unless one is held by a wait state
      if (address_kind == PHASE_NONE || address_kind == PHASE_IDLE) begin
        if (hresetn === 1'b1 && issued < posted && (ahb_pipelined || data_owner != PHASE_DUT)) begin
          slot = issued % RING;
          hsel   = 1'b1;
          haddr  = request_address[slot];
          htrans = 2'b10;
          hwrite = request_write[slot];
          hsize  = request_size[slot];
          address_kind = PHASE_DUT;
          address_id   = issued;
          issued++;
        end else if (hresetn !== 1'b1 && ahb_ghost) begin
          // A write while hresetn is low must start nothing
          hsel   = 1'b1;
          haddr  = BASE1;
          htrans = 2'b10;
          hwrite = 1'b1;
          hsize  = 3'd2;
          hwdata = 32'hFFFF_E000;
          address_kind = PHASE_NONE;
        end else begin
          drive_idle_bus();
        end
      end
    endtask

    static task automatic ahb_post(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size, output int id);
      int slot;
      while (posted - completed >= RING / 2) @(posedge hclk);
      id   = posted;
      slot = id % RING;
      request_write[slot]   = write;
      request_address[slot] = address;
      request_data[slot]    = data;
      request_size[slot]    = size;
      request_done[slot]    = 1'b0;
      request_error[slot]   = 1'b0;
      request_aborted[slot] = 1'b0;
      request_start[slot]   = -1.0;
      posted++;
    endtask

    static task automatic ahb_wait(int id);
      while (!request_done[id % RING]) @(posedge hclk);
    endtask

    static task automatic ahb_wait_all();
      while (completed < posted) @(posedge hclk);
    endtask

    // Judge one finished request against the expected response
    static function automatic void judge(int id, int expect_response, string what);
      int    slot = id % RING;
      string times;
      times = $sformatf("(address phase at %0.1f ns, response at %0.1f ns)", request_start[slot], request_end[slot]);
      if (request_aborted[slot]) begin
        fail($sformatf("%s: transfer aborted %s", what, times));
      end else if (expect_response == OKAY && request_error[slot]) begin
        fail($sformatf("%s: ERROR response, OKAY expected %s", what, times));
      end else if (expect_response == ERROR && !request_error[slot]) begin
        fail($sformatf("%s: OKAY response, ERROR expected %s", what, times));
      end
      checks_done++;
    endfunction

    static task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size,
                              int expect_response, output logic [31:0] read_data, output bit error);
      int id;
      ahb_post(write, address, data, size, id);
      ahb_wait(id);
      judge(id, expect_response, $sformatf("%s %s size %0d", write ? "write" : "read", register_name(address), size));
      read_data = request_read[id % RING];
      error     = request_error[id % RING];
    endtask

    static task automatic reg_write(logic [15:0] address, logic [31:0] data, int expect_response = OKAY);
      logic [31:0] unused;
      bit          error;
      ahb_access(1'b1, address, data, 3'd2, expect_response, unused, error);
    endtask

    static task automatic reg_read(logic [15:0] address, output logic [31:0] data, input int expect_response = OKAY);
      bit error;
      ahb_access(1'b0, address, 32'd0, 3'd2, expect_response, data, error);
    endtask

    static task automatic reg_check(logic [15:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      bit          error;
      ahb_access(1'b0, address, 32'd0, 3'd2, OKAY, data, error);
      if (!error) begin
        check(data === expected, $sformatf("%s: %s reads %08h, expected %08h", what, register_name(address), data, expected));
      end
    endtask

    // ==================================================================
    // Trace ingress and record link
    // ==================================================================

    // Word of the running stream. The built streams are periodic, so
    // they hold no storage and may run past MAX_STREAM.
    static function automatic logic [32:0] stream_word(int c, int position);
      logic [34:0]  packet;
      logic [104:0] period;
      int           offset;
      case (stream_pattern[c])
        PATTERN_FORMAT_ERROR: begin
          // Flagged format 3 with subformat 2 or 3, completed by the next word
          if (position % 2 == 0) begin
            return {1'b1, 28'(position * 32'h9E37_79B9), (position % 4 == 0) ? 4'hB : 4'hF};
          end
          return {1'b0, 32'(position * 32'h85EB_CA6B)};
        end
        PATTERN_SYNC_OUTSIDE: begin
          // Format 3 packets back to back, outside the image
          packet = {pattern_address[c][31:1], 2'd0, 2'd3};
          period = {packet, packet, packet};
          offset = (32 * position) % 35;
          return {position == 0, period[offset +: 32]};
        end
        default: return stream_words[c][position];
      endcase
    endfunction

    static task automatic ingress_step(int c);
      bit accepted;
      bit ready;
      ready    = (c == 0) ? s_trc_ready[0] : s_trc_ready[1];
      accepted = trc_valid[c] === 1'b1 && ready === 1'b1;
      if (accepted) words_sent++;

      if (stream_running[c] && stream_delay[c] > 0) begin
        stream_delay[c]--;
        trc_valid[c] = 1'b0;
      end else if (stream_running[c] && stream_position[c] < stream_length[c] && stream_position[c] < stream_stop[c]) begin
        if (accepted) stream_position[c]++;
        if (trc_valid[c] === 1'b1 && !accepted) return;
        if (stream_position[c] >= stream_length[c] || stream_position[c] >= stream_stop[c]
            || random_percent(gap_percent[c])) begin
          trc_valid[c] = 1'b0;
          trc_data[c]  = random_word();
          trc_sync[c]  = random_word() % 2 == 1;
        end else begin
          trc_valid[c] = 1'b1;
          {trc_sync[c], trc_data[c]} = stream_word(c, stream_position[c]);
        end
      end else if (ingress_garbage[c]) begin
        trc_valid[c] = random_word() % 2 == 1;
        trc_data[c]  = random_word();
        trc_sync[c]  = random_word() % 2 == 1;
      end else begin
        trc_valid[c] = 1'b0;
      end
    endtask

    // Stall count up to each clk_core edge. An edge that sees rst_n low
    // clears RECSTALL and the hold.
    static function automatic void stall_step();
      int slot = core_edges % HISTORY;
      if (s_rst_n !== 1'b1) begin
        clear_edge.delete();
        clear_base.delete();
        clear_edge.push_back(core_edges);
        clear_base.push_back(stall_count);
        ctrl_hold = 1'b0;
        hold_held.delete();
        hold_number.delete();
        hold_held.push_back(1'b0);
        hold_number.push_back(stall_count);
      end
      if (s_rec_valid === 1'b1 && rec_ready_port !== 1'b1) stall_count++;
      stall_total[slot] = stall_count;
      stall_time[slot]  = $realtime - 1.0;
    endfunction

    static task automatic monitor_step();
      bit          moved;
      int          ch;
      int          other;
      logic [79:0] expected;

      // Core reset at this edge
      if (s_rst_n !== 1'b1) begin
        check(s_rec_valid === 1'b0, $sformatf("rec_valid %b while rst_n is low", s_rec_valid));
        check(s_trc_ready === 2'b00, $sformatf("trc_ready %b while rst_n is low", s_trc_ready));
        link_pending = 1'b0;
        rr_armed     = 1'b0;
        last_stall   = 0;
        stall_cycles = 0;
        return;
      end
      if ($isunknown(s_rec_valid) || $isunknown(s_trc_ready)) begin
        fail($sformatf("rec_valid %b or trc_ready %b unknown after reset", s_rec_valid, s_trc_ready));
      end

      // Ready while disabled
      for (int c = 0; c < 2; c++) begin
        if (!channel_enabled[c] && !ctrl_pending && edges_released >= 4) begin
          check(s_trc_ready[c] === 1'b1, $sformatf("trc%0d_ready low while the channel is disabled", c));
        end
      end

      // Link rule
      if (link_pending && link_resets == core_reset_falls) begin
        if (s_rec_valid !== 1'b1) begin
          fail($sformatf("rec_valid fell before the record moved: %s", record_text(link_data)));
        end else if (s_rec_data !== link_data) begin
          fail($sformatf("rec_data changed before the record moved: %s became %s",
                         record_text(link_data), record_text(s_rec_data)));
        end
        checks_done++;
      end

      moved = s_rec_valid === 1'b1 && rec_ready === 1'b1;
      if (moved) begin
        ch = s_rec_data[79];
        last_record_edge = core_edges;
        if (expect_mode[ch] == EXPECT_NONE) begin
          fail($sformatf("record not expected: %s", record_text(s_rec_data)));
        end else if (expect_mode[ch] == EXPECT_LIST) begin
          if (received[ch] >= expect_count[ch]) begin
            fail($sformatf("case %s: record beyond the %0d expected: %s",
                           case_name, expect_count[ch], record_text(s_rec_data)));
          end else begin
            expected = expect_record[ch][received[ch]];
            records_compared++;
            if (s_rec_data !== expected) begin
              mismatches[ch]++;
              if (mismatches[ch] <= 4) begin
                fail($sformatf("case %s: record %0d of channel %0d is %s, expected %s",
                               case_name, received[ch], ch, record_text(s_rec_data), record_text(expected)));
              end else begin
                failures++;
              end
            end
          end
        end
        received[ch]++;

        // Round robin after a long stall
        if (rr_armed) begin
          rr_checks++;
          check(ch != rr_first, $sformatf("round robin: channel %0d sent twice in a row after a stall with both channels waiting", ch));
          rr_armed = 1'b0;
        end
        if (last_stall >= RR_STALL) begin
          other = 1 - ch;
          if (expect_mode[other] == EXPECT_LIST && expect_mode[ch] == EXPECT_LIST
              && received[other] < expect_count[other]
              && expect_record[other][received[other]][75:64] <= RR_MAX_COUNT
              && stream_running[other] && channel_enabled[other]) begin
            rr_armed = 1'b1;
            rr_first = ch;
          end
        end
        last_stall   = 0;
      end

      link_pending = s_rec_valid === 1'b1 && rec_ready !== 1'b1;
      link_data    = s_rec_data;
      link_resets  = core_reset_falls;
    endtask

    static task automatic ready_step();
      if (ready_mode == 0) begin
        rec_ready = 1'b1;
      end else if (stall_left > 0) begin
        stall_left--;
        rec_ready = 1'b0;
      end else if (ready_mode == 2 && random_word() % 1500 == 0) begin
        stall_left = RR_STALL + 20;
        rec_ready  = 1'b0;
      end else if (ready_mode == 3) begin
        // Single-cycle lows only
        rec_ready = rec_ready !== 1'b1 || random_percent(ready_percent);
      end else begin
        rec_ready = random_percent(ready_percent);
      end
      if (rec_ready !== 1'b1) begin
        stall_cycles++;
      end else begin
        if (stall_cycles > 0) last_stall = stall_cycles;
        stall_cycles = 0;
      end
    endtask

    // ==================================================================
    // Images, configuration and cases
    // ==================================================================

    static function automatic logic [15:0] image_address(int c, int word);
      return ((c == 0) ? IMAGE0 : IMAGE1) + 16'(4 * word);
    endfunction

    // A case lists every word that its walk reads, so only listed words
    // that differ from the last load are written. A fill writes zeros to
    // the rest, for a read-back of the whole image.
    static task automatic load_images();
      logic [31:0] target [IMAGE_WORDS];
      bit          wanted [IMAGE_WORDS];
      int          ids    [$];
      int          id;
      int          word;

      for (int c = 0; c < 2; c++) begin
        for (int w = 0; w < IMAGE_WORDS; w++) begin
          target[w] = shadow_known[c][w] ? shadow[c][w] : 32'd0;
          wanted[w] = image_fill;
        end
        for (int i = 0; i < image_count[c]; i++) begin
          word = image_word[c][i];
          target[word] = image_value[c][i];
          wanted[word] = 1'b1;
        end
        for (int w = 0; w < IMAGE_WORDS; w++) begin
          if (wanted[w] && !(shadow_known[c][w] && shadow[c][w] === target[w])) begin
            ahb_post(1'b1, image_address(c, w), target[w], 3'd2, id);
            ids.push_back(id);
            shadow[c][w]       = target[w];
            shadow_known[c][w] = 1'b1;
          end
          if (ids.size() == RING / 4 || (w == IMAGE_WORDS - 1 && ids.size() > 0)) begin
            ahb_wait_all();
            foreach (ids[i]) judge(ids[i], OKAY, $sformatf("image load of channel %0d", c));
            ids.delete();
          end
        end
      end
    endtask

    // Read back words of an image and compare with the shadow copy
    static task automatic check_image(int c, int first, int last, string what);
      int ids   [$];
      int words [$];
      int id;
      int slot;
      // Results are taken before their ring slots come round again
      for (int w = first; w <= last; w++) begin
        if (shadow_known[c][w]) begin
          ahb_post(1'b0, image_address(c, w), 32'd0, 3'd2, id);
          ids.push_back(id);
          words.push_back(w);
        end
        if (ids.size() == RING / 4 || (w == last && ids.size() > 0)) begin
          ahb_wait_all();
          foreach (ids[i]) begin
            slot = ids[i] % RING;
            judge(ids[i], OKAY, $sformatf("%s: read of channel %0d word %0d", what, c, words[i]));
            if (!request_error[slot] && !request_aborted[slot]) begin
              check(request_read[slot] === shadow[c][words[i]],
                    $sformatf("%s: channel %0d word %0d reads %08h, expected %08h",
                              what, c, words[i], request_read[slot], shadow[c][words[i]]));
            end
          end
          ids.delete();
          words.delete();
        end
      end
    endtask

    // A word hit by a reset holds its old or its new value. Further reads
    // after an ERROR only learn the value for later checks.
    static task automatic learn_word(int c, int word, logic [31:0] old_value, logic [31:0] new_value);
      logic [31:0] data;
      bit          error;
      shadow_known[c][word] = 1'b0;
      for (int attempt = 0; attempt < 5; attempt++) begin
        ahb_access(1'b0, image_address(c, word), 32'd0, 3'd2, (attempt == 0) ? OKAY : EITHER, data, error);
        if (!error) begin
          check(data === old_value || data === new_value,
                $sformatf("channel %0d word %0d reads %08h after a reset hit its write (old %08h, new %08h)",
                          c, word, data, old_value, new_value));
          shadow[c][word]       = data;
          shadow_known[c][word] = 1'b1;
          return;
        end
        repeat (20) @(posedge hclk);
      end
      fail($sformatf("channel %0d word %0d could not be read after a reset", c, word));
    endtask

    static task automatic set_ctrl(logic [1:0] enable);
      ctrl_pending = 1'b1;
      reg_write(CTRL, {30'd0, enable});
      channel_enabled[0] = enable[0];
      channel_enabled[1] = enable[1];
      ctrl_pending = 1'b0;
    endtask

    // Both channels off and idle
    static task automatic stop_channels();
      logic [31:0] status;
      set_ctrl(2'b00);
      reg_read(STATUS, status);
      check(status[1:0] === 2'b11, $sformatf("STATUS %08h: channels not idle after disable", status));
    endtask

    static task automatic apply_config();
      reg_write(BASE0, config_base[0]);
      reg_write(BASE1, config_base[1]);
      reg_write(DEPTH0, (config_depth[0] == 0) ? ras_depth : config_depth[0]);
      reg_write(DEPTH1, (config_depth[1] == 0) ? ras_depth : config_depth[1]);
      reg_check(BASE0, config_base[0] & 32'hFFFF_E000, "configuration");
      reg_check(BASE1, config_base[1] & 32'hFFFF_E000, "configuration");
      reg_check(DEPTH0, (config_depth[0] == 0) ? ras_depth : config_depth[0], "configuration");
      reg_check(DEPTH1, (config_depth[1] == 0) ? ras_depth : config_depth[1], "configuration");
      reg_write(ERRFMT0, 32'd0);
      reg_write(ERRWALK0, 32'd0);
      reg_write(ERRFMT1, 32'd0);
      reg_write(ERRWALK1, 32'd0);
      reg_write(WINDOWS0, 32'd0);
      reg_write(WINDOWS1, 32'd0);
    endtask

    static task automatic start_streams(logic [1:0] channels, int gap0, int gap1, int delay1 = 0);
      gap_percent[0]  = gap0;
      gap_percent[1]  = gap1;
      stream_delay[0] = 0;
      stream_delay[1] = delay1;
      for (int c = 0; c < 2; c++) begin
        if (channels[c]) begin
          stream_position[c] = 0;
          stream_stop[c]     = MAX_STREAM;
          received[c]        = 0;
          mismatches[c]      = 0;
          expect_mode[c]     = EXPECT_LIST;
          stream_running[c]  = 1'b1;
        end else begin
          expect_mode[c]     = EXPECT_NONE;
        end
      end
    endtask

    static task automatic stop_streams();
      stream_running[0] = 1'b0;
      stream_running[1] = 1'b0;
    endtask

    static function automatic bit records_complete(logic [1:0] channels);
      for (int c = 0; c < 2; c++) begin
        if (channels[c] && received[c] < expect_count[c]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Wait for every expected record; give up when none comes for a while
    static task automatic wait_records(logic [1:0] channels, int quiet_limit = 8000);
      last_record_edge = core_edges;
      while (!records_complete(channels)) begin
        @(posedge clk_core);
        if (core_edges - last_record_edge > quiet_limit) begin
          for (int c = 0; c < 2; c++) begin
            if (channels[c] && received[c] < expect_count[c]) begin
              fail($sformatf("case %s: channel %0d stopped after %0d of %0d records (%0d of %0d words sent); next expected %s",
                             case_name, c, received[c], expect_count[c], stream_position[c], stream_length[c],
                             record_text(expect_record[c][received[c]])));
            end
          end
          break;
        end
      end
      // No record may follow the end of the streams
      for (int c = 0; c < 2; c++) begin
        while (channels[c] && stream_running[c] && stream_position[c] < stream_length[c]
               && core_edges - last_record_edge <= quiet_limit) @(posedge clk_core);
      end
      repeat (2000) @(posedge clk_core);
    endtask

    // Wait for a number of records of each channel, within a limit
    static task automatic wait_received(int count0, int count1, int limit = 20000);
      int start = core_edges;
      while (received[0] < count0 || received[1] < count1) begin
        @(posedge clk_core);
        if (core_edges - start > limit) begin
          fail($sformatf("case %s: %0d and %0d records after %0d cycles, %0d and %0d awaited",
                         case_name, received[0], received[1], limit, count0, count1));
          return;
        end
      end
    endtask

    static task automatic check_counters(logic [1:0] channels);
      for (int c = 0; c < 2; c++) begin
        if (!channels[c]) continue;
        if (config_errfmt[c] >= 0) reg_check((c == 0) ? ERRFMT0 : ERRFMT1, config_errfmt[c], $sformatf("case %s", case_name));
        if (config_errwalk[c] >= 0) reg_check((c == 0) ? ERRWALK0 : ERRWALK1, config_errwalk[c], $sformatf("case %s", case_name));
        if (config_windows[c] >= 0) reg_check((c == 0) ? WINDOWS0 : WINDOWS1, config_windows[c], $sformatf("case %s", case_name));
        check_span(c);
      end
    endtask

    // Windows are fetched at most every third cycle, and exactly so
    // where a case gives the span
    static task automatic check_span(int c);
      logic [31:0] windows;
      logic [31:0] span;
      reg_read((c == 0) ? WINDOWS0 : WINDOWS1, windows);
      reg_read((c == 0) ? SPAN0 : SPAN1, span);
      if (windows == 0) begin
        check(span == 0, $sformatf("case %s: SPAN%0d reads %0d with no window fetched", case_name, c, span));
      end else begin
        check(span >= 3 * (windows - 1), $sformatf("case %s: %0d windows of channel %0d in %0d cycles", case_name, windows, c, span));
      end
      if (config_span[c] >= 0) begin
        check(span == config_span[c], $sformatf("case %s: SPAN%0d reads %0d, expected %0d", case_name, c, span, config_span[c]));
      end
    endtask

    // One case from the start: load, configure, stream, compare
    static task automatic run_case(string name, int gap = 0, int mode = 0, int percent = 100, int delay1 = 0);
      read_case(name);
      run_loaded_case(gap, mode, percent, delay1);
    endtask

    static task automatic run_loaded_case(int gap = 0, int mode = 0, int percent = 100, int delay1 = 0, int hold = 0);
      logic [1:0] channels;
      stop_channels();
      load_images();
      if ($test$plusargs("read_back")) begin
        check_image(0, 0, IMAGE_WORDS - 1, "image after load");
        check_image(1, 0, IMAGE_WORDS - 1, "image after load");
      end
      apply_config();
      channels = {stream_length[1] > 0, stream_length[0] > 0};
      ready_mode    = mode;
      ready_percent = percent;
      set_ctrl(channels);
      stall_left = hold;
      start_streams(channels, gap, gap, delay1);
      wait_records(channels);
      check_counters(channels);
      stop_streams();
      cases_run++;
    endtask

    // Read the configuration registers and counters after a core reset
    static task automatic check_reset_values(string what, logic [31:0] ctrl = 32'd0);
      logic [31:0] data;
      reg_check(CTRL,     ctrl, what);
      reg_check(STATUS,   32'h3, what);
      reg_check(BASE0,    32'd0, what);
      reg_check(BASE1,    32'd0, what);
      reg_check(DEPTH0,   ras_depth, what);
      reg_check(DEPTH1,   ras_depth, what);
      reg_check(ERRFMT0,  32'd0, what);
      reg_check(ERRWALK0, 32'd0, what);
      reg_check(ERRFMT1,  32'd0, what);
      reg_check(ERRWALK1, 32'd0, what);
      reg_check(PARAM,    ras_depth, what);
      reg_check(WINDOWS0, 32'd0, what);
      reg_check(SPAN0,    32'd0, what);
      reg_check(WINDOWS1, 32'd0, what);
      reg_check(SPAN1,    32'd0, what);
      reg_check(RECSTALL, 32'd0, what);
    endtask

    // ==================================================================
    // Resets
    // ==================================================================

    static task automatic core_reset(realtime length);
      rst_n           = 1'b0;
      core_reset_fall = $realtime;
      channel_enabled[0] = 1'b0;
      channel_enabled[1] = 1'b0;
      #(length);
      rst_n           = 1'b1;
      core_reset_rise = $realtime;
    endtask

    // hresetn moves half a nanosecond after an hclk edge
    static task automatic ahb_reset(int cycles);
      @(posedge hclk);
      #0.5;
      hresetn = 1'b0;
      repeat (cycles) @(posedge hclk);
      #0.5;
      hresetn = 1'b1;
    endtask

    // Both resets low from the start of a run, as the first test finds
    // them: hresetn is released 0.5 ns after the fourth hclk edge and
    // rst_n up to 5 ns later
    static task automatic release_resets();
      repeat (4) @(posedge hclk);
      #0.5;
      hresetn = 1'b1;
      #(random_range(0, 5000) / 1000.0);
      rst_n = 1'b1;
    endtask

    // Start of a further test of the run. Both resets go low, the bench
    // returns to its state at the start of a run, and clk_core is
    // stretched once so that its edges meet hclk as they do at time 0.
    // From that new start the test draws the same numbers and meets the
    // same clock edges as in a run of its own.
    static task automatic restart(int index);
      longint now;
      longint rise;
      longint low;
      longint start;

      ahb_wait_all();
      stop_streams();
      expect_mode[0] = EXPECT_IGNORED;
      expect_mode[1] = EXPECT_IGNORED;
      ready_mode = 0;
      stall_left = 0;

      // rst_n falls 1.5 ns after a clk_core edge, so the monitor never
      // judges trc_ready sampled at that edge against channels already
      // marked disabled
      @(posedge hclk);
      #0.5;
      hresetn = 1'b0;
      @(posedge clk_core);
      #1.5;
      rst_n = 1'b0;

      // Bench state as at time 0
      for (int c = 0; c < 2; c++) begin
        channel_enabled[c] = 1'b0;
        expect_mode[c]     = EXPECT_NONE;
        stream_position[c] = 0;
        stream_stop[c]     = MAX_STREAM;
        gap_percent[c]     = 0;
        stream_delay[c]    = 0;
        received[c]        = 0;
        mismatches[c]      = 0;
      end
      clear_case("");
      case_list.delete();
      ready_percent = 100;
      rec_ready     = 1'b1;
      stall_cycles  = 0;
      last_stall    = 0;
      rr_armed      = 1'b0;
      ctrl_pending  = 1'b0;
      image_fill    = 1'b0;
      background_on = 1'b0;
      background_ids.delete();
      ahb_noise     = 1'b0;
      ahb_pipelined = 1'b1;
      ahb_ghost     = 1'b0;
      lengths_near_reset = 1'b0;
      scan_en       = 1'b0;
      scan_mode     = 1'b0;
      scan_in       = 8'd0;

      // The macros keep their contents through the resets, but the shadow
      // copy is dropped, so the test loads its images whole and checks
      // every write, as in a run of its own
      for (int c = 0; c < 2; c++) begin
        for (int w = 0; w < IMAGE_WORDS; w++) shadow_known[c][w] = 1'b0;
      end

      // Figures that a test prints count from its own start
      stall_count    = 0;
      recstall_reads = 0;
      hold_reads     = 0;
      hold_writes    = 0;
      rr_checks      = 0;
      sweep_points   = 0;

      // The new start lies at least two hclk periods after the next
      // clk_core edge, so that both synchronizers of rst_n see it low, and
      // hclk_phase before an hclk edge. The stretch is taken at that edge.
      now   = to_ps($realtime);
      rise  = next_edge(now, core_first_ps, core_ps);
      low   = to_ps($rtoi(core_period * 500.0) / 1000.0);
      start = next_edge(rise + 2 * hclk_ps + hclk_first_ps - 1, hclk_first_ps, hclk_ps) - hclk_first_ps;
      core_stretch = ((start + low - rise) % core_ps) / 1000.0;
      #((start - now) / 1000.0);

      reseed(index);
      for (int c = 0; c < 2; c++) ingress_garbage[c] = 1'b1;
      release_resets();
      for (int c = 0; c < 2; c++) ingress_garbage[c] = 1'b0;
      read_depth();
    endtask

    // Wait out the core reset window of the AHB-Lite port
    static task automatic wait_after_core_reset();
      #0.1;
      while ($realtime < core_reset_rise + reset_wait_hclk * hclk_period) @(posedge hclk);
    endtask

    // Response of a transfer against a core reset from fall to rise. A
    // transfer that the core answered first may still complete normally
    // until the slave's synchronizer shows the fall.
    static function automatic int core_reset_response(int id, realtime fall, realtime rise);
      int slot = id % RING;
      realtime start  = request_start[slot];
      realtime finish = request_end[slot];
      if (finish < fall) return OKAY;
      if (finish <= fall + fall_either_hclk * hclk_period) return EITHER;
      if (start < rise + rise_error_hclk * hclk_period) return ERROR;
      if (start < rise + rise_either_hclk * hclk_period) return EITHER;
      return OKAY;
    endfunction

    // ==================================================================
    // Tests
    // ==================================================================

    static function automatic void cases_from_plusargs(string fallback);
      string text;
      int    start = 0;
      if (!$value$plusargs("cases=%s", text)) begin
        if (!$value$plusargs("case=%s", text)) text = fallback;
      end
      case_list.delete();
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text.getc(i) == ",") begin
          if (i > start) case_list.push_back(text.substr(start, i - 1));
          start = i + 1;
        end
      end
      if (case_list.size() == 0) fail("no case given (+case=NAME or +cases=A,B)");
    endfunction

    // ------------------------------------------------------------------
    // Sustained workload and the window figure
    // ------------------------------------------------------------------

    static task automatic test_workload();
      logic [31:0] windows [2];
      logic [31:0] span    [2];
      real         figure  = 0.0;
      real         mean;
      cases_from_plusargs("workload");
      run_case(case_list[0], 0, 0, 100);
      reg_read(WINDOWS0, windows[0]);
      reg_read(SPAN0,    span[0]);
      reg_read(WINDOWS1, windows[1]);
      reg_read(SPAN1,    span[1]);
      for (int c = 0; c < 2; c++) begin
        if (stream_length[c] == 0) continue;
        $display("channel %0d: %0d windows in %0d cycles", c, windows[c], span[c]);
        if (windows[c] < 2) begin
          fail($sformatf("channel %0d fetched %0d windows", c, windows[c]));
          continue;
        end
        mean = real'(span[c]) / real'(windows[c] - 1);
        if (mean > figure) figure = mean;
      end
      $display("FIGURE window_cycles %0.3f", figure);
      test_window_rate();
    endtask

    // Straight-line code up to a reported stop, with the stop entry
    // queued and records never held back, so a window every third cycle
    static task automatic test_window_rate();
      clear_case("window_rate");
      add_image(0, 0, 263, 32'h0000_0013);
      pack_sync(0, 32'h0000_0000);
      pack_address(0, 32'h0000_0400, 1'b0);
      pack_flush(0);
      add_record(0, 3'd4, 257, 32'h0000_0400, 32'h0000_0000);
      config_windows[0] = 65;
      config_span[0]    = 3 * 64;

      config_base[1] = 32'h0000_2000;
      add_image(1, 0, 263, 32'h0001_0001);
      pack_sync(1, 32'h0000_2000);
      pack_address(1, 32'h0000_23FE, 1'b0);
      pack_flush(1);
      add_record(1, 3'd4, 512, 32'h0000_23FE, 32'h0000_2000);
      config_windows[1] = 64;
      config_span[1]    = 3 * 63;
      for (int c = 0; c < 2; c++) begin
        config_errfmt[c]  = 0;
        config_errwalk[c] = 0;
      end
      run_loaded_case(0, 0, 100);
    endtask

    // ------------------------------------------------------------------
    // Back-pressure on records and starved ingress
    // ------------------------------------------------------------------

    static task automatic test_backpressure();
      cases_from_plusargs("random");
      foreach (case_list[i]) begin
        run_case(case_list[i], 30, 2, 60);
        run_case(case_list[i], 70, 1, 25, 700);
      end
      $display("round-robin checks %0d", rr_checks);
    endtask

    // ------------------------------------------------------------------
    // AHB-Lite port
    // ------------------------------------------------------------------

    static task automatic test_ahb();
      logic [31:0] data;
      logic [31:0] pattern;
      bit          error;
      int          word;
      int          ids [$];
      int          id;

      // Reset values, one transfer at a time
      ahb_pipelined = 1'b0;
      check_reset_values("reset value");

      // Read-write registers, bits not listed
      reg_write(CTRL, 32'hFFFF_FFF8);
      reg_check(CTRL, 32'd0, "CTRL reserved bits");
      reg_write(BASE0, 32'hFFFF_FFFF);
      reg_check(BASE0, 32'hFFFF_E000, "BASE0 all ones");
      reg_write(BASE1, 32'hA5A5_A5A5);
      reg_check(BASE1, 32'hA5A5_A000, "BASE1 pattern");
      reg_write(BASE0, 32'h5A5A_5A5A);
      reg_check(BASE0, 32'h5A5A_4000, "BASE0 pattern");
      reg_check(BASE1, 32'hA5A5_A000, "BASE1 kept");
      reg_write(BASE0, 32'd0);
      reg_write(BASE1, 32'd0);
      for (int depth = 1; depth <= ras_depth; depth = depth * 2 + 1) begin
        reg_write(DEPTH0, depth);
        reg_write(DEPTH1, ras_depth + 1 - depth);
        reg_check(DEPTH0, depth, "DEPTH0 value");
        reg_check(DEPTH1, ras_depth + 1 - depth, "DEPTH1 value");
      end
      reg_write(DEPTH0, ras_depth);
      reg_write(DEPTH1, ras_depth);

      // Bad depth
      for (int k = 0; k < 3; k++) begin
        data = (k == 0) ? 32'd0 : (k == 1) ? ras_depth + 1 : 32'd63;
        reg_write(DEPTH0, data, ERROR);
        reg_write(DEPTH1, data, ERROR);
      end
      reg_check(DEPTH0, ras_depth, "DEPTH0 after refused writes");
      reg_check(DEPTH1, ras_depth, "DEPTH1 after refused writes");

      // Read-only registers
      reg_write(STATUS, 32'hFFFF_FFF0, ERROR);
      reg_write(PARAM, 32'd5, ERROR);
      reg_check(STATUS, 32'h3, "STATUS after a refused write");
      reg_check(PARAM, ras_depth, "PARAM after a refused write");

      // Unmapped addresses
      for (int k = 0; k < 8; k++) begin
        logic [15:0] address;
        address = (k == 0) ? 16'h40FC : (k == 1) ? 16'h4040 : (k == 2) ? 16'h4044 : (k == 3) ? 16'h4FFC
                : (k == 4) ? 16'h5000 : (k == 5) ? 16'h8000 : (k == 6) ? 16'hC000 : 16'hFFFC;
        ahb_access(1'b0, address, 32'd0, 3'd2, ERROR, data, error);
        ahb_access(1'b1, address, 32'h0000_0003, 3'd2, ERROR, data, error);
      end
      reg_check(CTRL, 32'd0, "CTRL after unmapped writes");

      // Size and alignment
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_access(1'b1, CTRL, 32'h3, 3'(size), ERROR, data, error);
        ahb_access(1'b0, PARAM, 32'd0, 3'(size), ERROR, data, error);
        ahb_access(1'b1, IMAGE1 + 16'h0010, 32'h1234_5678, 3'(size), ERROR, data, error);
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_access(1'b1, CTRL + 16'(offset), 32'h3, 3'd2, ERROR, data, error);
        ahb_access(1'b0, STATUS + 16'(offset), 32'd0, 3'd2, ERROR, data, error);
        ahb_access(1'b1, IMAGE0 + 16'(offset), 32'hFFFF_FFFF, 3'd2, ERROR, data, error);
        ahb_access(1'b0, IMAGE1 + 16'(offset), 32'd0, 3'd2, ERROR, data, error);
      end
      reg_check(CTRL, 32'd0, "CTRL after refused sizes");

      // Image words: walking ones and zeros of the word address, and a
      // different value in each channel
      ahb_pipelined = 1'b1;
      ahb_noise     = 1'b1;
      for (int c = 0; c < 2; c++) begin
        for (int bit_index = -1; bit_index < 11; bit_index++) begin
          for (int invert = 0; invert < 2; invert++) begin
            word = (bit_index < 0) ? 0 : (1 << bit_index);
            if (invert == 1) word = (~word) & (IMAGE_WORDS - 1);
            pattern = {5'(c), 5'(bit_index + 1), 1'(invert), 10'(word), 11'(word)} ^ 32'h9E37_79B9;
            ahb_post(1'b1, image_address(c, word), pattern, 3'd2, id);
            ids.push_back(id);
            shadow[c][word]       = pattern;
            shadow_known[c][word] = 1'b1;
          end
        end
        for (int w = 0; w < 8; w++) begin
          pattern = random_word();
          ahb_post(1'b1, image_address(c, 1000 + w), pattern, 3'd2, id);
          ids.push_back(id);
          shadow[c][1000 + w]       = pattern;
          shadow_known[c][1000 + w] = 1'b1;
        end
      end
      ahb_wait_all();
      foreach (ids[i]) judge(ids[i], OKAY, "image write");
      check_image(0, 0, IMAGE_WORDS - 1, "image read-back");
      check_image(1, 0, IMAGE_WORDS - 1, "image read-back");

      // Writes refused while a channel runs
      set_ctrl(2'b01);
      ahb_access(1'b1, image_address(0, 3), 32'hDEAD_0003, 3'd2, ERROR, data, error);
      ahb_access(1'b0, image_address(0, 3), 32'd0, 3'd2, ERROR, data, error);
      ahb_access(1'b1, image_address(1, 3), 32'h0000_1003, 3'd2, OKAY, data, error);
      shadow[1][3]       = 32'h0000_1003;
      shadow_known[1][3] = 1'b1;
      reg_write(BASE0, 32'h0001_0000, ERROR);
      reg_write(DEPTH0, 32'd4, ERROR);
      reg_write(BASE1, 32'h0002_0000, OKAY);
      reg_write(DEPTH1, 32'd4, OKAY);
      reg_check(BASE0, 32'd0, "BASE0 after a write while enabled");
      reg_check(DEPTH0, ras_depth, "DEPTH0 after a write while enabled");
      reg_check(CTRL, 32'h1, "CTRL with channel 0 on");
      set_ctrl(2'b10);
      reg_write(BASE1, 32'h0003_0000, ERROR);
      reg_write(DEPTH1, 32'd5, ERROR);
      reg_check(BASE1, 32'h0002_0000, "BASE1 after a write while enabled");
      reg_check(DEPTH1, 32'd4, "DEPTH1 after a write while enabled");
      ahb_access(1'b1, image_address(1, 4), 32'hDEAD_0004, 3'd2, ERROR, data, error);
      ahb_access(1'b0, image_address(1, 3), 32'd0, 3'd2, ERROR, data, error);
      reg_write(BASE0, 32'h0004_0000, OKAY);
      reg_check(BASE0, 32'h0004_0000, "BASE0 written while channel 0 is off");
      stop_channels();
      reg_write(BASE0, 32'd0);
      reg_write(BASE1, 32'd0);
      reg_write(DEPTH1, ras_depth);
      check_image(0, 0, 7, "image after refused writes");
      check_image(1, 0, 7, "image after refused writes");

      // Counters cleared by writes: a case with errors fills them
      cases_from_plusargs("");
      if (case_list.size() == 0) begin
        fail("no error case given for the counter test");
      end else begin
        test_counters(case_list[0]);
      end
      ahb_noise = 1'b0;
      test_error_counters();
    endtask

    // Error floods with no record: format errors and format 3 packets
    // outside the image, which are counted in unsync
    static task automatic flood(int pattern0, int words0, int pattern1, int words1);
      int words [2];
      int pattern [2];
      words   = '{words0, words1};
      pattern = '{pattern0, pattern1};
      stop_channels();
      for (int c = 0; c < 2; c++) begin
        stream_pattern[c]  = pattern[c];
        stream_length[c]   = words[c];
        stream_stop[c]     = words[c];
        stream_position[c] = 0;
        expect_mode[c]     = EXPECT_NONE;
        gap_percent[c]     = 0;
        stream_delay[c]    = 0;
      end
      for (int c = 0; c < 2; c++) begin
        reg_write((c == 0) ? ERRFMT0 : ERRFMT1, 32'd0);
        reg_write((c == 0) ? ERRWALK0 : ERRWALK1, 32'd0);
      end
      set_ctrl(2'b11);
      stream_running[0] = 1'b1;
      stream_running[1] = 1'b1;
      while (stream_position[0] < words[0] || stream_position[1] < words[1]) @(posedge clk_core);
      repeat (50) @(posedge clk_core);
      stop_streams();
    endtask

    // Optionally clear one counter, then read all four
    static task automatic check_error_counters(logic [15:0] expected [4], string what, logic [15:0] clear = 16'd0);
      logic [15:0] counters [4] = '{ERRFMT0, ERRWALK0, ERRFMT1, ERRWALK1};
      if (clear != 16'd0) reg_write(clear, 32'h0000_FFFF);
      for (int i = 0; i < 4; i++) reg_check(counters[i], {16'd0, expected[i]}, what);
    endtask

    static task automatic test_error_counters();
      int outside = 65536 * 35 / 32 + 4;
      clear_case("error_counters");
      reg_write(BASE0, 32'h0000_0000);
      reg_write(BASE1, 32'h0000_2000);
      reg_write(WINDOWS0, 32'd0);
      reg_write(WINDOWS1, 32'd0);
      pattern_address[0] = 32'h8000_0000;
      pattern_address[1] = 32'h4000_2000;

      // Each counter stops at 0xFFFF, and a write clears only its own
      flood(PATTERN_FORMAT_ERROR, 2 * 65536 + 4, PATTERN_SYNC_OUTSIDE, outside);
      check_error_counters('{16'hFFFF, 16'd0, 16'd0, 16'hFFFF}, "floods of format errors and syncs outside");
      check_error_counters('{16'hFFFF, 16'd0, 16'd0, 16'd0}, "after a write to ERRWALK1", ERRWALK1);
      check_error_counters('{16'd0, 16'd0, 16'd0, 16'd0}, "after a write to ERRFMT0", ERRFMT0);
      flood(PATTERN_SYNC_OUTSIDE, outside, PATTERN_FORMAT_ERROR, 2 * 65536 + 4);
      check_error_counters('{16'd0, 16'hFFFF, 16'hFFFF, 16'd0}, "floods of syncs outside and format errors");
      check_error_counters('{16'd0, 16'hFFFF, 16'd0, 16'd0}, "after a write to ERRFMT1", ERRFMT1);
      check_error_counters('{16'd0, 16'd0, 16'd0, 16'd0}, "after a write to ERRWALK0", ERRWALK0);

      // Short bursts count exactly: 8 words hold 7 packets of 35 bits
      flood(PATTERN_SYNC_OUTSIDE, 8, PATTERN_FORMAT_ERROR, 10);
      reg_check(ERRFMT0,  32'd0, "seven syncs outside the image");
      reg_check(ERRWALK0, 32'd7, "seven syncs outside the image");
      reg_check(ERRFMT1,  32'd5, "five format errors");
      reg_check(ERRWALK1, 32'd0, "five format errors");
      reg_check(WINDOWS0, 32'd0, "error floods");
      reg_check(WINDOWS1, 32'd0, "error floods");
      reg_check(SPAN0,    32'd0, "error floods");
      reg_check(SPAN1,    32'd0, "error floods");
      stop_channels();
      stream_pattern[0] = PATTERN_FILE;
      stream_pattern[1] = PATTERN_FILE;
      cases_run++;
    endtask

    static task automatic test_counters(string name);
      logic [31:0] value [16];
      logic [15:0] counters [8] = '{ERRFMT0, ERRWALK0, ERRFMT1, ERRWALK1, WINDOWS0, SPAN0, WINDOWS1, SPAN1};
      logic [31:0] data;
      bit          any_error;
      run_case(name);
      for (int i = 0; i < 8; i++) reg_read(counters[i], value[i]);
      any_error = value[0] != 0 || value[1] != 0 || value[2] != 0 || value[3] != 0;
      check(any_error, $sformatf("case %s left every error counter at 0", name));
      check(value[4] > 1 || value[6] > 1, $sformatf("case %s fetched no windows", name));
      for (int i = 0; i < 4; i++) begin
        if (value[i] != 0) begin
          reg_write(counters[i], 32'hFFFF_FFFF);
          reg_check(counters[i], 32'd0, "error counter after a write");
        end
      end

      // WINDOWS and SPAN clear together
      reg_write(SPAN0, 32'h1234_5678);
      reg_check(WINDOWS0, 32'd0, "WINDOWS0 after a write to SPAN0");
      reg_check(SPAN0, 32'd0, "SPAN0 after a write to SPAN0");
      reg_read(WINDOWS1, data);
      reg_write(WINDOWS1, 32'h0000_0001);
      reg_check(WINDOWS1, 32'd0, "WINDOWS1 after a write to WINDOWS1");
      reg_check(SPAN1, 32'd0, "SPAN1 after a write to WINDOWS1");
      stop_channels();
    endtask

    // ------------------------------------------------------------------
    // Core reset in mid-traffic
    // ------------------------------------------------------------------

    static task automatic background_traffic();
      int id;
      while (background_on) begin
        if (random_percent(50)) begin
          ahb_post(1'b0, PARAM, 32'd0, 3'd2, id);
        end else begin
          ahb_post(1'b1, ERRFMT1, 32'd0, 3'd2, id);
        end
        background_ids.push_back(id);
        ahb_wait(id);
        repeat (random_range(0, 2)) @(posedge hclk);
      end
    endtask

    static task automatic judge_background(realtime fall, realtime rise);
      int slot;
      int expect_response;
      foreach (background_ids[i]) begin
        slot = background_ids[i] % RING;
        expect_response = core_reset_response(background_ids[i], fall, rise);
        judge(background_ids[i], expect_response,
              $sformatf("%s %s from %0.1f to %0.1f ns, core reset %0.1f to %0.1f ns",
                        request_write[slot] ? "write" : "read", register_name(request_address[slot]),
                        request_start[slot], request_end[slot], fall, rise));
        if (!request_write[slot] && !request_error[slot] && !request_aborted[slot]) begin
          check(request_read[slot] === ras_depth, $sformatf("PARAM reads %08h", request_read[slot]));
        end
      end
      background_ids.delete();
    endtask

    static task automatic test_core_reset();
      realtime fall;
      realtime rise;
      int      first_id;
      cases_from_plusargs("random");
      read_case(case_list[0]);
      stop_channels();
      load_images();
      apply_config();
      for (int round = 0; round < 2; round++) begin
        // Traffic on both sides
        ready_mode    = 1;
        ready_percent = 70;
        set_ctrl(2'b11);
        start_streams(2'b11, 20, 20);
        wait_received(expect_count[0] / 3 + round, expect_count[1] / 3);
        background_on = 1'b1;
        fork
          background_traffic();
        join_none
        repeat (random_range(10, 40)) @(posedge hclk);
        #(random_range(0, 13000) / 1000.0);

        // Reset; everything received so far is a prefix of the case
        fall = $realtime;
        rst_n = 1'b0;
        channel_enabled[0] = 1'b0;
        channel_enabled[1] = 1'b0;
        #0.5;
        expect_mode[0] = EXPECT_NONE;
        expect_mode[1] = EXPECT_NONE;
        stop_streams();
        ingress_garbage[0] = 1'b1;
        ingress_garbage[1] = 1'b1;
        #(100.0 + random_range(0, 20000) / 1000.0);

        // Words and a transfer in the first cycle after the release
        background_on = 1'b0;
        ahb_wait_all();
        ingress_garbage[0] = 1'b0;
        ingress_garbage[1] = 1'b0;
        for (int c = 0; c < 2; c++) begin
          stream_position[c] = 0;
          stream_stop[c]     = 4;
          stream_running[c]  = 1'b1;
        end
        @(posedge hclk);
        #0.5;
        rise  = $realtime;
        rst_n = 1'b1;
        ahb_post(1'b0, PARAM, 32'd0, 3'd2, first_id);
        background_ids.push_back(first_id);
        ahb_wait(first_id);
        judge_background(fall, rise);
        repeat (8) @(posedge clk_core);
        stop_streams();

        // Registers back at reset, then a full run
        wait_after_core_reset();
        check_reset_values("after a core reset");
        apply_config();
        set_ctrl(2'b11);
        start_streams(2'b11, 20, 20);
        wait_records(2'b11);
        stop_streams();
        stop_channels();
      end
      cases_run++;
    endtask

    // ------------------------------------------------------------------
    // AHB reset in mid-traffic
    // ------------------------------------------------------------------

    static task automatic test_ahb_reset();
      int          ids [$];
      int          id;
      int          slot;
      logic [31:0] data;
      cases_from_plusargs("random");
      read_case(case_list[0]);
      stop_channels();
      load_images();
      apply_config();
      ready_mode    = 1;
      ready_percent = 80;
      set_ctrl(2'b11);
      start_streams(2'b11, 10, 10);
      ahb_ghost = 1'b1;
      for (int pulse = 0; pulse < 6; pulse++) begin
        wait_received((pulse + 1) * expect_count[0] / 8, (pulse + 1) * expect_count[1] / 8);

        // Reads and clears in flight
        for (int i = 0; i < 3; i++) begin
          ahb_post(i == 1, (i == 1) ? ERRFMT0 : PARAM, 32'd0, 3'd2, id);
          ids.push_back(id);
        end
        while (issued < posted) @(posedge hclk);
        repeat (random_range(0, 9)) @(posedge hclk);
        fork
          ahb_reset(random_range(1, 3));
        join_none
        @(negedge hresetn);

        // Waiting transfers start in the first cycle after the release
        if (pulse % 2 == 0) begin
          ahb_post(1'b1, CTRL, 32'h3, 3'd2, id);
          judge_after_ahb_reset(id, 1'b1, 32'h3);
          ahb_post(1'b0, CTRL, 32'd0, 3'd2, id);
          judge_after_ahb_reset(id, 1'b0, 32'h3);
        end else begin
          ahb_post(1'b0, CTRL, 32'd0, 3'd2, id);
          judge_after_ahb_reset(id, 1'b0, 32'h3);
          ahb_post(1'b1, CTRL, 32'h3, 3'd2, id);
          judge_after_ahb_reset(id, 1'b1, 32'h3);
        end
        ahb_wait_all();
        foreach (ids[i]) begin
          slot = ids[i] % RING;
          if (!request_aborted[slot]) judge(ids[i], OKAY, $sformatf("transfer before an AHB reset, %s", register_name(request_address[slot])));
          if (!request_aborted[slot] && !request_write[slot]) check(request_read[slot] === ras_depth, "PARAM read before an AHB reset");
        end
        ids.delete();
      end
      ahb_ghost = 1'b0;
      wait_records(2'b11);
      reg_check(BASE1, config_base[1], "BASE1 after writes during AHB reset");
      stop_streams();
      stop_channels();
      cases_run++;
    endtask

    // The transfer posted during the reset starts at the first edge after it
    static task automatic judge_after_ahb_reset(int id, input bit write, input logic [31:0] expected);
      int slot = id % RING;
      ahb_wait(id);
      judge(id, OKAY, $sformatf("%s of CTRL in the first cycle after hresetn", write ? "write" : "read"));
      if (!write && !request_error[slot]) check(request_read[slot] === expected, $sformatf("CTRL reads %08h after hresetn", request_read[slot]));
    endtask

    // ------------------------------------------------------------------
    // Resets at their minimum lengths and across a transfer
    // ------------------------------------------------------------------

    static task automatic test_reset_min();
      logic [31:0] data;
      cases_from_plusargs("random");

      // Both resets at their minimum, from the random start
      fork
        begin
          @(posedge hclk);
          #0.5;
          hresetn = 1'b0;
          @(posedge hclk);
          #0.5;
          hresetn = 1'b1;
        end
        begin
          #(random_range(0, 20000) / 1000.0);
          core_reset(reset_min_ns);
        end
      join
      start_checks();
      read_depth();
      check_reset_values("after both resets at minimum length");
      run_case(case_list[0], 10, 1, 80);

      // Core reset alone at its minimum, in mid-traffic
      set_ctrl(2'b11);
      start_streams(2'b11, 10, 10);
      wait_received(expect_count[0] / 2, expect_count[1] / 2);
      #(random_range(0, int'(core_ps)) / 1000.0);
      expect_mode[0] = EXPECT_IGNORED;
      expect_mode[1] = EXPECT_IGNORED;
      core_reset(reset_min_ns);
      stop_streams();
      expect_mode[0] = EXPECT_NONE;
      expect_mode[1] = EXPECT_NONE;
      wait_after_core_reset();
      check_reset_values("after a minimum core reset");
      apply_config();
      set_ctrl(2'b11);
      start_streams(2'b11, 10, 10);
      wait_records(2'b11);
      stop_streams();

      // AHB reset alone at its minimum, in mid-traffic
      start_streams(2'b11, 10, 10);
      wait_received(expect_count[0] / 2, expect_count[1] / 2);
      ahb_reset(1);
      reg_check(CTRL, 32'h3, "after a minimum AHB reset");
      wait_records(2'b11);
      stop_streams();
      stop_channels();

      // Each reset in each cycle of a transfer
      reset_sweep();
      test_scan_reset();
      cases_run++;
    endtask

    // With scan_mode high, rst_n reaches the registers directly, so the
    // ingress is ready at the first clk_core edge after the release
    // instead of the third.
    static task automatic test_scan_reset();
      for (int mode = 0; mode < 2; mode++) begin
        logic [1:0] ready [4];
        @(posedge clk_core);
        scan_mode = mode[0];
        repeat (2) @(posedge clk_core);
        #(core_period / 2.0);
        core_reset(4.0 * core_period);
        for (int edge_index = 0; edge_index < 4; edge_index++) begin
          @(posedge clk_core);
          #1;
          ready[edge_index] = {trc1_ready, trc0_ready};
        end
        if (mode == 1) begin
          check(ready[0] === 2'b11, $sformatf("scan_mode high: trc_ready %b after the first edge after rst_n rose", ready[0]));
        end else begin
          check(ready[1] === 2'b00 && ready[2] === 2'b11,
                $sformatf("trc_ready %b, %b, %b after the edges after rst_n rose", ready[0], ready[1], ready[2]));
        end
        scan_mode = 1'b0;
        wait_after_core_reset();
        check_reset_values(mode == 1 ? "after a core reset in scan mode" : "after a core reset");
      end
    endtask

    // Depth of the return stack
    static task automatic read_depth();
      logic [31:0] data;
      wait_after_core_reset();
      reg_read(PARAM, data);
      ras_depth = {26'd0, data[5:0]};
      check(data[31:6] == 0 && data[5:0] >= 1, $sformatf("PARAM reads %08h", data));
    endtask

    static task automatic start_checks();
      // Outputs count only once both resets have acted
      checks_on = 1'b1;
      ahb_on    = 1'b1;
    endtask

    // Sweep the start of a minimum reset over one transfer to the idle
    // channel 1: an image write, a register write and an image read.
    static task automatic reset_sweep();
      int          id;
      int          slot;
      int          word;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      realtime     start;
      realtime     fall;
      realtime     rise;
      int          expect_response;
      string       operation_name [3] = '{"image write", "BASE1 write", "image read"};

      for (int kind = 0; kind < 2; kind++) begin
        for (int operation = 0; operation < 3; operation++) begin
          for (int step = 0; step < sweep_steps; step++) begin
            word = 64 + 3 * step + 80 * operation + 320 * kind;
            for (int w = word - 1; w <= word + 1; w++) begin
              if (!shadow_known[1][w]) begin
                reg_write(image_address(1, w), 32'd0);
                shadow[1][w]       = 32'd0;
                shadow_known[1][w] = 1'b1;
              end
            end
            old_value = shadow[1][word];
            new_value = random_word();
            reg_write(BASE1, 32'h0000_2000);

            // Every other AHB reset point starts an hclk cycle later, so
            // that both phases of hclk against clk_core are met
            if (kind == 1 && step % 2 == 1) @(posedge hclk);

            // Transfer, then the reset after a swept delay
            case (operation)
              0: ahb_post(1'b1, image_address(1, word), new_value, 3'd2, id);
              1: ahb_post(1'b1, BASE1, new_value, 3'd2, id);
              default: ahb_post(1'b0, image_address(1, word), 32'd0, 3'd2, id);
            endcase
            slot = id % RING;
            while (request_start[slot] < 0.0 && !request_done[slot]) #0.5;
            start = request_start[slot];
            if (start + 2.0 + 7.0 * step > $realtime) #(start + 2.0 + 7.0 * step - $realtime);
            if (kind == 0) begin
              fall = $realtime;
              core_reset(reset_min_ns);
              rise = $realtime;
            end else begin
              ahb_reset(1);
            end
            ahb_wait(id);

            // Outcome of the transfer
            if (kind == 0) begin
              expect_response = core_reset_response(id, fall, rise);
              judge(id, expect_response, $sformatf("%s with rst_n low %0.1f ns after its address phase (%0.1f to %0.1f ns)",
                                                    operation_name[operation], fall - start, fall, rise));
              wait_after_core_reset();
              reg_check(BASE1, 32'd0, "BASE1 after a core reset");
            end else begin
              if (!request_aborted[slot]) judge(id, OKAY, $sformatf("%s finished before hresetn", operation_name[operation]));
              reg_read(BASE1, data);
              if (operation == 1) begin
                check(data === 32'h0000_2000 || data === (new_value & 32'hFFFF_E000),
                      $sformatf("BASE1 reads %08h after an AHB reset hit its write of %08h", data, new_value));
              end else begin
                check(data === 32'h0000_2000, $sformatf("BASE1 reads %08h after an AHB reset", data));
              end
            end

            // The image word is old or new, and stays so
            if (operation == 0) begin
              learn_word(1, word, old_value, new_value);
            end else if (operation == 2 && !request_error[slot] && !request_aborted[slot]) begin
              check(request_read[slot] === old_value, $sformatf("word %0d read %08h, expected %08h", word, request_read[slot], old_value));
            end
            check_image(1, word - 1, word + 1, "words near a reset transfer");
            sweep_points++;
          end
        end
      end
      $display("reset sweep: %0d points", sweep_points);
    endtask

    // ------------------------------------------------------------------
    // Case lists
    // ------------------------------------------------------------------

    // Packets cut by a flagged word two words on: a branch header, the
    // tail of a branch packet and an address header, each with no error
    // and no entry. Records are held back at first, so the queue is full
    // when a format 0 header becomes an error.
    static task automatic test_realign_cuts();
      logic [31:0] base;
      clear_case("realign_cuts");
      for (int c = 0; c < 2; c++) begin
        base = (c == 0) ? 32'h0000_0000 : 32'hFFFF_E000;
        config_base[c] = base;
        add_image(c, 0, 63, 32'hC001_C001);
        add_image(c, 64, 131, 32'h0001_0001);

        // Ends at bit 30, then a full branch map cut at its header
        pack_sync(c, base);
        repeat (3) pack_full_map(c, 31'h7FFF_FFFF);
        pack_address(c, base + 32'hBA, 1'b0);
        pack_packet(c, 64'b0000001, 7, 1'b0);
        add_record(c, 3'd4, 94, base + 32'hBA, base);

        // Ends at bit 12, then eight map bits and a tail cut two words on
        pack_sync(c, base + 32'h100);
        pack_address(c, base + 32'h140, 1'b0);
        pack_packet(c, {29'd0, 20'hF_FFFF, 8'hA5, 5'd8, 2'd1}, 35, 1'b0);
        add_record(c, 3'd4, 33, base + 32'h140, base + 32'h100);

        // An address header cut two words on
        pack_sync(c, base);
        repeat (3) pack_full_map(c, 31'h7FFF_FFFF);
        pack_address(c, base + 32'hBA, 1'b0);
        pack_packet(c, {30'd0, 32'h1234_5678, 2'd2}, 34, 1'b0);
        add_record(c, 3'd4, 94, base + 32'hBA, base);

        // Enough records to fill the record path and the queue
        repeat (16) begin
          pack_sync(c, base + 32'h100);
          pack_address(c, base + 32'h140, 1'b0);
          add_record(c, 3'd4, 33, base + 32'h140, base + 32'h100);
        end

        // 104 bits of zeros up to the next flagged word: a format error in stop
        pack_packet(c, 64'd0, 64, 1'b0);
        add_record(c, 3'd6, 0, base + 32'h140, base + 32'h140);
        pack_sync(c, base + 32'h100);
        pack_address(c, base + 32'h140, 1'b0);
        add_record(c, 3'd4, 33, base + 32'h140, base + 32'h100);

        // A branch met with no map bit left
        pack_sync(c, base);
        pack_address(c, base + 32'h100, 1'b1);
        pack_flush(c);
        add_record(c, 3'd6, 0, base, base);
        config_errfmt[c]  = 1;
        config_errwalk[c] = 1;
        config_windows[c] = 117;
      end
      run_loaded_case(0, 1, 100, 0, 3000);
    endtask

    static task automatic test_case_list(string fallback);
      cases_from_plusargs(fallback);
      foreach (case_list[i]) begin
        run_case(case_list[i], (i % 3 == 2) ? 25 : 0, (i % 2 == 1) ? 1 : 0, 70);
      end
    endtask

    // ------------------------------------------------------------------
    // Channel disable and enable in mid-stream
    // ------------------------------------------------------------------

    static task automatic test_disable();
      logic [31:0] status;
      cases_from_plusargs("random");
      read_case(case_list[0]);
      stop_channels();
      load_images();
      apply_config();
      ready_mode    = 1;
      ready_percent = 80;
      set_ctrl(2'b11);
      start_streams(2'b11, 15, 15);
      for (int c = 0; c < 2; c++) begin
        wait_received((c == 0) ? expect_count[0] / 4 : 0, (c == 1) ? expect_count[1] / 2 : 0);
        set_ctrl(c == 0 ? 2'b10 : 2'b01);

        // Records still in the FIFO are sent and must be a prefix
        repeat (300) @(posedge clk_core);
        reg_read(STATUS, status);
        check(status[c] === 1'b1 && status[c + 2] === 1'b0,
              $sformatf("STATUS %08h after channel %0d was disabled", status, c));
        check(received[c] <= expect_count[c], $sformatf("channel %0d sent too many records before the disable", c));
        stream_running[c] = 1'b0;
        repeat (20) @(posedge clk_core);

        // Enable and start again at the first sync
        set_ctrl(2'b11);
        stream_position[c] = 0;
        received[c]        = 0;
        mismatches[c]      = 0;
        stream_running[c]  = 1'b1;
      end
      wait_records(2'b11);
      stop_streams();
      stop_channels();
      cases_run++;
    endtask

    // ------------------------------------------------------------------
    // Image intact after a core reset in a walk
    // ------------------------------------------------------------------

    static task automatic test_image_intact(string name);
      int          id;
      int          slot;
      int          word;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;

      read_case(name);
      stop_channels();
      image_fill = 1'b1;
      load_images();
      image_fill = 1'b0;
      for (int round = 0; round < 6; round++) begin
        apply_config();
        ready_mode = 0;
        set_ctrl(2'b01);
        start_streams(2'b01, 0, 0);
        expect_mode[1] = EXPECT_NONE;
        wait_received(2 + round, 0);
        expect_mode[0] = EXPECT_IGNORED;

        // Image write to channel 1, core reset just before a clk_core edge
        word      = 1500 + round;
        old_value = shadow[1][word];
        new_value = random_word();
        ahb_post(1'b1, image_address(1, word), new_value, 3'd2, id);
        slot = id % RING;
        while (request_start[slot] < 0.0 && !request_done[slot]) @(posedge hclk);
        repeat (1 + round) @(posedge hclk);
        @(posedge clk_core);
        #(core_period - 0.3);
        core_reset(reset_min_ns);
        stop_streams();
        expect_mode[0] = EXPECT_NONE;
        ahb_wait(id);
        wait_after_core_reset();
        learn_word(1, word, old_value, new_value);
      end
      check_image(0, 0, IMAGE_WORDS - 1, "image after core resets");
      check_image(1, 0, IMAGE_WORDS - 1, "image after core resets");
      cases_run++;
    endtask

    static task automatic test_review();
      string intact;
      test_case_list("");
      if (!$value$plusargs("intact=%s", intact)) intact = case_list[0];
      test_image_intact(intact);
    endtask

    // ------------------------------------------------------------------
    // Record link stall counter
    // ------------------------------------------------------------------

    // One record per sync and stop pair, 9 to 48 instructions long
    static function automatic void recstall_case(int records);
      logic [31:0] base;
      logic [31:0] last;
      clear_case("recstall");
      for (int c = 0; c < 2; c++) begin
        base = (c == 0) ? 32'h0000_0000 : 32'h0000_2000;
        config_base[c] = base;
        add_image(c, 64, 131, 32'h0001_0001);
        for (int r = 0; r < records; r++) begin
          last = base + 32'h110 + 32'(2 * ((r * 7 + c * 13) % 40));
          pack_sync(c, base + 32'h100);
          pack_address(c, last, 1'b0);
          add_record(c, 3'd4, (last - base - 32'h100) / 2 + 1, last, base + 32'h100);
        end
        pack_flush(c);
        config_errfmt[c]  = 0;
        config_errwalk[c] = 0;
      end
    endfunction

    // clk_core edges strictly inside a transfer
    static task automatic transfer_edges(int id, output int first, output int last);
      int slot = id % RING;
      while (stall_time[core_edges % HISTORY] <= request_end[slot]) begin
        @(posedge clk_core);
        #2;
      end
      first = 0;
      last  = -1;
      for (int e = core_edges; e > 0 && e > core_edges - HISTORY + 1; e--) begin
        if (stall_time[e % HISTORY] <= request_start[slot]) break;
        if (stall_time[e % HISTORY] < request_end[slot]) begin
          if (last < 0) last = e;
          first = e;
        end
      end
    endtask

    static function automatic void link_check(string what, int first, int last, int link);
      int stalls = stall_total[(last - 1) % HISTORY] - stall_total[(first - 1) % HISTORY];
      if (link == LINK_QUIET) begin
        check(stalls == 0, $sformatf("%s: the link stalled %0d times during the transfer", what, stalls));
      end else if (link == LINK_STALLED) begin
        check(stalls > 0, $sformatf("%s: the link never stalled during the transfer", what));
      end
    endfunction

    // Every clear edge still possible, with every edge inside the read,
    // gives an admissible value. Clear edges that cannot give the value
    // read are dropped, so later reads must agree with one clear edge.
    static task automatic recstall_read(string what, output logic [31:0] value, input int link = LINK_ANY);
      int id;
      int slot;
      int first;
      int last;
      int low;
      int high;
      int kept_edge [$];
      int kept_base [$];

      ahb_post(1'b0, RECSTALL, 32'd0, 3'd2, id);
      ahb_wait(id);
      slot  = id % RING;
      value = request_read[slot];
      judge(id, OKAY, $sformatf("%s: read RECSTALL", what));
      if (request_error[slot] || request_aborted[slot]) return;
      transfer_edges(id, first, last);
      if (last < first || clear_edge.size() == 0) begin
        fail($sformatf("%s: no clk_core edge inside the read, or no clear or reset seen", what));
        return;
      end

      low  = stall_total[(first - 1) % HISTORY] - clear_base[clear_base.size() - 1];
      high = stall_total[(last - 1) % HISTORY] - clear_base[0];
      foreach (clear_edge[i]) begin
        if (!$isunknown(value)
            && int'(value) >= stall_total[(first - 1) % HISTORY] - clear_base[i]
            && int'(value) <= stall_total[(last - 1) % HISTORY] - clear_base[i]) begin
          kept_edge.push_back(clear_edge[i]);
          kept_base.push_back(clear_base[i]);
        end
      end
      checks_done++;
      recstall_reads++;
      if (kept_edge.size() == 0) begin
        fail($sformatf("%s: RECSTALL reads %0d, %0d to %0d expected (cleared at edges %0d to %0d, read at edges %0d to %0d)",
                       what, value, low, high, clear_edge[0], clear_edge[clear_edge.size() - 1], first, last));
      end else begin
        clear_edge = kept_edge;
        clear_base = kept_base;
      end
      link_check(what, first, last, link);
    endtask

    static task automatic recstall_write(logic [31:0] data, string what, int link = LINK_ANY);
      int id;
      int slot;
      int first;
      int last;
      ahb_post(1'b1, RECSTALL, data, 3'd2, id);
      ahb_wait(id);
      slot = id % RING;
      judge(id, OKAY, $sformatf("%s: write RECSTALL", what));
      if (request_error[slot] || request_aborted[slot]) return;
      transfer_edges(id, first, last);
      if (last < first) begin
        fail($sformatf("%s: no clk_core edge inside the write", what));
        return;
      end
      clear_edge.delete();
      clear_base.delete();
      for (int e = first; e <= last; e++) begin
        clear_edge.push_back(e);
        clear_base.push_back(stall_total[(e - 1) % HISTORY]);
      end
      link_check(what, first, last, link);
    endtask

    // Hold rec_ready low from the next edge, and return once a record
    // has waited on the link for the given number of cycles
    static task automatic hold_link(int cycles);
      int start = core_edges;
      stall_left = 1 << 30;
      while (stall_total[core_edges % HISTORY] == stall_total[(core_edges - 1) % HISTORY]) begin
        @(posedge clk_core);
        #2;
        if (core_edges - start > 5000) begin
          fail("no record came to wait on the link");
          return;
        end
      end
      repeat (cycles) @(posedge clk_core);
    endtask

    static task automatic test_recstall();
      logic [31:0] value;
      logic [31:0] previous;
      logic [31:0] data;
      logic [31:0] windows;
      logic [31:0] span;
      bit          error;

      // Reset value and clear
      recstall_read("after reset", value, LINK_QUIET);
      check(value === 32'd0, $sformatf("RECSTALL reads %08h after reset", value));
      recstall_write(32'hFFFF_FFFF, "write of ones", LINK_QUIET);
      recstall_read("after a write of ones", value, LINK_QUIET);

      // Idle link with rec_ready mostly low
      ready_mode    = 1;
      ready_percent = 20;
      repeat (1500) @(posedge clk_core);
      set_ctrl(2'b11);
      repeat (1500) @(posedge clk_core);
      recstall_read("idle link", value, LINK_QUIET);
      check(value === 32'd0, $sformatf("idle link: RECSTALL reads %08h", value));
      stop_channels();

      recstall_case(200);
      load_images();
      apply_config();

      // Records with rec_ready high
      ready_mode = 0;
      set_ctrl(2'b11);
      start_streams(2'b11, 0, 0);
      wait_records(2'b11);
      recstall_read("records with rec_ready high", value, LINK_QUIET);
      check(value === 32'd0, $sformatf("records with rec_ready high: RECSTALL reads %08h", value));

      // Single-cycle stalls, read while they happen
      ready_mode    = 3;
      ready_percent = 50;
      start_streams(2'b11, 10, 10);
      while (!records_complete(2'b11)) begin
        recstall_read("single-cycle stalls", value);
        repeat (random_range(0, 20)) @(posedge hclk);
      end
      wait_records(2'b11);
      recstall_read("after single-cycle stalls", previous, LINK_QUIET);
      check(previous > 32'd100, $sformatf("single-cycle stalls: RECSTALL reads %0d", previous));

      // Refused transfers and other clears
      ahb_access(1'b1, RECSTALL, 32'd0, 3'd1, ERROR, data, error);
      ahb_access(1'b0, RECSTALL, 32'd0, 3'd0, ERROR, data, error);
      ahb_access(1'b1, RECSTALL + 16'd2, 32'd0, 3'd2, ERROR, data, error);
      ahb_access(1'b1, 16'h4040, 32'd0, 3'd2, ERROR, data, error);
      ahb_access(1'b0, 16'h4040, 32'd0, 3'd2, ERROR, data, error);
      reg_write(SPAN1, 32'd0);
      reg_write(ERRWALK1, 32'd0);
      recstall_read("after refused writes and other clears", value, LINK_QUIET);
      check(value === previous, $sformatf("RECSTALL reads %0d after refused writes, %0d before", value, previous));
      reg_read(WINDOWS0, windows);
      reg_read(SPAN0, span);
      check(windows > 1, $sformatf("WINDOWS0 reads %0d", windows));
      recstall_write(32'h0000_0001, "clear on a quiet link", LINK_QUIET);
      recstall_read("after a clear", value, LINK_QUIET);
      check(value === 32'd0, $sformatf("RECSTALL reads %0d after a clear on a quiet link", value));
      reg_check(WINDOWS0, windows, "after a write to RECSTALL");
      reg_check(SPAN0, span, "after a write to RECSTALL");

      // Reads and clears inside long holds
      ready_mode    = 1;
      ready_percent = 100;
      start_streams(2'b11, 5, 5);
      for (int hold = 0; hold < 6; hold++) begin
        hold_link(random_range(5, 40));
        if (hold % 2 == 0) begin
          recstall_read("read in a stall", value, LINK_STALLED);
        end else begin
          recstall_write(random_word(), "clear in a stall", LINK_STALLED);
        end
        repeat (random_range(0, 60)) @(posedge clk_core);
        recstall_read("second read in a stall", value, LINK_STALLED);
        repeat (random_range(0, 300)) @(posedge clk_core);
        stall_left = 0;
        repeat (random_range(30, 60)) @(posedge clk_core);
        recstall_read("after a stall", value, LINK_QUIET);
        check(clear_base.size() > 0 && clear_base[0] == clear_base[clear_base.size() - 1],
              "exact read after a stall left more than one clear edge");
      end
      wait_records(2'b11);
      recstall_read("after long holds", value, LINK_QUIET);

      // Both channels disabled with a record left waiting
      start_streams(2'b11, 0, 0);
      hold_link(100);
      set_ctrl(2'b00);
      stop_streams();
      recstall_read("channels disabled, record waiting", previous, LINK_STALLED);
      repeat (400) @(posedge clk_core);
      recstall_read("channels disabled, record waiting", value, LINK_STALLED);
      check(value - previous >= 32'd400, $sformatf("RECSTALL went from %0d to %0d over 400 stalled cycles", previous, value));
      reg_read(STATUS, data);
      check(data[1:0] === 2'b11, $sformatf("STATUS %08h with both channels disabled", data));
      stall_left = 0;
      repeat (400) @(posedge clk_core);
      for (int c = 0; c < 2; c++) begin
        check(received[c] > 0 && received[c] <= expect_count[c],
              $sformatf("channel %0d sent %0d records around the disable", c, received[c]));
      end
      recstall_read("after the waiting records moved", value, LINK_QUIET);

      // Core reset in a stall, short and long
      for (int round = 0; round < 2; round++) begin
        apply_config();
        set_ctrl(2'b11);
        start_streams(2'b11, 0, 0);
        hold_link(random_range(20, 200));

        // Keep the fall out of the first 1.5 ns after an edge, because the
        // monitor would judge the ready sampled at that edge against
        // channels already marked disabled. The fall stays in the cycle of
        // the edge, 0.833 ns before the next one at the latest.
        #(1.5 + random_range(0, int'(core_ps) - 2333) / 1000.0);
        expect_mode[0] = EXPECT_IGNORED;
        expect_mode[1] = EXPECT_IGNORED;
        core_reset(reset_min_ns + 400.0 * round);
        stop_streams();
        expect_mode[0] = EXPECT_NONE;
        expect_mode[1] = EXPECT_NONE;
        wait_after_core_reset();
        stall_left = 0;
        recstall_read("after a core reset in a stall", value, LINK_QUIET);
        check(value === 32'd0, $sformatf("RECSTALL reads %0d after a core reset in a stall", value));
        check_reset_values("after a core reset in a stall");
      end

      // Count from reset under mixed back-pressure
      apply_config();
      ready_mode    = 2;
      ready_percent = 60;
      set_ctrl(2'b11);
      start_streams(2'b11, 10, 10);
      wait_records(2'b11);
      stop_streams();
      recstall_read("counted from reset", value, LINK_QUIET);
      check(value > 32'd100, $sformatf("counted from reset: RECSTALL reads %0d", value));
      stop_channels();
      $display("RECSTALL: %0d reads checked, %0d stall cycles seen", recstall_reads, stall_count);
      cases_run++;
    endtask

    // ------------------------------------------------------------------
    // Stall count hold
    // ------------------------------------------------------------------

    static function automatic void hold_push(bit held, int number);
      foreach (next_held[i]) begin
        if (next_held[i] == held && next_number[i] == number) return;
      end
      next_held.push_back(held);
      next_number.push_back(number);
    endfunction

    static function automatic void hold_commit();
      hold_held   = next_held;
      hold_number = next_number;
      next_held.delete();
      next_number.delete();
    endfunction

    // A write that acts at one edge of its window. A write to RECSTALL
    // sets the count to 0, held or not. A CTRL write that changes bit 2
    // leaves the stalls that close before its edge to the old hold, and
    // those that close from its edge on to the new one.
    static function automatic void hold_event(bit clear, bit hold, int first, int last);
      int prior;
      foreach (hold_held[i]) begin
        for (int e = first; e <= last; e++) begin
          prior = stall_total[(e - 1) % HISTORY];
          if (clear) begin
            hold_push(hold_held[i], hold_held[i] ? 0 : prior);
          end else if (hold_held[i] == hold) begin
            hold_push(hold, hold_number[i]);
          end else begin
            hold_push(hold, prior - hold_number[i]);
          end
        end
      end
      hold_commit();
    endfunction

    // Each count still possible gives the values of every edge inside the
    // read. Counts that cannot give the value read are dropped, and a read
    // on a quiet link must leave exactly one.
    static task automatic hold_read(string what, output logic [31:0] value, input int link = LINK_ANY);
      int    id;
      int    slot;
      int    first;
      int    last;
      int    low;
      int    high;
      string expected;

      ahb_post(1'b0, RECSTALL, 32'd0, 3'd2, id);
      ahb_wait(id);
      slot  = id % RING;
      value = request_read[slot];
      judge(id, OKAY, $sformatf("%s: read RECSTALL", what));
      if (request_error[slot] || request_aborted[slot]) return;
      transfer_edges(id, first, last);
      if (last < first || hold_held.size() == 0) begin
        fail($sformatf("%s: no clk_core edge inside the read, or no count known", what));
        return;
      end

      expected = "";
      foreach (hold_held[i]) begin
        if (hold_held[i]) begin
          low  = hold_number[i];
          high = hold_number[i];
        end else begin
          low  = stall_total[(first - 1) % HISTORY] - hold_number[i];
          high = stall_total[(last - 1) % HISTORY] - hold_number[i];
        end
        if (!$isunknown(value) && int'(value) >= low && int'(value) <= high) hold_push(hold_held[i], hold_number[i]);
        if (i < 4) begin
          expected = {expected, (i > 0) ? ", " : "", (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)};
        end
      end
      if (hold_held.size() > 4) expected = {expected, $sformatf(" and %0d more", hold_held.size() - 4)};
      checks_done++;
      hold_reads++;
      if (next_held.size() == 0) begin
        fail($sformatf("%s: RECSTALL reads %0d, expected %s (hold %0d, read at edges %0d to %0d)",
                       what, value, expected, ctrl_hold, first, last));
      end else begin
        hold_commit();
        if (link == LINK_QUIET) begin
          check(hold_held.size() == 1, $sformatf("%s: %0d counts still possible after a read on a quiet link", what, hold_held.size()));
        end
      end
      link_check(what, first, last, link);
    endtask

    static task automatic hold_ctrl(logic [1:0] enable, bit hold, string what, int link = LINK_ANY,
                                    logic [28:0] upper = 29'd0);
      int id;
      int slot;
      int first;
      int last;
      ctrl_pending = 1'b1;
      ahb_post(1'b1, CTRL, {upper, hold, enable}, 3'd2, id);
      ahb_wait(id);
      slot = id % RING;
      judge(id, OKAY, $sformatf("%s: write CTRL %0b", what, {hold, enable}));
      channel_enabled[0] = enable[0];
      channel_enabled[1] = enable[1];
      ctrl_pending = 1'b0;
      hold_writes++;
      if (request_error[slot] || request_aborted[slot]) return;
      transfer_edges(id, first, last);
      if (last < first) begin
        fail($sformatf("%s: no clk_core edge inside the write", what));
        return;
      end
      hold_event(1'b0, hold, first, last);
      ctrl_hold = hold;
      link_check(what, first, last, link);
    endtask

    static task automatic hold_clear(logic [31:0] data, string what, int link = LINK_ANY);
      int id;
      int slot;
      int first;
      int last;
      ahb_post(1'b1, RECSTALL, data, 3'd2, id);
      ahb_wait(id);
      slot = id % RING;
      judge(id, OKAY, $sformatf("%s: write RECSTALL", what));
      if (request_error[slot] || request_aborted[slot]) return;
      transfer_edges(id, first, last);
      if (last < first) begin
        fail($sformatf("%s: no clk_core edge inside the write", what));
        return;
      end
      hold_event(1'b1, ctrl_hold, first, last);
      link_check(what, first, last, link);
    endtask

    static task automatic hold_check_ctrl(string what);
      reg_check(CTRL, {29'd0, ctrl_hold, channel_enabled[1], channel_enabled[0]}, what);
    endtask

    // A channel whose records have all come sends its stream again
    static function automatic void keep_streams();
      for (int c = 0; c < 2; c++) begin
        if (stream_running[c] && stream_position[c] >= stream_length[c] && received[c] >= expect_count[c]) begin
          stream_position[c] = 0;
          received[c]        = 0;
          mismatches[c]      = 0;
        end
      end
    endfunction

    // rec_ready high from the next edge on
    static task automatic quiet_link();
      ready_mode = 0;
      stall_left = 0;
      repeat (2) @(posedge clk_core);
    endtask

    static task automatic stall_link(int percent);
      keep_streams();
      ready_mode    = 1;
      ready_percent = percent;
      stall_left    = 0;
    endtask

    // A record waits on the link until the next quiet_link
    static task automatic hold_stall(int cycles);
      keep_streams();
      ready_mode = 1;
      hold_link(cycles);
    endtask

    static task automatic hold_set_quiet(string what, output logic [31:0] kept);
      keep_streams();
      quiet_link();
      hold_ctrl(2'b11, 1'b1, what, LINK_QUIET);
      hold_read(what, kept, LINK_QUIET);
    endtask

    static task automatic test_stallhold();
      logic [31:0] value;
      logic [31:0] kept;
      logic [31:0] status;
      logic [31:0] data;
      logic [2:0]  order [8];
      logic [2:0]  swap;
      logic [28:0] upper;
      logic [1:0]  other;
      bit          error;
      bit          set_stalled;
      bit          release_stalled;
      int          stalls;
      int          pick;

      // Reset value
      hold_check_ctrl("after reset");
      hold_read("after reset", value, LINK_QUIET);
      check(value === 32'd0, $sformatf("RECSTALL reads %08h after reset", value));

      // Every CTRL value in random order, with the bits above bit 2
      // clear, set and random
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 8; i++) order[i] = 3'(i);
        for (int i = 7; i > 0; i--) begin
          pick     = random_range(0, i);
          swap     = order[i];
          order[i] = order[pick];
          order[pick] = swap;
        end
        for (int i = 0; i < 8; i++) begin
          upper = (round == 0) ? 29'd0 : (round == 1) ? '1 : 29'(random_word());
          hold_ctrl(order[i][1:0], order[i][2], "CTRL read-back", LINK_QUIET, upper);
          hold_check_ctrl($sformatf("CTRL written %08h", {upper, order[i]}));
          reg_read(STATUS, status);
          check(status === {30'd0, ~order[i][1:0]}, $sformatf("STATUS %08h with CTRL %03b", status, order[i]));
        end
      end

      // Every register with the hold set and both channels off
      hold_ctrl(2'b00, 1'b1, "hold alone", LINK_QUIET);
      check_reset_values("hold set after reset", 32'h4);

      // Writes elsewhere, with bit 2 of their data the other way, leave
      // the hold as it was
      for (int state = 0; state < 2; state++) begin
        hold_ctrl(2'b00, state[0], "before writes elsewhere", LINK_QUIET);
        data = state[0] ? 32'hFFFF_FFFB : 32'h0000_0004;
        reg_write(BASE0, data);
        reg_write(BASE1, data);
        reg_write(DEPTH0, state[0] ? 32'd3 : 32'd4);
        reg_write(DEPTH1, state[0] ? 32'd8 : 32'd5);
        reg_write(ERRFMT0, data);
        reg_write(ERRWALK0, data);
        reg_write(ERRFMT1, data);
        reg_write(ERRWALK1, data);
        reg_write(WINDOWS0, data);
        reg_write(SPAN0, data);
        reg_write(WINDOWS1, data);
        reg_write(SPAN1, data);
        hold_clear(data, "write to RECSTALL", LINK_QUIET);
        reg_write(STATUS, data, ERROR);
        reg_write(PARAM, data, ERROR);
        reg_write(16'h4040, data, ERROR);
        reg_write(16'h4100, data, ERROR);
        ahb_access(1'b1, CTRL, data, 3'd1, ERROR, value, error);
        ahb_access(1'b1, CTRL + 16'd2, data, 3'd2, ERROR, value, error);
        for (int c = 0; c < 2; c++) begin
          ahb_access(1'b1, image_address(c, 0), data, 3'd2, OKAY, value, error);
          shadow[c][0]       = data;
          shadow_known[c][0] = 1'b1;
        end
        hold_check_ctrl("after writes elsewhere");
        reg_check(STATUS, 32'h3, "after writes elsewhere");
      end

      // Traffic of both channels
      recstall_case(600);
      load_images();
      apply_config();
      hold_ctrl(2'b11, 1'b0, "channels on", LINK_QUIET);
      stall_link(50);
      start_streams(2'b11, 10, 10);
      repeat (300) @(posedge clk_core);
      hold_read("counting", value);
      quiet_link();
      hold_read("counting", value, LINK_QUIET);
      check(value > 32'd20, $sformatf("counting: RECSTALL reads %0d", value));

      // Hold set and released on a quiet link, stalls between
      for (int round = 0; round < 3; round++) begin
        hold_set_quiet("hold set on a quiet link", kept);
        stalls = stall_count;
        stall_link(40);
        for (int i = 0; i < 4; i++) begin
          repeat (random_range(20, 200)) @(posedge clk_core);
          hold_read("held in stalls", value);
          check(value === kept, $sformatf("held in stalls: RECSTALL went from %0d to %0d", kept, value));
        end
        check(stall_count - stalls > 20, $sformatf("held in stalls: only %0d stall cycles", stall_count - stalls));
        quiet_link();
        hold_ctrl(2'b11, 1'b0, "hold released on a quiet link", LINK_QUIET);
        hold_read("released on a quiet link", value, LINK_QUIET);
        check(value === kept, $sformatf("released on a quiet link: RECSTALL went from %0d to %0d", kept, value));
        stall_link(40);
        repeat (random_range(100, 300)) @(posedge clk_core);
        hold_read("counting after a release", value);
        quiet_link();
        hold_read("counted after a release", value, LINK_QUIET);
        check(value > kept, $sformatf("counted after a release: RECSTALL went from %0d to %0d", kept, value));
      end

      // Hold set and released inside stall runs and outside them
      for (int round = 0; round < 12; round++) begin
        set_stalled     = round % 2 == 1;
        release_stalled = round % 4 >= 2;
        if (set_stalled) begin
          hold_stall(random_range(2, 30));
        end else begin
          keep_streams();
          quiet_link();
        end
        hold_ctrl(2'b11, 1'b1, "hold set", set_stalled ? LINK_STALLED : LINK_QUIET);
        if (!set_stalled) hold_stall(random_range(2, 30));
        hold_read("held in a stall", kept, LINK_STALLED);
        repeat (random_range(0, 100)) @(posedge clk_core);
        hold_read("held in a stall", value, LINK_STALLED);
        check(value === kept, $sformatf("held in a stall: RECSTALL went from %0d to %0d", kept, value));
        if (!release_stalled) quiet_link();
        hold_ctrl(2'b11, 1'b0, "hold released", release_stalled ? LINK_STALLED : LINK_QUIET);
        if (!release_stalled) hold_stall(random_range(2, 30));
        repeat (random_range(0, 60)) @(posedge clk_core);
        hold_read("counting in a stall", value, LINK_STALLED);
        quiet_link();
        hold_read("after a stall", value, LINK_QUIET);
      end

      // RECSTALL written while held, in a stall and on a quiet link
      for (int round = 0; round < 4; round++) begin
        hold_set_quiet("hold before a clear", kept);
        hold_stall(random_range(2, 30));
        if (round % 2 == 0) quiet_link();
        hold_clear(random_word(), "clear while held", (round % 2 == 1) ? LINK_STALLED : LINK_QUIET);
        if (round % 2 == 0) hold_stall(random_range(2, 30));
        for (int i = 0; i < 3; i++) begin
          repeat (random_range(0, 60)) @(posedge clk_core);
          hold_read("held after a clear", value, LINK_STALLED);
          check(value === 32'd0, $sformatf("held after a clear: RECSTALL reads %0d", value));
        end
        if (round < 2) quiet_link();
        hold_ctrl(2'b11, 1'b0, "release after a clear", (round < 2) ? LINK_QUIET : LINK_STALLED);
        if (round < 2) hold_stall(random_range(2, 30));
        repeat (random_range(0, 60)) @(posedge clk_core);
        hold_read("counting after a clear while held", value, LINK_STALLED);
        quiet_link();
        hold_read("counted after a clear while held", value, LINK_QUIET);
      end

      // Hold toggled, rewritten and cleared under single-cycle stalls
      ready_mode    = 3;
      ready_percent = 50;
      for (int i = 0; i < 40; i++) begin
        keep_streams();
        pick = random_range(0, 3);
        if (pick == 0) begin
          hold_clear(random_word(), "clear in single-cycle stalls");
        end else if (pick == 1) begin
          hold_ctrl(2'b11, ctrl_hold, "bit 2 written again in single-cycle stalls");
        end else begin
          hold_ctrl(2'b11, !ctrl_hold, "hold toggled in single-cycle stalls");
        end
        repeat (random_range(0, 20)) @(posedge hclk);
        hold_read("single-cycle stalls", value);
        repeat (random_range(0, 20)) @(posedge hclk);
      end
      quiet_link();
      hold_read("after single-cycle stalls", value, LINK_QUIET);
      if (ctrl_hold) hold_ctrl(2'b11, 1'b0, "release after single-cycle stalls", LINK_QUIET);

      // Channel 0 disabled with the hold kept and bits [1:0] then written
      // alone, and channel 1 disabled with bit 2 at 0 while held
      for (int c = 0; c < 2; c++) begin
        other = (c == 0) ? 2'b10 : 2'b01;
        hold_set_quiet("hold before a disable", kept);
        stall_link(50);
        repeat (random_range(50, 200)) @(posedge clk_core);
        if (c == 0) begin
          hold_ctrl(other, 1'b1, "channel 0 disabled, hold kept");
          hold_check_ctrl("channel 0 disabled, hold kept");
          repeat (300) @(posedge clk_core);
          hold_read("held after a disable", value);
          check(value === kept, $sformatf("held after a disable: RECSTALL went from %0d to %0d", kept, value));
          hold_ctrl(other, 1'b0, "bits [1:0] alone");
        end else begin
          hold_ctrl(other, 1'b0, "channel 1 disabled with bit 2 at 0");
          repeat (300) @(posedge clk_core);
        end
        hold_check_ctrl("after a write of bits [1:0] alone");
        reg_read(STATUS, status);
        check(status[c] === 1'b1 && status[c + 2] === 1'b0, $sformatf("STATUS %08h after channel %0d was disabled", status, c));
        check(received[c] <= expect_count[c], $sformatf("channel %0d sent too many records before the disable", c));
        stream_running[c] = 1'b0;
        stall_link(50);
        stalls = stall_count;
        repeat (random_range(400, 800)) @(posedge clk_core);
        hold_read("counting with one channel", value);
        quiet_link();
        hold_read("counted with one channel", value, LINK_QUIET);
        check(stall_count - stalls > 5, $sformatf("counted with one channel: only %0d stall cycles", stall_count - stalls));

        // The channel on again from the first sync
        repeat (300) @(posedge clk_core);
        hold_ctrl(2'b11, 1'b0, "channels on again", LINK_QUIET);
        stream_position[c] = 0;
        received[c]        = 0;
        mismatches[c]      = 0;
        stream_running[c]  = 1'b1;
      end

      // AHB reset with the hold set and with it clear
      for (int round = 0; round < 2; round++) begin
        if (round == 0) begin
          hold_set_quiet("hold before an AHB reset", kept);
        end else begin
          quiet_link();
          hold_read("before an AHB reset", kept, LINK_QUIET);
        end
        stall_link(40);
        repeat (random_range(20, 100)) @(posedge clk_core);
        ahb_reset(random_range(1, 3));
        repeat (random_range(20, 100)) @(posedge clk_core);
        hold_check_ctrl("after an AHB reset");
        hold_read("after an AHB reset", value);
        repeat (random_range(50, 100)) @(posedge clk_core);
        quiet_link();
        hold_read("after an AHB reset", value, LINK_QUIET);
        check((round == 0) ? value === kept : value > kept,
              $sformatf("after an AHB reset: RECSTALL went from %0d to %0d", kept, value));
        if (round == 0) hold_ctrl(2'b11, 1'b0, "release after an AHB reset", LINK_QUIET);
      end

      // Core reset alone with the hold set, in a stall and on a quiet
      // link, then both resets together
      for (int round = 0; round < 3; round++) begin
        hold_set_quiet("hold before a reset", kept);
        if (round == 0) begin
          hold_stall(random_range(20, 200));
        end else begin
          stall_link(50);
          repeat (random_range(20, 200)) @(posedge clk_core);
        end

        // The fall keeps out of the first 1.5 ns after an edge and stays in
        // its cycle, as in the RECSTALL test, so the monitor never judges
        // trc_ready sampled at that edge against channels already marked
        // disabled
        #(1.5 + random_range(0, int'(core_ps) - 2333) / 1000.0);
        expect_mode[0] = EXPECT_IGNORED;
        expect_mode[1] = EXPECT_IGNORED;
        if (round < 2) begin
          core_reset(reset_min_ns + 400.0 * round);
        end else begin
          fork
            ahb_reset(random_range(1, 4));
            core_reset(60.0);
          join
        end
        stop_streams();
        expect_mode[0] = EXPECT_NONE;
        expect_mode[1] = EXPECT_NONE;
        wait_after_core_reset();
        stall_left = 0;
        check_reset_values((round < 2) ? "after a core reset with the hold set" : "after both resets with the hold set");
        hold_read("after a reset with the hold set", value, LINK_QUIET);
        check(value === 32'd0, $sformatf("after a reset with the hold set: RECSTALL reads %0d", value));

        // Counting again with bits [1:0] set
        apply_config();
        hold_ctrl(2'b11, 1'b0, "channels on after a reset", LINK_QUIET);
        start_streams(2'b11, 10, 10);
        stall_link(50);
        repeat (random_range(200, 500)) @(posedge clk_core);
        hold_read("counting after a reset", value);
        quiet_link();
        hold_read("counted after a reset", value, LINK_QUIET);
        check(value > 32'd0, $sformatf("counted after a reset: RECSTALL reads %0d", value));
      end

      // The case to its end with bit 2 at 0
      stall_link(50);
      wait_records(2'b11);
      stop_streams();
      quiet_link();
      hold_read("at the end", value, LINK_QUIET);
      stop_channels();
      $display("RECSTALL hold: %0d reads checked, %0d CTRL writes, %0d stall cycles seen", hold_reads, hold_writes, stall_count);
      cases_run++;
    endtask

    // ------------------------------------------------------------------
    // Core reset that overlaps an AHB reset
    // ------------------------------------------------------------------

    // Move clk_core against hclk while the core is in reset. Where the two
    // periods are commensurate, the shift keeps their rising edges apart.
    static task automatic shift_core_phase();
      longint step;
      longint shift;
      step = gcd(core_ps, hclk_ps);
      do begin
        shift = random_range(1, int'(core_ps) - 1);
      end while (step > 1 && (core_first_ps + shift - hclk_first_ps) % step == 0);
      core_stretch = shift / 1000.0;
    endtask

    // A transfer that starts at the edge S that first samples rst_n high,
    // or at one of the three edges after it, gets the two-cycle ERROR, and
    // a later one is served. The rise always lies at least 1 ns from an
    // hclk edge, so S is exact. Served transfers are held to their exact
    // length by the master.
    static function automatic bit reset_view_judge(int id, bit core_reset_seen, longint sample_ps, string what);
      int    slot = id % RING;
      int    after;
      int    expect_response;
      string name;
      after = int'((to_ps(request_start[slot]) - sample_ps) / hclk_ps);
      expect_response = (core_reset_seen && after < SYNC_EDGES + HOLD_OFF_EDGES) ? ERROR : OKAY;
      name = $sformatf("%s %s%s, %s", request_write[slot] ? "write" : "read", register_name(request_address[slot]),
                       core_reset_seen ? $sformatf(" at S+%0d", after) : "", what);
      judge(id, expect_response, name);
      if (expect_response == ERROR && request_error[slot]) begin
        check(request_cycles[slot] == 2, $sformatf("%s: ERROR in %0d cycles, 2 expected", name, request_cycles[slot]));
      end
      return !request_error[slot] && !request_aborted[slot];
    endfunction

    // A read of CTRL waits through the resets and starts in the first
    // cycle after hresetn rises. Reads and a write follow it from the
    // given number of cycles after its address phase, back to back.
    static task automatic reset_view_transfers(int first_id, int delay, bit core_reset_seen, longint sample_ps, string what);
      int          slot;
      int          ids [5];
      logic [31:0] base;
      logic [31:0] expected [5];
      bit          served;
      bit          written;

      slot = first_id % RING;
      while (request_start[slot] < 0.0 && !request_done[slot]) @(posedge hclk);
      check(to_ps(request_start[slot]) == next_edge(to_ps(ahb_reset_rise), hclk_first_ps, hclk_ps),
            $sformatf("%s: the first read did not start in the first cycle after hresetn rose", what));
      repeat (delay) @(posedge hclk);

      base = (random_word() & 32'hFFFF_E000) | 32'h0000_2000;
      ahb_post(1'b0, PARAM, 32'd0, 3'd2, ids[0]);
      ahb_post(1'b1, BASE0, base, 3'd2, ids[1]);
      ahb_post(1'b0, BASE0, 32'd0, 3'd2, ids[2]);
      ahb_post(1'b0, BASE1, 32'd0, 3'd2, ids[3]);
      ahb_post(1'b0, CTRL, 32'd0, 3'd2, ids[4]);
      ahb_wait_all();

      served = reset_view_judge(first_id, core_reset_seen, sample_ps, what);
      if (served) check(request_read[slot] === 32'd0, $sformatf("%s: CTRL reads %08h", what, request_read[slot]));
      written = 1'b0;
      for (int i = 0; i < 5; i++) begin
        served = reset_view_judge(ids[i], core_reset_seen, sample_ps, what);
        if (i == 1) written = served;
        expected[i] = (i == 0) ? ras_depth : (i == 2 && written) ? base : 32'd0;
        if (served && i != 1) begin
          check(request_read[ids[i] % RING] === expected[i],
                $sformatf("%s: %s reads %08h, expected %08h", what, register_name(request_address[ids[i] % RING]),
                          request_read[ids[i] % RING], expected[i]));
        end
      end
      sweep_points++;
    endtask

    // Both resets low together for at least 70 ns. With hresetn released
    // first, at edge H0, rst_n rises offset ns after H0. With rst_n
    // released first, offset ns after an hclk edge, hresetn is released
    // at edge S + release_edge, S being the first edge after the rise.
    static task automatic overlap_point(bit core_first, int offset, int release_edge, int delay);
      int      first_id;
      realtime rise;
      string   what;

      ahb_wait_all();
      repeat (random_range(2, 6)) @(posedge hclk);

      @(posedge hclk);
      #0.5;
      hresetn = 1'b0;
      #(random_range(0, 10000) / 1000.0);
      rst_n = 1'b0;
      channel_enabled[0] = 1'b0;
      channel_enabled[1] = 1'b0;
      shift_core_phase();
      ahb_post(1'b0, CTRL, 32'd0, 3'd2, first_id);

      if (!core_first) begin
        repeat (4) @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
        #(offset - 0.5);
        rst_n = 1'b1;
        rise  = $realtime;
        what  = $sformatf("rst_n rose %0d ns after hresetn's edge", offset);
      end else begin
        repeat (4) @(posedge hclk);
        #(offset);
        rst_n = 1'b1;
        rise  = $realtime;
        repeat (release_edge + 1) @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
        what    = $sformatf("hresetn released at S+%0d, rst_n %0d ns after an edge", release_edge, offset);
      end
      reset_view_transfers(first_id, delay, 1'b1, next_edge(to_ps(rise), hclk_first_ps, hclk_ps), what);
    endtask

    // hresetn alone, rst_n high throughout
    static task automatic ahb_alone_point(int cycles, int delay);
      int first_id;
      ahb_wait_all();
      repeat (random_range(2, 6)) @(posedge hclk);
      @(posedge hclk);
      #0.5;
      hresetn = 1'b0;
      ahb_post(1'b0, CTRL, 32'd0, 3'd2, first_id);
      repeat (cycles) @(posedge hclk);
      #0.5;
      hresetn = 1'b1;
      reset_view_transfers(first_id, delay, 1'b0, 0, $sformatf("hresetn alone for %0d cycles", cycles));
    endtask

    // Both flags stay set to the end of the test, and a test that follows
    // in the same run finds them cleared by the restart. Verilator 5.046
    // dropped the store that set them when a second store in this task
    // cleared them after the loops below.
    static task automatic test_reset_overlap();
      lengths_near_reset = 1'b1;
      ahb_ghost          = 1'b1;

      // hresetn released first
      for (int offset = 1; offset < 20; offset++) begin
        for (int delay = 0; delay < 4; delay++) overlap_point(1'b0, offset, 0, delay);
      end

      // rst_n released first
      for (int release_edge = 0; release_edge < 3; release_edge++) begin
        for (int offset = 1; offset < 20; offset++) overlap_point(1'b1, offset, release_edge, offset % 4);
      end

      for (int pulse = 0; pulse < 6; pulse++) ahb_alone_point(1 + pulse % 3, pulse % 4);

      $display("reset overlap: %0d points", sweep_points);
      cases_run++;
    endtask

    // ------------------------------------------------------------------
    // Record base across a disable
    // ------------------------------------------------------------------

    // Give the walker time to fill the link, the record FIFO and its own
    // record register while rec_ready is low
    static task automatic fill_record_path(int words);
      int start = core_edges;
      while (stream_position[1] < words && core_edges - start < 2000) @(posedge clk_core);
      repeat (400) @(posedge clk_core);
    endtask

    static task automatic test_record_base();
      logic [32:0] moved_stream [$];
      logic [79:0] moved_expect [$];
      int          moved_word   [$];
      logic [31:0] moved_value  [$];
      logic [31:0] old_base;
      logic [31:0] new_base;
      logic [31:0] status;
      int          old_length;

      cases_from_plusargs("indirect_chain,indirect_chain_moved");
      if (case_list.size() != 2) begin
        fail("record_base takes two cases, the first at the old base and the second at the new");
        return;
      end

      // The second case gives the new base, its stream and its records
      read_case(case_list[1]);
      new_base = config_base[1];
      for (int i = 0; i < stream_length[1]; i++) moved_stream.push_back(stream_words[1][i]);
      for (int i = 0; i < expect_count[1]; i++) moved_expect.push_back(expect_record[1][i]);
      for (int i = 0; i < image_count[1]; i++) begin
        moved_word.push_back(image_word[1][i]);
        moved_value.push_back(image_value[1][i]);
      end

      read_case(case_list[0]);
      old_base   = config_base[1];
      old_length = stream_length[1];
      check(image_count[1] == moved_word.size(), "record_base: the two cases differ in their channel 1 image");
      for (int i = 0; i < image_count[1] && i < moved_word.size(); i++) begin
        check(image_word[1][i] == moved_word[i] && image_value[1][i] === moved_value[i],
              $sformatf("record_base: channel 1 image line %0d differs between the cases", i));
      end
      check(expect_count[1] > RECORDS_HELD && stream_length[0] == 0 && old_base != new_base,
            $sformatf("record_base: %0d records at base %08h, then base %08h", expect_count[1], old_base, new_base));
      foreach (moved_stream[i]) stream_words[1][old_length + i] = moved_stream[i];
      stream_length[1] = old_length + moved_stream.size();

      stop_channels();
      load_images();
      apply_config();

      // Records held back, channel 1 disabled and BASE1 rewritten before
      // they move. Each keeps the base that it was walked at.
      expect_count[1] = RECORDS_HELD;
      ready_mode      = 1;
      ready_percent   = 100;
      stall_left      = 1 << 30;
      set_ctrl(2'b10);
      start_streams(2'b10, 0, 0);
      stream_stop[1] = old_length;
      fill_record_path(old_length);
      check(received[1] == 0 && s_rec_valid === 1'b1,
            $sformatf("record_base: %0d records moved with rec_ready low, rec_valid %b", received[1], s_rec_valid));
      stop_streams();
      set_ctrl(2'b00);
      reg_write(BASE1, new_base);
      reg_check(BASE1, new_base, "record_base: BASE1 written after the disable");
      reg_read(STATUS, status);
      check(status[1] === 1'b1 && status[3] === 1'b0, $sformatf("record_base: STATUS %08h after the disable", status));
      stall_left = 0;
      wait_records(2'b10);
      check(received[1] == RECORDS_HELD, $sformatf("record_base: %0d records after the disable, %0d expected", received[1], RECORDS_HELD));

      // Again, with channel 1 enabled at the new base and walking before
      // the held records move. Its blocks carry the new base.
      reg_write(BASE1, old_base);
      foreach (moved_expect[i]) expect_record[1][RECORDS_HELD + i] = moved_expect[i];
      expect_count[1] = RECORDS_HELD + moved_expect.size();
      stall_left      = 1 << 30;
      set_ctrl(2'b10);
      start_streams(2'b10, 0, 0);
      stream_stop[1] = old_length;
      fill_record_path(old_length);
      stop_streams();
      set_ctrl(2'b00);
      reg_write(BASE1, new_base);
      set_ctrl(2'b10);
      stream_position[1] = old_length;
      stream_stop[1]     = MAX_STREAM;
      stream_running[1]  = 1'b1;
      fill_record_path(stream_length[1]);
      check(received[1] == 0 && s_rec_valid === 1'b1,
            $sformatf("record_base: %0d records moved with rec_ready low after the enable, rec_valid %b", received[1], s_rec_valid));
      stall_left = 0;
      wait_records(2'b10);
      reg_check(ERRFMT1, 32'd0, "record_base");
      reg_check(ERRWALK1, 32'd0, "record_base");
      stop_streams();
      stop_channels();
      cases_run += 2;
    endtask

    // ------------------------------------------------------------------
    // Tests by name
    // ------------------------------------------------------------------

    static task automatic run_test(string name, int index);
      case (name)
        "workload":     test_workload();
        "backpressure": test_backpressure();
        "ahb":          test_ahb();
        "core_reset":   test_core_reset();
        "ahb_reset":    test_ahb_reset();
        "reset_min": begin
          if (index == 0) test_reset_min();
          else fail("test reset_min starts from power-up, so it must come first in its run");
        end
        "errors": begin
          test_case_list("");
          test_realign_cuts();
        end
        "stack":        test_case_list("");
        "disable":      test_disable();
        "review":       test_review();
        "recstall":     test_recstall();
        "stallhold":    test_stallhold();
        "reset_overlap": test_reset_overlap();
        "record_base":  test_record_base();
        default:        fail($sformatf("test %s not known", name));
      endcase
    endtask

  endclass

  // ==================================================================
  // Processes
  // ==================================================================

  always @(negedge rst_n) begin
    core_reset_falls++;
    core_reset_fall = $realtime;
  end

  always @(posedge rst_n) begin
    core_reset_rise = $realtime;
  end

  always @(negedge hresetn) ahb_reset_fall = $realtime;
  always @(posedge hresetn) ahb_reset_rise = $realtime;

  // Outputs fall with rst_n, not at the next edge
  always @(negedge rst_n) begin
    #0.2;
    if (checks_on && !rst_n && (trc0_ready !== 1'b0 || trc1_ready !== 1'b0 || rec_valid !== 1'b0)) begin
      bench::fail($sformatf("rst_n fell but trc0_ready %b trc1_ready %b rec_valid %b did not follow",
                            trc0_ready, trc1_ready, rec_valid));
    end
  end

  always @(posedge hclk) begin
    #1;
    if (ahb_on) bench::ahb_step();
    hsel_port   = hsel;
    haddr_port  = haddr;
    htrans_port = htrans;
    hwrite_port = hwrite;
    hsize_port  = hsize;
    hwdata_port = hwdata;
  end

  initial begin
    for (int c = 0; c < 2; c++) begin
      trc_valid[c]       = 1'b0;
      trc_data[c]        = 32'd0;
      trc_sync[c]        = 1'b0;
      stream_running[c]  = 1'b0;
      stream_position[c] = 0;
      stream_stop[c]     = MAX_STREAM;
      gap_percent[c]     = 0;
      stream_delay[c]    = 0;
      ingress_garbage[c] = 1'b0;
      channel_enabled[c] = 1'b0;
      expect_mode[c]     = EXPECT_NONE;
      received[c]        = 0;
      mismatches[c]      = 0;
    end
    rec_ready = 1'b1;
    hsel      = 1'b0;
    haddr     = 16'd0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hwdata    = 32'd0;
  end

  always @(posedge clk_core) begin
    #1;
    core_edges++;
    edges_released = (s_rst_n === 1'b1) ? edges_released + 1 : 0;
    if (checks_on) bench::monitor_step();
    for (int c = 0; c < 2; c++) bench::ingress_step(c);
    bench::stall_step();
    bench::ready_step();
    trc_valid_port = trc_valid;
    trc_data_port  = trc_data;
    trc_sync_port  = trc_sync;
    rec_ready_port = rec_ready;
    scan_mode_port = scan_mode;
  end

  // ==================================================================
  // Main sequence
  // ==================================================================

  string test_name;
  real   watchdog_us = 2000.0;

  // Every run ends within its own time limit, the sum of those of its
  // tests. The runs are paced by clk_core, so each limit is scaled from
  // its 13.333 ns value.
  initial begin : watchdog
    string names;
    string name;
    real   period = 13.333;
    if (!$value$plusargs("test=%s", names)) names = "workload";
    void'($value$plusargs("period_ns=%f", period));
    watchdog_us = 0.0;
    for (int i = 0; bench::list_item(names, i) != ""; i++) begin
      name = bench::list_item(names, i);
      case (name)
        "workload":     watchdog_us += 3000.0;
        "ahb":          watchdog_us += 8000.0;
        "review":       watchdog_us += 8000.0;
        default:        watchdog_us += 5000.0;
      endcase
    end
    watchdog_us = watchdog_us * period / 13.333;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("FAIL watchdog at %0.1f us", watchdog_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : main
    string names;
    string test_names [$];

    if (!$value$plusargs("test=%s", names)) names = "workload";
    for (int i = 0; bench::list_item(names, i) != ""; i++) test_names.push_back(bench::list_item(names, i));
    if (test_names.size() == 0) test_names.push_back("workload");
    test_name = test_names[0];
    bench::reseed(0);
    $display("tdec_tb: test %s, clk_core %0.3f ns, hclk %0.3f ns", names, core_period, hclk_period);
    bench::derive_figures();

    // Garbage on every input until the resets act
    for (int c = 0; c < 2; c++) ingress_garbage[c] = 1'b1;
    if (test_name == "reset_min") begin
      rst_n   = 1'b1;
      hresetn = 1'b1;
      repeat (30) begin
        @(posedge hclk);
        #1;
        hsel      = $urandom;
        haddr     = $urandom;
        htrans    = $urandom;
        hwrite    = $urandom;
        hsize     = $urandom;
        hwdata    = $urandom;
        rec_ready = $urandom;
        hready_garbage    = $urandom;
        hready_garbage_on = 1'b1;
        scan_en   = $urandom;
        scan_mode = $urandom;
        scan_in   = $urandom;
      end
      hready_garbage_on = 1'b0;
      scan_en   = 1'b0;
      scan_mode = 1'b0;
      scan_in   = 8'd0;
    end else begin
      rst_n   = 1'b0;
      hresetn = 1'b0;
      bench::release_resets();
      bench::start_checks();
    end
    for (int c = 0; c < 2; c++) ingress_garbage[c] = 1'b0;

    if (test_name != "reset_min") bench::read_depth();

    // Each further test of the run starts from both resets
    foreach (test_names[i]) begin
      if (i > 0) begin
        test_name = test_names[i];
        $display("tdec_tb: test %s after both resets, at %0.1f us", test_name, $realtime / 1000.0);
        bench::restart(i);
      end
      bench::run_test(test_name, i);
    end

    $display("checked: %0d records, %0d transfers, %0d words sent, %0d other checks, %0d cases, %0.1f us",
             records_compared, transfers_checked, words_sent, checks_done, cases_run, $realtime / 1000.0);
    if (failures == 0 && records_compared + transfers_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
