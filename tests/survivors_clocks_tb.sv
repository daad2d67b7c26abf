// Clock selection in test mode
`timescale 1ns/1ps

module survivors_clocks_tb;

    logic clk_core = 1'b0;
    logic clk_nand = 1'b0;
    logic clk_host = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b1;
    int   errors = 0;
    int   checked = 0;

    function automatic void fail(string message);
        errors++;
        $display("[%0t] ERROR: %s", $time, message);
    endfunction

    logic clk_core_g, clk_nand_g, clk_host_g, clk_ring_g;
    logic rst_ring_n, rst_core_n, rst_nand_n, rst_host_n;
    logic rst_core_x_host_n, rst_host_x_core_n, rst_core_x_nand_n, rst_nand_x_core_n, rst_ring_x_core_n;

    clk_rst_gen u_dut (
        .clk_core          (clk_core),
        .clk_nand          (clk_nand),
        .clk_host          (clk_host),
        .clk_ring          (clk_ring),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .soft_rst_core     (1'b0),
        .soft_rst_nand     (1'b0),
        .soft_rst_host     (1'b0),
        .clk_core_g        (clk_core_g),
        .clk_nand_g        (clk_nand_g),
        .clk_host_g        (clk_host_g),
        .clk_ring_g        (clk_ring_g),
        .rst_ring_n        (rst_ring_n),
        .rst_core_n        (rst_core_n),
        .rst_nand_n        (rst_nand_n),
        .rst_host_n        (rst_host_n),
        .rst_core_x_host_n (rst_core_x_host_n),
        .rst_host_x_core_n (rst_host_x_core_n),
        .rst_core_x_nand_n (rst_core_x_nand_n),
        .rst_nand_x_core_n (rst_nand_x_core_n),
        .rst_ring_x_core_n (rst_ring_x_core_n)
    );

    // Each domain's clock against the pad that should drive it
    task automatic expect_clocks(logic core, logic nand_clk, logic host, logic ring, string where);
        checked++;
        if (clk_core_g !== core) fail($sformatf("%s: clk_core_g is %b, expected %b", where, clk_core_g, core));
        if (clk_nand_g !== nand_clk) fail($sformatf("%s: clk_nand_g is %b, expected %b", where, clk_nand_g, nand_clk));
        if (clk_host_g !== host) fail($sformatf("%s: clk_host_g is %b, expected %b", where, clk_host_g, host));
        if (clk_ring_g !== ring) fail($sformatf("%s: clk_ring_g is %b, expected %b", where, clk_ring_g, ring));
    endtask

    // Every reset output against rst_n in test mode
    task automatic expect_resets(logic level, string where);
        logic [8:0] all;
        all = {rst_ring_n, rst_core_n, rst_nand_n, rst_host_n, rst_core_x_host_n, rst_host_x_core_n,
               rst_core_x_nand_n, rst_nand_x_core_n, rst_ring_x_core_n};
        checked++;
        if (all !== {9{level}}) fail($sformatf("%s: resets %b, expected all %b", where, all, level));
    endtask

    initial begin
        // Test mode: the shift clock on clk_core, the other pads still
        test_mode = 1'b1;
        rst_n = 1'b0;
        #5;
        expect_resets(1'b0, "test mode, rst_n low");
        rst_n = 1'b1;
        #5;
        expect_resets(1'b1, "test mode, rst_n high");
        for (int i = 0; i < 8; i++) begin
            clk_core = 1'b1;
            #1;
            expect_clocks(1'b1, 1'b1, 1'b1, 1'b1, $sformatf("test mode, clk_core high %0d", i));
            #24;
            clk_core = 1'b0;
            #1;
            expect_clocks(1'b0, 1'b0, 1'b0, 1'b0, $sformatf("test mode, clk_core low %0d", i));
            #24;
        end

        // Function: each domain from its own pad, clk_core still
        test_mode = 1'b0;
        #5;
        for (int i = 0; i < 4; i++) begin
            clk_nand = 1'b1;
            #1;
            expect_clocks(1'b0, 1'b1, 1'b0, 1'b0, $sformatf("function, clk_nand high %0d", i));
            clk_nand = 1'b0;
            clk_host = 1'b1;
            #1;
            expect_clocks(1'b0, 1'b0, 1'b1, 1'b0, $sformatf("function, clk_host high %0d", i));
            clk_host = 1'b0;
            clk_ring = 1'b1;
            #1;
            expect_clocks(1'b0, 1'b0, 1'b0, 1'b1, $sformatf("function, clk_ring high %0d", i));
            clk_ring = 1'b0;
            clk_core = 1'b1;
            #1;
            expect_clocks(1'b1, 1'b0, 1'b0, 1'b0, $sformatf("function, clk_core high %0d", i));
            clk_core = 1'b0;
            #1;
        end

        if (errors == 0 && checked > 0) $display("CLOCKS PASS (%0d checks)", checked);
        else $display("CLOCKS FAIL (%0d errors in %0d checks)", errors, checked);
        $finish;
    end

endmodule
