// One line of the deframer
module wf_line
  import wf_pkg::*;
(
  input  logic        clk,
  input  logic        line_rst_n,
  input  logic        chip_rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_cw_start,
  input  logic        in_uncorr,
  input  logic        resync,

  input  logic        cfg_enable,
  input  logic [7:0]  cfg_cw_bytes,
  input  logic [4:0]  cfg_cw_per_dtu,
  input  logic [15:0] cfg_max_delay,
  input  logic [11:0] cfg_max_frame,
  input  logic        cfg_write,
  input  logic        tick,

  output logic        frame_avail,
  output logic [11:0] frame_bytes,
  input  logic        frame_take,
  input  logic        word_req,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        sched_rst,

  input  logic        bist_start,
  input  logic [1:0]  bist_select,
  output logic        bist_done,
  output logic        bist_fail,

  output logic        ev_dtu_good,
  output logic        ev_dtu_uncorr,
  output logic        ev_dtu_duplicate,
  output logic        ev_dtu_rejected,
  output logic        ev_dtu_hunt,
  output logic [SID_LOW_BITS-1:0] ev_sid_skipped,
  output logic        ev_dtu_discarded,
  output logic        ev_frame_good,
  output logic        ev_frame_crc_error,
  output logic        ev_frame_aborted,

  output logic        locked,
  output logic        ptm_sync,
  output logic [6:0]  slots_used,
  output logic [15:0] next_sid,
  output logic [15:0] last_ts
);

  // delineator to reorder manager
  logic        req_valid;
  logic [15:0] req_sid;
  logic [15:0] req_ts;
  logic [9:0]  req_len;
  logic        rsp_valid;
  logic        rsp_accept;
  logic [5:0]  rsp_slot;
  logic        rsp_window;
  logic        lock;

  // delineator to reorder buffer
  logic        wr_valid;
  logic [15:0] wr_data;
  logic [1:0]  wr_count;
  logic        wr_first;
  logic [5:0]  wr_slot;
  logic        wr_last;
  logic        wr_good;

  // reorder buffer to reorder manager
  logic        done_valid;
  logic [5:0]  done_slot;
  logic        done_good;

  // reorder manager to extractor
  logic        rel_valid;
  logic [5:0]  rel_slot;
  logic [9:0]  rel_len;
  logic        rel_disc;
  logic [15:0] rel_ts;
  logic        rel_take;
  logic        free_valid;
  logic [5:0]  free_slot;

  // extractor to reorder buffer
  logic        rd_valid;
  logic [5:0]  rd_slot;
  logic [5:0]  rd_word;
  logic        rd_ready;
  logic        rd_data_valid;
  logic [63:0] rd_data;

  // extractor to frame FIFO
  logic        fw_valid;
  logic [31:0] fw_data;
  logic        fw_ready;
  logic        fw_commit;
  logic [11:0] fw_bytes;
  logic        fw_abort;

  // BIST ports
  logic [1:0]  rbuf_bist_en;
  logic        rbuf_bist_men;
  logic        rbuf_bist_wen;
  logic        rbuf_bist_ren;
  logic [8:0]  rbuf_bist_addr;
  logic [63:0] rbuf_bist_din;
  logic [63:0] rbuf_rdata0;
  logic [63:0] rbuf_rdata1;
  logic        ffifo_bist_en;
  logic        ffifo_a_bist_men;
  logic        ffifo_a_bist_wen;
  logic [8:0]  ffifo_a_bist_addr;
  logic [31:0] ffifo_a_bist_din;
  logic        ffifo_b_bist_men;
  logic        ffifo_b_bist_ren;
  logic [8:0]  ffifo_b_bist_addr;
  logic [31:0] ffifo_bist_rdata;

  // events shared by two units
  logic        delin_rejected;
  logic        reorder_rejected;

  assign ev_dtu_rejected = delin_rejected || reorder_rejected;

  wf_delin u_delin (
    .clk             (clk),
    .rst_n           (line_rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_cw_start     (in_cw_start),
    .in_uncorr       (in_uncorr),
    .resync          (resync),
    .cfg_enable      (cfg_enable),
    .cfg_cw_bytes    (cfg_cw_bytes),
    .cfg_cw_per_dtu  (cfg_cw_per_dtu),
    .cfg_write       (cfg_write),
    .req_valid       (req_valid),
    .req_sid         (req_sid),
    .req_ts          (req_ts),
    .req_len         (req_len),
    .rsp_valid       (rsp_valid),
    .rsp_accept      (rsp_accept),
    .rsp_slot        (rsp_slot),
    .rsp_window      (rsp_window),
    .lock            (lock),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_count        (wr_count),
    .wr_first        (wr_first),
    .wr_slot         (wr_slot),
    .wr_last         (wr_last),
    .wr_good         (wr_good),
    .ev_dtu_uncorr   (ev_dtu_uncorr),
    .ev_dtu_hunt     (ev_dtu_hunt),
    .ev_dtu_rejected (delin_rejected),
    .locked          (locked)
  );

  wf_reorder u_reorder (
    .clk              (clk),
    .rst_n            (line_rst_n),
    .scan_en          (scan_en),
    .cfg_max_delay    (cfg_max_delay),
    .tick             (tick),
    .req_valid        (req_valid),
    .req_sid          (req_sid),
    .req_ts           (req_ts),
    .req_len          (req_len),
    .rsp_valid        (rsp_valid),
    .rsp_accept       (rsp_accept),
    .rsp_slot         (rsp_slot),
    .rsp_window       (rsp_window),
    .lock             (lock),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_good        (done_good),
    .rel_valid        (rel_valid),
    .rel_slot         (rel_slot),
    .rel_len          (rel_len),
    .rel_disc         (rel_disc),
    .rel_ts           (rel_ts),
    .rel_take         (rel_take),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .ev_dtu_good      (ev_dtu_good),
    .ev_dtu_duplicate (ev_dtu_duplicate),
    .ev_dtu_rejected  (reorder_rejected),
    .ev_sid_skipped   (ev_sid_skipped),
    .ev_dtu_discarded (ev_dtu_discarded),
    .slots_used       (slots_used),
    .next_sid         (next_sid)
  );

  wf_rbuf u_rbuf (
    .clk           (clk),
    .rst_n         (line_rst_n),
    .chip_rst_n    (chip_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_count      (wr_count),
    .wr_first      (wr_first),
    .wr_slot       (wr_slot),
    .wr_last       (wr_last),
    .wr_good       (wr_good),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_good     (done_good),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_word       (rd_word),
    .rd_ready      (rd_ready),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .bist_en       (rbuf_bist_en),
    .bist_men      (rbuf_bist_men),
    .bist_wen      (rbuf_bist_wen),
    .bist_ren      (rbuf_bist_ren),
    .bist_addr     (rbuf_bist_addr),
    .bist_din      (rbuf_bist_din),
    .bist_rdata0   (rbuf_rdata0),
    .bist_rdata1   (rbuf_rdata1)
  );

  wf_ptmtc u_ptmtc (
    .clk                (clk),
    .rst_n              (line_rst_n),
    .scan_en            (scan_en),
    .cfg_max_frame      (cfg_max_frame),
    .rel_valid          (rel_valid),
    .rel_slot           (rel_slot),
    .rel_len            (rel_len),
    .rel_disc           (rel_disc),
    .rel_ts             (rel_ts),
    .rel_take           (rel_take),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .rd_valid           (rd_valid),
    .rd_slot            (rd_slot),
    .rd_word            (rd_word),
    .rd_ready           (rd_ready),
    .rd_data_valid      (rd_data_valid),
    .rd_data            (rd_data),
    .fw_valid           (fw_valid),
    .fw_data            (fw_data),
    .fw_ready           (fw_ready),
    .fw_commit          (fw_commit),
    .fw_bytes           (fw_bytes),
    .fw_abort           (fw_abort),
    .ev_frame_good      (ev_frame_good),
    .ev_frame_crc_error (ev_frame_crc_error),
    .ev_frame_aborted   (ev_frame_aborted),
    .ptm_sync           (ptm_sync),
    .last_ts            (last_ts)
  );

  wf_ffifo u_ffifo (
    .clk          (clk),
    .chip_rst_n   (chip_rst_n),
    .line_rst_n   (line_rst_n),
    .scan_en      (scan_en),
    .fw_valid     (fw_valid),
    .fw_data      (fw_data),
    .fw_ready     (fw_ready),
    .fw_commit    (fw_commit),
    .fw_bytes     (fw_bytes),
    .fw_abort     (fw_abort),
    .frame_avail  (frame_avail),
    .frame_bytes  (frame_bytes),
    .frame_take   (frame_take),
    .word_req     (word_req),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .sched_rst    (sched_rst),
    .bist_en      (ffifo_bist_en),
    .a_bist_men   (ffifo_a_bist_men),
    .a_bist_wen   (ffifo_a_bist_wen),
    .a_bist_addr  (ffifo_a_bist_addr),
    .a_bist_din   (ffifo_a_bist_din),
    .b_bist_men   (ffifo_b_bist_men),
    .b_bist_ren   (ffifo_b_bist_ren),
    .b_bist_addr  (ffifo_b_bist_addr),
    .bist_rdata   (ffifo_bist_rdata)
  );

  wf_bist u_bist (
    .clk               (clk),
    .rst_n             (chip_rst_n),
    .bist_start        (bist_start),
    .bist_select       (bist_select),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .rbuf_bist_en      (rbuf_bist_en),
    .rbuf_bist_men     (rbuf_bist_men),
    .rbuf_bist_wen     (rbuf_bist_wen),
    .rbuf_bist_ren     (rbuf_bist_ren),
    .rbuf_bist_addr    (rbuf_bist_addr),
    .rbuf_bist_din     (rbuf_bist_din),
    .rbuf_rdata0       (rbuf_rdata0),
    .rbuf_rdata1       (rbuf_rdata1),
    .ffifo_bist_en     (ffifo_bist_en),
    .ffifo_a_bist_men  (ffifo_a_bist_men),
    .ffifo_a_bist_wen  (ffifo_a_bist_wen),
    .ffifo_a_bist_addr (ffifo_a_bist_addr),
    .ffifo_a_bist_din  (ffifo_a_bist_din),
    .ffifo_b_bist_men  (ffifo_b_bist_men),
    .ffifo_b_bist_ren  (ffifo_b_bist_ren),
    .ffifo_b_bist_addr (ffifo_b_bist_addr),
    .ffifo_bist_rdata  (ffifo_bist_rdata)
  );

  // The registers below only feed the assertions, so synthesis removes them.

  // track DTUs between their last beat and their completion
  logic [15:0] check_requested_sid;
  logic [15:0] check_accepted_sid;
  logic [15:0] check_sid [4];
  logic [3:0]  check_age [4];
  logic [1:0]  check_head;
  logic [1:0]  check_tail;
  logic [4:0]  check_extracting;
  logic        check_armed;
  logic [3:0]  check_armed_age;
  logic        check_closes_gap;
  logic        check_stalled;
  logic [63:0] check_receiving;

  // An extractor that leaves a release waiting is stalled by the frame FIFO, so it is not idle.
  assign check_stalled = rel_valid && !rd_valid;
  assign check_closes_gap = done_valid && done_good && check_sid[check_head] == next_sid && check_extracting == 5'd0;

  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      check_requested_sid <= '0;
      check_accepted_sid <= '0;
      check_head <= '0;
      check_tail <= '0;
      check_extracting <= '0;
      check_armed <= 1'b0;
      check_armed_age <= '0;
      check_receiving <= '0;
      for (int i = 0; i < 4; i++) begin
        check_sid[i] <= '0;
        check_age[i] <= '0;
      end
    end else begin
      // age every waiting DTU, counted from the pop of its last word
      for (int i = 0; i < 4; i++) begin
        if (check_age[i] != 4'd15) begin
          check_age[i] <= check_age[i] + 4'd1;
        end
      end

      // note the SID of each accepted DTU
      if (req_valid) begin
        check_requested_sid <= req_sid;
      end
      if (rsp_valid && rsp_accept) begin
        check_accepted_sid <= check_requested_sid;
      end

      // queue the last beat of a good DTU, which follows the pop by three cycles, or four without payload
      if (wr_valid && wr_last && wr_good) begin
        check_sid[check_tail] <= check_accepted_sid;
        check_age[check_tail] <= (wr_first && wr_count == 2'd0) ? 4'd5 : 4'd4;
        check_tail <= check_tail + 2'd1;
      end

      // take the completion and arm the check when the DTU closes a gap
      if (done_valid && done_good) begin
        check_head <= check_head + 2'd1;
      end
      if (check_closes_gap) begin
        check_armed <= 1'b1;
        check_armed_age <= check_age[check_head] + 4'd1;
      end else if (check_armed) begin
        check_armed_age <= check_armed_age + 4'd1;
      end
      if (rel_take || check_stalled) begin
        check_armed <= 1'b0;
      end

      // count DTUs that the extractor still reads
      if (rel_take && !free_valid) begin
        check_extracting <= check_extracting + 5'd1;
      end else if (!rel_take && free_valid) begin
        check_extracting <= check_extracting - 5'd1;
      end

      // follow the receiving slots
      if (rsp_valid && rsp_accept) begin
        check_receiving[rsp_slot] <= 1'b1;
      end
      if (done_valid) begin
        check_receiving[done_slot] <= 1'b0;
      end
    end
  end

  // check the release latency of a DTU that closes a gap
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!line_rst_n) !(check_armed && !rel_take && !check_stalled && check_armed_age > 4'd10))
    else $error("wf_line: a DTU that closed a gap was not released within 10 cycles of its last pop");

  // check that only receiving slots are written and completed
  assert property (@(posedge clk) disable iff (!line_rst_n) !(wr_valid && !check_receiving[wr_slot]))
    else $error("wf_line: slot %0d written while not receiving", wr_slot);
  assert property (@(posedge clk) disable iff (!line_rst_n) !(done_valid && !check_receiving[done_slot]))
    else $error("wf_line: slot %0d completed while not receiving", done_slot);

  // check that two units never count a rejection in the same cycle
  assert property (@(posedge clk) disable iff (!line_rst_n) !(delin_rejected && reorder_rejected))
    else $error("wf_line: two rejection events in one cycle");
  /* verilator lint_on SYNCASYNCNET */

endmodule
