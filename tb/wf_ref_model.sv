// Windflower-DTU reference model
package wf_ref_model;

  // PTM-TC codes
  localparam byte unsigned SYNC_DATA = 8'h0F;
  localparam byte unsigned SYNC_CONTROL = 8'hF0;
  localparam byte unsigned CODE_IDLE = 8'h00;
  localparam byte unsigned CODE_START = 8'h50;
  localparam byte unsigned CODE_END = 8'h10;

  // line counter offsets
  localparam int DTU_GOOD = 6;
  localparam int DTU_UNCORR = 7;
  localparam int DTU_DUPLICATE = 8;
  localparam int DTU_REJECTED = 9;
  localparam int DTU_HUNT = 10;
  localparam int SID_SKIPPED = 11;
  localparam int DTU_DISCARDED = 12;
  localparam int FRAME_GOOD = 13;
  localparam int FRAME_CRC_ERROR = 14;
  localparam int FRAME_ABORTED = 15;

  // frame kinds
  localparam int KIND_GOOD = 0;
  localparam int KIND_BAD_CRC = 1;
  localparam int KIND_RAW = 2;

  typedef byte unsigned byte_queue[$];

  // Ethernet CRC-32, reflected
  function automatic logic [31:0] crc32_update(logic [31:0] crc, byte unsigned value);
    logic [31:0] next;
    next = crc ^ 32'(value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (next[0])
        next = (next >> 1) ^ 32'hEDB8_8320;
      else
        next = next >> 1;
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32(input byte_queue data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i])
      crc = crc32_update(crc, data[i]);
    return ~crc;
  endfunction

  // Bytes that never appear inside frames or TC-CRCs, so that every reading of the
  // discard and hunt rules finds the same sync and start bytes.
  function automatic bit reserved_byte(byte unsigned value);
    return value == SYNC_DATA || value == SYNC_CONTROL || value == CODE_START;
  endfunction

  function automatic bit same_bytes(input byte_queue a, input byte_queue b);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  class wf_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function byte unsigned clean_byte();
      byte unsigned value;
      value = 8'(next() >> 8);
      if (reserved_byte(value))
        value = value ^ 8'h01;
      return value;
    endfunction
  endclass

  class wf_frame;
    int id;
    int kind;
    byte unsigned data[$];
    byte unsigned sent_bytes[$];
  endclass

  // Frames of one line: what was sent, what must and may come out, and what did
  class wf_frames;
    int line;
    wf_random rng;
    wf_frame by_id[int];
    int next_id;
    int must[$];
    int may_low[$];
    int may_high[$];
    int last_seen;
    int delivered;
    int allowed_cuts;
    int cuts;
    int errors;
    string messages[$];

    function new(int line_number, int unsigned seed);
      line = line_number;
      rng = new(seed);
      next_id = 1;
      last_seen = 0;
      delivered = 0;
      allowed_cuts = 0;
      cuts = 0;
      errors = 0;
    endfunction

    function void error(string text);
      errors++;
      messages.push_back($sformatf("line %0d: %s", line, text));
    endfunction

    function bit tiny_taken(input byte_queue data);
      foreach (by_id[id])
        if (by_id[id].kind == KIND_GOOD && same_bytes(by_id[id].data, data))
          return 1;
      return 0;
    endfunction

    // Build a frame of length data bytes; frames of five bytes or more carry their
    // line and id in bytes 0 to 3, shorter ones are made unique among the line's frames.
    function wf_frame make(int length, int kind);
      wf_frame frame;
      logic [31:0] crc;
      bit done;
      frame = new;
      frame.id = next_id++;
      frame.kind = kind;
      done = 0;
      while (!done) begin
        frame.data.delete();
        for (int i = 0; i < length; i++)
          frame.data.push_back(rng.clean_byte());
        if (length >= 5) begin
          frame.data[0] = 8'hA0 | 8'(line);
          frame.data[1] = 8'h80 | 8'((frame.id >> 12) & 63);
          frame.data[2] = 8'h80 | 8'((frame.id >> 6) & 63);
          frame.data[3] = 8'h80 | 8'(frame.id & 63);
        end
        for (int attempt = 0; attempt < 64 && !done; attempt++) begin
          if (attempt > 0)
            frame.data[length - 1] = rng.clean_byte();
          crc = crc32(frame.data);
          if (kind == KIND_BAD_CRC)
            crc = crc ^ (32'h0100_0000 << (attempt % 8));
          done = !reserved_byte(crc[7:0]) && !reserved_byte(crc[15:8]) && !reserved_byte(crc[23:16])
                 && !reserved_byte(crc[31:24]);
        end
        if (done && length < 5 && kind == KIND_GOOD && tiny_taken(frame.data))
          done = 0;
      end
      frame.sent_bytes = frame.data;
      frame.sent_bytes.push_back(crc[7:0]);
      frame.sent_bytes.push_back(crc[15:8]);
      frame.sent_bytes.push_back(crc[23:16]);
      frame.sent_bytes.push_back(crc[31:24]);
      by_id[frame.id] = frame;
      return frame;
    endfunction

    // Register a frame whose bytes are sent as given, never a good frame
    function wf_frame make_raw(input byte_queue sent_bytes);
      wf_frame frame;
      frame = new;
      frame.id = next_id++;
      frame.kind = KIND_RAW;
      frame.sent_bytes = sent_bytes;
      by_id[frame.id] = frame;
      return frame;
    endfunction

    function int identify(input byte_queue data, bit prefix);
      int id;
      if (data.size() >= 5 || (prefix && data.size() >= 4)) begin
        if (data[0] != (8'hA0 | 8'(line)) || data[1][7:6] != 2'b10 || data[2][7:6] != 2'b10
            || data[3][7:6] != 2'b10)
          return -1;
        id = (int'(data[1][5:0]) << 12) | (int'(data[2][5:0]) << 6) | int'(data[3][5:0]);
        if (!by_id.exists(id))
          return -1;
        return id;
      end
      foreach (by_id[candidate])
        if (candidate > last_seen && by_id[candidate].kind == KIND_GOOD && by_id[candidate].data.size() < 5) begin
          if (prefix && by_id[candidate].data.size() >= data.size())
            return candidate;
          if (same_bytes(by_id[candidate].data, data))
            return candidate;
        end
      return -1;
    endfunction

    function bit in_may(int id);
      foreach (may_low[i])
        if (id >= may_low[i] && id <= may_high[i])
          return 1;
      return 0;
    endfunction

    // Record a frame that the model committed
    function void expect_frame(input byte_queue data);
      int id;
      id = identify(data, 0);
      if (id < 0 || by_id[id].kind != KIND_GOOD || !same_bytes(by_id[id].data, data)) begin
        error($sformatf("model committed a frame of %0d bytes that was never sent", data.size()));
        return;
      end
      if (must.size() > 0 && id <= must[must.size() - 1])
        error($sformatf("model committed frame %0d out of order", id));
      must.push_back(id);
    endfunction

    // Every frame not yet seen may be lost from here until close_may
    function void open_may();
      must.delete();
      if (may_high.size() > 0 && may_high[may_high.size() - 1] == 32'h7FFF_FFFF)
        return;
      may_low.push_back(last_seen + 1);
      may_high.push_back(32'h7FFF_FFFF);
    endfunction

    function void close_may(int high);
      if (may_high.size() > 0 && may_high[may_high.size() - 1] == 32'h7FFF_FFFF)
        may_high[may_high.size() - 1] = high;
    endfunction

    // Judge a frame seen at the output
    function void check(input byte_queue data, int unsigned time_ns);
      int id;
      id = identify(data, 0);
      if (id < 0) begin
        error($sformatf("at %0d ns a frame of %0d bytes matches no frame sent (%s)", time_ns, data.size(),
                        head_text(data)));
        return;
      end
      accept(id, data, 0, time_ns);
    endfunction

    // Judge a frame cut by a scheduler reset, which must be a true prefix
    function void check_cut(input byte_queue data, int unsigned time_ns);
      int id;
      byte_queue expected;
      cuts++;
      if (allowed_cuts == 0) begin
        error($sformatf("at %0d ns a frame was cut after %0d bytes with no scheduler reset", time_ns,
                        data.size()));
        return;
      end
      allowed_cuts--;
      id = identify(data, 1);
      if (id < 0) begin
        error($sformatf("at %0d ns a cut frame of %0d bytes matches no frame sent", time_ns, data.size()));
        return;
      end
      expected = by_id[id].data;
      if (expected.size() <= data.size()) begin
        error($sformatf("at %0d ns cut frame %0d is not shorter than the frame", time_ns, id));
        return;
      end
      expected = expected[0:data.size() - 1];
      accept(id, data, expected.size(), time_ns);
    endfunction

    function string head_text(input byte_queue data);
      string text;
      text = "";
      for (int i = 0; i < data.size() && i < 8; i++)
        text = {text, $sformatf("%02x", data[i])};
      return text;
    endfunction

    function void accept(int id, input byte_queue data, int prefix_length, int unsigned time_ns);
      wf_frame frame;
      byte_queue expected;
      frame = by_id[id];
      if (id <= last_seen) begin
        error($sformatf("at %0d ns frame %0d arrived after frame %0d (reordered or duplicated)", time_ns, id,
                        last_seen));
        return;
      end
      if (frame.kind != KIND_GOOD) begin
        error($sformatf("at %0d ns frame %0d was delivered although its TC-CRC or length is bad", time_ns, id));
        return;
      end
      expected = frame.data;
      if (prefix_length > 0)
        expected = expected[0:prefix_length - 1];
      if (!same_bytes(expected, data)) begin
        error($sformatf("at %0d ns frame %0d is corrupt: %0d bytes seen, %0d expected", time_ns, id,
                        data.size(), expected.size()));
        return;
      end
      while (must.size() > 0 && must[0] < id) begin
        error($sformatf("at %0d ns frame %0d is missing (frame %0d came next)", time_ns, must[0], id));
        void'(must.pop_front());
      end
      if (must.size() > 0 && must[0] == id)
        void'(must.pop_front());
      else if (!in_may(id))
        error($sformatf("at %0d ns frame %0d was delivered although the rules drop it", time_ns, id));
      last_seen = id;
      if (prefix_length == 0)
        delivered++;
    endfunction
  endclass

  // PTM-TC encoder of one line's stream
  class wf_ptm_encoder;
    wf_random rng;
    wf_frame pending[$];
    wf_frame current;
    int position;
    bit in_frame;
    byte unsigned stream[$];
    bit stream_control;
    int idle_extra;
    int last_started_id;
    int bad_sync_next;
    int bad_sync_mask;
    bit missing_end_next;
    bit relock_trial;
    longint unsigned dtu_start;
    int dtu_length;
    longint unsigned bytes_out;

    function new(int unsigned seed);
      rng = new(seed);
      position = 0;
      in_frame = 0;
      stream_control = 1;
      idle_extra = 3;
      last_started_id = 0;
      bad_sync_next = 0;
      bad_sync_mask = 0;
      missing_end_next = 0;
      relock_trial = 0;
      dtu_start = 0;
      dtu_length = 0;
      bytes_out = 0;
    endfunction

    function void push_frame(wf_frame frame);
      pending.push_back(frame);
    endfunction

    function bit busy();
      return in_frame || pending.size() > 0;
    endfunction

    function void make_codeword();
      int used;
      int remaining;
      int idle_count;
      int low;
      int room;
      wf_frame next_frame;
      remaining = in_frame ? current.sent_bytes.size() - position : 0;
      if (in_frame && remaining >= 64) begin
        stream.push_back(SYNC_DATA);
        for (int i = 0; i < 64; i++)
          stream.push_back(current.sent_bytes[position + i]);
        position += 64;
        stream_control = 0;
      end else begin
        stream.push_back(SYNC_CONTROL);
        stream_control = 1;
        used = 0;

        // Leave out the end code of the frame in progress, which the receiver must abort. An idle byte
        // follows, so the byte that replaces the end code is never a start byte.
        if (in_frame && missing_end_next) begin
          missing_end_next = 0;
          in_frame = 0;
          stream.push_back(CODE_IDLE);
          used = 1;
        end
        if (in_frame) begin
          stream.push_back(CODE_END + 8'(remaining));
          for (int i = 0; i < remaining; i++)
            stream.push_back(current.sent_bytes[position + i]);
          used = 1 + remaining;
          in_frame = 0;
        end
        if (pending.size() > 0 && used < 64) begin
          next_frame = pending.pop_front();
          low = 63 - used - next_frame.sent_bytes.size();
          if (low < 0)
            low = 0;
          idle_count = low + rng.range(0, idle_extra);
          if (idle_count > 63 - used)
            idle_count = 63 - used;
          for (int i = 0; i < idle_count; i++)
            stream.push_back(CODE_IDLE);
          stream.push_back(CODE_START);
          room = 63 - used - idle_count;
          for (int i = 0; i < room; i++)
            stream.push_back(next_frame.sent_bytes[i]);
          current = next_frame;
          position = room;
          in_frame = 1;
          last_started_id = next_frame.id;
        end else begin
          while (used < 64) begin
            stream.push_back(CODE_IDLE);
            used++;
          end
        end
      end
      if (bad_sync_next > 0) begin
        stream[stream.size() - 65] = 8'h33;
        bad_sync_next--;
      end

      // Lose sync with two bad sync bytes, then spoil the sync byte of the codeword after the relock. The
      // pattern starts where the sync byte that completes the relock falls in lane 0 of the extractor, which
      // is its offset within the DTU payload modulo 4.
      if (relock_trial && dtu_length > 0 && ((bytes_out + 4 * 65 - dtu_start) % longint'(dtu_length)) % 4 == 0) begin
        relock_trial = 0;
        bad_sync_mask = 'b100011;
      end
      if (bad_sync_mask[0])
        stream[stream.size() - 65] = 8'h33;
      bad_sync_mask = bad_sync_mask >> 1;
    endfunction

    function byte unsigned next_byte();
      if (stream.size() == 0)
        make_codeword();
      bytes_out++;
      return stream.pop_front();
    endfunction

    // Position of the next byte within its codeword, 0 at a codeword start
    function int phase();
      return stream.size() == 0 ? 0 : 65 - stream.size();
    endfunction
  endclass

  class wf_dtu;
    bit [15:0] sid;
    bit [15:0] ts;
    byte unsigned payload[$];
  endclass

  class wf_transmission;
    wf_dtu dtu;
    int uncorr_mask;
    int due;
  endclass

  class wf_held;
    bit [15:0] ts;
    byte unsigned payload[$];
  endclass

  // Receiver of one line: delineator, reorder manager and PTM-TC extractor
  class wf_line_model;
    int line;
    int nslots;
    int slot_bytes;
    int cw_bytes;
    int cw_per_dtu;
    int max_frame;
    bit enabled;
    bit blind;
    bit exact;
    wf_frames frames;

    // delineator
    bit locked;
    int cw_index;
    bit have_candidate;
    int hunt_position;
    bit [15:0] candidate_sid;
    bit candidate_good;
    int window_run;
    bit dtu_active;
    bit dtu_accepted;
    bit dtu_bad;
    bit [15:0] dtu_sid;
    bit [15:0] dtu_ts;
    byte unsigned dtu_bytes[$];

    // reorder manager
    bit first_pending;
    bit [15:0] next_sid;
    wf_held held[int];
    bit lost[int];
    bit discontinuity;
    bit [15:0] last_ts;
    int released;

    // extractor
    bit ptm_sync;
    int hunt_phase;
    int hunt_count;
    int cw_position;
    bit cw_control;
    bit cw_skip;
    int bad_sync_run;
    int frame_state;
    int control_state;
    int tail_left;
    byte unsigned frame_bytes[$];

    longint unsigned count[16];

    localparam int FRAME_NONE = 0;
    localparam int FRAME_IN = 1;
    localparam int FRAME_DISCARD = 2;
    localparam int CONTROL_FIRST = 0;
    localparam int CONTROL_TAIL = 1;
    localparam int CONTROL_IDLE = 2;
    localparam int CONTROL_SCAN = 3;
    localparam int CONTROL_DATA = 4;

    function new(int line_number, int slots, wf_frames line_frames);
      line = line_number;
      nslots = slots;
      slot_bytes = 8 * (1024 / slots);
      frames = line_frames;
      cw_bytes = 64;
      cw_per_dtu = 4;
      max_frame = 1526;
      enabled = 0;
      exact = 1;
      reset();
    endfunction

    function void reset();
      blind = 0;
      exact = 1;
      locked = 0;
      have_candidate = 0;
      hunt_position = 0;
      window_run = 0;
      cw_index = 0;
      dtu_active = 0;
      dtu_accepted = 0;
      dtu_bad = 0;
      first_pending = 1;
      next_sid = 0;
      held.delete();
      lost.delete();
      discontinuity = 0;
      last_ts = 0;
      released = 0;
      ptm_sync = 0;
      hunt_phase = 0;
      hunt_count = 0;
      cw_position = 0;
      cw_skip = 0;
      bad_sync_run = 0;
      frame_state = FRAME_NONE;
      control_state = CONTROL_FIRST;
      frame_bytes.delete();
      foreach (count[i])
        count[i] = 0;
    endfunction

    function void configure(int k, int q, int frame_limit);
      cw_bytes = k;
      cw_per_dtu = q;
      max_frame = frame_limit > 2048 ? 2048 : frame_limit;
    endfunction

    function int payload_bytes();
      return cw_bytes * cw_per_dtu - 4;
    endfunction

    function int slots_used();
      return held.num() + ((dtu_active && dtu_accepted) ? 1 : 0);
    endfunction

    // Return to hunt; a DTU in progress is dropped
    function void hunt(bit count_dropped);
      if (locked && dtu_active && count_dropped)
        count[DTU_HUNT]++;
      locked = 0;
      dtu_active = 0;
      dtu_accepted = 0;
      have_candidate = 0;
      window_run = 0;
    endfunction

    // A codeword start at the wrong byte count, or a boundary without one, returns a locked line to hunt.
    // The malformed codeword is no candidate, and the next codeword start is.
    function void misaligned();
      if (!enabled || blind)
        return;
      hunt(1);
    endfunction

    function void lost_sid(bit [15:0] sid);
      lost[int'(sid)] = 1;
      try_release();
    endfunction

    // Stop modelling until recover; everything not yet seen may be lost
    function void go_blind();
      blind = 1;
      exact = 0;
      frames.open_may();
    endfunction

    // Resume at a DTU boundary that the chip has locked to, with the PTM-TC extractor
    // in sync and discarding up to the next start byte
    function void recover(bit [15:0] sid, int phase, bit control, int last_started);
      blind = 0;
      locked = 1;
      cw_index = 0;
      dtu_active = 0;
      window_run = 0;
      first_pending = 0;
      next_sid = sid;
      held.delete();
      lost.delete();
      discontinuity = 0;
      ptm_sync = 1;
      cw_position = phase;
      cw_control = control;
      cw_skip = 0;
      bad_sync_run = 0;
      frame_state = FRAME_DISCARD;
      control_state = CONTROL_SCAN;
      frame_bytes.delete();
      frames.close_may(last_started);
    endfunction

    function void rx_codeword(input byte_queue bytes, bit uncorr);
      bit [15:0] sid;
      if (!enabled || blind)
        return;
      sid = {bytes[0], bytes[1]};
      if (!locked) begin
        if (!have_candidate) begin
          have_candidate = 1;
          hunt_position = 0;
          candidate_sid = sid;
          candidate_good = !uncorr;
          count[DTU_HUNT]++;
          return;
        end
        hunt_position++;
        if (hunt_position < cw_per_dtu)
          return;
        have_candidate = 0;
        if (candidate_good && !uncorr && sid == candidate_sid + 16'd1) begin
          locked = 1;
          lock_event();
          cw_index = 0;
        end else begin
          count[DTU_HUNT]++;
          return;
        end
      end
      if (cw_index == 0)
        start_dtu(bytes, uncorr);
      else
        continue_dtu(bytes, 0, uncorr);
      cw_index++;
      if (cw_index == cw_per_dtu) begin
        cw_index = 0;
        end_dtu();
      end
    endfunction

    function void lock_event();
      count[DTU_DISCARDED] += held.num();
      held.delete();
      first_pending = 1;
      discontinuity = 1;
    endfunction

    function void start_dtu(input byte_queue bytes, bit uncorr);
      int answer;
      dtu_active = 1;
      dtu_accepted = 0;
      dtu_bad = uncorr;
      dtu_sid = {bytes[0], bytes[1]};
      dtu_ts = {bytes[2], bytes[3]};
      dtu_bytes.delete();
      if (uncorr) begin
        count[DTU_UNCORR]++;
        return;
      end
      if (payload_bytes() > slot_bytes) begin
        count[DTU_REJECTED]++;
        return;
      end
      answer = request(dtu_sid);
      if (answer == 3) begin
        window_run++;
        count[DTU_REJECTED]++;
        if (window_run == 4) begin
          hunt(0);
          return;
        end
      end else begin
        window_run = 0;
        if (answer == 1)
          count[DTU_DUPLICATE]++;
        else if (answer == 2)
          count[DTU_REJECTED]++;
        else begin
          dtu_accepted = 1;
          try_release();
        end
      end
      continue_dtu(bytes, 4, 0);
    endfunction

    function void continue_dtu(input byte_queue bytes, int first, bit uncorr);
      if (!dtu_active)
        return;
      dtu_bad = dtu_bad | uncorr;
      for (int i = first; i < bytes.size(); i++)
        dtu_bytes.push_back(bytes[i]);
    endfunction

    function void end_dtu();
      wf_held entry;
      bit [15:0] distance;
      if (!dtu_active)
        return;
      dtu_active = 0;
      if (!dtu_accepted)
        return;
      dtu_accepted = 0;
      if (dtu_bad) begin
        count[DTU_UNCORR]++;
        try_release();
        return;
      end
      distance = dtu_sid - next_sid;
      if (distance >= 16'h8000) begin
        count[DTU_DUPLICATE]++;
        return;
      end
      count[DTU_GOOD]++;
      entry = new;
      entry.ts = dtu_ts;
      entry.payload = dtu_bytes;
      held[int'(dtu_sid)] = entry;
      try_release();
    endfunction

    // Answer 0 accept, 1 duplicate, 2 table full, 3 outside the window
    function int request(bit [15:0] sid);
      bit [15:0] distance;
      if (first_pending) begin
        first_pending = 0;
        next_sid = sid;
        return 0;
      end
      if (held.exists(int'(sid)))
        return 1;
      distance = sid - next_sid;
      if (int'(distance) >= 65536 - 2 * nslots)
        return 1;
      if (int'(distance) >= 2 * nslots)
        return 3;
      if (slots_used() >= nslots)
        return 2;
      return 0;
    endfunction

    // Occupied slots at which the table counts as full for a skip: small DTUs keep spare slots
    function int full_level();
      int payload;
      payload = payload_bytes();
      if (payload == 0)
        return nslots - 4;
      if (payload <= 2)
        return nslots - 3;
      if (payload <= 5)
        return nslots - 2;
      if (payload <= 18)
        return nslots - 1;
      return nslots;
    endfunction

    // Release in SID order and skip SIDs that are lost or that a full table forces out
    function void try_release();
      bit receiving;
      forever begin
        receiving = dtu_active && dtu_accepted && dtu_sid == next_sid;
        if (held.exists(int'(next_sid))) begin
          release_dtu(held[int'(next_sid)]);
          held.delete(int'(next_sid));
          next_sid++;
        end else if (!receiving && !first_pending && held.num() > 0
                     && (lost.exists(int'(next_sid)) || slots_used() >= full_level())) begin
          count[SID_SKIPPED]++;
          lost.delete(int'(next_sid));
          discontinuity = 1;
          next_sid++;
        end else
          break;
      end
    endfunction

    function void release_dtu(wf_held entry);
      bit mark;
      mark = discontinuity;
      discontinuity = 0;
      last_ts = entry.ts;
      released++;

      // A DTU without payload has no first byte, and its mark acts when it is released
      if (mark && entry.payload.size() == 0)
        ptm_restart();
      foreach (entry.payload[i])
        ptm_byte(entry.payload[i], mark && i == 0);
    endfunction

    function void ptm_restart();
      if (ptm_sync && frame_state == FRAME_IN)
        count[FRAME_ABORTED]++;
      ptm_sync = 0;
      hunt_phase = 0;
      frame_state = FRAME_NONE;
    endfunction

    function void ptm_byte(byte unsigned value, bit mark);
      if (mark)
        ptm_restart();
      if (!ptm_sync) begin
        ptm_hunt(value);
        return;
      end
      ptm_decode(value);
    endfunction

    function void ptm_hunt(byte unsigned value);
      bit sync_value;
      sync_value = value == SYNC_DATA || value == SYNC_CONTROL;
      case (hunt_phase)
        0: begin
          if (sync_value) begin
            hunt_phase = 1;
            hunt_count = 0;
          end
        end
        default: begin
          hunt_count++;
          if (hunt_count == 65 * hunt_phase) begin
            if (!sync_value)
              hunt_phase = 0;
            else if (hunt_phase == 1)
              hunt_phase = 2;
            else begin
              ptm_sync = 1;
              bad_sync_run = 0;
              cw_position = 0;
              frame_state = FRAME_NONE;
              ptm_decode(value);
            end
          end
        end
      endcase
    endfunction

    function void ptm_decode(byte unsigned value);
      if (cw_position == 0) begin
        cw_position = 1;
        cw_skip = 0;
        if (value == SYNC_DATA) begin
          cw_control = 0;
          bad_sync_run = 0;
        end else if (value == SYNC_CONTROL) begin
          cw_control = 1;
          control_state = frame_state == FRAME_DISCARD ? CONTROL_SCAN : CONTROL_FIRST;
          bad_sync_run = 0;
        end else begin
          cw_skip = 1;
          if (frame_state == FRAME_IN) begin
            count[FRAME_ABORTED]++;
            frame_state = FRAME_DISCARD;
          end
          bad_sync_run++;
          if (bad_sync_run == 2) begin
            ptm_sync = 0;
            hunt_phase = 0;
            frame_state = FRAME_NONE;
          end
        end
        return;
      end
      cw_position = cw_position == 64 ? 0 : cw_position + 1;
      if (cw_skip)
        return;
      if (!cw_control) begin
        frame_append(value);
        return;
      end
      case (control_state)
        CONTROL_FIRST: begin
          if (frame_state == FRAME_IN) begin
            if (value >= CODE_END && value < CODE_END + 64) begin
              tail_left = int'(value - CODE_END);
              control_state = CONTROL_TAIL;
              if (tail_left == 0)
                frame_end();
            end else begin
              count[FRAME_ABORTED]++;
              frame_state = FRAME_DISCARD;
              control_state = CONTROL_SCAN;
            end
          end else
            control_idle(value);
        end
        CONTROL_TAIL: begin
          frame_append(value);
          tail_left--;
          if (tail_left == 0)
            frame_end();
        end
        CONTROL_IDLE: control_idle(value);
        CONTROL_SCAN: begin
          if (value == CODE_START)
            frame_start();
        end
        default: frame_append(value);
      endcase
    endfunction

    function void control_idle(byte unsigned value);
      if (value == CODE_START)
        frame_start();
      else if (value == CODE_IDLE)
        control_state = CONTROL_IDLE;
      else begin
        frame_state = FRAME_DISCARD;
        control_state = CONTROL_SCAN;
      end
    endfunction

    function void frame_start();
      frame_state = FRAME_IN;
      frame_bytes.delete();
      control_state = CONTROL_DATA;
    endfunction

    function void frame_append(byte unsigned value);
      if (frame_state != FRAME_IN)
        return;
      frame_bytes.push_back(value);
      if (frame_bytes.size() > max_frame) begin
        count[FRAME_ABORTED]++;
        frame_state = FRAME_DISCARD;
        if (control_state == CONTROL_DATA || control_state == CONTROL_TAIL)
          control_state = CONTROL_SCAN;
      end
    endfunction

    function void frame_end();
      byte_queue data;
      logic [31:0] crc;
      int length;
      control_state = CONTROL_IDLE;
      if (frame_state != FRAME_IN) begin
        frame_state = FRAME_NONE;
        return;
      end
      frame_state = FRAME_NONE;
      length = frame_bytes.size();
      if (length < 5) begin
        count[FRAME_CRC_ERROR]++;
        return;
      end
      data = frame_bytes[0:length - 5];
      crc = crc32(data);
      if ({frame_bytes[length - 1], frame_bytes[length - 2], frame_bytes[length - 3], frame_bytes[length - 4]}
          != crc) begin
        count[FRAME_CRC_ERROR]++;
        return;
      end
      count[FRAME_GOOD]++;
      frames.expect_frame(data);
    endfunction
  endclass

  // Sender of one line: frames, PTM-TC stream, DTUs, retransmission and PHY words
  class wf_sender;
    int line;
    int cw_bytes;
    int cw_per_dtu;
    wf_random rng;
    wf_ptm_encoder encoder;
    wf_frames frames;
    wf_line_model model;
    bit [15:0] next_sid;
    bit [15:0] next_ts;
    wf_transmission retransmissions[$];
    wf_transmission current;
    int cw_index;
    logic [17:0] words[$];
    int uncorr_percent;
    int header_percent;
    int lose_percent;
    int delay_min;
    int delay_max;
    bit clean;
    bit paused;
    bit stop_at_dtu;
    int stop_at_cw;
    int drop_codewords;
    int bend_codeword;
    int transmissions;
    int recover_countdown;
    int forced_mask;
    bit forced_lose;
    int forced_delay;
    int new_dtus;
    int uncorr_sent;
    wf_dtu history[int];
    int restart_at;
    int restart_to;
    bit [15:0] forced_sid;
    bit forced_pause;

    function new(int line_number, int unsigned seed, wf_frames line_frames, wf_line_model line_model);
      line = line_number;
      rng = new(seed);
      encoder = new(seed + 101);
      frames = line_frames;
      model = line_model;
      cw_bytes = 64;
      cw_per_dtu = 4;
      next_sid = 16'(rng.range(0, 65535));
      next_ts = 16'(rng.range(0, 65535));
      cw_index = 0;
      uncorr_percent = 0;
      header_percent = 30;
      lose_percent = 0;
      delay_min = 1;
      delay_max = 3;
      clean = 1;
      paused = 0;
      stop_at_dtu = 0;
      stop_at_cw = -1;
      drop_codewords = 0;
      bend_codeword = 0;
      transmissions = 0;
      recover_countdown = -1;
      forced_mask = 0;
      forced_lose = 0;
      forced_delay = 0;
      new_dtus = 0;
      uncorr_sent = 0;
      restart_at = -1;
      restart_to = 0;
      forced_sid = 0;
      forced_pause = 0;
    endfunction

    function void configure(int k, int q);
      cw_bytes = k;
      cw_per_dtu = q;
    endfunction

    function int payload_bytes();
      return cw_bytes * cw_per_dtu - 4;
    endfunction

    function void queue_frame(int length, int kind);
      encoder.push_frame(frames.make(length, kind));
    endfunction

    function void queue_raw(input byte_queue sent_bytes);
      encoder.push_frame(frames.make_raw(sent_bytes));
    endfunction

    // Force the next new DTU to be sent with these uncorrectable codewords
    function void force_next(int mask, bit lose, int delay);
      forced_mask = mask;
      forced_lose = lose;
      forced_delay = delay;
    endfunction

    // Drop pending retransmissions and stop making errors, for periods the model cannot follow
    function void go_blind();
      retransmissions.delete();
      clean = 1;
      recover_countdown = -1;
      model.go_blind();
    endfunction

    // Send an earlier DTU again, clean, as the next transmission
    function void resend(bit [15:0] sid);
      wf_transmission copy;
      copy = new;
      copy.dtu = history[int'(sid)];
      copy.uncorr_mask = 0;
      copy.due = transmissions;
      retransmissions.push_front(copy);
    endfunction

    function void recover_after(int dtus);
      recover_countdown = dtus;
    endfunction

    function void schedule(wf_transmission entry);
      int index;
      index = retransmissions.size();
      for (int i = 0; i < retransmissions.size(); i++)
        if (retransmissions[i].due > entry.due) begin
          index = i;
          break;
        end
      retransmissions.insert(index, entry);
    endfunction

    function void start_transmission();
      wf_dtu dtu;
      wf_transmission entry;
      wf_transmission copy;
      int mask;
      bit lose;
      int delay;
      if (retransmissions.size() > 0 && retransmissions[0].due <= transmissions) begin
        current = retransmissions.pop_front();
        if (current.dtu.sid == forced_sid && forced_pause) begin
          forced_pause = 0;
          stop_at_dtu = 1;
        end
      end else begin
        if (recover_countdown == 0)
          model.recover(next_sid, encoder.phase(), encoder.stream_control, encoder.last_started_id);
        if (recover_countdown >= 0)
          recover_countdown--;
        if (restart_at >= 0 && int'(next_sid) == restart_at) begin
          next_sid = 16'(restart_to);
          restart_at = -1;
        end
        dtu = new;
        dtu.sid = next_sid;
        history[int'(dtu.sid)] = dtu;
        dtu.ts = next_ts;
        next_sid++;
        next_ts = next_ts + 16'd37;
        encoder.dtu_start = encoder.bytes_out;
        encoder.dtu_length = payload_bytes();
        for (int i = 0; i < payload_bytes(); i++)
          dtu.payload.push_back(encoder.next_byte());
        entry = new;
        entry.dtu = dtu;
        entry.uncorr_mask = 0;
        mask = 0;
        lose = 0;
        delay = rng.range(delay_min, delay_max);
        if (forced_mask != 0) begin
          forced_sid = dtu.sid;
          mask = forced_mask;
          lose = forced_lose;
          delay = forced_delay;
          forced_mask = 0;
        end else if (!clean && rng.chance(uncorr_percent)) begin
          if (cw_per_dtu == 1 || rng.chance(header_percent))
            mask = 1;
          else
            mask = 1 << rng.range(1, cw_per_dtu - 1);
          lose = rng.chance(lose_percent);
        end
        entry.uncorr_mask = mask;
        if (mask != 0) begin
          if (lose)
            model.lost_sid(dtu.sid);
          else begin
            copy = new;
            copy.dtu = dtu;
            copy.uncorr_mask = 0;
            copy.due = transmissions + 1 + delay;
            schedule(copy);
          end
        end
        current = entry;
        new_dtus++;
      end
      transmissions++;
      cw_index = 0;
    endfunction

    // Add one codeword of PHY words; returns 0 while paused
    function bit refill();
      byte_queue bytes;
      bit uncorr;
      int index;
      if (paused)
        return 0;
      if (current == null) begin
        if (stop_at_dtu) begin
          stop_at_dtu = 0;
          paused = 1;
          return 0;
        end
        start_transmission();
      end
      if (stop_at_cw == cw_index) begin
        stop_at_cw = -1;
        paused = 1;
        return 0;
      end
      uncorr = current.uncorr_mask[cw_index];
      for (int i = 0; i < cw_bytes; i++) begin
        index = cw_index * cw_bytes + i;
        case (index)
          0: bytes.push_back(current.dtu.sid[15:8]);
          1: bytes.push_back(current.dtu.sid[7:0]);
          2: bytes.push_back(current.dtu.ts[15:8]);
          3: bytes.push_back(current.dtu.ts[7:0]);
          default: bytes.push_back(current.dtu.payload[index - 4]);
        endcase
        if (uncorr && rng.chance(30))
          bytes[i] = bytes[i] ^ 8'(rng.range(1, 255));
      end
      if (drop_codewords > 0)
        drop_codewords--;
      else if (bend_codeword != 0 && cw_index == 1 && model.locked) begin
        // Send the second codeword of a DTU one word short or one word long. A long one is complete before
        // its extra word shows the fault, and may have ended the DTU.
        if (bend_codeword > 0)
          model.rx_codeword(bytes, uncorr);
        model.misaligned();
        for (int i = 0; i < cw_bytes; i += 2)
          words.push_back({i == 0, uncorr, bytes[i], i + 1 < cw_bytes ? bytes[i + 1] : 8'(rng.next())});
        if (bend_codeword < 0)
          void'(words.pop_back());
        else
          words.push_back({2'b00, 16'(rng.next())});
        bend_codeword = 0;
      end else begin
        model.rx_codeword(bytes, uncorr);
        for (int i = 0; i < cw_bytes; i += 2)
          words.push_back({i == 0, uncorr, bytes[i], i + 1 < cw_bytes ? bytes[i + 1] : 8'(rng.next())});
        if (uncorr)
          uncorr_sent++;
      end
      cw_index++;
      if (cw_index == cw_per_dtu)
        current = null;
      return 1;
    endfunction
  endclass

endpackage
