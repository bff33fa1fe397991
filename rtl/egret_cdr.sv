// =============================================================================
// egret_cdr.sv
// Read clock-data tracking bank, top level
// =============================================================================

module egret_cdr (
  // Core clock and controller
  input  logic          clk_core,
  input  logic          rst_core_n,
  output logic [1599:0] mc_read_data,
  output logic          mc_read_valid,

  // PHY lanes
  input  logic          rclk0,
  input  logic          rst_rclk0_n,
  input  logic [399:0]  phy0_symbols,
  output logic [69:0]   phy0_phase,
  output logic [419:0]  phy0_threshold,

  input  logic          rclk1,
  input  logic          rst_rclk1_n,
  input  logic [399:0]  phy1_symbols,
  output logic [69:0]   phy1_phase,
  output logic [419:0]  phy1_threshold,

  input  logic          rclk2,
  input  logic          rst_rclk2_n,
  input  logic [399:0]  phy2_symbols,
  output logic [69:0]   phy2_phase,
  output logic [419:0]  phy2_threshold,

  input  logic          rclk3,
  input  logic          rst_rclk3_n,
  input  logic [399:0]  phy3_symbols,
  output logic [69:0]   phy3_phase,
  output logic [419:0]  phy3_threshold,

  input  logic          rclk4,
  input  logic          rst_rclk4_n,
  input  logic [399:0]  phy4_symbols,
  output logic [69:0]   phy4_phase,
  output logic [419:0]  phy4_threshold,

  input  logic          rclk5,
  input  logic          rst_rclk5_n,
  input  logic [399:0]  phy5_symbols,
  output logic [69:0]   phy5_phase,
  output logic [419:0]  phy5_threshold,

  input  logic          rclk6,
  input  logic          rst_rclk6_n,
  input  logic [399:0]  phy6_symbols,
  output logic [69:0]   phy6_phase,
  output logic [419:0]  phy6_threshold,

  input  logic          rclk7,
  input  logic          rst_rclk7_n,
  input  logic [399:0]  phy7_symbols,
  output logic [69:0]   phy7_phase,
  output logic [419:0]  phy7_threshold,

  // APB
  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  // Protection type is accepted and not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // Scan
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_enable,
  // Bits 19:16 feed the top chains, which are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]   scan_out
);

  logic                core_clock;
  logic                apb_clock;
  logic [7:0]          lane_clock;

  logic                core_reset_n;
  logic                apb_reset_n;
  logic                core_reset_seen_n;
  logic [7:0]          lane_reset_seen_n;

  logic [7:0][199:0]   core_symbols;
  logic [7:0][9:0]     core_error;
  logic [7:0][3:0]     core_pin;
  logic [7:0]          core_valid;
  logic [7:0][5:0]     core_status;
  logic [7:0][1:0]     core_move;
  logic [7:0]          lane_busy;
  logic [7:0]          lane_underflow;
  logic [7:0]          lane_overflow;
  logic [7:0]          lane_reset;

  logic [2:0]          cfg_phase_gain;
  logic [2:0]          cfg_integral_gain;
  logic [3:0]          cfg_level_step;
  logic [5:0]          cfg_span;
  logic                cfg_phase_hold;
  logic                cfg_level_hold;
  logic [7:0]          cfg_request;
  logic [7:0]          cfg_ack;
  logic [7:0]          stat_request;
  logic [3:0]          stat_select;
  logic [7:0]          stat_ack;
  logic [7:0][31:0]    stat_data;

  logic [7:0][199:0]   band_symbols;
  logic [7:0]          band_valid;
  logic [7:0][39:0]    training_fields;

  logic                align_train;
  logic                align_start;
  logic                align_aligned;
  logic                align_running;
  logic                align_failed;
  logic [7:0]          lane_flagged;
  logic [31:0]         align_offsets;

  logic                hist_enable;
  logic                hist_clear;
  logic [7:0]          hist_clearing;
  logic                hist_clear_running;
  logic [7:0]          hist_read_request;
  logic [6:0]          hist_read_word;
  logic                hist_read_half;
  logic [7:0]          hist_read_done;
  logic [7:0][31:0]    hist_read_data;

  logic [7:0]          ram_read_enable;
  logic [7:0][6:0]     ram_read_address;
  logic [7:0][63:0]    ram_read_data;
  logic [7:0]          ram_write_enable;
  logic [7:0][6:0]     ram_write_address;
  logic [7:0][63:0]    ram_write_data;
  logic [7:0][63:0]    ram_write_mask;

  // ===========================================================================
  // Test clock muxes
  // ===========================================================================

  egret_clock_mux u_clock_mux_core (
    .functional_clk (clk_core),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (core_clock)
  );

  egret_clock_mux u_clock_mux_pclk (
    .functional_clk (pclk),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (apb_clock)
  );

  egret_clock_mux u_clock_mux_rclk0 (
    .functional_clk (rclk0),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (lane_clock[0])
  );

  egret_clock_mux u_clock_mux_rclk1 (
    .functional_clk (rclk1),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (lane_clock[1])
  );

  egret_clock_mux u_clock_mux_rclk2 (
    .functional_clk (rclk2),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (lane_clock[2])
  );

  egret_clock_mux u_clock_mux_rclk3 (
    .functional_clk (rclk3),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (lane_clock[3])
  );

  egret_clock_mux u_clock_mux_rclk4 (
    .functional_clk (rclk4),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (lane_clock[4])
  );

  egret_clock_mux u_clock_mux_rclk5 (
    .functional_clk (rclk5),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (lane_clock[5])
  );

  egret_clock_mux u_clock_mux_rclk6 (
    .functional_clk (rclk6),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (lane_clock[6])
  );

  egret_clock_mux u_clock_mux_rclk7 (
    .functional_clk (rclk7),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (lane_clock[7])
  );
  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================

  egret_reset_sync u_reset_sync_core (
    .clk         (core_clock),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  egret_reset_sync u_reset_sync_pclk (
    .clk         (apb_clock),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // Far-domain resets as seen by the APB slave
  egret_reset_sync u_reset_sync_pclk_core (
    .clk         (apb_clock),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_seen_n)
  );

  egret_reset_sync u_reset_sync_pclk_lane0 (
    .clk         (apb_clock),
    .reset_in_n  (rst_rclk0_n),
    .scan_mode   (scan_mode),
    .reset_out_n (lane_reset_seen_n[0])
  );

  egret_reset_sync u_reset_sync_pclk_lane1 (
    .clk         (apb_clock),
    .reset_in_n  (rst_rclk1_n),
    .scan_mode   (scan_mode),
    .reset_out_n (lane_reset_seen_n[1])
  );

  egret_reset_sync u_reset_sync_pclk_lane2 (
    .clk         (apb_clock),
    .reset_in_n  (rst_rclk2_n),
    .scan_mode   (scan_mode),
    .reset_out_n (lane_reset_seen_n[2])
  );

  egret_reset_sync u_reset_sync_pclk_lane3 (
    .clk         (apb_clock),
    .reset_in_n  (rst_rclk3_n),
    .scan_mode   (scan_mode),
    .reset_out_n (lane_reset_seen_n[3])
  );

  egret_reset_sync u_reset_sync_pclk_lane4 (
    .clk         (apb_clock),
    .reset_in_n  (rst_rclk4_n),
    .scan_mode   (scan_mode),
    .reset_out_n (lane_reset_seen_n[4])
  );

  egret_reset_sync u_reset_sync_pclk_lane5 (
    .clk         (apb_clock),
    .reset_in_n  (rst_rclk5_n),
    .scan_mode   (scan_mode),
    .reset_out_n (lane_reset_seen_n[5])
  );

  egret_reset_sync u_reset_sync_pclk_lane6 (
    .clk         (apb_clock),
    .reset_in_n  (rst_rclk6_n),
    .scan_mode   (scan_mode),
    .reset_out_n (lane_reset_seen_n[6])
  );

  egret_reset_sync u_reset_sync_pclk_lane7 (
    .clk         (apb_clock),
    .reset_in_n  (rst_rclk7_n),
    .scan_mode   (scan_mode),
    .reset_out_n (lane_reset_seen_n[7])
  );
  // ===========================================================================
  // Lanes
  // ===========================================================================

  // Lane L carries scan chains 2L and 2L+1
  egret_lane u_lane0 (
    .rclk              (lane_clock[0]),
    .rst_rclk_n        (rst_rclk0_n),
    .phy_symbols       (phy0_symbols),
    .phy_phase         (phy0_phase),
    .phy_threshold     (phy0_threshold),
    .clk_core          (core_clock),
    .rst_core_n        (rst_core_n),
    .core_symbols      (core_symbols[0]),
    .core_error        (core_error[0]),
    .core_pin          (core_pin[0]),
    .core_valid        (core_valid[0]),
    .core_status       (core_status[0]),
    .core_move         (core_move[0]),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_integral_gain (cfg_integral_gain),
    .cfg_level_step    (cfg_level_step),
    .cfg_span          (cfg_span),
    .cfg_phase_hold    (cfg_phase_hold),
    .cfg_level_hold    (cfg_level_hold),
    .cfg_request       (cfg_request[0]),
    .cfg_ack           (cfg_ack[0]),
    .stat_request      (stat_request[0]),
    .stat_select       (stat_select),
    .stat_ack          (stat_ack[0]),
    .stat_data         (stat_data[0]),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  egret_lane u_lane1 (
    .rclk              (lane_clock[1]),
    .rst_rclk_n        (rst_rclk1_n),
    .phy_symbols       (phy1_symbols),
    .phy_phase         (phy1_phase),
    .phy_threshold     (phy1_threshold),
    .clk_core          (core_clock),
    .rst_core_n        (rst_core_n),
    .core_symbols      (core_symbols[1]),
    .core_error        (core_error[1]),
    .core_pin          (core_pin[1]),
    .core_valid        (core_valid[1]),
    .core_status       (core_status[1]),
    .core_move         (core_move[1]),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_integral_gain (cfg_integral_gain),
    .cfg_level_step    (cfg_level_step),
    .cfg_span          (cfg_span),
    .cfg_phase_hold    (cfg_phase_hold),
    .cfg_level_hold    (cfg_level_hold),
    .cfg_request       (cfg_request[1]),
    .cfg_ack           (cfg_ack[1]),
    .stat_request      (stat_request[1]),
    .stat_select       (stat_select),
    .stat_ack          (stat_ack[1]),
    .stat_data         (stat_data[1]),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  egret_lane u_lane2 (
    .rclk              (lane_clock[2]),
    .rst_rclk_n        (rst_rclk2_n),
    .phy_symbols       (phy2_symbols),
    .phy_phase         (phy2_phase),
    .phy_threshold     (phy2_threshold),
    .clk_core          (core_clock),
    .rst_core_n        (rst_core_n),
    .core_symbols      (core_symbols[2]),
    .core_error        (core_error[2]),
    .core_pin          (core_pin[2]),
    .core_valid        (core_valid[2]),
    .core_status       (core_status[2]),
    .core_move         (core_move[2]),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_integral_gain (cfg_integral_gain),
    .cfg_level_step    (cfg_level_step),
    .cfg_span          (cfg_span),
    .cfg_phase_hold    (cfg_phase_hold),
    .cfg_level_hold    (cfg_level_hold),
    .cfg_request       (cfg_request[2]),
    .cfg_ack           (cfg_ack[2]),
    .stat_request      (stat_request[2]),
    .stat_select       (stat_select),
    .stat_ack          (stat_ack[2]),
    .stat_data         (stat_data[2]),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  egret_lane u_lane3 (
    .rclk              (lane_clock[3]),
    .rst_rclk_n        (rst_rclk3_n),
    .phy_symbols       (phy3_symbols),
    .phy_phase         (phy3_phase),
    .phy_threshold     (phy3_threshold),
    .clk_core          (core_clock),
    .rst_core_n        (rst_core_n),
    .core_symbols      (core_symbols[3]),
    .core_error        (core_error[3]),
    .core_pin          (core_pin[3]),
    .core_valid        (core_valid[3]),
    .core_status       (core_status[3]),
    .core_move         (core_move[3]),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_integral_gain (cfg_integral_gain),
    .cfg_level_step    (cfg_level_step),
    .cfg_span          (cfg_span),
    .cfg_phase_hold    (cfg_phase_hold),
    .cfg_level_hold    (cfg_level_hold),
    .cfg_request       (cfg_request[3]),
    .cfg_ack           (cfg_ack[3]),
    .stat_request      (stat_request[3]),
    .stat_select       (stat_select),
    .stat_ack          (stat_ack[3]),
    .stat_data         (stat_data[3]),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  egret_lane u_lane4 (
    .rclk              (lane_clock[4]),
    .rst_rclk_n        (rst_rclk4_n),
    .phy_symbols       (phy4_symbols),
    .phy_phase         (phy4_phase),
    .phy_threshold     (phy4_threshold),
    .clk_core          (core_clock),
    .rst_core_n        (rst_core_n),
    .core_symbols      (core_symbols[4]),
    .core_error        (core_error[4]),
    .core_pin          (core_pin[4]),
    .core_valid        (core_valid[4]),
    .core_status       (core_status[4]),
    .core_move         (core_move[4]),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_integral_gain (cfg_integral_gain),
    .cfg_level_step    (cfg_level_step),
    .cfg_span          (cfg_span),
    .cfg_phase_hold    (cfg_phase_hold),
    .cfg_level_hold    (cfg_level_hold),
    .cfg_request       (cfg_request[4]),
    .cfg_ack           (cfg_ack[4]),
    .stat_request      (stat_request[4]),
    .stat_select       (stat_select),
    .stat_ack          (stat_ack[4]),
    .stat_data         (stat_data[4]),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8])
  );

  egret_lane u_lane5 (
    .rclk              (lane_clock[5]),
    .rst_rclk_n        (rst_rclk5_n),
    .phy_symbols       (phy5_symbols),
    .phy_phase         (phy5_phase),
    .phy_threshold     (phy5_threshold),
    .clk_core          (core_clock),
    .rst_core_n        (rst_core_n),
    .core_symbols      (core_symbols[5]),
    .core_error        (core_error[5]),
    .core_pin          (core_pin[5]),
    .core_valid        (core_valid[5]),
    .core_status       (core_status[5]),
    .core_move         (core_move[5]),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_integral_gain (cfg_integral_gain),
    .cfg_level_step    (cfg_level_step),
    .cfg_span          (cfg_span),
    .cfg_phase_hold    (cfg_phase_hold),
    .cfg_level_hold    (cfg_level_hold),
    .cfg_request       (cfg_request[5]),
    .cfg_ack           (cfg_ack[5]),
    .stat_request      (stat_request[5]),
    .stat_select       (stat_select),
    .stat_ack          (stat_ack[5]),
    .stat_data         (stat_data[5]),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10])
  );

  egret_lane u_lane6 (
    .rclk              (lane_clock[6]),
    .rst_rclk_n        (rst_rclk6_n),
    .phy_symbols       (phy6_symbols),
    .phy_phase         (phy6_phase),
    .phy_threshold     (phy6_threshold),
    .clk_core          (core_clock),
    .rst_core_n        (rst_core_n),
    .core_symbols      (core_symbols[6]),
    .core_error        (core_error[6]),
    .core_pin          (core_pin[6]),
    .core_valid        (core_valid[6]),
    .core_status       (core_status[6]),
    .core_move         (core_move[6]),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_integral_gain (cfg_integral_gain),
    .cfg_level_step    (cfg_level_step),
    .cfg_span          (cfg_span),
    .cfg_phase_hold    (cfg_phase_hold),
    .cfg_level_hold    (cfg_level_hold),
    .cfg_request       (cfg_request[6]),
    .cfg_ack           (cfg_ack[6]),
    .stat_request      (stat_request[6]),
    .stat_select       (stat_select),
    .stat_ack          (stat_ack[6]),
    .stat_data         (stat_data[6]),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12])
  );

  egret_lane u_lane7 (
    .rclk              (lane_clock[7]),
    .rst_rclk_n        (rst_rclk7_n),
    .phy_symbols       (phy7_symbols),
    .phy_phase         (phy7_phase),
    .phy_threshold     (phy7_threshold),
    .clk_core          (core_clock),
    .rst_core_n        (rst_core_n),
    .core_symbols      (core_symbols[7]),
    .core_error        (core_error[7]),
    .core_pin          (core_pin[7]),
    .core_valid        (core_valid[7]),
    .core_status       (core_status[7]),
    .core_move         (core_move[7]),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_integral_gain (cfg_integral_gain),
    .cfg_level_step    (cfg_level_step),
    .cfg_span          (cfg_span),
    .cfg_phase_hold    (cfg_phase_hold),
    .cfg_level_hold    (cfg_level_hold),
    .cfg_request       (cfg_request[7]),
    .cfg_ack           (cfg_ack[7]),
    .stat_request      (stat_request[7]),
    .stat_select       (stat_select),
    .stat_ack          (stat_ack[7]),
    .stat_data         (stat_data[7]),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14])
  );

  // Top chain outputs until stitching
  assign scan_out[19:16] = 4'd0;

  // Lane status bits
  for (genvar lane = 0; lane < 8; lane++) begin : g_status
    assign lane_busy[lane]       = core_status[lane][1];
    assign lane_underflow[lane]  = core_status[lane][2];
    assign lane_overflow[lane]   = core_status[lane][3];
    assign lane_reset[lane]      = core_status[lane][5];
    assign training_fields[lane] = band_symbols[lane][39:0];
  end

  // ===========================================================================
  // Read port and alignment
  // ===========================================================================

  egret_read_port u_read_port (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .core_symbols  (core_symbols),
    .core_valid    (core_valid),
    .lane_reset    (lane_reset),
    .aligned       (align_aligned),
    .band_symbols  (band_symbols),
    .band_valid    (band_valid),
    .mc_read_data  (mc_read_data),
    .mc_read_valid (mc_read_valid)
  );

  egret_align u_align (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .train           (align_train),
    .start           (align_start),
    .training_fields (training_fields),
    .band_valid      (band_valid),
    .lane_busy       (lane_busy),
    .lane_underflow  (lane_underflow),
    .lane_overflow   (lane_overflow),
    .core_move       (core_move),
    .aligned         (align_aligned),
    .running         (align_running),
    .failed          (align_failed),
    .lane_flagged    (lane_flagged),
    .offsets         (align_offsets)
  );

  // ===========================================================================
  // Histograms
  // ===========================================================================

  egret_histogram u_hist0 (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .band_symbols      (band_symbols[0]),
    .band_valid        (band_valid[0]),
    .core_error        (core_error[0]),
    .core_pin          (core_pin[0]),
    .core_valid        (core_valid[0]),
    .lane_reset        (lane_reset[0]),
    .sample_enable     (hist_enable),
    .clear             (hist_clear),
    .clearing          (hist_clearing[0]),
    .read_request      (hist_read_request[0]),
    .read_word         (hist_read_word),
    .read_half         (hist_read_half),
    .read_done         (hist_read_done[0]),
    .read_data         (hist_read_data[0]),
    .ram_read_enable   (ram_read_enable[0]),
    .ram_read_address  (ram_read_address[0]),
    .ram_read_data     (ram_read_data[0]),
    .ram_write_enable  (ram_write_enable[0]),
    .ram_write_address (ram_write_address[0]),
    .ram_write_data    (ram_write_data[0]),
    .ram_write_mask    (ram_write_mask[0])
  );

  egret_hist_ram u_hist_ram0 (
    .clk           (core_clock),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (ram_read_data[0]),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0]),
    .write_data    (ram_write_data[0]),
    .write_mask    (ram_write_mask[0])
  );

  egret_histogram u_hist1 (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .band_symbols      (band_symbols[1]),
    .band_valid        (band_valid[1]),
    .core_error        (core_error[1]),
    .core_pin          (core_pin[1]),
    .core_valid        (core_valid[1]),
    .lane_reset        (lane_reset[1]),
    .sample_enable     (hist_enable),
    .clear             (hist_clear),
    .clearing          (hist_clearing[1]),
    .read_request      (hist_read_request[1]),
    .read_word         (hist_read_word),
    .read_half         (hist_read_half),
    .read_done         (hist_read_done[1]),
    .read_data         (hist_read_data[1]),
    .ram_read_enable   (ram_read_enable[1]),
    .ram_read_address  (ram_read_address[1]),
    .ram_read_data     (ram_read_data[1]),
    .ram_write_enable  (ram_write_enable[1]),
    .ram_write_address (ram_write_address[1]),
    .ram_write_data    (ram_write_data[1]),
    .ram_write_mask    (ram_write_mask[1])
  );

  egret_hist_ram u_hist_ram1 (
    .clk           (core_clock),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (ram_read_data[1]),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1]),
    .write_data    (ram_write_data[1]),
    .write_mask    (ram_write_mask[1])
  );

  egret_histogram u_hist2 (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .band_symbols      (band_symbols[2]),
    .band_valid        (band_valid[2]),
    .core_error        (core_error[2]),
    .core_pin          (core_pin[2]),
    .core_valid        (core_valid[2]),
    .lane_reset        (lane_reset[2]),
    .sample_enable     (hist_enable),
    .clear             (hist_clear),
    .clearing          (hist_clearing[2]),
    .read_request      (hist_read_request[2]),
    .read_word         (hist_read_word),
    .read_half         (hist_read_half),
    .read_done         (hist_read_done[2]),
    .read_data         (hist_read_data[2]),
    .ram_read_enable   (ram_read_enable[2]),
    .ram_read_address  (ram_read_address[2]),
    .ram_read_data     (ram_read_data[2]),
    .ram_write_enable  (ram_write_enable[2]),
    .ram_write_address (ram_write_address[2]),
    .ram_write_data    (ram_write_data[2]),
    .ram_write_mask    (ram_write_mask[2])
  );

  egret_hist_ram u_hist_ram2 (
    .clk           (core_clock),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2]),
    .read_data     (ram_read_data[2]),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2]),
    .write_data    (ram_write_data[2]),
    .write_mask    (ram_write_mask[2])
  );

  egret_histogram u_hist3 (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .band_symbols      (band_symbols[3]),
    .band_valid        (band_valid[3]),
    .core_error        (core_error[3]),
    .core_pin          (core_pin[3]),
    .core_valid        (core_valid[3]),
    .lane_reset        (lane_reset[3]),
    .sample_enable     (hist_enable),
    .clear             (hist_clear),
    .clearing          (hist_clearing[3]),
    .read_request      (hist_read_request[3]),
    .read_word         (hist_read_word),
    .read_half         (hist_read_half),
    .read_done         (hist_read_done[3]),
    .read_data         (hist_read_data[3]),
    .ram_read_enable   (ram_read_enable[3]),
    .ram_read_address  (ram_read_address[3]),
    .ram_read_data     (ram_read_data[3]),
    .ram_write_enable  (ram_write_enable[3]),
    .ram_write_address (ram_write_address[3]),
    .ram_write_data    (ram_write_data[3]),
    .ram_write_mask    (ram_write_mask[3])
  );

  egret_hist_ram u_hist_ram3 (
    .clk           (core_clock),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3]),
    .read_data     (ram_read_data[3]),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3]),
    .write_data    (ram_write_data[3]),
    .write_mask    (ram_write_mask[3])
  );

  egret_histogram u_hist4 (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .band_symbols      (band_symbols[4]),
    .band_valid        (band_valid[4]),
    .core_error        (core_error[4]),
    .core_pin          (core_pin[4]),
    .core_valid        (core_valid[4]),
    .lane_reset        (lane_reset[4]),
    .sample_enable     (hist_enable),
    .clear             (hist_clear),
    .clearing          (hist_clearing[4]),
    .read_request      (hist_read_request[4]),
    .read_word         (hist_read_word),
    .read_half         (hist_read_half),
    .read_done         (hist_read_done[4]),
    .read_data         (hist_read_data[4]),
    .ram_read_enable   (ram_read_enable[4]),
    .ram_read_address  (ram_read_address[4]),
    .ram_read_data     (ram_read_data[4]),
    .ram_write_enable  (ram_write_enable[4]),
    .ram_write_address (ram_write_address[4]),
    .ram_write_data    (ram_write_data[4]),
    .ram_write_mask    (ram_write_mask[4])
  );

  egret_hist_ram u_hist_ram4 (
    .clk           (core_clock),
    .read_enable   (ram_read_enable[4]),
    .read_address  (ram_read_address[4]),
    .read_data     (ram_read_data[4]),
    .write_enable  (ram_write_enable[4]),
    .write_address (ram_write_address[4]),
    .write_data    (ram_write_data[4]),
    .write_mask    (ram_write_mask[4])
  );

  egret_histogram u_hist5 (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .band_symbols      (band_symbols[5]),
    .band_valid        (band_valid[5]),
    .core_error        (core_error[5]),
    .core_pin          (core_pin[5]),
    .core_valid        (core_valid[5]),
    .lane_reset        (lane_reset[5]),
    .sample_enable     (hist_enable),
    .clear             (hist_clear),
    .clearing          (hist_clearing[5]),
    .read_request      (hist_read_request[5]),
    .read_word         (hist_read_word),
    .read_half         (hist_read_half),
    .read_done         (hist_read_done[5]),
    .read_data         (hist_read_data[5]),
    .ram_read_enable   (ram_read_enable[5]),
    .ram_read_address  (ram_read_address[5]),
    .ram_read_data     (ram_read_data[5]),
    .ram_write_enable  (ram_write_enable[5]),
    .ram_write_address (ram_write_address[5]),
    .ram_write_data    (ram_write_data[5]),
    .ram_write_mask    (ram_write_mask[5])
  );

  egret_hist_ram u_hist_ram5 (
    .clk           (core_clock),
    .read_enable   (ram_read_enable[5]),
    .read_address  (ram_read_address[5]),
    .read_data     (ram_read_data[5]),
    .write_enable  (ram_write_enable[5]),
    .write_address (ram_write_address[5]),
    .write_data    (ram_write_data[5]),
    .write_mask    (ram_write_mask[5])
  );

  egret_histogram u_hist6 (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .band_symbols      (band_symbols[6]),
    .band_valid        (band_valid[6]),
    .core_error        (core_error[6]),
    .core_pin          (core_pin[6]),
    .core_valid        (core_valid[6]),
    .lane_reset        (lane_reset[6]),
    .sample_enable     (hist_enable),
    .clear             (hist_clear),
    .clearing          (hist_clearing[6]),
    .read_request      (hist_read_request[6]),
    .read_word         (hist_read_word),
    .read_half         (hist_read_half),
    .read_done         (hist_read_done[6]),
    .read_data         (hist_read_data[6]),
    .ram_read_enable   (ram_read_enable[6]),
    .ram_read_address  (ram_read_address[6]),
    .ram_read_data     (ram_read_data[6]),
    .ram_write_enable  (ram_write_enable[6]),
    .ram_write_address (ram_write_address[6]),
    .ram_write_data    (ram_write_data[6]),
    .ram_write_mask    (ram_write_mask[6])
  );

  egret_hist_ram u_hist_ram6 (
    .clk           (core_clock),
    .read_enable   (ram_read_enable[6]),
    .read_address  (ram_read_address[6]),
    .read_data     (ram_read_data[6]),
    .write_enable  (ram_write_enable[6]),
    .write_address (ram_write_address[6]),
    .write_data    (ram_write_data[6]),
    .write_mask    (ram_write_mask[6])
  );

  egret_histogram u_hist7 (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .band_symbols      (band_symbols[7]),
    .band_valid        (band_valid[7]),
    .core_error        (core_error[7]),
    .core_pin          (core_pin[7]),
    .core_valid        (core_valid[7]),
    .lane_reset        (lane_reset[7]),
    .sample_enable     (hist_enable),
    .clear             (hist_clear),
    .clearing          (hist_clearing[7]),
    .read_request      (hist_read_request[7]),
    .read_word         (hist_read_word),
    .read_half         (hist_read_half),
    .read_done         (hist_read_done[7]),
    .read_data         (hist_read_data[7]),
    .ram_read_enable   (ram_read_enable[7]),
    .ram_read_address  (ram_read_address[7]),
    .ram_read_data     (ram_read_data[7]),
    .ram_write_enable  (ram_write_enable[7]),
    .ram_write_address (ram_write_address[7]),
    .ram_write_data    (ram_write_data[7]),
    .ram_write_mask    (ram_write_mask[7])
  );

  egret_hist_ram u_hist_ram7 (
    .clk           (core_clock),
    .read_enable   (ram_read_enable[7]),
    .read_address  (ram_read_address[7]),
    .read_data     (ram_read_data[7]),
    .write_enable  (ram_write_enable[7]),
    .write_address (ram_write_address[7]),
    .write_data    (ram_write_data[7]),
    .write_mask    (ram_write_mask[7])
  );
  assign hist_clear_running = |hist_clearing;

  // ===========================================================================
  // Registers
  // ===========================================================================

  egret_apb u_apb (
    .pclk              (apb_clock),
    .apb_reset_n       (apb_reset_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_reset_seen_n (core_reset_seen_n),
    .lane_reset_seen_n (lane_reset_seen_n),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_integral_gain (cfg_integral_gain),
    .cfg_level_step    (cfg_level_step),
    .cfg_span          (cfg_span),
    .cfg_phase_hold    (cfg_phase_hold),
    .cfg_level_hold    (cfg_level_hold),
    .cfg_request       (cfg_request),
    .cfg_ack           (cfg_ack),
    .stat_request      (stat_request),
    .stat_select       (stat_select),
    .stat_ack          (stat_ack),
    .stat_data         (stat_data),
    .clk_core          (core_clock),
    .core_reset_n      (core_reset_n),
    .align_train       (align_train),
    .align_start       (align_start),
    .align_aligned     (align_aligned),
    .align_running     (align_running),
    .align_failed      (align_failed),
    .lane_valid        (band_valid),
    .lane_flagged      (lane_flagged),
    .align_offsets     (align_offsets),
    .hist_enable       (hist_enable),
    .hist_clear        (hist_clear),
    .hist_clearing     (hist_clear_running),
    .hist_read_request (hist_read_request),
    .hist_read_word    (hist_read_word),
    .hist_read_half    (hist_read_half),
    .hist_read_done    (hist_read_done),
    .hist_read_data    (hist_read_data)
  );

endmodule
