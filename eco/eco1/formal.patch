ECO 1 on release 1.0, property harness: the parser's marker_coming reaches the checker as in
the design. Made with git diff from the project root; make applies it to a copy.

diff --git a/formal/checker_marker.sv b/formal/checker_marker.sv
index 9348c42..4fd7c48 100644
--- a/formal/checker_marker.sv
+++ b/formal/checker_marker.sv
@@ -14,6 +14,8 @@ module rqd_marker_formal (
 
   logic             quad_take;
   logic             hunt_start;
+  logic             marker_coming;
+  logic             timer_last;
   logic [3:0][3:0]  lane_own;
   logic [3:0]       lane_start;
   logic [3:0]       slot_tail;
@@ -45,6 +47,8 @@ module rqd_marker_formal (
     .front_hold     (front_hold),
     .hunt_start     (hunt_start),
     .frame_timeout  (frame_timeout),
+    .timer_last     (timer_last),
+    .marker_coming  (marker_coming),
     .lane_own       (lane_own),
     .lane_start     (lane_start),
     .slot_tail      (slot_tail),
@@ -84,6 +88,8 @@ module rqd_marker_formal (
     .end_last_block      (end_last_block),
     .end_slot            (end_slot),
     .slot_ok             (slot_ok),
+    .marker_coming       (marker_coming),
+    .timer_last          (timer_last),
     .hunt_start          (hunt_start),
     .lnk_retry_req       (),
     .lnk_retry_seq       (),
