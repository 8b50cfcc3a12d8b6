module rqd_quad_queue (
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              scan_en,
  input  logic [1:0]        quadrant,

  input  logic [511:0]      bus_word,
  input  logic [15:0]       bus_position,
  input  logic [7:0]        bus_hit,
  input  logic [7:0][1:0]   bus_opened,

  input  logic [3:0][29:0]  block_address,
  input  logic [3:0][26:0]  block_upper_next,
  input  logic [3:0][2:0]   block_size,
  input  logic [3:0]        block_write,
  input  logic [3:0][6:0]   block_entry,
  input  logic [3:0][1:0]   block_count,
  input  logic [3:0][2:0]   block_first,
  input  logic [3:0][2:0]   block_second,
  input  logic [3:0][1:0]   block_release,
  input  logic [3:0][1:0]   block_rank,
  input  logic [2:0]        block_total,
  output logic              queue_freed,
  output logic [4:0]        staging_fill,

  output logic              vs_cmd_valid,
  output logic [63:0]       vs_cmd,
  input  logic              vs_cmd_credit,
  output logic              vs_data_valid,
  output logic [255:0]      vs_data,
  input  logic              vs_data_credit
);

  localparam int CREDITS = 8;

  // write-data staging: 16 block entries, word p of entry e in store[e][p]
  logic [7:0][1:0]        word_residue;
  logic [1:0]             open_total;
  logic [3:0]             entry_last;
  logic [15:0]            entry_read;
  logic [4:0]             entry_count;
  logic [63:0]            word_store [16][4];
  logic [255:0]           staged_data;
  logic [1:0]             consume;
  logic [1:0]             consumed;

  // command staging FIFO in four banks
  logic [3:0][1:0]        item_number;
  logic [7:0]             candidate_valid;
  logic [7:0][1:0]        candidate_rank;
  logic [7:0][50:0]       candidate;
  logic [50:0]            item_store [8];
  logic [2:0]             item_write;
  logic [7:0]             item_read;
  logic [7:0][50:0]       item_term;
  logic [3:0]             item_count;
  logic [50:0]            item_head;
  logic                   item_pop;

  // block queue in the SRAMs
  logic [5:0]             slot_write;
  logic [5:0]             slot_read;
  logic [6:0]             slot_count;
  logic [6:0]             slot_count_next;
  logic                   slot_room;
  logic [63:0]            slot_is_write;
  logic                   queue_push;
  logic                   push;
  logic [49:0]            push_item;
  logic                   issue;
  logic                   issue_write;
  logic                   issued;
  logic                   issued_write;
  logic [63:0]            command_read;
  logic [255:0]           data_read;
  logic                   cmd_credit_in;
  logic                   data_credit_in;
  logic [3:0]             cmd_credits;
  logic [3:0]             data_credits;

  // capture from the quad bus
  for (genvar w = 0; w < 8; w++) begin : g_bus
    assign word_residue[w] = entry_last[1:0] + bus_opened[w];
  end

  assign open_total = bus_opened[7];

  // A quad reaches at most four entries of one quadrant, the one still
  // filling and three new ones, so entry bits 1:0 pick a distinct store
  // row set for each. Words at positions 0 and 2 start a 16-byte half and
  // always sit at odd word slots of the quad, the others at even slots.
  for (genvar r = 0; r < 4; r++) begin : g_residue
    logic [1:0] row;

    assign row = 2'((entry_last + {2'b00, 2'(r) - entry_last[1:0]}) >> 2);

    for (genvar p = 0; p < 4; p++) begin : g_position
      logic [3:0]       select;
      logic [3:0][63:0] term;
      logic [63:0]      data;

      for (genvar i = 0; i < 4; i++) begin : g_word
        localparam int W = 2 * i + 1 - p % 2;
        assign select[i] = bus_hit[W] & (word_residue[W] == 2'(r)) & (bus_position[2*W+:2] == 2'(p));
        assign term[i] = {64{select[i]}} & bus_word[64*W+:64];
      end

      assign data = term[0] | term[1] | term[2] | term[3];

      for (genvar k = 0; k < 4; k++) begin : g_row
        logic        word_clk;
        logic [63:0] word;

        rqd_clock_gate u_word_gate (
          .clk       (clk),
          .enable    ((|select) & (row == 2'(k))),
          .scan_en   (scan_en),
          .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk)
          word <= data;

        assign word_store[4*k+r][p] = word;
      end
    end
  end

  // words of the oldest entry, one-hot selected, stale outside the block's mask
  always_comb begin
    staged_data = '0;
    for (int e = 0; e < 16; e++)
      for (int p = 0; p < 4; p++)
        staged_data[64*p+:64] = staged_data[64*p+:64] | ({64{entry_read[e]}} & word_store[e][p]);
  end

  // staging entries leave in order, drained into the queue or released
  always_comb begin
    consume = 2'd0;
    if (item_pop)
      if (item_head[50])
        consume = item_head[1:0];
      else
        consume = {1'b0, item_head[0]};
  end

  // The read pointer moves a cycle after the pop, when the push has read the
  // entry's words. The count frees the entry at the pop: its words stay in
  // place for several cycles after that, since the parser's hold and the
  // pipeline up to the staging buffer lie between.
  always_ff @(posedge clk)
    if (!core_reset_n)
      consumed <= 2'd0;
    else
      consumed <= consume;

  // entry_last starts one below entry 0, where the first open lands
  always_ff @(posedge clk)
    if (!core_reset_n) begin
      entry_last <= 4'hf;
      entry_read <= 16'h0001;
      entry_count <= '0;
    end else begin
      entry_last <= entry_last + {2'b00, open_total};
      case (consumed)
        2'd1: entry_read <= {entry_read[14:0], entry_read[15]};
        2'd2: entry_read <= {entry_read[13:0], entry_read[15:14]};
        2'd3: entry_read <= {entry_read[12:0], entry_read[15:13]};
        default: entry_read <= entry_read;
      endcase
      entry_count <= entry_count + {3'b000, open_total} - {3'b000, consume};
    end

  assign staging_fill = entry_count;

  // Each lane gives up to two items, its blocks in this quadrant or one
  // release. Both are built in parallel with their ranks in packet order.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign item_number[l] = (block_release[l] != 2'b00) ? 2'd1 : block_count[l];

    for (genvar w = 0; w < 2; w++) begin : g_which
      localparam int C = 2 * l + w;
      logic [2:0]  number;
      logic [2:0]  low;
      logic [26:0] upper;
      logic [28:0] block;
      logic [3:0]  end_half;
      logic [1:0]  mask;
      logic        last;
      logic [1:0]  hashed_quadrant;
      logic [1:0]  vault;
      logic [2:0]  bank;

      // the block command, rebuilt from the request and the block number
      assign number = (w == 0) ? block_first[l] : block_second[l];
      assign low = {1'b0, block_address[l][2:1]} + number;
      assign upper = low[2] ? block_upper_next[l] : block_address[l][29:3];
      assign block = {upper, low[1:0]};
      assign end_half = {3'b000, block_address[l][0]} + {1'b0, block_size[l]};
      assign mask[0] = ((number != 3'd0) | ~block_address[l][0]) & ({number, 1'b0} <= end_half);
      assign mask[1] = {number, 1'b1} <= end_half;
      assign last = number == end_half[3:1];

      rqd_mapper u_mapper (
        .block    (block),
        .quadrant (hashed_quadrant),
        .vault    (vault),
        .bank     (bank)
      );

      assign candidate_valid[C] = item_number[l] > 2'(w);
      assign candidate_rank[C] = block_rank[l] + 2'(w);
      assign candidate[C] = (block_release[l] != 2'b00) ? {1'b1, 48'h0, block_release[l]} : {1'b0, last, number, 2'(l), block_entry[l], block, vault, bank, mask, block_write[l]};

      assert property (@(posedge clk) disable iff (!core_reset_n) ~candidate_valid[C] | candidate[C][50] | (hashed_quadrant == quadrant));
    end
  end

  // FIFO bank j takes the item of rank j - write
  for (genvar j = 0; j < 4; j++) begin : g_item
    logic [1:0]       target;
    logic             row;
    logic [7:0]       select;
    logic [7:0][50:0] term;
    logic [50:0]      item;

    assign target = 2'(j) - item_write[1:0];
    assign row = 1'((item_write + {1'b0, target}) >> 2);

    for (genvar c = 0; c < 8; c++) begin : g_candidate
      assign select[c] = candidate_valid[c] & (candidate_rank[c] == target);
      assign term[c] = {51{select[c]}} & candidate[c];
    end

    assign item = term[0] | term[1] | term[2] | term[3] | term[4] | term[5] | term[6] | term[7];

    for (genvar k = 0; k < 2; k++) begin : g_row
      logic        item_clk;
      logic [50:0] entry;

      rqd_clock_gate u_item_gate (
        .clk       (clk),
        .enable    ((|select) & (row == 1'(k))),
        .scan_en   (scan_en),
        .gated_clk (item_clk)
      );

      always_ff @(posedge item_clk)
        entry <= item;

      assign item_store[4*k+j] = entry;
    end
  end

  // the read pointer is one-hot, so the head is a plain AND-OR
  for (genvar e = 0; e < 8; e++) begin : g_head
    assign item_term[e] = {51{item_read[e]}} & item_store[e];
  end

  assign item_head = item_term[0] | item_term[1] | item_term[2] | item_term[3] | item_term[4] | item_term[5] | item_term[6] | item_term[7];
  // The item store sits by the splitter and the block queue by its SRAMs.
  // The pop reads the head and the count beside it and slot_room, decoded
  // from the block queue's registers. The popped item goes into the push
  // registers by the SRAMs and is written a cycle later, so no path crosses
  // between the two ends more than once in a cycle.
  assign item_pop = (item_count != 4'd0) & (item_head[50] | slot_room);

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      item_write <= '0;
      item_read <= 8'b0000_0001;
      item_count <= '0;
    end else begin
      item_write <= item_write + block_total;
      if (item_pop)
        item_read <= {item_read[6:0], item_read[7]};
      item_count <= item_count + {1'b0, block_total} - 4'(item_pop);
    end

  // An item that leaves is returned to the splitter's count a cycle later,
  // so the count never waits on the pop.
  always_ff @(posedge clk)
    if (!core_reset_n)
      queue_freed <= 1'b0;
    else
      queue_freed <= item_pop;

  // The push registers: a block command popped in cycle n is written into
  // the queue SRAMs in cycle n + 1. The item register loads every cycle so
  // that the pop drives nothing but the push flag on the SRAMs' side.
  assign queue_push = item_pop & ~item_head[50];

  always_ff @(posedge clk)
    if (!core_reset_n)
      push <= 1'b0;
    else
      push <= queue_push;

  always_ff @(posedge clk)
    push_item <= item_head[49:0];

  // queue SRAMs, command and data share the write slot
  rqd_sram_64x64 u_cmd_ram (
    .clk           (clk),
    .write_enable  (push),
    .write_address (slot_write),
    .write_data    ({14'h0000, push_item}),
    .read_enable   (issue),
    .read_address  (slot_read),
    .read_data     (command_read)
  );

  for (genvar i = 0; i < 4; i++) begin : g_word
    rqd_sram_64x64 u_data_ram (
      .clk           (clk),
      .write_enable  (push & push_item[0]),
      .write_address (slot_write),
      .write_data    (staged_data[64*i+:64]),
      .read_enable   (issue_write),
      .read_address  (slot_read),
      .read_data     (data_read[64*i+:64])
    );
  end

  always_ff @(posedge clk)
    if (push)
      slot_is_write[slot_write] <= push_item[0];

  // issue when the vault switch has room
  assign issue = (slot_count != 7'd0) & (cmd_credits != 4'd0) & (~slot_is_write[slot_read] | (data_credits != 4'd0));
  assign issue_write = issue & slot_is_write[slot_read];

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      slot_write <= '0;
      slot_read <= '0;
      slot_count <= '0;
    end else begin
      slot_write <= slot_write + 6'(push);
      slot_read <= slot_read + 6'(issue);
      slot_count <= slot_count_next;
    end

  assign slot_count_next = slot_count + 7'(push) - 7'(issue);

  // room for a pop: the slots in use and the push on its way leave one free
  assign slot_room = ~((slot_count == 7'd64) | ((slot_count == 7'd63) & push));

  // credits
  always_ff @(posedge clk)
    if (!core_reset_n) begin
      cmd_credit_in <= 1'b0;
      data_credit_in <= 1'b0;
    end else begin
      cmd_credit_in <= vs_cmd_credit;
      data_credit_in <= vs_data_credit;
    end

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      cmd_credits <= 4'(CREDITS);
      data_credits <= 4'(CREDITS);
    end else begin
      if (issue & ~cmd_credit_in)
        cmd_credits <= cmd_credits - 4'd1;
      else if (~issue & cmd_credit_in & (cmd_credits != 4'(CREDITS)))
        cmd_credits <= cmd_credits + 4'd1;
      if (issue_write & ~data_credit_in)
        data_credits <= data_credits - 4'd1;
      else if (~issue_write & data_credit_in & (data_credits != 4'(CREDITS)))
        data_credits <= data_credits + 4'd1;
    end

  // port registers
  always_ff @(posedge clk)
    if (!core_reset_n) begin
      issued <= 1'b0;
      issued_write <= 1'b0;
      vs_cmd_valid <= 1'b0;
      vs_data_valid <= 1'b0;
    end else begin
      issued <= issue;
      issued_write <= issue_write;
      vs_cmd_valid <= issued;
      vs_data_valid <= issued_write;
    end

  // the SRAM outputs hold between reads, so the port registers load every cycle
  always_ff @(posedge clk) begin
    vs_cmd <= command_read;
    vs_data <= data_read;
  end

  assert property (@(posedge clk) disable iff (!core_reset_n) {3'b000, consume} <= entry_count);
  assert property (@(posedge clk) disable iff (!core_reset_n) block_total <= 3'd4);
  assert property (@(posedge clk) disable iff (!core_reset_n) slot_count + 7'(push) <= 7'd64);
  assert property (@(posedge clk) disable iff (!core_reset_n) item_count <= 4'd8);
  assert property (@(posedge clk) disable iff (!core_reset_n) entry_count + {3'b000, open_total} <= 5'd16);

endmodule
