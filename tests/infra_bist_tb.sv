// Memory BIST testbench
`timescale 1ns / 1ps

module infra_bist_tb;

    logic       clk_core = 1'b0;
    logic       clk_nand = 1'b0;
    logic       rst_n = 1'b0;
    logic       test_mode = 1'b0;
    logic       rst_core_n;
    logic       rst_nand_n;

    logic       bist_request = 1'b0;
    logic       host_idle = 1'b1;
    logic       dec_idle = 1'b1;
    logic       nand_idle = 1'b1;
    logic       hold_host;
    logic       bist_busy;
    logic       bist_mode;
    logic       a_hold;
    logic       a_held = 1'b0;
    logic       bist_end;
    logic [7:0] bist_fail;
    logic       bist_refused;
    logic       sweep_request;
    logic       sweep_done = 1'b1;
    logic [7:0] collar_fail;

    logic       bist_en_a;
    logic       bist_en_b;
    logic       bist_men_a;
    logic       bist_men_b;
    logic       bist_wen;
    logic       bist_ren;
    logic [8:0] bist_addr;
    logic       bist_data;
    logic       bist_clear;

    logic        a_men [4];
    logic        a_wen = 1'b0;
    logic        a_ren = 1'b0;
    logic [8:0]  a_addr = '0;
    logic [31:0] a_din = '0;
    logic [31:0] a_dout [4];
    logic        b_men [4];
    logic        b_wen = 1'b0;
    logic        b_ren = 1'b0;
    logic [8:0]  b_addr = '0;
    logic [31:0] b_din = '0;
    logic [31:0] b_dout [4];
    logic        h_men = 1'b0;
    logic [63:0] h_dout [4];

    int errors = 0;
    int run_cycles;
    int min_high = 1000000;
    int min_low = 1000000;
    bit stuck;
    bit stuck_cell = 1'b0;
    int refusals = 0;
    int clk_a_edges = 0;

    always #4.237 clk_core = !clk_core;
    always #10.0  clk_nand = !clk_nand;

    reset_sync u_rst_core (.clk(clk_core), .rst_in_n(rst_n), .test_mode(test_mode), .rst_out_n(rst_core_n));
    reset_sync u_rst_nand (.clk(clk_nand), .rst_in_n(rst_n), .test_mode(test_mode), .rst_out_n(rst_nand_n));

    mbist_ctrl u_bist (
        .clk_core_g    (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_nand_g    (clk_nand),
        .rst_nand_n    (rst_nand_n),
        .bist_request  (bist_request),
        .host_idle     (host_idle),
        .dec_idle      (dec_idle),
        .nand_idle     (nand_idle),
        .hold_host     (hold_host),
        .bist_busy     (bist_busy),
        .bist_mode     (bist_mode),
        .a_hold        (a_hold),
        .a_held        (a_held),
        .bist_end      (bist_end),
        .bist_fail     (bist_fail),
        .bist_refused  (bist_refused),
        .sweep_request (sweep_request),
        .sweep_done    (sweep_done),
        .collar_fail   (collar_fail),
        .bist_en_a     (bist_en_a),
        .bist_en_b     (bist_en_b),
        .bist_men_a    (bist_men_a),
        .bist_men_b    (bist_men_b),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear)
    );

    for (genvar i = 0; i < 4; i++) begin : g_buf
        buf_ram u_buf (
            .clk_nand_g (clk_nand),
            .clk_core_g (clk_core),
            .rst_nand_n (rst_nand_n),
            .rst_core_n (rst_core_n),
            .bist_mode  (bist_mode),
            .test_mode  (test_mode),
            .a_men      (a_men[i]),
            .a_wen      (a_wen),
            .a_ren      (a_ren),
            .a_addr     (a_addr),
            .a_din      (a_din),
            .a_dout     (a_dout[i]),
            .b_men      (b_men[i]),
            .b_wen      (b_wen),
            .b_ren      (b_ren),
            .b_addr     (b_addr),
            .b_din      (b_din),
            .b_dout     (b_dout[i]),
            .bist_en_a  (bist_en_a),
            .bist_en_b  (bist_en_b),
            .bist_men_a (bist_men_a),
            .bist_men_b (bist_men_b),
            .bist_wen   (bist_wen),
            .bist_ren   (bist_ren),
            .bist_addr  (bist_addr),
            .bist_data  (bist_data),
            .bist_clear (bist_clear),
            .bist_fail  (collar_fail[i])
        );

        initial begin
            a_men[i] = 1'b0;
            b_men[i] = 1'b0;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_hist
        hist_ram u_hist (
            .clk_core_g (clk_core),
            .rst_core_n (rst_core_n),
            .bist_mode  (bist_mode),
            .a_men      (h_men),
            .a_wen      (1'b0),
            .a_ren      (1'b1),
            .a_addr     (9'd0),
            .a_din      (64'd0),
            .a_bm       ({64{1'b1}}),
            .a_dout     (h_dout[i]),
            .bist_en_a  (bist_en_a),
            .bist_men_a (bist_men_a),
            .bist_wen   (bist_wen),
            .bist_ren   (bist_ren),
            .bist_addr  (bist_addr),
            .bist_data  (bist_data),
            .bist_clear (bist_clear),
            .bist_fail  (collar_fail[4 + i])
        );
    end

    // Answer the port A hold as the sequencer would
    always @(posedge clk_nand) begin
        a_held <= a_hold;
    end

    // Sweep the history banks as the tracker would
    initial begin
        forever begin
            @(posedge clk_core);
            if (sweep_request) begin
                sweep_done <= 1'b0;
                repeat (520) @(posedge clk_core);
                sweep_done <= 1'b1;
            end
        end
    end

    // Hold one cell of buffer 2 at 1
    always @(negedge clk_core) begin
        if (stuck_cell) begin
            g_buf[2].u_buf.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[300][5] = 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (bist_refused) begin
            refusals++;
        end
    end

    // Check the datasheet rule around each BIST enable change
    for (genvar i = 0; i < 4; i++) begin : g_rule
        logic en_a_last = 1'b0;
        logic men_a_last = 1'b0;
        logic en_b_last = 1'b0;
        logic men_b_last = 1'b0;
        always @(posedge g_buf[i].u_buf.clk_a) begin
            if (g_buf[i].u_buf.a_bist_en != en_a_last) begin
                if (men_a_last || g_buf[i].u_buf.a_men_q || g_buf[i].u_buf.a_bist_men) begin
                    $display("ERROR buffer %0d A_BIST_EN changed next to an enabled cycle", i);
                    errors++;
                end
            end
            en_a_last  <= g_buf[i].u_buf.a_bist_en;
            men_a_last <= g_buf[i].u_buf.a_men_q || g_buf[i].u_buf.a_bist_men;
        end
        always @(posedge clk_core) begin
            if (g_buf[i].u_buf.b_bist_en != en_b_last) begin
                if (men_b_last || g_buf[i].u_buf.b_men_q || g_buf[i].u_buf.b_bist_men) begin
                    $display("ERROR buffer %0d B_BIST_EN changed next to an enabled cycle", i);
                    errors++;
                end
            end
            en_b_last  <= g_buf[i].u_buf.b_bist_en;
            men_b_last <= g_buf[i].u_buf.b_men_q || g_buf[i].u_buf.b_bist_men;
        end
    end

    always @(posedge g_buf[3].u_buf.clk_a) begin
        clk_a_edges++;
    end

    // Measure the pulses of one muxed port A clock
    initial begin
        realtime rise;
        realtime fall;
        rise = 0.0;
        fall = 0.0;
        forever begin
            @(g_buf[0].u_buf.clk_a);
            if (g_buf[0].u_buf.clk_a) begin
                rise = $realtime;
                if (fall > 0.0 && rise - fall < 4.2) begin
                    $display("short low pulse at %t", $realtime);
                end
                if (fall > 0.0 && int'((rise - fall) * 1000.0) < min_low) begin
                    min_low = int'((rise - fall) * 1000.0);
                end
            end else begin
                fall = $realtime;
                if (rise > 0.0 && fall - rise < 4.2) begin
                    $display("short high pulse at %t", $realtime);
                end
                if (rise > 0.0 && int'((fall - rise) * 1000.0) < min_high) begin
                    min_high = int'((fall - rise) * 1000.0);
                end
            end
        end
    end

    task automatic request_run();
        @(posedge clk_core);
        bist_request <= 1'b1;
        @(posedge clk_core);
        bist_request <= 1'b0;
    endtask

    task automatic run_and_check(input logic [7:0] expect_fail);
        run_cycles = 0;
        request_run();
        while (!bist_end) begin
            @(posedge clk_core);
            run_cycles++;
            if (sweep_request) begin
                $display("sweep requested after %0d cycles", run_cycles);
            end
            if (run_cycles > 30000) begin
                $display("ERROR BIST did not end");
                errors++;
                break;
            end
        end
        $display("bist run ended after %0d cycles, fail %08b", run_cycles, bist_fail);
        if (bist_fail !== expect_fail) begin
            $display("ERROR fail bits %08b, expected %08b", bist_fail, expect_fail);
            errors++;
        end
        if (run_cycles >= 20000) begin
            $display("ERROR run of %0d cycles is not under 20000", run_cycles);
            errors++;
        end
    endtask

    // Write through port A and read back through port B
    task automatic functional_check(input int buffer);
        @(posedge clk_nand);
        a_men[buffer] <= 1'b1;
        a_wen         <= 1'b1;
        a_addr        <= 9'd77;
        a_din         <= 32'hc0de0000 + 32'(buffer);
        @(posedge clk_nand);
        a_men[buffer] <= 1'b0;
        a_wen         <= 1'b0;
        repeat (4) @(posedge clk_nand);
        @(posedge clk_core);
        b_men[buffer] <= 1'b1;
        b_ren         <= 1'b1;
        b_addr        <= 9'd77;
        @(posedge clk_core);
        b_men[buffer] <= 1'b0;
        b_ren         <= 1'b0;
        repeat (2) @(posedge clk_core);
        #1;
        if (b_dout[buffer] !== 32'hc0de0000 + 32'(buffer)) begin
            $display("ERROR buffer %0d port B read %h", buffer, b_dout[buffer]);
            errors++;
        end
    endtask

    initial begin
        stuck = $test$plusargs("stuck");

        repeat (5) @(posedge clk_nand);
        rst_n = 1'b1;
        repeat (10) @(posedge clk_nand);

        $display("functional access before BIST");
        for (int i = 0; i < 4; i++) begin
            functional_check(i);
        end

        $display("request while the sequencer is busy");
        nand_idle = 1'b0;
        request_run();
        repeat (40) @(posedge clk_core);
        if (bist_busy || bist_mode || hold_host || refusals != 1) begin
            $display("ERROR BIST not refused while not idle");
            errors++;
        end
        nand_idle = 1'b1;

        $display("clean run");
        if ($test$plusargs("fault")) begin
            $display("with a stuck cell that the run must not report");
            stuck_cell = 1'b1;
        end
        run_and_check(8'h00);
        stuck_cell = 1'b0;
        $display("FIGURE bist_cycles %0d", run_cycles);

        $display("functional access after BIST");
        for (int i = 0; i < 4; i++) begin
            functional_check(i);
        end

        if (stuck) begin
            $display("run with a stuck cell in buffer 2 and stuck outputs in buffer 1 port B and history bank 3");
            stuck_cell = 1'b1;
            force g_buf[1].u_buf.b_dout_pin[13] = 1'b1;
            force g_hist[3].u_hist.a_dout_pin[40] = 1'b0;
            run_and_check(8'h86);
            stuck_cell = 1'b0;
            release g_buf[1].u_buf.b_dout_pin[13];
            release g_hist[3].u_hist.a_dout_pin[40];
        end

        $display("port A clock pulses: shortest high %0d ps, shortest low %0d ps", min_high, min_low);
        if (min_high < 4200 || min_low < 4200) begin
            $display("ERROR short pulse on the muxed port A clock");
            errors++;
        end

        $display("test mode puts port A on clk_core");
        test_mode = 1'b1;
        clk_a_edges = 0;
        repeat (100) @(posedge clk_core);
        test_mode = 1'b0;
        if (clk_a_edges < 99 || clk_a_edges > 101) begin
            $display("ERROR %0d port A clock edges in 100 core cycles", clk_a_edges);
            errors++;
        end

        if (errors == 0) begin
            $display("INFRA BIST PASS");
        end else begin
            $display("INFRA BIST FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("INFRA BIST FAIL (watchdog)");
        $finish;
    end

endmodule
