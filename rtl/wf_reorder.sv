// Reorder manager
module wf_reorder
  import wf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tick,
  input  logic [15:0] cfg_max_delay,

  // delineator
  input  logic        req_valid,
  input  logic [15:0] req_sid,
  input  logic [15:0] req_ts,
  input  logic [9:0]  req_len,
  output logic        rsp_valid,
  output logic        rsp_accept,
  output logic [5:0]  rsp_slot,
  output logic        rsp_window,
  input  logic        lock,

  // reorder buffer
  input  logic        done_valid,
  input  logic [5:0]  done_slot,
  input  logic        done_good,

  // extractor
  output logic        rel_valid,
  output logic [5:0]  rel_slot,
  output logic [9:0]  rel_len,
  output logic        rel_disc,
  output logic [15:0] rel_ts,
  input  logic        rel_take,
  input  logic        free_valid,
  input  logic [5:0]  free_slot,

  // events and status
  output logic        ev_dtu_good,
  output logic        ev_dtu_duplicate,
  output logic        ev_dtu_rejected,
  output logic [SID_LOW_BITS-1:0] ev_sid_skipped,
  output logic        ev_dtu_discarded,
  output logic [6:0]  slots_used,
  output logic [15:0] next_sid
);

  localparam int WINDOW = 2 * NSLOTS;
  localparam int LOW_BITS = SID_LOW_BITS;

  // slot table
  logic [NSLOTS-1:0]   receiving;
  logic [NSLOTS-1:0]   held;
  logic [NSLOTS-1:0]   releasing;
  logic [NSLOTS-1:0]   stale;
  logic [NSLOTS-1:0]   expired;
  logic [NSLOTS-1:0]   expiring;
  logic [LOW_BITS-1:0] slot_sid [NSLOTS];
  logic [15:0]         slot_ts [NSLOTS];
  logic [15:0]         slot_deadline [NSLOTS];

  logic        started;
  logic [15:0] now;
  logic [6:0]  held_count;
  logic [6:0]  discard_pending;

  // decode the slot pulses
  logic [NSLOTS-1:0] done_hit;
  logic [NSLOTS-1:0] free_hit;
  logic [NSLOTS-1:0] take_hit;

  always_comb begin
    for (int i = 0; i < NSLOTS; i++) begin
      done_hit[i] = done_valid && done_slot == 6'(i);
      free_hit[i] = free_valid && free_slot == 6'(i);
      take_hit[i] = rel_take && rel_slot == 6'(i);
    end
  end

  // Held and receiving SIDs always lie in next_sid to next_sid + WINDOW - 1, so their low LOW_BITS
  // bits identify them. Releasing slots are left out of the match, because a copy of a DTU that
  // was released recently is answered by the distance rule instead.
  localparam int AHEAD = 2 ** LOW_BITS;

  logic [NSLOTS-1:0] live;
  logic [NSLOTS-1:0] occupied;
  logic [NSLOTS-1:0] next_match;
  logic [AHEAD-1:0]  in_use;
  logic [AHEAD-1:0]  req_bit;

  always_comb begin
    for (int i = 0; i < NSLOTS; i++) begin
      live[i] = held[i] || (receiving[i] && !stale[i]);
      occupied[i] = receiving[i] || held[i] || releasing[i];
      next_match[i] = slot_sid[i] == next_sid[LOW_BITS-1:0];
    end
  end

  // choose the lowest free slot
  logic [NSLOTS-1:0] alloc;
  logic              found;

  assign alloc = ~occupied & (occupied + 1'b1);
  assign found = !(&occupied);

  // judge the request
  logic [15:0] distance;
  logic        first;
  logic        in_window;
  logic        recent;
  logic        duplicate;
  logic        outside;
  logic        accept;

  assign distance = req_sid - next_sid;
  assign first = !started || lock;
  assign in_window = distance < 16'(WINDOW);
  assign recent = distance >= 16'(65536 - WINDOW);
  assign req_bit = AHEAD'(1) << req_sid[LOW_BITS-1:0];
  assign duplicate = !first && ((|(in_use & req_bit) && in_window) || recent);
  assign outside = !first && !in_window && !recent;
  assign accept = req_valid && !duplicate && !outside && found;

  // A DTU of up to 18 payload bytes at full rate asks for a slot before the first slot released after a
  // skip is free again, so the table counts as full while a few slots are still free. The level is
  // registered from the payload length to keep the skip path short. The early level needs a held DTU,
  // because releasing slots alone must never start a run of skips.
  logic [6:0] full_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_level <= 7'(NSLOTS);
    end else if (rel_len == 10'd0) begin
      full_level <= 7'(NSLOTS - 4);
    end else if (rel_len <= 10'd2) begin
      full_level <= 7'(NSLOTS - 3);
    end else if (rel_len <= 10'd5) begin
      full_level <= 7'(NSLOTS - 2);
    end else if (rel_len <= 10'd18) begin
      full_level <= 7'(NSLOTS - 1);
    end else begin
      full_level <= 7'(NSLOTS);
    end
  end

  // Skip next_sid while it is missing and a held DTU has expired or the table is full. A skip passes the
  // whole run of missing SIDs in one cycle, so the first release after a run of any length comes as early as
  // after a single missing SID: next_sid moves to the first position after its own that is marked in use or
  // requested in this cycle, by one if there is none. ev_sid_skipped gives the number of SIDs skipped.
  //
  // in_use marks the SIDs of held and receiving slots by their low LOW_BITS bits, which identify them because
  // they lie in the window ahead of next_sid. A mark is set when its DTU is accepted and cleared when next_sid
  // leaves it by a release, when the DTU completes bad, and at a lock. The duplicate answer reads it too.

  logic                next_busy;
  logic                any_expired;
  logic                skip;
  logic [AHEAD-1:0]    next_bit;
  logic [LOW_BITS-1:0] done_sid;
  logic [AHEAD-1:0]    done_bit;
  logic [AHEAD-1:0]    after;
  logic [AHEAD-1:0]    behind;
  logic [AHEAD-1:0]    stops;
  logic [AHEAD-1:0]    stops_after;
  logic [AHEAD-1:0]    stops_before;
  logic [LOW_BITS:0]   target;
  logic                stop_found;
  logic [15:0]         skip_sid;
  logic [LOW_BITS-1:0] jump;

  always_comb begin
    done_sid = '0;
    for (int i = 0; i < NSLOTS; i++) begin
      done_sid |= done_hit[i] ? slot_sid[i] : '0;
    end
  end

  assign done_bit = AHEAD'(1) << done_sid;
  assign next_bit = AHEAD'(1) << next_sid[LOW_BITS-1:0];
  always_comb begin
    for (int j = 0; j < AHEAD; j++) begin
      after[j] = LOW_BITS'(j) > next_sid[LOW_BITS-1:0];
      behind[j] = LOW_BITS'(j) < next_sid[LOW_BITS-1:0];
    end
  end
  // A request stops a skip at its SID whether or not it lies in the window, which keeps the window compare off
  // the search: one outside the window only ends the skip early.
  assign stops = in_use | (req_valid ? req_bit : '0);
  assign stops_after = stops & after;
  assign stops_before = stops & behind;

  localparam int LEVELS = LOW_BITS + 1;
  logic             tree_found [LEVELS+1][2*AHEAD];
  logic [LOW_BITS:0] tree_index [LEVELS+1][2*AHEAD];
  always_comb begin
    for (int k = 0; k < 2 * AHEAD; k++) begin
      tree_found[0][k] = k < AHEAD ? stops_after[k % AHEAD] : stops_before[k % AHEAD];
      tree_index[0][k] = '0;
    end
    for (int l = 1; l <= LEVELS; l++) begin
      for (int n = 0; n < 2 * AHEAD; n++) begin
        tree_found[l][n] = 1'b0;
        tree_index[l][n] = '0;
      end
      for (int n = 0; n < AHEAD; n++) begin
        tree_found[l][n] = tree_found[l-1][2*n] || tree_found[l-1][2*n+1];
        tree_index[l][n] = tree_found[l-1][2*n] ? tree_index[l-1][2*n]
                                                 : tree_index[l-1][2*n+1] | (LOW_BITS + 1)'(1 << (l - 1));
      end
    end
    stop_found = tree_found[LEVELS][0];
    target = tree_index[LEVELS][0];
    if (!stop_found) begin
      skip_sid = next_sid + 1'b1;
    end else if (!target[LOW_BITS]) begin
      skip_sid = {next_sid[15:LOW_BITS], target[LOW_BITS-1:0]};
    end else begin
      skip_sid = {next_sid[15:LOW_BITS] + 1'b1, target[LOW_BITS-1:0]};
    end
    jump = skip_sid[LOW_BITS-1:0] - next_sid[LOW_BITS-1:0];
  end

  assign next_busy = |(in_use & next_bit) || (req_valid && req_sid == next_sid);
  assign any_expired = |(held & expired);
  assign skip = started && !lock && !next_busy
              && (any_expired || &occupied || (held_count != 7'd0 && slots_used >= full_level));

  // complete a DTU
  logic done_stale;
  logic to_held;

  assign done_stale = |(done_hit & stale);
  assign to_held = done_valid && done_good && !done_stale && !lock;

  // Compare each held slot's deadline with the tick count once between two ticks, 16 slots per
  // comparator. A slot found due is marked expiring and becomes expired at the next tick, which is
  // when it has waited more than MAX_DELAY ticks. Only a DTU completed with MAX_DELAY 0 can fall
  // due after its turn, so it is marked at completion.
  localparam int SCANNERS = (NSLOTS + 15) / 16;

  logic [3:0]        phase;
  logic [NSLOTS-1:0] due;
  logic [15:0]       scan_deadline [SCANNERS];

  always_comb begin
    due = '0;
    for (int c = 0; c < SCANNERS; c++) begin
      scan_deadline[c] = '0;
      for (int j = 0; j < 16; j++) begin
        if (16 * c + j < NSLOTS && phase == 4'(j)) begin
          scan_deadline[c] |= slot_deadline[16 * c + j];
        end
      end
      for (int j = 0; j < 16; j++) begin
        if (16 * c + j < NSLOTS && phase == 4'(j)) begin
          due[16 * c + j] = held[16 * c + j] && scan_deadline[c] == now;
        end
      end
    end
  end

  // update the slot states
  logic [NSLOTS-1:0] accept_hit;

  assign accept_hit = accept ? alloc : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= '0;
      held <= '0;
      releasing <= '0;
      stale <= '0;
      expired <= '0;
      expiring <= '0;
    end else begin
      receiving <= accept_hit | (receiving & ~done_hit);
      held <= (held & ~take_hit & ~{NSLOTS{lock}}) | (done_hit & {NSLOTS{to_held}});
      releasing <= take_hit | (releasing & ~free_hit);
      stale <= receiving & ~done_hit & (stale | {NSLOTS{lock}});
      expired <= held & ~take_hit & ~{NSLOTS{lock}} & (expired | ({NSLOTS{tick}} & (expiring | due)));
      expiring <= ~{NSLOTS{tick}} & ((held & ~take_hit & ~{NSLOTS{lock}} & (expiring | due))
                                     | (done_hit & {NSLOTS{to_held && cfg_max_delay == 16'd0}}));
    end
  end

  // Write the SID and time stamp of a request into the chosen slot whether or not it is accepted.
  // The slot is free, so a rejected request leaves nothing behind.
  logic [15:0] deadline;

  assign deadline = now + cfg_max_delay + 16'(tick);

  for (genvar i = 0; i < NSLOTS; i++) begin : g_slot
    logic                request_clk;
    logic                done_clk;
    logic [LOW_BITS-1:0] sid;
    logic [15:0]         ts;
    logic [15:0]         limit;

    wf_clock_gate u_request_gate (
      .clk        (clk),
      .enable     (req_valid && alloc[i]),
      .test_enable(scan_en),
      .clk_gated  (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        sid <= '0;
        ts <= '0;
      end else begin
        sid <= req_sid[LOW_BITS-1:0];
        ts <= req_ts;
      end
    end

    wf_clock_gate u_done_gate (
      .clk        (clk),
      .enable     (done_hit[i]),
      .test_enable(scan_en),
      .clk_gated  (done_clk)
    );

    always_ff @(posedge done_clk or negedge rst_n) begin
      if (!rst_n) begin
        limit <= '0;
      end else begin
        limit <= deadline;
      end
    end

    assign slot_sid[i] = sid;
    assign slot_ts[i] = ts;
    assign slot_deadline[i] = limit;
  end

  // Load next_sid and the payload length from the first DTU accepted after a reset or lock. Every
  // DTU of one lock has the same length, so one register serves all slots. The first request is
  // accepted whenever a slot is free, which keeps the window compare off this path.
  logic first_accept;

  assign first_accept = req_valid && first && found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sid <= '0;
      started <= 1'b0;
      rel_disc <= 1'b0;
      rel_len <= '0;
      now <= '0;
      phase <= '0;
    end else begin
      if (first_accept) begin
        next_sid <= req_sid;
        rel_len <= req_len;
      end else if (rel_take) begin
        next_sid <= next_sid + 1'b1;
      end else if (skip) begin
        next_sid <= skip_sid;
      end
      started <= first_accept || (started && !lock);
      rel_disc <= skip || lock || (rel_disc && !rel_take);
      now <= now + 16'(tick);
      phase <= phase + 1'b1;
    end
  end

  // offer the held slot of next_sid
  logic [NSLOTS-1:0] hit;
  logic [5:0]        hit_slot;
  logic [15:0]       hit_ts;

  assign hit = {NSLOTS{started}} & held & next_match;

  always_comb begin
    hit_slot = '0;
    hit_ts = '0;
    for (int i = 0; i < NSLOTS; i++) begin
      hit_slot |= hit[i] ? 6'(i) : 6'd0;
      hit_ts |= hit[i] ? slot_ts[i] : 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_slot <= '0;
      rel_ts <= '0;
    end else begin
      rel_valid <= |hit && !rel_take && !lock;
      rel_slot <= hit_slot;
      rel_ts <= hit_ts;
    end
  end

  // answer the request
  logic [5:0] alloc_slot;

  always_comb begin
    alloc_slot = '0;
    for (int i = 0; i < NSLOTS; i++) begin
      alloc_slot |= alloc[i] ? 6'(i) : 6'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_accept <= 1'b0;
      rsp_slot <= '0;
      rsp_window <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
      rsp_accept <= accept;
      rsp_slot <= alloc_slot;
      rsp_window <= req_valid && outside;
    end
  end

  // Count the slots in use and the discards. A relock can discard many held DTUs in one cycle,
  // so the discards are counted out one per cycle.
  logic [6:0] discard_add;

  assign discard_add = (lock ? held_count - 7'(rel_take) : 7'd0)
                     + 7'(done_valid && done_good && !to_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      slots_used <= '0;
      discard_pending <= '0;
      in_use <= '0;
    end else begin
      held_count <= lock ? 7'd0 : held_count + 7'(to_held) - 7'(rel_take);
      slots_used <= slots_used + 7'(accept) - 7'(done_valid && !to_held) - 7'(free_valid)
                  - (lock ? held_count - 7'(rel_take) : 7'd0);
      discard_pending <= discard_pending - 7'(|discard_pending) + discard_add;
      in_use <= ((lock ? '0 : in_use) & ~(rel_take ? next_bit : '0)
                 & ~((done_valid && !to_held && !done_stale) ? done_bit : '0)) | (accept ? req_bit : '0);
    end
  end

  // The number of SIDs that a skip passed, from next_sid before and after it, in the cycle after the skip
  logic                skip_last;
  logic [LOW_BITS-1:0] skip_from;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_last <= 1'b0;
      skip_from <= '0;
    end else begin
      skip_last <= skip;
      skip_from <= next_sid[LOW_BITS-1:0];
    end
  end

  assign ev_sid_skipped = skip_last ? next_sid[LOW_BITS-1:0] - skip_from : '0;

  // register the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_dtu_good <= 1'b0;
      ev_dtu_duplicate <= 1'b0;
      ev_dtu_rejected <= 1'b0;
      ev_dtu_discarded <= 1'b0;
    end else begin
      ev_dtu_good <= done_valid && done_good;
      ev_dtu_duplicate <= req_valid && duplicate;
      ev_dtu_rejected <= req_valid && (outside || (!duplicate && !found));
      ev_dtu_discarded <= |discard_pending;
    end
  end

  // check the neighbours' pulses against the slot states
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(done_valid && !(|(done_hit & receiving))));
  assert property (@(posedge clk) disable iff (!rst_n) !(free_valid && !(|(free_hit & releasing))));
  assert property (@(posedge clk) disable iff (!rst_n) !(rel_take && !rel_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(8'(discard_pending) + 8'(discard_add) > 8'd127));

  // check that the SIDs marked in use are those of the held and receiving slots, and that a skip passes none
  // of them
  logic             passed_live;
  logic [AHEAD-1:0] live_bits;

  always_comb begin
    passed_live = 1'b0;
    live_bits = '0;
    for (int i = 0; i < NSLOTS; i++) begin
      if (live[i] && LOW_BITS'(slot_sid[i] - next_sid[LOW_BITS-1:0]) < jump) begin
        passed_live = 1'b1;
      end
      if (live[i]) begin
        live_bits[slot_sid[i]] = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(skip && passed_live));
  assert property (@(posedge clk) disable iff (!rst_n) in_use == live_bits);
  assert property (@(posedge clk) disable iff (!rst_n) !(skip && jump == '0));

  // check that the DTU length stays the same within a lock
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && !first && |(held | receiving) && req_len != rel_len));
  /* verilator lint_on SYNCASYNCNET */

endmodule
