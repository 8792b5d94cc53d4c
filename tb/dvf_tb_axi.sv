// ============================================================================
// dvf_tb_axi.sv
// AXI4-Lite master and protocol checker
// ============================================================================

`timescale 1ns/1ps

module dvf_tb_axi #(
    parameter int TIMEOUT = 4000
) (
    input  logic        ctl_sample,
    input  logic        ctl_drive,
    input  logic        control_clear,
    input  logic        core_clear,
    input  logic        checks_on,
    input  int          seed,
    input  int          stall_pct,
    input  logic        force_ready,
    input  logic        hold_responses,
    input  logic        wait_valid,
    input  logic        abort,

    output logic        axi_awvalid,
    input  logic        axi_awready,
    output logic [11:0] axi_awaddr,
    output logic        axi_wvalid,
    input  logic        axi_wready,
    output logic [31:0] axi_wdata,
    output logic [3:0]  axi_wstrb,
    input  logic        axi_bvalid,
    output logic        axi_bready,
    input  logic [1:0]  axi_bresp,
    output logic        axi_arvalid,
    input  logic        axi_arready,
    output logic [11:0] axi_araddr,
    input  logic        axi_rvalid,
    output logic        axi_rready,
    input  logic [31:0] axi_rdata,
    input  logic [1:0]  axi_rresp,

    output int          errors,
    output int          handshakes
);

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    logic [63:0] random_state = 64'h0;

    function automatic logic [31:0] random32();
        if (random_state == 0)
            random_state = 64'h2545_F491_4F6C_DD1D ^ {32'h0, seed};
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0] ^ random_state[63:32];
    endfunction

    function automatic logic stall();
        return stall_pct != 0 && (random32() % 100) < stall_pct;
    endfunction

    // ------------------------------------------------------------------------
    // Error reporting
    // ------------------------------------------------------------------------
    initial begin
        errors     = 0;
        handshakes = 0;
    end

    task automatic fail(input string text);
        errors++;
        if (errors <= 50)
            $display("[%0t] ERROR axi: %s", $time, text);
    endtask

    // ------------------------------------------------------------------------
    // Channel monitor
    // ------------------------------------------------------------------------
    int          writes_taken   = 0;
    int          writes_done    = 0;
    int          reads_taken    = 0;
    int          reads_done     = 0;
    int          epoch          = 0;
    logic [31:0] read_value     = '0;
    logic [31:0] read_log [$];
    logic        b_held         = 0;
    logic [1:0]  b_held_resp    = '0;
    logic        r_held         = 0;
    logic [31:0] r_held_data    = '0;
    logic [1:0]  r_held_resp    = '0;

    // The edge at which a control reset clears the outputs discards every
    // access taken so far, so nothing is owed after it.
    initial forever begin
        @(posedge control_clear);
        epoch++;
        writes_done = writes_taken;
        reads_done  = reads_taken;
        b_held      = 0;
        r_held      = 0;
    end

    initial forever begin
        logic aw_fire, w_fire, b_fire, ar_fire, r_fire;

        @(posedge ctl_sample);
        aw_fire = axi_awvalid & axi_awready;
        w_fire  = axi_wvalid  & axi_wready;
        b_fire  = axi_bvalid  & axi_bready;
        ar_fire = axi_arvalid & axi_arready;
        r_fire  = axi_rvalid  & axi_rready;

        if (checks_on) begin
            if (control_clear && (axi_awready | axi_wready | axi_arready | axi_bvalid | axi_rvalid))
                fail($sformatf("output high in control reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                               axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
            if (core_clear && (axi_awready | axi_wready | axi_arready))
                fail($sformatf("ready high in core reset (awready %b wready %b arready %b)",
                               axi_awready, axi_wready, axi_arready));
            if (aw_fire != w_fire)
                fail($sformatf("write address and data taken apart (aw %b w %b)", aw_fire, w_fire));
            if (b_held && !control_clear && (!axi_bvalid || axi_bresp != b_held_resp))
                fail("write response withdrawn or changed before it was taken");
            if (r_held && !control_clear && (!axi_rvalid || axi_rdata != r_held_data || axi_rresp != r_held_resp))
                fail($sformatf("read response withdrawn or changed before it was taken (%h then %b %h)",
                               r_held_data, axi_rvalid, axi_rdata));
            if (axi_bvalid && axi_bresp != 2'b00)
                fail($sformatf("bresp %b", axi_bresp));
            if (axi_rvalid && axi_rresp != 2'b00)
                fail($sformatf("rresp %b", axi_rresp));
        end

        if (!checks_on) begin
            b_fire  = 0;
            r_fire  = 0;
            aw_fire = 0;
            w_fire  = 0;
            ar_fire = 0;
        end

        // responses before requests, so a response never pays for its own request
        if (b_fire) begin
            if (writes_done >= writes_taken)
                fail("write response with no write outstanding");
            else
                writes_done++;
        end
        if (r_fire) begin
            if (reads_done >= reads_taken)
                fail($sformatf("read response %h with no read outstanding", axi_rdata));
            else begin
                read_value = axi_rdata;
                read_log.push_back(axi_rdata);
                reads_done++;
            end
        end
        if (aw_fire && w_fire)
            writes_taken++;
        if (ar_fire)
            reads_taken++;

        b_held      = checks_on & axi_bvalid & ~axi_bready;
        b_held_resp = axi_bresp;
        r_held      = checks_on & axi_rvalid & ~axi_rready;
        r_held_data = axi_rdata;
        r_held_resp = axi_rresp;
        handshakes += int'(aw_fire) + int'(ar_fire) + int'(b_fire) + int'(r_fire);
    end

    // ------------------------------------------------------------------------
    // Response ready
    // ------------------------------------------------------------------------
    // With wait_valid set a ready rises only once its valid is seen, which
    // the AXI rules allow a master to do.
    initial begin
        axi_bready = 0;
        axi_rready = 0;
        forever begin
            @(posedge ctl_drive);
            axi_bready = !hold_responses && (force_ready || !stall()) && (!wait_valid || axi_bvalid);
            axi_rready = !hold_responses && (force_ready || !stall()) && (!wait_valid || axi_rvalid);
        end
    end

    // ------------------------------------------------------------------------
    // Request channels
    // ------------------------------------------------------------------------
    initial begin
        axi_awvalid = 0;
        axi_awaddr  = '0;
        axi_wvalid  = 0;
        axi_wdata   = '0;
        axi_wstrb   = '0;
        axi_arvalid = 0;
        axi_araddr  = '0;
    end

    task automatic send_aw(input logic [11:0] address, output logic taken);
        taken = 0;
        @(posedge ctl_drive);
        while (stall() && !abort)
            @(posedge ctl_drive);
        axi_awvalid = 1;
        axi_awaddr  = address;
        forever begin
            @(posedge ctl_sample);
            if (axi_awready) begin
                taken = 1;
                break;
            end
            if (abort)
                break;
        end
        @(posedge ctl_drive);
        axi_awvalid = 0;
        axi_awaddr  = 12'(random32());
    endtask

    task automatic send_w(input logic [31:0] data, input logic [3:0] strobes, output logic taken);
        taken = 0;
        @(posedge ctl_drive);
        while (stall() && !abort)
            @(posedge ctl_drive);
        axi_wvalid = 1;
        axi_wdata  = data;
        axi_wstrb  = strobes;
        forever begin
            @(posedge ctl_sample);
            if (axi_wready) begin
                taken = 1;
                break;
            end
            if (abort)
                break;
        end
        @(posedge ctl_drive);
        axi_wvalid = 0;
        axi_wdata  = random32();
        axi_wstrb  = 4'(random32());
    endtask

    task automatic send_ar(input logic [11:0] address, output logic taken);
        taken = 0;
        @(posedge ctl_drive);
        while (stall() && !abort)
            @(posedge ctl_drive);
        axi_arvalid = 1;
        axi_araddr  = address;
        forever begin
            @(posedge ctl_sample);
            if (axi_arready) begin
                taken = 1;
                break;
            end
            if (abort)
                break;
        end
        @(posedge ctl_drive);
        axi_arvalid = 0;
        axi_araddr  = 12'(random32());
    endtask

    // ------------------------------------------------------------------------
    // Transactions
    // ------------------------------------------------------------------------
    // Request phases only, so that several responses can be owed at once.
    task automatic post_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, output logic taken);
        logic aw_taken, w_taken;

        fork
            send_aw(address, aw_taken);
            send_w(data, strobes, w_taken);
        join
        taken = aw_taken && w_taken;
    endtask

    task automatic post_read(input logic [11:0] address, output logic taken);
        send_ar(address, taken);
    endtask

    task automatic drain(output logic ok);
        int waited = 0;

        while ((writes_done < writes_taken || reads_done < reads_taken) && waited < TIMEOUT) begin
            @(posedge ctl_drive);
            waited++;
        end
        ok = waited < TIMEOUT;
        if (!ok)
            fail($sformatf("%0d write and %0d read responses missing", writes_taken - writes_done,
                           reads_taken - reads_done));
    endtask

    // ok is low when a control reset or an abort ended the transaction.
    task automatic write(input logic [11:0] address, input logic [31:0] data,
                         input logic [3:0] strobes, output logic ok);
        int   start_epoch;
        int   target;
        int   waited;
        logic aw_taken, w_taken;

        ok          = 0;
        start_epoch = epoch;
        fork
            send_aw(address, aw_taken);
            send_w(data, strobes, w_taken);
        join
        if (!aw_taken || !w_taken || epoch != start_epoch)
            return;

        target = writes_taken;
        waited = 0;
        while (writes_done < target && epoch == start_epoch && !abort) begin
            @(posedge ctl_drive);
            waited++;
            if (waited == TIMEOUT) begin
                fail($sformatf("no write response to %h", address));
                return;
            end
        end
        ok = epoch == start_epoch && writes_done >= target;
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic ok);
        int   start_epoch;
        int   target;
        int   waited;
        logic ar_taken;

        ok          = 0;
        data        = '0;
        start_epoch = epoch;
        send_ar(address, ar_taken);
        if (!ar_taken || epoch != start_epoch)
            return;

        target = reads_taken;
        waited = 0;
        while (reads_done < target && epoch == start_epoch && !abort) begin
            @(posedge ctl_drive);
            waited++;
            if (waited == TIMEOUT) begin
                fail($sformatf("no read response from %h", address));
                return;
            end
        end
        ok   = epoch == start_epoch && reads_done >= target;
        data = read_value;
    endtask

endmodule
