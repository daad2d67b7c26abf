// Host interface testbench
`timescale 1ns / 1ps

module infra_host_tb;

    typedef struct packed {
        logic [24:0] cmd;
        bit          is_read;
        logic [15:0] status;
        bit          abortable;
    } response_t;

    logic clk_core = 1'b0;
    logic clk_nand = 1'b0;
    logic clk_host = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic soft_rst_core = 1'b0;
    logic soft_rst_host = 1'b0;

    logic clk_core_g;
    logic clk_host_g;
    logic rst_host_n;
    logic rst_core_x_host_n;
    logic rst_host_x_core_n;

    logic [15:0] host_data_in;
    logic [15:0] host_data_out;
    logic        host_data_oe;
    logic        host_wvalid = 1'b0;
    logic        host_wready;
    logic        host_rvalid;
    logic        host_rready = 1'b0;
    logic [15:0] host_drive = '0;
    logic        host_drive_en = 1'b0;

    logic        cmd_valid;
    logic        cmd_ready = 1'b0;
    logic [24:0] cmd_data;
    logic        wr_valid;
    logic        wr_ready = 1'b0;
    logic [15:0] wr_data;
    logic        wr_grant = 1'b0;
    logic        rsp_valid = 1'b0;
    logic        rsp_ready;
    logic [15:0] rsp_data = '0;
    logic        rsp_status = 1'b0;
    logic        host_idle;
    logic        bist_busy = 1'b0;

    int errors = 0;

    always #4.237 clk_core = !clk_core;
    always #10.0  clk_nand = !clk_nand;
    always #50.0  clk_ring = !clk_ring;
    initial begin
        #3.1;
        forever #10.0 clk_host = !clk_host;
    end

    clk_rst_gen u_clkrst (
        .clk_core          (clk_core),
        .clk_nand          (clk_nand),
        .clk_host          (clk_host),
        .clk_ring          (clk_ring),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .soft_rst_core     (soft_rst_core),
        .soft_rst_nand     (1'b0),
        .soft_rst_host     (soft_rst_host),
        .clk_core_g        (clk_core_g),
        .clk_nand_g        (),
        .clk_host_g        (clk_host_g),
        .clk_ring_g        (),
        .rst_ring_n        (),
        .rst_core_n        (),
        .rst_nand_n        (),
        .rst_host_n        (rst_host_n),
        .rst_core_x_host_n (rst_core_x_host_n),
        .rst_host_x_core_n (rst_host_x_core_n),
        .rst_core_x_nand_n (),
        .rst_nand_x_core_n (),
        .rst_ring_x_core_n ()
    );

    // Model the bus wires
    assign host_data_in = host_data_oe ? host_data_out : host_drive;

    host_if u_host (
        .clk_host_g        (clk_host_g),
        .rst_host_n        (rst_host_n),
        .rst_host_x_core_n (rst_host_x_core_n),
        .clk_core_g        (clk_core_g),
        .rst_core_x_host_n (rst_core_x_host_n),
        .host_data_in      (host_data_in),
        .host_data_out     (host_data_out),
        .host_data_oe      (host_data_oe),
        .host_wvalid       (host_wvalid),
        .host_wready       (host_wready),
        .host_rvalid       (host_rvalid),
        .host_rready       (host_rready),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_data          (cmd_data),
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_data           (wr_data),
        .wr_grant          (wr_grant),
        .rsp_valid         (rsp_valid),
        .rsp_ready         (rsp_ready),
        .rsp_data          (rsp_data),
        .rsp_status        (rsp_status),
        .host_idle         (host_idle),
        .bist_busy         (bist_busy)
    );

    function automatic logic [15:0] read_word(input logic [24:0] cmd, input int k);
        return 16'h8000 | {1'b0, cmd[7:3], 10'(k)};
    endfunction

    function automatic logic [15:0] program_word(input logic [24:0] cmd, input int sector, input int k);
        return 16'h4000 ^ {cmd[6:3], 3'(sector), 9'(k)};
    endfunction

    // ------------------------------------------------------------------
    // Core side model
    // ------------------------------------------------------------------

    logic [24:0] core_queue [$];
    logic [24:0] core_cmd;
    int          core_phase;
    int          core_index;
    int          core_sector;
    int          core_words;
    int          core_program_words = 0;
    bit          core_pause = 1'b0;

    always @(posedge clk_core_g or negedge rst_core_x_host_n) begin
        if (!rst_core_x_host_n) begin
            core_queue.delete();
            core_phase  = 0;
            cmd_ready  <= 1'b0;
            wr_ready   <= 1'b0;
            wr_grant   <= 1'b0;
            rsp_valid  <= 1'b0;
            rsp_status <= 1'b0;
        end else begin
            wr_grant <= 1'b0;

            // Take commands
            if (cmd_valid && cmd_ready) begin
                core_queue.push_back(cmd_data);
            end
            cmd_ready <= !core_pause && $urandom_range(99) < 70;

            // Take program words against the sector's grant
            if (wr_valid && wr_ready) begin
                if (core_phase != 3) begin
                    $display("ERROR core took a write word outside a program");
                    errors++;
                end else begin
                    if (wr_data !== program_word(core_cmd, core_sector, core_words)) begin
                        $display("ERROR program word %0d of sector %0d: %h", core_words, core_sector, wr_data);
                        errors++;
                    end
                    core_words++;
                    core_program_words++;
                end
            end
            wr_ready <= $urandom_range(99) < 80;

            // Retire an accepted response word
            if (rsp_valid && rsp_ready) begin
                rsp_valid <= 1'b0;
                if (rsp_status) begin
                    core_phase = 0;
                end else begin
                    core_index++;
                end
            end

            case (core_phase)
                0: begin
                    if (core_queue.size() != 0 && !core_pause) begin
                        core_cmd   = core_queue.pop_front();
                        core_index = 0;
                        if (core_cmd[1:0] == 2'd1) begin
                            core_phase = 1;
                        end else if (core_cmd[1:0] == 2'd2) begin
                            core_phase  = 3;
                            core_sector = 0;
                            core_words  = 0;
                            wr_grant   <= 1'b1;
                        end else begin
                            core_phase = 2;
                        end
                    end
                end
                3: begin
                    if (core_words == 514) begin
                        core_sector++;
                        core_words = 0;
                        if (core_sector == 8) begin
                            core_phase = 2;
                        end else begin
                            wr_grant <= 1'b1;
                        end
                    end
                end
                default: begin
                end
            endcase

            // Offer the next response word
            if ((!rsp_valid || rsp_ready) && !core_pause && $urandom_range(99) < 85) begin
                if (core_phase == 1 && !(rsp_valid && rsp_ready && rsp_status)) begin
                    rsp_valid  <= 1'b1;
                    rsp_status <= core_index == 514;
                    rsp_data   <= core_index == 514 ? 16'h0003 : read_word(core_cmd, core_index);
                end else if (core_phase == 2) begin
                    rsp_valid  <= 1'b1;
                    rsp_status <= 1'b1;
                    rsp_data   <= core_cmd[1:0] == 2'd0 ? 16'he000 : 16'hc000;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Host model
    // ------------------------------------------------------------------

    logic [15:0] write_queue [$];
    response_t   expected [$];
    bit          reading = 1'b0;
    bit          rready_last = 1'b0;
    int          drive_wait = 0;
    int          idle_reads = 0;
    int          read_delay = 0;
    int          stall = 0;
    int          word_index = 0;
    bit          padding = 1'b0;
    int          words_taken = 0;
    int          words_moved = 0;
    int          commands_taken = 0;
    int          responses_done = 0;
    int          aborted = 0;
    bit          host_stalls = 1'b1;
    int          quiet_check = 0;

    task automatic send_command(input logic [3:0] op, input logic die, input logic [10:0] block, input logic [7:0] page,
                                input logic [2:0] sector, input logic [4:0] low);
        response_t   entry;
        logic [15:0] word1;
        bit          good;
        word1 = {page, sector, low};
        good  = low == 5'd0 && (op == 4'd1 || ((op == 4'd2 || op == 4'd3) && sector == 3'd0));
        entry.cmd       = {sector, page, block, die, good ? op[1:0] : 2'd0};
        entry.is_read   = good && op == 4'd1;
        entry.status    = !good ? 16'he000 : op == 4'd1 ? 16'h0003 : 16'hc000;
        entry.abortable = 1'b0;
        expected.push_back(entry);
        write_queue.push_back({op, die, block});
        write_queue.push_back(word1);
        if (op == 4'd2) begin
            for (int s = 0; s < 8; s++) begin
                for (int k = 0; k < 514; k++) begin
                    write_queue.push_back(program_word(entry.cmd, s, k));
                end
            end
        end
    endtask

    // Check each moved read word against the expected responses
    task automatic check_read(input logic [15:0] word);
        response_t entry;
        words_moved++;
        if (expected.size() == 0) begin
            $display("ERROR read word %h with no response expected", word);
            errors++;
            return;
        end
        entry = expected[0];
        if (entry.is_read && word_index < 514) begin
            if (entry.abortable && word == 16'h0000) begin
                padding = 1'b1;
            end else if (padding || word !== read_word(entry.cmd, word_index)) begin
                $display("ERROR read word %0d is %h, expected %h", word_index, word, read_word(entry.cmd, word_index));
                errors++;
            end
            word_index++;
            return;
        end
        if (entry.abortable && word == 16'ha000) begin
            aborted++;
        end else if (padding || word !== entry.status) begin
            $display("ERROR status %h, expected %h%s", word, entry.status, entry.abortable ? " or ABORTED" : "");
            errors++;
        end
        void'(expected.pop_front());
        word_index = 0;
        padding    = 1'b0;
        responses_done++;
    endtask

    always @(posedge clk_host_g) begin
        bit take;
        bit move;
        take = host_wvalid && host_wready && !host_rready && !rready_last;
        move = host_rvalid && host_rready && rready_last;

        // Check the bus at this edge
        if (host_data_oe !== rready_last && rst_host_n) begin
            $display("ERROR host_data_oe %b, host_rready at the last edge %b", host_data_oe, rready_last);
            errors++;
        end
        if (host_data_oe && host_drive_en) begin
            $display("ERROR both ends drive host_data");
            errors++;
        end
        if (quiet_check != 0 && (host_wready || host_rvalid || (quiet_check == 2 && host_data_oe))) begin
            $display("ERROR host bus active in reset: wready %b rvalid %b oe %b", host_wready, host_rvalid, host_data_oe);
            errors++;
        end
        if (take) begin
            if (write_queue.size() == 0 || host_data_in !== write_queue[0]) begin
                $display("ERROR chip took a word that the host did not offer");
                errors++;
            end else begin
                void'(write_queue.pop_front());
            end
            words_taken++;
        end
        if (move) begin
            check_read(host_data_out);
        end
        rready_last = host_rready;

        // Drive the next cycle
        #1;
        if (!reading) begin
            if (drive_wait != 0) begin
                drive_wait--;
            end
            host_drive_en = drive_wait == 0;
            host_wvalid   = host_drive_en && write_queue.size() != 0 && !(host_stalls && $urandom_range(99) < 10);
            host_drive    = write_queue.size() != 0 ? write_queue[0] : 16'h0000;
            if (host_rvalid) begin
                if (read_delay == 0) begin
                    read_delay = 1 + $urandom_range(8);
                end
                read_delay--;
                if (read_delay == 0) begin
                    reading       = 1'b1;
                    host_wvalid   = 1'b0;
                    host_drive_en = 1'b0;
                    host_rready   = 1'b1;
                    idle_reads    = 0;
                end
            end
        end else begin
            idle_reads = host_rvalid ? 0 : idle_reads + 1;
            if (stall != 0) begin
                stall--;
                host_rready = stall == 0;
            end else if (host_stalls && $urandom_range(99) < 3) begin
                stall       = 1 + $urandom_range(3);
                host_rready = 1'b0;
            end else if (idle_reads > 3 && write_queue.size() != 0) begin
                reading     = 1'b0;
                host_rready = 1'b0;
                drive_wait  = 2;
            end
        end
    end

    // Tell the host model that a host reset forgets everything
    task automatic host_forgets();
        write_queue.delete();
        expected.delete();
        reading       = 1'b0;
        host_rready   = 1'b0;
        host_wvalid   = 1'b0;
        host_drive_en = 1'b0;
        drive_wait    = 2;
        word_index    = 0;
        padding       = 1'b0;
    endtask

    task automatic wait_drained(input int limit);
        int cycles;
        cycles = 0;
        while ((expected.size() != 0 || write_queue.size() != 0) && cycles < limit) begin
            @(posedge clk_host_g);
            cycles++;
        end
        if (cycles >= limit) begin
            $display("ERROR traffic did not drain: %0d responses and %0d write words left", expected.size(), write_queue.size());
            errors++;
        end
    endtask

    task automatic random_command();
        int pick;
        pick = $urandom_range(99);
        if (pick < 55) begin
            send_command(4'd1, 1'($urandom), 11'($urandom), 8'($urandom), 3'($urandom), 5'd0);
        end else if (pick < 75) begin
            send_command(4'd3, 1'($urandom), 11'($urandom), 8'd0, 3'd0, 5'd0);
        end else if (pick < 85) begin
            send_command(4'd2, 1'($urandom), 11'($urandom), 8'($urandom), 3'd0, 5'd0);
        end else if (pick < 90) begin
            send_command(4'd5, 1'($urandom), 11'($urandom), 8'd0, 3'd0, 5'd0);
        end else if (pick < 95) begin
            send_command(4'd1, 1'($urandom), 11'($urandom), 8'd0, 3'd2, 5'd4);
        end else begin
            send_command(4'd2, 1'($urandom), 11'($urandom), 8'd0, 3'd3, 5'd0);
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        int mark;
        int start_moved;
        int cycles;

        if ($test$plusargs("fault")) begin
            force u_host.pad_left = 10'd0;
        end

        repeat (4) @(posedge clk_ring);
        rst_n = 1'b1;
        repeat (2) @(posedge clk_ring);

        $display("mixed traffic");
        for (int i = 0; i < 24; i++) begin
            random_command();
        end
        send_command(4'd2, 1'b0, 11'd17, 8'd3, 3'd1, 5'd0);
        send_command(4'd1, 1'b1, 11'd18, 8'd4, 3'd5, 5'd0);
        wait_drained(400000);
        $display("  %0d responses, %0d words moved, %0d program words at the core, %0d errors", responses_done, words_moved, core_program_words, errors);

        $display("read throughput");
        host_stalls = 1'b0;
        for (int i = 0; i < 4; i++) begin
            send_command(4'd1, 1'b0, 11'(i), 8'd9, 3'd0, 5'd0);
        end
        while (!host_rvalid) begin
            @(posedge clk_host_g);
        end
        start_moved = words_moved;
        cycles      = 0;
        repeat (1500) begin
            @(posedge clk_host_g);
            cycles++;
        end
        $display("  %0d words in %0d host cycles", words_moved - start_moved, cycles);
        if (words_moved - start_moved < 1300) begin
            $display("ERROR read throughput too low");
            errors++;
        end
        wait_drained(20000);
        host_stalls = 1'b1;

        $display("outstanding limit");
        core_pause = 1'b1;
        mark = words_taken;
        for (int i = 0; i < 18; i++) begin
            send_command(4'd3, 1'b0, 11'(100 + i), 8'd0, 3'd0, 5'd0);
        end
        repeat (600) @(posedge clk_host_g);
        $display("  %0d words taken with 18 commands offered", words_taken - mark);
        if (words_taken - mark != 32 || host_wready) begin
            $display("ERROR expected exactly 16 commands taken");
            errors++;
        end
        if (host_idle) begin
            $display("ERROR host_idle with commands outstanding");
            errors++;
        end
        core_pause = 1'b0;
        wait_drained(20000);
        repeat (10) @(posedge clk_core_g);
        if (!host_idle) begin
            $display("ERROR host_idle low with nothing outstanding");
            errors++;
        end

        $display("core soft reset with 16 reads outstanding");
        core_pause = 1'b1;
        mark = words_taken;
        for (int i = 0; i < 16; i++) begin
            send_command(4'd1, 1'b1, 11'(120 + i), 8'd5, 3'(i), 5'd0);
        end
        cycles = 0;
        while (words_taken - mark < 32 && cycles < 2000) begin
            @(posedge clk_host_g);
            cycles++;
        end
        @(posedge clk_ring);
        soft_rst_core = 1'b1;
        for (int i = 0; i < expected.size(); i++) begin
            expected[i].abortable = 1'b1;
        end
        aborted = 0;
        repeat (4) @(posedge clk_host_g);
        quiet_check = 1;
        repeat (3) @(posedge clk_ring);
        @(posedge clk_host_g);
        quiet_check = 0;
        @(posedge clk_ring);
        soft_rst_core = 1'b0;
        core_pause = 1'b0;
        wait_drained(200000);
        $display("  %0d commands ended ABORTED", aborted);
        if (aborted != 16) begin
            $display("ERROR expected 16 ABORTED, got %0d", aborted);
            errors++;
        end

        $display("BIST holds the write side");
        bist_busy = 1'b1;
        repeat (5) @(posedge clk_host_g);
        mark = words_taken;
        send_command(4'd3, 1'b1, 11'd200, 8'd0, 3'd0, 5'd0);
        repeat (200) @(posedge clk_host_g);
        if (words_taken != mark) begin
            $display("ERROR a word was taken during BIST");
            errors++;
        end
        bist_busy = 1'b0;
        wait_drained(20000);

        $display("core soft reset in mid-read");
        send_command(4'd1, 1'b0, 11'd301, 8'd1, 3'd1, 5'd0);
        send_command(4'd1, 1'b0, 11'd302, 8'd1, 3'd2, 5'd0);
        send_command(4'd2, 1'b0, 11'd303, 8'd1, 3'd0, 5'd0);
        send_command(4'd3, 1'b0, 11'd304, 8'd0, 3'd0, 5'd0);
        mark = responses_done;
        while (word_index < 100) begin
            @(posedge clk_host_g);
        end
        @(posedge clk_ring);
        soft_rst_core = 1'b1;
        for (int i = 0; i < expected.size(); i++) begin
            expected[i].abortable = 1'b1;
        end
        aborted = 0;
        repeat (4) @(posedge clk_host_g);
        quiet_check = 1;
        repeat (3) @(posedge clk_ring);
        @(posedge clk_host_g);
        quiet_check = 0;
        @(posedge clk_ring);
        soft_rst_core = 1'b0;
        mark = core_program_words;
        send_command(4'd1, 1'b1, 11'd305, 8'd2, 3'd3, 5'd0);
        wait_drained(100000);
        $display("  %0d commands ended ABORTED", aborted);
        if (aborted != 3 || core_program_words != mark) begin
            $display("ERROR expected 3 ABORTED and no program words at the core, got %0d and %0d", aborted, core_program_words - mark);
            errors++;
        end

        $display("core soft reset in mid-program");
        mark = core_program_words;
        send_command(4'd2, 1'b1, 11'd310, 8'd7, 3'd0, 5'd0);
        send_command(4'd3, 1'b1, 11'd311, 8'd0, 3'd0, 5'd0);
        while (core_program_words < mark + 700) begin
            @(posedge clk_host_g);
        end
        @(posedge clk_ring);
        soft_rst_core = 1'b1;
        for (int i = 0; i < expected.size(); i++) begin
            expected[i].abortable = 1'b1;
        end
        aborted = 0;
        repeat (4) @(posedge clk_host_g);
        quiet_check = 1;
        repeat (3) @(posedge clk_ring);
        @(posedge clk_host_g);
        quiet_check = 0;
        @(posedge clk_ring);
        soft_rst_core = 1'b0;
        mark = core_program_words;
        wait_drained(100000);
        $display("  %0d commands ended ABORTED, %0d program words reached the new core", aborted, core_program_words - mark);
        if (aborted != 1 || core_program_words != mark) begin
            $display("ERROR expected the program ABORTED and its words dropped");
            errors++;
        end

        $display("host soft reset in mid-read");
        send_command(4'd1, 1'b0, 11'd401, 8'd1, 3'd1, 5'd0);
        send_command(4'd1, 1'b0, 11'd402, 8'd1, 3'd2, 5'd0);
        while (word_index < 50) begin
            @(posedge clk_host_g);
        end
        @(posedge clk_ring);
        soft_rst_host = 1'b1;
        host_forgets();
        repeat (4) @(posedge clk_host_g);
        quiet_check = 2;
        repeat (3) @(posedge clk_ring);
        @(posedge clk_host_g);
        quiet_check = 0;
        @(posedge clk_ring);
        soft_rst_host = 1'b0;
        mark = responses_done;
        send_command(4'd1, 1'b1, 11'd403, 8'd2, 3'd3, 5'd0);
        wait_drained(100000);
        if (responses_done != mark + 1) begin
            $display("ERROR %0d responses after the host reset", responses_done - mark);
            errors++;
        end

        if (errors == 0) begin
            $display("INFRA HOST PASS");
        end else begin
            $display("INFRA HOST FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("INFRA HOST FAIL (watchdog)");
        $finish;
    end

endmodule
