// Windflower-DTU core
module wf_core
  import wf_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        phy_clk,
  input  logic        phy_valid,
  input  logic [15:0] phy_data,
  input  logic [1:0]  phy_line,
  input  logic        phy_cw_start,
  input  logic        phy_uncorr,
  output logic        out_clk,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [1:0]  out_line,
  output logic        out_sof,
  output logic        out_eof,
  output logic [1:0]  out_bytes,
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        ana_enable,
  output logic [4:0]  ana_trim,
  output logic [1:0]  ana_atest_sel,
  input  logic [9:0]  ana_temp_code,
  input  logic        ana_temp_valid
);

  // clocks and resets
  logic             clk_phy;
  logic             clk_spi;
  logic             chip_rst_n;
  logic             phy_chip_rst_n;
  logic             phy_rst_n;
  logic             phy_side_rst_n;
  logic [LINES-1:0] line_rst_n;
  logic [LINES-1:0] line_active;
  logic [LINES-1:0] line_active_next;
  logic [LINES-1:0] line_open;
  logic             sched_rst_n;
  logic             spi_rst_n;
  logic [5:0]       reset_control;
  logic             bist_hold;

  // PHY words after the pop
  logic             pop_valid;
  logic [15:0]      pop_data;
  logic [1:0]       pop_line;
  logic             pop_cw_start;
  logic             pop_uncorr;
  logic [3:0]       phy_drop_add;
  logic             resync;

  // steered words
  logic [LINES-1:0] in_valid;
  logic [15:0]      in_data;
  logic             in_cw_start;
  logic             in_uncorr;
  logic             line_drop;

  // line configuration and status
  logic [LINES-1:0] cfg_enable;
  logic [7:0]       cfg_cw_bytes [LINES];
  logic [4:0]       cfg_cw_per_dtu [LINES];
  logic [15:0]      cfg_max_delay [LINES];
  logic [11:0]      cfg_max_frame [LINES];
  logic [LINES-1:0] cfg_write;
  logic [LINES-1:0] locked;
  logic [LINES-1:0] ptm_sync;
  logic [6:0]       slots_used [LINES];
  logic [15:0]      next_sid [LINES];
  logic [15:0]      last_ts [LINES];
  logic [9:0]       line_events [LINES];
  logic [SID_LOW_BITS-1:0] line_skipped [LINES];

  // SID_SKIPPED adds the number of SIDs that a skip passes (line_skipped), so event 5 is unused
  for (genvar n = 0; n < LINES; n++) begin : g_skip_event
    assign line_events[n][5] = 1'b0;
  end

  // scheduler side of the lines
  logic [LINES-1:0] frame_avail;
  logic [11:0]      frame_bytes [LINES];
  logic [LINES-1:0] frame_take;
  logic [LINES-1:0] word_req;
  logic [LINES-1:0] word_valid;
  logic [31:0]      word_data [LINES];
  logic             sched_rst;
  logic             sched_stop;
  logic             sched_idle;

  // memory BIST
  logic             bist_request;
  logic [LINES-1:0] bist_start;
  logic [1:0]       bist_select;
  logic [LINES-1:0] bist_done;
  logic [LINES-1:0] bist_fail;
  logic             bist_busy;
  logic             bist_finished;
  logic             bist_pass;
  logic [11:0]      bist_fail_flags;

  // register access from SPI
  logic             reg_req;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;

  logic             tick;
  logic [3:0]       tick_count;
  logic             temp_valid_sync;
  logic             temp_valid_seen;
  logic [9:0]       temp_code;
  logic             temp_valid;

  wf_clkrst u_clkrst (
    .clk_core        (clk_core),
    .phy_clk         (phy_clk),
    .spi_sclk        (spi_sclk),
    .spi_csn         (spi_csn),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .reset_control   (reset_control),
    .bist_hold       (bist_hold),
    .clk_phy         (clk_phy),
    .clk_spi         (clk_spi),
    .chip_rst_n      (chip_rst_n),
    .phy_chip_rst_n  (phy_chip_rst_n),
    .phy_rst_n       (phy_rst_n),
    .phy_side_rst_n  (phy_side_rst_n),
    .line_rst_n      (line_rst_n),
    .line_active     (line_active),
    .line_active_next(line_active_next),
    .sched_rst_n     (sched_rst_n),
    .spi_rst_n       (spi_rst_n)
  );

  wf_phy_cdc u_phy_cdc (
    .clk_phy       (clk_phy),
    .phy_chip_rst_n(phy_chip_rst_n),
    .phy_rst_n     (phy_rst_n),
    .phy_valid     (phy_valid),
    .phy_data      (phy_data),
    .phy_line      (phy_line),
    .phy_cw_start  (phy_cw_start),
    .phy_uncorr    (phy_uncorr),
    .scan_en       (scan_en),
    .clk           (clk_core),
    .chip_rst_n    (chip_rst_n),
    .phy_side_rst_n(phy_side_rst_n),
    .pop_valid     (pop_valid),
    .pop_data      (pop_data),
    .pop_line      (pop_line),
    .pop_cw_start  (pop_cw_start),
    .pop_uncorr    (pop_uncorr),
    .drop_add      (phy_drop_add),
    .resync        (resync)
  );

  // A word is steered only to a line that is out of reset both in the pop cycle and in the next, so that no
  // word reaches a line in reset and every word refused is counted.
  assign line_open = cfg_enable & line_active & line_active_next;

  // steer each popped word to its line
  always_ff @(posedge clk_core or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      in_valid <= '0;
      in_data <= '0;
      in_cw_start <= 1'b0;
      in_uncorr <= 1'b0;
      line_drop <= 1'b0;
    end else begin
      for (int n = 0; n < LINES; n++) begin
        in_valid[n] <= pop_valid && pop_line == 2'(n) && line_open[n];
      end
      in_data <= pop_data;
      in_cw_start <= pop_cw_start;
      in_uncorr <= pop_uncorr;
      line_drop <= pop_valid && !line_open[pop_line];
    end
  end

  // count sixteen-cycle ticks
  always_ff @(posedge clk_core or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 4'd1;
      tick <= tick_count == 4'd15;
    end
  end

  wf_line u_line0 (
    .clk               (clk_core),
    .line_rst_n        (line_rst_n[0]),
    .chip_rst_n        (chip_rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid[0]),
    .in_data           (in_data),
    .in_cw_start       (in_cw_start),
    .in_uncorr         (in_uncorr),
    .resync            (resync),
    .cfg_enable        (cfg_enable[0]),
    .cfg_cw_bytes      (cfg_cw_bytes[0]),
    .cfg_cw_per_dtu    (cfg_cw_per_dtu[0]),
    .cfg_max_delay     (cfg_max_delay[0]),
    .cfg_max_frame     (cfg_max_frame[0]),
    .cfg_write         (cfg_write[0]),
    .tick              (tick),
    .frame_avail       (frame_avail[0]),
    .frame_bytes       (frame_bytes[0]),
    .frame_take        (frame_take[0]),
    .word_req          (word_req[0]),
    .word_valid        (word_valid[0]),
    .word_data         (word_data[0]),
    .sched_rst         (sched_rst),
    .bist_start        (bist_start[0]),
    .bist_select       (bist_select),
    .bist_done         (bist_done[0]),
    .bist_fail         (bist_fail[0]),
    .ev_dtu_good       (line_events[0][0]),
    .ev_dtu_uncorr     (line_events[0][1]),
    .ev_dtu_duplicate  (line_events[0][2]),
    .ev_dtu_rejected   (line_events[0][3]),
    .ev_dtu_hunt       (line_events[0][4]),
    .ev_sid_skipped    (line_skipped[0]),
    .ev_dtu_discarded  (line_events[0][6]),
    .ev_frame_good     (line_events[0][7]),
    .ev_frame_crc_error(line_events[0][8]),
    .ev_frame_aborted  (line_events[0][9]),
    .locked            (locked[0]),
    .ptm_sync          (ptm_sync[0]),
    .slots_used        (slots_used[0]),
    .next_sid          (next_sid[0]),
    .last_ts           (last_ts[0])
  );

  wf_line u_line1 (
    .clk               (clk_core),
    .line_rst_n        (line_rst_n[1]),
    .chip_rst_n        (chip_rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid[1]),
    .in_data           (in_data),
    .in_cw_start       (in_cw_start),
    .in_uncorr         (in_uncorr),
    .resync            (resync),
    .cfg_enable        (cfg_enable[1]),
    .cfg_cw_bytes      (cfg_cw_bytes[1]),
    .cfg_cw_per_dtu    (cfg_cw_per_dtu[1]),
    .cfg_max_delay     (cfg_max_delay[1]),
    .cfg_max_frame     (cfg_max_frame[1]),
    .cfg_write         (cfg_write[1]),
    .tick              (tick),
    .frame_avail       (frame_avail[1]),
    .frame_bytes       (frame_bytes[1]),
    .frame_take        (frame_take[1]),
    .word_req          (word_req[1]),
    .word_valid        (word_valid[1]),
    .word_data         (word_data[1]),
    .sched_rst         (sched_rst),
    .bist_start        (bist_start[1]),
    .bist_select       (bist_select),
    .bist_done         (bist_done[1]),
    .bist_fail         (bist_fail[1]),
    .ev_dtu_good       (line_events[1][0]),
    .ev_dtu_uncorr     (line_events[1][1]),
    .ev_dtu_duplicate  (line_events[1][2]),
    .ev_dtu_rejected   (line_events[1][3]),
    .ev_dtu_hunt       (line_events[1][4]),
    .ev_sid_skipped    (line_skipped[1]),
    .ev_dtu_discarded  (line_events[1][6]),
    .ev_frame_good     (line_events[1][7]),
    .ev_frame_crc_error(line_events[1][8]),
    .ev_frame_aborted  (line_events[1][9]),
    .locked            (locked[1]),
    .ptm_sync          (ptm_sync[1]),
    .slots_used        (slots_used[1]),
    .next_sid          (next_sid[1]),
    .last_ts           (last_ts[1])
  );

  wf_line u_line2 (
    .clk               (clk_core),
    .line_rst_n        (line_rst_n[2]),
    .chip_rst_n        (chip_rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid[2]),
    .in_data           (in_data),
    .in_cw_start       (in_cw_start),
    .in_uncorr         (in_uncorr),
    .resync            (resync),
    .cfg_enable        (cfg_enable[2]),
    .cfg_cw_bytes      (cfg_cw_bytes[2]),
    .cfg_cw_per_dtu    (cfg_cw_per_dtu[2]),
    .cfg_max_delay     (cfg_max_delay[2]),
    .cfg_max_frame     (cfg_max_frame[2]),
    .cfg_write         (cfg_write[2]),
    .tick              (tick),
    .frame_avail       (frame_avail[2]),
    .frame_bytes       (frame_bytes[2]),
    .frame_take        (frame_take[2]),
    .word_req          (word_req[2]),
    .word_valid        (word_valid[2]),
    .word_data         (word_data[2]),
    .sched_rst         (sched_rst),
    .bist_start        (bist_start[2]),
    .bist_select       (bist_select),
    .bist_done         (bist_done[2]),
    .bist_fail         (bist_fail[2]),
    .ev_dtu_good       (line_events[2][0]),
    .ev_dtu_uncorr     (line_events[2][1]),
    .ev_dtu_duplicate  (line_events[2][2]),
    .ev_dtu_rejected   (line_events[2][3]),
    .ev_dtu_hunt       (line_events[2][4]),
    .ev_sid_skipped    (line_skipped[2]),
    .ev_dtu_discarded  (line_events[2][6]),
    .ev_frame_good     (line_events[2][7]),
    .ev_frame_crc_error(line_events[2][8]),
    .ev_frame_aborted  (line_events[2][9]),
    .locked            (locked[2]),
    .ptm_sync          (ptm_sync[2]),
    .slots_used        (slots_used[2]),
    .next_sid          (next_sid[2]),
    .last_ts           (last_ts[2])
  );

  wf_line u_line3 (
    .clk               (clk_core),
    .line_rst_n        (line_rst_n[3]),
    .chip_rst_n        (chip_rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid[3]),
    .in_data           (in_data),
    .in_cw_start       (in_cw_start),
    .in_uncorr         (in_uncorr),
    .resync            (resync),
    .cfg_enable        (cfg_enable[3]),
    .cfg_cw_bytes      (cfg_cw_bytes[3]),
    .cfg_cw_per_dtu    (cfg_cw_per_dtu[3]),
    .cfg_max_delay     (cfg_max_delay[3]),
    .cfg_max_frame     (cfg_max_frame[3]),
    .cfg_write         (cfg_write[3]),
    .tick              (tick),
    .frame_avail       (frame_avail[3]),
    .frame_bytes       (frame_bytes[3]),
    .frame_take        (frame_take[3]),
    .word_req          (word_req[3]),
    .word_valid        (word_valid[3]),
    .word_data         (word_data[3]),
    .sched_rst         (sched_rst),
    .bist_start        (bist_start[3]),
    .bist_select       (bist_select),
    .bist_done         (bist_done[3]),
    .bist_fail         (bist_fail[3]),
    .ev_dtu_good       (line_events[3][0]),
    .ev_dtu_uncorr     (line_events[3][1]),
    .ev_dtu_duplicate  (line_events[3][2]),
    .ev_dtu_rejected   (line_events[3][3]),
    .ev_dtu_hunt       (line_events[3][4]),
    .ev_sid_skipped    (line_skipped[3]),
    .ev_dtu_discarded  (line_events[3][6]),
    .ev_frame_good     (line_events[3][7]),
    .ev_frame_crc_error(line_events[3][8]),
    .ev_frame_aborted  (line_events[3][9]),
    .locked            (locked[3]),
    .ptm_sync          (ptm_sync[3]),
    .slots_used        (slots_used[3]),
    .next_sid          (next_sid[3]),
    .last_ts           (last_ts[3])
  );

  wf_sched u_sched (
    .clk        (clk_core),
    .chip_rst_n (chip_rst_n),
    .rst_n      (sched_rst_n),
    .scan_en    (scan_en),
    .frame_avail(frame_avail),
    .frame_bytes(frame_bytes),
    .frame_take (frame_take),
    .word_req   (word_req),
    .word_valid (word_valid),
    .word_data  (word_data),
    .sched_rst  (sched_rst),
    .stop       (sched_stop),
    .idle       (sched_idle),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_line   (out_line),
    .out_sof    (out_sof),
    .out_eof    (out_eof),
    .out_bytes  (out_bytes)
  );

  wf_spi u_spi (
    .clk_spi   (clk_spi),
    .spi_rst_n (spi_rst_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (scan_en),
    .clk       (clk_core),
    .chip_rst_n(chip_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // synchronise the sensor result
  wf_sync #(.WIDTH(1)) u_temp_valid_sync (
    .clk  (clk_core),
    .rst_n(chip_rst_n),
    .d    (ana_temp_valid),
    .q    (temp_valid_sync)
  );

  // The code is taken once, on the first cycle that the synchronised valid is seen, because it is stable from
  // before valid rises and the sensor may start its next conversion while valid is high.
  always_ff @(posedge clk_core or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      temp_valid_seen <= 1'b0;
      temp_code <= '0;
      temp_valid <= 1'b0;
    end else begin
      temp_valid_seen <= temp_valid_sync;
      temp_valid <= temp_valid_sync;
      if (temp_valid_sync && !temp_valid_seen) begin
        temp_code <= ana_temp_code;
      end else if (!temp_valid_sync) begin
        temp_code <= '0;
      end
    end
  end

  wf_regs u_regs (
    .clk            (clk_core),
    .rst_n          (chip_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reset_control  (reset_control),
    .line_rst_n     (line_rst_n),
    .line_active    (line_active),
    .bist_request   (bist_request),
    .bist_busy      (bist_busy),
    .bist_done      (bist_finished),
    .bist_pass      (bist_pass),
    .bist_fail_flags(bist_fail_flags),
    .ana_enable     (ana_enable),
    .ana_trim       (ana_trim),
    .ana_atest_sel  (ana_atest_sel),
    .temp_code      (temp_code),
    .temp_valid     (temp_valid),
    .phy_drop_add   (phy_drop_add),
    .line_drop      (line_drop),
    .cfg_enable     (cfg_enable),
    .cfg_cw_bytes   (cfg_cw_bytes),
    .cfg_cw_per_dtu (cfg_cw_per_dtu),
    .cfg_max_delay  (cfg_max_delay),
    .cfg_max_frame  (cfg_max_frame),
    .cfg_write      (cfg_write),
    .line_events    (line_events),
    .line_skipped   (line_skipped),
    .locked         (locked),
    .ptm_sync       (ptm_sync),
    .frame_avail    (frame_avail),
    .slots_used     (slots_used),
    .next_sid       (next_sid),
    .last_ts        (last_ts)
  );

  wf_bist_seq u_bist_seq (
    .clk         (clk_core),
    .rst_n       (chip_rst_n),
    .request     (bist_request),
    .sched_stop  (sched_stop),
    .sched_idle  (sched_idle),
    .hold        (bist_hold),
    .line_start  (bist_start),
    .select      (bist_select),
    .line_done   (bist_done),
    .line_fail   (bist_fail),
    .busy        (bist_busy),
    .done        (bist_finished),
    .pass        (bist_pass),
    .fail_flags  (bist_fail_flags)
  );

endmodule
