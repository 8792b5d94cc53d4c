// ============================================================================
// dvf_arbiter.sv
// Round-robin bank arbiter and vote crossbar
// ============================================================================

module dvf_arbiter #(
    parameter int LANES = 4
) (
    input  logic                             clk,
    input  logic                             rst_n,

    // lane outputs
    input  logic [LANES-1:0]                 vote_valid,
    input  logic [LANES*5-1:0]               vote_ring,
    input  logic [LANES*5-1:0]               vote_phi,
    input  logic [LANES*2-1:0]               vote_z,
    output logic [LANES-1:0]                 vote_grant,

    // bank inputs
    output logic [3:0]                       bank_valid,
    output logic [4*7-1:0]                   bank_addr,
    output logic [4*3-1:0]                   bank_byte,

    output logic                             busy,
    output logic [$clog2(LANES+1)-1:0]       stall_count
);

    localparam int BANKS       = 4;
    localparam int COUNT_WIDTH = $clog2(LANES + 1);

    // ------------------------------------------------------------------------
    // Vote decode
    // ------------------------------------------------------------------------
    logic [LANES-1:0][6:0]       lane_addr;
    logic [LANES-1:0][2:0]       lane_byte;
    logic [BANKS-1:0][LANES-1:0] request;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [4:0] ring;
            logic [4:0] phi;
            logic [1:0] z;

            ring = vote_ring[5*lane +: 5];
            phi  = vote_phi[5*lane +: 5];
            z    = vote_z[2*lane +: 2];

            lane_addr[lane] = {ring[4:1], z, phi[4]};
            lane_byte[lane] = phi[3:1];

            for (int bank = 0; bank < BANKS; bank++)
                request[bank][lane] = vote_valid[lane] && ({ring[0], phi[0]} == 2'(bank));
        end
    end

    // ------------------------------------------------------------------------
    // Round robin per bank
    // ------------------------------------------------------------------------
    // Lanes above the last winner go first, then the rest from lane 0.
    logic [BANKS-1:0][LANES-1:0] priority_mask;
    logic [BANKS-1:0][LANES-1:0] grant;

    function automatic logic [LANES-1:0] lowest_set(input logic [LANES-1:0] bits);
        return bits & (~bits + LANES'(1));
    endfunction

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            if (|(request[bank] & priority_mask[bank]))
                grant[bank] = lowest_set(request[bank] & priority_mask[bank]);
            else
                grant[bank] = lowest_set(request[bank]);
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            if (!rst_n)
                priority_mask[bank] <= '0;
            else if (|request[bank])
                priority_mask[bank] <= ~(grant[bank] | (grant[bank] - LANES'(1)));
        end
    end

    always_comb begin
        vote_grant = '0;
        for (int bank = 0; bank < BANKS; bank++)
            vote_grant |= grant[bank];
    end

    // ------------------------------------------------------------------------
    // Crossbar, two register stages
    // ------------------------------------------------------------------------
    logic [BANKS-1:0][6:0] chosen_addr;
    logic [BANKS-1:0][2:0] chosen_byte;

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            chosen_addr[bank] = '0;
            chosen_byte[bank] = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                chosen_addr[bank] |= {7{grant[bank][lane]}} & lane_addr[lane];
                chosen_byte[bank] |= {3{grant[bank][lane]}} & lane_byte[lane];
            end
        end
    end

    logic [BANKS-1:0]      first_valid;
    logic [BANKS-1:0][6:0] first_addr;
    logic [BANKS-1:0][2:0] first_byte;
    logic [BANKS-1:0]      second_valid;
    logic [BANKS-1:0][6:0] second_addr;
    logic [BANKS-1:0][2:0] second_byte;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_valid  <= '0;
            second_valid <= '0;
        end else begin
            for (int bank = 0; bank < BANKS; bank++)
                first_valid[bank] <= |request[bank];
            second_valid <= first_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            if (|request[bank]) begin
                first_addr[bank] <= chosen_addr[bank];
                first_byte[bank] <= chosen_byte[bank];
            end
            if (first_valid[bank]) begin
                second_addr[bank] <= first_addr[bank];
                second_byte[bank] <= first_byte[bank];
            end
        end
    end

    assign bank_valid = second_valid;
    assign bank_addr  = second_addr;
    assign bank_byte  = second_byte;
    assign busy       = |first_valid | |second_valid;

    // ------------------------------------------------------------------------
    // Stall count
    // ------------------------------------------------------------------------
    // The count is registered to keep the grant logic out of the counter's
    // adder, and reaches the counter one cycle late.
    logic [LANES-1:0]       stalled;
    logic [COUNT_WIDTH-1:0] waiting;

    assign stalled = vote_valid & ~vote_grant;

    always_comb begin
        waiting = '0;
        for (int lane = 0; lane < LANES; lane++)
            waiting += COUNT_WIDTH'(stalled[lane]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            stall_count <= '0;
        else
            stall_count <= waiting;
    end

endmodule
