// Request and acknowledge loop between fab_clk and core_clk. The fabric side
// raises req with the configuration held steady, and the core side takes it,
// snapshots status and counters and raises ack. The fabric side copies the
// snapshot on ack, and the loop never stops, so each round refreshes both ways.
module gme_csr_crossing (
  input  wire         clk_fab,
  input  wire         rst_fab_n,
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire [16:0]  tiles,
  input  wire [15:0]  chunks,
  output reg  [1:0]   status,
  output reg  [351:0] counts,
  output reg  [16:0]  cfg_tiles,
  output reg  [15:0]  cfg_chunks,
  output reg          cfg_ready,
  input  wire         core_busy,
  input  wire [351:0] core_counts
);

  reg  req;
  reg  ack;
  wire req_sync;
  wire ack_sync;
  wire core_alive;

  reg  [32:0]  config_hold;
  reg  [352:0] core_snapshot;

  gme_sync u_sync_req (
    .clk (clk_core),
    .d   (req),
    .q   (req_sync)
  );

  gme_sync u_sync_ack (
    .clk (clk_fab),
    .d   (ack),
    .q   (ack_sync)
  );

  gme_sync u_sync_core_alive (
    .clk (clk_fab),
    .d   (rst_core_n),
    .q   (core_alive)
  );

  // Fabric side
  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      req <= 1'b0;
    end else begin
      req <= ~ack_sync;
    end
  end

  // No reset here: the core may be sampling it when fabric reset arrives, and
  // the first round after reset loads it before req rises
  always @(posedge clk_fab) begin
    if (rst_fab_n & ~req & ~ack_sync) begin
      config_hold <= {tiles, chunks};
    end
  end

  // The copy is not reset, because counters clear on core reset only. It is
  // first written by the round that follows power-up.
  always @(posedge clk_fab) begin
    if (!core_alive) begin
      status[0] <= 1'b0;
    end else if (rst_fab_n & req & ack_sync) begin
      status <= {core_snapshot[352], 1'b1};
      counts <= core_snapshot[351:0];
    end
  end

  // Core side
  wire take = req_sync & ~ack;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ack        <= 1'b0;
      cfg_tiles  <= 17'd0;
      cfg_chunks <= 16'd0;
      cfg_ready  <= 1'b0;
    end else begin
      ack <= req_sync;
      if (take) begin
        cfg_tiles  <= config_hold[32:16];
        cfg_chunks <= config_hold[15:0];
        cfg_ready  <= 1'b1;
      end
    end
  end

  // No reset here either, so a core reset never changes the snapshot while the
  // fabric side may be copying it.
  always @(posedge clk_core) begin
    if (rst_core_n & take) begin
      core_snapshot <= {core_busy, core_counts};
    end
  end

endmodule
