// NAND PHY read FIFO across resets
`timescale 1ns/1ps

module survivors_phy_tb;

    localparam real NAND_PERIOD = 20.0;

    logic clk_nand = 1'b0;
    logic rst_n = 1'b0;
    int   errors = 0;

    always #(NAND_PERIOD / 2.0) clk_nand = ~clk_nand;

    function automatic void fail(string message);
        errors++;
        $display("[%0t] ERROR: %s", $time, message);
    endfunction

    // Sequencer side held idle but for the read gate
    logic        bus_rd_open = 1'b0;
    logic        rx_valid;
    logic [15:0] rx_pair;
    logic [7:0]  nand_io_in = 8'h00;
    logic        nand_dqs_in = 1'b0;

    nand_phy u_phy (
        .clk_nand     (clk_nand),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .wr_dly_tap   (4'd8),
        .bus_nvddr    (1'b1),
        .bus_ce_n     (2'b10),
        .bus_cle      (1'b1),
        .bus_ale      (1'b1),
        .bus_wp_n     (1'b1),
        .bus_we_n     (1'b1),
        .bus_re_n     (1'b0),
        .bus_dq_oe    (1'b0),
        .bus_dq_ddr   (1'b0),
        .bus_dq_rise  (8'h00),
        .bus_dq_fall  (8'h00),
        .bus_dqs_oe   (1'b0),
        .bus_dqs_en   (1'b0),
        .bus_rd_open  (bus_rd_open),
        .rx_valid     (rx_valid),
        .rx_pair      (rx_pair),
        .sdr_data     (),
        .rb_n         (),
        .nand_io_in   (nand_io_in),
        .nand_io_out  (),
        .nand_io_oe   (),
        .nand_dqs_in  (nand_dqs_in),
        .nand_dqs_out (),
        .nand_dqs_oe  (),
        .nand_we_n    (),
        .nand_re_n    (),
        .nand_cle     (),
        .nand_ale     (),
        .nand_wp_n    (),
        .nand_ce_n    (),
        .nand_rb_n    (2'b11)
    );

    // Collect the pairs handed to the sequencer
    logic [15:0] received [$];

    always @(posedge clk_nand) begin
        if (rx_valid) begin
            received.push_back(rx_pair);
        end
    end

    function automatic logic [15:0] pair_value(input int burst, input int index);
        return 16'(16'h5a00 + 16'h0311 * burst + 16'h0102 * index);
    endfunction

    // Drive a read burst as a die does, DQ edge aligned with DQS
    task automatic burst(input int number, input int pairs, input int cut_after);
        @(negedge clk_nand);
        bus_rd_open = 1'b1;
        repeat (2) @(negedge clk_nand);
        for (int i = 0; i < pairs; i++) begin
            @(posedge clk_nand);
            #3;
            if (i == cut_after) begin
                return;
            end
            nand_io_in  = pair_value(number, i)[7:0];
            nand_dqs_in = 1'b1;
            @(negedge clk_nand);
            #3;
            nand_io_in  = pair_value(number, i)[15:8];
            nand_dqs_in = 1'b0;
        end

        // postamble, then close the gate while DQS is low
        repeat (2) @(negedge clk_nand);
        bus_rd_open = 1'b0;
    endtask

    // Expect exactly these pairs, or none
    task automatic expect_pairs(input int number, input int pairs, input string what);
        repeat (12) @(negedge clk_nand);
        if (received.size() != pairs) begin
            fail($sformatf("%s: %0d pairs, expected %0d", what, received.size(), pairs));
        end
        for (int i = 0; i < pairs && i < received.size(); i++) begin
            if (received[i] != pair_value(number, i)) begin
                fail($sformatf("%s: pair %0d is %h, expected %h", what, i, received[i], pair_value(number, i)));
                break;
            end
        end
        $display("[%0t] %s: %0d pairs", $time, what, received.size());
        received.delete();
    endtask

    initial begin
        $display("[%0t] NAND PHY read FIFO tests", $time);
        repeat (3) @(posedge clk_nand);
        #1 rst_n = 1'b1;

        $display("[%0t] test: burst after the first reset", $time);
        burst(1, 5, -1);
        expect_pairs(1, 5, "first burst");

        $display("[%0t] test: reset of three cycles in mid-burst, burst in the first cycle after it", $time);
        fork
            burst(2, 6, 3);
            begin
                repeat (4) @(posedge clk_nand);
                #1 rst_n = 1'b0;
            end
        join
        nand_dqs_in = 1'b0;
        bus_rd_open = 1'b0;
        repeat (3) @(posedge clk_nand);
        #1 rst_n = 1'b1;
        received.delete();
        burst(3, 5, -1);
        expect_pairs(3, 5, "burst after the mid-burst reset");

        // A reset that holds no rising edge of clk_nand must also empty the FIFO
        $display("[%0t] test: reset shorter than a clock period, burst in the first cycle after it", $time);
        @(posedge clk_nand);
        #2 rst_n = 1'b0;
        #4 rst_n = 1'b1;
        burst(4, 7, -1);
        expect_pairs(4, 7, "burst after the short reset");

        if (errors == 0) begin
            $display("PHY PASS");
        end else begin
            $display("PHY FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
