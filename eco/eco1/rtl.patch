ECO 1 on release 1.0, RTL: the retry timer waits for a marker that the hunt has found and the
parser skips the timer's last cycle while hunting, a hunt starts only in a cycle in which the
parser is not held, the registers and the register access strobe take each reset's assertion
through two-stage copies in clk, the arrival test counts a group's items exactly, and the room
of each command staging FIFO counts the pops that the block queue is certain to take. Made with
git diff from the project root; make applies it to a copy.

diff --git a/rtl/rqd_checker.sv b/rtl/rqd_checker.sv
index 8d1d28b..f44af6a 100644
--- a/rtl/rqd_checker.sv
+++ b/rtl/rqd_checker.sv
@@ -15,6 +15,8 @@ module rqd_checker (
   input  logic [3:0][2:0]      end_last_block,
   input  logic [3:0][1:0]      end_slot,
   input  logic [3:0]           slot_ok,
+  input  logic                 marker_coming,
+  output logic                 timer_last,
   output logic                 hunt_start,
   output logic                 lnk_retry_req,
   output logic [7:0]           lnk_retry_seq,
@@ -209,7 +211,11 @@ module rqd_checker (
   logic [7:0] expected_next;
 
   assign failed = |fail_crc || |fail_seq;
-  assign repeat_due = hunting && retry_left == 16'd1 && !(|marker_good);
+  // A marker that the hunt has found holds the timer at its last count until
+  // it is checked. Repeating the request meanwhile would start a hunt that
+  // drops it.
+  assign timer_last = retry_left == 16'd1;
+  assign repeat_due = hunting && timer_last && !(|marker_good) && !marker_coming;
   assign request = failed || repeat_due;
 
   always_comb begin
@@ -244,7 +250,7 @@ module rqd_checker (
         waiting <= 1'b0;
       if (request)
         retry_left <= retry_timeout;
-      else if (hunting)
+      else if (hunting && !(timer_last && marker_coming))
         retry_left <= retry_left - 16'd1;
       hunt_start <= request || |marker_bad;
       lnk_retry_req <= request;
diff --git a/rtl/rqd_front.sv b/rtl/rqd_front.sv
index cdfba3e..9a17d59 100644
--- a/rtl/rqd_front.sv
+++ b/rtl/rqd_front.sv
@@ -34,6 +34,8 @@ module rqd_front (
   logic [3:0]   quad_marker;
   logic         quad_take;
   logic         hunt_start;
+  logic         marker_coming;
+  logic         timer_last;
 
   rqd_link_rx u_link_rx (
     .clk          (clk),
@@ -76,6 +78,8 @@ module rqd_front (
     .front_hold     (front_hold),
     .hunt_start     (hunt_start),
     .frame_timeout  (frame_timeout),
+    .timer_last     (timer_last),
+    .marker_coming  (marker_coming),
     .lane_own       (lane_own),
     .lane_start     (lane_start),
     .slot_tail      (slot_tail),
@@ -148,6 +152,8 @@ module rqd_front (
     .end_last_block      (end_last_block),
     .end_slot            (end_slot),
     .slot_ok             (slot_ok),
+    .marker_coming       (marker_coming),
+    .timer_last          (timer_last),
     .hunt_start          (hunt_start),
     .lnk_retry_req       (lnk_retry_req),
     .lnk_retry_seq       (lnk_retry_seq),
diff --git a/rtl/rqd_parser.sv b/rtl/rqd_parser.sv
index 9fa7c38..83ca298 100644
--- a/rtl/rqd_parser.sv
+++ b/rtl/rqd_parser.sv
@@ -8,6 +8,8 @@ module rqd_parser (
   input  logic                 front_hold,
   input  logic                 hunt_start,
   input  logic [15:0]          frame_timeout,
+  input  logic                 timer_last,
+  output logic                 marker_coming,
   output logic [3:0][3:0]      lane_own,
   output logic [3:0]           lane_start,
   output logic [3:0]           slot_tail,
@@ -155,20 +157,29 @@ module rqd_parser (
   logic idle;
   logic frame_expired;
   logic close;
-
+  logic hunt_waiting;
+  logic hunt_begin;
+
+  // A hunt command waits while the parser is held, so the packet that the
+  // hunt closes makes its group in a cycle that the hold has budgeted.
+  // While hunting the parser also skips the retry timer's last cycle, so a
+  // marker that it finds is always on its way when the timer decides.
+  assign hunt_begin = (hunt_start || hunt_waiting) && !front_hold;
   assign in_packet = owed != 4'd0;
-  assign quad_take = quad_valid && !front_hold && !hunt_start;
+  assign quad_take = quad_valid && !front_hold && !hunt_begin && !(hunting && timer_last);
   assign idle = !quad_valid && !front_hold;
   assign frame_expired = in_packet && idle && frame_left == 16'd1;
-  assign close = in_packet && (hunt_start || frame_expired);
+  assign close = in_packet && (hunt_begin || frame_expired);
 
   always_ff @(posedge clk)
     if (!core_reset_n) begin
       owed <= 4'd0;
       hunting <= 1'b0;
+      hunt_waiting <= 1'b0;
       frame_left <= 16'd0;
     end else begin
-      if (hunt_start) begin
+      hunt_waiting <= front_hold && (hunt_start || hunt_waiting);
+      if (hunt_begin) begin
         owed <= 4'd0;
         hunting <= 1'b1;
       end else if (frame_expired) begin
@@ -211,7 +222,7 @@ module rqd_parser (
     end else begin
       parsed_valid <= quad_take;
       parsed_close <= close;
-      parsed_hunt <= hunt_start;
+      parsed_hunt <= hunt_begin;
       parsed_spill <= owed_next != 4'd0;
       parsed_used <= used;
       parsed_first <= packet_start;
@@ -457,6 +468,9 @@ module rqd_parser (
     bus_position <= word_position;
   end
 
+  // a marker that the hunt found, between the take and the check stage
+  assign marker_coming = (parsed_valid && |parsed_marker) || |(end_valid & end_marker);
+
   // keep the packet that spills into the next quad
   logic [4:0] spill_choice;
 
diff --git a/rtl/rqd_quad_queue.sv b/rtl/rqd_quad_queue.sv
index d3441a3..d159435 100644
--- a/rtl/rqd_quad_queue.sv
+++ b/rtl/rqd_quad_queue.sv
@@ -21,6 +21,7 @@ module rqd_quad_queue (
   input  logic [3:0][1:0]   block_rank,
   input  logic [2:0]        block_total,
   output logic              queue_freed,
+  output logic              queue_open,
   output logic [4:0]        staging_fill,
 
   output logic              vs_cmd_valid,
@@ -346,6 +347,15 @@ module rqd_quad_queue (
   // room for a pop: the slots in use and the push on its way leave one free
   assign slot_room = ~((slot_count == 7'd64) | ((slot_count == 7'd63) & push));
 
+  // The slot count moves by one a cycle at most, so at 60 or fewer there is
+  // room for a pop in each of the next two cycles. The splitter counts those
+  // pops as room, and the flag leaves from a register beside the slot count.
+  always_ff @(posedge clk)
+    if (!core_reset_n)
+      queue_open <= 1'b0;
+    else
+      queue_open <= slot_count <= 7'd60;
+
   // credits
   always_ff @(posedge clk)
     if (!core_reset_n) begin
diff --git a/rtl/rqd_reg_port.sv b/rtl/rqd_reg_port.sv
index b034a7a..6fd337a 100644
--- a/rtl/rqd_reg_port.sv
+++ b/rtl/rqd_reg_port.sv
@@ -28,6 +28,7 @@ module rqd_reg_port (
   logic        acknowledge;
   logic [31:0] held_rdata;
   logic        acknowledge_synced;
+  logic        handshake_reset_copy_n;
 
   // register clock side, request
   always_ff @(posedge reg_clk)
@@ -52,12 +53,22 @@ module rqd_reg_port (
     .data_out (request_synced)
   );
 
+  // The handshake reset is asserted asynchronously and reaches the handshake
+  // only through two clk stages, so start and the handshake registers change
+  // at clock edges alone and an access that has started is never cut short.
+  // core_reset_n comes through the same kind of copy, which the registers share.
+  rqd_sync u_handshake_reset_copy (
+    .clk      (clk),
+    .data_in  (handshake_reset_n),
+    .data_out (handshake_reset_copy_n)
+  );
+
   // The register side can take a clock period to clear its request after a
   // reset, so no access starts while either side of the handshake is in reset.
-  assign start = request_synced & ~acknowledge & core_reset_n & handshake_reset_n;
+  assign start = request_synced & ~acknowledge & core_reset_n & handshake_reset_copy_n;
 
   always_ff @(posedge clk)
-    if (!handshake_reset_n)
+    if (!handshake_reset_copy_n)
       acknowledge <= 1'b0;
     else if (start)
       acknowledge <= 1'b1;
@@ -65,7 +76,7 @@ module rqd_reg_port (
       acknowledge <= 1'b0;
 
   always_ff @(posedge clk)
-    if (!handshake_reset_n)
+    if (!handshake_reset_copy_n)
       held_rdata <= '0;
     else if (start)
       held_rdata <= port_rdata;
diff --git a/rtl/rqd_splitter.sv b/rtl/rqd_splitter.sv
index c10cbf9..97b5279 100644
--- a/rtl/rqd_splitter.sv
+++ b/rtl/rqd_splitter.sv
@@ -18,6 +18,7 @@ module rqd_splitter (
   output logic                 front_hold,
 
   input  logic [3:0]           queue_freed,
+  input  logic [3:0]           queue_open,
   input  logic [3:0][4:0]      staging_fill,
   output logic [3:0][29:0]     block_address,
   output logic [3:0][26:0]     block_upper_next,
@@ -114,8 +115,6 @@ module rqd_splitter (
   logic [3:0][3:0][1:0]       arriving_release;
   logic [3:0][3:0][1:0]       arriving_items;
   logic [3:0][2:0]            arriving_total;
-  logic [3:0][3:0][1:0]       bound;
-  logic [3:0][3:0]            bound_total;
   logic                       group_fits;
 
   logic [3:0]                 present;
@@ -137,6 +136,7 @@ module rqd_splitter (
   logic [3:0]                 oldest;
   logic [3:0]                 lane_fits;
   logic [3:0]                 total_fits;
+  logic [3:0][3:0]            bound_total;
   logic [3:0]                 bound_fits;
   logic [3:0]                 arriving_ready;
   logic [3:0]                 head_modes;
@@ -314,7 +314,6 @@ module rqd_splitter (
     for (genvar q = 0; q < 4; q++) begin : g_quadrant
       assign arriving_release[l][q] = (arriving[l] & ~(arriving_request[l] & is_write[0][l])) ? pkt_alloc[8*l+2*q+:2] : 2'b00;
       assign arriving_items[l][q] = arriving_request[l] ? hit_count[0][l][q] : {1'b0, arriving_release[l][q] != 2'b00};
-      assign bound[l][q] = arriving_request[l] ? ((request_blocks[0][l] == 3'd1) ? 2'd1 : 2'd2) : {1'b0, arriving_release[l][q] != 2'b00};
     end
   end
 
@@ -333,8 +332,8 @@ module rqd_splitter (
 
   // The splitter counts the items of each command staging FIFO itself: up
   // by what it sends, down by what the queue reports freed, one cycle after
-  // the pop. The count is the queue's own plus the last cycle's pop, never
-  // less, so it never overfills the FIFO.
+  // the pop. The count is the queue's own plus the last cycle's pop, so it
+  // can read one above the FIFO's eight.
   always_ff @(posedge clk)
     if (!core_reset_n)
       queue_used <= '0;
@@ -343,26 +342,46 @@ module rqd_splitter (
         queue_used[q] <= queue_used[q] + {1'b0, block_total[q]} - 4'(queue_freed[q]);
 
   for (genvar q = 0; q < 4; q++) begin : g_used_bound
-    assert property (@(posedge clk) disable iff (!core_reset_n) queue_used[q] <= 4'(QUEUE_DEPTH));
+    assert property (@(posedge clk) disable iff (!core_reset_n) queue_used[q] <= 4'(QUEUE_DEPTH + 1));
   end
 
   // Room in each command staging FIFO, counting what waits in the block
   // registers. The last cycle's pop, which the count takes in only at this
-  // edge, is given back here from the queue's register, so the room is the
-  // queue's own.
+  // edge, is given back here from the queue's register. While the block
+  // queue is open, the pops of this cycle and the next are certain and are
+  // given back as well, since the items taken now reach the FIFO two edges
+  // later. Both flags come from the far end of the queue, so the room is
+  // formed for each of their values and they only select. A room below zero
+  // is left only when the queue closes between two counted pops, and reads
+  // as zero.
   for (genvar q = 0; q < 4; q++) begin : g_room
-    assign queue_room[q] = 4'(QUEUE_DEPTH) - queue_used[q] - {1'b0, block_total[q]} + 4'(queue_freed[q]);
+    logic [1:0][1:0][3:0] room_case;
+
+    for (genvar f = 0; f < 2; f++) begin : g_freed
+      for (genvar o = 0; o < 2; o++) begin : g_open
+        logic [3:0] items;
+        logic [3:0] queued;
+        logic [1:0] leaving;
+
+        assign items = queue_used[q] - 4'(f);
+        assign queued = items + {1'b0, block_total[q]};
+        assign leaving = (o == 1) ? 2'(items != 4'd0) + 2'((items > 4'd1) | (block_total[q] != 3'd0)) : 2'd0;
+        assign room_case[f][o] = (queued > 4'(QUEUE_DEPTH) + 4'(leaving)) ? 4'd0 : 4'(QUEUE_DEPTH) + 4'(leaving) - queued;
+      end
+    end
+
+    assign queue_room[q] = queue_freed[q] ? (queue_open[q] ? room_case[1][1] : room_case[1][0])
+                                          : (queue_open[q] ? room_case[0][1] : room_case[0][0]);
     assign limit[q] = (queue_room[q] > 4'd4) ? 3'd4 : queue_room[q][2:0];
   end
 
   // A group that arrives to an empty head goes through whole or not at all,
-  // judged on two items per quadrant for any request of two or more blocks.
-  // Whatever does not pass this quick test is taken from the head register
-  // in later cycles with exact counts.
+  // judged on its items in each quadrant. Whatever does not fit is taken
+  // from the head register in later cycles.
   for (genvar q = 0; q < 4; q++) begin : g_bound
-    assign bound_total[q] = {2'b00, bound[0][q]} + {2'b00, bound[1][q]} + {2'b00, bound[2][q]} + {2'b00, bound[3][q]};
+    assign bound_total[q] = {2'b00, arriving_items[0][q]} + {2'b00, arriving_items[1][q]} + {2'b00, arriving_items[2][q]} + {2'b00, arriving_items[3][q]};
     assign bound_fits[q] = bound_total[q] <= {1'b0, limit[q]};
-    assign arriving_total[q] = {1'b0, arriving_items[0][q]} + {1'b0, arriving_items[1][q]} + {1'b0, arriving_items[2][q]} + {1'b0, arriving_items[3][q]};
+    assign arriving_total[q] = bound_total[q][2:0];
   end
 
   assign arriving_ready = ~(arriving_request | arriving_mode) | free_valid;
diff --git a/rtl/scilla_rqd.sv b/rtl/scilla_rqd.sv
index 570cdc7..2a18528 100644
--- a/rtl/scilla_rqd.sv
+++ b/rtl/scilla_rqd.sv
@@ -65,6 +65,7 @@ module scilla_rqd (
   logic                 core_reset_n;
   logic                 reg_reset_n;
   logic                 handshake_reset_n;
+  logic                 register_reset_n;
 
   logic                 front_hold;
   logic [15:0]          retry_timeout;
@@ -87,6 +88,7 @@ module scilla_rqd (
   logic [7:0]           status_expected_seq;
 
   logic [3:0]           queue_freed;
+  logic [3:0]           queue_open;
   logic [3:0][4:0]      staging_fill;
   logic [3:0][29:0]     block_address;
   logic [3:0][26:0]     block_upper_next;
@@ -200,6 +202,7 @@ module scilla_rqd (
     .bus_opens         (bus_opens),
     .front_hold        (front_hold),
     .queue_freed       (queue_freed),
+    .queue_open        (queue_open),
     .staging_fill      (staging_fill),
     .block_address     (block_address),
     .block_upper_next  (block_upper_next),
@@ -278,6 +281,7 @@ module scilla_rqd (
       .block_rank       (block_rank[n]),
       .block_total      (block_total[n]),
       .queue_freed      (queue_freed[n]),
+      .queue_open       (queue_open[n]),
       .staging_fill     (staging_fill[n]),
       .vs_cmd_valid     (queue_cmd_valid[n]),
       .vs_cmd           (queue_cmd[n]),
@@ -305,10 +309,19 @@ module scilla_rqd (
   assign vs_q3_data_valid = queue_data_valid[3];
   assign vs_q3_data = queue_data[3];
 
+  // The registers and the register port take the core reset through one more
+  // copy in clk, so both enter it at the same edge and no access reads or
+  // writes a register that the reset's assertion has caught between edges.
+  rqd_sync u_register_reset_sync (
+    .clk      (clk),
+    .data_in  (core_reset_n),
+    .data_out (register_reset_n)
+  );
+
   // registers
   rqd_regfile u_regfile (
     .clk           (clk),
-    .core_reset_n  (core_reset_n),
+    .core_reset_n  (register_reset_n),
     .mode_valid    (mode_valid),
     .mode_write    (mode_write),
     .mode_address  (mode_address),
@@ -332,7 +345,7 @@ module scilla_rqd (
 
   rqd_reg_port u_reg_port (
     .clk               (clk),
-    .core_reset_n      (core_reset_n),
+    .core_reset_n      (register_reset_n),
     .handshake_reset_n (handshake_reset_n),
     .reg_clk           (reg_clk),
     .reg_reset_n       (reg_reset_n),
