// Skipped walk entries of the threshold tracker
`timescale 1ns/1ps

module walk_tb;

    localparam int FINAL  = 0;
    localparam int KEEP   = 1;
    localparam int RETRY  = 2;
    localparam int UNCORR = 3;
    localparam int KEPT   = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.237 clk = ~clk;

    // Tag and counts of the sector in Chien search
    logic [3:0]  retry_limit = 4'd4;
    logic [11:0] tag_index = 12'd40;
    logic [255:0] hist_word = '0;
    logic [7:0]  tag_page = 8'd2;
    logic [5:0]  tag_first = '0;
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
    logic [4:0]  decide_corrections;
    logic        decide_reread;
    logic [3:0]  decide_rereads;
    logic [3:0]  decide_walk;
    logic        decide_keep;
    logic        requeue_valid;
    logic [5:0]  requeue_offset;
    logic        sweep_done;
    logic        hist_wen;

    thr_track u_track (
        .clk                (clk),
        .rst_n              (rst_n),
        .nand_up            (1'b1),
        .retry_limit        (retry_limit),
        .seed_valid         (1'b0),
        .seed_ready         (),
        .seed_index         (12'd0),
        .seed_upper         (1'b0),
        .seed_done          (),
        .seed_offset        (),
        .tag_index          (tag_index),
        .tag_page           (tag_page),
        .tag_sector         (3'd0),
        .tag_buffer         (2'd0),
        .tag_first          (tag_first),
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
        .decide_corrections (decide_corrections),
        .decide_reread      (decide_reread),
        .decide_rereads     (decide_rereads),
        .decide_walk        (decide_walk),
        .decide_keep        (decide_keep),
        .requeue_valid      (requeue_valid),
        .requeue_offset     (requeue_offset),
        .reread_valid       (),
        .reread_ready       (1'b1),
        .reread_data        (),
        .hist_men           (),
        .hist_wen           (hist_wen),
        .hist_ren           (),
        .hist_addr          (),
        .hist_din           (),
        .hist_bm            (),
        .hist_dout          (hist_word),
        .sweep_request      (1'b0),
        .sweep_done         (sweep_done),
        .idle               (),
        .reread_event       (),
        .uncorr_event       ()
    );

    // Decode outcomes, written as F (failed), H10 or H01 (heavy, dominant direction), G10 or G01 (good)
    typedef enum int {F, H10, H01, G10, G01} outcome_t;

    int cases_run = 0;
    int cases_failed = 0;
    int sensings_total = 0;

    // Record writes and requeues of the case in progress
    int writes_seen = 0;
    int requeues_seen = 0;

    always @(posedge clk) begin
        if (hist_wen) begin
            writes_seen++;
        end
        if (requeue_valid) begin
            requeues_seen++;
        end
    end

    function automatic string offsets_text(int values[$]);
        string line = "";
        foreach (values[i]) begin
            line = {line, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
        end
        return line;
    endfunction

    function automatic string kind_name(int kind);
        case (kind)
            FINAL:   return "FINAL";
            KEEP:    return "KEEP";
            RETRY:   return "RETRY";
            UNCORR:  return "UNCORR";
            KEPT:    return "KEPT";
            default: return $sformatf("kind %0d", kind);
        endcase
    endfunction

    // Reset the tracker, which clears the direction table, and wait for the history sweep
    task automatic reset_tracker();
        int cycles = 0;
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (8) @(posedge clk);
        while (!sweep_done) begin
            @(posedge clk);
            cycles++;
            if (cycles > 2000) begin
                $display("sweep_done never rose after reset");
                $display("WALK FAIL");
                $finish;
            end
        end
        repeat (4) @(posedge clk);
    endtask

    // Present one decode to the tracker and wait for its decision
    task automatic decode(outcome_t outcome, output bit seen);
        int cycles = 0;
        @(posedge clk);
        chien_done   <= 1'b1;
        chien_failed <= outcome == F;
        case (outcome)
            F:       begin errors_10 <= 5'd0;  errors_01 <= 5'd0;  end
            H10:     begin errors_10 <= 5'd10; errors_01 <= 5'd4;  end
            H01:     begin errors_10 <= 5'd4;  errors_01 <= 5'd10; end
            G10:     begin errors_10 <= 5'd3;  errors_01 <= 5'd1;  end
            default: begin errors_10 <= 5'd1;  errors_01 <= 5'd3;  end
        endcase
        @(posedge clk);
        chien_done <= 1'b0;
        seen = decide_valid;
        while (!seen && cycles < 4) begin
            @(posedge clk);
            seen = decide_valid;
            cycles++;
        end
    endtask

    // Read one sector through its decodes and judge every decision
    task automatic read_sector(string label, int page, int first, outcome_t outcomes[$], int expected_offsets[$],
                               int expected_kinds[$], int expected_walks[$]);
        int sensed[$];
        int problems = 0;
        int cycles;
        bit seen;

        tag_page    <= 8'(page);
        tag_first   <= 6'(first);
        tag_current <= 6'(first);
        tag_rereads <= '0;
        tag_walk    <= '0;
        tag_keep    <= 1'b0;
        sensed.push_back(first);
        writes_seen = 0;
        requeues_seen = 0;
        cases_run++;
        $display("case %s: page type %s, first offset %0d, retry_limit %0d", label, page[0] ? "upper" : "lower", first,
                 retry_limit);

        foreach (outcomes[i]) begin
            decode(outcomes[i], seen);
            sensings_total++;
            if (!seen) begin
                $display("  decode %0d: no decide_valid", i);
                problems++;
                break;
            end
            $display("  decode %0d at %0d: %s, rereads %0d, walk %0d -> %0d", i, sensed[i], kind_name(decide_kind),
                     decide_rereads, tag_walk, decide_walk);

            // Check the decision
            if (i >= expected_kinds.size() || decide_kind != expected_kinds[i]) begin
                $display("  decode %0d: kind %s, expected %s", i, kind_name(decide_kind),
                         i < expected_kinds.size() ? kind_name(expected_kinds[i]) : "none");
                problems++;
            end
            if (i < expected_walks.size() && decide_walk != 4'(expected_walks[i])) begin
                $display("  decode %0d: decide_walk %0d, expected %0d", i, decide_walk, expected_walks[i]);
                problems++;
            end
            if (decide_rereads != 4'(i + (decide_reread ? 1 : 0))) begin
                $display("  decode %0d: decide_rereads %0d, expected %0d", i, decide_rereads, i + (decide_reread ? 1 : 0));
                problems++;
            end
            if (decide_reread != (decide_kind == KEEP || decide_kind == RETRY)) begin
                $display("  decode %0d: decide_reread %0d with kind %s", i, decide_reread, kind_name(decide_kind));
                problems++;
            end
            if (!decide_reread) begin
                break;
            end
            if (i == outcomes.size() - 1) begin
                $display("  decode %0d: a reread follows the last planned decode", i);
                problems++;
                break;
            end

            // Take the reread's offset as the new current offset
            cycles = 0;
            while (!requeue_valid && cycles < 20) begin
                @(posedge clk);
                cycles++;
            end
            if (!requeue_valid) begin
                $display("  decode %0d: no requeue_valid within 20 cycles", i);
                problems++;
                break;
            end
            sensed.push_back(int'($signed(requeue_offset)));
            tag_current <= requeue_offset;
            tag_rereads <= decide_rereads;
            tag_walk    <= decide_walk;
            tag_keep    <= decide_keep;
            repeat (10) @(posedge clk);
        end

        // Judge the offsets
        if (sensed != expected_offsets) begin
            problems++;
        end
        $display("offsets sensed: %s", offsets_text(sensed));
        $display("offsets expected: %s", offsets_text(expected_offsets));
        if (problems == 0) begin
            $display("case %s: pass", label);
        end else begin
            $display("case %s: FAIL (%0d problems)", label, problems);
            cases_failed++;
        end
        repeat (10) @(posedge clk);
    endtask

`ifdef EDGE_RULE
    // Check that the last copy ended FINAL with no reread, its reread count not incremented and no record written
    task automatic check_edge_final(string label, int rereads);
        int problems = 0;
        if (decide_kind != FINAL || decide_reread) begin
            $display("  last decision: %s, decide_reread %0d, expected FINAL and 0", kind_name(decide_kind), decide_reread);
            problems++;
        end
        if (decide_rereads != 4'(rereads)) begin
            $display("  last decision: decide_rereads %0d, expected %0d", decide_rereads, rereads);
            problems++;
        end
        if (requeues_seen != rereads) begin
            $display("  %0d requeues, expected %0d", requeues_seen, rereads);
            problems++;
        end
        if (writes_seen != 0) begin
            $display("  %0d history record writes, expected none", writes_seen);
            problems++;
        end
        if (problems == 0) begin
            $display("case %s, heavy copy at the edge: pass", label);
        end else begin
            $display("case %s, heavy copy at the edge: FAIL (%0d problems)", label, problems);
            cases_failed++;
        end
    endtask
`endif

    initial begin
`ifdef EDGE_RULE
        $display("rule: release 1.4, saturation edges");
`else
        $display("rule: release 1.2, skipped walk entries");
`endif

        // Heavy at 0, then the copy at -1 fails and the first entry is skipped
        // Edge rule: unchanged, no entry reaches an edge
        reset_tracker();
        retry_limit <= 4'd4;
        read_sector("a heavy step then failures", 2, 0, '{H10, F, F, G10}, '{0, -1, 1, -2},
                    '{KEEP, RETRY, RETRY, FINAL}, '{0, 2, 3, 3});

        // Saturation edge at +31 with no direction known
        reset_tracker();
        retry_limit <= 4'd5;
`ifdef EDGE_RULE
        // Edge rule: changed, every entry beyond +31 is skipped, so the walk no longer returns to the edge
        read_sector("b edge at +31", 2, 31, '{F, F, F, F, F, F}, '{31, 30, 29, 28, 27, 26},
                    '{RETRY, RETRY, RETRY, RETRY, RETRY, UNCORR}, '{2, 4, 6, 8, 10, 10});
`else
        read_sector("b edge at +31", 2, 31, '{F, F, F, F, F, F}, '{31, 30, 31, 29, 31, 28},
                    '{RETRY, RETRY, RETRY, RETRY, RETRY, UNCORR}, '{2, 3, 4, 5, 6, 6});
`endif

        // Edge at -32 after a good decode of the page type sets the direction down
        reset_tracker();
        retry_limit <= 4'd4;
        read_sector("c direction down", 4, 0, '{G10}, '{0}, '{FINAL}, '{0});
`ifdef EDGE_RULE
        // Edge rule: changed, every entry beyond -32 is skipped, so the walk no longer returns to the edge
        read_sector("c edge at -32", 6, -32, '{F, F, F, F, F}, '{-32, -31, -30, -29, -28},
                    '{RETRY, RETRY, RETRY, RETRY, UNCORR}, '{2, 4, 6, 8, 8});
`else
        read_sector("c edge at -32", 6, -32, '{F, F, F, F, F}, '{-32, -31, -32, -30, -32},
                    '{RETRY, RETRY, RETRY, RETRY, UNCORR}, '{2, 3, 4, 5, 5});
`endif

        // First sensing fails, so the first entry is sensed, in each page type
        // Edge rule: unchanged, no entry reaches an edge
        reset_tracker();
        retry_limit <= 4'd4;
        read_sector("d direction down", 8, 0, '{G10}, '{0}, '{FINAL}, '{0});
        read_sector("d upper page, no direction", 9, 0, '{F, F, G01}, '{0, 1, -1}, '{RETRY, RETRY, FINAL}, '{1, 2, 2});
        read_sector("d lower page, direction down", 10, 0, '{F, G10}, '{0, -1}, '{RETRY, FINAL}, '{1, 1});

        // Retry limit, where a skip costs no reread
        // Edge rule: the limit 3 and limit 1 cases are unchanged, the limit 2 case at +31 changes as case b
        reset_tracker();
        retry_limit <= 4'd3;
        read_sector("e limit 3 after a KEEP copy", 2, 0, '{H10, F, F, F}, '{0, -1, 1, -2},
                    '{KEEP, RETRY, RETRY, KEPT}, '{0, 2, 3, 3});
        reset_tracker();
        retry_limit <= 4'd2;
`ifdef EDGE_RULE
        read_sector("e limit 2 at +31", 3, 31, '{F, F, F}, '{31, 30, 29}, '{RETRY, RETRY, UNCORR}, '{2, 4, 4});
`else
        read_sector("e limit 2 at +31", 3, 31, '{F, F, F}, '{31, 30, 31}, '{RETRY, RETRY, UNCORR}, '{2, 3, 3});
`endif
        retry_limit <= 4'd1;
        read_sector("e limit 1 heavy twice", 4, 0, '{H10, H10}, '{0, -1}, '{KEEP, FINAL}, '{0, 0});

        // Walk position wraps after the sixteenth entry
        reset_tracker();
        retry_limit <= 4'd15;
`ifdef EDGE_RULE
        // Edge rule: changed, two entries are used for each failure, so the position wraps after the sensing at 23
        read_sector("f wrap at +31", 2, 31, '{F, F, F, F, F, F, F, F, F, F, F, F, F, F, F, F},
                    '{31, 30, 29, 28, 27, 26, 25, 24, 23, 30, 29, 28, 27, 26, 25, 24},
                    '{RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY,
                      RETRY, UNCORR},
                    '{2, 4, 6, 8, 10, 12, 14, 0, 2, 4, 6, 8, 10, 12, 14, 14});
`else
        read_sector("f wrap at +31", 2, 31, '{F, F, F, F, F, F, F, F, F, F, F, F, F, F, F, F},
                    '{31, 30, 31, 29, 31, 28, 31, 27, 31, 26, 31, 25, 31, 24, 31, 23},
                    '{RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY, RETRY,
                      RETRY, UNCORR},
                    '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0, 0});
`endif

        // Heavy step outward at the edge rereads the same offset, then the first entry is skipped
        reset_tracker();
        retry_limit <= 4'd4;
`ifdef EDGE_RULE
        // Edge rule: changed, the heavy copy at +31 stepping up ends FINAL without a reread
        read_sector("g heavy at +31 stepping up", 2, 31, '{H01}, '{31}, '{FINAL}, '{0});
        check_edge_final("g heavy at +31 stepping up", 0);
`else
        read_sector("g heavy at +31 stepping up", 2, 31, '{H01, F, G01}, '{31, 31, 30}, '{KEEP, RETRY, FINAL}, '{0, 2, 2});
`endif

        // History record's offset replaces the first reread after a skip, and the skipped entry counts
        // The record of block 40 sits in bank 0, lower half: offset 5 for lower pages, valid.
        reset_tracker();
        retry_limit <= 4'd4;
        hist_word[5:0] <= 6'd5;
        hist_word[12]  <= 1'b1;
`ifdef EDGE_RULE
        // Edge rule: changed, +33 is skipped after the sensing at 5, so the walk goes on to 29 and 28
        read_sector("h stored offset after a skip at +31", 2, 31, '{F, F, F, G01}, '{31, 5, 29, 28},
                    '{RETRY, RETRY, RETRY, FINAL}, '{2, 4, 6, 6});
`else
        read_sector("h stored offset after a skip at +31", 2, 31, '{F, F, F, G01}, '{31, 5, 31, 29},
                    '{RETRY, RETRY, RETRY, FINAL}, '{2, 3, 4, 4});
`endif
        hist_word <= '0;

`ifdef EDGE_RULE
        // Failures at both edges with each direction
        reset_tracker();
        retry_limit <= 4'd4;
        read_sector("i direction up", 4, 0, '{G01}, '{0}, '{FINAL}, '{0});
        read_sector("i +31, d = +1", 2, 31, '{F, F, F, F, F}, '{31, 30, 29, 28, 27},
                    '{RETRY, RETRY, RETRY, RETRY, UNCORR}, '{2, 4, 6, 8, 8});
        read_sector("i -32, d = +1", 6, -32, '{F, F, F, F, F}, '{-32, -31, -30, -29, -28},
                    '{RETRY, RETRY, RETRY, RETRY, UNCORR}, '{1, 3, 5, 7, 7});
        read_sector("i 30, d = +1", 8, 30, '{F, F, F, F, F}, '{30, 31, 29, 28, 27},
                    '{RETRY, RETRY, RETRY, RETRY, UNCORR}, '{1, 2, 4, 6, 6});
        read_sector("i direction down", 4, 0, '{G10}, '{0}, '{FINAL}, '{0});
        read_sector("i +31, d = -1", 2, 31, '{F, F, F, F, F}, '{31, 30, 29, 28, 27},
                    '{RETRY, RETRY, RETRY, RETRY, UNCORR}, '{1, 3, 5, 7, 7});
        read_sector("i -32, d = -1", 6, -32, '{F, F, F, F, F}, '{-32, -31, -30, -29, -28},
                    '{RETRY, RETRY, RETRY, RETRY, UNCORR}, '{2, 4, 6, 8, 8});
        read_sector("i 30, d = -1", 8, 30, '{F, F, F, F, F}, '{30, 29, 31, 28, 27},
                    '{RETRY, RETRY, RETRY, RETRY, UNCORR}, '{1, 2, 3, 5, 5});

        // History record at the first reread near the edge, d = +1
        // Block 40's record gives 5, then 10, for lower pages.
        reset_tracker();
        retry_limit <= 4'd4;
        read_sector("j direction up", 4, 0, '{G01}, '{0}, '{FINAL}, '{0});
        hist_word[5:0] <= 6'd5;
        hist_word[12]  <= 1'b1;
        read_sector("j +31, record 5", 2, 31, '{F, F, F, F, F}, '{31, 5, 29, 28, 27},
                    '{RETRY, RETRY, RETRY, RETRY, UNCORR}, '{2, 4, 6, 8, 8});
        hist_word[5:0] <= 6'd10;
        read_sector("j 30, record 10", 2, 30, '{F, F, F, F, F}, '{30, 10, 29, 28, 27},
                    '{RETRY, RETRY, RETRY, RETRY, UNCORR}, '{1, 2, 4, 6, 6});

        // Heavy step outward at the edge, also where the record would give the first reread
        reset_tracker();
        retry_limit <= 4'd4;
        read_sector("k heavy at +31 stepping up, record 10", 2, 31, '{H01}, '{31}, '{FINAL}, '{0});
        check_edge_final("k heavy at +31 stepping up, record 10", 0);
        hist_word <= '0;
        read_sector("k heavy at -32 stepping down", 4, -32, '{H10}, '{-32}, '{FINAL}, '{0});
        check_edge_final("k heavy at -32 stepping down", 0);
        read_sector("k heavy at -32 stepping down, upper page", 3, -32, '{H10}, '{-32}, '{FINAL}, '{0});
        check_edge_final("k heavy at -32 stepping down, upper page", 0);
        read_sector("k KEEP at 30, then heavy at +31 stepping up", 6, 30, '{H01, H01}, '{30, 31}, '{KEEP, FINAL}, '{0, 0});
        check_edge_final("k KEEP at 30, then heavy at +31 stepping up", 1);

        // Step away from the edge where both entries must be skipped
        reset_tracker();
        retry_limit <= 4'd4;
        read_sector("l +31, heavy step down, failure", 2, 31, '{H10, F, G10}, '{31, 30, 29}, '{KEEP, RETRY, FINAL},
                    '{0, 2, 2});
        read_sector("l -32, heavy step up, failure", 4, -32, '{H01, F, G01}, '{-32, -31, -30}, '{KEEP, RETRY, FINAL},
                    '{0, 2, 2});
        read_sector("l 30, d = +1, heavy step down after two failures", 6, 30, '{F, F, H10, F, G10},
                    '{30, 31, 29, 28, 27}, '{RETRY, RETRY, KEEP, RETRY, FINAL}, '{1, 2, 2, 4, 4});

        // Entry after one skipped beyond the edge is taken although it repeats the offset just sensed
        reset_tracker();
        retry_limit <= 4'd4;
        read_sector("m direction down", 4, 0, '{G10}, '{0}, '{FINAL}, '{0});
        read_sector("m +31, d = -1, heavy step down to the next entry", 2, 31, '{F, H10, F, G10}, '{31, 30, 29, 29},
                    '{RETRY, KEEP, RETRY, FINAL}, '{1, 1, 3, 3});

        // Edge reached by heavy steps is sensed again by the walk entry that lands on it
        reset_tracker();
        retry_limit <= 4'd8;
        read_sector("n heavy steps up to +31, then failures", 2, 28, '{H01, H01, H01, F, F, F, F, F, F},
                    '{28, 29, 30, 31, 29, 27, 30, 26, 31}, '{KEEP, KEEP, KEEP, RETRY, RETRY, RETRY, RETRY, RETRY, KEPT},
                    '{0, 0, 0, 1, 2, 3, 4, 5, 5});
`endif

        // Verdict on the whole
        $display("FIGURE walk_cases %0d", cases_run);
        $display("FIGURE walk_cases_failed %0d", cases_failed);
        $display("FIGURE walk_sensings %0d", sensings_total);
        if (cases_failed == 0) begin
            $display("WALK PASS");
        end else begin
            $display("WALK FAIL: %0d of %0d cases failed", cases_failed, cases_run);
        end
        $finish;
    end

    initial begin
        #500us;
        $display("WALK FAIL (watchdog)");
        $finish;
    end

endmodule
