// Shift simulation of the stitched gme_top with its four slices
`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS = 8;
  localparam SESSIONS = 2;
  localparam WINDOWS = 4;
  localparam MARGIN = 100;
  localparam MAX_ROUNDS = 8192;

  reg        core_clk = 1'b0;
  reg        fab_clk = 1'b0;
  reg        test_clk = 1'b0;
  reg        core_rst_n = 1'b1;
  reg        fab_rst_n = 1'b1;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire       scan_ph0_out;

  gme_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .test_clk      (test_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .idx_tvalid    (1'b0),
    .idx_tready    (),
    .idx_tlast     (1'b0),
    .idx_tdata     (32'd0),
    .grad_tvalid   (1'b0),
    .grad_tready   (),
    .grad_tlast    (1'b0),
    .grad_tdata    (512'd0),
    .grad_tuser    (5'd0),
    .drain_tvalid  (),
    .drain_tready  (1'b0),
    .drain_tlast   (),
    .drain_tdata   (),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_ph0_out  (scan_ph0_out)
  );

  // Clocks: test_clk and core_clk at 1 GHz in every mode, core_clk with an offset. fab_clk runs
  // at 800 MHz in functional mode and stops high before test_mode rises, which leaves the fabric
  // gate open, so B2 of the fabric root alone keeps it out in test mode. Its edges stay at least
  // 35 ps away from those of the other two clocks.
  reg fab_run = 1'b1;

  always #0.5 test_clk = ~test_clk;

  initial begin
    #0.37;
    forever begin
      #0.5 core_clk = ~core_clk;
    end
  end

  initial begin
    #0.21;
    forever begin
      #0.625;
      if (fab_run) begin
        fab_clk = ~fab_clk;
      end
    end
  end

  // Probes inside the clock controller
  wire [3:0] phase = {dut.\u_clock_reset/u_phase_buf_3/u_cell .Y,
                      dut.\u_clock_reset/u_phase_buf_2/u_cell .Y,
                      dut.\u_clock_reset/u_phase_buf_1/u_cell .Y,
                      dut.\u_clock_reset/u_phase_buf_0/u_cell .Y};
  wire scan_enable_inside = dut.scan_en_int;

  // scan_enable_stopped: the inside enable moves only with every phase low, and no phase
  // edge within one test_clk period either side of it. Armed once the controller is cleared,
  // because the power-up state is arbitrary.
  reg      armed = 1'b0;
  realtime last_phase_edge = -100.0;
  realtime last_enable_edge = -100.0;
  integer  enable_edges = 0;
  integer  enable_faults = 0;

  always @(phase) begin
    if (armed && $realtime - last_enable_edge < 1.0) begin
      enable_faults = enable_faults + 1;
      $display("%0t scan_enable_stopped: phases %b move %0.3f ns after the enable", $realtime, phase,
               $realtime - last_enable_edge);
    end
    last_phase_edge = $realtime;
  end

  always @(scan_enable_inside) begin
    if (armed) begin
      enable_edges = enable_edges + 1;
    end
    if (armed && (phase !== 4'b0000 || $realtime - last_phase_edge < 1.0)) begin
      enable_faults = enable_faults + 1;
      $display("%0t scan_enable_stopped: enable moves to %b with phases %b, %0.3f ns after a phase edge",
               $realtime, scan_enable_inside, phase, $realtime - last_phase_edge);
    end
    last_enable_edge = $realtime;
  end

  // fabric_root: fab_clk must not reach the fabric root within a test session. A root still high
  // when shift_ph0 arrives would leave the fabric flops one shift behind their chains, so the root
  // must be low for half a test_clk cycle before every shift_ph0 rise at A1. From the first of
  // them until test_mode falls it must follow the shift term (A1 and A2) and the capture pulses on
  // C alone. The root is compared with those terms 10 ps after each edge, once the cell has settled.
  wire fabric_root = dut.\u_clock_reset/u_root_fab/u_cell .Y;
  wire fabric_shift = dut.\u_clock_reset/u_root_fab/u_cell .A1 & dut.\u_clock_reset/u_root_fab/u_cell .A2;
  wire fabric_capture = dut.\u_clock_reset/u_root_fab/u_cell .C;
  wire fabric_clock = dut.\u_clock_reset/u_root_fab/u_cell .B1;

  reg      fabric_blocked = 1'b0;
  reg      fabric_first_clock = 1'b0;
  realtime fabric_rise = -100.0;
  realtime fabric_fall = -100.0;
  realtime fabric_first_low = 0.0;
  realtime fabric_low;
  integer  fabric_faults = 0;
  integer  fabric_rises = 0;
  integer  fabric_shift_rises = 0;
  integer  fabric_capture_rises = 0;
  integer  fabric_clock_rises = 0;

  always @(posedge fabric_root) begin
    fabric_rise = $realtime;
    if (fabric_blocked) begin
      fabric_rises = fabric_rises + 1;
    end
  end

  always @(negedge fabric_root) begin
    fabric_fall = $realtime;
  end

  // The root may already have risen with A1 in this time step
  always @(posedge fabric_shift) begin
    if (test_mode) begin
      if (fabric_rise == $realtime || fabric_rise < fabric_fall) begin
        fabric_low = $realtime - fabric_fall;
      end else begin
        fabric_low = 0.0;
      end
      if (!fabric_blocked) begin
        if (fabric_rise == $realtime) begin
          fabric_rises = fabric_rises + 1;
        end
        fabric_blocked = 1'b1;
        fabric_first_low = fabric_low;
        fabric_first_clock = fabric_clock;
      end
      fabric_shift_rises = fabric_shift_rises + 1;
      if (fabric_low < 0.5) begin
        fabric_faults = fabric_faults + 1;
        if (fabric_faults <= 10) begin
          $display("%0t fabric_root: shift_ph0 reaches A1 with the root low for %0.3f ns only (B1 %b, B2 %b)",
                   $realtime, fabric_low, fabric_clock, dut.\u_clock_reset/u_root_fab/u_cell .B2);
        end
      end
    end
  end

  always @(posedge fabric_capture) begin
    if (fabric_blocked) begin
      fabric_capture_rises = fabric_capture_rises + 1;
    end
  end

  always @(posedge fabric_clock) begin
    if (fabric_blocked) begin
      fabric_clock_rises = fabric_clock_rises + 1;
    end
  end

  always @(fabric_root or fabric_shift or fabric_capture) begin
    #0.01;
    if (fabric_blocked && test_mode && fabric_root !== (fabric_shift | fabric_capture)) begin
      fabric_faults = fabric_faults + 1;
      if (fabric_faults <= 10) begin
        $display("%0t fabric_root: root %b with shift term %b and C %b (B1 %b, B2 %b)", $realtime, fabric_root,
                 fabric_shift, fabric_capture, fabric_clock, dut.\u_clock_reset/u_root_fab/u_cell .B2);
      end
    end
  end

  // Pattern bit n (from 1) of a chain in a window
  function pattern_bit(input integer chain, input integer window, input integer n);
    reg [31:0] x;
    begin
      x = (n * 32'h9E3779B1) ^ (chain * 32'h85EBCA6B) ^ ((window + 1) * 32'hC2B2AE35);
      x = x ^ (x >> 15);
      x = x * 32'h2C1B3C6D;
      x = x ^ (x >> 12);
      x = x * 32'h297A2D39;
      x = x ^ (x >> 15);
      pattern_bit = x[3];
    end
  endfunction

  // Rounds, counted on scan_ph0_out as the tester does. scan_in moves 0.5 ns after the
  // edge, and scan_out is strobed 2.0 ns after it, which reads the previous round's ph3.
  integer   session = 0;
  integer   window = 0;
  integer   round = 0;
  reg [7:0] observed [0:MAX_ROUNDS-1];
  integer   chain;
  integer   driven;

  always @(posedge scan_ph0_out) begin
    round = round + 1;
    #0.5;
    for (driven = 0; driven < CHAINS; driven = driven + 1) begin
      scan_in[driven] = pattern_bit(driven, window, round + 1);
    end
    #1.5;
    if (round > 1 && round <= MAX_ROUNDS) begin
      observed[round - 1] = scan_out;
    end
  end

  // Chain lengths and inversions from the map
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer longest;
  integer failures = 0;
  reg [255:0] key;

  task check_window;
    integer c;
    integer m;
    integer trial;
    integer polarity;
    integer errors;
    integer found;
    integer found_polarity;
    integer candidates;
    integer last;
    begin
      last = round - 1;
      for (c = 0; c < CHAINS; c = c + 1) begin
        errors = 0;
        for (m = length[c]; m <= last; m = m + 1) begin
          if (observed[m][c] !== (pattern_bit(c, window, m - length[c] + 1) ^ invert[c])) begin
            errors = errors + 1;
          end
        end

        // Which length and polarity the chain really shows, for the log
        found = -1;
        found_polarity = 0;
        candidates = 0;
        for (trial = length[c] - 4; trial <= length[c] + 4; trial = trial + 1) begin
          for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
            m = length[c] + 4;
            while (m <= last && observed[m][c] === (pattern_bit(c, window, m - trial + 1) ^ polarity)) begin
              m = m + 1;
            end
            if (m > last) begin
              found = trial;
              found_polarity = polarity;
              candidates = candidates + 1;
            end
          end
        end

        if (errors != 0 || last - length[c] + 1 < MARGIN / 2) begin
          failures = failures + 1;
          $display("FAIL window %0d chain %0d: %0d of %0d bits wrong, map length %0d, seen %0d (%0s)",
                   window, c, errors, last - length[c] + 1, length[c], candidates == 1 ? found : -1,
                   found_polarity ? "inverted" : "as shifted in");
        end else begin
          $display("ok window %0d chain %0d: %0d bits after %0d shifts, %0s", window, c,
                   last - length[c] + 1, length[c], invert[c] ? "inverted" : "as shifted in");
        end
      end
    end
  endtask

  task check_fabric_root(input integer number);
    begin
      if (fabric_shift_rises == 0) begin
        failures = failures + 1;
        $display("FAIL fabric_root session %0d: no shift_ph0 reached the fabric root", number);
      end else if (fabric_first_clock !== 1'b1) begin
        failures = failures + 1;
        $display("FAIL fabric_root session %0d: B1 was %b at the first shift_ph0, so the fabric gate did not pass fab_clk",
                 number, fabric_first_clock);
      end else if (fabric_faults != 0 || fabric_rises != fabric_shift_rises + fabric_capture_rises) begin
        failures = failures + 1;
        $display("FAIL fabric_root session %0d: %0d faults, %0d rises for %0d shift_ph0 and %0d capture pulses",
                 number, fabric_faults, fabric_rises, fabric_shift_rises, fabric_capture_rises);
      end else begin
        $display("ok fabric_root session %0d: low %0.3f ns before the first shift_ph0 with B1 high, then %0d rises, all from shift_ph0 (%0d) or C (%0d), none from the %0d later fab_clk pulses at B1",
                 number, fabric_first_low, fabric_rises, fabric_shift_rises, fabric_capture_rises,
                 fabric_clock_rises);
      end
      fabric_faults = 0;
      fabric_rises = 0;
      fabric_shift_rises = 0;
      fabric_capture_rises = 0;
      fabric_clock_rises = 0;
    end
  endtask

  // Four windows of at most MAX_ROUNDS rounds take under 140 us
  initial begin
    #200000;
    $display("FAIL watchdog at %0t, window %0d, round %0d", $realtime, window, round);
    $display("SCAN FAIL watchdog");
    $finish;
  end

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(key, "length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain])) begin
        $display("FAIL no +length%0d", chain);
        $finish;
      end
      $sformat(key, "invert%0d=%%d", chain);
      if (!$value$plusargs(key, invert[chain])) begin
        $display("FAIL no +invert%0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest + MARGIN + 8 > MAX_ROUNDS) begin
      $display("FAIL chains of %0d flops exceed the bench", longest);
      $finish;
    end

    // Functional mode for 30 cycles of core_clk and test_clk clears the controller and the
    // divider, and fab_clk opens the fabric gate.
    #30;
    if (phase !== 4'b0000 || scan_enable_inside !== 1'b0) begin
      failures = failures + 1;
      $display("FAIL controller not cleared after 30 test_clk cycles: phases %b, enable %b", phase,
               scan_enable_inside);
    end
    armed = 1'b1;

    for (session = 0; session < SESSIONS; session = session + 1) begin
      // fab_clk stops high, then test_mode rises with scan_en low and the other clocks running.
      // The first scan_en rise waits 30 test_clk cycles, more than the 5 core_clk and 3 test_clk
      // cycles that the core side takes to enter test mode.
      @(posedge fab_clk);
      fab_run = 1'b0;
      #10;
      test_mode = 1'b1;
      #30;

      // Each window raises scan_en and lowers it a test_clk cycle later in the round than the
      // last. Halfway through the second window of a session fab_clk gives two pulses, too few
      // for the fabric gate to close.
      for (window = session * WINDOWS / SESSIONS; window < (session + 1) * WINDOWS / SESSIONS;
           window = window + 1) begin
        round = 0;
        @(posedge test_clk);
        repeat (window) @(posedge test_clk);
        #0.3;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          scan_in[chain] = pattern_bit(chain, window, 1);
        end
        scan_en = 1'b1;

        if (window % (WINDOWS / SESSIONS) == 1) begin
          wait (round == longest / 2);
          fab_run = 1'b1;
          repeat (2) @(posedge fab_clk);
          fab_run = 1'b0;
        end

        wait (round == longest + MARGIN);
        repeat (window) #1;
        #0.3;
        scan_en = 1'b0;

        // The round in progress ends, then the capture. scan_en stays low for 200 test_clk
        // cycles, well past the 22 that the controller takes back to idle.
        #200;
        $display("window %0d: %0d rounds, scan_en lowered %0d ns into round %0d", window, round, window,
                 longest + MARGIN);
        check_window;
      end

      // Back to functional mode with the controller idle and the clocks running. Both resets
      // are asserted before test_mode falls and held for 20 cycles of their clock from the
      // fall, because the flops hold scan data and the gates may block the first four edges.
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      #2;
      test_mode = 1'b0;
      fabric_blocked = 1'b0;
      check_fabric_root(session);
      #2;
      fab_run = 1'b1;
      #28;
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      #20;
      if (phase !== 4'b0000 || scan_enable_inside !== 1'b0 || scan_ph0_out !== 1'b0) begin
        failures = failures + 1;
        $display("FAIL functional mode after session %0d: phases %b, enable %b, scan_ph0_out %b", session,
                 phase, scan_enable_inside, scan_ph0_out);
      end
    end

    if (enable_edges != 2 * WINDOWS) begin
      failures = failures + 1;
      $display("FAIL scan_enable_stopped: %0d enable edges for %0d windows", enable_edges, WINDOWS);
    end else if (enable_faults != 0) begin
      failures = failures + 1;
      $display("FAIL scan_enable_stopped: %0d faults", enable_faults);
    end else begin
      $display("ok scan_enable_stopped: %0d enable edges, every one with all phases stopped", enable_edges);
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d", failures);
    end
    $finish;
  end

endmodule
