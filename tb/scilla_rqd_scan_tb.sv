`timescale 1ns/1ps

module scilla_rqd_scan_tb;

  parameter int CHAINS = 17;
  parameter int CORE_CHAINS = 16;
  parameter int CYCLES = 2400;
  parameter int SEED = 20417;
  parameter real PERIOD_NS = 10.0;

  // clocks at the shift period
  logic clk = 1'b1;
  logic reg_clk = 1'b1;

  always #(PERIOD_NS / 2) clk = ~clk;

  // reg_clk is asynchronous to clk, so it runs at a phase of its own
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // shift mode: scan_en and test_mode high, resets inactive, functional inputs idle
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scilla_rqd dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .lnk_valid         (1'b0),
    .lnk_flit          ('0),
    .lnk_marker        ('0),
    .vs_q0_cmd_credit  (1'b0),
    .vs_q0_data_credit (1'b0),
    .vs_q1_cmd_credit  (1'b0),
    .vs_q1_data_credit (1'b0),
    .vs_q2_cmd_credit  (1'b0),
    .vs_q2_data_credit (1'b0),
    .vs_q3_cmd_credit  (1'b0),
    .vs_q3_data_credit (1'b0),
    .trk_rd_valid      ('0),
    .trk_rd_index      ('0),
    .trk_rd_release    ('0),
    .reg_clk           (reg_clk),
    .reg_rst_n         (1'b1),
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          ('0),
    .reg_wdata         ('0),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // expected length and polarity of the chains that this run checks
  int length [CHAINS];
  bit inverted [CHAINS];
  bit checking [CHAINS];
  bit pattern [CHAINS][CYCLES];
  bit loaded = 1'b0;

  initial begin
    string path;
    int file;
    int chain;
    int stages;
    int flip;
    int seed;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", chain, stages, flip) == 3) begin
      length[chain] = stages;
      inverted[chain] = flip[0];
      checking[chain] = 1'b1;
    end
    $fclose(file);

    // every scan_in gets its pattern in every run, checked or not
    seed = SEED;
    for (int c = 0; c < CHAINS; c++)
      for (int m = 0; m < CYCLES; m++)
        pattern[c][m] = $random(seed);
    loaded = 1'b1;
  end

  // one shift per chain on its own clock
  int first_miss [CHAINS];
  logic missed_value [CHAINS];
  int checked [CHAINS];
  bit done [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : shift
    wire shift_clock = c < CORE_CHAINS ? clk : reg_clk;

    initial begin
      logic expected;

      first_miss[c] = -1;
      checked[c] = 0;
      wait (loaded);

      // scan_in changes and scan_out is sampled at the falling edge, half a period from every capture
      for (int m = 0; m < CYCLES; m++) begin
        @(negedge shift_clock);
        if (checking[c] && m >= length[c]) begin
          expected = pattern[c][m - length[c]] ^ inverted[c];
          checked[c]++;
          if (scan_out[c] !== expected && first_miss[c] < 0) begin
            first_miss[c] = m;
            missed_value[c] = scan_out[c];
          end
        end
        scan_in[c] = pattern[c][m];
      end
      done[c] = 1'b1;
    end
  end

  // results
  initial begin
    string polarity;

    wait (loaded);
    for (int c = 0; c < CHAINS; c++)
      wait (done[c]);

    for (int c = 0; c < CHAINS; c++) begin
      if (!checking[c])
        continue;
      polarity = inverted[c] ? "inverted" : "true";
      if (first_miss[c] < 0)
        $display("chain %0d: length %0d, %0s, %0d cycles checked, PASS", c, length[c], polarity, checked[c]);
      else
        $display("chain %0d: length %0d, %0s, %0d cycles checked, FAIL at cycle %0d (scan_out %b, expected %b)",
                 c, length[c], polarity, checked[c], first_miss[c], missed_value[c],
                 pattern[c][first_miss[c] - length[c]] ^ inverted[c]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
