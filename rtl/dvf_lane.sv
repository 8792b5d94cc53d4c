// ============================================================================
// dvf_lane.sv
// Rasterizer lane, one track point per cycle
// ============================================================================

module dvf_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // track from the ingress
    input  logic         start,
    input  logic [65:0]  track,
    output logic         free,
    output logic         busy,

    // radius table and binning
    input  logic [511:0] kappa_scale,
    input  logic [511:0] d0_scale,
    input  logic [511:0] tanl_scale,
    input  logic [15:0]  phi_origin,
    input  logic [3:0]   phi_shift,
    input  logic [15:0]  z_origin,
    input  logic [3:0]   z_shift,

    // votes to the arbiter
    output logic         vote_valid,
    output logic [4:0]   vote_ring,
    output logic [4:0]   vote_phi,
    output logic [1:0]   vote_z,
    input  logic         vote_grant,
    output logic         drop
);

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------
    logic gclk;

    dvf_clock_gate u_gate (
        .clk     (clk),
        .enable  (busy | start),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // The whole pipeline moves on one enable taken straight from the skid
    // flag, so the arbiter grant never reaches the stage registers.
    logic advance;
    logic skid_valid;

    assign advance = ~skid_valid;

    // ------------------------------------------------------------------------
    // Radius stepper and constant select
    // ------------------------------------------------------------------------
    // step is the ring whose constants are selected next. It wraps to 0 as
    // ring 31 enters, so an idle lane already selects ring 0 and start stays
    // off the select path. The point held here is on ring step - 1.
    logic        point_valid;
    logic [4:0]  step;
    logic        last_point;
    logic [15:0] scale_k;
    logic [15:0] scale_d;
    logic [15:0] scale_z;

    assign last_point = (step == 5'd0);
    assign free       = last_point & (~point_valid | advance);

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
            step        <= 5'd0;
        end else begin
            if (start)
                point_valid <= 1'b1;
            else if (advance & last_point)
                point_valid <= 1'b0;

            if (start | (advance & ~last_point))
                step <= step + 5'd1;
        end
    end

    always_ff @(posedge gclk) begin
        if (~point_valid | advance) begin
            scale_k <= kappa_scale[{step, 4'd0} +: 16];
            scale_d <= d0_scale[{step, 4'd0} +: 16];
            scale_z <= tanl_scale[{step, 4'd0} +: 16];
        end
    end

    // ------------------------------------------------------------------------
    // Track operands
    // ------------------------------------------------------------------------
    logic signed [14:0] kappa;
    logic signed [12:0] d0;
    logic signed [13:0] tanl;
    logic signed [16:0] phi_base;
    logic signed [16:0] z_base;

    // The operands load whenever the stepper is free, which keeps start off
    // their enables. A load without start is never used, and the point that
    // leaves at that edge is still multiplied from the old values. The
    // binning origins are subtracted here, once a track, so the ctl_clk
    // registers reach only these registers and not the binning stage.
    always_ff @(posedge gclk) begin
        if (free) begin
            kappa <= track[14:0];
            d0    <= track[39:27];
            tanl  <= track[65:52];
            phi_base <= 17'($signed(track[26:15])) - 17'($signed(phi_origin));
            z_base   <= 17'($signed(track[51:40])) - 17'($signed(z_origin));
        end
    end

    // ------------------------------------------------------------------------
    // Multiply and floor
    // ------------------------------------------------------------------------
    // The products stay plain multiplies, because the equivalence proof
    // cannot follow digit sums written out by hand. Each is exact in its
    // width, and the arithmetic shift rounds toward minus infinity.
    logic signed [30:0] product_k;
    logic signed [28:0] product_d;
    logic signed [29:0] product_z;
    logic signed [14:0] floor_k;
    logic signed [12:0] floor_d;
    logic signed [13:0] floor_z;

    assign product_k = kappa * $signed({1'b0, scale_k});
    assign product_d = d0 * $signed({1'b0, scale_d});
    assign product_z = tanl * $signed({1'b0, scale_z});

    assign floor_k = 15'(product_k >>> 16);
    assign floor_d = 13'(product_d >>> 16);
    assign floor_z = 14'(product_z >>> 16);

    logic               term_valid;
    logic [4:0]         term_ring;
    logic signed [14:0] term_k;
    logic signed [12:0] term_d;
    logic signed [13:0] term_z;
    logic signed [16:0] term_phi_base;
    logic signed [16:0] term_z_base;

    always_ff @(posedge gclk) begin
        if (!rst_n)
            term_valid <= 1'b0;
        else if (advance)
            term_valid <= point_valid;
    end

    always_ff @(posedge gclk) begin
        if (advance) begin
            term_ring <= step - 5'd1;
            term_k    <= floor_k;
            term_d    <= floor_d;
            term_z    <= floor_z;
            term_phi_base <= phi_base;
            term_z_base   <= z_base;
        end
    end

    // ------------------------------------------------------------------------
    // Sum, binning and sector test
    // ------------------------------------------------------------------------
    // Both differences fit 17 bits signed over the whole input range.
    logic signed [16:0] phi_diff;
    logic signed [16:0] z_diff;
    logic [15:0]        phi_scaled;
    logic [15:0]        z_scaled;
    logic               in_sector;

    assign phi_diff = term_phi_base - 17'(term_k) - 17'(term_d);
    assign z_diff   = term_z_base + 17'(term_z);

    assign phi_scaled = phi_diff[15:0] >> phi_shift;
    assign z_scaled   = z_diff[15:0] >> z_shift;

    assign in_sector = ~phi_diff[16] & ~|phi_scaled[15:5] & ~z_diff[16] & ~|z_scaled[15:2];

    // ------------------------------------------------------------------------
    // Output register and skid
    // ------------------------------------------------------------------------
    logic        push;
    logic        taken;
    logic        out_valid;
    logic [11:0] out_vote;
    logic [11:0] skid_vote;
    logic [11:0] new_vote;
    logic        drop_q;

    assign push     = term_valid & in_sector;
    assign taken    = out_valid & vote_grant;
    assign new_vote = {term_ring, phi_scaled[4:0], z_scaled[1:0]};

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            drop_q     <= 1'b0;
        end else begin
            if (~out_valid | taken)
                out_valid <= skid_valid | push;

            if (skid_valid)
                skid_valid <= ~taken;
            else
                skid_valid <= push & out_valid & ~taken;

            drop_q <= advance & term_valid & ~in_sector;
        end
    end

    always_ff @(posedge gclk) begin
        if (~out_valid | taken)
            out_vote <= skid_valid ? skid_vote : new_vote;

        if (~skid_valid)
            skid_vote <= new_vote;
    end

    assign {vote_ring, vote_phi, vote_z} = out_vote;
    assign vote_valid = out_valid;
    assign drop       = drop_q;

    // A pending drop pulse keeps the gate open for the edge that clears it
    assign busy = point_valid | term_valid | out_valid | skid_valid | drop_q;

endmodule
