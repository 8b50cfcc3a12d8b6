module rqd_front (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         lnk_valid,
  input  logic [511:0] lnk_flit,
  input  logic [3:0]   lnk_marker,
  output logic         lnk_token,
  output logic         lnk_retry_req,
  output logic [7:0]   lnk_retry_seq,
  output logic [7:0]   lnk_ack_seq,
  input  logic         front_hold,
  input  logic [15:0]  retry_timeout,
  input  logic [15:0]  frame_timeout,
  output logic         grp_valid,
  output logic [1:0]   grp_first_lane,
  output logic [3:0]   pkt_valid,
  output logic [3:0]   pkt_accept,
  output logic [255:0] pkt_header,
  output logic [127:0] pkt_wdata,
  output logic [31:0]  pkt_alloc,
  output logic [511:0] bus_word,
  output logic [15:0]  bus_position,
  output logic [31:0]  bus_hit,
  output logic [63:0]  bus_opened,
  output logic         event_crc_error,
  output logic         event_seq_error,
  output logic         status_hunting,
  output logic [7:0]   status_expected_seq
);

  logic         quad_valid;
  logic [511:0] quad_flit;
  logic [3:0]   quad_marker;
  logic         quad_take;
  logic         hunt_start;

  rqd_link_rx u_link_rx (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .lnk_valid    (lnk_valid),
    .lnk_flit     (lnk_flit),
    .lnk_marker   (lnk_marker),
    .lnk_token    (lnk_token),
    .quad_valid   (quad_valid),
    .quad_flit    (quad_flit),
    .quad_marker  (quad_marker),
    .quad_take    (quad_take)
  );

  logic [3:0][3:0]      lane_own;
  logic [3:0]           lane_start;
  logic [3:0]           slot_tail;
  logic [3:0][1:0]      tail_lane;
  logic [3:0]           end_valid;
  logic [3:0]           end_bad;
  logic [3:0]           end_marker;
  logic [1:0]           end_first_lane;
  logic                 end_hunt;
  logic [3:0][63:0]     end_header;
  logic [3:0][31:0]     end_wdata;
  logic [3:0][7:0]      end_seq;
  logic [3:0][1:0]      end_slot;
  logic [3:0]           end_write;
  logic [3:0][9:0]      end_quadrant;
  logic [3:0][2:0]      end_last_block;

  rqd_parser u_parser (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .quad_valid     (quad_valid),
    .quad_flit      (quad_flit),
    .quad_marker    (quad_marker),
    .quad_take      (quad_take),
    .front_hold     (front_hold),
    .hunt_start     (hunt_start),
    .frame_timeout  (frame_timeout),
    .lane_own       (lane_own),
    .lane_start     (lane_start),
    .slot_tail      (slot_tail),
    .tail_lane      (tail_lane),
    .end_valid      (end_valid),
    .end_bad        (end_bad),
    .end_marker     (end_marker),
    .end_first_lane (end_first_lane),
    .end_hunt       (end_hunt),
    .end_header     (end_header),
    .end_wdata      (end_wdata),
    .end_seq        (end_seq),
    .end_slot       (end_slot),
    .end_write      (end_write),
    .end_quadrant   (end_quadrant),
    .end_last_block (end_last_block),
    .bus_word       (bus_word),
    .bus_position   (bus_position),
    .bus_hit        (bus_hit),
    .bus_opened     (bus_opened)
  );

  // crc terms per slot, edge 1, remainders per lane, edge 2, and the check of
  // each tail slot, edge 3
  logic [3:0][31:0] term_full;
  logic [3:0][31:0] term_tail;
  logic [3:0][31:0] remainder;
  logic [3:0]       slot_ok;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    rqd_crc_slot u_crc_slot (
      .clk       (clk),
      .slot      (2'(s)),
      .flit      (quad_flit[128*s +: 128]),
      .term_full (term_full[s]),
      .term_tail (term_tail[s]),
      .remainder (remainder),
      .tail_lane (tail_lane[s]),
      .crc       (bus_word[128*s+96 +: 32]),
      .crc_ok    (slot_ok[s])
    );
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    rqd_crc_lane u_crc_lane (
      .clk       (clk),
      .own       (lane_own[l]),
      .start     (lane_start[l]),
      .tail      (slot_tail),
      .term_full (term_full),
      .term_tail (term_tail),
      .remainder (remainder[l])
    );
  end

  rqd_checker u_checker (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .retry_timeout       (retry_timeout),
    .end_valid           (end_valid),
    .end_bad             (end_bad),
    .end_marker          (end_marker),
    .end_first_lane      (end_first_lane),
    .end_hunt            (end_hunt),
    .end_header          (end_header),
    .end_wdata           (end_wdata),
    .end_seq             (end_seq),
    .end_write           (end_write),
    .end_quadrant        (end_quadrant),
    .end_last_block      (end_last_block),
    .end_slot            (end_slot),
    .slot_ok             (slot_ok),
    .hunt_start          (hunt_start),
    .lnk_retry_req       (lnk_retry_req),
    .lnk_retry_seq       (lnk_retry_seq),
    .lnk_ack_seq         (lnk_ack_seq),
    .grp_valid           (grp_valid),
    .grp_first_lane      (grp_first_lane),
    .pkt_valid           (pkt_valid),
    .pkt_accept          (pkt_accept),
    .pkt_header          (pkt_header),
    .pkt_wdata           (pkt_wdata),
    .pkt_alloc           (pkt_alloc),
    .event_crc_error     (event_crc_error),
    .event_seq_error     (event_seq_error),
    .status_hunting      (status_hunting),
    .status_expected_seq (status_expected_seq)
  );

endmodule
