// ============================================================================
// dvf_readout.sv
// Peak scanner, ranker and vertex egress
// ============================================================================

module dvf_readout (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,
    input  logic         scan_en,

    // event from the controller
    input  logic         start,
    input  logic         spy,
    input  logic [7:0]   threshold,
    input  logic [7:0]   event_number,
    input  logic         restart,
    output logic         idle,

    // scan copy of the four banks
    output logic         scan_ren,
    output logic [6:0]   scan_addr,
    input  logic [255:0] scan_data,
    output logic         clear_wen,
    output logic [6:0]   clear_addr,

    // vertex output port
    output logic         vtx_valid,
    input  logic         vtx_ready,
    output logic [31:0]  vtx_data,
    output logic         vtx_last
);

    logic         scanner_idle;
    logic         ranker_idle;
    logic         cand_valid;
    logic         cand_last;
    logic [159:0] cand_keys;
    logic         spy_valid;
    logic [31:0]  spy_word;
    logic         spy_last;
    logic         spy_pop;
    logic         list_valid;
    logic [159:0] list_keys;
    logic         list_take;

    // Low in the start cycle too, so the controller cannot start twice
    assign idle = scanner_idle & ranker_idle & ~start;

    // ------------------------------------------------------------------------
    // Peak scanner
    // ------------------------------------------------------------------------
    dvf_scanner u_scanner (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (start),
        .spy        (spy),
        .threshold  (threshold),
        .idle       (scanner_idle),
        .scan_ren   (scan_ren),
        .scan_addr  (scan_addr),
        .scan_data  (scan_data),
        .clear_wen  (clear_wen),
        .clear_addr (clear_addr),
        .cand_valid (cand_valid),
        .cand_last  (cand_last),
        .cand_keys  (cand_keys),
        .spy_valid  (spy_valid),
        .spy_word   (spy_word),
        .spy_last   (spy_last),
        .spy_pop    (spy_pop)
    );

    // ------------------------------------------------------------------------
    // Peak ranker
    // ------------------------------------------------------------------------
    dvf_ranker u_ranker (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (start & ~spy),
        .idle       (ranker_idle),
        .cand_valid (cand_valid),
        .cand_last  (cand_last),
        .cand_keys  (cand_keys),
        .list_valid (list_valid),
        .list_keys  (list_keys),
        .list_take  (list_take)
    );

    // ------------------------------------------------------------------------
    // Vertex egress
    // ------------------------------------------------------------------------
    dvf_egress u_egress (
        .clk          (clk),
        .rst_n        (rst_n),
        .port_rst_n   (port_rst_n),
        .event_number (event_number),
        .restart      (restart),
        .list_valid   (list_valid),
        .list_keys    (list_keys),
        .list_take    (list_take),
        .spy_valid    (spy_valid),
        .spy_word     (spy_word),
        .spy_last     (spy_last),
        .spy_pop      (spy_pop),
        .vtx_valid    (vtx_valid),
        .vtx_ready    (vtx_ready),
        .vtx_data     (vtx_data),
        .vtx_last     (vtx_last)
    );

endmodule
