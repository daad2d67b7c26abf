// Scan shift through the chip's netlist

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD = 50.0;

    logic        clk_core = 1'b0;
    logic        rst_n = 1'b0;
    logic [3:0]  scan_in = 4'h0;
    logic [7:0]  io_pull = 8'h00;
    logic        dqs_pull = 1'b0;
    wire  [15:0] host_data;
    wire  [7:0]  nand_io;
    wire         nand_dqs;
    wire         host_wready;
    wire         host_rvalid;
    wire         nand_we_n;
    wire         nand_re_n;
    wire         nand_cle;
    wire         nand_ale;
    wire         nand_wp_n;
    wire  [1:0]  nand_ce_n;
    wire         ring_sdo;
    int          cycles;
    int          seed;

    // Drive the scan inputs and hold the other pads weakly
    // The NAND pads are pulled to a new value every cycle, so a pad that drives shows as a mismatch.
    assign host_data[3:0] = scan_in;
    assign (weak0, weak1) host_data[15:4] = 12'h000;
    assign (weak0, weak1) nand_io = io_pull;
    assign (weak0, weak1) nand_dqs = dqs_pull;

    oatmeal_chip dut (
        .clk_core    (clk_core),
        .clk_nand    (1'b0),
        .clk_host    (1'b0),
        .clk_ring    (1'b0),
        .rst_n       (rst_n),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .host_data   (host_data),
        .host_wvalid (1'b0),
        .host_wready (host_wready),
        .host_rvalid (host_rvalid),
        .host_rready (1'b0),
        .nand_io     (nand_io),
        .nand_dqs    (nand_dqs),
        .nand_we_n   (nand_we_n),
        .nand_re_n   (nand_re_n),
        .nand_cle    (nand_cle),
        .nand_ale    (nand_ale),
        .nand_wp_n   (nand_wp_n),
        .nand_ce_n   (nand_ce_n),
        .nand_rb_n   (2'b11),
        .ring_sdi    (1'b0),
        .ring_upd    (1'b0),
        .ring_sdo    (ring_sdo)
    );

    initial begin
        forever #(PERIOD / 2) clk_core = ~clk_core;
    end

    // Print a bus with its lowest bit first
    function automatic string lowest_first(input logic [15:0] value, input int width);
        string text = "";
        for (int i = 0; i < width; i++) begin
            text = {text, $sformatf("%b", value[i])};
        end
        return text;
    endfunction

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 256;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $display("scan: test_mode 1, scan_en 1, shift clock %.1f ns on clk_core, %0d cycles, seed %0d", PERIOD,
                 cycles, seed);

        // Reset the flops, then shift with rst_n high
        repeat (2) @(negedge clk_core);
        rst_n = 1'b1;
        $display("scan: rst_n released at %.1f ns", $realtime);

        // Sample the pads a quarter period after each falling edge, then set the next inputs
        // Flops on either edge have then settled, and no input changes at an edge.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk_core);
            #(PERIOD / 4);
            $display("scan: cycle %0d in %s out %s ce_n %s we_n %b re_n %b cle %b ale %b wp_n %b io %s io_pull %s dqs %b dqs_pull %b high %s wready %b rvalid %b sdo %b",
                     cycle, lowest_first(16'(host_data[3:0]), 4), lowest_first(16'(host_data[7:4]), 4),
                     lowest_first(16'(nand_ce_n), 2), nand_we_n, nand_re_n, nand_cle, nand_ale, nand_wp_n,
                     lowest_first(16'(nand_io), 8), lowest_first(16'(io_pull), 8), nand_dqs, dqs_pull,
                     lowest_first(16'(host_data[15:8]), 8), host_wready, host_rvalid, ring_sdo);
            scan_in = 4'($urandom(seed + cycle));
            io_pull = 8'($urandom(seed + cycle + 1000003));
            dqs_pull = 1'($urandom(seed + cycle + 2000003));
        end
        $display("scan: end after %0d cycles", cycles);
        $finish;
    end

endmodule
