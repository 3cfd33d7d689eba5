// Register map
module wf_regs
  import wf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic [5:0]       reset_control,
  input  logic [LINES-1:0] line_rst_n,
  input  logic [LINES-1:0] line_active,
  output logic             bist_request,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic [11:0]      bist_fail_flags,
  output logic             ana_enable,
  output logic [4:0]       ana_trim,
  output logic [1:0]       ana_atest_sel,
  input  logic [9:0]       temp_code,
  input  logic             temp_valid,
  input  logic [3:0]       phy_drop_add,
  input  logic             line_drop,
  output logic [LINES-1:0] cfg_enable,
  output logic [7:0]       cfg_cw_bytes [LINES],
  output logic [4:0]       cfg_cw_per_dtu [LINES],
  output logic [15:0]      cfg_max_delay [LINES],
  output logic [11:0]      cfg_max_frame [LINES],
  output logic [LINES-1:0] cfg_write,
  input  logic [9:0]       line_events [LINES],
  input  logic [SID_LOW_BITS-1:0] line_skipped [LINES],
  input  logic [LINES-1:0] locked,
  input  logic [LINES-1:0] ptm_sync,
  input  logic [LINES-1:0] frame_avail,
  input  logic [6:0]       slots_used [LINES],
  input  logic [15:0]      next_sid [LINES],
  input  logic [15:0]      last_ts [LINES]
);

  localparam logic [31:0] CHIP_ID = 32'h5746_4454;
  localparam int COUNTERS = 10;
  // SID_SKIPPED adds the number of SIDs that one skip passes
  localparam int SKIPPED_COUNTER = 5;

  // chip register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_RESET_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_CHIP_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PHY_DROPPED = 8'h03;
  localparam logic [7:0] ADDR_LINE_DROPPED = 8'h04;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h05;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h06;
  localparam logic [7:0] ADDR_ANA_CONTROL = 8'h07;
  localparam logic [7:0] ADDR_ANA_STATUS = 8'h08;
  localparam logic [7:0] ADDR_PARAMS = 8'h09;
  localparam logic [7:0] ADDR_REVISION = 8'h0A;

  // all-layer revision 1.1, major and minor nibbles
  localparam logic [7:0] ALL_LAYER_REVISION = 8'h11;

  // line register offsets
  localparam logic [3:0] OFFSET_CONFIG = 4'h0;
  localparam logic [3:0] OFFSET_MAX_DELAY = 4'h1;
  localparam logic [3:0] OFFSET_MAX_FRAME = 4'h2;
  localparam logic [3:0] OFFSET_STATUS = 4'h3;
  localparam logic [3:0] OFFSET_LAST_TS = 4'h4;
  localparam logic [3:0] OFFSET_FIRST_COUNTER = 4'h6;

  logic [31:0] phy_dropped;
  logic [31:0] line_dropped;
  logic [7:0]  ana_control;
  logic [11:0] max_frame [LINES];
  logic [31:0] counter [LINES][COUNTERS];
  logic        write_request;
  logic [15:0] line_write [LINES];
  logic        line_access;
  logic [1:0]  line_index;
  logic [3:0]  offset;
  logic [31:0] chip_value;
  logic [31:0] line_value;
  logic [31:0] read_value;
  logic [7:0]  metal_revision;

  assign write_request = reg_req && reg_write;
  assign line_access = reg_addr[7:4] >= 4'd1 && reg_addr[7:4] <= 4'(LINES);
  assign line_index = 2'(reg_addr[7:4] - 4'd1);
  assign offset = reg_addr[3:0];

  // write the chip registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_control <= '0;
      ana_control <= 8'h20;
      bist_request <= 1'b0;
    end else begin
      bist_request <= write_request && reg_addr == ADDR_BIST_CONTROL && reg_wdata[0];
      if (write_request && reg_addr == ADDR_RESET_CONTROL) begin
        reset_control <= reg_wdata[5:0];
      end
      if (write_request && reg_addr == ADDR_ANA_CONTROL) begin
        ana_control <= reg_wdata[7:0];
      end
    end
  end

  assign ana_enable = ana_control[0];
  assign ana_trim = ana_control[5:1];
  assign ana_atest_sel = ana_control[7:6];

  // count dropped PHY words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_dropped <= '0;
      line_dropped <= '0;
    end else begin
      phy_dropped <= phy_dropped + 32'(phy_drop_add);
      if (line_drop) begin
        line_dropped <= line_dropped + 32'd1;
      end
    end
  end

  // write the line settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= '0;
      for (int n = 0; n < LINES; n++) begin
        cfg_enable[n] <= 1'b0;
        cfg_cw_bytes[n] <= 8'd64;
        cfg_cw_per_dtu[n] <= 5'd4;
        cfg_max_delay[n] <= 16'h0400;
        max_frame[n] <= 12'd1526;
      end
    end else begin
      for (int n = 0; n < LINES; n++) begin
        cfg_write[n] <= line_write[n][OFFSET_CONFIG];
        if (line_write[n][OFFSET_CONFIG]) begin
          cfg_cw_bytes[n] <= reg_wdata[7:0];
          cfg_cw_per_dtu[n] <= reg_wdata[12:8];
          cfg_enable[n] <= reg_wdata[16];
        end
        if (line_write[n][OFFSET_MAX_DELAY]) begin
          cfg_max_delay[n] <= reg_wdata[15:0];
        end
        if (line_write[n][OFFSET_MAX_FRAME]) begin
          max_frame[n] <= reg_wdata[11:0];
        end
      end
    end
  end

  for (genvar n = 0; n < LINES; n++) begin : g_line_write
    assign line_write[n] = 16'(write_request && line_access && line_index == 2'(n)) << offset;
  end

  // limit the frame size to the frame FIFO
  for (genvar n = 0; n < LINES; n++) begin : g_max_frame
    assign cfg_max_frame[n] = max_frame[n] > 12'd2048 ? 12'd2048 : max_frame[n];
  end

  // count the line events, cleared by the line's reset
  for (genvar n = 0; n < LINES; n++) begin : g_line_counters
    logic [31:0] value [COUNTERS];

    always_ff @(posedge clk or negedge line_rst_n[n]) begin
      if (!line_rst_n[n]) begin
        for (int k = 0; k < COUNTERS; k++) begin
          value[k] <= '0;
        end
      end else begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (k == SKIPPED_COUNTER) begin
            value[k] <= value[k] + 32'(line_skipped[n]);
          end else if (line_events[n][k]) begin
            value[k] <= value[k] + 32'd1;
          end
        end
      end
    end

    assign counter[n] = value;
  end

  // Tie the metal revision bits
  // Each bit is tied to the tie-low cell of a pair that stands side by side with a tie-high cell. A metal
  // revision flips the bit by moving its net to the other cell of the pair on the metal and via layers
  // alone, so the flow keeps every cell of the pair, unmerged and in place.
  (* keep *) sg13g2_tielo u_revision_bit0_low (.L_LO(metal_revision[0]));
  (* keep *) sg13g2_tiehi u_revision_bit0_high (.L_HI());
  (* keep *) sg13g2_tielo u_revision_bit1_low (.L_LO(metal_revision[1]));
  (* keep *) sg13g2_tiehi u_revision_bit1_high (.L_HI());
  (* keep *) sg13g2_tielo u_revision_bit2_low (.L_LO(metal_revision[2]));
  (* keep *) sg13g2_tiehi u_revision_bit2_high (.L_HI());
  (* keep *) sg13g2_tielo u_revision_bit3_low (.L_LO(metal_revision[3]));
  (* keep *) sg13g2_tiehi u_revision_bit3_high (.L_HI());
  (* keep *) sg13g2_tielo u_revision_bit4_low (.L_LO(metal_revision[4]));
  (* keep *) sg13g2_tiehi u_revision_bit4_high (.L_HI());
  (* keep *) sg13g2_tielo u_revision_bit5_low (.L_LO(metal_revision[5]));
  (* keep *) sg13g2_tiehi u_revision_bit5_high (.L_HI());
  (* keep *) sg13g2_tielo u_revision_bit6_low (.L_LO(metal_revision[6]));
  (* keep *) sg13g2_tiehi u_revision_bit6_high (.L_HI());
  (* keep *) sg13g2_tielo u_revision_bit7_low (.L_LO(metal_revision[7]));
  (* keep *) sg13g2_tiehi u_revision_bit7_high (.L_HI());

  // select a chip register
  always_comb begin
    chip_value = '0;
    case (reg_addr)
      ADDR_ID: chip_value = CHIP_ID;
      ADDR_RESET_CONTROL: chip_value = 32'(reset_control);
      ADDR_CHIP_STATUS: chip_value = {23'd0, bist_busy, ptm_sync, locked};
      ADDR_PHY_DROPPED: chip_value = phy_dropped;
      ADDR_LINE_DROPPED: chip_value = line_dropped;
      ADDR_BIST_STATUS: chip_value = {4'd0, bist_fail_flags, 13'd0, bist_pass, bist_done, bist_busy};
      ADDR_ANA_CONTROL: chip_value = 32'(ana_control);
      ADDR_ANA_STATUS: chip_value = {15'd0, temp_valid, 6'd0, temp_code};
      ADDR_PARAMS: chip_value = {16'd0, 8'(SLOT_WORDS), 1'b0, 7'(NSLOTS)};
      default: chip_value = '0;
    endcase
  end

  // select a line register
  always_comb begin
    line_value = '0;
    case (offset)
      OFFSET_CONFIG: line_value = {15'd0, cfg_enable[line_index], 3'd0, cfg_cw_per_dtu[line_index], cfg_cw_bytes[line_index]};
      OFFSET_MAX_DELAY: line_value = {16'd0, cfg_max_delay[line_index]};
      OFFSET_MAX_FRAME: line_value = {20'd0, max_frame[line_index]};
      OFFSET_STATUS: line_value = {next_sid[line_index], 1'b0, slots_used[line_index], 5'd0, frame_avail[line_index], ptm_sync[line_index], locked[line_index]};
      OFFSET_LAST_TS: line_value = {16'd0, last_ts[line_index]};
      default: line_value = offset >= OFFSET_FIRST_COUNTER ? counter[line_index][offset - OFFSET_FIRST_COUNTER] : '0;
    endcase
  end

  // Status and counters of a line in reset read all ones, so software can tell a held line from a quiet one.
  // REVISION is decoded ahead of the other registers because, as a case item of the chip registers, it made the
  // synthesized netlist 3,400 um2 larger (53.6% at the floorplan on release 1.0's die, against 53.5%).
  always_comb begin
    if (reg_addr == ADDR_REVISION) begin
      read_value = {16'd0, ALL_LAYER_REVISION, metal_revision};
    end else if (!line_access) begin
      read_value = chip_value;
    end else if (offset >= OFFSET_STATUS && !line_active[line_index]) begin
      read_value = '1;
    end else begin
      read_value = line_value;
    end
  end

  // register the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_req && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
