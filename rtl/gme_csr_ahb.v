// AHB-Lite slave and register file on fab_clk. The address phase is registered at the
// pins and decoded in one wait state, at whose end a write lands and read data is loaded,
// and the transfer then ends with OKAY or with the two-cycle ERROR for a bad size,
// alignment, address or a write to a read-only register. An address-phase tracker without
// reset keeps following the bus through fabric reset, so a transfer that the reset caught
// gets the ERROR when it ends.
module gme_csr_ahb (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ahb_hsel,
  input  wire         ahb_hwrite,
  input  wire         ahb_hready,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output reg  [16:0]  tiles,
  output reg  [15:0]  chunks,
  input  wire [1:0]   status,
  input  wire [351:0] counts
);

  localparam [31:0] ID_VALUE = 32'h474D4501;

  // Address phase registers at the pins
  // They load at every edge. Only the value taken with a transfer is decoded, in the
  // wait state that follows it, so no input passes any logic on its way in.
  reg [11:0] address;
  reg        write;
  reg [2:0]  size;

  always @(posedge clk) begin
    address <= ahb_haddr;
    write   <= ahb_hwrite;
    size    <= ahb_hsize;
  end

  // Address-phase tracker. It has no reset on purpose: it must see the bus
  // during fabric reset, and its power-up value is overwritten by the first
  // cycle with ahb_hready high.
  wire selected = ahb_hsel & ahb_htrans[1];

  reg  owed;
  wire owed_next = ahb_hready ? selected : owed;

  always @(posedge clk) begin
    owed <= owed_next;
  end

  // Wait state decode. Every register sits below 0x080, so the upper address
  // bits only need a zero check.
  reg  ready_q;
  reg  resp_q;
  reg  waiting;

  wire [4:0] word     = address[6:2];
  wire       low_page = ~|address[11:7];

  wire write_tiles   = (word == 5'd1);
  wire write_chunks  = (word == 5'd2);
  wire write_scratch = (word == 5'd4);
  wire writable      = low_page & (write_tiles | write_chunks | write_scratch);
  wire mapped        = low_page & ((word <= 5'd4) | ((word >= 5'd8) & (word <= 5'd18)));
  wire bad           = (size != 3'b010) | (address[1:0] != 2'b00) | ~mapped | (write & ~writable);
  wire write_now     = waiting & ~bad & write;
  wire read_now      = waiting & ~bad & ~write;

  // Response
  // We arrange the terms so that the pins enter only the last gates before these
  // flops. While busy we own a data phase, so ahb_hready is our own ahb_hreadyout
  // and no address phase can be taken. Otherwise starting says that a data phase
  // begins: a transfer taken now, or in reset one that the tracker owes, which
  // then leaves reset in the first ERROR cycle.
  wire busy     = rst_n & ~ready_q;
  wire held     = ~rst_n & owed;
  wire starting = ahb_hready ? selected : held;

  always @(posedge clk) begin
    if (busy) begin
      ready_q <= resp_q | ~bad;
      resp_q  <= resp_q | bad;
    end else begin
      ready_q <= ~starting;
      resp_q  <= starting & ~rst_n;
    end
  end

  // Wait state flag. It is the state with ready_q and resp_q both low, kept in a
  // flop of its own so that the writes and the read data load do not hang on
  // the flops that drive the pins.
  always @(posedge clk) begin
    waiting <= rst_n & ready_q & ahb_hready & selected;
  end

  // Writes land at the end of the wait state
  reg  [31:0] scratch;
  wire [16:0] tiles_next   = (write_now & write_tiles) ? ahb_hwdata[16:0] : tiles;
  wire [15:0] chunks_next  = (write_now & write_chunks) ? ahb_hwdata[15:0] : chunks;
  wire [31:0] scratch_next = (write_now & write_scratch) ? ahb_hwdata : scratch;

  always @(posedge clk) begin
    if (!rst_n) begin
      tiles   <= 17'd0;
      chunks  <= 16'd0;
      scratch <= 32'd0;
    end else begin
      tiles   <= tiles_next;
      chunks  <= chunks_next;
      scratch <= scratch_next;
    end
  end

  // Read mux
  reg [31:0] read_value;

  always @(*) begin
    case (word)
      5'd0:    read_value = ID_VALUE;
      5'd1:    read_value = {15'd0, tiles};
      5'd2:    read_value = {16'd0, chunks};
      5'd3:    read_value = {30'd0, status};
      5'd4:    read_value = scratch;
      5'd8:    read_value = counts[31:0];
      5'd9:    read_value = counts[63:32];
      5'd10:   read_value = counts[95:64];
      5'd11:   read_value = counts[127:96];
      5'd12:   read_value = counts[159:128];
      5'd13:   read_value = counts[191:160];
      5'd14:   read_value = counts[223:192];
      5'd15:   read_value = counts[255:224];
      5'd16:   read_value = counts[287:256];
      5'd17:   read_value = counts[319:288];
      5'd18:   read_value = counts[351:320];
      default: read_value = 32'd0;
    endcase
  end

  // Read data register beside the pins, zero outside the last cycle of a read
  reg [31:0] read_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else if (read_now) begin
      read_data <= read_value;
    end else begin
      read_data <= 32'd0;
    end
  end

  assign ahb_hrdata = read_data;

  // The reset level is asserted asynchronously, so these drop in the cycle
  // the reset arrives and a data phase in flight is not completed
  assign ahb_hreadyout = ready_q & rst_n;
  assign ahb_hresp     = resp_q & rst_n;

endmodule
