module rqd_splitter (
  input  logic                 clk,
  input  logic                 core_reset_n,
  input  logic                 scan_en,

  input  logic                 grp_valid,
  input  logic [1:0]           grp_first_lane,
  input  logic [3:0]           pkt_valid,
  input  logic [3:0]           pkt_accept,
  // header bits 63:56 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]         pkt_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]         pkt_wdata,
  input  logic [31:0]          pkt_alloc,

  input  logic [3:0][1:0]      bus_opens,
  output logic                 front_hold,

  input  logic [3:0]           queue_freed,
  input  logic [3:0][4:0]      staging_fill,
  output logic [3:0][29:0]     block_address,
  output logic [3:0][26:0]     block_upper_next,
  output logic [3:0][2:0]      block_size,
  output logic [3:0]           block_write,
  output logic [3:0][6:0]      block_entry,
  output logic [3:0][3:0][1:0] block_count,
  output logic [3:0][3:0][2:0] block_first,
  output logic [3:0][3:0][2:0] block_second,
  output logic [3:0][3:0][1:0] block_release,
  output logic [3:0][3:0][1:0] block_rank,
  output logic [3:0][2:0]      block_total,

  input  logic [3:0]           free_valid,
  input  logic [3:0][6:0]      free_entry,
  output logic [3:0]           allocate,
  output logic [3:0]           entry_write_valid,
  output logic [3:0][6:0]      entry_write_index,
  output logic [3:0][63:0]     entry_write_data,
  output logic                 complete_valid,
  output logic [8:0]           complete_index,

  output logic                 mode_valid,
  output logic                 mode_write,
  output logic [15:0]          mode_address,
  output logic [31:0]          mode_wdata,
  input  logic [31:0]          mode_rdata,
  output logic [2:0]           count_cmd_errors,
  output logic [2:0]           count_accepted
);

  localparam int GROUP_DEPTH = 7;
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic [1:0]           first_lane;
    logic [3:0]           valid;
    logic [3:0]           accept;
    logic [3:0][55:0]     header;
    logic [3:0][31:0]     wdata;
    logic [3:0][3:0][1:0] alloc;
    logic [3:0][3:0][1:0] items;
    logic [3:0]           needs;
    logic [3:0]           modes;
  } group_t;

  logic [3:0][55:0]           incoming_header;
  group_t                     incoming;
  group_t                     head;
  logic                       head_valid;
  group_t                     fifo [GROUP_DEPTH];
  logic [2:0]                 fifo_read;
  logic [2:0]                 fifo_write;
  logic [2:0]                 fifo_count;
  logic [3:0]                 done;
  logic                       current_valid;

  // decode of the incoming group (source 0) and of the head register (source 1)
  logic [1:0][3:0][2:0]       size;
  logic [1:0][3:0][10:0]      tag;
  logic [1:0][3:0][3:0][2:0]  hit_first;
  logic [1:0][3:0][3:0][2:0]  hit_second;
  logic [1:0][3:0][33:0]      address;
  logic [1:0][3:0]            is_read;
  logic [1:0][3:0]            is_write;
  logic [1:0][3:0]            is_mode_read;
  logic [1:0][3:0]            is_mode_write;
  logic [1:0][3:0][2:0]       request_blocks;
  logic [1:0][3:0][26:0]      upper_next;
  logic [1:0][3:0][3:0][1:0]  hit_count;

  // the group in work, picked after the decode
  logic [1:0]                 work_first_lane;
  logic [3:0]                 work_valid;
  logic [3:0]                 work_accept;
  logic [3:0][31:0]           work_wdata;
  logic [3:0][3:0][1:0]       work_alloc;
  logic [3:0][33:0]           work_address;
  logic [3:0][2:0]            work_size;
  logic [3:0][10:0]           work_tag;
  logic [3:0]                 work_read;
  logic [3:0]                 work_write;
  logic [3:0]                 work_mode_read;
  logic [3:0]                 work_mode_write;
  logic [3:0][2:0]            work_total;
  logic [3:0][26:0]           work_upper_next;
  logic [3:0][3:0][1:0]       work_count;
  logic [3:0][3:0][2:0]       work_first;
  logic [3:0][3:0][2:0]       work_second;

  logic [3:0]                 arriving;
  logic [3:0]                 arriving_request;
  logic [3:0]                 arriving_mode;
  logic [3:0][3:0][1:0]       arriving_release;
  logic [3:0][3:0][1:0]       arriving_items;
  logic [3:0][2:0]            arriving_total;
  logic [3:0][3:0][1:0]       bound;
  logic [3:0][3:0]            bound_total;
  logic                       group_fits;

  logic [3:0]                 present;
  logic [3:0]                 request;
  logic [3:0]                 mode;
  logic [3:0]                 invalid;
  logic [3:0]                 needs_entry;
  logic [3:0][3:0][1:0]       release_count;

  logic [3:0][2:0]            taken_next;
  logic [3:0][3:0][1:0]       arriving_rank;
  logic [3:0][3:0][1:0]       head_rank;
  logic [3:0][3:0]            queue_room;
  logic [3:0][3:0]            queue_used;
  logic [3:0][2:0]            limit;
  logic [3:0][1:0]            position;
  logic [3:0]                 waiting;
  logic [3:0]                 head_ready;
  logic [3:0]                 oldest;
  logic [3:0]                 lane_fits;
  logic [3:0]                 total_fits;
  logic [3:0]                 bound_fits;
  logic [3:0]                 arriving_ready;
  logic [3:0]                 head_modes;
  logic [3:0][3:0]            head_total;
  logic                       all_fit;
  logic                       oldest_fits;
  logic                       head_finished;
  logic [3:0]                 take_head;
  logic [3:0]                 take_incoming;
  logic [3:0]                 take;

  logic                       head_load;
  logic                       head_clk;
  logic                       fifo_push;
  logic                       fifo_pop;

  logic [3:0]                 stage_valid;
  logic [3:0][6:0]            stage_entry;
  logic [3:0][63:0]           stage_data;
  logic [1:0]                 mode_lane;
  logic                       mode_read;
  logic [3:0]                 errors_taken;
  logic [3:0]                 mode_oldest;
  logic [3:0][49:0]           mode_term;
  logic [2:0]                 accepted_arrived;

  logic [3:0]                 staging_hold;
  logic                       group_hold;

  // carry terms as wide ANDs, which synthesis balances
  function automatic logic [26:0] increment(input logic [26:0] value);
    logic [26:0] below;
    for (int i = 0; i < 27; i++) begin
      below = (27'd1 << i) - 27'd1;
      increment[i] = value[i] ^ (&(value | ~below));
    end
  endfunction

  // incoming group
  for (genvar l = 0; l < 4; l++) begin : g_incoming
    assign incoming_header[l] = pkt_header[64*l+:56];
  end

  assign incoming.first_lane = grp_first_lane;
  assign incoming.valid = pkt_valid;
  assign incoming.accept = pkt_accept;
  assign incoming.header = incoming_header;
  assign incoming.wdata = pkt_wdata;
  assign incoming.alloc = pkt_alloc;
  assign incoming.items = arriving_items;
  assign incoming.needs = arriving_request | arriving_mode;
  assign incoming.modes = arriving_mode;

  // The group in work is the head register, or the incoming group when
  // nothing is waiting, so a group that fits goes through without a cycle.
  assign current_valid = head_valid | grp_valid;
  assign work_first_lane = head_valid ? head.first_lane : grp_first_lane;
  assign work_valid = head_valid ? head.valid : pkt_valid;
  assign work_accept = head_valid ? head.accept : pkt_accept;
  assign work_wdata = head_valid ? head.wdata : pkt_wdata;
  assign work_alloc = head_valid ? head.alloc : pkt_alloc;

  // packet decode and address hash
  for (genvar source = 0; source < 2; source++) begin : g_source
    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic [55:0] header;
      logic [6:0]  command;
      logic [3:0]  length;
      logic [2:0]  last_block;
      logic [26:0] upper;
      logic [3:0][4:0] block_hit;

      assign header = (source == 0) ? incoming_header[l] : head.header[l];
      assign command = header[6:0];
      assign length = header[10:7];
      assign tag[source][l] = header[21:11];
      assign address[source][l] = header[55:22];
      assign size[source][l] = command[2:0];

      assign is_read[source][l] = (command[6:3] == 4'b0110) & (length == 4'd1);
      assign is_write[source][l] = (command[6:3] == 4'b0001) & (length == {1'b0, command[2:0]} + 4'd2);
      assign is_mode_write[source][l] = (command == 7'h10) & (length == 4'd2);
      assign is_mode_read[source][l] = (command == 7'h28) & (length == 4'd1);

      // blocks of the request
      assign last_block = 3'(({3'b000, address[source][l][4]} + {1'b0, command[2:0]}) >> 1);
      assign request_blocks[source][l] = last_block + 3'd1;
      assign upper = address[source][l][33:7];
      assign upper_next[source][l] = increment(upper);

      for (genvar k = 0; k < 5; k++) begin : g_block
        logic [2:0]  low;
        logic [28:0] block;
        logic [1:0]  quadrant;
        logic        in_request;
        // only the quadrant is needed to route the block
        /* verilator lint_off UNUSEDSIGNAL */
        logic [1:0]  vault;
        logic [2:0]  bank;
        /* verilator lint_on UNUSEDSIGNAL */

        assign low = {1'b0, address[source][l][6:5]} + 3'(k);
        assign block = {low[2] ? upper_next[source][l] : upper, low[1:0]};

        rqd_mapper u_mapper (
          .block    (block),
          .quadrant (quadrant),
          .vault    (vault),
          .bank     (bank)
        );

        if (k == 0) begin : g_first
          assign in_request = 1'b1;
        end else begin : g_later
          assign in_request = 3'(k) <= last_block;
        end

        for (genvar q = 0; q < 4; q++) begin : g_quadrant
          assign block_hit[q][k] = in_request & (quadrant == 2'(q));
        end
      end

      // at most two blocks of one request share a quadrant
      for (genvar q = 0; q < 4; q++) begin : g_count
        logic [4:0] hits;
        logic       two;

        assign hits = block_hit[q];
        assign two = (|(hits[4:1] & {4{hits[0]}})) | (|(hits[4:2] & {3{hits[1]}})) | (|(hits[4:3] & {2{hits[2]}})) | (hits[4] & hits[3]);
        assign hit_count[source][l][q] = {two, (|hits) & ~two};

        always_comb begin
          casez (hits)
            5'b????1: hit_first[source][l][q] = 3'd0;
            5'b???10: hit_first[source][l][q] = 3'd1;
            5'b??100: hit_first[source][l][q] = 3'd2;
            5'b?1000: hit_first[source][l][q] = 3'd3;
            default:  hit_first[source][l][q] = 3'd4;
          endcase
          casez (hits)
            5'b1????: hit_second[source][l][q] = 3'd4;
            5'b01???: hit_second[source][l][q] = 3'd3;
            5'b001??: hit_second[source][l][q] = 3'd2;
            5'b0001?: hit_second[source][l][q] = 3'd1;
            default:  hit_second[source][l][q] = 3'd0;
          endcase
        end
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_work
    assign work_address[l] = head_valid ? address[1][l] : address[0][l];
    assign work_size[l] = head_valid ? size[1][l] : size[0][l];
    assign work_tag[l] = head_valid ? tag[1][l] : tag[0][l];
    assign work_read[l] = head_valid ? is_read[1][l] : is_read[0][l];
    assign work_write[l] = head_valid ? is_write[1][l] : is_write[0][l];
    assign work_mode_read[l] = head_valid ? is_mode_read[1][l] : is_mode_read[0][l];
    assign work_mode_write[l] = head_valid ? is_mode_write[1][l] : is_mode_write[0][l];
    assign work_total[l] = head_valid ? request_blocks[1][l] : request_blocks[0][l];
    assign work_upper_next[l] = head_valid ? upper_next[1][l] : upper_next[0][l];
    assign work_count[l] = head_valid ? hit_count[1][l] : hit_count[0][l];
    assign work_first[l] = head_valid ? hit_first[1][l] : hit_first[0][l];
    assign work_second[l] = head_valid ? hit_second[1][l] : hit_second[0][l];
  end

  // Items that a packet puts into each command staging FIFO: its blocks, or
  // one item that releases the staging entries of a packet without write
  // blocks. The exact count travels with the group into the head register.
  for (genvar l = 0; l < 4; l++) begin : g_arriving
    assign arriving[l] = grp_valid & pkt_valid[l];
    assign arriving_request[l] = arriving[l] & pkt_accept[l] & (is_read[0][l] | is_write[0][l]);
    assign arriving_mode[l] = arriving[l] & pkt_accept[l] & (is_mode_read[0][l] | is_mode_write[0][l]);

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      assign arriving_release[l][q] = (arriving[l] & ~(arriving_request[l] & is_write[0][l])) ? pkt_alloc[8*l+2*q+:2] : 2'b00;
      assign arriving_items[l][q] = arriving_request[l] ? hit_count[0][l][q] : {1'b0, arriving_release[l][q] != 2'b00};
      assign bound[l][q] = arriving_request[l] ? ((request_blocks[0][l] == 3'd1) ? 2'd1 : 2'd2) : {1'b0, arriving_release[l][q] != 2'b00};
    end
  end

  // packets of the group in work
  for (genvar l = 0; l < 4; l++) begin : g_packet
    assign present[l] = current_valid & work_valid[l] & ~(head_valid & done[l]);
    assign request[l] = present[l] & work_accept[l] & (work_read[l] | work_write[l]);
    assign mode[l] = present[l] & work_accept[l] & (work_mode_read[l] | work_mode_write[l]);
    assign invalid[l] = present[l] & work_accept[l] & ~(work_read[l] | work_write[l] | work_mode_read[l] | work_mode_write[l]);
    assign needs_entry[l] = request[l] | mode[l];

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      assign release_count[l][q] = (present[l] & ~(request[l] & work_write[l])) ? work_alloc[l][q] : 2'b00;
    end
  end

  // The splitter counts the items of each command staging FIFO itself: up
  // by what it sends, down by what the queue reports freed, one cycle after
  // the pop. The count is the queue's own plus the last cycle's pop, never
  // less, so it never overfills the FIFO.
  always_ff @(posedge clk)
    if (!core_reset_n)
      queue_used <= '0;
    else
      for (int q = 0; q < 4; q++)
        queue_used[q] <= queue_used[q] + {1'b0, block_total[q]} - 4'(queue_freed[q]);

  for (genvar q = 0; q < 4; q++) begin : g_used_bound
    assert property (@(posedge clk) disable iff (!core_reset_n) queue_used[q] <= 4'(QUEUE_DEPTH));
  end

  // Room in each command staging FIFO, counting what waits in the block
  // registers. The last cycle's pop, which the count takes in only at this
  // edge, is given back here from the queue's register, so the room is the
  // queue's own.
  for (genvar q = 0; q < 4; q++) begin : g_room
    assign queue_room[q] = 4'(QUEUE_DEPTH) - queue_used[q] - {1'b0, block_total[q]} + 4'(queue_freed[q]);
    assign limit[q] = (queue_room[q] > 4'd4) ? 3'd4 : queue_room[q][2:0];
  end

  // A group that arrives to an empty head goes through whole or not at all,
  // judged on two items per quadrant for any request of two or more blocks.
  // Whatever does not pass this quick test is taken from the head register
  // in later cycles with exact counts.
  for (genvar q = 0; q < 4; q++) begin : g_bound
    assign bound_total[q] = {2'b00, bound[0][q]} + {2'b00, bound[1][q]} + {2'b00, bound[2][q]} + {2'b00, bound[3][q]};
    assign bound_fits[q] = bound_total[q] <= {1'b0, limit[q]};
    assign arriving_total[q] = {1'b0, arriving_items[0][q]} + {1'b0, arriving_items[1][q]} + {1'b0, arriving_items[2][q]} + {1'b0, arriving_items[3][q]};
  end

  assign arriving_ready = ~(arriving_request | arriving_mode) | free_valid;
  assign group_fits = (&bound_fits) & (&arriving_ready) & ((arriving_mode & (arriving_mode - 4'd1)) == 4'd0);
  assign take_incoming = arriving & {4{group_fits}};

  // From the head register, take every remaining packet when all of them
  // fit, else only the oldest one. The test reads registers alone.
  for (genvar l = 0; l < 4; l++) begin : g_order
    logic [3:0] older;
    logic [3:0] quadrant_fits;

    assign position[l] = 2'(l) - head.first_lane;
    assign waiting[l] = head.valid[l] & ~done[l];
    assign head_ready[l] = ~head.needs[l] | free_valid[l];

    for (genvar m = 0; m < 4; m++) begin : g_other
      assign older[m] = position[m] < position[l];
    end

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      assign quadrant_fits[q] = {1'b0, head.items[l][q]} <= limit[q];
    end

    assign oldest[l] = waiting[l] & ~(|(older & waiting));
    assign lane_fits[l] = (&quadrant_fits) & head_ready[l];
  end

  for (genvar q = 0; q < 4; q++) begin : g_head_total
    logic [3:0][3:0] term;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign term[l] = waiting[l] ? {2'b00, head.items[l][q]} : 4'd0;
    end

    assign head_total[q] = term[0] + term[1] + term[2] + term[3];
    assign total_fits[q] = head_total[q] <= {1'b0, limit[q]};
  end

  assign head_modes = waiting & head.modes;
  assign all_fit = (&total_fits) & (&(~waiting | head_ready)) & ((head_modes & (head_modes - 4'd1)) == 4'd0);
  assign oldest_fits = |(oldest & lane_fits);

  assign take_head = all_fit ? waiting : (oldest & {4{oldest_fits}});
  assign head_finished = all_fit | (((waiting & ~oldest) == 4'b0000) & oldest_fits);
  assign take = head_valid ? take_head : take_incoming;
  assign allocate = take & needs_entry;

  // items handed to each quadrant, at most four
  for (genvar q = 0; q < 4; q++) begin : g_taken
    logic [3:0][1:0] oldest_term;
    logic [1:0]      oldest_items;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign oldest_term[l] = {2{oldest[l]}} & head.items[l][q];
    end

    assign oldest_items = oldest_term[0] | oldest_term[1] | oldest_term[2] | oldest_term[3];

    always_comb begin
      if (head_valid)
        if (all_fit)
          taken_next[q] = head_total[q][2:0];
        else
          taken_next[q] = oldest_fits ? {1'b0, oldest_items} : 3'd0;
      else
        taken_next[q] = group_fits ? arriving_total[q] : 3'd0;
    end
  end

  always_ff @(posedge clk)
    if (!core_reset_n)
      block_total <= '0;
    else
      block_total <= taken_next;

  // Rank of each lane's first item in its quadrant, in packet order. Only
  // whole groups have ranks above zero, so the sums need not wait for the take.
  for (genvar l = 0; l < 4; l++) begin : g_rank
    logic [1:0] arriving_order;
    logic [3:0] arriving_earlier;
    logic [3:0] head_earlier;

    assign arriving_order = 2'(l) - grp_first_lane;

    for (genvar m = 0; m < 4; m++) begin : g_other
      assign arriving_earlier[m] = (2'(m) - grp_first_lane) < arriving_order;
      assign head_earlier[m] = waiting[m] & (position[m] < position[l]);
    end

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      logic [3:0][1:0] arriving_term;
      logic [3:0][1:0] head_term;

      for (genvar m = 0; m < 4; m++) begin : g_other
        assign arriving_term[m] = arriving_earlier[m] ? arriving_items[m][q] : 2'd0;
        assign head_term[m] = head_earlier[m] ? head.items[m][q] : 2'd0;
      end

      assign arriving_rank[l][q] = arriving_term[0] + arriving_term[1] + arriving_term[2] + arriving_term[3];
      assign head_rank[l][q] = head_term[0] + head_term[1] + head_term[2] + head_term[3];

      always_ff @(posedge clk)
        if (head_valid)
          block_rank[q][l] <= all_fit ? head_rank[l][q] : 2'd0;
        else
          block_rank[q][l] <= arriving_rank[l][q];
    end
  end

  // group head and FIFO
  always_ff @(posedge clk)
    if (!core_reset_n) begin
      head_valid <= 1'b0;
      done <= '0;
    end else if (head_valid) begin
      if (head_finished) begin
        head_valid <= (fifo_count != 3'd0) | grp_valid;
        done <= '0;
      end else begin
        done <= done | take_head;
      end
    end else if (grp_valid & ~group_fits) begin
      head_valid <= 1'b1;
      done <= '0;
    end

  assign head_load = head_valid ? head_finished : (grp_valid & ~group_fits);
  assign fifo_push = grp_valid & head_valid & (~head_finished | (fifo_count != 3'd0));
  assign fifo_pop = head_valid & head_finished & (fifo_count != 3'd0);

  rqd_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk)
    if (head_valid & (fifo_count != 3'd0))
      head <= fifo[fifo_read];
    else
      head <= incoming;

  for (genvar e = 0; e < GROUP_DEPTH; e++) begin : g_fifo
    logic   entry_clk;
    group_t entry;

    rqd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (fifo_push & (fifo_write == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= incoming;

    assign fifo[e] = entry;
  end

  always_ff @(posedge clk)
    if (!core_reset_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_write <= (fifo_write == 3'(GROUP_DEPTH - 1)) ? 3'd0 : fifo_write + 3'd1;
      if (fifo_pop)
        fifo_read <= (fifo_read == 3'(GROUP_DEPTH - 1)) ? 3'd0 : fifo_read + 3'd1;
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end

  // block registers, read by all four quadrants
  for (genvar l = 0; l < 4; l++) begin : g_block_register
    always_ff @(posedge clk) begin
      block_address[l] <= work_address[l][33:4];
      block_upper_next[l] <= work_upper_next[l];
      block_size[l] <= work_size[l];
      block_write[l] <= work_write[l];
      block_entry[l] <= free_entry[l];
    end

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      always_ff @(posedge clk) begin
        block_first[q][l] <= work_first[l][q];
        block_second[q][l] <= work_second[l][q];
      end

      always_ff @(posedge clk)
        if (!core_reset_n) begin
          block_count[q][l] <= '0;
          block_release[q][l] <= '0;
        end else begin
          block_count[q][l] <= (take[l] & request[l]) ? work_count[l][q] : 2'b00;
          block_release[q][l] <= take[l] ? release_count[l][q] : 2'b00;
        end
    end
  end

  // tracking entries, first stage
  always_ff @(posedge clk)
    if (!core_reset_n)
      stage_valid <= '0;
    else
      stage_valid <= allocate;

  for (genvar l = 0; l < 4; l++) begin : g_entry
    logic [1:0]  kind;
    logic [31:0] field;
    logic [2:0]  count;
    logic [2:0]  code;

    always_comb begin
      if (work_mode_write[l])
        kind = 2'd3;
      else if (work_mode_read[l])
        kind = 2'd2;
      else
        kind = {1'b0, work_write[l]};
    end

    assign field = (work_mode_write[l] | work_mode_read[l]) ? {16'h0000, work_address[l][15:0]} : {2'b00, work_address[l][33:4]};
    assign count = request[l] ? work_total[l] : 3'd0;
    assign code = request[l] ? work_size[l] : 3'd0;

    always_ff @(posedge clk) begin
      stage_entry[l] <= free_entry[l];
      stage_data[l] <= {12'h000, field, 1'b0, count, kind, code, work_tag[l]};
    end
  end

  // Register access, one mode packet per cycle. A cycle takes at most one
  // mode packet, the oldest one present, so its fields load without
  // waiting for the take.
  for (genvar l = 0; l < 4; l++) begin : g_mode
    logic [1:0] order;
    logic [3:0] earlier;

    assign order = 2'(l) - work_first_lane;

    for (genvar m = 0; m < 4; m++) begin : g_other
      assign earlier[m] = (2'(m) - work_first_lane) < order;
    end

    assign mode_oldest[l] = mode[l] & ~(|(mode & earlier));
    assign mode_term[l] = {mode_oldest[l] & work_mode_read[l], mode_oldest[l] & work_mode_write[l], {16{mode_oldest[l]}} & work_address[l][15:0], {32{mode_oldest[l]}} & work_wdata[l]};
  end

  always_ff @(posedge clk)
    if (!core_reset_n)
      mode_valid <= 1'b0;
    else
      mode_valid <= |(take & mode);

  always_ff @(posedge clk) begin
    mode_lane <= {mode_oldest[3] | mode_oldest[2], mode_oldest[3] | mode_oldest[1]};
    {mode_read, mode_write, mode_address, mode_wdata} <= mode_term[0] | mode_term[1] | mode_term[2] | mode_term[3];
  end

  // tracking entries, second stage with the read data in place
  always_ff @(posedge clk)
    if (!core_reset_n)
      entry_write_valid <= '0;
    else
      entry_write_valid <= stage_valid;

  for (genvar l = 0; l < 4; l++) begin : g_entry_write
    always_ff @(posedge clk) begin
      entry_write_index[l] <= stage_entry[l];
      if (mode_valid & mode_read & (mode_lane == 2'(l)))
        entry_write_data[l] <= {stage_data[l][63:52], mode_rdata, stage_data[l][19:0]};
      else
        entry_write_data[l] <= stage_data[l];
    end
  end

  // The completion leaves on the edge that writes the entry, so the
  // response assembler can never read it early.
  always_ff @(posedge clk)
    if (!core_reset_n)
      complete_valid <= 1'b0;
    else
      complete_valid <= mode_valid;

  always_ff @(posedge clk)
    complete_index <= {mode_lane, stage_entry[mode_lane]};

  // counter increments, counted a cycle after the take
  always_ff @(posedge clk)
    if (!core_reset_n) begin
      errors_taken <= '0;
      count_cmd_errors <= '0;
      count_accepted <= '0;
    end else begin
      errors_taken <= take & invalid;
      count_cmd_errors <= {2'b00, errors_taken[0]} + {2'b00, errors_taken[1]} + {2'b00, errors_taken[2]} + {2'b00, errors_taken[3]};
      count_accepted <= grp_valid ? accepted_arrived : 3'd0;
    end

  assign accepted_arrived = {2'b00, pkt_valid[0] & pkt_accept[0]} + {2'b00, pkt_valid[1] & pkt_accept[1]} + {2'b00, pkt_valid[2] & pkt_accept[2]} + {2'b00, pkt_valid[3] & pkt_accept[3]};

  // Hold the parser while the back end could overflow. When the hold is
  // decided, groups of five quads are still unseen, and three quads that
  // are not yet on the bus can each open up to three staging entries in
  // one quadrant (block starts fall on odd halves only).
  assign group_hold = ({3'b000, head_valid} + {1'b0, fifo_count} + {3'b000, grp_valid}) > 4'd3;

  for (genvar q = 0; q < 4; q++) begin : g_hold
    assign staging_hold[q] = ({1'b0, staging_fill[q]} + {4'b0000, bus_opens[q]}) > 6'd7;
  end

  always_ff @(posedge clk)
    if (!core_reset_n)
      front_hold <= 1'b0;
    else
      front_hold <= group_hold | (|staging_hold);

  assert property (@(posedge clk) disable iff (!core_reset_n) ~fifo_push | (fifo_count != 3'(GROUP_DEPTH)));

endmodule
