module rqd_parser (
  input  logic                 clk,
  input  logic                 core_reset_n,
  input  logic                 quad_valid,
  input  logic [511:0]         quad_flit,
  input  logic [3:0]           quad_marker,
  output logic                 quad_take,
  input  logic                 front_hold,
  input  logic                 hunt_start,
  input  logic [15:0]          frame_timeout,
  output logic [3:0][3:0]      lane_own,
  output logic [3:0]           lane_start,
  output logic [3:0]           slot_tail,
  output logic [3:0][1:0]      tail_lane,
  output logic [3:0]           end_valid,
  output logic [3:0]           end_bad,
  output logic [3:0]           end_marker,
  output logic [1:0]           end_first_lane,
  output logic                 end_hunt,
  output logic [3:0][63:0]     end_header,
  output logic [3:0][31:0]     end_wdata,
  output logic [3:0][7:0]      end_seq,
  output logic [3:0][1:0]      end_slot,
  output logic [3:0]           end_write,
  output logic [3:0][9:0]      end_quadrant,
  output logic [3:0][2:0]      end_last_block,
  output logic [511:0]         bus_word,
  output logic [15:0]          bus_position,
  output logic [3:0][7:0]      bus_hit,
  output logic [3:0][7:0][1:0] bus_opened
);

  // framing state
  logic [3:0]  owed;
  logic        hunting;
  logic [15:0] frame_left;

  // header fields of each slot; reach[t] bit u says that a boundary at slot t
  // puts the next one at slot u, where 4 is the next quad
  logic [3:0] blank;
  logic [3:0] length_ok;
  logic [3:0] marker_found;
  logic [4:0] reach [4];
  logic [3:0] spill [4];

  for (genvar s = 0; s < 4; s++) begin : g_field
    logic [6:0] cmd;
    logic [3:0] lng;
    logic [3:0] length;

    assign cmd = quad_flit[128*s +: 7];
    assign lng = quad_flit[128*s+7 +: 4];
    assign blank[s] = cmd == 7'h00;
    assign length_ok[s] = lng != 4'd0 && lng <= 4'd9;
    assign length = length_ok[s] ? lng : 4'd1;
    assign marker_found[s] = quad_marker[s] && cmd == 7'h03 && lng == 4'd1;

    // a blank or unframeable flit moves the boundary on by one slot
    for (genvar u = 0; u < 5; u++) begin : g_reach
      if (u == s + 1) begin : g_next
        assign reach[s][u] = blank[s] || !length_ok[s] || lng == 4'd1;
      end else if (u > s + 1) begin : g_later
        assign reach[s][u] = !blank[s] && lng == 4'(u - s);
      end else begin : g_none
        assign reach[s][u] = 1'b0;
      end
    end

    // flits owed to the next quad if a packet starts here
    assign spill[s] = (length > 4'(4 - s)) ? length + 4'(s) - 4'd4 : 4'd0;
  end

  // first boundary of the quad: after the flits still owed, or at the marker while hunting
  logic [3:0] first_marker;
  logic [3:0] hunted;
  logic [4:0] entry;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < 4; s++) begin
      first_marker[s] = marker_found[s] && !seen;
      seen = seen || marker_found[s];
      hunted[s] = hunting && !seen;
    end
    for (int u = 0; u < 5; u++)
      entry[u] = hunting ? u < 4 && first_marker[u % 4] : owed == 4'(u);
  end

  // boundary chain: path[t] bit u says that a boundary at slot t leads to one at
  // slot u; it depends on the flits alone, so the first boundary enters last
  logic [4:0] path [4];
  logic [4:0] boundary;
  logic [3:0] packet_start;
  logic [3:0] used;
  logic [3:0] tail;
  logic [3:0] bad;
  logic [3:0] marker;

  always_comb
    for (int t = 3; t >= 0; t--)
      for (int u = 0; u < 5; u++) begin
        path[t][u] = reach[t][u];
        for (int v = t + 1; v < u; v++)
          path[t][u] = path[t][u] || (reach[t][v] && path[v][u]);
      end

  always_comb
    for (int u = 0; u < 5; u++) begin
      boundary[u] = entry[u];
      for (int t = 0; t < u; t++)
        boundary[u] = boundary[u] || (entry[t] && path[t][u]);
    end

  always_comb
    for (int s = 0; s < 4; s++) begin
      packet_start[s] = boundary[s] && !blank[s];
      used[s] = !hunted[s] && !(boundary[s] && blank[s]);
      tail[s] = used[s] && boundary[s+1];
      bad[s] = packet_start[s] && !length_ok[s];
      marker[s] = packet_start[s] && hunting && first_marker[s];
    end

  // flits owed by a packet that runs into the next quad; at most one start spills
  logic [3:0] owed_next;

  always_comb begin
    owed_next = (owed > 4'd4) ? owed - 4'd4 : 4'd0;
    for (int t = 0; t < 4; t++)
      owed_next = owed_next | ({4{packet_start[t]}} & spill[t]);
  end

  // rank of each slot's packet among this quad's packets, and where its header is:
  // source bit 0 is the packet continuing from an earlier quad, bit t+1 a start in slot t
  logic [3:0][1:0] rank;
  logic [3:0][4:0] source;

  always_comb begin
    logic [1:0] count;
    logic [4:0] current;
    count = 2'd3;
    current = 5'b00001;
    for (int s = 0; s < 4; s++) begin
      if (packet_start[s]) begin
        count = count + 2'd1;
        current = 5'b00010 << s;
      end
      rank[s] = count;
      source[s] = current;
    end
  end

  // take, frame timeout and hunt
  logic in_packet;
  logic idle;
  logic frame_expired;
  logic close;

  assign in_packet = owed != 4'd0;
  assign quad_take = quad_valid && !front_hold && !hunt_start;
  assign idle = !quad_valid && !front_hold;
  assign frame_expired = in_packet && idle && frame_left == 16'd1;
  assign close = in_packet && (hunt_start || frame_expired);

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      owed <= 4'd0;
      hunting <= 1'b0;
      frame_left <= 16'd0;
    end else begin
      if (hunt_start) begin
        owed <= 4'd0;
        hunting <= 1'b1;
      end else if (frame_expired) begin
        owed <= 4'd0;
      end else if (quad_take) begin
        owed <= owed_next;
        hunting <= hunting && !(|marker_found);
      end
      if (!in_packet || quad_take)
        frame_left <= frame_timeout;
      else if (idle)
        frame_left <= frame_left - 16'd1;
    end

  // parse registers, edge 1
  logic            parsed_valid;
  logic            parsed_close;
  logic            parsed_hunt;
  logic            parsed_spill;
  logic [3:0]      parsed_used;
  logic [3:0]      parsed_first;
  logic [3:0]      parsed_tail;
  logic [3:0]      parsed_bad;
  logic [3:0]      parsed_marker;
  logic [3:0][1:0] parsed_rank;
  logic [3:0][4:0] parsed_source;
  logic [511:0]    parsed_quad;

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      parsed_valid <= 1'b0;
      parsed_close <= 1'b0;
      parsed_hunt <= 1'b0;
      parsed_spill <= 1'b0;
      parsed_used <= 4'd0;
      parsed_first <= 4'd0;
      parsed_tail <= 4'd0;
      parsed_bad <= 4'd0;
      parsed_marker <= 4'd0;
    end else begin
      parsed_valid <= quad_take;
      parsed_close <= close;
      parsed_hunt <= hunt_start;
      parsed_spill <= owed_next != 4'd0;
      parsed_used <= used;
      parsed_first <= packet_start;
      parsed_tail <= tail;
      parsed_bad <= bad;
      parsed_marker <= marker;
    end

  always_ff @(posedge clk) begin
    parsed_rank <= rank;
    parsed_source <= source;
    parsed_quad <= quad_flit;
  end

  // lanes of the parsed quad
  logic [1:0]      lane_base;
  logic [3:0][1:0] slot_lane;

  for (genvar s = 0; s < 4; s++) begin : g_slot_lane
    assign slot_lane[s] = lane_base + parsed_rank[s];
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar s = 0; s < 4; s++) begin : g_own
      assign lane_own[l][s] = parsed_valid && parsed_used[s] && slot_lane[s] == 2'(l);
    end
    assign lane_start[l] = |(lane_own[l] & parsed_first);
  end

  assign slot_tail = parsed_tail;

  // the packet that runs across the quad boundary; offset is the word index,
  // counted from the block start, of word 0 of the next quad, and quadrant
  // holds the quadrant of block k at bits 2k+1:2k
  logic [63:0] cont_header;
  logic [31:0] cont_wdata;
  logic        cont_write;
  logic [9:0]  cont_quadrant;
  logic [4:0]  cont_offset;

  // a packet starting in slot t: header, first data word, blocks and their quadrants
  logic [63:0] header [4];
  logic [31:0] first_word [4];
  logic [1:0]  word_base [4];
  logic [3:0]  write;
  logic [9:0]  start_quadrant [4];

  for (genvar t = 0; t < 4; t++) begin : g_start
    assign header[t] = parsed_quad[128*t +: 64];
    assign first_word[t] = parsed_quad[128*t+64 +: 32];
    assign word_base[t] = {header[t][26], 1'b0};
    assign write[t] = header[t][6:3] == 4'b0001 && header[t][10:7] == {1'b0, header[t][2:0]} + 4'd2;

    for (genvar k = 0; k < 5; k++) begin : g_block
      // vault and bank are taken again by the splitter from the header
      /* verilator lint_off UNUSEDSIGNAL */
      logic [1:0] vault;
      logic [2:0] bank;
      /* verilator lint_on UNUSEDSIGNAL */

      rqd_mapper u_mapper (
        .block    (header[t][55:27] + 29'(k)),
        .quadrant (start_quadrant[t][2*k +: 2]),
        .vault    (vault),
        .bank     (bank)
      );
    end
  end

  // word tags: the word's packet is the continuing one or a start at or before its slot
  logic [7:0]      word_valid;
  logic [7:0]      word_first;
  logic [7:0][1:0] word_quadrant;
  logic [7:0][1:0] word_position;

  for (genvar w = 0; w < 8; w++) begin : g_word
    localparam int S = w / 2;
    logic [4:0] along;
    logic [4:0] choice;
    logic       writes;
    logic [1:0] quadrant;
    logic [1:0] position;
    logic       data;

    assign along = cont_offset + 5'(w);
    assign choice = parsed_source[S];

    always_comb begin
      logic [3:0] index;
      writes = choice[0] && cont_write;
      quadrant = {2{choice[0]}} & 2'(cont_quadrant >> (2 * along[4:2]));
      position = {2{choice[0]}} & along[1:0];
      for (int t = 0; t <= S; t++) begin
        index = {2'd0, word_base[t]} + 4'(w - 2 * t - 1);
        writes = writes || (choice[t+1] && write[t]);
        quadrant = quadrant | ({2{choice[t+1]}} & 2'(start_quadrant[t] >> (2 * index[3:2])));
        position = position | ({2{choice[t+1]}} & index[1:0]);
      end
    end

    if (w % 2 == 1) begin : g_upper
      assign data = !parsed_tail[S];
    end else begin : g_lower
      assign data = !parsed_first[S];
    end

    assign word_valid[w] = parsed_valid && parsed_used[S] && writes && data;
    assign word_first[w] = word_valid[w] && ((w % 2 == 1 && parsed_first[S]) || position == 2'd0);
    assign word_quadrant[w] = quadrant;
    assign word_position[w] = position;
  end

  // Quadrant hits and the count of staging entries opened up to each word are
  // registered with the bus, so the quadrants' word clock gate enables start
  // at flops. A quad opens at most three entries in one quadrant.
  logic [3:0][7:0]      word_hit;
  logic [3:0][7:0][1:0] word_opened;
  logic [3:0][2:0]      quadrant_opens;

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    always_comb begin
      quadrant_opens[q] = 3'd0;
      for (int w = 0; w < 8; w++) begin
        word_hit[q][w] = word_valid[w] && word_quadrant[w] == 2'(q);
        quadrant_opens[q] = quadrant_opens[q] + 3'(word_hit[q][w] && word_first[w]);
        word_opened[q][w] = quadrant_opens[q][1:0];
      end
    end

    assert property (@(posedge clk) disable iff (!core_reset_n) quadrant_opens[q] <= 3'd3);
  end

  // the packet ending in each slot, and one closed without a slot
  logic [63:0] slot_header [4];
  logic [31:0] slot_wdata [4];
  logic [3:0]  slot_write;
  logic [9:0]  slot_quadrant [4];
  logic [2:0]  slot_last_block [4];
  logic [2:0]  close_last_block;

  assign close_last_block = 3'((cont_offset - 5'd1) >> 2);

  for (genvar e = 0; e < 4; e++) begin : g_end
    logic [4:0] choice;

    assign choice = parsed_source[e];

    always_comb begin
      slot_header[e] = {64{choice[0]}} & cont_header;
      slot_wdata[e] = {32{choice[0]}} & cont_wdata;
      slot_write[e] = choice[0] && cont_write;
      slot_quadrant[e] = {10{choice[0]}} & cont_quadrant;
      slot_last_block[e] = {3{choice[0]}} & 3'((cont_offset + 5'(2 * e)) >> 2);
      for (int t = 0; t <= e; t++) begin
        slot_header[e] = slot_header[e] | ({64{choice[t+1]}} & header[t]);
        slot_wdata[e] = slot_wdata[e] | ({32{choice[t+1]}} & first_word[t]);
        slot_write[e] = slot_write[e] || (choice[t+1] && write[t]);
        slot_quadrant[e] = slot_quadrant[e] | ({10{choice[t+1]}} & start_quadrant[t]);
        slot_last_block[e] = slot_last_block[e] | ({3{choice[t+1]}} & 3'(({2'd0, word_base[t]} + 4'(2 * e - 2 * t - 1)) >> 2));
      end
    end
  end

  // steer each ended packet to its lane
  logic [3:0] pick_valid;
  logic [3:0] pick_bad;
  logic [3:0] pick_marker;
  logic       cont_ends;

  for (genvar l = 0; l < 4; l++) begin : g_pick
    logic [3:0]  chosen;
    logic        closed;
    logic [63:0] pick_header;
    logic [31:0] pick_wdata;
    logic        pick_write;
    logic [9:0]  pick_quadrant;
    logic [2:0]  pick_last_block;
    logic [7:0]  pick_seq;
    logic [1:0]  pick_slot;

    assign closed = parsed_close && lane_base - 2'd1 == 2'(l);

    always_comb begin
      pick_header = {64{closed}} & cont_header;
      pick_wdata = {32{closed}} & cont_wdata;
      pick_write = closed && cont_write;
      pick_quadrant = {10{closed}} & cont_quadrant;
      pick_last_block = {3{closed}} & close_last_block;
      pick_seq = 8'd0;
      pick_slot = 2'd0;
      for (int e = 0; e < 4; e++) begin
        chosen[e] = parsed_valid && parsed_tail[e] && slot_lane[e] == 2'(l);
        pick_header = pick_header | ({64{chosen[e]}} & slot_header[e]);
        pick_wdata = pick_wdata | ({32{chosen[e]}} & slot_wdata[e]);
        pick_write = pick_write || (chosen[e] && slot_write[e]);
        pick_quadrant = pick_quadrant | ({10{chosen[e]}} & slot_quadrant[e]);
        pick_last_block = pick_last_block | ({3{chosen[e]}} & slot_last_block[e]);
        pick_seq = pick_seq | ({8{chosen[e]}} & parsed_quad[128*e+64 +: 8]);
        pick_slot = pick_slot | ({2{chosen[e]}} & 2'(e));
      end
    end

    assign pick_valid[l] = closed || |chosen;
    assign pick_bad[l] = closed || |(chosen & parsed_bad);
    assign pick_marker[l] = |(chosen & parsed_marker);

    always_ff @(posedge clk) begin
      end_header[l] <= pick_header;
      end_wdata[l] <= pick_wdata;
      end_write[l] <= pick_write;
      end_quadrant[l] <= pick_quadrant;
      end_last_block[l] <= pick_last_block;
      end_seq[l] <= pick_seq;
      end_slot[l] <= pick_slot;
    end
  end

  assign cont_ends = parsed_valid && |(parsed_tail & {parsed_source[3][0], parsed_source[2][0], parsed_source[1][0], parsed_source[0][0]});

  // stage 2 registers, edge 2
  always_ff @(posedge clk)
    if (!core_reset_n) begin
      lane_base <= 2'd0;
      end_valid <= 4'd0;
      end_hunt <= 1'b0;
      bus_hit <= '0;
      bus_opened <= '0;
    end else begin
      if (parsed_valid)
        lane_base <= lane_base + parsed_rank[3] + 2'd1;
      end_valid <= pick_valid;
      end_hunt <= parsed_hunt;
      bus_hit <= word_hit;
      bus_opened <= word_opened;
    end

  always_ff @(posedge clk) begin
    end_bad <= pick_bad;
    end_marker <= pick_marker;
    end_first_lane <= (parsed_close || cont_ends) ? lane_base - 2'd1 : lane_base;
    tail_lane <= slot_lane;
    bus_word <= parsed_quad;
    bus_position <= word_position;
  end

  // keep the packet that spills into the next quad
  logic [4:0] spill_choice;

  assign spill_choice = parsed_source[3];

  always_ff @(posedge clk)
    if (parsed_valid && parsed_spill)
      if (spill_choice[0]) begin
        cont_offset <= cont_offset + 5'd8;
      end else begin
        for (int t = 0; t < 4; t++)
          if (spill_choice[t+1]) begin
            cont_header <= header[t];
            cont_wdata <= first_word[t];
            cont_write <= write[t];
            cont_quadrant <= start_quadrant[t];
            cont_offset <= {3'd0, word_base[t]} + 5'(7 - 2 * t);
          end
      end

endmodule
