// Tracker idle against the history bank pipeline
`timescale 1ns/1ps

module survivors_track_tb;

    // Record geometry of the part under test
`ifdef DOUBLE_DENSITY
    localparam int INDEX_BITS = 13;
    localparam int WORDS = 1024;
    localparam int SWEEP_LIMIT = 2100;
`else
    localparam int INDEX_BITS = 12;
    localparam int WORDS = 512;
    localparam int SWEEP_LIMIT = 1000;
`endif
    localparam int ADDR_BITS = $clog2(WORDS);

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    int   errors = 0;

    always #4.237 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // Device under test
    logic         seed_valid = 1'b0;
    logic         seed_ready;
    logic [INDEX_BITS-1:0] seed_index = '0;
    logic         seed_upper = 1'b0;
    logic         seed_done;
    logic [5:0]   seed_offset;
    logic [INDEX_BITS-1:0] tag_index = '0;
    logic [7:0]   tag_page = '0;
    logic [5:0]   tag_current = '0;
    logic         chien_done = 1'b0;
    logic [4:0]   errors_10 = '0;
    logic         decide_valid;
    logic [2:0]   decide_kind;
    logic [3:0]   hist_men;
    logic         hist_wen;
    logic         hist_ren;
    logic [ADDR_BITS-1:0] hist_addr;
    logic [63:0]  hist_din;
    logic [63:0]  hist_bm;
    logic [255:0] hist_dout;
    logic         sweep_request = 1'b0;
    logic         sweep_done;
    logic         idle;

    thr_track u_track (
        .clk                (clk),
        .rst_n              (rst_n),
        .nand_up            (1'b1),
        .retry_limit        (4'd4),
        .seed_valid         (seed_valid),
        .seed_ready         (seed_ready),
        .seed_index         (seed_index),
        .seed_upper         (seed_upper),
        .seed_done          (seed_done),
        .seed_offset        (seed_offset),
        .tag_index          (tag_index),
        .tag_page           (tag_page),
        .tag_sector         (3'd0),
        .tag_buffer         (2'd0),
        .tag_first          (6'd0),
        .tag_current        (tag_current),
        .tag_rereads        (4'd0),
        .tag_walk           (4'd0),
        .tag_keep           (1'b0),
        .chien_done         (chien_done),
        .errors_10          (errors_10),
        .errors_01          (5'd0),
        .errors_parity      (5'd0),
        .chien_failed       (1'b0),
        .decide_valid       (decide_valid),
        .decide_kind        (decide_kind),
        .decide_corrections (),
        .decide_reread      (),
        .decide_rereads     (),
        .decide_walk        (),
        .decide_keep        (),
        .requeue_valid      (),
        .requeue_offset     (),
        .reread_valid       (),
        .reread_ready       (1'b1),
        .reread_data        (),
        .hist_men           (hist_men),
        .hist_wen           (hist_wen),
        .hist_ren           (hist_ren),
        .hist_addr          (hist_addr),
        .hist_din           (hist_din),
        .hist_bm            (hist_bm),
        .hist_dout          (hist_dout),
        .sweep_request      (sweep_request),
        .sweep_done         (sweep_done),
        .idle               (idle),
        .reread_event       (),
        .uncorr_event       ()
    );

    // Banks: pin flops, macro, output flops
    logic [63:0] bank_mem [4][WORDS];
    logic [3:0]  pin_men = '0;
    logic        pin_wen = 1'b0;
    logic [ADDR_BITS-1:0] pin_addr;
    logic [63:0] pin_din;
    logic [63:0] pin_bm;
    logic [63:0] macro_out [4];

    always @(posedge clk) begin
        pin_men  <= hist_men;
        pin_wen  <= hist_wen;
        pin_addr <= hist_addr;
        pin_din  <= hist_din;
        pin_bm   <= hist_bm;
        for (int b = 0; b < 4; b++) begin
            if (pin_men[b] && pin_wen) begin
                bank_mem[b][pin_addr] <= (bank_mem[b][pin_addr] & ~pin_bm) | (pin_din & pin_bm);
            end else if (pin_men[b]) begin
                macro_out[b] <= bank_mem[b][pin_addr];
            end
            hist_dout[64*b +: 64] <= macro_out[b];
        end
    end

    // An access is in flight from its request register to the bank output flops
    logic [2:0] in_flight = '0;
    int         accesses = 0;
    int         writes = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else begin
            in_flight <= {in_flight[1:0], hist_men != '0};
            if (hist_men != '0) begin
                accesses++;
                if (hist_wen) begin
                    writes++;
                end
            end
            if (idle && (hist_men != '0 || in_flight != '0)) begin
                fail($sformatf("idle high with a bank access in flight (stage %b, request %b)", in_flight, hist_men));
            end
        end
    end

    // Wait for idle, or fail after a limit
    task automatic wait_idle(input int limit);
        int start;
        start = cycle;
        @(negedge clk);
        while (!idle && cycle - start < limit) begin
            @(negedge clk);
        end
        if (!idle) begin
            fail("tracker never idle");
        end
    endtask

    // Ask for the seed of a block and return its offset
    task automatic seed(input logic [INDEX_BITS-1:0] index, input bit upper, output logic [5:0] offset);
        int start;
        @(negedge clk);
        while (!seed_ready) begin
            @(negedge clk);
        end
        seed_valid = 1'b1;
        seed_index = index;
        seed_upper = upper;
        @(negedge clk);
        seed_valid = 1'b0;
        start = cycle;
        while (!seed_done && cycle - start < 50) begin
            @(negedge clk);
        end
        if (!seed_done) begin
            fail("no seed_done");
        end
        offset = seed_offset;
    endtask

    // Good decode of a sector, which writes the record back
    task automatic good_decode(input logic [INDEX_BITS-1:0] index, input logic [7:0] page, input logic [5:0] offset);
        @(negedge clk);
        tag_index   = index;
        tag_page    = page;
        tag_current = offset;
        errors_10   = 5'd2;
        chien_done  = 1'b1;
        @(negedge clk);
        chien_done  = 1'b0;
        if (!decide_valid || decide_kind != 3'd0) begin
            fail($sformatf("decision valid %0d kind %0d, expected FINAL", decide_valid, decide_kind));
        end
    endtask

    initial begin
        logic [5:0] offset;

        // Dirty the banks, which the sweep must clear
        for (int b = 0; b < 4; b++) begin
            for (int w = 0; w < WORDS; w++) begin
                bank_mem[b][w] = {$urandom, $urandom};
            end
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        $display("test: sweep after reset");
        wait_idle(SWEEP_LIMIT);
        if (!sweep_done) begin
            fail("idle before the sweep ended");
        end
        $display("sweep: %0d writes, idle at cycle %0d", writes, cycle);
        if (writes != WORDS) begin
            fail($sformatf("%0d sweep writes, expected %0d", writes, WORDS));
        end

        $display("test: seed of a swept record");
        seed(INDEX_BITS'(1234), 1'b1, offset);
        if (offset != 6'd0) begin
            fail($sformatf("swept record gives offset %0d", $signed(offset)));
        end
        wait_idle(20);

        $display("test: write-back of a good decode, then its seed");
        good_decode(INDEX_BITS'(1234), 8'd7, 6'h3d);
        wait_idle(20);
        seed(INDEX_BITS'(1234), 1'b1, offset);
        if (offset != 6'h3d) begin
            fail($sformatf("seed after the write-back gives offset %0d, expected -3", $signed(offset)));
        end
        seed(INDEX_BITS'(1234), 1'b0, offset);
        if (offset != 6'd0) begin
            fail($sformatf("lower page seed gives offset %0d, expected 0", $signed(offset)));
        end
        wait_idle(20);

        $display("test: sweep on request");
        @(negedge clk);
        sweep_request = 1'b1;
        @(negedge clk);
        sweep_request = 1'b0;
        wait_idle(SWEEP_LIMIT);
        seed(INDEX_BITS'(1234), 1'b1, offset);
        if (offset != 6'd0) begin
            fail($sformatf("seed after the sweep gives offset %0d", $signed(offset)));
        end
        wait_idle(20);

        $display("%0d bank accesses", accesses);
        if (errors == 0) begin
            $display("TRACK PASS");
        end else begin
            $display("TRACK FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
