// Self-checking top-level testbench of gme_top
`timescale 1ns/1ps

module gme_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 16;

  // The minimum lengths count edges at the roots, and the gates may block the first four edges
  // of each clock after power-up and after test_mode falls
  localparam int START_RESET_CYCLES = 20;
  localparam int QUIET_FAB_CYCLES = 64;
  localparam int SETTLE_FAB_CYCLES = 72;

  // Segment flags and words, as written by tests/gen_cases.py
  localparam int F_CORE_RESET = 1 << 0;
  localparam int F_CONFIG = 1 << 1;
  localparam int F_COUNTERS = 1 << 2;
  localparam int F_DRAIN_HOLD = 1 << 3;
  localparam int F_ABORT_GRAD = 1 << 4;
  localparam int F_ABORT_DRAIN = 1 << 5;
  localparam int F_FAB_RESET = 1 << 6;
  localparam int F_CONFIG_MID = 1 << 7;
  localparam int F_RANDOM_STALL = 1 << 8;
  localparam int F_GRAD_AFTER_IDX = 1 << 9;
  localparam int F_FIGURES = 1 << 10;
  localparam int F_HOLD_BOUND = 1 << 11;
  localparam int F_NO_STALL = 1 << 12;
  localparam int F_STATUS_POLL = 1 << 13;
  localparam int F_GRAD_AFTER_DRAIN = 1 << 14;

  localparam int SEGMENT_WORDS = 32;
  localparam int W_FLAGS = 0;
  localparam int W_TILES = 1;
  localparam int W_CHUNKS = 2;
  localparam int W_IDX = 3;
  localparam int W_GRAD = 5;
  localparam int W_DRAIN = 7;
  localparam int W_DRAIN_BEATS = 9;
  localparam int W_GRAD_BEATS = 10;
  localparam int W_TOKENS = 11;
  localparam int W_COUNTERS = 12;
  localparam int W_MARK_A = 23;
  localparam int W_MARK_B = 24;
  localparam int W_MARK_C = 25;
  localparam int W_MARK_D = 26;
  localparam int W_MID_TILES = 27;
  localparam int W_MID_CHUNKS = 28;
  localparam int W_DUP_FIRST = 29;
  localparam int W_DUP_LAST = 30;
  localparam int W_SEED = 31;

  // Register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_TILES = 12'h004;
  localparam logic [11:0] A_CHUNKS = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_SCRATCH = 12'h010;
  localparam logic [11:0] A_COUNTER0 = 12'h020;
  localparam logic [11:0] A_DISCARD_RANGE = 12'h020;
  localparam int COUNTERS = 11;
  localparam logic [31:0] ID_VALUE = 32'h474D4501;

  // Capture checks
  localparam int CAPTURES = 12;
  localparam logic [31:0] SCRATCH_FUNC = 32'h13579BDF;
  localparam logic [31:0] SCRATCH_STRAY = 32'hBAD0C10C;
  localparam logic [31:0] SCRATCH_CAPTURE = 32'h2468ACE0;

  // Clocks, all three running in every mode. Offsets keep their edges apart.
  real core_half = 0.5;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    core_half = period / 2.0;
    forever #(core_half) core_clk = !core_clk;
  end

  initial begin
    #0.3;
    forever #0.625 fab_clk = !fab_clk;
  end

  initial begin
    #0.25;
    forever #0.5 test_clk = !test_clk;
  end

  // DUT ports
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic idx_tvalid = 1'b0;
  wire idx_tready;
  logic [31:0] idx_tdata = '0;
  logic idx_tlast = 1'b0;
  logic grad_tvalid = 1'b0;
  wire grad_tready;
  logic [511:0] grad_tdata = '0;
  logic [4:0] grad_tuser = '0;
  logic grad_tlast = 1'b0;
  wire drain_tvalid;
  logic drain_tready = 1'b0;
  wire [511:0] drain_tdata;
  wire drain_tlast;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  wire ahb_hready;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire scan_ph0_out;

  gme_top dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .test_clk(test_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .idx_tvalid(idx_tvalid),
    .idx_tready(idx_tready),
    .idx_tdata(idx_tdata),
    .idx_tlast(idx_tlast),
    .grad_tvalid(grad_tvalid),
    .grad_tready(grad_tready),
    .grad_tdata(grad_tdata),
    .grad_tuser(grad_tuser),
    .grad_tlast(grad_tlast),
    .drain_tvalid(drain_tvalid),
    .drain_tready(drain_tready),
    .drain_tdata(drain_tdata),
    .drain_tlast(drain_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_ph0_out(scan_ph0_out)
  );

  // Case files
  string test_name = "sustained";
  string folder = "";
  string case_name = "";
  int seed = 0;
  logic [31:0] segment_mem [0:16383];
  logic [59:0] idx_mem [0:32767];
  logic [547:0] grad_mem [0:32767];
  logic [547:0] drain_mem [0:32767];
  int segment_count = 0;
  int segment_index = 0;
  logic [31:0] seg [0:SEGMENT_WORDS-1];

  // Results
  int errors = 0;
  longint cycle = 0;
  longint fab_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  function automatic string counter_name(input int index);
    case (index)
      0: return "DISCARD_RANGE";
      1: return "DISCARD_ORDER";
      2: return "DISCARD_FULL";
      3: return "RUN_SPLITS";
      4: return "BEATS_FORMAT";
      5: return "BEATS_EXTRA";
      6: return "BEATS_STALE";
      7: return "TILES_SHORT";
      8: return "TILES_UNTERMINATED";
      9: return "TILES_DRAINED";
      default: return "BATCHES";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Core streams, counted on the rising edge and driven on the falling edge

  logic idx_run = 1'b0;
  logic idx_manual = 1'b0;
  int idx_pos = 0;
  int idx_end = 0;
  int idx_sub = 0;
  int idx_wait = 0;
  int idx_count = 0;
  logic idx_fire = 1'b0;

  logic grad_run = 1'b0;
  int grad_pos = 0;
  int grad_end = 0;
  int grad_sub = 0;
  int grad_wait = 0;
  int grad_count = 0;
  logic grad_fire = 1'b0;

  logic drain_check = 1'b0;
  logic drain_hold = 1'b0;
  logic drain_random = 1'b0;
  int drain_pos = 0;
  int drain_end = 0;
  int drain_sub = 0;
  int drain_wait = 0;
  int drain_count = 0;
  int drain_expected = 0;
  logic drain_fire = 1'b0;
  logic [31:0] stall_lfsr = 32'h1;

  // Figures of the sustained run
  int mark_a = -1;
  int mark_b = -1;
  int dup_first = -1;
  int dup_last = -1;
  int hold_bound = -1;
  int grad_hold = -1;
  int free_first = -1;
  int free_last = -1;
  longint cycle_a = 0;
  longint cycle_b = 0;
  longint cycle_dup_first = 0;
  longint cycle_dup_last = 0;
  real time_a = 0.0;
  real time_b = 0.0;
  logic window_on = 1'b0;
  logic window_check = 1'b0;

  // Protocol state
  logic drain_offered = 1'b0;
  logic [511:0] drain_offered_data = '0;
  logic drain_offered_last = 1'b0;
  logic core_reset_seen = 1'b0;

  // Engine edges at which the segment's first token, first beat of either input stream and last
  // transfer on any stream were accepted, for the STATUS poll, -1 until then
  real poll_first_token = -1.0;
  real poll_first_input = -1.0;
  real poll_work_end = -1.0;

  function automatic int idx_repeat(input int position);
    return int'(idx_mem[position][59:44]);
  endfunction

  function automatic int grad_repeat(input int position);
    return int'(grad_mem[position][547:532]);
  endfunction

  function automatic int drain_repeat(input int position);
    return int'(drain_mem[position][547:532]);
  endfunction

  // The held beat waits, with its pause, until the segment's last drain beat has been accepted
  function automatic logic grad_held();
    return grad_count == grad_hold && drain_count < drain_expected;
  endfunction

  // Engine edges. The roots follow test_mode three edges of their own clock late, so an edge
  // reaches the engine as a functional edge when test_mode was low at the edge three before it.
  // In test mode the roots pulse only in captures, which the capture checks follow themselves.
  logic [2:0] core_mode_seen = '0;
  logic [2:0] fab_mode_seen = '0;

  always @(posedge core_clk)
    core_mode_seen <= {core_mode_seen[1:0], test_mode};

  always @(posedge fab_clk)
    fab_mode_seen <= {fab_mode_seen[1:0], test_mode};

  always @(posedge core_clk) if (!core_mode_seen[2]) begin
    cycle++;
    idx_fire = idx_tvalid && idx_tready;
    grad_fire = grad_tvalid && grad_tready;
    drain_fire = drain_tvalid && drain_tready;
    if (idx_fire && poll_first_token < 0.0)
      poll_first_token = $realtime;
    if ((idx_fire || grad_fire) && poll_first_input < 0.0)
      poll_first_input = $realtime;

    // Nothing is accepted or offered while the core is in reset. The first edges are skipped because
    // a gate-level start leaves outputs random until the reset has reached them. test_mode holds
    // the resets inactive inside at once, on the functional edges after its rise as well.
    if (!core_rst_n && !test_mode && cycle > 2) begin
      if (idx_tready)
        fail("idx_tready high during core reset");
      if (grad_tready)
        fail("grad_tready high during core reset");
      if (drain_tvalid)
        fail("drain_tvalid high during core reset");
      core_reset_seen = 1'b1;
    end

    // Index stream
    if (idx_fire) begin
      idx_count++;
      if (idx_sub + 1 >= idx_repeat(idx_pos)) begin
        idx_pos++;
        idx_sub = 0;
        idx_wait = (idx_pos < idx_end) ? int'(idx_mem[idx_pos][43:36]) : 0;
      end else begin
        idx_sub++;
      end
    end else if (!idx_tvalid && idx_wait > 0) begin
      idx_wait--;
    end

    // Gradient stream
    if (grad_tvalid && !grad_tready && grad_count >= free_first && grad_count <= free_last)
      fail($sformatf("grad_tready low for beat %0d with nothing to hold it back", grad_count));
    if (grad_fire) begin
      if (grad_count == mark_a) begin
        cycle_a = cycle;
        time_a = $realtime;
      end
      if (grad_count == mark_b) begin
        cycle_b = cycle;
        time_b = $realtime;
      end
      if (grad_count == dup_first)
        cycle_dup_first = cycle;
      if (grad_count == dup_last)
        cycle_dup_last = cycle;
      if (window_check && grad_count == mark_a)
        window_on = 1'b1;
      grad_count++;
      if (grad_sub + 1 >= grad_repeat(grad_pos)) begin
        grad_pos++;
        grad_sub = 0;
        grad_wait = (grad_pos < grad_end) ? int'(grad_mem[grad_pos][531:524]) : 0;
      end else begin
        grad_sub++;
      end
    end else if (!grad_tvalid && grad_wait > 0 && !grad_held()) begin
      grad_wait--;
    end

    // Peak window checks
    if (window_on) begin
      if (!grad_fire)
        fail($sformatf("no gradient beat accepted inside the peak window (beat %0d)", grad_count));
      if (!drain_fire)
        fail($sformatf("no drain beat inside the peak window (gradient beat %0d)", grad_count));
      if (grad_count > mark_b) begin
        window_on = 1'b0;
        window_check = 1'b0;
      end
    end

    // Drain stream checks
    if (drain_offered && core_rst_n && !core_reset_seen) begin
      if (!drain_tvalid)
        fail("drain_tvalid withdrawn before the beat was accepted");
      else if (drain_tdata !== drain_offered_data || drain_tlast !== drain_offered_last)
        fail("drain beat changed while it waited for drain_tready");
    end
    drain_offered = drain_tvalid && !drain_tready && core_rst_n;
    drain_offered_data = drain_tdata;
    drain_offered_last = drain_tlast;
    if (core_rst_n)
      core_reset_seen = 1'b0;

    if (drain_fire) begin
      if (hold_bound >= 0 && drain_count == 0 && grad_count > hold_bound)
        fail($sformatf("%0d gradient beats accepted before the first drain beat left, at most %0d expected",
                       grad_count, hold_bound));
      if (drain_check) begin
        if (drain_count >= drain_expected) begin
          fail($sformatf("unexpected drain beat %0d", drain_count));
        end else begin
          logic [547:0] entry;
          logic expect_last;
          entry = drain_mem[drain_pos];
          expect_last = entry[512] && (drain_sub + 1 == drain_repeat(drain_pos));
          if (drain_tdata !== entry[511:0])
            fail($sformatf("segment %0d drain beat %0d (tile %0d beat %0d) is %h, expected %h", segment_index,
                           drain_count, drain_count / 256, drain_count % 256, drain_tdata, entry[511:0]));
          if (drain_tlast !== expect_last)
            fail($sformatf("drain beat %0d has drain_tlast %b", drain_count, drain_tlast));
          if (drain_sub + 1 >= drain_repeat(drain_pos)) begin
            drain_pos++;
            drain_sub = 0;
            drain_wait = (drain_pos < drain_end) ? int'(drain_mem[drain_pos][531:516]) : 0;
          end else begin
            drain_sub++;
          end
        end
        drain_count++;
      end else if (core_rst_n) begin
        fail("drain beat with no tile expected");
      end
    end else if (drain_tvalid && !drain_tready && drain_wait > 0) begin
      drain_wait--;
    end

    if (idx_run && (idx_fire || grad_fire || drain_fire) && idx_count == seg[W_TOKENS]
        && grad_count == seg[W_GRAD_BEATS] && drain_count == drain_expected)
      poll_work_end = $realtime;
  end

  always @(negedge core_clk) begin
    if (idx_manual) begin
    end else if (idx_run && idx_pos < idx_end && idx_wait == 0) begin
      logic [59:0] entry;
      entry = idx_mem[idx_pos];
      idx_tvalid <= 1'b1;
      idx_tdata <= entry[31:0];
      idx_tlast <= entry[32] && (idx_sub + 1 == idx_repeat(idx_pos));
    end else begin
      idx_tvalid <= 1'b0;
    end

    if (grad_run && grad_pos < grad_end && grad_wait == 0 && !grad_held()) begin
      logic [547:0] entry;
      entry = grad_mem[grad_pos];
      grad_tvalid <= 1'b1;
      grad_tdata <= entry[511:0];
      grad_tuser <= {entry[519:516], entry[512]};
      grad_tlast <= entry[520] && (grad_sub + 1 == grad_repeat(grad_pos));
    end else begin
      grad_tvalid <= 1'b0;
    end

    // drain_tready is the test's own while the next edge does not reach the engine
    stall_lfsr = {stall_lfsr[30:0], stall_lfsr[31] ^ stall_lfsr[21] ^ stall_lfsr[1] ^ stall_lfsr[0]};
    if (!core_mode_seen[2])
      drain_tready <= !drain_hold && drain_wait == 0 && !(drain_random && stall_lfsr[1:0] == 2'b00);
  end

  // ------------------------------------------------------------------
  // AHB-Lite master, bus multiplexer and a second slave

  localparam int K_US = 0;
  localparam int K_OTHER = 1;
  localparam int K_IDLE_US = 2;
  localparam int K_BUSY_US = 3;
  localparam int K_NONE = 4;

  int q_kind [0:63];
  logic q_write [0:63];
  logic [11:0] q_addr [0:63];
  logic [2:0] q_size [0:63];
  logic [31:0] q_wdata [0:63];
  int q_waits [0:63];
  logic q_drop [0:63];
  logic [31:0] r_data [0:63];
  logic r_error [0:63];
  int r_waits [0:63];
  logic r_done [0:63];

  int ahb_n = 0;
  int ahb_a = 0;
  int ahb_d = -1;
  int driven = -1;
  logic ahb_active = 1'b0;
  int owner = K_NONE;
  int other_left = 0;
  logic [31:0] poison = 32'hDEADBEEF;
  logic [11:0] idle_addr = 12'h5A4;

  // STATUS poll. While poll_on is set and no queue runs, the master reads back to back from
  // poll_addr, one transfer every two cycles. A read samples its register at edge 1 of its data
  // phase, and the value it samples there is at most AGE_NS old.
  localparam int POLL = 64;
  localparam real AGE_NS = 64 * 1.25;
  localparam int W_POLL_COUNTER = W_MARK_D;
  logic poll_on = 1'b0;
  logic poll_held = 1'b0;
  logic [11:0] poll_addr = A_STATUS;
  logic [11:0] poll_addr_d = A_STATUS;
  int poll_first_counter = 0;
  int poll_waits = 0;
  real poll_sample = 0.0;
  logic poll_idle_seen = 1'b0;
  logic poll_after_idle = 1'b0;
  logic poll_tail_seen = 1'b0;
  logic [COUNTERS-1:0] poll_counted = '0;
  int poll_misses = 0;
  int poll_reads = 0;
  int poll_busy_reads = 0;
  int poll_idle_reads = 0;
  int poll_free_reads = 0;
  int poll_counter_reads = 0;
  string poll_where = "";

  assign ahb_hready = (owner == K_US) ? ahb_hreadyout : (owner == K_OTHER) ? (other_left == 0) : 1'b1;

  // Expected response of the engine, one state for each cycle of its data phase
  localparam int R_IDLE = 0;
  localparam int R_WAIT = 1;
  localparam int R_OKAY = 2;
  localparam int R_ERROR_1 = 3;
  localparam int R_ERROR_2 = 4;
  localparam int R_RESET = 5;

  int response = R_RESET;
  logic response_open = 1'b0;
  int release_edges = 0;
  logic phase_refused = 1'b0;
  logic phase_write = 1'b0;
  logic [11:0] phase_addr = '0;
  logic phase_taken;

  function automatic string response_name(input int state);
    case (state)
      R_IDLE: return "idle";
      R_WAIT: return "wait state";
      R_OKAY: return "OKAY";
      R_ERROR_1: return "first ERROR cycle";
      R_ERROR_2: return "second ERROR cycle";
      default: return "fabric reset";
    endcase
  endfunction

  function automatic logic refused(input logic write, input logic [11:0] addr, input logic [2:0] size);
    logic mapped;
    logic writable;
    mapped = addr <= A_SCRATCH || (addr >= A_COUNTER0 && addr < A_COUNTER0 + 12'(4 * COUNTERS));
    writable = addr == A_TILES || addr == A_CHUNKS || addr == A_SCRATCH;
    return size != 3'd2 || addr[1:0] != 2'b00 || !mapped || (write && !writable);
  endfunction

  // In test mode the bus is driven by the capture steps, and the response model rests
  always @(posedge fab_clk) if (!fab_mode_seen[2]) begin
    fab_cycle++;

    // A data phase that is open when the reset asserts ends in ERROR after the reset
    if (!fab_rst_n) begin
      if (response != R_RESET)
        response_open = response != R_IDLE;
      response = R_RESET;
      release_edges = 0;
    end

    // Response of the engine in the cycle that ends at this edge, which the specification leaves
    // open for a fabric reset held into test mode
    if (fab_cycle > 2 && !(test_mode && !fab_rst_n)) begin
      logic hreadyout;
      logic hresp;
      hreadyout = response == R_IDLE || response == R_OKAY || response == R_ERROR_2;
      hresp = response == R_ERROR_1 || response == R_ERROR_2;
      if (ahb_hreadyout !== hreadyout || ahb_hresp !== hresp)
        fail($sformatf("%s of the transfer to %h: hreadyout %b hresp %b, expected %b %b", response_name(response),
                       phase_addr, ahb_hreadyout, ahb_hresp, hreadyout, hresp));
      if (response == R_OKAY && !phase_write && $isunknown(ahb_hrdata))
        fail($sformatf("read of %h gave %h", phase_addr, ahb_hrdata));
    end

    // The tracker follows every edge with ahb_hready high, in reset as well. The slave leaves
    // reset at the second edge after the port rises.
    phase_taken = ahb_hsel && ahb_htrans[1] && ahb_hready;
    if (response == R_RESET) begin
      if (ahb_hready)
        response_open = phase_taken;
      if (fab_rst_n)
        release_edges++;
      if (release_edges == 2)
        response = response_open ? R_ERROR_1 : R_IDLE;
    end else if (response == R_WAIT) begin
      response = phase_refused ? R_ERROR_1 : R_OKAY;
    end else if (response == R_ERROR_1) begin
      response = R_ERROR_2;
    end else begin
      response = phase_taken ? R_WAIT : R_IDLE;
      phase_write = ahb_hwrite;
      phase_addr = ahb_haddr;
      phase_refused = refused(ahb_hwrite, ahb_haddr, ahb_hsize);
    end

    // Master bookkeeping
    poll_held = driven == POLL && !ahb_hready;
    if (ahb_hready) begin
      if (ahb_d == POLL) begin
        poll_result(ahb_hrdata, ahb_hresp);
      end else if (ahb_d >= 0) begin
        if (q_kind[ahb_d] == K_OTHER) begin
          r_data[ahb_d] = 32'h0;
          r_error[ahb_d] = 1'b0;
        end else begin
          r_data[ahb_d] = ahb_hrdata;
          r_error[ahb_d] = ahb_hresp;
        end
        r_done[ahb_d] = 1'b1;
      end
      if (driven == POLL) begin
        ahb_d = POLL;
        owner = K_US;
        other_left = 0;
        poll_addr_d = poll_addr;
        poll_waits = 0;
        poll_addr = poll_next(poll_addr_d);
      end else if (driven >= 0) begin
        ahb_d = driven;
        owner = (q_kind[driven] == K_OTHER) ? K_OTHER : (q_kind[driven] == K_NONE) ? K_NONE : K_US;
        other_left = (q_kind[driven] == K_OTHER) ? q_waits[driven] : 0;
        ahb_a = driven + 1;
      end else begin
        ahb_d = -1;
        owner = K_NONE;
        other_left = 0;
      end
    end else begin
      if (ahb_d == POLL) begin
        if (poll_waits == 0)
          poll_sample = $realtime;
        poll_waits++;
      end else if (ahb_d >= 0) begin
        r_waits[ahb_d]++;
      end
      if (owner == K_OTHER && other_left > 0)
        other_left--;
    end
  end

  // An idle bus carries changing addresses and sizes, which the engine must ignore. A write
  // marked drop loses its data after the wait state, which AHB-Lite does not allow a master,
  // to show that the data is taken at the end of the wait state.
  always @(negedge fab_clk) if (!fab_mode_seen[2]) begin
    poison = {poison[30:0], poison[31] ^ poison[21] ^ poison[1] ^ poison[0]};
    if (ahb_active && ahb_a < ahb_n) begin
      int kind;
      kind = q_kind[ahb_a];
      driven = ahb_a;
      ahb_hsel <= (kind == K_US || kind == K_IDLE_US || kind == K_BUSY_US);
      ahb_htrans <= (kind == K_US || kind == K_OTHER) ? 2'b10 : (kind == K_BUSY_US) ? 2'b01 : 2'b00;
      ahb_hwrite <= q_write[ahb_a];
      ahb_haddr <= q_addr[ahb_a];
      ahb_hsize <= q_size[ahb_a];
    end else if (poll_on || poll_held) begin
      driven = POLL;
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 1'b0;
      ahb_haddr <= poll_addr;
      ahb_hsize <= 3'd2;
    end else begin
      driven = -1;
      idle_addr = idle_addr + 12'h3D4;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= idle_addr[3];
      ahb_haddr <= idle_addr;
      ahb_hsize <= idle_addr[6:4];
    end
    if (ahb_d >= 0 && ahb_d < POLL && q_kind[ahb_d] == K_US && q_write[ahb_d]
        && !(q_drop[ahb_d] && r_waits[ahb_d] > 0))
      ahb_hwdata <= q_wdata[ahb_d];
    else
      ahb_hwdata <= poison;
  end

  int q_fill = 0;

  task automatic queue(input int kind, input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                       input logic [2:0] size = 3'd2, input int waits = 0, input logic drop = 1'b0);
    q_kind[q_fill] = kind;
    q_write[q_fill] = write;
    q_addr[q_fill] = addr;
    q_wdata[q_fill] = wdata;
    q_size[q_fill] = size;
    q_waits[q_fill] = waits;
    q_drop[q_fill] = drop;
    r_done[q_fill] = 1'b0;
    r_error[q_fill] = 1'b0;
    r_waits[q_fill] = 0;
    r_data[q_fill] = 'x;
    q_fill++;
  endtask

  task automatic ahb_go(input int limit = 2000);
    int waited;
    @(negedge fab_clk);
    ahb_n = q_fill;
    ahb_a = 0;
    ahb_active = 1'b1;
    waited = 0;
    while (!(ahb_a == ahb_n && ahb_d < 0) && waited < limit) begin
      @(negedge fab_clk);
      waited++;
    end
    if (waited >= limit)
      fail("AHB-Lite transfers did not complete");
    ahb_active = 1'b0;
    q_fill = 0;
  endtask

  // An OKAY takes one wait state and an ERROR two cycles with ahb_hreadyout low
  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    queue(K_US, 1'b1, addr, data);
    ahb_go();
    if (r_error[0] || r_waits[0] != 1)
      fail($sformatf("write of %h to %h: error %b, %0d wait states", data, addr, r_error[0], r_waits[0]));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    queue(K_US, 1'b0, addr, 32'h0);
    ahb_go();
    data = r_data[0];
    if (r_error[0] || r_waits[0] != 1)
      fail($sformatf("read of %h: error %b, %0d wait states", addr, r_error[0], r_waits[0]));
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("read of %h %s gave %h, expected %h", addr, what, data, expected));
  endtask

  task automatic ahb_expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size = 3'd2);
    queue(K_US, write, addr, 32'hFFFFFFFF, size);
    ahb_go();
    if (!r_error[0] || r_waits[0] != 2)
      fail($sformatf("%s of %h size %0d: error %b after %0d cycles with hready low, expected ERROR after 2",
                     write ? "write" : "read", addr, size, r_error[0], r_waits[0]));
  endtask

  // Until the segment's last transfer is accepted every read is of STATUS. From then on the reads
  // alternate between STATUS and a counter: the segment's first counter, the one of its last
  // event, until a STATUS read has returned BUSY = 0, then each counter not yet checked. The
  // choice is made when the STATUS read's address phase is taken, so the counter read right after
  // the first STATUS read of 1 is always the first counter.
  function automatic logic [11:0] poll_next(input logic [11:0] taken);
    if (poll_work_end < 0.0 || taken != A_STATUS)
      return A_STATUS;
    if (poll_idle_seen)
      for (int index = 0; index < COUNTERS; index++)
        if (!poll_counted[index])
          return A_COUNTER0 + 12'(4 * index);
    return A_COUNTER0 + 12'(4 * poll_first_counter);
  endfunction

  // The first failing read of a segment is reported, the others are counted
  task automatic poll_miss(input string message);
    poll_misses++;
    if (poll_misses == 1)
      fail($sformatf("%s: %s", poll_where, message));
  endtask

  function automatic string poll_when();
    string text;
    text = (poll_first_token < 0.0) ? "before the first token"
         : $sformatf("%0.2f ns after the first token", poll_sample - poll_first_token);
    if (poll_work_end >= 0.0)
      text = $sformatf("%s, %0.2f ns after the last transfer", text, poll_sample - poll_work_end);
    return text;
  endfunction

  // STATUS must read 3 when every moment that the value can come from lies between the first token
  // and the segment's last transfer, and 1 when none does. A counter read that follows a STATUS
  // read of 1 taken after the last transfer must hold the model's count.
  task automatic poll_result(input logic [31:0] data, input logic error);
    poll_reads++;
    if (error || poll_waits != 1) begin
      poll_miss($sformatf("read of %h in the STATUS poll: error %b, %0d wait states", poll_addr_d, error, poll_waits));
      poll_after_idle = 1'b0;
    end else if (poll_addr_d == A_STATUS) begin
      logic busy_due;
      logic idle_due;
      busy_due = poll_first_token >= 0.0 && poll_sample - AGE_NS > poll_first_token
              && (poll_work_end < 0.0 || poll_sample < poll_work_end);
      idle_due = poll_first_input < 0.0 || poll_sample < poll_first_input
              || (poll_work_end >= 0.0 && poll_sample - AGE_NS > poll_work_end);
      if (busy_due)
        poll_busy_reads++;
      if (idle_due)
        poll_idle_reads++;
      if (!busy_due && !idle_due)
        poll_free_reads++;
      if (data !== 32'h1 && data !== 32'h3)
        poll_miss($sformatf("STATUS read %h, sampled %s", data, poll_when()));
      else if (busy_due && data !== 32'h3)
        poll_miss($sformatf("STATUS read %h, sampled %s, 3 required", data, poll_when()));
      else if (idle_due && data !== 32'h1)
        poll_miss($sformatf("STATUS read %h, sampled %s, 1 required", data, poll_when()));
      poll_after_idle = poll_work_end >= 0.0 && poll_sample > poll_work_end && data === 32'h1;
      if (poll_after_idle)
        poll_idle_seen = 1'b1;
      if (idle_due && poll_work_end >= 0.0)
        poll_tail_seen = 1'b1;
    end else begin
      int index;
      index = int'(poll_addr_d - A_COUNTER0) / 4;
      if (poll_after_idle) begin
        poll_counter_reads++;
        poll_counted[index] = 1'b1;
        if (data !== seg[W_COUNTERS + index])
          poll_miss($sformatf("%s read %0d right after STATUS read 1, sampled %s, expected %0d", counter_name(index),
                              data, poll_when(), seg[W_COUNTERS + index]));
      end
      poll_after_idle = 1'b0;
    end
  endtask

  task automatic poll_start(input string where);
    poll_where = where;
    poll_first_token = -1.0;
    poll_first_input = -1.0;
    poll_work_end = -1.0;
    poll_first_counter = int'(seg[W_POLL_COUNTER]);
    poll_idle_seen = 1'b0;
    poll_after_idle = 1'b0;
    poll_tail_seen = 1'b0;
    poll_counted = '0;
    poll_misses = 0;
    poll_addr = A_STATUS;
    poll_on = 1'b1;
  endtask

  // The poll ends once a STATUS read has been required to show the engine idle and every counter
  // has been checked after a STATUS read of 1
  task automatic poll_finish();
    int waited;
    waited = 0;
    while (!(poll_tail_seen && &poll_counted) && waited < 400) begin
      @(negedge fab_clk);
      waited++;
    end
    poll_on = 1'b0;
    wait (driven != POLL && ahb_d != POLL);
    if (!poll_tail_seen)
      fail($sformatf("%s: no STATUS read was sampled long enough after the last transfer to be checked",
                     poll_where));
    if (!(&poll_counted))
      fail($sformatf("%s: STATUS never read 1 after the last transfer, or a counter was never read after it", poll_where));
    if (poll_misses > 1)
      fail($sformatf("%s: %0d reads of the STATUS poll failed in all", poll_where, poll_misses));
  endtask

  // ------------------------------------------------------------------
  // Clock and reset tasks

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(negedge fab_clk);
  endtask

  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
  endtask

  // Releases after the given number of rising edges with the reset low
  task automatic core_reset_release(input int cycles = CORE_RESET_CYCLES);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Fabric reset of the given length, then the queued transfers. The port rises just after a
  // falling edge, and lead counts the rising edges from there to the first address phase, 0
  // being the last edge with the port low. The slave leaves reset at edge 2 (R), so leads 0 to
  // 2 are still inside the reset and must get ERROR, and lead 3 is the first cycle after it.
  task automatic fab_reset_then_transfer(input int lead = 3, input int cycles = FAB_RESET_CYCLES);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (cycles - 1) @(posedge fab_clk);
    #0.1;
    ahb_n = q_fill;
    ahb_a = 0;
    if (lead == 0)
      ahb_active = 1'b1;
    @(posedge fab_clk);
    #0.1;
    if (lead == 1)
      ahb_active = 1'b1;
    @(negedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
    repeat (lead - 2) @(negedge fab_clk);
    #0.1;
    ahb_active = 1'b1;
    wait (ahb_a == ahb_n && ahb_d < 0);
    @(negedge fab_clk);
    ahb_active = 1'b0;
    q_fill = 0;
  endtask

  task automatic wait_core_ready(input int limit = 400);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      fab_cycles(8);
      ahb_read(A_STATUS, status);
      tries++;
    end while (!status[0] && tries < limit / 8);
    if (!status[0])
      fail("STATUS.CORE_READY did not rise");
  endtask

  // ------------------------------------------------------------------
  // Segments

  logic reset_pending = 1'b0;
  logic segment_over = 1'b0;

  task automatic load_case(input string name);
    case_name = name;
    folder = {"tests/cases/bench/", name};
    for (int index = 0; index < 32768; index++) begin
      idx_mem[index] = '0;
      grad_mem[index] = '0;
      drain_mem[index] = '0;
    end
    $readmemh({folder, "/segments.hex"}, segment_mem);
    $readmemh({folder, "/idx.hex"}, idx_mem);
    $readmemh({folder, "/grad.hex"}, grad_mem);
    $readmemh({folder, "/drain.hex"}, drain_mem);
    segment_count = segment_mem[0];
    if (segment_count == 0 || segment_count > 200) begin
      $display("BENCH FAIL: no segments in %s", folder);
      $finish;
    end
  endtask

  task automatic load_segment(input int index);
    for (int word = 0; word < SEGMENT_WORDS; word++)
      seg[word] = segment_mem[1 + index * SEGMENT_WORDS + word];
  endtask

  task automatic start_streams();
    @(negedge core_clk);
    idx_pos = seg[W_IDX];
    idx_end = seg[W_IDX] + seg[W_IDX + 1];
    idx_sub = 0;
    idx_wait = int'(idx_mem[idx_pos][43:36]);
    idx_count = 0;
    grad_pos = seg[W_GRAD];
    grad_end = seg[W_GRAD] + seg[W_GRAD + 1];
    grad_sub = 0;
    grad_wait = int'(grad_mem[grad_pos][531:524]);
    grad_count = 0;
    drain_pos = seg[W_DRAIN];
    drain_end = seg[W_DRAIN] + seg[W_DRAIN + 1];
    drain_sub = 0;
    drain_wait = int'(drain_mem[drain_pos][531:516]);
    drain_count = 0;
    drain_expected = seg[W_DRAIN_BEATS];
    drain_check = 1'b1;
    drain_random = (seg[W_FLAGS] & F_RANDOM_STALL) != 0;
    stall_lfsr = seg[W_SEED] | 32'h1;
    idx_run = 1'b1;
    grad_run = (seg[W_FLAGS] & F_GRAD_AFTER_IDX) == 0;
  endtask

  task automatic stop_streams();
    idx_run = 1'b0;
    grad_run = 1'b0;
    drain_check = 1'b0;
    drain_hold = 1'b0;
    drain_random = 1'b0;
    drain_wait = 0;
  endtask

  task automatic check_counters(input string where);
    for (int index = 0; index < COUNTERS; index++)
      queue(K_US, 1'b0, A_COUNTER0 + 12'(4 * index), 32'h0);
    queue(K_US, 1'b0, A_STATUS, 32'h0);
    ahb_go();
    for (int index = 0; index < COUNTERS; index++) begin
      if (r_error[index] || r_data[index] !== seg[W_COUNTERS + index])
        fail($sformatf("%s: %s is %0d, expected %0d", where, counter_name(index), r_data[index],
                       seg[W_COUNTERS + index]));
    end
    if (r_data[COUNTERS] !== 32'h1)
      fail($sformatf("%s: STATUS is %h when idle, expected 1", where, r_data[COUNTERS]));
  endtask

  task automatic run_segment(input int index);
    int flags;
    longint limit;
    longint start;
    string where;
    load_segment(index);
    segment_index = index;
    flags = seg[W_FLAGS];
    where = $sformatf("%s segment %0d", case_name, index);

    if (flags & F_CONFIG) begin
      ahb_write(A_TILES, seg[W_TILES]);
      ahb_write(A_CHUNKS, seg[W_CHUNKS]);
      fab_cycles(SETTLE_FAB_CYCLES);
    end

    // The poll starts on an idle engine, and a lead of some core cycles moves the tile against the
    // crossing rounds
    if (flags & F_STATUS_POLL) begin
      poll_start(where);
      fab_cycles(8);
      core_cycles(seg[W_MARK_C]);
    end

    // A core reset ahead of the segment ends while its first beats wait at the ports
    if ((flags & F_CORE_RESET) && !reset_pending)
      core_reset_assert();
    mark_a = ((flags & (F_FIGURES | F_DRAIN_HOLD)) != 0) ? int'(seg[W_MARK_A]) : -1;
    mark_b = ((flags & (F_FIGURES | F_DRAIN_HOLD)) != 0) ? int'(seg[W_MARK_B]) : -1;
    dup_first = (flags & F_FIGURES) ? int'(seg[W_DUP_FIRST]) : -1;
    dup_last = (flags & F_FIGURES) ? int'(seg[W_DUP_LAST]) : -1;
    hold_bound = (flags & F_HOLD_BOUND) ? int'(seg[W_MARK_B]) : -1;
    grad_hold = (flags & F_GRAD_AFTER_DRAIN) ? int'(seg[W_MARK_B]) : -1;
    free_first = (flags & F_NO_STALL) ? int'(seg[W_MARK_A]) : -1;
    free_last = (flags & F_NO_STALL) ? int'(seg[W_MARK_B]) : -1;
    drain_hold = (flags & F_DRAIN_HOLD) != 0;
    window_check = (flags & F_DRAIN_HOLD) != 0;
    start_streams();
    if (flags & F_CORE_RESET) begin
      core_reset_release(CORE_RESET_CYCLES - 1);
      reset_pending = 1'b0;
      // The fabric side keeps running through a core reset
      ahb_expect(A_TILES, seg[W_TILES], "in the first cycle after core reset");
    end

    start = cycle;
    limit = 12 * (longint'(seg[W_GRAD_BEATS]) + seg[W_DRAIN_BEATS] + seg[W_TOKENS]) + 30000;
    segment_over = 1'b0;
    fork
      begin
        if (flags & F_GRAD_AFTER_IDX) begin
          wait (idx_count == seg[W_TOKENS] || segment_over);
          core_cycles(64);
          grad_run = 1'b1;
        end
      end
      begin
        if (flags & F_DRAIN_HOLD) begin
          wait (grad_count == seg[W_MARK_A] || segment_over);
          drain_hold = 1'b0;
        end
      end
      begin
        if (flags & F_CONFIG_MID) begin
          wait (idx_count == seg[W_MARK_D] + 1 || segment_over);
          ahb_write(A_TILES, seg[W_MID_TILES]);
          ahb_write(A_CHUNKS, seg[W_MID_CHUNKS]);
          ahb_expect(A_TILES, seg[W_MID_TILES], "right after a write while busy");
          wait (grad_count >= seg[W_GRAD_BEATS] / 2 || segment_over);
          ahb_expect(A_STATUS, 32'h3, "while busy");
        end
      end
      begin
        if (flags & F_FAB_RESET) begin
          wait (grad_count == seg[W_MARK_C] || segment_over);
          queue(K_US, 1'b0, A_TILES, 32'h0);
          fab_reset_then_transfer();
          if (r_error[0] || r_data[0] !== 32'h0)
            fail($sformatf("%s: first read after fabric reset gave %h, error %b", where, r_data[0], r_error[0]));
        end
      end
      begin
        if (flags & (F_ABORT_GRAD | F_ABORT_DRAIN)) begin
          if (flags & F_ABORT_GRAD)
            wait (grad_count == seg[W_MARK_C] || cycle - start > limit);
          else
            wait (drain_count == seg[W_MARK_C] || cycle - start > limit);
          if (cycle - start > limit)
            fail($sformatf("%s: traffic stopped before the reset point", where));
          core_reset_assert();
          stop_streams();
          reset_pending = 1'b1;
        end else begin
          wait ((idx_count == seg[W_TOKENS] && grad_count == seg[W_GRAD_BEATS]
                 && drain_count == seg[W_DRAIN_BEATS]) || cycle - start > limit);
          if (cycle - start > limit)
            fail($sformatf("%s: timed out with %0d of %0d tokens, %0d of %0d beats, %0d of %0d drain beats",
                           where, idx_count, seg[W_TOKENS], grad_count, seg[W_GRAD_BEATS], drain_count,
                           seg[W_DRAIN_BEATS]));
        end
        segment_over = 1'b1;
      end
    join
    if (flags & (F_ABORT_GRAD | F_ABORT_DRAIN))
      return;

    core_cycles(4);
    stop_streams();
    if (flags & F_STATUS_POLL)
      poll_finish();

    if (flags & F_FIGURES) begin
      if (cycle_a == 0 || cycle_b == 0 || cycle_dup_first == 0 || cycle_dup_last == 0) begin
        fail("throughput windows not reached");
      end else begin
        longint distinct;
        real duplicate;
        distinct = (longint'(mark_b - mark_a + 1) * 1000) / (cycle_b - cycle_a + 1);
        duplicate = real'(cycle_dup_last - cycle_dup_first) / real'(dup_last - dup_first);
        $display("FIGURE distinct_beats_per_kcycle %0d", distinct);
        $display("FIGURE duplicate_cycles_per_beat %0.3f", duplicate);
        if (distinct < 1000)
          fail($sformatf("%0d distinct beats per 1000 cycles, 1000 required", distinct));
        // Faster than one beat in 4 cycles would break the spacing rule
        if (duplicate < 3.999 || duplicate > 5.001)
          fail($sformatf("%0.3f cycles per duplicate beat, 4 to 5 required", duplicate));
      end
    end
    if (flags & F_DRAIN_HOLD) begin
      if (time_b == 0.0) begin
        fail("peak window not reached");
      end else begin
        $display("FIGURE peak_start_ns %0.3f", time_a);
        $display("FIGURE peak_end_ns %0.3f", time_b);
      end
    end

    if (flags & F_COUNTERS) begin
      fab_cycles(SETTLE_FAB_CYCLES);
      check_counters(where);
    end
    mark_a = -1;
    mark_b = -1;
    dup_first = -1;
    dup_last = -1;
    hold_bound = -1;
    grad_hold = -1;
    free_first = -1;
    free_last = -1;
  endtask

  task automatic run_all_segments(input int first = 0);
    for (int index = first; index < segment_count; index++)
      run_segment(index);
  endtask

  // ------------------------------------------------------------------
  // Directed tasks

  task automatic send_token(input logic [31:0] id, input logic last, input int limit = 2000);
    int waited;
    idx_manual = 1'b1;
    @(negedge core_clk);
    idx_tdata <= id;
    idx_tlast <= last;
    idx_tvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!(idx_tvalid && idx_tready) && waited < limit);
    @(negedge core_clk);
    idx_tvalid <= 1'b0;
    idx_manual = 1'b0;
    if (waited >= limit)
      fail($sformatf("token %h not accepted", id));
  endtask

  // Both resets at their minimum length, together, from power-up or a fall of test_mode
  task automatic power_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fork
      core_reset_release(START_RESET_CYCLES);
      begin
        repeat (START_RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
    fab_cycles(4);
    wait_core_ready();
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Fabric reset asserted in the given cycle of a transfer's data phase, counted from 1
  task automatic reset_in_data_phase(input logic write, input logic [11:0] addr, input int number);
    queue(K_US, write, addr, 32'h87654321);
    fork
      ahb_go();
      begin
        wait (ahb_d == 0);
        repeat (number - 1) @(posedge fab_clk);
        #0.2;
        fab_rst_n = 1'b0;
        fab_cycles(FAB_RESET_CYCLES);
        fab_rst_n = 1'b1;
      end
    join
    if (!r_error[0])
      fail($sformatf("%s of %h under way at fabric reset, in cycle %0d, was not answered with ERROR",
                     write ? "write" : "read", addr, number));
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [11:0] unmapped [0:7];

    // Reset values
    ahb_expect(A_ID, ID_VALUE, "ID");
    ahb_expect(A_TILES, 32'h0, "TILES at reset");
    ahb_expect(A_CHUNKS, 32'h0, "CHUNKS at reset");
    ahb_expect(A_SCRATCH, 32'h0, "SCRATCH at reset");
    fab_cycles(SETTLE_FAB_CYCLES);
    ahb_expect(A_STATUS, 32'h1, "STATUS when idle");
    for (int index = 0; index < COUNTERS; index++)
      ahb_expect(A_COUNTER0 + 12'(4 * index), 32'h0, counter_name(index));

    // Write and read back, unused bits dropped
    ahb_write(A_TILES, 32'hFFFFFFFF);
    ahb_expect(A_TILES, 32'h0001FFFF, "TILES all ones");
    ahb_write(A_CHUNKS, 32'hFFFFFFFF);
    ahb_expect(A_CHUNKS, 32'h0000FFFF, "CHUNKS all ones");
    ahb_write(A_SCRATCH, 32'hA5A5F00F);
    ahb_expect(A_SCRATCH, 32'hA5A5F00F, "SCRATCH");
    ahb_write(A_TILES, 32'h00015A5A);
    ahb_expect(A_TILES, 32'h00015A5A, "TILES pattern");
    ahb_write(A_CHUNKS, 32'h0000A5A5);
    ahb_expect(A_CHUNKS, 32'h0000A5A5, "CHUNKS pattern");
    ahb_write(A_SCRATCH, 32'h5A5A0FF0);

    // Read-only registers refuse writes
    ahb_expect_error(1'b1, A_ID);
    ahb_expect_error(1'b1, A_STATUS);
    for (int index = 0; index < COUNTERS; index++)
      ahb_expect_error(1'b1, A_COUNTER0 + 12'(4 * index));
    ahb_expect(A_ID, ID_VALUE, "ID after a write");
    for (int index = 0; index < COUNTERS; index++)
      ahb_expect(A_COUNTER0 + 12'(4 * index), 32'h0, "counter after a write");

    // Unmapped addresses, sizes and alignment
    unmapped[0] = 12'h014;
    unmapped[1] = 12'h018;
    unmapped[2] = 12'h01C;
    unmapped[3] = 12'h04C;
    unmapped[4] = 12'h050;
    unmapped[5] = 12'h100;
    unmapped[6] = 12'h810;
    unmapped[7] = 12'hFFC;
    for (int index = 0; index < 8; index++) begin
      ahb_expect_error(1'b0, unmapped[index]);
      ahb_expect_error(1'b1, unmapped[index]);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_expect_error(1'b1, A_SCRATCH, 3'(size));
        ahb_expect_error(1'b0, A_SCRATCH, 3'(size));
        ahb_expect_error(1'b1, A_TILES, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect_error(1'b1, A_SCRATCH + 12'(offset));
      ahb_expect_error(1'b0, A_SCRATCH + 12'(offset));
      ahb_expect_error(1'b1, A_CHUNKS + 12'(offset));
    end
    ahb_expect(A_SCRATCH, 32'h5A5A0FF0, "SCRATCH after refused writes");
    ahb_expect(A_TILES, 32'h00015A5A, "TILES after refused writes");
    ahb_expect(A_CHUNKS, 32'h0000A5A5, "CHUNKS after refused writes");

    // Back-to-back transfers that meet on one register
    queue(K_US, 1'b1, A_SCRATCH, 32'h11111111);
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    queue(K_US, 1'b1, A_SCRATCH, 32'h22222222);
    queue(K_US, 1'b1, A_SCRATCH, 32'h33333333);
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    queue(K_US, 1'b1, A_SCRATCH, 32'h44444444);
    queue(K_US, 1'b1, A_TILES, 32'h00000007);
    queue(K_US, 1'b0, A_TILES, 32'h0);
    queue(K_US, 1'b1, A_ID, 32'h0);
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    ahb_go();
    if (r_data[1] !== 32'h11111111)
      fail($sformatf("read right after a write gave %h", r_data[1]));
    if (r_data[4] !== 32'h33333333 || r_data[5] !== 32'h33333333)
      fail("two writes in a row did not leave the second value");
    if (r_data[8] !== 32'h7)
      fail($sformatf("TILES read right after a write gave %h", r_data[8]));
    if (!r_error[9])
      fail("write to ID inside a burst of transfers was not refused");
    if (r_data[10] !== 32'h44444444)
      fail($sformatf("SCRATCH after a refused write gave %h", r_data[10]));
    for (int index = 0; index < 11; index++)
      if (index != 9 && (r_error[index] || r_waits[index] != 1))
        fail($sformatf("transfer %0d of a burst: error %b, %0d wait states", index, r_error[index], r_waits[index]));
    if (r_waits[9] != 2)
      fail($sformatf("ERROR inside a burst held hready low for %0d cycles", r_waits[9]));

    // Read, then a write of the same register
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    queue(K_US, 1'b1, A_SCRATCH, 32'h55555555);
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    ahb_go();
    if (r_data[0] !== 32'h44444444 || r_data[2] !== 32'h55555555)
      fail("read before a write did not return the old value");

    // Writes whose data is gone after the wait state, each read back at once
    queue(K_US, 1'b1, A_SCRATCH, 32'h600DDA7A, 3'd2, 0, 1'b1);
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    queue(K_US, 1'b1, A_TILES, 32'h00012345, 3'd2, 0, 1'b1);
    queue(K_US, 1'b1, A_CHUNKS, 32'h0000CDEF, 3'd2, 0, 1'b1);
    queue(K_US, 1'b0, A_TILES, 32'h0);
    queue(K_US, 1'b0, A_CHUNKS, 32'h0);
    ahb_go();
    if (r_data[1] !== 32'h600DDA7A || r_data[4] !== 32'h00012345 || r_data[5] !== 32'h0000CDEF)
      fail($sformatf("write data not taken at the end of the wait state: SCRATCH %h, TILES %h, CHUNKS %h", r_data[1],
                     r_data[4], r_data[5]));

    // IDLE and BUSY, and HREADY from another slave with wait states
    queue(K_OTHER, 1'b1, 12'h000, 32'h0, 3'd2, 3);
    queue(K_US, 1'b1, A_SCRATCH, 32'h66666666);
    queue(K_OTHER, 1'b0, 12'h000, 32'h0, 3'd2, 2);
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    queue(K_IDLE_US, 1'b0, A_ID, 32'h0);
    queue(K_BUSY_US, 1'b1, A_SCRATCH, 32'h0);
    queue(K_OTHER, 1'b1, 12'h000, 32'h0, 3'd2, 5);
    queue(K_US, 1'b1, A_SCRATCH, 32'h77777777);
    queue(K_OTHER, 1'b0, 12'h000, 32'h0, 3'd2, 1);
    queue(K_US, 1'b1, A_ID, 32'h0);
    queue(K_OTHER, 1'b0, 12'h000, 32'h0, 3'd2, 4);
    queue(K_NONE, 1'b0, 12'h000, 32'h0);
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    queue(K_IDLE_US, 1'b1, A_SCRATCH, 32'h0);
    queue(K_US, 1'b0, A_ID, 32'h0);
    ahb_go();
    if (r_data[3] !== 32'h66666666)
      fail($sformatf("read behind another slave's wait states gave %h", r_data[3]));
    if (r_error[4] || r_waits[4] != 0 || r_error[5] || r_waits[5] != 0 || r_error[13] || r_waits[13] != 0)
      fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
    if (!r_error[9])
      fail("write to ID behind another slave was not refused");
    if (r_data[12] !== 32'h77777777)
      fail($sformatf("write behind another slave's wait states left %h", r_data[12]));
    if (r_data[14] !== ID_VALUE)
      fail("ID read at the end of a mixed burst is wrong");

    // Configuration write while busy applies from the next batch
    run_all_segments();

    // Address phases taken during fabric reset, the first as another slave's data phase ends
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_cycles(3);
    queue(K_OTHER, 1'b0, 12'h000, 32'h0, 3'd2, 3);
    queue(K_US, 1'b1, A_SCRATCH, 32'h0000BEEF);
    fork
      ahb_go();
      begin
        fab_cycles(FAB_RESET_CYCLES);
        fab_rst_n = 1'b1;
      end
    join
    if (!r_error[1])
      fail("write taken during fabric reset was not answered with ERROR");
    fab_cycles(SETTLE_FAB_CYCLES);
    ahb_expect(A_SCRATCH, 32'h0, "after a write taken during fabric reset");
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_cycles(3);
    queue(K_US, 1'b0, A_ID, 32'h0);
    fork
      ahb_go();
      begin
        fab_cycles(FAB_RESET_CYCLES);
        fab_rst_n = 1'b1;
      end
    join
    if (!r_error[0])
      fail("read taken during fabric reset was not answered with ERROR");

    // Transfers whose data phase is under way when fabric reset asserts, in each of its cycles
    fab_cycles(SETTLE_FAB_CYCLES);
    ahb_write(A_SCRATCH, 32'h12345678);
    reset_in_data_phase(1'b1, A_SCRATCH, 1);
    ahb_expect(A_SCRATCH, 32'h0, "SCRATCH after fabric reset");
    ahb_expect(A_TILES, 32'h0, "TILES after fabric reset");
    reset_in_data_phase(1'b0, A_ID, 2);
    reset_in_data_phase(1'b1, A_ID, 2);
    reset_in_data_phase(1'b1, A_ID, 3);

    // Address phases on the first and second edges after the port rises are inside the reset
    queue(K_US, 1'b1, A_SCRATCH, 32'h0BADF00D);
    fab_reset_then_transfer(1);
    if (!r_error[0])
      fail("write on the first edge after the fabric reset port rose was not answered with ERROR");
    queue(K_US, 1'b1, A_SCRATCH, 32'h0BADF00D);
    fab_reset_then_transfer(2);
    if (!r_error[0])
      fail("write on the last edge of fabric reset was not answered with ERROR");
    ahb_expect(A_SCRATCH, 32'h0, "SCRATCH after a write on the last edge of fabric reset");
    for (int lead = 0; lead < 2; lead++) begin
      queue(K_OTHER, 1'b0, 12'h000, 32'h0, 3'd2, 0);
      queue(K_US, 1'b0, A_ID, 32'h0);
      fab_reset_then_transfer(lead);
      if (!r_error[1])
        fail($sformatf("read on edge %0d after the fabric reset port rose, as another slave's transfer ended, %s",
                       lead + 1, "was not answered with ERROR"));
    end

    // A second reset in the last cycle of the ERROR that follows a reset gives the ERROR again.
    // The second branch counts edges instead of waiting on fab_rst_n, because with Verilator
    // 5.046 such a wait made the engine miss the port's next falling edge.
    queue(K_US, 1'b1, A_SCRATCH, 32'h0BADF00D);
    fork
      fab_reset_then_transfer(1);
      begin
        @(negedge fab_clk);
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        repeat (3) @(posedge fab_clk);
        #0.2;
        fab_rst_n = 1'b0;
        fab_cycles(FAB_RESET_CYCLES);
        fab_rst_n = 1'b1;
      end
    join
    if (!r_error[0])
      fail("write caught by a second fabric reset in its ERROR was not answered with ERROR");
    ahb_expect(A_SCRATCH, 32'h0, "SCRATCH after writes taken inside the reset");

    // Transfers from the first cycle after a fabric reset, directly and behind another slave
    queue(K_US, 1'b1, A_SCRATCH, 32'hCAFEF00D);
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    fab_reset_then_transfer();
    if (r_error[0] || r_error[1] || r_data[1] !== 32'hCAFEF00D)
      fail($sformatf("transfers in the first cycle after fabric reset: error %b %b, read %h", r_error[0],
                     r_error[1], r_data[1]));
    queue(K_OTHER, 1'b0, 12'h000, 32'h0, 3'd2, 1);
    queue(K_US, 1'b1, A_SCRATCH, 32'hF00DCAFE);
    queue(K_US, 1'b0, A_SCRATCH, 32'h0);
    fab_reset_then_transfer(1);
    if (r_error[1] || r_error[2] || r_data[2] !== 32'hF00DCAFE)
      fail($sformatf("transfers in the first cycle after fabric reset behind another slave: error %b %b, read %h",
                     r_error[1], r_error[2], r_data[2]));

    // STATUS polled back to back through single tiles, from both resets on
    power_up();
    load_case("status_poll");
    run_all_segments();
    $display("status_poll: %0d reads, of STATUS %0d required 3, %0d required 1 and %0d free, %0d %s", poll_reads,
             poll_busy_reads, poll_idle_reads, poll_free_reads, poll_counter_reads, "counters after STATUS read 1");
    if (poll_busy_reads == 0 || poll_counter_reads == 0)
      fail("the STATUS poll checked no read");
  endtask

  // Resets in each cycle after a configuration write or a counter event
  task automatic sweep_config_core(input int steps);
    logic [31:0] value;
    for (int step = 0; step < steps; step++) begin
      logic [31:0] tiles;
      tiles = (step % 2) ? 32'd1 : 32'd2;
      ahb_write(A_TILES, tiles);
      fab_cycles(step);
      @(negedge fab_clk);
      #0.1;
      core_rst_n = 1'b0;
      core_reset_release();
      fab_cycles(QUIET_FAB_CYCLES - step);
      // An ID in the last tile of the new count is kept, one tile further is dropped
      send_token((tiles + 1) * 128 - 1, 1'b0);
      send_token((tiles + 1) * 128, 1'b0);
      fab_cycles(SETTLE_FAB_CYCLES);
      ahb_read(A_DISCARD_RANGE, value);
      if (value !== 32'd1)
        fail($sformatf("core reset %0d cycles after a TILES write: DISCARD_RANGE %0d, expected 1", step, value));
    end
  endtask

  task automatic sweep_config_fab(input int steps);
    logic [31:0] value;
    for (int step = 0; step < steps; step++) begin
      ahb_write(A_TILES, 32'd1);
      fab_cycles(step);
      @(negedge fab_clk);
      #0.1;
      fab_rst_n = 1'b0;
      fab_cycles(FAB_RESET_CYCLES);
      fab_rst_n = 1'b1;
      fab_cycles(SETTLE_FAB_CYCLES);
      ahb_expect(A_TILES, 32'h0, "TILES after fabric reset");
      send_token(32'd127, 1'b0);
      send_token(32'd128, 1'b0);
      fab_cycles(SETTLE_FAB_CYCLES);
      ahb_read(A_DISCARD_RANGE, value);
      if (value !== 32'd1)
        fail($sformatf("fabric reset %0d cycles after a TILES write: DISCARD_RANGE %0d, expected 1", step, value));
      core_rst_n = 1'b0;
      core_reset_release();
      fab_cycles(SETTLE_FAB_CYCLES);
    end
  endtask

  task automatic sweep_counter_core(input int steps);
    logic [31:0] value;
    for (int step = 0; step < steps; step++) begin
      send_token(32'hFF000000, 1'b0);
      fab_cycles(step);
      @(negedge fab_clk);
      #0.1;
      core_rst_n = 1'b0;
      core_reset_release();
      fab_cycles(SETTLE_FAB_CYCLES);
      ahb_read(A_DISCARD_RANGE, value);
      if (value !== 32'd0)
        fail($sformatf("core reset %0d cycles after a counter event: DISCARD_RANGE %0d, expected 0", step, value));
      ahb_read(A_STATUS, value);
      if (value !== 32'h1)
        fail($sformatf("core reset %0d cycles after a counter event: STATUS %h", step, value));
    end
  endtask

  task automatic sweep_counter_fab(input int steps);
    logic [31:0] value;
    for (int step = 0; step < steps; step++) begin
      send_token(32'hFF000000 + step, 1'b0);
      fab_cycles(step);
      @(negedge fab_clk);
      #0.1;
      fab_rst_n = 1'b0;
      fab_cycles(FAB_RESET_CYCLES);
      fab_rst_n = 1'b1;
      fab_cycles(SETTLE_FAB_CYCLES);
      ahb_read(A_DISCARD_RANGE, value);
      if (value !== 32'(step + 1))
        fail($sformatf("fabric reset %0d cycles after a counter event: DISCARD_RANGE %0d, expected %0d", step,
                       value, step + 1));
    end
  endtask

  task automatic test_reset_min();
    int steps;
    steps = 64;
    void'($value$plusargs("steps=%d", steps));

    // Traffic after both resets at their minimum length from a random power-up state
    run_segment(0);

    // Resets in each cycle of the crossing
    ahb_write(A_CHUNKS, 32'h0);
    fab_cycles(SETTLE_FAB_CYCLES);
    sweep_config_core(steps);
    core_rst_n = 1'b0;
    core_reset_release();
    fab_cycles(SETTLE_FAB_CYCLES);
    sweep_config_fab(steps);
    sweep_counter_core(steps);
    sweep_counter_fab(steps);

    // A long core reset leaves the registers reachable and CORE_READY low
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fab_cycles(SETTLE_FAB_CYCLES);
    begin
      logic [31:0] status;
      ahb_read(A_STATUS, status);
      if (status[0] !== 1'b0)
        fail("STATUS.CORE_READY high during a long core reset");
    end
    ahb_write(A_SCRATCH, 32'h0BADF00D);
    ahb_expect(A_SCRATCH, 32'h0BADF00D, "during a long core reset");
    core_reset_release(1);

    // Core reset alone at its minimum length, then traffic
    run_segment(1);

    // Both together, core released first. No configuration can reach the core while the
    // fabric is in reset, so a token waiting from the core's release must stay there.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_reset_release();
    fork
      begin
        fab_cycles(SETTLE_FAB_CYCLES);
        fab_rst_n = 1'b1;
      end
      send_token(32'd5, 1'b0, 4000);
      begin
        wait (idx_tready === 1'b1);
        if (!fab_rst_n)
          fail("idx_tready high while the fabric was still in reset after the core's release");
      end
    join

    // Both together, overlapping, fabric released first
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #0.4;
    fab_rst_n = 1'b0;
    fab_cycles(FAB_RESET_CYCLES);
    fab_rst_n = 1'b1;
    core_reset_release(2);
    fab_cycles(SETTLE_FAB_CYCLES);
    ahb_expect(A_TILES, 32'h0, "TILES after both resets");
    ahb_expect(A_STATUS, 32'h1, "STATUS after both resets");
    ahb_expect(A_DISCARD_RANGE, 32'h0, "DISCARD_RANGE after both resets");

    reset_pending = 1'b0;
    run_segment(2);
  endtask

  // scan_ph0_out in every run. It pulses only in shift, from 7.5 ns after a scan_en rise (edge 6 of
  // the window, scan_en changing half a test_clk cycle before edge S) to 1.5 ns after the fall
  // (edge 0), and each of its phases lasts half the 4 ns period, less 10 ps.
  localparam real SHIFT_HALF_NS = 2.0;
  localparam real EDGE_TOLERANCE_NS = 0.010;
  real scan_en_rise_time = -1.0e9;
  real scan_en_fall_time = -1.0e9;
  real ph0_edge_time = -1.0e9;
  int ph0_rises = 0;

  always @(posedge scan_en) scan_en_rise_time = $realtime;
  always @(negedge scan_en) scan_en_fall_time = $realtime;

  always @(scan_ph0_out) if ($realtime > 0.0) begin
    if (scan_ph0_out === 1'b1) begin
      if (!test_mode)
        fail("scan_ph0_out pulse in functional mode");
      else if (!scan_en && $realtime - scan_en_fall_time > 1.5 + EDGE_TOLERANCE_NS)
        fail($sformatf("scan_ph0_out pulse %0.3f ns after scan_en fell", $realtime - scan_en_fall_time));
      else if (scan_en && $realtime - scan_en_rise_time < 7.5 - EDGE_TOLERANCE_NS)
        fail($sformatf("scan_ph0_out pulse %0.3f ns after scan_en rose", $realtime - scan_en_rise_time));
      if ($realtime - ph0_edge_time < SHIFT_HALF_NS - EDGE_TOLERANCE_NS)
        fail($sformatf("scan_ph0_out low for %0.3f ns", $realtime - ph0_edge_time));
      ph0_rises++;
    end else if ($realtime - ph0_edge_time < SHIFT_HALF_NS - EDGE_TOLERANCE_NS) begin
      fail($sformatf("scan_ph0_out high for %0.3f ns", $realtime - ph0_edge_time));
    end
    ph0_edge_time = $realtime;
  end

  // One scan_en window of the given length in test_clk cycles. Its fall's edge 0 comes as many
  // edges after the rise's edge 0, so each phase pulses (length - 6) / 4 + 1 times from a length
  // of 6 on, and never in a shorter window.
  task automatic scan_window(input int length);
    int first;
    int expected;
    @(negedge test_clk);
    first = ph0_rises;
    scan_en = 1'b1;
    repeat (length) @(negedge test_clk);
    scan_en = 1'b0;
    repeat (40) @(negedge test_clk);
    expected = (length >= 6) ? (length - 6) / 4 + 1 : 0;
    if (ph0_rises - first != expected)
      fail($sformatf("%0d scan_ph0_out pulses in a scan_en window of %0d test_clk cycles, expected %0d",
                     ph0_rises - first, length, expected));
    if (scan_ph0_out !== 1'b0)
      fail($sformatf("scan_ph0_out not low after a window of %0d cycles", length));
    $display("scan_en window of %0d cycles: %0d shift_ph0 pulses", length, ph0_rises - first);
  endtask

  // Drain bookkeeping for beats taken in captures
  task automatic drain_step(input int beats);
    repeat (beats) begin
      if (drain_sub + 1 >= drain_repeat(drain_pos)) begin
        drain_pos++;
        drain_sub = 0;
      end else begin
        drain_sub++;
      end
      drain_count++;
    end
  endtask

  task automatic expect_drain_beat(input string when);
    if (drain_tvalid !== 1'b1 || drain_tdata !== drain_mem[drain_pos][511:0])
      fail($sformatf("%s: drain offers %h (drain_tvalid %b), expected beat %0d %h", when, drain_tdata, drain_tvalid,
                     drain_count, drain_mem[drain_pos][511:0]));
  endtask

  task automatic expect_ahb(input string when, input logic hreadyout, input logic hresp, input logic [31:0] hrdata);
    if (ahb_hreadyout !== hreadyout || ahb_hresp !== hresp || ahb_hrdata !== hrdata)
      fail($sformatf("%s: hreadyout %b hresp %b hrdata %h, expected %b %b %h", when, ahb_hreadyout, ahb_hresp,
                     ahb_hrdata, hreadyout, hresp, hrdata));
  endtask

  // While the captures take drain beats, the beat offered after each core_clk edge must be the
  // one the bench expects or the next. That compares the second beat of every capture, from
  // slices 2 and 3, while it waits between the two pulses.
  logic capture_watch = 1'b0;
  int capture_beats = 0;

  always @(posedge core_clk) if (capture_watch) begin
    #0.1;
    if (drain_tdata !== drain_mem[drain_pos][511:0]) begin
      drain_step(1);
      capture_beats++;
      expect_drain_beat("in a capture");
    end
  end

  // A scan_en window of two test_clk cycles gives no shift pulse, only the capture that follows
  // its fall. The wait covers the controller's 29 edges back to idle with margin.
  task automatic capture(input string name);
    int first;
    first = capture_beats;
    @(negedge test_clk);
    scan_en = 1'b1;
    repeat (2) @(negedge test_clk);
    scan_en = 1'b0;
    repeat (40) @(negedge test_clk);
    if (capture_beats - first != 2)
      fail($sformatf("%s took %0d drain beats, expected 2", name, capture_beats - first));
    expect_drain_beat($sformatf("after %s", name));
  endtask

  // test_mode changes with every clock running, 0.1 ns after a falling edge of core_clk, which keeps
  // it clear of the rising edges of all three clocks
  task automatic change_mode(input logic mode);
    @(negedge core_clk);
    #0.1;
    test_mode = mode;
  endtask

  // Back to functional mode: every port idle, both resets asserted before test_mode falls and
  // held for their minimum length from the fall. Then a write and read of SCRATCH, which is the
  // only test of the fabric gate's functional path after test mode.
  task automatic leave_test_mode(input logic [31:0] scratch);
    drain_tready = 1'b0;
    owner = K_NONE;
    ahb_d = -1;
    driven = -1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    drain_offered = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    change_mode(1'b0);
    power_up();
    ahb_write(A_SCRATCH, scratch);
    ahb_expect(A_SCRATCH, scratch, "after test mode");
  endtask

  // Inputs are held steady across each capture, so a full row FIFO moves exactly two beats per
  // capture and a bus transfer takes its address phase on the first edge and ends its wait state
  // on the second. A tester keeps the ports idle in test mode, because after a shift they follow
  // scan data. These captures follow no shift, so the ports show what the captures did.
  task automatic test_capture();
    longint limit;

    // Functional part: one tile, its drain stopped at beat 0 with the row FIFO full
    load_segment(0);
    segment_index = 0;
    ahb_write(A_TILES, seg[W_TILES]);
    ahb_write(A_CHUNKS, seg[W_CHUNKS]);
    fab_cycles(SETTLE_FAB_CYCLES);
    ahb_write(A_SCRATCH, SCRATCH_FUNC);
    drain_hold = 1'b1;
    start_streams();
    limit = cycle + 20000;
    wait ((idx_count == seg[W_TOKENS] && grad_count == seg[W_GRAD_BEATS]) || cycle > limit);
    if (cycle > limit)
      fail("capture tile: beats not accepted");
    core_cycles(64);
    expect_drain_beat("before test mode");

    // Test mode, entered with every transfer ended. Once the last functional edges have passed,
    // drain_tready rises and a write of SCRATCH is held on the bus for 30 fab_clk cycles. Neither
    // may take effect before the first capture, because no core_clk or fab_clk edge reaches the
    // engine in test mode outside a capture.
    change_mode(1'b1);
    fab_cycles(6);
    drain_tready = 1'b1;
    owner = K_US;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = A_SCRATCH;
    ahb_hsize = 3'd2;
    ahb_hwdata = SCRATCH_STRAY;
    fab_cycles(30);
    expect_drain_beat("in test mode before any capture");
    capture_watch = 1'b1;

    // Capture 1 reads SCRATCH
    ahb_hwrite = 1'b0;
    capture("capture 1");
    expect_ahb("read of SCRATCH in capture 1", 1'b1, 1'b0, SCRATCH_FUNC);

    // Capture 2 writes SCRATCH, and capture 3 reads it while the second write's data phase ends
    ahb_hwrite = 1'b1;
    ahb_hwdata = SCRATCH_CAPTURE;
    capture("capture 2");
    ahb_hwrite = 1'b0;
    capture("capture 3");
    expect_ahb("read of SCRATCH in capture 3", 1'b1, 1'b0, SCRATCH_CAPTURE);

    // Capture 4 writes ID, which leaves the ERROR in its first cycle
    ahb_hwrite = 1'b1;
    ahb_haddr = A_ID;
    capture("capture 4");
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
      fail($sformatf("after a write of ID in capture 4: hreadyout %b hresp %b, expected the first ERROR cycle",
                     ahb_hreadyout, ahb_hresp));

    // Idle bus for the rest
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    for (int index = 5; index <= CAPTURES; index++) begin
      capture($sformatf("capture %0d", index));
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("after capture %0d with the bus idle: hreadyout %b hresp %b", index, ahb_hreadyout, ahb_hresp));
    end

    // The resets clear the rest of the tile, the counters and SCRATCH
    capture_watch = 1'b0;
    stop_streams();
    leave_test_mode(SCRATCH_CAPTURE);
    for (int index = 0; index < COUNTERS; index++)
      seg[W_COUNTERS + index] = 0;
    check_counters("after test mode");
  endtask

  // Windows of 6 and 10 cycles put a shift_ph0 rise on the fall's edge 0, so they end with that round
  task automatic test_scan_clock();
    int lengths [0:9] = '{1, 2, 4, 5, 6, 9, 10, 11, 16, 61};
    test_capture();

    // Func to capture to shift and back, every clock running, the ports idle and the resets
    // released. What the windows shift is not checked.
    change_mode(1'b1);
    repeat (10) @(negedge test_clk);
    foreach (lengths[index])
      scan_window(lengths[index]);

    // The last window left the controller idle for 40 test_clk cycles
    leave_test_mode(SCRATCH_FUNC);
    run_segment(1);
  endtask

  task automatic test_sustained();
    run_segment(0);
    core_cycles(200);
    run_segment(1);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    real watchdog_ns;
    watchdog_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    load_case((seed != 0) ? $sformatf("%s_%0d", test_name, seed) : test_name);

    power_up();
    reset_pending = 1'b0;

    case (test_name)
      "sustained": test_sustained();
      "ahb": test_ahb();
      "reset_min": test_reset_min();
      "scan_clock": test_scan_clock();
      default: run_all_segments();
    endcase

    core_cycles(20);
    if (errors == 0) begin
      $display("%s: %0d segments, %0d core cycles", case_name, segment_count, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
