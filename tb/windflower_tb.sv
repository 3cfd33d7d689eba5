// Windflower-DTU top-level testbench
`timescale 1ns/1ps

module windflower_tb;
  import wf_ref_model::*;

  // chip pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic phy_clk = 1'b0;
  logic phy_valid = 1'b0;
  logic [15:0] phy_data = 16'h0000;
  logic [1:0] phy_line = 2'b00;
  logic phy_cw_start = 1'b0;
  logic phy_uncorr = 1'b0;
  wire out_clk;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [31:0] out_data;
  wire [1:0] out_line;
  wire out_sof;
  wire out_eof;
  wire [1:0] out_bytes;
  logic spi_sclk = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire ana_vbg;
  wire ana_rext;
  wire ana_atest;

  windflower dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .phy_clk(phy_clk),
    .phy_valid(phy_valid),
    .phy_data(phy_data),
    .phy_line(phy_line),
    .phy_cw_start(phy_cw_start),
    .phy_uncorr(phy_uncorr),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_line(out_line),
    .out_sof(out_sof),
    .out_eof(out_eof),
    .out_bytes(out_bytes),
    .spi_sclk(spi_sclk),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .ana_vbg(ana_vbg),
    .ana_rext(ana_rext),
    .ana_atest(ana_atest)
  );

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_RESET_CONTROL = 8'h01;
  localparam logic [7:0] REG_CHIP_STATUS = 8'h02;
  localparam logic [7:0] REG_PHY_DROPPED = 8'h03;
  localparam logic [7:0] REG_LINE_DROPPED = 8'h04;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h05;
  localparam logic [7:0] REG_BIST_STATUS = 8'h06;
  localparam logic [7:0] REG_ANA_CONTROL = 8'h07;
  localparam logic [7:0] REG_ANA_STATUS = 8'h08;
  localparam logic [7:0] REG_PARAMS = 8'h09;
  localparam logic [7:0] REG_REVISION = 8'h0A;
  localparam int CONFIG = 0;
  localparam int MAX_DELAY = 1;
  localparam int MAX_FRAME = 2;
  localparam int STATUS = 3;
  localparam int LAST_TS = 4;
  localparam logic [31:0] CHIP_ID = 32'h5746_4454;
  localparam logic [31:0] REVISION = 32'h0000_1100;

  // Register map as the interface document's register map gives it. A line register's address is its offset
  // from the line's base, and fields holds the bits that the document lists.
  typedef struct {
    logic [7:0] address;
    string name;
    string access;
    logic [31:0] fields;
    logic [31:0] reset;
  } register_entry;

  register_entry chip_registers[$];
  register_entry line_registers[$];

  function automatic register_entry document_entry(logic [7:0] address, string name, string access,
                                                   logic [31:0] fields, logic [31:0] reset);
    register_entry entry;
    entry.address = address;
    entry.name = name;
    entry.access = access;
    entry.fields = fields;
    entry.reset = reset;
    return entry;
  endfunction

  // PARAMS follows the size that the design reports, by the document's formula.
  function automatic void document_registers(int slots);
    chip_registers.delete();
    line_registers.delete();
    chip_registers.push_back(document_entry(8'h00, "ID", "RO", '1, CHIP_ID));
    chip_registers.push_back(document_entry(8'h01, "RESET_CONTROL", "RW", 32'h0000_003F, 32'h0));
    chip_registers.push_back(document_entry(8'h02, "CHIP_STATUS", "RO", 32'h0000_01FF, 32'h0));
    chip_registers.push_back(document_entry(8'h03, "PHY_DROPPED", "RO", '1, 32'h0));
    chip_registers.push_back(document_entry(8'h04, "LINE_DROPPED", "RO", '1, 32'h0));
    chip_registers.push_back(document_entry(8'h05, "BIST_CONTROL", "WO", 32'h0000_0001, 32'h0));
    chip_registers.push_back(document_entry(8'h06, "BIST_STATUS", "RO", 32'h0FFF_0007, 32'h0));
    chip_registers.push_back(document_entry(8'h07, "ANA_CONTROL", "RW", 32'h0000_00FF, 32'h0000_0020));
    chip_registers.push_back(document_entry(8'h08, "ANA_STATUS", "RO", 32'h0001_03FF, 32'h0));
    chip_registers.push_back(document_entry(8'h09, "PARAMS", "RO", 32'h0000_FF7F,
                                            {16'h0, 8'(1024 / slots), 1'b0, 7'(slots)}));
    chip_registers.push_back(document_entry(8'h0A, "REVISION", "RO", 32'h0000_FFFF, REVISION));
    line_registers.push_back(document_entry(8'h0, "CONFIG", "RW", 32'h0001_1FFF, 32'h0000_0440));
    line_registers.push_back(document_entry(8'h1, "MAX_DELAY", "RW", 32'h0000_FFFF, 32'h0000_0400));
    line_registers.push_back(document_entry(8'h2, "MAX_FRAME", "RW", 32'h0000_0FFF, 32'd1526));
    line_registers.push_back(document_entry(8'h3, "STATUS", "RO", 32'hFFFF_7F07, 32'h0));
    line_registers.push_back(document_entry(8'h4, "LAST_TS", "RO", 32'h0000_FFFF, 32'h0));
    line_registers.push_back(document_entry(8'h6, "DTU_GOOD", "RO", '1, 32'h0));
    line_registers.push_back(document_entry(8'h7, "DTU_UNCORR", "RO", '1, 32'h0));
    line_registers.push_back(document_entry(8'h8, "DTU_DUPLICATE", "RO", '1, 32'h0));
    line_registers.push_back(document_entry(8'h9, "DTU_REJECTED", "RO", '1, 32'h0));
    line_registers.push_back(document_entry(8'hA, "DTU_HUNT", "RO", '1, 32'h0));
    line_registers.push_back(document_entry(8'hB, "SID_SKIPPED", "RO", '1, 32'h0));
    line_registers.push_back(document_entry(8'hC, "DTU_DISCARDED", "RO", '1, 32'h0));
    line_registers.push_back(document_entry(8'hD, "FRAME_GOOD", "RO", '1, 32'h0));
    line_registers.push_back(document_entry(8'hE, "FRAME_CRC_ERROR", "RO", '1, 32'h0));
    line_registers.push_back(document_entry(8'hF, "FRAME_ABORTED", "RO", '1, 32'h0));
  endfunction

  // run state
  real core_period = 8.51;
  bit core_hold = 1'b0;
  real phy_half = 5.0;
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  real watchdog_ns = 2_000_000.0;
  bit checks_on = 1'b0;
  int nslots = 32;
  int slot_words = 32;
  wf_random rng;
  wf_frames frames[4];
  wf_line_model models[4];
  wf_sender senders[4];
  int reported[4];
  string counter_names[16];

  // generate clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    forever begin
      #(core_period / 2.0);
      if (!core_hold || clk_core)
        clk_core = ~clk_core;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(phy_half);
      phy_clk = ~phy_clk;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void collect();
    for (int l = 0; l < 4; l++)
      if (frames[l] != null)
        while (reported[l] < frames[l].messages.size()) begin
          fail(frames[l].messages[reported[l]]);
          reported[l]++;
        end
  endfunction

  task automatic finish_bench();
    collect();
    $display("%0.1f ns: %s finished with %0d errors", $realtime, test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // stop a run that hangs
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
      if (errors > 40) begin
        fail("too many errors");
        finish_bench();
      end
    end
  end

  // PHY driver
  bit traffic_on = 1'b0;
  bit line_active[4];
  int valid_percent = 100;
  int burst_max = 3;
  int burst_left = 0;
  int drive_line = 0;
  logic [19:0] raw_words[$];
  bit measure_input = 1'b0;
  longint phy_cycles = 0;
  longint phy_words = 0;
  longint words_sent = 0;

  function automatic bit has_word(int l);
    if (senders[l] == null)
      return 0;
    if (!line_active[l])
      return 0;
    while (senders[l].words.size() == 0)
      if (!senders[l].refill())
        return 0;
    return 1;
  endfunction

  always @(negedge phy_clk) begin
    logic [17:0] word;
    int choices[$];
    bit found;
    phy_valid = 1'b0;
    phy_cw_start = 1'b0;
    phy_uncorr = 1'b0;
    choices.delete();
    if (rng != null) begin
      if (raw_words.size() > 0) begin
        {phy_line, phy_cw_start, phy_uncorr, phy_data} = raw_words.pop_front();
        phy_valid = 1'b1;
      end else if (traffic_on && rng.chance(valid_percent)) begin
        found = 0;
        if (burst_left > 0 && has_word(drive_line)) begin
          burst_left--;
          found = 1;
        end else begin
          for (int l = 0; l < 4; l++)
            if (has_word(l))
              choices.push_back(l);
          if (choices.size() > 0) begin
            drive_line = choices[rng.range(0, choices.size() - 1)];
            burst_left = rng.range(0, burst_max);
            found = 1;
          end
        end
        if (found) begin
          word = senders[drive_line].words.pop_front();
          phy_line = 2'(drive_line);
          {phy_cw_start, phy_uncorr, phy_data} = word;
          phy_valid = 1'b1;
        end
      end
      if (phy_valid)
        words_sent++;
    end
  end

  // count input cycles from the first word in the window
  always @(posedge phy_clk) begin
    if (measure_input && (phy_cycles > 0 || phy_valid)) begin
      phy_cycles++;
      if (phy_valid)
        phy_words++;
    end
  end

  // frame supply
  bit feed[4];
  int length_min = 40;
  int length_max = 1522;
  int short_percent = 30;
  int bad_percent = 0;
  int feed_depth = 2;

  always @(posedge phy_clk) begin
    int length;
    for (int l = 0; l < 4; l++)
      if (feed[l] && senders[l] != null)
        if (senders[l].encoder.pending.size() < feed_depth) begin
          length = rng.chance(short_percent) ? rng.range(length_min, 128) : rng.range(length_min, length_max);
          senders[l].queue_frame(length, rng.chance(bad_percent) ? KIND_BAD_CRC : KIND_GOOD);
        end
  end

  // output receiver
  int ready_mode = 0;
  int ready_percent = 50;
  bit ready_state = 1'b1;
  int ready_run = 0;
  logic [38:0] sample = '0;
  logic [38:0] last_sample = '0;
  bit last_ready = 1'b0;
  bit forbid_valid = 1'b0;
  bit output_reset = 1'b0;
  bit rx_in_frame = 1'b0;
  int rx_line = 0;
  byte_queue rx_bytes;
  longint out_words = 0;
  longint frames_out = 0;
  bit rate_window = 1'b0;
  longint rate_words = 0;
  longint rate_edges = 0;
  int rate_target[4];
  int window_frames = 0;
  int window_line = 0;
  realtime last_rise = 0.0;
  realtime change_first = 0.0;
  realtime change_last = 0.0;
  bit changed = 1'b0;
  realtime out_period = 0.0;

  always @(posedge out_clk) begin
    if (checks_on && last_rise > 0.0 && out_period == 0.0) begin
      out_period = $realtime - last_rise;
      if (out_period < 2.0 * core_period - 0.01 || out_period > 2.0 * core_period + 0.01)
        fail($sformatf("out_clk period %0.3f ns is not twice clk_core", out_period));
    end
    last_rise = $realtime;
  end

  // Record when out_* change, so that each change can be matched to an out_clk rise
  always @(out_valid, out_data, out_line, out_sof, out_eof, out_bytes) begin
    if (checks_on) begin
      if (!changed)
        change_first = $realtime;
      change_last = $realtime;
      changed = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (checks_on && forbid_valid && out_valid !== 1'b0)
      fail("out_valid is not low while the scheduler or chip is in reset");
  end

  function automatic bit decide_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return 1'b0;
      2: return rng.chance(ready_percent);
      4: return rx_in_frame;
      default: begin
        if (ready_run == 0) begin
          ready_state = !ready_state;
          ready_run = ready_state ? rng.range(1, 40) : rng.range(1, 160);
        end
        ready_run--;
        return ready_state;
      end
    endcase
  endfunction

  // Check the round robin inside an output window. Each line's oldest frame is known to wait there,
  // so from the third frame on no such line may be passed over; the second may be a prefetch.
  function automatic void check_round_robin(int line);
    window_frames++;
    if (window_frames >= 3)
      for (int step = 1; step < 4; step++) begin
        if ((window_line + step) % 4 == line)
          break;
        if (frames[(window_line + step) % 4].last_seen < rate_target[(window_line + step) % 4])
          fail($sformatf("round robin passed over line %0d from line %0d to line %0d", (window_line + step) % 4,
                         window_line, line));
      end
    window_line = line;
  endfunction

  function automatic void take_word(logic [31:0] data, logic [1:0] line, bit sof, bit eof, logic [1:0] bytes);
    int count;
    out_words++;
    if (sof) begin
      if (rx_in_frame)
        frames[rx_line].check_cut(rx_bytes, int'($realtime));
      rx_in_frame = 1'b1;
      rx_line = int'(line);
      rx_bytes.delete();
    end else if (!rx_in_frame) begin
      fail("a word without out_sof arrived outside a frame");
      return;
    end
    if (sof && rate_window)
      check_round_robin(int'(line));
    if (int'(line) != rx_line)
      fail($sformatf("out_line changed from %0d to %0d within a frame", rx_line, line));
    if (!eof && bytes != 2'd0)
      fail("out_bytes is not 0 on a word that is not the last of its frame");
    count = eof ? (bytes == 2'd0 ? 4 : int'(bytes)) : 4;
    for (int i = 0; i < count; i++)
      rx_bytes.push_back(data[31 - 8 * i -: 8]);
    if (rx_bytes.size() > 2048)
      fail("a frame longer than 2,048 bytes is being sent");
    if (eof) begin
      frames[rx_line].check(rx_bytes, int'($realtime));
      rx_in_frame = 1'b0;
      frames_out++;
    end
    collect();
  endfunction

  // Take out_* half an out_clk cycle before the rise on which they are transferred: they change only
  // just after a rise, and sampling at the rise itself would race with the chip's own edge
  always @(negedge out_clk) begin
    bit ready;
    bit done;
    sample = {out_valid, out_data, out_line, out_sof, out_eof, out_bytes};
    // A reset asserts at once, so it may change out_* at any edge and withdraw a word not yet taken
    if (checks_on && rng != null && !output_reset) begin
      if (changed && (change_first != last_rise || change_last != last_rise))
        fail($sformatf("out_* changed at %0.2f ns, not at the out_clk rise at %0.2f ns", change_first, last_rise));
      if (last_sample[38] && !last_ready && sample !== last_sample)
        fail("out_* changed while out_valid was high and out_ready low");
      if ($isunknown(sample[38]) || (sample[38] && $isunknown(sample)))
        fail("out_* unknown");
    end
    changed = 1'b0;
    ready = rng != null ? decide_ready() : 1'b0;
    out_ready = ready;
    if (checks_on && sample[38] && ready)
      take_word(sample[37:6], sample[5:4], sample[3], sample[2], sample[1:0]);
    if (rate_window) begin
      rate_edges++;
      if (sample[38] && ready)
        rate_words++;
      done = !rx_in_frame;
      for (int l = 0; l < 4; l++)
        if (frames[l].last_seen < rate_target[l])
          done = 0;
      if (done)
        rate_window = 1'b0;
    end
    last_sample = sample;
    last_ready = ready;
  end

  // SPI master, mode 0, 50 ns clock during transfers
  int spi_stop_edge = -1;
  bit spi_tail[$];
  semaphore spi_lock = new(1);

  task automatic spi_transfer(input logic [7:0] command, input logic [7:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, input int cut_edges);
    logic [55:0] bits;
    int total;
    bit read;
    // Take the bus, because register checks of idle lines run beside traffic on the others
    spi_lock.get(1);
    read = command == 8'h03;
    total = read ? 56 : 48;
    bits = read ? {command, address, 40'h0} : {command, address, write_data, 8'h00};
    read_data = 32'h0;
    spi_csn = 1'b0;
    for (int i = 0; i < total; i++) begin
      if (cut_edges > 0 && i == cut_edges)
        break;
      spi_mosi = bits[55 - i];
      #25;
      if (i == spi_stop_edge)
        #3000;
      if (read && i >= 24)
        read_data[55 - i] = spi_miso;
      else if (checks_on && i > 0 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is not 0 before edge %0d outside the read data phase", i + 1));
      spi_sclk = 1'b1;
      #25;
      spi_sclk = 1'b0;
    end

    // clock the tail bits after a complete transfer
    if (cut_edges == 0)
      foreach (spi_tail[i]) begin
        spi_mosi = spi_tail[i];
        #25;
        if (checks_on && spi_miso !== 1'b0)
          fail($sformatf("spi_miso is not 0 before edge %0d, after the last bit", total + i + 1));
        spi_sclk = 1'b1;
        #25;
        spi_sclk = 1'b0;
      end
    spi_tail.delete();
    #25;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #50;
    if (checks_on && spi_miso !== 1'b0)
      fail("spi_miso is not 0 after spi_csn rose");
    #50;
    spi_lock.put(1);
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_transfer(8'h02, address, value, unused, 0);
  endtask

  // Write a register that puts the scheduler into reset, allowing out_* to change at once
  task automatic spi_write_reset(input logic [7:0] address, input logic [31:0] value);
    output_reset = 1'b1;
    spi_write(address, value);
    #300;
    output_reset = 1'b0;
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [31:0] value);
    spi_transfer(8'h03, address, 32'h0, value, 0);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, address, value, expected));
  endtask

  function automatic logic [7:0] line_reg(int l, int offset);
    return 8'(16 * (l + 1) + offset);
  endfunction

  function automatic logic [31:0] config_value(int k, int q, bit enable);
    return {15'h0, enable, 3'h0, 5'(q), 8'(k)};
  endfunction

  // DTU sizes that fit a slot of W words: lines 1 and 3 use odd codewords. Runs that do not test the slot size
  // plan for half a slot, which halves the time of each round of DTUs.
  bit half_slot_dtus = 1'b0;

  task automatic dtu_plan(input int l, output int k, output int q);
    int limit;
    limit = 8 * slot_words + 4;
    if (half_slot_dtus)
      limit = limit / 2;
    case (l)
      0: begin
        q = 4;
        k = limit / 4;
      end
      1: begin
        q = 1;
        k = limit;
      end
      2: begin
        q = 2;
        k = limit / 2;
      end
      default: begin
        q = 3;
        k = limit / 3;
      end
    endcase
    if (k > 255)
      k = 255;
    if ((l == 1 || l == 3) && k % 2 == 0)
      k--;
  endtask

  // DTU sizes whose payload takes an odd number of 64-bit words, the most that a slot holds
  task automatic odd_words_plan(output int k, output int q);
    k = 0;
    q = 0;
    for (int words = slot_words; words > 2 && k == 0; words--)
      if (words % 2 == 1)
        for (int count = 2; count <= 16 && k == 0; count++)
          if ((8 * words + 1) % count == 0 && (8 * words + 1) / count >= 4 && (8 * words + 1) / count <= 255) begin
            q = count;
            k = (8 * words + 1) / count;
          end
  endtask

  // codeword size for two codewords per DTU that fill a slot
  function automatic int large_k();
    return 4 * slot_words + 2 > 255 ? 255 : 4 * slot_words + 2;
  endfunction

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // Wait until one line has sent this many more new DTUs
  task automatic wait_line_dtus(input int l, input int count);
    int target;
    target = senders[l].new_dtus + count;
    while (senders[l].new_dtus < target)
      #200;
  endtask

  // Stop clk_core, send more words than the CDC FIFO holds to a disabled line, then restart the clock.
  // Exactly 16 words must be kept and the rest dropped at the FIFO. At most 15 words are sent beyond the
  // 16, because the PHY side keeps its drop count in four bits, which the stopped core cannot follow.
  task automatic fill_cdc_fifo(input int words);
    logic [31:0] line_before;
    logic [31:0] phy_before;
    spi_read(REG_LINE_DROPPED, line_before);
    spi_read(REG_PHY_DROPPED, phy_before);
    wait_ns(500.0);
    core_hold = 1'b1;
    wait_ns(50.0);
    $display("%0.1f ns: clk_core stopped, %0d words into the CDC FIFO", $realtime, words);
    for (int i = 0; i < words; i++)
      raw_words.push_back({2'(i % 4), 1'b1, 1'b0, 16'(16'hC000 + i)});
    wait_ns(10.0 * words + 100.0);
    core_hold = 1'b0;
    wait_ns(500.0);
    expect_read(REG_LINE_DROPPED, line_before + 32'd16, "LINE_DROPPED after a full CDC FIFO");
    expect_read(REG_PHY_DROPPED, phy_before + 32'(words - 16), "PHY_DROPPED after a full CDC FIFO");
  endtask

  // reset the chip and build the models
  task automatic bench_start(input bit early_access);
    logic [31:0] value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    counter_names = '{"", "", "", "", "", "", "DTU_GOOD", "DTU_UNCORR", "DTU_DUPLICATE", "DTU_REJECTED",
                      "DTU_HUNT", "SID_SKIPPED", "DTU_DISCARDED", "FRAME_GOOD", "FRAME_CRC_ERROR",
                      "FRAME_ABORTED"};
    $display("%0.1f ns: run %s, seed %0d, clk_core %0.3f ns", $realtime, test_name, seed, core_period);
    rng = new(seed);
    rst_n = 1'b0;
    for (int l = 0; l < 4; l++) begin
      line_active[l] = 0;
      feed[l] = 0;
      reported[l] = 0;
      rate_target[l] = 0;
    end
    if (early_access) begin
      #120;
      checks_on = 1'b1;
      forbid_valid = 1'b1;
      expect_read(REG_ID, 32'hFFFF_FFFF, "read while rst_n is low");
      spi_write(REG_ANA_CONTROL, 32'h0000_0001);
      forbid_valid = 1'b0;
      fork
        begin
          #3;
          rst_n = 1'b1;
        end
        expect_read(REG_ID, CHIP_ID, "read started as rst_n rises");
      join
      expect_read(REG_ANA_CONTROL, 32'h0000_0020, "write while rst_n was low is ignored");
    end else begin
      #200;
      rst_n = 1'b1;
      #100;
      checks_on = 1'b1;
    end
    spi_read(REG_PARAMS, value);
    nslots = int'(value[6:0]);
    slot_words = int'(value[15:8]);
    $display("%0.1f ns: PARAMS reads %0d slots of %0d words", $realtime, nslots, slot_words);
    // The mutant runs read the RTL without an extra bench's define, so there the design keeps its own
    // size while the bench was built for another. The size that PARAMS reports is the one tested.
`ifdef WF_NSLOTS
    if (nslots != `WF_NSLOTS)
      $display("%0.1f ns: note: built for %0d slots, the design has %0d, which this run tests", $realtime, `WF_NSLOTS, nslots);
`endif
    if (nslots < 16 || nslots > 64 || slot_words != 1024 / nslots) begin
      fail($sformatf("PARAMS 0x%08x is not a valid size", value));
      nslots = 32;
      slot_words = 32;
    end
    for (int l = 0; l < 4; l++) begin
      frames[l] = new(l, seed * 977 + 13 * l + 1);
      models[l] = new(l, nslots, frames[l]);
      senders[l] = new(l, seed * 7919 + 101 * l + 5, frames[l], models[l]);
    end
  endtask

  task automatic setup_line(input int l, input int k, input int q);
    models[l].configure(k, q, 1526);
    models[l].enabled = 1;
    senders[l].configure(k, q);
    spi_write(line_reg(l, CONFIG), config_value(k, q, 1));
    line_active[l] = 1;
    $display("%0.1f ns: line %0d enabled, K %0d, Q %0d, payload %0d bytes", $realtime, l, k, q, (k * q) - 4);
  endtask

  task automatic setup_planned_line(input int l);
    int k;
    int q;
    dtu_plan(l, k, q);
    setup_line(l, k, q);
  endtask

  // Send DTUs whose payload is a few bytes over a slot, which are rejected without a request,
  // then return the line to its sizes; the line must be stopped
  task automatic send_oversize(input int l);
    int k;
    int q;
    int old_k;
    int old_q;
    logic [31:0] value;
    logic [31:0] rejected;
    k = 0;
    q = 0;
    for (int total = 8 * slot_words + 5; total < 8 * slot_words + 60 && k == 0; total++)
      for (int count = 2; count <= 16 && k == 0; count++)
        if (total % count == 0 && total / count >= 4 && total / count <= 255) begin
          q = count;
          k = total / count;
        end
    old_k = senders[l].cw_bytes;
    old_q = senders[l].cw_per_dtu;
    $display("%0.1f ns: line %0d sends DTUs of %0d payload bytes into slots of %0d", $realtime, l, k * q - 4,
             8 * slot_words);
    spi_read(line_reg(l, 9), rejected);
    spi_write(line_reg(l, CONFIG), config_value(k, q, 1));
    models[l].configure(k, q, models[l].max_frame);
    models[l].hunt(1);
    senders[l].configure(k, q);
    senders[l].queue_frame(300, KIND_GOOD);
    line_active[l] = 1;
    wait_dtus(8);
    drain_lines(1);
    spi_read(line_reg(l, 9), value);
    if (value - rejected < 4)
      fail($sformatf("line %0d DTU_REJECTED grew by %0d with DTUs larger than a slot", l, value - rejected));
    spi_write(line_reg(l, CONFIG), config_value(old_k, old_q, 1));
    models[l].configure(old_k, old_q, models[l].max_frame);
    models[l].hunt(1);
    senders[l].configure(old_k, old_q);
  endtask

  // Stop a line at a DTU boundary, give it new sizes and start it again
  task automatic resize_line(input int l, input int k, input int q);
    if (!senders[l].paused)
      senders[l].stop_at_dtu = 1;
    while (!senders[l].paused || senders[l].words.size() > 0)
      #100;
    wait_ns(500.0);
    spi_write(line_reg(l, CONFIG), config_value(k, q, 1));
    models[l].configure(k, q, models[l].max_frame);
    models[l].hunt(1);
    senders[l].configure(k, q);
    $display("%0.1f ns: line %0d K %0d, Q %0d, payload %0d bytes", $realtime, l, k, q, k * q - 4);
    senders[l].paused = 0;
  endtask

  // Wait until every active line has sent this many more new DTUs
  task automatic wait_dtus(input int count);
    int target[4];
    bit done;
    for (int l = 0; l < 4; l++)
      target[l] = senders[l].new_dtus + count;
    done = 0;
    while (!done) begin
      #200;
      done = 1;
      for (int l = 0; l < 4; l++)
        if (line_active[l] && !senders[l].paused && senders[l].new_dtus < target[l])
          done = 0;
    end
  endtask

  // Stop a line after its next retransmission until a full reorder table has drained, because
  // the model releases held DTUs at once while the extractor needs about 20 cycles for each
  task automatic hold_after_resend(input int l);
    senders[l].forced_pause = 1;
    while (!senders[l].paused)
      #200;
    wait_ns(nslots * 400.0);
    senders[l].paused = 0;
  endtask

  // Stop a line once its DTUs are released, lose the next header and resend it after count new DTUs,
  // which take consecutive slots from 0 behind the gap. Then check the time stamp of the last DTU
  // released, which came from slot count - 1, and that every slot was freed.
  task automatic hold_behind_gap(input int l, input int count);
    logic [31:0] value;
    senders[l].stop_at_dtu = 1;
    while (!senders[l].paused || senders[l].words.size() > 0)
      #200;
    wait_ns(5000.0);
    $display("%0.1f ns: line %0d holds %0d DTUs behind a lost header", $realtime, l, count);
    senders[l].force_next(1, 0, count);
    senders[l].forced_pause = 1;
    senders[l].paused = 0;
    while (!senders[l].paused || senders[l].words.size() > 0)
      #200;
    value = 32'hFFFF_FFFF;
    for (int attempt = 0; attempt < 40 && value[14:8] != 7'd0; attempt++)
      spi_read(line_reg(l, STATUS), value);
    if (value[14:8] != 7'(models[l].slots_used()))
      fail($sformatf("line %0d STATUS 0x%08x shows %0d slots in use after the held DTUs left", l, value,
                     value[14:8]));
    expect_read(line_reg(l, LAST_TS), {16'h0, models[l].last_ts}, $sformatf("line %0d LAST_TS from slot %0d", l,
                count - 1));
    senders[l].paused = 0;
  endtask

  // Leave one DTU held alone in a given slot behind a SID lost for good, and check that it is released
  // once it has waited MAX_DELAY. The slots below it are filled behind a late retransmission first and
  // freed when it arrives.
  task automatic expire_alone(input int l, input int slot);
    logic [31:0] skipped;
    logic [31:0] value;
    int start;
    int delay_ticks;
    delay_ticks = 300;
    spi_write(line_reg(l, MAX_DELAY), delay_ticks);
    spi_read(line_reg(l, 11), skipped);
    senders[l].stop_at_dtu = 1;
    while (!senders[l].paused || senders[l].words.size() > 0)
      #200;
    wait_ns(5000.0);
    $display("%0.1f ns: line %0d holds a DTU alone in slot %0d behind a lost SID", $realtime, l, slot);

    // delay the first DTU, fill the slots below with the next ones, lose one and send one more
    start = senders[l].new_dtus;
    senders[l].force_next(1, 0, slot + 2);
    senders[l].paused = 0;
    while (senders[l].new_dtus < start + slot + 1)
      #100;
    senders[l].force_next(1, 1, 0);
    while (senders[l].new_dtus < start + slot + 3 || senders[l].retransmissions.size() > 0)
      #100;
    senders[l].stop_at_dtu = 1;
    while (!senders[l].paused || senders[l].words.size() > 0)
      #200;

    // wait for the deadline and check the skip
    wait_ns(delay_ticks * 16 * core_period + 5000.0);
    expect_read(line_reg(l, 11), skipped + 32'd1, $sformatf("line %0d SID_SKIPPED after a DTU waited in slot %0d", l,
                slot));
    value = 32'hFFFF_FFFF;
    for (int attempt = 0; attempt < 20 && value[14:8] != 7'd0; attempt++)
      spi_read(line_reg(l, STATUS), value);
    if (value[14:8] != 7'(models[l].slots_used()))
      fail($sformatf("line %0d STATUS 0x%08x after the lone DTU expired", l, value));
    spi_write(line_reg(l, MAX_DELAY), 32'h0000_0400);
    senders[l].paused = 0;
  endtask

  // Resize a line, let it lock, and make its sender leave out one SID for good and send the next 200 DTUs back
  // to back. The table fills once behind the gap, and every DTU after the skip must find a slot, down to the
  // smallest DTU.
  task automatic refill_after_skip(input int l, input int k, input int q);
    logic [31:0] rejected;
    logic [31:0] skipped;
    logic [31:0] value;
    resize_line(l, k, q);
    wait_line_dtus(l, 20);
    spi_read(line_reg(l, 9), rejected);
    spi_read(line_reg(l, 11), skipped);
    $display("%0.1f ns: line %0d never sends SID 0x%04x and sends the next 200 DTUs back to back", $realtime, l,
             senders[l].next_sid);
    senders[l].restart_at = int'(senders[l].next_sid);
    senders[l].restart_to = int'(senders[l].next_sid + 16'd1);
    wait_line_dtus(l, 200);
    spi_read(line_reg(l, 9), value);
    rejected = value - rejected;
    spi_read(line_reg(l, 11), value);
    skipped = value - skipped;
    $display("%0.1f ns: line %0d K %0d, Q %0d: DTU_REJECTED grew by %0d, SID_SKIPPED by %0d", $realtime, l, k, q,
             rejected, skipped);
    if (rejected != 0)
      fail($sformatf("line %0d K %0d, Q %0d: DTU_REJECTED grew by %0d after one lost SID", l, k, q, rejected));
    if (skipped != 1)
      fail($sformatf("line %0d K %0d, Q %0d: SID_SKIPPED grew by %0d after one lost SID", l, k, q, skipped));
  endtask

  // Make a line's sender leave out a run of consecutive SIDs for good and then send the next DTUs back to back.
  // The table fills behind the run to its skip level, the run is skipped, and every DTU after it must still find
  // a slot: DTU_REJECTED must not grow, SID_SKIPPED must grow by the run's length, and the scoreboard checks every
  // frame carried by the DTUs after it.
  task automatic skip_run(input int l, input int missing, input int follow);
    logic [31:0] rejected;
    logic [31:0] skipped;
    logic [31:0] value;
    spi_read(line_reg(l, 9), rejected);
    spi_read(line_reg(l, 11), skipped);
    $display("%0.1f ns: line %0d never sends SIDs 0x%04x to 0x%04x and sends the next %0d DTUs back to back",
             $realtime, l, senders[l].next_sid, 16'(senders[l].next_sid + 16'(missing - 1)), follow);
    senders[l].restart_at = int'(senders[l].next_sid);
    senders[l].restart_to = int'(senders[l].next_sid + 16'(missing));
    wait_line_dtus(l, follow);
    spi_read(line_reg(l, 9), value);
    rejected = value - rejected;
    spi_read(line_reg(l, 11), value);
    skipped = value - skipped;
    $display("%0.1f ns: line %0d, %0d SIDs missing: DTU_REJECTED grew by %0d, SID_SKIPPED by %0d", $realtime, l,
             missing, rejected, skipped);
    if (rejected != 0)
      fail($sformatf("line %0d K %0d, Q %0d: DTU_REJECTED grew by %0d after %0d missing SIDs", l,
                     senders[l].cw_bytes, senders[l].cw_per_dtu, rejected, missing));
    if (skipped != 32'(missing))
      fail($sformatf("line %0d K %0d, Q %0d: SID_SKIPPED grew by %0d after %0d missing SIDs", l,
                     senders[l].cw_bytes, senders[l].cw_per_dtu, skipped, missing));
  endtask

  // Stop a line's sender at a DTU boundary and wait until its table is empty. A resize relocks the line, which
  // discards held DTUs, and after a long skip the extractor can still have a full table of them to read.
  task automatic drain_table(input int l);
    logic [31:0] value;
    senders[l].stop_at_dtu = 1;
    while (!senders[l].paused || senders[l].words.size() > 0)
      #100;
    value = 32'hFFFF_FFFF;
    for (int attempt = 0; attempt < 100 && value[14:8] != 7'd0; attempt++)
      spi_read(line_reg(l, STATUS), value);
    if (value[14:8] != 7'd0)
      fail($sformatf("line %0d STATUS 0x%08x: the table did not drain after the sender stopped", l, value));
  endtask

  // Runs of 2 to NSLOTS missing SIDs on one line at full rate, at DTU sizes on both sides of every spare-slot
  // step (payload 0 to 96 bytes, Q 1 to 4). Each size takes three runs: one of NSLOTS SIDs and two whose lengths
  // step through 2 to NSLOTS - 1, so that the sizes together cover every length at 16 slots. The first size is
  // the one of a known failure: K 12, Q 1, 78 DTUs to lock and release, 8 SIDs missing and 200 DTUs after.
  task automatic run_skip_runs(input int l);
    int sizes[17][2] = '{'{4, 1}, '{5, 1}, '{6, 1}, '{8, 1}, '{9, 1}, '{10, 1}, '{5, 2}, '{4, 3}, '{22, 1},
                         '{23, 1}, '{6, 4}, '{28, 1}, '{44, 1}, '{13, 4}, '{52, 1}, '{25, 4}, '{100, 1}};
    int step;
    int payload;
    bit active[4];
    $display("%0.1f ns: line %0d alone at full rate loses runs of SIDs", $realtime, l);
    for (int other = 0; other < 4; other++) begin
      active[other] = line_active[other];
      if (other != l)
        line_active[other] = 0;
    end
    resize_line(l, 12, 1);
    wait_line_dtus(l, 78);
    skip_run(l, 8, 200);
    step = 0;
    foreach (sizes[j]) begin
      payload = sizes[j][0] * sizes[j][1] - 4;
      if (payload <= 8 * slot_words) begin
        drain_table(l);
        resize_line(l, sizes[j][0], sizes[j][1]);
        wait_line_dtus(l, 20);
        skip_run(l, nslots, nslots + 24);
        for (int c = 0; c < 2; c++) begin
          skip_run(l, 2 + step % (nslots - 2), nslots + 24);
          step += nslots > 16 ? 7 : 1;
        end
      end
    end
    for (int other = 0; other < 4; other++)
      line_active[other] = active[other];
  endtask

  // Wait until a line has no retransmission pending
  task automatic quiet_line(input int l);
    while (senders[l].retransmissions.size() > 0)
      #100;
  endtask

  task automatic start_errors(input int l, input int percent);
    senders[l].uncorr_percent = percent;
    senders[l].clean = percent == 0;
  endtask

  // Finish every frame in flight, send a few idle DTUs and stop the lines
  task automatic drain_lines(input int extra_dtus);
    bit busy;
    int target[4];
    for (int l = 0; l < 4; l++)
      feed[l] = 0;
    busy = 1;
    while (busy) begin
      #200;
      busy = 0;
      for (int l = 0; l < 4; l++)
        if (line_active[l] && senders[l].encoder.busy())
          busy = 1;
    end
    for (int l = 0; l < 4; l++) begin
      target[l] = senders[l].new_dtus + extra_dtus;
      senders[l].clean = 1;
    end
    busy = 1;
    while (busy) begin
      #100;
      busy = 0;
      for (int l = 0; l < 4; l++)
        if (line_active[l]) begin
          busy = 1;
          if (senders[l].new_dtus >= target[l] && senders[l].retransmissions.size() == 0 && !senders[l].paused)
            senders[l].stop_at_dtu = 1;
          if (senders[l].paused && senders[l].words.size() == 0) begin
            line_active[l] = 0;
            senders[l].paused = 0;
            senders[l].stop_at_dtu = 0;
            measure_input = 0;
          end
        end
    end
  endtask

  // Stop every active line at a DTU boundary and wait for its frames
  task automatic pause_lines();
    bit busy;
    for (int l = 0; l < 4; l++)
      if (line_active[l])
        senders[l].stop_at_dtu = 1;
    busy = 1;
    while (busy) begin
      #200;
      busy = 0;
      for (int l = 0; l < 4; l++)
        if (line_active[l] && (!senders[l].paused || senders[l].words.size() > 0))
          busy = 1;
    end
    wait_delivered(100_000.0);
  endtask

  task automatic wait_delivered(input real timeout);
    real start;
    bit pending;
    start = $realtime;
    pending = 1;
    while (pending && $realtime - start < timeout) begin
      #500;
      pending = rx_in_frame;
      for (int l = 0; l < 4; l++)
        if (frames[l] != null)
          if (frames[l].must.size() > 0)
            pending = 1;
    end
    for (int l = 0; l < 4; l++)
      if (frames[l] != null)
        if (frames[l].must.size() > 0)
          fail($sformatf("line %0d: %0d frames never arrived, first id %0d", l, frames[l].must.size(),
                       frames[l].must[0]));
    if (rx_in_frame)
      fail($sformatf("a frame of line %0d stopped after %0d bytes", rx_line, rx_bytes.size()));
    #500;
    collect();
  endtask

  task automatic check_status(input int l);
    logic [31:0] value;
    spi_read(line_reg(l, STATUS), value);
    if (value[0] !== models[l].locked || value[1] !== models[l].ptm_sync || value[2] !== 1'b0
        || int'(value[14:8]) != models[l].slots_used() || value[31:16] !== models[l].next_sid)
      fail($sformatf("line %0d STATUS reads 0x%08x, expected locked %0d, in sync %0d, %0d slots, next SID 0x%04x",
                     l, value, models[l].locked, models[l].ptm_sync, models[l].slots_used(), models[l].next_sid));
  endtask

  // Compare a line's counters and status with the model where the model is exact
  task automatic check_line(input int l);
    logic [31:0] value;
    longint expected;
    if (!models[l].exact) begin
      spi_read(line_reg(l, STATUS), value);
      if (!value[0])
        fail($sformatf("line %0d is not locked at the end", l));
      return;
    end
    for (int offset = 6; offset < 16; offset++) begin
      spi_read(line_reg(l, offset), value);
      expected = models[l].count[offset] & 64'hFFFF_FFFF;
      if (value !== 32'(expected))
        fail($sformatf("line %0d %s reads %0d, expected %0d", l, counter_names[offset], value, expected));
    end
    check_status(l);
    if (models[l].released > 0)
      expect_read(line_reg(l, LAST_TS), {16'h0, models[l].last_ts}, $sformatf("line %0d LAST_TS", l));
    $display("%0.1f ns: line %0d counters and status match: %0d DTUs good, %0d uncorrectable, %0d frames good",
             $realtime, l, models[l].count[DTU_GOOD], models[l].count[DTU_UNCORR], models[l].count[FRAME_GOOD]);
  endtask

  task automatic final_checks();
    logic [31:0] value;
    drain_lines(1);
    wait_delivered(400_000.0);
    for (int l = 0; l < 4; l++)
      if (models[l].enabled)
        check_line(l);
    spi_read(REG_CHIP_STATUS, value);
    for (int l = 0; l < 4; l++)
      if (models[l].enabled && models[l].exact && (value[l] !== models[l].locked || value[4 + l] !== models[l].ptm_sync))
        fail($sformatf("CHIP_STATUS 0x%08x disagrees with line %0d", value, l));
    if (value[8] !== 1'b0)
      fail($sformatf("CHIP_STATUS 0x%08x shows BIST busy", value));
    for (int l = 0; l < 4; l++)
      if (frames[l] != null)
        $display("%0.1f ns: line %0d delivered %0d frames, %0d cut", $realtime, l, frames[l].delivered, frames[l].cuts);
    $display("%0.1f ns: %0d frames in %0d words at the output", $realtime, frames_out, out_words);
  endtask

  // Blind a line for an event the model cannot time, and resume exact checking later
  task automatic blind_line(input int l);
    senders[l].go_blind();
  endtask

  function automatic int recovery_dtus(int l);
    return senders[l].cw_per_dtu + 4 + (300 + senders[l].payload_bytes() - 1) / senders[l].payload_bytes();
  endfunction

  task automatic recover_line(input int l);
    senders[l].recover_after(recovery_dtus(l));
  endtask

  // Measure output words per out_clk cycle while whole frames wait. out_ready is held low until STATUS
  // bit 2 of every line is set, which proves that each line's oldest undelivered frame is complete, since
  // nothing leaves while out_ready is low. The window runs from the rise of out_ready until those frames
  // have all left, so a whole frame waits in every cycle of it.
  task automatic measure_output();
    logic [31:0] value;
    bit all_waiting;
    ready_mode = 1;
    #3000;
    all_waiting = 1;
    for (int l = 0; l < 4; l++) begin
      value = 0;
      for (int attempt = 0; attempt < 40 && !value[2]; attempt++)
        spi_read(line_reg(l, STATUS), value);
      if (!value[2])
        all_waiting = 0;
    end
    if (!all_waiting) begin
      fail("the lines never all held a complete frame while out_ready was low");
      ready_mode = 0;
      return;
    end
    for (int l = 0; l < 4; l++) begin
      if (frames[l].must.size() == 0) begin
        fail($sformatf("line %0d reports a waiting frame that the model does not know", l));
        ready_mode = 0;
        return;
      end
      rate_target[l] = frames[l].must[0];
    end
    @(posedge out_clk);
    window_frames = 0;
    rate_window = 1;
    ready_mode = 0;
    while (rate_window)
      @(posedge out_clk);
    $display("%0.1f ns: output window ends, %0d words in %0d out_clk cycles", $realtime, rate_words, rate_edges);
  endtask

  // Power window of the workload run, at the peak that the grid is sized for. The output is faster than the
  // input, so it stays saturated only while a backlog drains, and the window must close before that runs out.
  // The backlog of 40 us with out_ready low, plus the output measurement's own hold, lasted at least 48 us
  // at the output in seeds 1 to 16.
  localparam real BACKLOG_NS = 40_000.0;
  localparam real WINDOW_NS = 30_000.0;
  bit power_window = 1'b0;
  int window_output_misses = 0;
  int window_input_misses = 0;
  int window_unlocked = 0;
  longint window_out_edges = 0;
  longint window_phy_edges = 0;

  function automatic int resent_dtus(int l);
    return senders[l].transmissions - senders[l].new_dtus;
  endfunction

  // check every output transfer of the window
  always @(posedge out_clk)
    if (power_window) begin
      window_out_edges++;
      if (!last_sample[38] || !last_ready) begin
        if (window_output_misses == 0)
          fail($sformatf("no word left the output in a power window cycle (out_valid %b, out_ready %b)",
                         last_sample[38], last_ready));
        window_output_misses++;
      end
    end

  // check every PHY cycle of the window
  always @(posedge phy_clk)
    if (power_window) begin
      window_phy_edges++;
      if (phy_valid !== 1'b1) begin
        if (window_input_misses == 0)
          fail("the PHY delivered no word in a power window cycle");
        window_input_misses++;
      end
      for (int l = 0; l < 4; l++)
        if (!models[l].locked) begin
          if (window_unlocked == 0)
            fail($sformatf("line %0d is not locked in the power window", l));
          window_unlocked++;
        end
    end

  task automatic run_power_window(input real length);
    int first[4];
    int resent[4];
    logic [31:0] value;

    // open on a whole nanosecond, so that the printed times are exact
    wait_ns($ceil($realtime) - $realtime);
    for (int l = 0; l < 4; l++)
      first[l] = resent_dtus(l);

    // Make each line's next new DTU uncorrectable and resend it after one more, because a random
    // error rate alone leaves a line without a retransmission in some windows.
    for (int l = 0; l < 4; l++)
      senders[l].force_next(1, 0, 1);
    power_window = 1;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    wait_ns(length);
    power_window = 0;
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("%0.1f ns: power window of %0.1f us, %0d out_clk and %0d phy_clk cycles", $realtime, length / 1000.0,
             window_out_edges, window_phy_edges);
    $display("%0.1f ns: %0d window cycles without an output word, %0d without a PHY word, %0d unlocked", $realtime,
             window_output_misses, window_input_misses, window_unlocked);
    if (window_out_edges == 0 || window_phy_edges == 0)
      fail("the power window saw no clock edge");

    // count the retransmissions started inside the window
    for (int l = 0; l < 4; l++) begin
      resent[l] = resent_dtus(l) - first[l];
      $display("%0.1f ns: line %0d retransmitted %0d DTUs in the power window", $realtime, l, resent[l]);
      if (resent[l] < 1)
        fail($sformatf("line %0d retransmitted no DTU in the power window", l));
    end

    // check the chip's own lock flags
    spi_read(REG_CHIP_STATUS, value);
    if (value[3:0] !== 4'hF)
      fail($sformatf("CHIP_STATUS 0x%08x after the power window, expected every line locked", value));
  endtask

  // Compare every register with the document's reset value
  task automatic check_reset_values();
    foreach (chip_registers[i])
      expect_read(chip_registers[i].address, chip_registers[i].reset, $sformatf("%s after reset",
                  chip_registers[i].name));
    for (int l = 0; l < 4; l++) begin
      foreach (line_registers[i])
        expect_read(line_reg(l, line_registers[i].address), line_registers[i].reset,
                    $sformatf("line %0d %s after reset", l, line_registers[i].name));
      expect_read(line_reg(l, 5), 32'h0, $sformatf("line %0d unused offset 5", l));
    end
  endtask

  // Write ones and then zeros to a writable register, and read back its fields each time
  task automatic check_writable(input logic [7:0] address, input register_entry entry, input string what);
    if (address == REG_RESET_CONTROL) begin
      spi_write_reset(address, 32'hFFFF_FFFF);
      expect_read(address, entry.fields, $sformatf("%s written with ones", what));
      spi_write_reset(address, 32'h0);
    end else begin
      spi_write(address, 32'hFFFF_FFFF);
      expect_read(address, entry.fields, $sformatf("%s written with ones", what));
      spi_write(address, 32'h0);
    end
    expect_read(address, 32'h0, $sformatf("%s written with zeros", what));
  endtask

  // Write ones to every read-only register and check that it keeps its value. Chip registers are read
  // before the write. A line's registers still hold their reset values, and each offset is tried on one line.
  task automatic check_read_only();
    logic [31:0] kept[int];
    foreach (chip_registers[i])
      if (chip_registers[i].access == "RO")
        spi_read(chip_registers[i].address, kept[i]);
      else
        kept[i] = 32'h0;
    foreach (chip_registers[i])
      if (chip_registers[i].access != "RW")
        spi_write(chip_registers[i].address, chip_registers[i].access == "WO" ? 32'h0 : 32'hFFFF_FFFF);
    foreach (chip_registers[i])
      if (chip_registers[i].access != "RW")
        expect_read(chip_registers[i].address, kept[i], $sformatf("%s after a write", chip_registers[i].name));
    foreach (line_registers[i])
      if (line_registers[i].access == "RO")
        spi_write(line_reg(i % 4, line_registers[i].address), 32'hFFFF_FFFF);
    foreach (line_registers[i])
      if (line_registers[i].access == "RO")
        expect_read(line_reg(i % 4, line_registers[i].address), line_registers[i].reset,
                    $sformatf("line %0d %s after a write", i % 4, line_registers[i].name));
  endtask

  // Wait for BIST to end. The 12 SRAMs take about 61,000 clk_core cycles, so BIST must still be busy 0.45 ms
  // after its start, and BIST_STATUS is read back to back from then on.
  task automatic wait_bist_end(input realtime started, output logic [31:0] value);
    wait_ns(450_000.0 - ($realtime - started));
    spi_read(REG_BIST_STATUS, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("BIST_STATUS 0x%08x 0.45 ms after the start, expected busy", value));
    for (int attempt = 0; attempt < 100 && value[1] !== 1'b1; attempt++)
      spi_read(REG_BIST_STATUS, value);
    $display("%0.1f ns: BIST_STATUS 0x%08x", $realtime, value);
    if (value[1] !== 1'b1)
      fail("BIST did not end within 0.75 ms");
  endtask

  // Stick one data output bit of the SRAMs whose instance path holds a name, or release them with no name
  task automatic stick_sram_bit(input string name, input int data_bit, input bit level);
    wf_sram_fault::target = name;
    wf_sram_fault::data_bit = data_bit;
    wf_sram_fault::level = level;
    wf_sram_fault::taken = 0;
    wf_sram_fault::version++;
    #1;
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] phy_dropped;
    logic [31:0] line_dropped;
    longint dropped;
    int in_rate;
    int out_rate;
    half_slot_dtus = 1'b1;
    bench_start(0);
    for (int l = 0; l < 4; l++)
      setup_planned_line(l);
    for (int l = 0; l < 4; l++)
      feed[l] = 1;
    length_max = 700;
    traffic_on = 1;
    measure_input = 1;
    wait_dtus(3);
    for (int l = 0; l < 4; l++) begin
      start_errors(l, 30);
      senders[l].delay_min = 1;
      senders[l].delay_max = 3;
    end
    $display("%0.1f ns: all lines locked and retransmitting", $realtime);
    wait_ns(5000.0);

    // build a backlog with out_ready low, then measure the output rate as it starts to drain
    $display("%0.1f ns: out_ready low to build a backlog", $realtime);
    ready_mode = 1;
    wait_ns(BACKLOG_NS);
    measure_output();

    run_power_window(WINDOW_NS);

    drain_lines(1);
    wait_delivered(100_000.0);
    spi_read(REG_PHY_DROPPED, phy_dropped);
    spi_read(REG_LINE_DROPPED, line_dropped);
    // count the words taken, those sent less those dropped, per PHY cycle of the window
    dropped = longint'(phy_dropped) + longint'(line_dropped);
    in_rate = phy_cycles > 0 ? int'((100 * (phy_words - dropped)) / phy_cycles) : 0;
    out_rate = rate_edges > 0 ? int'((100 * rate_words) / rate_edges) : 0;
    $display("%0.1f ns: input %0d words in %0d PHY cycles, %0d dropped", $realtime, phy_words, phy_cycles, dropped);
    $display("FIGURE in_rate_pct %0d", in_rate);
    $display("FIGURE out_rate_pct %0d", out_rate);
    if (in_rate < 100)
      fail($sformatf("input rate %0d%% at full PHY rate", in_rate));
    if (out_rate < 100)
      fail($sformatf("output rate %0d%% while whole frames waited", out_rate));
    for (int l = 0; l < 4; l++)
      check_line(l);
    for (int l = 0; l < 4; l++)
      $display("%0.1f ns: line %0d delivered %0d frames, %0d retransmitted DTUs", $realtime, l, frames[l].delivered,
               senders[l].uncorr_sent);
  endtask

  task automatic run_gap_skip();
    int first;
    int delay_ticks;
    logic [31:0] value;
    bench_start(0);
    delay_ticks = 40;
    spi_write(line_reg(0, MAX_DELAY), delay_ticks);
    expect_read(line_reg(0, MAX_DELAY), delay_ticks, "MAX_DELAY");
    setup_line(0, large_k(), 2);
    setup_line(2, 32, 2);
    feed[0] = 1;
    feed[2] = 1;
    length_max = 600;
    traffic_on = 1;
    wait_dtus(4);

    // lose one DTU for good in a payload codeword and one in its header
    $display("%0.1f ns: line 0 loses a DTU for good", $realtime);
    senders[0].force_next(2, 1, 0);
    wait_dtus(6);
    first = senders[0].next_sid;
    senders[0].force_next(1, 1, 0);
    wait_dtus(6);
    wait_ns(delay_ticks * 16 * core_period + 2000.0);
    spi_read(line_reg(0, 11), value);
    if (value != 2)
      fail($sformatf("line 0 SID_SKIPPED reads %0d after two losses", value));

    // resend a lost DTU after its skip, which makes a duplicate
    senders[0].resend(16'(first));
    wait_dtus(2);

    // fill the table behind a gap with the retransmission of next_sid, which must be released first
    line_active[0] = 0;
    $display("%0.1f ns: line 2 holds %0d DTUs behind a gap, then gets the retransmission", $realtime, nslots - 1);
    quiet_line(2);
    senders[2].force_next(2, 0, nslots - 1);
    hold_after_resend(2);
    spi_read(line_reg(2, 11), value);
    if (value != 0)
      fail($sformatf("line 2 skipped %0d SIDs although the retransmission arrived", value));

    // fill the table behind a gap with a new DTU, which forces the skip at once
    $display("%0.1f ns: line 2 fills its table behind a gap", $realtime);
    quiet_line(2);
    senders[2].force_next(2, 0, nslots);
    hold_after_resend(2);
    spi_read(line_reg(2, 11), value);
    if (value != 1)
      fail($sformatf("line 2 SID_SKIPPED reads %0d after a full table", value));
    line_active[0] = 1;

    // lose a DTU while the output stalls the extractor; the discontinuity must wait for the next DTU
    $display("%0.1f ns: line 0 loses a DTU while the output is stalled", $realtime);
    line_active[2] = 0;
    ready_mode = 1;
    length_min = 200;
    length_max = 700;
    begin
      longint target;
      target = senders[0].encoder.bytes_out + 2600;
      while (senders[0].encoder.bytes_out < target)
        #200;
    end
    senders[0].force_next(2, 1, 0);
    wait_dtus(3);
    feed[0] = 0;
    line_active[0] = 0;
    wait_ns(delay_ticks * 16 * core_period * 2 + 2000.0);
    ready_mode = 2;
    ready_percent = 15;
    wait_ns(20_000.0);
    ready_mode = 0;
    line_active[0] = 1;
    line_active[2] = 1;
    feed[0] = 1;
    feed[2] = 1;
    wait_dtus(4);
    final_checks();
  endtask

  task automatic run_uncorr();
    half_slot_dtus = 1'b1;
    bench_start(0);
    for (int l = 0; l < 4; l++)
      setup_planned_line(l);
    for (int l = 0; l < 4; l++)
      feed[l] = 1;
    traffic_on = 1;
    wait_dtus(3);
    for (int l = 0; l < 4; l++) begin
      start_errors(l, 35);
      senders[l].header_percent = 50;
      senders[l].delay_min = 0;
      senders[l].delay_max = 4;
    end
    wait_dtus(8);

    // corrupt every codeword, then a header alone, then the last codeword alone
    $display("%0.1f ns: forced uncorrectable codewords", $realtime);
    for (int l = 0; l < 4; l++)
      senders[l].force_next((1 << senders[l].cw_per_dtu) - 1, 0, 1);
    wait_dtus(2);
    for (int l = 0; l < 4; l++)
      senders[l].force_next(1, 0, 2);
    wait_dtus(2);
    for (int l = 0; l < 4; l++)
      senders[l].force_next(1 << (senders[l].cw_per_dtu - 1), 0, 0);
    wait_dtus(3);

    // resend a released DTU and a held one
    $display("%0.1f ns: duplicates", $realtime);
    for (int l = 0; l < 4; l++)
      senders[l].resend(senders[l].next_sid - 16'd2);
    wait_dtus(2);
    for (int l = 0; l < 4; l++)
      start_errors(l, 0);
    senders[0].force_next(2 << 0, 0, 3);
    wait_dtus(1);
    senders[0].resend(senders[0].next_sid - 16'd1);
    wait_dtus(4);
    final_checks();
  endtask

  // wait until every line has sent its relock pattern
  task automatic wait_relock_sent();
    bit pending;
    pending = 1;
    while (pending) begin
      #200;
      pending = 0;
      for (int l = 0; l < 4; l++)
        if (senders[l].encoder.relock_trial || senders[l].encoder.bad_sync_mask != 0)
          pending = 1;
    end
  endtask

  task automatic run_crc_error();
    half_slot_dtus = 1'b1;
    bench_start(0);
    for (int l = 0; l < 4; l++)
      setup_planned_line(l);
    bad_percent = 30;
    length_min = 5;
    length_max = 400;
    for (int l = 0; l < 4; l++)
      feed[l] = 1;
    traffic_on = 1;
    wait_dtus(3);
    start_errors(1, 10);
    wait_dtus(6);

    // send a bad sync byte, then two in a row
    $display("%0.1f ns: bad PTM-TC sync bytes", $realtime);
    senders[0].encoder.bad_sync_next = 1;
    wait_dtus(4);
    senders[2].encoder.bad_sync_next = 2;
    wait_dtus(6);
    senders[3].encoder.bad_sync_next = 1;
    wait_dtus(6);

    // leave out the end code of a frame
    $display("%0.1f ns: a frame without its end code", $realtime);
    senders[0].encoder.missing_end_next = 1;
    senders[3].encoder.missing_end_next = 1;
    wait_dtus(2);
    if (senders[0].encoder.missing_end_next || senders[3].encoder.missing_end_next)
      fail("no frame end was left out");

    // lose sync, then send a single bad sync byte right after the relock
    $display("%0.1f ns: a bad sync byte right after a relock", $realtime);
    for (int l = 1; l < 3; l++)
      senders[l].encoder.relock_trial = 1;
    wait_dtus(5);

    // A DTU takes its payload from the encoder in one go, so short frames are queued eight deep to put a
    // frame start in every codeword. A line that drops back to hunt on the single bad byte after the relock
    // then loses the frames of the two codewords that follow it.
    $display("%0.1f ns: every line relocks and gets one bad sync byte, with a frame start in every codeword",
             $realtime);
    bad_percent = 0;
    length_min = 16;
    length_max = 48;
    short_percent = 0;
    feed_depth = 8;
    wait_dtus(2);
    for (int l = 0; l < 4; l++)
      senders[l].encoder.relock_trial = 1;
    wait_relock_sent();
    $display("%0.1f ns: bad sync pattern sent on every line", $realtime);

    // carry frames past the pattern before the drain
    wait_dtus(3);
    final_checks();
  endtask

  task automatic run_frame_length();
    byte_queue raw;
    int long_lengths[$];
    bench_start(0);
    setup_line(0, large_k(), 2);
    setup_line(1, 63, (8 * slot_words + 4) / 63 > 4 ? 4 : (8 * slot_words + 4) / 63);
    traffic_on = 1;
    wait_dtus(3);

    // send long frames at the default MAX_FRAME of 1526
    $display("%0.1f ns: long frames", $realtime);
    long_lengths = '{1522, 1523, 1522, 2100, 1521, 1522};
    foreach (long_lengths[i])
      senders[0].queue_frame(long_lengths[i], KIND_GOOD);
    senders[1].queue_frame(1522, KIND_GOOD);
    senders[1].queue_frame(1523, KIND_GOOD);

    // send one-byte frames, short frames and a 4-byte frame whose CRC is that of no data
    $display("%0.1f ns: short frames", $realtime);
    for (int l = 0; l < 2; l++) begin
      senders[l].queue_frame(1, KIND_GOOD);
      senders[l].queue_frame(1, KIND_GOOD);
      senders[l].queue_frame(20, KIND_GOOD);
      for (int length = 1; length <= 3; length++) begin
        raw.delete();
        for (int i = 0; i < length; i++)
          raw.push_back(8'hC1 + 8'(i));
        senders[l].queue_raw(raw);
      end
      raw = '{8'h00, 8'h00, 8'h00, 8'h00};
      senders[l].queue_raw(raw);
      senders[l].queue_frame(2, KIND_GOOD);
      senders[l].queue_frame(3, KIND_GOOD);
      senders[l].queue_frame(4, KIND_GOOD);
      senders[l].queue_frame(5, KIND_GOOD);
      senders[l].queue_frame(64, KIND_GOOD);
    end
    drain_lines(1);
    wait_delivered(200_000.0);

    // bring up line 3 with MAX_FRAME 2048, and check the idle lines 0 and 1 meanwhile
    setup_planned_line(3);
    spi_write(line_reg(3, MAX_FRAME), 32'd2048);
    models[3].configure(models[3].cw_bytes, models[3].cw_per_dtu, 2048);
    fork
      wait_dtus(8);
      begin
        check_line(0);
        check_line(1);
      end
    join

    // set the largest MAX_FRAME, which the frame FIFO holds exactly
    $display("%0.1f ns: MAX_FRAME 4095 acts as 2048", $realtime);
    spi_write(line_reg(0, MAX_FRAME), 32'h0000_0FFF);
    models[0].configure(models[0].cw_bytes, models[0].cw_per_dtu, 4095);
    expect_read(line_reg(0, MAX_FRAME), 32'h0000_0FFF, "MAX_FRAME");
    senders[0].queue_frame(2044, KIND_GOOD);
    senders[0].queue_frame(2045, KIND_GOOD);
    senders[0].queue_frame(2044, KIND_GOOD);
    senders[0].queue_frame(100, KIND_GOOD);
    senders[3].queue_frame(2044, KIND_GOOD);
    senders[3].queue_frame(2045, KIND_GOOD);
    for (int i = 0; i < 5; i++)
      senders[3].queue_frame(2044, KIND_GOOD);
    senders[3].queue_frame(60, KIND_GOOD);

    // set a small MAX_FRAME
    spi_write(line_reg(1, MAX_FRAME), 32'd100);
    models[1].configure(models[1].cw_bytes, models[1].cw_per_dtu, 100);
    senders[1].queue_frame(96, KIND_GOOD);
    senders[1].queue_frame(97, KIND_GOOD);
    senders[1].queue_frame(95, KIND_GOOD);
    line_active[0] = 1;
    line_active[1] = 1;
    drain_lines(1);
    wait_delivered(200_000.0);
    check_line(0);
    check_line(1);

    // set limits that are not a whole number of words, and check the idle line 3 meanwhile
    $display("%0.1f ns: MAX_FRAME 2047 and 99", $realtime);
    spi_write(line_reg(0, MAX_FRAME), 32'd2047);
    models[0].configure(models[0].cw_bytes, models[0].cw_per_dtu, 2047);
    spi_write(line_reg(1, MAX_FRAME), 32'd99);
    models[1].configure(models[1].cw_bytes, models[1].cw_per_dtu, 99);
    senders[0].queue_frame(2043, KIND_GOOD);
    senders[0].queue_frame(2044, KIND_GOOD);
    senders[0].queue_frame(2042, KIND_GOOD);
    senders[1].queue_frame(95, KIND_GOOD);
    senders[1].queue_frame(96, KIND_GOOD);
    senders[1].queue_frame(94, KIND_GOOD);
    senders[1].queue_frame(97, KIND_GOOD);
    line_active[0] = 1;
    line_active[1] = 1;
    fork
      check_line(3);
      begin
        drain_lines(1);
        wait_delivered(200_000.0);
      end
    join
    check_line(1);

    // send DTUs larger than a slot, then frames at the old sizes, and check the idle line 0 meanwhile
    fork
      check_line(0);
      send_oversize(1);
    join
    senders[1].queue_frame(200, KIND_GOOD);
    line_active[1] = 1;
    drain_lines(4);
    wait_delivered(200_000.0);
    check_line(1);
  endtask

  task automatic run_delineation();
    logic [31:0] value;
    int k;
    int q;
    int restart;
    half_slot_dtus = 1'b1;
    bench_start(0);
    setup_line(0, 16, 4);
    setup_planned_line(1);
    setup_line(2, 32, 2);
    setup_planned_line(3);
    restart = 2 * nslots + 36 > 100 ? 2 * nslots + 36 : 100;
    senders[3].next_sid = 16'(restart - 6);
    for (int l = 0; l < 4; l++)
      feed[l] = 1;
    length_max = 400;
    traffic_on = 1;
    wait_dtus(3);

    // restart the sender's SIDs from 0
    $display("%0.1f ns: line 3 sender restarts SIDs after %0d", $realtime, restart - 1);
    senders[3].restart_at = restart;
    senders[3].restart_to = 0;

    // change a line's codeword size in traffic
    $display("%0.1f ns: line 1 changes its codeword size", $realtime);
    senders[1].stop_at_dtu = 1;
    while (!senders[1].paused)
      #100;
    while (senders[1].words.size() > 0)
      #100;
    k = senders[1].cw_bytes / 2 + 1;
    q = 2;
    spi_write(line_reg(1, CONFIG), config_value(k, q, 1));
    models[1].configure(k, q, 1526);
    models[1].hunt(1);
    senders[1].configure(k, q);
    senders[1].paused = 0;

    // lose a whole codeword while the stream is idle
    $display("%0.1f ns: line 2 loses a whole codeword", $realtime);
    feed[2] = 0;
    while (senders[2].encoder.busy())
      #100;
    wait_line_dtus(2, 2);
    senders[2].drop_codewords = 1;
    wait_line_dtus(2, 4 * 2 + 10);
    feed[2] = 1;
    wait_line_dtus(2, 6);

    // Let line 3 send eight DTUs after its SID restart: four answers outside the window return it to
    // hunt, and the rest relock it
    while (senders[3].restart_at >= 0 || senders[3].next_sid < 16'd8)
      #200;
    spi_read(line_reg(2, 9), value);
    if (value < 4)
      fail($sformatf("line 2 DTU_REJECTED reads %0d after a lost codeword", value));
    spi_read(line_reg(3, 9), value);
    if (value < 4)
      fail($sformatf("line 3 DTU_REJECTED reads %0d after the SID restart", value));

    // Send a codeword one word long or one word short, each of which returns the line to hunt. On line 2 it
    // is the last codeword of a DTU, on line 0 a middle one.
    for (int bend = 1; bend >= -1; bend -= 2) begin
      int target[4];
      $display("%0.1f ns: lines 0 and 2 send codewords one word %s and %s", $realtime,
               bend > 0 ? string'("short") : string'("long"), bend > 0 ? string'("long") : string'("short"));
      senders[0].bend_codeword = -bend;
      senders[2].bend_codeword = bend;
      target[0] = senders[0].new_dtus + 8;
      target[2] = senders[2].new_dtus + 8;
      while (senders[0].new_dtus < target[0] || senders[2].new_dtus < target[2])
        #200;
      for (int l = 0; l < 4; l += 2) begin
        if (senders[l].bend_codeword != 0)
          fail($sformatf("line %0d sent no bent codeword", l));
        spi_read(line_reg(l, STATUS), value);
        if (!value[0])
          fail($sformatf("line %0d is not locked again after a bent codeword, STATUS 0x%08x", l, value));
      end
    end

    // stop the other lines once lines 0 and 2 have run on
    wait_line_dtus(0, 6);
    wait_line_dtus(2, 6);
    for (int l = 1; l < 4; l++)
      senders[l].stop_at_dtu = 1;
    for (int l = 1; l < 4; l++)
      while (!senders[l].paused)
        #100;
    // hunt from each codeword offset after a CONFIG write and after a line reset
    for (int offset = 0; offset < 4; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        senders[0].stop_at_cw = offset == 0 ? -1 : offset;
        senders[0].stop_at_dtu = offset == 0;
        while (!senders[0].paused)
          #100;
        while (senders[0].words.size() > 0)
          #100;
        while (frames[0].must.size() > 0)
          #100;
        wait_ns(500.0);
        if (kind == 0) begin
          spi_write(line_reg(0, CONFIG), config_value(16, 4, 1));
          models[0].hunt(1);
        end else begin
          spi_write(REG_RESET_CONTROL, 32'h0000_0002);
          expect_read(line_reg(0, STATUS), 32'hFFFF_FFFF, "line 0 STATUS in reset");
          expect_read(line_reg(0, CONFIG), config_value(16, 4, 1), "line 0 CONFIG kept in reset");
          spi_write(REG_RESET_CONTROL, 32'h0000_0000);
          models[0].reset();
        end
        $display("%0.1f ns: line 0 hunts from codeword %0d of a DTU after a %s", $realtime, offset,
                 kind == 0 ? string'("CONFIG write") : string'("line reset"));
        senders[0].paused = 0;
        wait_dtus(7);
        spi_read(line_reg(0, STATUS), value);
        if (!value[0])
          fail($sformatf("line 0 not locked after a hunt from codeword %0d", offset));
      end

    // Send DTUs of one codeword, a header alone and then with one payload byte, at the full PHY rate with
    // the other lines stopped, and return to the old size
    resize_line(0, 4, 1);
    wait_dtus(150);
    senders[0].stop_at_dtu = 1;
    while (!senders[0].paused || senders[0].words.size() > 0)
      #100;
    wait_ns(1000.0);
    check_status(0);
    resize_line(0, 5, 1);
    wait_dtus(150);

    // retransmit DTUs of two short codewords, whose second codeword is lost
    resize_line(0, 4, 2);
    wait_dtus(4);
    start_errors(0, 30);
    senders[0].header_percent = 0;
    wait_dtus(150);
    start_errors(0, 0);
    quiet_line(0);
    resize_line(0, 16, 4);
    wait_dtus(7);

    for (int l = 1; l < 4; l++)
      senders[l].paused = 0;

    // compare every line with the model before the overflow
    pause_lines();
    for (int l = 0; l < 4; l++)
      check_line(l);
    for (int l = 0; l < 4; l++)
      senders[l].paused = 0;

    // force a CDC overflow with the PHY clock faster than the core clock
    $display("%0.1f ns: PHY clock at 6 ns", $realtime);
    for (int l = 0; l < 4; l++)
      blind_line(l);
    phy_half = 3.0;
    wait_ns(2000.0);
    phy_half = 5.0;
    wait_ns(200.0);
    for (int l = 0; l < 4; l++)
      recover_line(l);
    spi_read(REG_PHY_DROPPED, value);
    if (value == 0)
      fail("PHY_DROPPED stays 0 with the PHY clock faster than the core");
    $display("%0.1f ns: PHY_DROPPED reads %0d", $realtime, value);
    wait_dtus(4);
    final_checks();
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    int limit;
    int start[4];
    bit stop;
    half_slot_dtus = 1'b1;
    bench_start(0);
    for (int l = 0; l < 4; l++)
      setup_planned_line(l);
    for (int l = 0; l < 4; l++)
      feed[l] = 1;
    traffic_on = 1;
    valid_percent = 60;
    wait_dtus(3);
    for (int l = 0; l < 4; l++)
      start_errors(l, 10);
    for (int round = 0; round < 2; round++) begin
      $display("%0.1f ns: random out_ready", $realtime);
      ready_mode = 2;
      ready_percent = 60;
      wait_ns(10_000.0);
      ready_mode = 3;
      wait_ns(10_000.0);

      // a long stall, metered so that no reorder table overflows
      $display("%0.1f ns: long output stall", $realtime);
      for (int l = 0; l < 4; l++)
        start_errors(l, 0);
      ready_mode = 0;
      wait_dtus(4);
      ready_mode = 1;
      for (int l = 0; l < 4; l++)
        start[l] = senders[l].new_dtus;
      stop = 0;
      while (!stop) begin
        #500;
        stop = 1;
        for (int l = 0; l < 4; l++) begin
          limit = nslots - 6;
          if (senders[l].new_dtus - start[l] >= limit)
            senders[l].stop_at_dtu = 1;
          if (!senders[l].paused)
            stop = 0;
        end
      end
      wait_ns(3000.0);
      for (int l = 0; l < 4; l++) begin
        spi_read(line_reg(l, STATUS), value);
        $display("%0.1f ns: line %0d STATUS 0x%08x during the stall", $realtime, l, value);
        if (int'(value[14:8]) > nslots || value[14:8] == 7'd0)
          fail($sformatf("line %0d STATUS 0x%08x during a stall", l, value));
      end
      ready_mode = 0;
      for (int l = 0; l < 4; l++) begin
        senders[l].paused = 0;
        start_errors(l, 10);
      end
    end
    ready_mode = 3;
    wait_ns(10_000.0);
    ready_mode = 0;
    final_checks();
  endtask

  task automatic run_spi_regs();
    logic [31:0] value;
    logic [31:0] unused;
    logic [7:0] unmapped[$];
    bench_start(1);

    // read every reset value
    document_registers(nslots);
    $display("%0.1f ns: reset values of %0d chip registers and %0d registers of each line", $realtime,
             chip_registers.size(), line_registers.size());
    check_reset_values();

    // read the identity and revision
    spi_read(REG_ID, value);
    $display("%0.1f ns: ID reads 0x%08x", $realtime, value);
    if (value !== CHIP_ID)
      fail($sformatf("ID reads 0x%08x, expected 0x%08x", value, CHIP_ID));
    spi_read(REG_REVISION, value);
    $display("%0.1f ns: REVISION reads 0x%08x, all-layer revision %0d.%0d, metal revision %0d", $realtime, value,
             value[15:12], value[11:8], value[7:0]);
    if (value !== REVISION)
      fail($sformatf("REVISION reads 0x%08x, expected 0x%08x", value, REVISION));

    // send words to the disabled lines
    $display("%0.1f ns: words for disabled lines", $realtime);
    for (int i = 0; i < 40; i++)
      raw_words.push_back({2'(i % 4), 1'b1, 1'b0, 16'(i)});
    wait_ns(1000.0);
    expect_read(REG_LINE_DROPPED, 32'd40, "LINE_DROPPED after 40 words to disabled lines");
    expect_read(REG_PHY_DROPPED, 32'd0, "PHY_DROPPED");

    // fill the CDC FIFO from read pointers 8 and 27 (Gray bit 0 clear, one step either way)
    fill_cdc_fifo(26);
    for (int i = 0; i < 3; i++)
      raw_words.push_back({2'(i % 4), 1'b1, 1'b0, 16'(i)});
    wait_ns(500.0);
    fill_cdc_fifo(25);

    // write and read every field
    $display("%0.1f ns: register fields", $realtime);
    foreach (chip_registers[i])
      if (chip_registers[i].access == "RW")
        check_writable(chip_registers[i].address, chip_registers[i], chip_registers[i].name);
    for (int l = 0; l < 4; l++)
      foreach (line_registers[i])
        if (line_registers[i].access == "RW")
          check_writable(line_reg(l, line_registers[i].address), line_registers[i],
                         $sformatf("line %0d %s", l, line_registers[i].name));

    // give each line values of its own
    for (int l = 0; l < 4; l++) begin
      spi_write(line_reg(l, CONFIG), 32'h0000_0440 | 32'(l));
      spi_write(line_reg(l, MAX_DELAY), 32'h0000_1234 + 32'(l));
      spi_write(line_reg(l, MAX_FRAME), 32'd700 + 32'(l));
    end
    for (int l = 0; l < 4; l++) begin
      expect_read(line_reg(l, CONFIG), 32'h0000_0440 | 32'(l), "CONFIG per line");
      expect_read(line_reg(l, MAX_DELAY), 32'h0000_1234 + 32'(l), "MAX_DELAY per line");
      expect_read(line_reg(l, MAX_FRAME), 32'd700 + 32'(l), "MAX_FRAME per line");
    end
    spi_write(REG_ANA_CONTROL, 32'h0000_0021);
    expect_read(REG_ANA_CONTROL, 32'h0000_0021, "ANA_CONTROL");

    // write read-only and unmapped registers
    $display("%0.1f ns: read-only and unmapped registers", $realtime);
    check_read_only();
    expect_read(REG_LINE_DROPPED, 32'd75, "LINE_DROPPED after a write");
    expect_read(REG_PHY_DROPPED, 32'd19, "PHY_DROPPED after a write");
    unmapped = '{8'h0B, 8'h0F, 8'h15, 8'h45, 8'h50, 8'hFF};
    foreach (unmapped[i]) begin
      spi_write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'h0, "unmapped");
    end
    spi_transfer(8'h05, REG_RESET_CONTROL, 32'hFFFF_FFFF, unused, 0);
    spi_transfer(8'h07, REG_ID, 32'h0, value, 0);
    expect_read(REG_RESET_CONTROL, 32'h0, "RESET_CONTROL after an unknown command");

    // cut transfers short
    $display("%0.1f ns: transfers cut short", $realtime);
    for (int edges = 1; edges < 48; edges += 9) begin
      spi_transfer(8'h02, line_reg(3, MAX_DELAY), 32'h0000_0BAD, unused, edges);
      expect_read(line_reg(3, MAX_DELAY), 32'h0000_1237, $sformatf("MAX_DELAY after a write cut at edge %0d", edges));
    end
    spi_transfer(8'h02, line_reg(3, MAX_DELAY), 32'h0000_0BAD, unused, 47);
    expect_read(line_reg(3, MAX_DELAY), 32'h0000_1237, "MAX_DELAY after a write cut at edge 47");
    spi_transfer(8'h03, REG_ID, 32'h0, value, 30);
    expect_read(REG_ID, CHIP_ID, "ID after a read cut short");

    // stop the SPI clock for a while inside transfers
    $display("%0.1f ns: SPI clock stopped within transfers", $realtime);
    spi_stop_edge = 20;
    spi_write(line_reg(3, MAX_DELAY), 32'h0000_0321);
    spi_stop_edge = 40;
    expect_read(line_reg(3, MAX_DELAY), 32'h0000_0321, "MAX_DELAY with the SPI clock stopped");
    spi_stop_edge = 12;
    spi_write(line_reg(3, MAX_DELAY), 32'h0000_1237);
    spi_stop_edge = -1;

    // Clock on after the last bit. The tail of the write holds a whole second write 64 edges after the
    // start, where a bit counter that wraps would take it.
    $display("%0.1f ns: SPI edges after the last bit", $realtime);
    begin
      logic [63:0] tail;
      tail = {16'hFFFF, 8'h02, line_reg(0, MAX_DELAY), 32'h0000_0BAD};
      for (int i = 63; i >= 0; i--)
        spi_tail.push_back(tail[i]);
    end
    spi_write(line_reg(0, MAX_DELAY), 32'h0000_0A5A);
    for (int i = 0; i < 8; i++)
      spi_tail.push_back(1'b1);
    expect_read(line_reg(0, MAX_DELAY), 32'h0000_0A5A, "MAX_DELAY read with 8 more edges after a write with 64 more");
    expect_read(line_reg(0, MAX_DELAY), 32'h0000_0A5A, "MAX_DELAY in the read that follows");

    // reset each unit, with a read right after each reset ends
    $display("%0.1f ns: software resets", $realtime);
    spi_write_reset(REG_RESET_CONTROL, 32'h0000_003F);
    expect_read(REG_RESET_CONTROL, 32'h0000_003F, "RESET_CONTROL");
    for (int l = 0; l < 4; l++) begin
      expect_read(line_reg(l, STATUS), 32'hFFFF_FFFF, "STATUS in reset");
      expect_read(line_reg(l, 6), 32'hFFFF_FFFF, "DTU_GOOD in reset");
      expect_read(line_reg(l, 15), 32'hFFFF_FFFF, "FRAME_ABORTED in reset");
      expect_read(line_reg(l, 5), 32'hFFFF_FFFF, "unused offset 5 in reset");
      expect_read(line_reg(l, CONFIG), 32'h0000_0440 | 32'(l), "CONFIG kept in reset");
    end
    spi_write(REG_RESET_CONTROL, 32'h0000_0020);
    expect_read(line_reg(0, 6), 32'h0, "DTU_GOOD right after the line reset ends");
    spi_write(REG_RESET_CONTROL, 32'h0000_0000);
    expect_read(REG_RESET_CONTROL, 32'h0, "RESET_CONTROL right after the scheduler reset ends");
    expect_read(REG_CHIP_STATUS, 32'h0, "CHIP_STATUS");

    // enable and disable the temperature sensor
    spi_write(REG_ANA_CONTROL, 32'h0000_0021);
    value = 0;
    for (int attempt = 0; attempt < 20 && !value[16]; attempt++)
      spi_read(REG_ANA_STATUS, value);
    if (!value[16])
      fail("ANA_STATUS never shows a valid temperature code");
    spi_write(REG_ANA_CONTROL, 32'h0000_0020);
    wait_ns(500.0);
    spi_read(REG_ANA_STATUS, value);
    if (value[16])
      fail("ANA_STATUS stays valid after the sensor is disabled");

    // reset the chip, with an access as rst_n rises
    $display("%0.1f ns: chip reset", $realtime);
    output_reset = 1'b1;
    rst_n = 1'b0;
    forbid_valid = 1'b1;
    #200;
    expect_read(REG_ID, 32'hFFFF_FFFF, "read while rst_n is low");
    forbid_valid = 1'b0;
    fork
      begin
        #3;
        rst_n = 1'b1;
      end
      expect_read(line_reg(1, MAX_DELAY), 32'h0000_0400, "MAX_DELAY read as rst_n rises");
    join
    output_reset = 1'b0;
    expect_read(REG_LINE_DROPPED, 32'h0, "LINE_DROPPED after rst_n");
    expect_read(line_reg(1, CONFIG), 32'h0000_0440, "CONFIG after rst_n");
  endtask

  task automatic run_bist();
    logic [31:0] value;
    logic [31:0] dropped;
    realtime started;
    half_slot_dtus = 1'b1;
    bench_start(0);
    for (int l = 0; l < 4; l++)
      setup_planned_line(l);
    for (int l = 0; l < 4; l++)
      feed[l] = 1;
    traffic_on = 1;
    wait_dtus(4);

    // start BIST while a committed frame waits with out_ready low
    ready_mode = 4;
    wait_ns(4000.0);
    for (int attempt = 0; attempt < 50 && !(out_valid === 1'b1 && out_sof === 1'b1); attempt++)
      wait_ns(2000.0);
    if (!(out_valid === 1'b1 && out_sof === 1'b1))
      fail("no frame waits at the output before BIST");
    value = 0;
    for (int l = 0; l < 4; l++)
      if (!value[2])
        spi_read(line_reg(l, STATUS), value);
    $display("%0.1f ns: a frame of line %0d waits at the output, STATUS of a line 0x%08x", $realtime, out_line, value);
    traffic_on = 0;
    for (int l = 0; l < 4; l++)
      blind_line(l);
    spi_read(REG_PHY_DROPPED, dropped);
    $display("%0.1f ns: BIST starts with out_ready low", $realtime);
    started = $realtime;
    spi_write_reset(REG_BIST_CONTROL, 32'h1);
    spi_read(REG_BIST_STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("BIST_STATUS 0x%08x is not busy after the start", value));
    expect_read(REG_BIST_CONTROL, 32'h0, "BIST_CONTROL reads 0");
    spi_read(REG_CHIP_STATUS, value);
    if (!value[8])
      fail($sformatf("CHIP_STATUS 0x%08x does not show BIST busy", value));
    expect_read(line_reg(2, STATUS), 32'hFFFF_FFFF, "line STATUS during BIST");
    spi_write(REG_BIST_CONTROL, 32'h1);
    spi_write(REG_RESET_CONTROL, 32'h0000_0010);
    expect_read(REG_RESET_CONTROL, 32'h0000_0010, "RESET_CONTROL written during BIST");

    // send PHY words during BIST
    for (int i = 0; i < 100; i++)
      raw_words.push_back({2'(i % 4), 1'b0, 1'b0, 16'(i)});
    wait_ns(3000.0);
    expect_read(REG_PHY_DROPPED, dropped + 32'd100, "PHY_DROPPED after 100 words during BIST");
    wait_bist_end(started, value);
    if (value !== 32'h0000_0006)
      fail($sformatf("BIST_STATUS 0x%08x at the end, expected done and pass", value));
    spi_read(REG_CHIP_STATUS, value);
    if (value[8])
      fail("CHIP_STATUS shows BIST busy after the end");
    expect_read(line_reg(3, STATUS), 32'hFFFF_FFFF, "line 3 held in reset by RESET_CONTROL after BIST");
    wait_ns(5000.0);
    ready_mode = 0;
    wait_ns(5000.0);
    spi_write(REG_RESET_CONTROL, 32'h0);
    models[3].reset();
    frames[3].close_may(senders[3].encoder.last_started_id);

    // restart the traffic
    $display("%0.1f ns: traffic after BIST", $realtime);
    traffic_on = 1;
    for (int l = 0; l < 3; l++)
      recover_line(l);
    wait_dtus(recovery_dtus(0) + 4);
    final_checks();
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] count_before;
    longint sent_before;
    longint sent_after;
    int cuts;
    half_slot_dtus = 1'b1;
    bench_start(0);
    for (int l = 0; l < 4; l++)
      setup_planned_line(l);
    length_min = 1200;
    short_percent = 0;
    for (int l = 0; l < 4; l++)
      feed[l] = 1;
    traffic_on = 1;
    wait_dtus(4);
    for (int l = 0; l < 4; l++)
      start_errors(l, 10);
    wait_dtus(3);

    // reset the scheduler in the middle of a frame
    $display("%0.1f ns: scheduler reset in a frame", $realtime);
    while (!(rx_in_frame && rx_bytes.size() < 200))
      @(posedge out_clk);
    cuts = frames[0].cuts + frames[1].cuts + frames[2].cuts + frames[3].cuts;
    frames[rx_line].allowed_cuts = 1;
    spi_write_reset(REG_RESET_CONTROL, 32'h0000_0020);
    wait_ns(100.0);
    forbid_valid = 1;
    wait_ns(2000.0);
    forbid_valid = 0;
    spi_write(REG_RESET_CONTROL, 32'h0000_0000);
    expect_read(REG_ID, CHIP_ID, "ID right after the scheduler reset");
    for (int attempt = 0; attempt < 100 && frames[0].cuts + frames[1].cuts + frames[2].cuts + frames[3].cuts == cuts;
         attempt++)
      wait_ns(500.0);
    if (frames[0].cuts + frames[1].cuts + frames[2].cuts + frames[3].cuts != cuts + 1)
      fail("the scheduler reset did not cut the frame in progress");
    for (int l = 0; l < 4; l++)
      frames[l].allowed_cuts = 0;

    // reset each line while one of its frames is sent
    for (int l = 0; l < 4; l++) begin
      $display("%0.1f ns: line %0d reset while its frame is sent", $realtime, l);
      while (!(rx_in_frame && rx_line == l && rx_bytes.size() < 200))
        @(posedge out_clk);
      blind_line(l);
      spi_read(REG_LINE_DROPPED, count_before);
      sent_before = words_sent;
      spi_write(REG_RESET_CONTROL, 32'(2 << l));
      expect_read(line_reg(l, 10), 32'hFFFF_FFFF, "DTU_HUNT in reset");
      spi_write(REG_RESET_CONTROL, 32'h0);
      sent_after = words_sent;
      expect_read(line_reg(l, 9), 32'h0, "DTU_REJECTED right after the line reset");
      spi_read(REG_LINE_DROPPED, value);
      if (value == count_before || longint'(value - count_before) > sent_after - sent_before)
        fail($sformatf("LINE_DROPPED grew by %0d for %0d words sent during the reset", value - count_before,
                       sent_after - sent_before));
      recover_line(l);
      wait_dtus(2);
    end

    // reset the PHY side in traffic
    $display("%0.1f ns: PHY-side reset", $realtime);
    for (int l = 0; l < 4; l++)
      blind_line(l);
    spi_read(REG_PHY_DROPPED, count_before);
    sent_before = words_sent;
    spi_write(REG_RESET_CONTROL, 32'h0000_0001);
    expect_read(REG_RESET_CONTROL, 32'h0000_0001, "RESET_CONTROL");
    spi_write(REG_RESET_CONTROL, 32'h0);
    sent_after = words_sent;
    spi_read(REG_PHY_DROPPED, value);
    if (value - count_before < 32'd100 || longint'(value - count_before) > sent_after - sent_before)
      fail($sformatf("PHY_DROPPED grew by %0d for %0d words sent around the reset", value - count_before,
                     sent_after - sent_before));
    for (int l = 0; l < 4; l++)
      recover_line(l);
    wait_dtus(recovery_dtus(0) + 2);
    final_checks();
  endtask

  // short run for other slot counts: largest DTUs, retransmission and a forced full table
  task automatic run_slots();
    logic [31:0] value;
    bench_start(0);
    for (int l = 0; l < 4; l++)
      setup_planned_line(l);
    for (int l = 0; l < 4; l++)
      feed[l] = 1;
    traffic_on = 1;
    wait_dtus(3);
    for (int l = 0; l < 4; l++)
      start_errors(l, 20);
    wait_dtus(6);
    for (int l = 0; l < 4; l++)
      start_errors(l, 0);
    line_active[0] = 0;
    line_active[1] = 0;
    line_active[3] = 0;
    quiet_line(2);
    senders[2].force_next(2, 0, nslots);
    hold_after_resend(2);
    spi_read(line_reg(2, 11), value);
    if (value != 1)
      fail($sformatf("line 2 SID_SKIPPED reads %0d after a full table", value));
    for (int l = 0; l < 4; l++)
      line_active[l] = 1;
    wait_dtus(3);
    drain_lines(2);
    send_oversize(3);

    // release DTUs from consecutive slots behind a gap, on line 0 with an odd number of words per DTU
    begin
      int k;
      int q;
      odd_words_plan(k, q);
      spi_write(line_reg(0, CONFIG), config_value(k, q, 1));
      models[0].configure(k, q, models[0].max_frame);
      models[0].hunt(1);
      senders[0].configure(k, q);
      $display("%0.1f ns: line 0 K %0d, Q %0d, payload %0d bytes", $realtime, k, q, k * q - 4);
    end
    for (int l = 0; l < 2; l++) begin
      line_active[l] = 1;
      feed[l] = 1;
    end
    wait_dtus(8);
    hold_behind_gap(1, 11);
    line_active[1] = 0;
    hold_behind_gap(0, 12);
    line_active[1] = 1;

    // keep line 2 alone busy while a backlog behind a gap drains, so that DTUs end during reads
    drain_lines(1);
    $display("%0.1f ns: line 2 receives while a backlog drains", $realtime);
    line_active[2] = 1;
    feed[2] = 1;
    wait_dtus(3);
    senders[2].force_next(1, 0, 12);
    wait_dtus(17);

    // let a DTU in a high slot of line 1 expire alone
    line_active[2] = 0;
    line_active[1] = 1;
    feed[1] = 1;
    expire_alone(1, 12);

    // lose one SID at full rate with small DTUs, at the smallest size and on both sides of each spare-slot step
    $display("%0.1f ns: line 1 alone at full rate loses one SID per DTU size", $realtime);
    spi_write(line_reg(1, MAX_DELAY), 32'h0000_3000);
    length_min = 20;
    short_percent = 100;
    refill_after_skip(1, 12, 1);
    refill_after_skip(1, 4, 1);
    refill_after_skip(1, 6, 1);
    refill_after_skip(1, 8, 1);
    refill_after_skip(1, 10, 1);
    refill_after_skip(1, 14, 1);
    refill_after_skip(1, 22, 1);
    refill_after_skip(1, 24, 1);
    run_skip_runs(1);
    drain_lines(1);
    wait_delivered(100_000.0);
    check_line(1);
    spi_write(line_reg(1, MAX_DELAY), 32'h0000_0400);
    length_min = 40;
    short_percent = 30;

    for (int l = 0; l < 4; l++) begin
      line_active[l] = 1;
      feed[l] = 1;
    end
    wait_dtus(4);
    final_checks();
  endtask

  // Stick one data output bit of one reorder buffer SRAM, and check that BIST fails that SRAM alone and that
  // the next start clears the result
  task automatic run_bist_stuck();
    logic [31:0] value;
    logic [31:0] expected;
    realtime started;
    int line;
    int ram;
    int data_bit;
    bench_start(0);
    line = 2;
    ram = 1;
    data_bit = 37;
    stick_sram_bit($sformatf("u_line%0d.u_rbuf.u_ram%0d.u_macro", line, ram), data_bit, 1'b1);
    if (wf_sram_fault::taken != 1)
      fail($sformatf("%0d SRAM models took the stuck bit, expected exactly 1", wf_sram_fault::taken));

    // run BIST with the stuck bit
    $display("%0.1f ns: BIST starts with data bit %0d of line %0d u_rbuf.u_ram%0d stuck at 1", $realtime, data_bit,
             line, ram);
    started = $realtime;
    spi_write(REG_BIST_CONTROL, 32'h1);
    wait_bist_end(started, value);
    expected = 32'h0000_0002 | (32'h1 << (16 + 3 * line + ram));
    if (value !== expected)
      fail($sformatf("BIST_STATUS 0x%08x at the end, expected 0x%08x (done, failed, fail flag %0d alone)", value,
                     expected, 3 * line + ram));
    spi_read(REG_CHIP_STATUS, value);
    if (value[8] !== 1'b0)
      fail($sformatf("CHIP_STATUS 0x%08x shows BIST busy after the end", value));

    // restart BIST with the SRAM repaired
    $display("%0.1f ns: BIST restarts with the SRAM repaired", $realtime);
    stick_sram_bit("", 0, 1'b0);
    spi_write(REG_BIST_CONTROL, 32'h1);
    expect_read(REG_BIST_STATUS, 32'h0000_0001, "BIST_STATUS right after a restart");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": watchdog_ns = 600_000.0;
      "bist": watchdog_ns = 1_500_000.0;
      "slots": watchdog_ns = 6_000_000.0;
      default: watchdog_ns = 2_000_000.0;
    endcase
    case (test_name)
      "workload": run_workload();
      "gap_skip": run_gap_skip();
      "uncorr": run_uncorr();
      "crc_error": run_crc_error();
      "frame_length": run_frame_length();
      "delineation": run_delineation();
      "backpressure": run_backpressure();
      "spi_regs": run_spi_regs();
      "bist": run_bist();
      "bist_stuck": run_bist_stuck();
      "resets": run_resets();
      "slots": run_slots();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
