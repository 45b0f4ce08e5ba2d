// Event counters on the core side, 32 bits, wrapping, cleared by core reset
module gme_csr_counters (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [10:0]  events,
  input  wire [2:0]   busy,
  output reg          core_busy,
  output wire [351:0] counts
);

  // The strobes come from units across the top, so they are registered here
  // before they reach the adders. An event on its way in keeps core_busy high, so
  // a snapshot with core_busy low already holds every count that its work made.
  reg [10:0] event_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_q   <= 11'd0;
      core_busy <= 1'b0;
    end else begin
      event_q   <= events;
      core_busy <= (|busy) || (|events);
    end
  end

  genvar i;

  generate
    for (i = 0; i < 11; i = i + 1) begin : g_count
      reg [31:0] count;
      reg        low_full;

      // low_full always equals (count[15:0] == 16'hFFFF) but comes from a
      // register, so the upper half never waits for the lower half's carry
      always @(posedge clk) begin
        if (!rst_n) begin
          count    <= 32'd0;
          low_full <= 1'b0;
        end else if (event_q[i]) begin
          count[15:0] <= count[15:0] + 16'd1;
          low_full    <= (count[15:0] == 16'hFFFE);
          if (low_full) begin
            count[31:16] <= count[31:16] + 16'd1;
          end
        end
      end

      assign counts[32 * i +: 32] = count;
    end
  endgenerate

endmodule
