// =============================================================================
// egret_cdr_xprop.sv
// Four-state check of egret_cdr control outputs after reset
// =============================================================================

`timescale 1ps/1ps

module egret_cdr_xprop;

  // ===========================================================================
  // Timing
  // ===========================================================================

  localparam int CORE_HALF    = 444;
  localparam int RCLK_HALF    = 444;
  localparam int PCLK_HALF    = 2500;
  localparam int RESET_START  = 1000;
  localparam int RESET_LENGTH = 40000;
  localparam int RESET_END    = RESET_START + RESET_LENGTH;
  localparam int SETTLE       = 500000;
  localparam int SAMPLE_STEP  = 50;
  localparam int ACCESS_LIMIT = 2000;
  localparam int REPORT_LIMIT = 10;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic            clk_core;
  logic            rst_core_n;
  logic [1599:0]   mc_read_data;
  logic            mc_read_valid;

  logic [7:0]      rclk;
  logic [7:0]      rst_rclk_n;
  logic [7:0][399:0] phy_symbols;
  logic [7:0][69:0]  phy_phase;
  logic [7:0][419:0] phy_threshold;

  logic            pclk;
  logic            presetn;
  logic [11:0]     apb_paddr;
  logic            apb_psel;
  logic            apb_penable;
  logic            apb_pwrite;
  logic [31:0]     apb_pwdata;
  logic [3:0]      apb_pstrb;
  logic [2:0]      apb_pprot;
  logic [31:0]     apb_prdata;
  logic            apb_pready;
  logic            apb_pslverr;

  logic            scan_clk;
  logic            scan_mode;
  logic            scan_enable;
  logic [19:0]     scan_in;
  logic [19:0]     scan_out;

  egret_cdr dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .mc_read_data   (mc_read_data),
    .mc_read_valid  (mc_read_valid),
    .rclk0          (rclk[0]),
    .rst_rclk0_n    (rst_rclk_n[0]),
    .phy0_symbols   (phy_symbols[0]),
    .phy0_phase     (phy_phase[0]),
    .phy0_threshold (phy_threshold[0]),
    .rclk1          (rclk[1]),
    .rst_rclk1_n    (rst_rclk_n[1]),
    .phy1_symbols   (phy_symbols[1]),
    .phy1_phase     (phy_phase[1]),
    .phy1_threshold (phy_threshold[1]),
    .rclk2          (rclk[2]),
    .rst_rclk2_n    (rst_rclk_n[2]),
    .phy2_symbols   (phy_symbols[2]),
    .phy2_phase     (phy_phase[2]),
    .phy2_threshold (phy_threshold[2]),
    .rclk3          (rclk[3]),
    .rst_rclk3_n    (rst_rclk_n[3]),
    .phy3_symbols   (phy_symbols[3]),
    .phy3_phase     (phy_phase[3]),
    .phy3_threshold (phy_threshold[3]),
    .rclk4          (rclk[4]),
    .rst_rclk4_n    (rst_rclk_n[4]),
    .phy4_symbols   (phy_symbols[4]),
    .phy4_phase     (phy_phase[4]),
    .phy4_threshold (phy_threshold[4]),
    .rclk5          (rclk[5]),
    .rst_rclk5_n    (rst_rclk_n[5]),
    .phy5_symbols   (phy_symbols[5]),
    .phy5_phase     (phy_phase[5]),
    .phy5_threshold (phy_threshold[5]),
    .rclk6          (rclk[6]),
    .rst_rclk6_n    (rst_rclk_n[6]),
    .phy6_symbols   (phy_symbols[6]),
    .phy6_phase     (phy_phase[6]),
    .phy6_threshold (phy_threshold[6]),
    .rclk7          (rclk[7]),
    .rst_rclk7_n    (rst_rclk_n[7]),
    .phy7_symbols   (phy_symbols[7]),
    .phy7_phase     (phy_phase[7]),
    .phy7_threshold (phy_threshold[7]),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks and PHY data
  // ===========================================================================

  // The recovered clocks run at the core period, each at its own phase
  initial begin
    clk_core = 1'b0;
    forever begin
      #CORE_HALF clk_core = ~clk_core;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    initial begin
      rclk[lane] = 1'b0;
      #(97 * lane + 13);
      forever begin
        #RCLK_HALF rclk[lane] = ~rclk[lane];
      end
    end

    // Known random symbols, changed away from the capturing edge
    always @(negedge rclk[lane]) begin
      logic [415:0] random_bits;
      for (int word = 0; word < 13; word++) begin
        random_bits[32*word +: 32] = $urandom;
      end
      phy_symbols[lane] <= random_bits[399:0];
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #PCLK_HALF pclk = ~pclk;
    end
  end

  // ===========================================================================
  // Unknown-value monitor
  // ===========================================================================

  // Each group is sampled every SAMPLE_STEP from the end of the reset pulse,
  // which has lasted four cycles of every clock by then
  localparam int GROUPS = 9;
  int  unknown_count [GROUPS];
  int  unknown_total;
  logic [GROUPS-1:0] unknown;

  function automatic string group_name(input int group);
    case (group)
      0:       return "mc_read_valid";
      1:       return "apb_pready";
      2:       return "apb_pslverr";
      3:       return "phyL_phase";
      4:       return "phyL_threshold";
      5:       return "core_valid of a partition";
      6:       return "core_status of a partition";
      7:       return "cfg_ack or stat_ack of a partition";
      default: return "cfg_request, stat_request or core_move of the top";
    endcase
  endfunction

  initial begin
    unknown_total = 0;
    for (int group = 0; group < GROUPS; group++) begin
      unknown_count[group] = 0;
    end
    #RESET_END;
    forever begin
      unknown[0] = $isunknown(mc_read_valid);
      unknown[1] = $isunknown(apb_pready);
      unknown[2] = $isunknown(apb_pslverr);
      unknown[3] = $isunknown(phy_phase);
      unknown[4] = $isunknown(phy_threshold);
      unknown[5] = $isunknown(dut.core_valid);
      unknown[6] = $isunknown(dut.core_status);
      unknown[7] = $isunknown({dut.cfg_ack, dut.stat_ack});
      unknown[8] = $isunknown({dut.cfg_request, dut.stat_request, dut.core_move});
      for (int group = 0; group < GROUPS; group++) begin
        if (unknown[group] !== 1'b0) begin
          if (unknown_count[group] < REPORT_LIMIT) begin
            $display("UNKNOWN %s at %0t ps", group_name(group), $time);
          end
          unknown_count[group]++;
          unknown_total++;
        end
      end
      #SAMPLE_STEP;
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  int access_failures;

  // One APB transfer. pready is looked at on the falling edge, where it holds
  // the value that the next rising edge samples.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input string name);
    int waited;
    @(posedge pclk);
    #100;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if ($isunknown(apb_pready)) begin
        $display("ACCESS %s: apb_pready unknown at %0t ps", name, $time);
        access_failures++;
        break;
      end
      if (apb_pready) begin
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
          $display("ACCESS %s: response unknown, prdata %h pslverr %b", name, apb_prdata, apb_pslverr);
          access_failures++;
        end
        else begin
          $display("ACCESS %-16s %s 0x%03h: data 0x%08h pslverr %b after %0d cycles", name,
                   write ? "write" : "read ", address, write ? data : apb_prdata, apb_pslverr, waited);
        end
        break;
      end
      waited++;
      if (waited > ACCESS_LIMIT) begin
        $display("ACCESS %s: no apb_pready in %0d cycles", name, ACCESS_LIMIT);
        access_failures++;
        break;
      end
    end
    @(posedge pclk);
    #100;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    rst_core_n  = 1'b1;
    rst_rclk_n  = 8'hff;
    presetn     = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    apb_pstrb   = 4'hf;
    apb_pprot   = 3'd0;
    scan_clk    = 1'b0;
    scan_mode   = 1'b0;
    scan_enable = 1'b0;
    scan_in     = 20'd0;
    access_failures = 0;

    // Every raw reset at once
    #RESET_START;
    rst_core_n  = 1'b0;
    rst_rclk_n  = 8'h00;
    presetn     = 1'b0;
    #RESET_LENGTH;
    rst_core_n  = 1'b1;
    rst_rclk_n  = 8'hff;
    presetn     = 1'b1;

    // The histogram clear after reset and the lanes' buffer start run here
    #SETTLE;

    // Registers of every domain, and the handshakes behind them
    access(1'b0, 12'h000, 32'd0, "ID");
    access(1'b0, 12'h004, 32'd0, "CONFIG");
    access(1'b0, 12'h008, 32'd0, "CONFIG_PENDING");
    access(1'b0, 12'h00C, 32'd0, "RESET_STATUS");
    for (int lane = 0; lane < 8; lane++) begin
      access(1'b0, 12'h020 + 12'(4 * lane), 32'd0, $sformatf("LANE_STATUS %0d", lane));
    end
    access(1'b0, 12'h044, 32'd0, "ALIGN_STATUS");
    access(1'b0, 12'h048, 32'd0, "ALIGN_OFFSET");
    access(1'b0, 12'h054, 32'd0, "HIST_STATUS");
    access(1'b0, 12'h05C, 32'd0, "HIST_DATA");

    // A configuration load in every lane, then the status item that shows it
    access(1'b1, 12'h004, 32'h0001_4413, "CONFIG");
    for (int poll = 0; poll < 4; poll++) begin
      access(1'b0, 12'h008, 32'd0, "CONFIG_PENDING");
    end
    access(1'b1, 12'h010, 32'd10, "STATUS_SELECT");
    for (int lane = 0; lane < 8; lane++) begin
      access(1'b0, 12'h020 + 12'(4 * lane), 32'd0, $sformatf("LANE_STATUS %0d", lane));
    end

    // Alignment and sampling run on the random data
    access(1'b1, 12'h050, 32'd1, "HIST_CONTROL");
    access(1'b1, 12'h040, 32'd2, "ALIGN_CONTROL");
    for (int poll = 0; poll < 4; poll++) begin
      access(1'b0, 12'h044, 32'd0, "ALIGN_STATUS");
    end
    access(1'b0, 12'h05C, 32'd0, "HIST_DATA");
    access(1'b0, 12'h00C, 32'd0, "RESET_STATUS");
    #SETTLE;

    // Verdict
    for (int group = 0; group < GROUPS; group++) begin
      $display("GROUP %-52s unknown in %0d samples", group_name(group), unknown_count[group]);
    end
    if (access_failures == 0 && unknown_total == 0) begin
      $display("XPROP PASS at %0t ps", $time);
    end
    else begin
      $display("XPROP FAIL: %0d unknown samples, %0d failed accesses", unknown_total, access_failures);
    end
    $finish;
  end

endmodule
