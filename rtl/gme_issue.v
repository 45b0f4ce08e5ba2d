// Issue stage. Each gradient beat is paired with the next tag of its tile and
// handed to the broadcast with its row, format, half and bank. The tile number in
// grad_tuser[4:1] resynchronizes every tile. A tile closed early is finished with
// zero dense beats, and beats that belong to no tag are dropped and counted. A
// beat waits while a beat of the same row and bank that reaches a common slice is
// less than four issue cycles old, and a dense beat waits until the drain has read
// its row from the bank's previous tile.
module gme_issue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         grad_tvalid,
  output wire         grad_tready,
  input  wire [511:0] grad_tdata,
  input  wire [4:0]   grad_tuser,
  input  wire         grad_tlast,

  input  wire         tag_valid,
  output wire         tag_ready,
  input  wire [1:0]   tag_kind,
  input  wire [6:0]   tag_row,
  input  wire         tag_half,
  input  wire         tag_last,

  output wire         iss_valid,
  output wire [511:0] iss_data,
  output wire [6:0]   iss_row,
  output wire         iss_fp32,
  output wire         iss_half,
  output wire         iss_bank,

  output reg          tile_done,
  output reg          tile_done_bank,
  input  wire [1:0]   drain_pending,
  input  wire [7:0]   drain_row_next,

  output reg          ev_beat_format,
  output reg          ev_beat_extra,
  output reg          ev_beat_stale,
  output reg          ev_tile_short,
  output reg          ev_tile_unterminated,
  output wire         issue_busy
);

  localparam KIND_DENSE = 2'd0;
  localparam KIND_SPARSE = 2'd1;

  localparam MODE_OPEN = 2'd0;
  localparam MODE_WAIT = 2'd1;
  localparam MODE_FLUSH = 2'd2;

  reg  [1:0] mode;
  reg  [1:0] mode_next;
  reg  [3:0] tile_number;
  reg        tile_started;

  // Gradient input buffer
  wire         beat_valid;
  wire [4:0]   beat_user;
  wire         beat_last;
  wire [511:0] beat_data;
  wire         beat_pop;

  gme_issue_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .grad_tvalid (grad_tvalid),
    .grad_tready (grad_tready),
    .grad_tdata  (grad_tdata),
    .grad_tuser  (grad_tuser),
    .grad_tlast  (grad_tlast),
    .head_valid  (beat_valid),
    .head_user   (beat_user),
    .head_last   (beat_last),
    .zero_next   (mode_next == MODE_FLUSH),
    .head_data   (beat_data),
    .pop         (beat_pop)
  );

  // Tag input buffer
  wire       tag_full;
  wire       tag_empty;
  wire [10:0] tag_head;
  wire       tag_pop;

  gme_fifo #(
    .WIDTH   (11),
    .DEPTH   (2),
    .POINTER (1)
  ) u_tag_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (tag_valid),
    .push_data ({tag_last, tag_half, tag_row, tag_kind}),
    .pop       (tag_pop),
    .pop_data  (tag_head),
    .full      (tag_full),
    .empty     (tag_empty)
  );

  assign tag_ready = !tag_full;

  wire       head_valid = !tag_empty;
  wire [1:0] head_kind = tag_head[1:0];
  wire [6:0] head_row = tag_head[8:2];
  wire       head_half = tag_head[9];
  wire       head_last = tag_head[10];
  wire       head_dense = head_kind == KIND_DENSE;
  wire       head_sparse = head_kind == KIND_SPARSE;
  wire       head_discard = !head_dense && !head_sparse;

  // Drain position, registered here because it comes from the south strip
  reg  [1:0] pending;
  reg  [7:0] row_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      row_next <= 8'd128;
    end else begin
      pending <= drain_pending;
      row_next <= drain_row_next;
    end
  end

  // Spacing against the last three issue cycles
  reg  [10:0] history_1;
  reg  [10:0] history_2;
  reg  [10:0] history_3;

  wire        bank = tile_number[0];

  function conflict;
    input [10:0] entry;
    input [6:0]  row;
    input        bank_now;
    input        sparse;
    input        half;
    begin
      conflict = entry[10] && (entry[9:3] == row) && (entry[2] == bank_now)
              && (entry[1] || sparse || (entry[0] == half));
    end
  endfunction

  wire spacing_ok = !conflict(history_1, head_row, bank, head_sparse, head_half)
                 && !conflict(history_2, head_row, bank, head_sparse, head_half)
                 && !conflict(history_3, head_row, bank, head_sparse, head_half);
  wire drain_ok = head_sparse || !pending[bank] || ({1'b0, head_row} < row_next);
  wire issue_ok = spacing_ok && drain_ok;

  // Framing
  wire [3:0] distance = beat_user[4:1] - tile_number;
  wire       beat_current = beat_valid && (distance == 4'd0);
  wire       beat_following = beat_valid && (distance == 4'd1);
  wire       beat_stale = beat_valid && !beat_current && !beat_following;

  wire open_mode = mode == MODE_OPEN;
  wire wait_mode = mode == MODE_WAIT;
  wire flush_mode = mode == MODE_FLUSH;

  wire open_pair = open_mode && beat_current && head_valid;
  wire open_take = open_pair && (head_discard || issue_ok);
  wire flush_take = flush_mode && head_valid && (!head_dense || issue_ok);
  wire issue = (open_take && !head_discard) || (flush_take && head_dense);

  wire drop_stale = (open_mode || wait_mode) && beat_stale;
  wire drop_extra = wait_mode && beat_current;
  wire close_following = (open_mode || wait_mode) && beat_following;

  assign tag_pop = open_take || flush_take;
  assign beat_pop = open_take || drop_stale || drop_extra;

  wire tags_done = tag_pop && head_last;
  wire close_tile = (open_take && head_last && beat_last)
                 || (flush_take && head_last)
                 || (wait_mode && (beat_following || (beat_current && beat_last)));
  wire close_early = open_take && !head_last && beat_last;

  always @(*) begin
    if (close_tile) begin
      mode_next = MODE_OPEN;
    end else if (close_early || (open_mode && beat_following)) begin
      mode_next = MODE_FLUSH;
    end else if (open_take && head_last) begin
      mode_next = MODE_WAIT;
    end else begin
      mode_next = mode;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_OPEN;
      tile_number <= 4'd0;
      tile_started <= 1'b0;
    end else begin
      mode <= mode_next;
      if (close_tile) begin
        tile_number <= tile_number + 1'b1;
      end
      if (tags_done) begin
        tile_started <= 1'b0;
      end else if (tag_pop) begin
        tile_started <= 1'b1;
      end
    end
  end

  // Beat to the broadcast, whose first stage registers it
  assign iss_valid = issue;
  assign iss_data = beat_data;
  assign iss_row = head_row;
  assign iss_fp32 = head_dense;
  assign iss_half = head_half;
  assign iss_bank = bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      history_1 <= 11'd0;
      history_2 <= 11'd0;
      history_3 <= 11'd0;
    end else begin
      history_1 <= {issue, head_row, bank, head_sparse, head_half};
      history_2 <= history_1;
      history_3 <= history_2;
    end
  end

  // Tile completion and events
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
      tile_done_bank <= 1'b0;
      ev_beat_format <= 1'b0;
      ev_beat_extra <= 1'b0;
      ev_beat_stale <= 1'b0;
      ev_tile_short <= 1'b0;
      ev_tile_unterminated <= 1'b0;
    end else begin
      tile_done <= tags_done;
      tile_done_bank <= bank;
      ev_beat_format <= open_take && !head_discard && (beat_user[0] != head_dense);
      ev_beat_extra <= drop_extra;
      ev_beat_stale <= drop_stale;
      ev_tile_short <= close_early || (open_mode && beat_following);
      ev_tile_unterminated <= close_following;
    end
  end

  // tile_done carries the closed tile for one cycle before the drain's landing delay
  // holds it, so it counts here
  assign issue_busy = beat_valid || head_valid || !open_mode || tile_started || tile_done;

endmodule
