// ============================================================================
// dvf_axi_slave.sv
// AXI4-Lite slave for configuration and counters
// ============================================================================

module dvf_axi_slave (
    input  logic        ctl_clk,
    input  logic        ctl_rst_n,
    input  logic        port_rst_n,
    input  logic        core_rst_n,

    // AXI4-Lite
    input  logic        axi_awvalid,
    output logic        axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    // register file
    output logic        reg_wr_en,
    output logic [9:0]  reg_wr_addr,
    output logic [31:0] reg_wr_data,
    output logic [3:0]  reg_wr_strb,
    output logic [9:0]  reg_rd_addr,
    input  logic [31:0] cfg_rd_data,

    // counters, clk domain
    input  logic [31:0] cnt_events,
    input  logic [31:0] cnt_tracks,
    input  logic [31:0] cnt_votes,
    input  logic [31:0] cnt_drops,
    input  logic [31:0] cnt_stalls,
    input  logic [31:0] fill_last,
    input  logic [31:0] fill_max,
    input  logic        status_idle
);

    // Words 0x10 to 0x17 (bytes 0x040 to 0x05C)
    localparam logic [6:0] COUNTER_BLOCK = 7'h02;
    localparam logic [9:0] STATUS_WORD   = 10'h004;

    logic write_room;
    logic read_room;

    // ------------------------------------------------------------------------
    // Request acceptance
    // ------------------------------------------------------------------------
    logic write_ready_q;
    logic read_ready_q;
    logic read_pending_q;
    logic idle;
    logic write_offered;
    logic write_fire;
    logic read_fire;

    assign axi_awready = write_ready_q;
    assign axi_wready  = write_ready_q;
    assign axi_arready = read_ready_q;

    assign write_fire = axi_awvalid & axi_wvalid & axi_awready;
    assign read_fire  = axi_arvalid & axi_arready;

    // A ready rises only after its valids are seen, so AW and W are taken
    // together, and a write waiting at the same edge as a read goes first.
    assign idle          = ~write_ready_q & ~read_ready_q & ~read_pending_q;
    assign write_offered = axi_awvalid & axi_wvalid;

    // The ready, bvalid and rvalid registers take the reset one edge ahead
    // of the logic behind them, so an access taken at their last high edge
    // still finds that logic running.
    always_ff @(posedge ctl_clk) begin
        if (!port_rst_n || !core_rst_n) begin
            write_ready_q <= 1'b0;
            read_ready_q  <= 1'b0;
        end else if (idle) begin
            write_ready_q <= write_offered & write_room;
            read_ready_q  <= ~write_offered & axi_arvalid & read_room;
        end else begin
            if (write_fire) write_ready_q <= 1'b0;
            if (read_fire)  read_ready_q  <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Register write
    // ------------------------------------------------------------------------
    logic        wr_en_q;
    logic [9:0]  wr_addr_q;
    logic [31:0] wr_data_q;
    logic [3:0]  wr_strb_q;

    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) wr_en_q <= 1'b0;
        else            wr_en_q <= write_fire;
    end

    always_ff @(posedge ctl_clk) begin
        if (write_fire) begin
            wr_addr_q <= axi_awaddr[11:2];
            wr_data_q <= axi_wdata;
            wr_strb_q <= axi_wstrb;
        end
    end

    assign reg_wr_en   = wr_en_q;
    assign reg_wr_addr = wr_addr_q;
    assign reg_wr_data = wr_data_q;
    assign reg_wr_strb = wr_strb_q;

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------
    logic [9:0]  rd_addr_q;
    logic [31:0] read_data;

    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) read_pending_q <= 1'b0;
        else            read_pending_q <= read_fire;
    end

    always_ff @(posedge ctl_clk) begin
        if (read_fire) rd_addr_q <= axi_araddr[11:2];
    end

    assign reg_rd_addr = rd_addr_q;

    // Counters and status are clk registers read on a ctl_clk edge
    // (related clocks)
    always_comb begin
        read_data = cfg_rd_data;
        if (rd_addr_q == STATUS_WORD)
            read_data = {31'd0, status_idle};
        if (rd_addr_q[9:3] == COUNTER_BLOCK) begin
            case (rd_addr_q[2:0])
                3'd0:    read_data = cnt_events;
                3'd1:    read_data = cnt_tracks;
                3'd2:    read_data = cnt_votes;
                3'd3:    read_data = cnt_drops;
                3'd4:    read_data = cnt_stalls;
                3'd5:    read_data = fill_last;
                3'd6:    read_data = fill_max;
                default: read_data = '0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Write response
    // ------------------------------------------------------------------------
    // The B channel has no payload, so its skid buffer is a count of the
    // responses waiting behind the output register.
    logic       bvalid_q;
    logic [1:0] b_skid_count_q;
    logic       b_load;
    logic       b_pop;
    logic       b_push;

    assign b_load     = ~bvalid_q | axi_bready;
    assign b_pop      = b_load & (b_skid_count_q != 2'd0);
    assign b_push     = write_fire & ~(b_load & (b_skid_count_q == 2'd0));
    assign write_room = b_skid_count_q != 2'd2;

    always_ff @(posedge ctl_clk) begin
        if (!port_rst_n)
            bvalid_q <= 1'b0;
        else if (b_load)
            bvalid_q <= write_fire | (b_skid_count_q != 2'd0);
    end

    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            b_skid_count_q <= 2'd0;
        end else begin
            if (b_push && !b_pop)      b_skid_count_q <= b_skid_count_q + 2'd1;
            else if (b_pop && !b_push) b_skid_count_q <= b_skid_count_q - 2'd1;
        end
    end

    assign axi_bvalid = bvalid_q;
    assign axi_bresp  = 2'b00;

    // ------------------------------------------------------------------------
    // Read response
    // ------------------------------------------------------------------------
    // Every read result is written into the skid slot at the write pointer,
    // so only the pointers and the output register depend on rready.
    logic             rvalid_q;
    logic [31:0]      rdata_q;
    logic [1:0][31:0] r_skid_q;
    logic [1:0]       r_skid_count_q;
    logic             r_skid_write_q;
    logic             r_skid_read_q;
    logic             r_load;
    logic             r_pop;
    logic             r_direct;
    logic             r_push;

    assign r_load    = ~rvalid_q | axi_rready;
    assign r_pop     = r_load & (r_skid_count_q != 2'd0);
    assign r_direct  = r_load & (r_skid_count_q == 2'd0) & read_pending_q;
    assign r_push    = read_pending_q & ~r_direct;
    assign read_room = r_skid_count_q != 2'd2;

    // Output register
    always_ff @(posedge ctl_clk) begin
        if (!port_rst_n)
            rvalid_q <= 1'b0;
        else if (r_load)
            rvalid_q <= read_pending_q | (r_skid_count_q != 2'd0);
    end

    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n)
            rdata_q <= '0;
        else if (r_pop || r_direct)
            rdata_q <= (r_skid_count_q != 2'd0) ? r_skid_q[r_skid_read_q] : read_data;
    end

    // Skid buffer
    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            r_skid_count_q <= 2'd0;
            r_skid_write_q <= 1'b0;
            r_skid_read_q  <= 1'b0;
        end else begin
            if (r_push && !r_pop)      r_skid_count_q <= r_skid_count_q + 2'd1;
            else if (r_pop && !r_push) r_skid_count_q <= r_skid_count_q - 2'd1;
            if (r_push) r_skid_write_q <= ~r_skid_write_q;
            if (r_pop)  r_skid_read_q  <= ~r_skid_read_q;
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (read_pending_q) r_skid_q[r_skid_write_q] <= read_data;
    end

    assign axi_rvalid = rvalid_q;
    assign axi_rdata  = rdata_q;
    assign axi_rresp  = 2'b00;

endmodule
