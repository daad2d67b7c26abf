// Failed-decode walk after a heavy decode
`timescale 1ns/1ps

module walk_repeat_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.237 clk = ~clk;

    // Tag and counts of the sector in Chien search
    logic [5:0]  tag_current = '0;
    logic [3:0]  tag_rereads = '0;
    logic [3:0]  tag_walk = '0;
    logic        tag_keep = 1'b0;
    logic        chien_done = 1'b0;
    logic [4:0]  errors_10 = '0;
    logic [4:0]  errors_01 = '0;
    logic        chien_failed = 1'b0;

    logic        decide_valid;
    logic [2:0]  decide_kind;
    logic [3:0]  decide_rereads;
    logic [3:0]  decide_walk;
    logic        decide_keep;
    logic        reread_valid;
    logic [32:0] reread_data;
    logic        sweep_done;

    thr_track u_track (
        .clk                (clk),
        .rst_n              (rst_n),
        .nand_up            (1'b1),
        .retry_limit        (4'd8),
        .seed_valid         (1'b0),
        .seed_ready         (),
        .seed_index         (12'd0),
        .seed_upper         (1'b0),
        .seed_done          (),
        .seed_offset        (),
        .tag_index          (12'd40),
        .tag_page           (8'd2),
        .tag_sector         (3'd0),
        .tag_buffer         (2'd0),
        .tag_first          (6'd0),
        .tag_current        (tag_current),
        .tag_rereads        (tag_rereads),
        .tag_walk           (tag_walk),
        .tag_keep           (tag_keep),
        .chien_done         (chien_done),
        .errors_10          (errors_10),
        .errors_01          (errors_01),
        .errors_parity      (5'd0),
        .chien_failed       (chien_failed),
        .decide_valid       (decide_valid),
        .decide_kind        (decide_kind),
        .decide_corrections (),
        .decide_reread      (),
        .decide_rereads     (decide_rereads),
        .decide_walk        (decide_walk),
        .decide_keep        (decide_keep),
        .requeue_valid      (),
        .requeue_offset     (),
        .reread_valid       (reread_valid),
        .reread_ready       (1'b1),
        .reread_data        (reread_data),
        .hist_men           (),
        .hist_wen           (),
        .hist_ren           (),
        .hist_addr          (),
        .hist_din           (),
        .hist_bm            (),
        .hist_dout          ('0),
        .sweep_request      (1'b0),
        .sweep_done         (sweep_done),
        .idle               (),
        .reread_event       (),
        .uncorr_event       ()
    );

    // Decode one sensing of the sector: heavy at 0, failed at -1 and +1, good at -2
    task automatic decode(input int offset);
        @(posedge clk);
        chien_done   <= 1'b1;
        chien_failed <= offset == -1 || offset == 1;
        errors_10    <= offset == 0 ? 5'd10 : 5'd2;
        errors_01    <= offset == 0 ? 5'd4 : 5'd1;
        @(posedge clk);
        chien_done   <= 1'b0;
    endtask

    initial begin
        int offset;
        int sensed[$];
        int rereads;
        int repeats;
        string line;

        // Reset and wait for the history sweep
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait (sweep_done);
        repeat (4) @(posedge clk);

        // Read the sector from offset 0 until a decode is good
        offset = 0;
        rereads = 0;
        repeats = 0;
        forever begin
            sensed.push_back(offset);
            decode(offset);
            @(posedge clk);
            if (decide_kind == 3'd0) begin
                break;
            end
            tag_rereads <= decide_rereads;
            tag_walk    <= decide_walk;
            tag_keep    <= decide_keep;
            while (!reread_valid) begin
                @(posedge clk);
            end
            rereads++;
            if (int'($signed(reread_data[30:25])) == offset) begin
                repeats++;
            end
            offset = int'($signed(reread_data[30:25]));
            tag_current <= reread_data[30:25];
            if (rereads > 8) begin
                break;
            end
            repeat (10) @(posedge clk);
        end

        // Report the offsets and judge the repeats
        line = "";
        foreach (sensed[i]) begin
            line = {line, $sformatf(" %0d", sensed[i])};
        end
        $display("offsets sensed:%s", line);
        $display("FIGURE walk_rereads %0d", rereads);
        $display("FIGURE walk_repeats %0d", repeats);
        if (repeats == 0 && decide_kind == 3'd0) begin
            $display("WALK PASS");
        end else begin
            $display("WALK FAIL: %0d of %0d rereads sensed the offset just sensed", repeats, rereads);
        end
        $finish;
    end

    initial begin
        #200us;
        $display("WALK FAIL (watchdog)");
        $finish;
    end

endmodule
