// ============================================================================
// dvf.sv
// Displaced-vertex finder, top level
// ============================================================================

module dvf #(
    parameter int LANES = 5
) (
    // clocks and resets
    input  logic        clk,
    input  logic        ctl_clk,
    input  logic        rst_n,
    input  logic        ctl_rst_n,

    // track input
    input  logic        trk_valid,
    output logic        trk_ready,
    input  logic [95:0] trk_data,
    input  logic        trk_eoe,

    // vertex output
    output logic        vtx_valid,
    input  logic        vtx_ready,
    output logic [31:0] vtx_data,
    output logic        vtx_last,

    // AXI4-Lite slave
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    // scan
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    localparam int BANKS = 4;
    localparam int CW    = $clog2(LANES + 1);

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------
    logic core_port_rst_n;
    logic core_rst_n;
    logic core_rst_ctl_n;
    logic ctl_port_rst_n;
    logic ctl_rst_sync_n;

    dvf_reset_sync u_core_rst (
        .clk        (clk),
        .rst_in_n   (rst_n),
        .scan_mode  (scan_mode),
        .port_rst_n (core_port_rst_n),
        .rst_out_n  (core_rst_n)
    );

    // The AXI readies must fall with a core reset. Taking it through a
    // ctl_clk synchronizer keeps the 700 ps AXI output budget clear of
    // clk-launched paths.
    dvf_reset_sync #(
        .LOGIC_STAGE (1'b0)
    ) u_core_rst_ctl (
        .clk        (ctl_clk),
        .rst_in_n   (rst_n),
        .scan_mode  (scan_mode),
        .port_rst_n (core_rst_ctl_n),
        .rst_out_n  ()
    );

    dvf_reset_sync u_ctl_rst (
        .clk        (ctl_clk),
        .rst_in_n   (ctl_rst_n),
        .scan_mode  (scan_mode),
        .port_rst_n (ctl_port_rst_n),
        .rst_out_n  (ctl_rst_sync_n)
    );

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Control domain: AXI slave and configuration
    // ------------------------------------------------------------------------
    logic          reg_wr_en;
    logic [9:0]    reg_wr_addr;
    logic [31:0]   reg_wr_data;
    logic [3:0]    reg_wr_strb;
    logic [9:0]    reg_rd_addr;
    logic [31:0]   cfg_rd_data;

    logic          cfg_enable;
    logic          cfg_spy;
    logic [7:0]    cfg_threshold;
    logic [15:0]   cfg_phi_origin;
    logic [3:0]    cfg_phi_shift;
    logic [15:0]   cfg_z_origin;
    logic [3:0]    cfg_z_shift;
    logic [511:0]  cfg_kappa_scale;
    logic [511:0]  cfg_d0_scale;
    logic [511:0]  cfg_tanl_scale;

    logic [31:0]   cnt_events;
    logic [31:0]   cnt_tracks;
    logic [31:0]   cnt_votes;
    logic [31:0]   cnt_drops;
    logic [31:0]   cnt_stalls;
    logic [31:0]   fill_last;
    logic [31:0]   fill_max;
    logic          status_idle;

    dvf_axi_slave u_axi (
        .ctl_clk     (ctl_clk),
        .ctl_rst_n   (ctl_rst_sync_n),
        .port_rst_n  (ctl_port_rst_n),
        .core_rst_n  (core_rst_ctl_n),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .reg_wr_en   (reg_wr_en),
        .reg_wr_addr (reg_wr_addr),
        .reg_wr_data (reg_wr_data),
        .reg_wr_strb (reg_wr_strb),
        .reg_rd_addr (reg_rd_addr),
        .cfg_rd_data (cfg_rd_data),
        .cnt_events  (cnt_events),
        .cnt_tracks  (cnt_tracks),
        .cnt_votes   (cnt_votes),
        .cnt_drops   (cnt_drops),
        .cnt_stalls  (cnt_stalls),
        .fill_last   (fill_last),
        .fill_max    (fill_max),
        .status_idle (status_idle)
    );

    dvf_radius_table u_table (
        .ctl_clk         (ctl_clk),
        .ctl_rst_n       (ctl_rst_sync_n),
        .wr_en           (reg_wr_en),
        .wr_addr         (reg_wr_addr),
        .wr_data         (reg_wr_data),
        .wr_strb         (reg_wr_strb),
        .rd_addr         (reg_rd_addr),
        .rd_data         (cfg_rd_data),
        .cfg_enable      (cfg_enable),
        .cfg_spy         (cfg_spy),
        .cfg_threshold   (cfg_threshold),
        .cfg_phi_origin  (cfg_phi_origin),
        .cfg_phi_shift   (cfg_phi_shift),
        .cfg_z_origin    (cfg_z_origin),
        .cfg_z_shift     (cfg_z_shift),
        .cfg_kappa_scale (cfg_kappa_scale),
        .cfg_d0_scale    (cfg_d0_scale),
        .cfg_tanl_scale  (cfg_tanl_scale)
    );

    // ------------------------------------------------------------------------
    // Event controller
    // ------------------------------------------------------------------------
    logic          event_done;
    logic          first_dispatch;
    logic          track_accepted;
    logic          readout_idle;
    logic          fill_copy;
    logic          fill_start;
    logic          scan_start;
    logic          spy_event;
    logic [7:0]    threshold_event;
    logic [7:0]    event_number;
    logic          event_restart;
    logic          ingress_idle;
    logic          init_clear;
    logic [6:0]    init_addr;
    logic [BANKS-1:0] bank_write;
    logic [BANKS-1:0] bank_busy;

    dvf_event_ctrl u_ctrl (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .cfg_spy         (cfg_spy),
        .cfg_threshold   (cfg_threshold),
        .event_done      (event_done),
        .first_dispatch  (first_dispatch),
        .ingress_idle    (ingress_idle),
        .bank_write      (bank_write),
        .readout_idle    (readout_idle),
        .fill_copy       (fill_copy),
        .fill_start      (fill_start),
        .scan_start      (scan_start),
        .spy_event       (spy_event),
        .threshold_event (threshold_event),
        .event_number    (event_number),
        .event_restart   (event_restart),
        .status_idle     (status_idle),
        .init_clear      (init_clear),
        .init_addr       (init_addr),
        .fill_last       (fill_last),
        .fill_max        (fill_max)
    );

    // ------------------------------------------------------------------------
    // Track ingress
    // ------------------------------------------------------------------------
    logic [LANES-1:0] lane_free;
    logic [LANES-1:0] lane_busy;
    logic [LANES-1:0] lane_start;
    logic [65:0]      lane_track;
    logic             arb_busy;
    logic             votes_idle;

    assign votes_idle = ~(|lane_busy) & ~arb_busy & ~(|bank_busy);

    dvf_ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .port_rst_n     (core_port_rst_n),
        .trk_valid      (trk_valid),
        .trk_ready      (trk_ready),
        .trk_data       (trk_data[65:0]),
        .trk_eoe        (trk_eoe),
        .cfg_enable     (cfg_enable),
        .fill_start     (fill_start),
        .votes_idle     (votes_idle),
        .lane_free      (lane_free),
        .lane_start     (lane_start),
        .lane_track     (lane_track),
        .first_dispatch (first_dispatch),
        .event_done     (event_done),
        .track_accepted (track_accepted),
        .idle           (ingress_idle)
    );

    // ------------------------------------------------------------------------
    // Rasterizer lanes
    // ------------------------------------------------------------------------
    logic [LANES-1:0]   vote_valid;
    logic [LANES*5-1:0] vote_ring;
    logic [LANES*5-1:0] vote_phi;
    logic [LANES*2-1:0] vote_z;
    logic [LANES-1:0]   vote_grant;
    logic [LANES-1:0]   lane_drop;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        dvf_lane u_lane (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .scan_en     (scan_en),
            .start       (lane_start[lane]),
            .track       (lane_track),
            .free        (lane_free[lane]),
            .busy        (lane_busy[lane]),
            .kappa_scale (cfg_kappa_scale),
            .d0_scale    (cfg_d0_scale),
            .tanl_scale  (cfg_tanl_scale),
            .phi_origin  (cfg_phi_origin),
            .phi_shift   (cfg_phi_shift),
            .z_origin    (cfg_z_origin),
            .z_shift     (cfg_z_shift),
            .vote_valid  (vote_valid[lane]),
            .vote_ring   (vote_ring[lane*5 +: 5]),
            .vote_phi    (vote_phi[lane*5 +: 5]),
            .vote_z      (vote_z[lane*2 +: 2]),
            .vote_grant  (vote_grant[lane]),
            .drop        (lane_drop[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Bank arbiter and crossbar
    // ------------------------------------------------------------------------
    logic [BANKS-1:0]   bank_vote_valid;
    logic [BANKS*7-1:0] bank_vote_addr;
    logic [BANKS*3-1:0] bank_vote_byte;
    logic [CW-1:0]      stall_count;

    dvf_arbiter #(
        .LANES (LANES)
    ) u_arbiter (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .vote_valid  (vote_valid),
        .vote_ring   (vote_ring),
        .vote_phi    (vote_phi),
        .vote_z      (vote_z),
        .vote_grant  (vote_grant),
        .bank_valid  (bank_vote_valid),
        .bank_addr   (bank_vote_addr),
        .bank_byte   (bank_vote_byte),
        .busy        (arb_busy),
        .stall_count (stall_count)
    );

    // ------------------------------------------------------------------------
    // Accumulator banks
    // ------------------------------------------------------------------------
    logic              scan_ren;
    logic [6:0]        scan_addr;
    logic [BANKS*64-1:0] scan_data;
    logic              clear_wen;
    logic [6:0]        clear_addr;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        dvf_bank u_bank (
            .clk        (clk),
            .rst_n      (core_rst_n),
            .fill_copy  (fill_copy),
            .vote_valid (bank_vote_valid[bank]),
            .vote_addr  (bank_vote_addr[bank*7 +: 7]),
            .vote_byte  (bank_vote_byte[bank*3 +: 3]),
            .busy       (bank_busy[bank]),
            .write      (bank_write[bank]),
            .scan_ren   (scan_ren),
            .scan_addr  (scan_addr),
            .scan_data  (scan_data[bank*64 +: 64]),
            .clear_wen  (clear_wen),
            .clear_addr (clear_addr),
            .init_clear (init_clear),
            .init_addr  (init_addr)
        );
    end

    // ------------------------------------------------------------------------
    // Peak scanner, ranker and vertex egress
    // ------------------------------------------------------------------------
    dvf_readout u_readout (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .port_rst_n   (core_port_rst_n),
        .scan_en      (scan_en),
        .start        (scan_start),
        .spy          (spy_event),
        .threshold    (threshold_event),
        .event_number (event_number),
        .restart      (event_restart),
        .idle         (readout_idle),
        .scan_ren     (scan_ren),
        .scan_addr    (scan_addr),
        .scan_data    (scan_data),
        .clear_wen    (clear_wen),
        .clear_addr   (clear_addr),
        .vtx_valid    (vtx_valid),
        .vtx_ready    (vtx_ready),
        .vtx_data     (vtx_data),
        .vtx_last     (vtx_last)
    );

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    dvf_counters #(
        .LANES (LANES)
    ) u_counters (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .event_done     (event_done),
        .track_accepted (track_accepted),
        .bank_write     (bank_write),
        .lane_drop      (lane_drop),
        .stall_count    (stall_count),
        .cnt_events     (cnt_events),
        .cnt_tracks     (cnt_tracks),
        .cnt_votes      (cnt_votes),
        .cnt_drops      (cnt_drops),
        .cnt_stalls     (cnt_stalls)
    );

endmodule
