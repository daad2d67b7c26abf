// Register ring testbench
`timescale 1ns / 1ps

module infra_ring_tb;

    logic       clk_core = 1'b0;
    logic       clk_nand = 1'b0;
    logic       clk_host = 1'b0;
    logic       clk_ring = 1'b0;
    logic       rst_n = 1'b0;
    logic       test_mode = 1'b0;

    logic       clk_core_g;
    logic       clk_nand_g;
    logic       clk_host_g;
    logic       clk_ring_g;
    logic       rst_ring_n;
    logic       rst_core_n;
    logic       rst_nand_n;
    logic       rst_host_n;
    logic       rst_ring_x_core_n;
    logic       soft_rst_core;
    logic       soft_rst_nand;
    logic       soft_rst_host;

    logic       ring_sdi = 1'b0;
    logic       ring_upd = 1'b0;
    logic       ring_sdo;
    logic       bist_request;
    logic [3:0] retry_limit;
    logic       nvddr_enable;
    logic       bist_busy = 1'b0;
    logic       bist_end = 1'b0;
    logic [7:0] bist_fail = '0;
    logic       bist_refused = 1'b0;
    logic       sweep_done = 1'b0;
    logic       nand_ready = 1'b0;
    logic       reread_event = 1'b0;
    logic       uncorr_event = 1'b0;

    logic [63:0] readback;
    int errors = 0;
    int requests = 0;

    always #4.237 clk_core = !clk_core;
    always #10.0  clk_nand = !clk_nand;
    always #10.3  clk_host = !clk_host;
    always #50.0  clk_ring = !clk_ring;

    clk_rst_gen u_clkrst (
        .clk_core          (clk_core),
        .clk_nand          (clk_nand),
        .clk_host          (clk_host),
        .clk_ring          (clk_ring),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .soft_rst_core     (soft_rst_core),
        .soft_rst_nand     (soft_rst_nand),
        .soft_rst_host     (soft_rst_host),
        .clk_core_g        (clk_core_g),
        .clk_nand_g        (clk_nand_g),
        .clk_host_g        (clk_host_g),
        .clk_ring_g        (clk_ring_g),
        .rst_ring_n        (rst_ring_n),
        .rst_core_n        (rst_core_n),
        .rst_nand_n        (rst_nand_n),
        .rst_host_n        (rst_host_n),
        .rst_core_x_host_n (),
        .rst_host_x_core_n (),
        .rst_core_x_nand_n (),
        .rst_nand_x_core_n (),
        .rst_ring_x_core_n (rst_ring_x_core_n)
    );

    cfg_ring u_ring (
        .clk_ring_g        (clk_ring_g),
        .rst_ring_n        (rst_ring_n),
        .rst_ring_x_core_n (rst_ring_x_core_n),
        .clk_core_g        (clk_core_g),
        .rst_core_n        (rst_core_n),
        .clk_nand_g        (clk_nand_g),
        .rst_nand_n        (rst_nand_n),
        .ring_sdi          (ring_sdi),
        .ring_upd          (ring_upd),
        .ring_sdo          (ring_sdo),
        .soft_rst_core     (soft_rst_core),
        .soft_rst_nand     (soft_rst_nand),
        .soft_rst_host     (soft_rst_host),
        .bist_request      (bist_request),
        .retry_limit       (retry_limit),
        .nvddr_enable      (nvddr_enable),
        .bist_busy         (bist_busy),
        .bist_end          (bist_end),
        .bist_fail         (bist_fail),
        .bist_refused      (bist_refused),
        .sweep_done        (sweep_done),
        .nand_ready        (nand_ready),
        .reread_event      (reread_event),
        .uncorr_event      (uncorr_event)
    );

    always @(posedge clk_core_g) begin
        if (bist_request) begin
            requests++;
        end
    end

    // Shift one word in, read the previous one out, then update
    task automatic ring_write(input logic [63:0] word);
        if (clk_ring) begin
            @(negedge clk_ring);
        end
        for (int i = 0; i < 64; i++) begin
            ring_sdi = word[i];
            @(posedge clk_ring);
            #1;
            readback[i] = ring_sdo;
            @(negedge clk_ring);
        end
        ring_upd = 1'b1;
        @(negedge clk_ring);
        ring_upd = 1'b0;
    endtask

    function automatic logic [63:0] control(input logic soft_core, input logic start, input logic [3:0] limit, input logic nvddr);
        return {48'd0, 7'd0, nvddr, limit, start, 2'b00, soft_core};
    endfunction

    task automatic expect_field(input string name, input logic [63:0] got, input logic [63:0] want);
        if (got !== want) begin
            $display("ERROR %s read %h, expected %h", name, got, want);
            errors++;
        end
    endtask

    task automatic core_pulses(input int count, input bit uncorr);
        for (int i = 0; i < count; i++) begin
            @(posedge clk_core);
            if (uncorr) begin
                uncorr_event <= 1'b1;
            end else begin
                reread_event <= 1'b1;
            end
            @(posedge clk_core);
            uncorr_event <= 1'b0;
            reread_event <= 1'b0;
            repeat (45) @(posedge clk_core);
        end
    endtask

    initial begin
        if ($test$plusargs("fault")) begin
            force u_ring.reread_ring = 1'b0;
        end

        repeat (3) @(posedge clk_ring);
        rst_n = 1'b1;
        repeat (4) @(posedge clk_ring);

        $display("reset values");
        if (retry_limit !== 4'd4 || nvddr_enable !== 1'b1 || soft_rst_core || soft_rst_nand || soft_rst_host) begin
            $display("ERROR reset outputs: retry_limit %0d nvddr_enable %b", retry_limit, nvddr_enable);
            errors++;
        end
        ring_write(control(1'b0, 1'b0, 4'd4, 1'b1));
        ring_write(control(1'b0, 1'b0, 4'd7, 1'b0));
        expect_field("reset chain", readback, 64'h0000_0000_0000_0140);

        $display("update and read back");
        nand_ready = 1'b1;
        sweep_done = 1'b1;
        bist_busy  = 1'b1;
        repeat (4) @(posedge clk_ring);
        ring_write(control(1'b0, 1'b0, 4'd7, 1'b0));
        ring_write(control(1'b0, 1'b0, 4'd7, 1'b0));
        expect_field("control", readback[15:0], 16'h0070);
        expect_field("status levels", {readback[28:27], readback[16]}, 3'b111);
        if (retry_limit !== 4'd7 || nvddr_enable !== 1'b0) begin
            $display("ERROR retry_limit %0d nvddr_enable %b after update", retry_limit, nvddr_enable);
            errors++;
        end
        bist_busy = 1'b0;

        $display("event counters");
        core_pulses(5, 1'b0);
        core_pulses(3, 1'b1);
        repeat (5) @(posedge clk_ring);
        ring_write(control(1'b0, 1'b0, 4'd7, 1'b0));
        ring_write(control(1'b0, 1'b0, 4'd7, 1'b0));
        expect_field("reread_count", readback[47:32], 16'd5);
        expect_field("uncorr_count", readback[63:48], 16'd3);

        $display("BIST request, refusal and result");
        ring_write(control(1'b0, 1'b1, 4'd7, 1'b0));
        repeat (10) @(posedge clk_core);
        expect_field("requests", 64'(requests), 64'd1);
        @(posedge clk_core) bist_refused <= 1'b1;
        @(posedge clk_core) bist_refused <= 1'b0;
        repeat (5) @(posedge clk_ring);
        ring_write(control(1'b0, 1'b1, 4'd7, 1'b0));
        ring_write(control(1'b0, 1'b1, 4'd7, 1'b0));
        expect_field("refused", readback[18:16], 3'b100);
        ring_write(control(1'b0, 1'b0, 4'd7, 1'b0));
        ring_write(control(1'b0, 1'b1, 4'd7, 1'b0));
        @(posedge clk_core) begin
            bist_fail <= 8'ha5;
            bist_end  <= 1'b1;
        end
        @(posedge clk_core) bist_end <= 1'b0;
        repeat (5) @(posedge clk_ring);
        ring_write(control(1'b0, 1'b1, 4'd7, 1'b0));
        ring_write(control(1'b0, 1'b1, 4'd7, 1'b0));
        expect_field("done, refused, fail", readback[26:16], {8'ha5, 3'b010});
        expect_field("requests", 64'(requests), 64'd2);

        $display("core soft reset keeps the ring status");
        ring_write(control(1'b1, 1'b1, 4'd7, 1'b0));
        repeat (3) @(posedge clk_core);
        if (rst_core_n !== 1'b0 || rst_ring_x_core_n !== 1'b0) begin
            $display("ERROR core reset not applied");
            errors++;
        end
        ring_write(control(1'b0, 1'b1, 4'd7, 1'b0));
        repeat (6) @(posedge clk_core);
        if (rst_core_n !== 1'b1 || retry_limit !== 4'd7) begin
            $display("ERROR after the core reset: rst_core_n %b retry_limit %0d", rst_core_n, retry_limit);
            errors++;
        end
        ring_write(control(1'b0, 1'b1, 4'd7, 1'b0));
        ring_write(control(1'b0, 1'b1, 4'd7, 1'b0));
        expect_field("status after core reset", readback[63:16], {16'd3, 16'd5, 5'b00011, 8'ha5, 3'b010});
        expect_field("requests", 64'(requests), 64'd2);

        $display("first event after the core reset");
        core_pulses(1, 1'b0);
        repeat (5) @(posedge clk_ring);
        ring_write(control(1'b0, 1'b0, 4'd4, 1'b1));
        ring_write(control(1'b0, 1'b0, 4'd4, 1'b1));
        expect_field("reread_count", readback[47:32], 16'd6);

        $display("test mode takes rst_n and clk_core everywhere");
        ring_write(64'h0000_0000_0000_0142);
        repeat (4) @(posedge clk_nand);
        if (rst_nand_n !== 1'b0) begin
            $display("ERROR NAND soft reset not applied");
            errors++;
        end
        test_mode = 1'b1;
        #1;
        if (rst_nand_n !== 1'b1 || rst_core_n !== 1'b1) begin
            $display("ERROR test mode leaves a soft reset applied");
            errors++;
        end
        repeat (20) begin
            @(clk_core);
            #0.5;
            if (clk_nand_g !== clk_core || clk_host_g !== clk_core || clk_ring_g !== clk_core) begin
                $display("ERROR a domain clock is not clk_core in test mode");
                errors++;
            end
        end
        test_mode = 1'b0;

        if (errors == 0) begin
            $display("INFRA RING PASS");
        end else begin
            $display("INFRA RING FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("INFRA RING FAIL (watchdog)");
        $finish;
    end

endmodule
