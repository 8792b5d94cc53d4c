// ============================================================================
// dvf_radius_table.sv
// Configuration registers and radius constants
// ============================================================================

module dvf_radius_table (
    input  logic         ctl_clk,
    input  logic         ctl_rst_n,

    // register access
    input  logic         wr_en,
    input  logic [9:0]   wr_addr,
    input  logic [31:0]  wr_data,
    input  logic [3:0]   wr_strb,
    input  logic [9:0]   rd_addr,
    output logic [31:0]  rd_data,

    // configuration
    output logic         cfg_enable,
    output logic         cfg_spy,
    output logic [7:0]   cfg_threshold,
    output logic [15:0]  cfg_phi_origin,
    output logic [3:0]   cfg_phi_shift,
    output logic [15:0]  cfg_z_origin,
    output logic [3:0]   cfg_z_shift,
    output logic [511:0] cfg_kappa_scale,
    output logic [511:0] cfg_d0_scale,
    output logic [511:0] cfg_tanl_scale
);

    // Word addresses, and pages of 32 words selected by address bits 9:5
    localparam logic [9:0] ADDR_CTRL        = 10'h000;
    localparam logic [9:0] ADDR_THRESHOLD   = 10'h001;
    localparam logic [9:0] ADDR_PHI_BINNING = 10'h002;
    localparam logic [9:0] ADDR_Z_BINNING   = 10'h003;
    localparam logic [4:0] PAGE_RADIUS_KD   = 5'h02;
    localparam logic [4:0] PAGE_RADIUS_T    = 5'h03;

    logic [1:0]        ctrl_q;
    logic [7:0]        threshold_q;
    logic [19:0]       phi_binning_q;
    logic [19:0]       z_binning_q;
    logic [31:0][15:0] kappa_inv_q;
    logic [31:0][15:0] d0_inv_q;
    logic [31:0][15:0] tanl_inv_q;

    // ------------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------------
    logic        write_ctrl;
    logic        write_threshold;
    logic        write_phi_binning;
    logic        write_z_binning;
    logic        write_kd_page;
    logic        write_t_page;
    logic [31:0] write_radius;

    assign write_ctrl        = wr_en && wr_addr == ADDR_CTRL;
    assign write_threshold   = wr_en && wr_addr == ADDR_THRESHOLD;
    assign write_phi_binning = wr_en && wr_addr == ADDR_PHI_BINNING;
    assign write_z_binning   = wr_en && wr_addr == ADDR_Z_BINNING;
    assign write_kd_page     = wr_en && wr_addr[9:5] == PAGE_RADIUS_KD;
    assign write_t_page      = wr_en && wr_addr[9:5] == PAGE_RADIUS_T;

    always_comb begin
        write_radius = '0;
        write_radius[wr_addr[4:0]] = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Control and binning registers
    // ------------------------------------------------------------------------
    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            ctrl_q        <= '0;
            threshold_q   <= '0;
            phi_binning_q <= '0;
            z_binning_q   <= '0;
        end else begin
            if (write_ctrl && wr_strb[0])        ctrl_q               <= wr_data[1:0];
            if (write_threshold && wr_strb[0])   threshold_q          <= wr_data[7:0];
            if (write_phi_binning && wr_strb[0]) phi_binning_q[7:0]   <= wr_data[7:0];
            if (write_phi_binning && wr_strb[1]) phi_binning_q[15:8]  <= wr_data[15:8];
            if (write_phi_binning && wr_strb[2]) phi_binning_q[19:16] <= wr_data[19:16];
            if (write_z_binning && wr_strb[0])   z_binning_q[7:0]     <= wr_data[7:0];
            if (write_z_binning && wr_strb[1])   z_binning_q[15:8]    <= wr_data[15:8];
            if (write_z_binning && wr_strb[2])   z_binning_q[19:16]   <= wr_data[19:16];
        end
    end

    // ------------------------------------------------------------------------
    // Radius constants
    // ------------------------------------------------------------------------
    // The constants are held inverted. The kit's flip-flops have only an
    // inverted output, and synthesis keeps register polarity, so this saves
    // an inverter on each of the 1,536 bits.
    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            kappa_inv_q <= '1;
            d0_inv_q    <= '1;
            tanl_inv_q  <= '1;
        end else begin
            for (int r = 0; r < 32; r++) begin
                if (write_kd_page && write_radius[r] && wr_strb[0]) kappa_inv_q[r][7:0]  <= ~wr_data[7:0];
                if (write_kd_page && write_radius[r] && wr_strb[1]) kappa_inv_q[r][15:8] <= ~wr_data[15:8];
                if (write_kd_page && write_radius[r] && wr_strb[2]) d0_inv_q[r][7:0]     <= ~wr_data[23:16];
                if (write_kd_page && write_radius[r] && wr_strb[3]) d0_inv_q[r][15:8]    <= ~wr_data[31:24];
                if (write_t_page && write_radius[r] && wr_strb[0])  tanl_inv_q[r][7:0]   <= ~wr_data[7:0];
                if (write_t_page && write_radius[r] && wr_strb[1])  tanl_inv_q[r][15:8]  <= ~wr_data[15:8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------
    // Both radius pages share the low half of the select
    logic [15:0] radius_low;
    logic [15:0] radius_high;

    assign radius_low  = rd_addr[5] ? ~tanl_inv_q[rd_addr[4:0]] : ~kappa_inv_q[rd_addr[4:0]];
    assign radius_high = rd_addr[5] ? 16'h0000 : ~d0_inv_q[rd_addr[4:0]];

    always_comb begin
        rd_data = '0;
        if (rd_addr[9:5] == PAGE_RADIUS_KD || rd_addr[9:5] == PAGE_RADIUS_T) begin
            rd_data = {radius_high, radius_low};
        end else if (rd_addr[9:2] == 8'h00) begin
            case (rd_addr[1:0])
                2'd0: rd_data = {30'd0, ctrl_q};
                2'd1: rd_data = {24'd0, threshold_q};
                2'd2: rd_data = {12'd0, phi_binning_q};
                2'd3: rd_data = {12'd0, z_binning_q};
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Configuration outputs
    // ------------------------------------------------------------------------
    assign cfg_enable      = ctrl_q[0];
    assign cfg_spy         = ctrl_q[1];
    assign cfg_threshold   = threshold_q;
    assign cfg_phi_origin  = phi_binning_q[15:0];
    assign cfg_phi_shift   = phi_binning_q[19:16];
    assign cfg_z_origin    = z_binning_q[15:0];
    assign cfg_z_shift     = z_binning_q[19:16];
    assign cfg_kappa_scale = ~kappa_inv_q;
    assign cfg_d0_scale    = ~d0_inv_q;
    assign cfg_tanl_scale  = ~tanl_inv_q;

endmodule
