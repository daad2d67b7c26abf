// Decode control and tracker testbench

`timescale 1ns/1ps

module control_tb;

    localparam int SECTOR_WORDS = 514;
    localparam int BUFFER_WORDS = 264;

    // Blocks 9 and 13 move up by 3,072 in the double-density part. Block bit 11 then reaches the sequencer and the
    // bank select, and their records sit above word 511, which only the longer sweep clears.
`ifdef DOUBLE_DENSITY
    localparam int BLOCK_BITS = 12;
    localparam int BANK_WORD_BITS = 10;
    localparam int BLOCK_MOVE = 3072;
`else
    localparam int BLOCK_BITS = 11;
    localparam int BANK_WORD_BITS = 9;
    localparam int BLOCK_MOVE = 0;
`endif
    localparam int ADDRESS_BITS = BLOCK_BITS + 12;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic host_link_n = 1'b0;
    logic nand_link_n = 1'b0;
    int   cycle = 0;
    int   errors = 0;
    bit   fault = 1'b0;
    bit   block_reread = 1'b0;

    always #4.237 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // Device under test
    logic         bist_busy = 1'b0;
    logic         dec_idle;
    logic         nand_up;
    logic         cmd_valid = 1'b0;
    logic         cmd_ready;
    logic [ADDRESS_BITS+1:0] cmd_data = '0;
    logic         wr_valid;
    logic         wr_ready;
    logic [15:0]  wr_data;
    logic         wr_grant;
    logic         rsp_valid;
    logic         rsp_ready = 1'b0;
    logic [15:0]  rsp_data;
    logic         rsp_status;
    logic         seq_cmd_valid;
    logic         seq_cmd_ready;
    logic [ADDRESS_BITS+7:0] seq_cmd_data;
    logic         grant_valid;
    logic         grant_ready;
    logic [1:0]   grant_buf;
    logic         done_valid = 1'b0;
    logic         done_ready;
    logic [4:0]   done_data = '0;
    logic         nand_idle = 1'b0;
    logic         seed_valid;
    logic         seed_ready;
    logic [BLOCK_BITS:0] seed_index;
    logic         seed_upper;
    logic         seed_done;
    logic [5:0]   seed_offset;
    logic [BLOCK_BITS:0] tag_index;
    logic [7:0]   tag_page;
    logic [2:0]   tag_sector;
    logic [1:0]   tag_buffer;
    logic [5:0]   tag_first;
    logic [5:0]   tag_current;
    logic [3:0]   tag_rereads;
    logic [3:0]   tag_walk;
    logic         tag_keep;
    logic         decide_valid;
    logic [2:0]   decide_kind;
    logic [4:0]   decide_corrections;
    logic         decide_reread;
    logic [3:0]   decide_rereads;
    logic [3:0]   decide_walk;
    logic         decide_keep;
    logic         requeue_valid;
    logic [5:0]   requeue_offset;
    logic         track_idle;
    logic         syn_start;
    logic         syn_abort;
    logic         syn_done;
    logic         syn_rd_en;
    logic [8:0]   syn_rd_addr;
    logic         syn_rd_valid;
    logic [31:0]  syn_rd_data;
    logic         bm_start;
    logic         bm_abort;
    logic         bm_done;
    logic         chien_start;
    logic         chien_abort;
    logic         chien_done;
    logic         chien_rd_en;
    logic [8:0]   chien_rd_addr;
    logic         chien_rd_valid;
    logic [31:0]  chien_rd_data;
    logic         chien_out_valid;
    logic         chien_out_ready;
    logic [15:0]  chien_out_data;
    logic [4:0]   errors_10;
    logic [4:0]   errors_01;
    logic [4:0]   errors_parity;
    logic         chien_failed;
    logic         enc_start;
    logic         enc_abort;
    logic         enc_done;
    logic         enc_in_valid;
    logic         enc_in_ready;
    logic [15:0]  enc_in_data;
    logic         enc_wr_en;
    logic [8:0]   enc_wr_addr;
    logic [31:0]  enc_wr_data;
    logic [3:0]   b_men;
    logic [3:0]   b_wen;
    logic [3:0]   b_ren;
    logic [35:0]  b_addr;
    logic [127:0] b_din;
    logic [127:0] b_dout;
    logic         reread_valid;
    logic         reread_ready;
    logic [ADDRESS_BITS+9:0] reread_data;
    logic [3:0]   hist_men;
    logic         hist_wen;
    logic         hist_ren;
    logic [BANK_WORD_BITS-1:0] hist_addr;
    logic [63:0]  hist_din;
    logic [63:0]  hist_bm;
    logic [255:0] hist_dout;
    logic         sweep_request = 1'b0;
    logic         sweep_done;
    logic         reread_event;
    logic         uncorr_event;
    logic [3:0]   retry_limit = 4'd4;

    dec_ctrl u_dec (
        .clk                (clk),
        .rst_n              (rst_n),
        .rst_host_link_n    (host_link_n),
        .rst_nand_link_n    (nand_link_n),
        .bist_busy          (bist_busy),
        .dec_idle           (dec_idle),
        .nand_up            (nand_up),
        .cmd_valid          (cmd_valid),
        .cmd_ready          (cmd_ready),
        .cmd_data           (cmd_data),
        .wr_valid           (wr_valid),
        .wr_ready           (wr_ready),
        .wr_data            (wr_data),
        .wr_grant           (wr_grant),
        .rsp_valid          (rsp_valid),
        .rsp_ready          (rsp_ready),
        .rsp_data           (rsp_data),
        .rsp_status         (rsp_status),
        .seq_cmd_valid      (seq_cmd_valid),
        .seq_cmd_ready      (seq_cmd_ready),
        .seq_cmd_data       (seq_cmd_data),
        .grant_valid        (grant_valid),
        .grant_ready        (grant_ready),
        .grant_buf          (grant_buf),
        .done_valid         (done_valid),
        .done_ready         (done_ready),
        .done_data          (done_data),
        .nand_idle          (nand_idle),
        .seed_valid         (seed_valid),
        .seed_ready         (seed_ready),
        .seed_index         (seed_index),
        .seed_upper         (seed_upper),
        .seed_done          (seed_done),
        .seed_offset        (seed_offset),
        .tag_index          (tag_index),
        .tag_page           (tag_page),
        .tag_sector         (tag_sector),
        .tag_buffer         (tag_buffer),
        .tag_first          (tag_first),
        .tag_current        (tag_current),
        .tag_rereads        (tag_rereads),
        .tag_walk           (tag_walk),
        .tag_keep           (tag_keep),
        .decide_valid       (decide_valid),
        .decide_kind        (decide_kind),
        .decide_corrections (decide_corrections),
        .decide_reread      (decide_reread),
        .decide_rereads     (decide_rereads),
        .decide_walk        (decide_walk),
        .decide_keep        (decide_keep),
        .requeue_valid      (requeue_valid),
        .requeue_offset     (requeue_offset),
        .track_idle         (track_idle),
        .syn_start          (syn_start),
        .syn_abort          (syn_abort),
        .syn_done           (syn_done),
        .syn_rd_en          (syn_rd_en),
        .syn_rd_addr        (syn_rd_addr),
        .syn_rd_valid       (syn_rd_valid),
        .syn_rd_data        (syn_rd_data),
        .bm_start           (bm_start),
        .bm_abort           (bm_abort),
        .bm_done            (bm_done),
        .chien_start        (chien_start),
        .chien_abort        (chien_abort),
        .chien_done         (chien_done),
        .chien_rd_en        (chien_rd_en),
        .chien_rd_addr      (chien_rd_addr),
        .chien_rd_valid     (chien_rd_valid),
        .chien_rd_data      (chien_rd_data),
        .chien_out_valid    (chien_out_valid),
        .chien_out_ready    (chien_out_ready),
        .chien_out_data     (chien_out_data),
        .enc_start          (enc_start),
        .enc_abort          (enc_abort),
        .enc_done           (enc_done),
        .enc_in_valid       (enc_in_valid),
        .enc_in_ready       (enc_in_ready),
        .enc_in_data        (enc_in_data),
        .enc_wr_en          (enc_wr_en),
        .enc_wr_addr        (enc_wr_addr),
        .enc_wr_data        (enc_wr_data),
        .b_men              (b_men),
        .b_wen              (b_wen),
        .b_ren              (b_ren),
        .b_addr             (b_addr),
        .b_din              (b_din),
        .b_dout             (b_dout)
    );

    thr_track u_track (
        .clk                (clk),
        .rst_n              (rst_n),
        .nand_up            (nand_up),
        .retry_limit        (retry_limit),
        .seed_valid         (seed_valid),
        .seed_ready         (seed_ready),
        .seed_index         (seed_index),
        .seed_upper         (seed_upper),
        .seed_done          (seed_done),
        .seed_offset        (seed_offset),
        .tag_index          (tag_index),
        .tag_page           (tag_page),
        .tag_sector         (tag_sector),
        .tag_buffer         (tag_buffer),
        .tag_first          (tag_first),
        .tag_current        (tag_current),
        .tag_rereads        (tag_rereads),
        .tag_walk           (tag_walk),
        .tag_keep           (tag_keep),
        .chien_done         (chien_done),
        .errors_10          (errors_10),
        .errors_01          (errors_01),
        .errors_parity      (errors_parity),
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
        .reread_valid       (reread_valid),
        .reread_ready       (reread_ready),
        .reread_data        (reread_data),
        .hist_men           (hist_men),
        .hist_wen           (hist_wen),
        .hist_ren           (hist_ren),
        .hist_addr          (hist_addr),
        .hist_din           (hist_din),
        .hist_bm            (hist_bm),
        .hist_dout          (hist_dout),
        .sweep_request      (sweep_request),
        .sweep_done         (sweep_done),
        .idle               (track_idle),
        .reread_event       (reread_event),
        .uncorr_event       (uncorr_event)
    );

    // History banks with their wrappers
    for (genvar h = 0; h < 4; h++) begin : g_hist
        hist_ram u_hist (
            .clk_core_g (clk),
            .rst_core_n (rst_n),
            .bist_mode  (1'b0),
            .a_men      (hist_men[h]),
            .a_wen      (hist_wen),
            .a_ren      (hist_ren),
            .a_addr     (hist_addr),
            .a_din      (hist_din),
            .a_bm       (hist_bm),
            .a_dout     (hist_dout[64*h +: 64]),
            .bist_en_a  (1'b0),
            .bist_men_a (1'b0),
            .bist_wen   (1'b0),
            .bist_ren   (1'b0),
            .bist_addr  ('0),
            .bist_data  (1'b0),
            .bist_clear (1'b0),
            .bist_fail  ()
        );
    end

    // Buffers: port B with pin flops, port A written by the sequencer model
    logic [31:0] buffer_mem [4][BUFFER_WORDS];
    logic [3:0]  pin_men;
    logic [3:0]  pin_wen;
    logic [8:0]  pin_addr [4];
    logic [31:0] pin_din [4];
    logic [31:0] macro_out [4];

    always @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            pin_men[b]  <= b_men[b];
            pin_wen[b]  <= b_wen[b];
            pin_addr[b] <= b_addr[9*b +: 9];
            pin_din[b]  <= b_din[32*b +: 32];
            if (pin_men[b] && pin_wen[b]) begin
                buffer_mem[b][pin_addr[b]] <= pin_din[b];
            end else if (pin_men[b]) begin
                macro_out[b] <= buffer_mem[b][pin_addr[b]];
            end
            b_dout[32*b +: 32] <= macro_out[b];
        end
    end

    // Word 0 of a sensing names its address and offset
    // The double-density part's wider address pushes out the top bit of the marker.
    function automatic logic [31:0] stamp(input logic [ADDRESS_BITS-1:0] address, input logic [5:0] offset);
        return 32'({3'b101, address, offset});
    endfunction

    function automatic logic [31:0] filler(input logic [31:0] head_word, input int word);
        return head_word ^ (32'h9e37_79b9 * (word + 1));
    endfunction

    // Best read offset of each block in this test
    function automatic int best_offset(input logic [BLOCK_BITS-1:0] block);
        case (block)
            9 + BLOCK_MOVE:  return 2;
            13 + BLOCK_MOVE: return 9;
            11'd21:  return -1;
            11'd25:  return 2;
            11'd41:  return 2;
            11'd42:  return -1;
            default: return 0;
        endcase
    endfunction

`ifdef REAL_UNITS
    // Decoder and encoder units
    logic [223:0] syndromes;
    logic [237:0] locator;
    logic [4:0]   degree;

    bch_syn #(.P(8)) u_syn (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (syn_start),
        .abort     (syn_abort),
        .busy      (),
        .done      (syn_done),
        .rd_en     (syn_rd_en),
        .rd_addr   (syn_rd_addr),
        .rd_valid  (syn_rd_valid),
        .rd_data   (syn_rd_data),
        .syndromes (syndromes)
    );

    bch_bm u_bm (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (bm_start),
        .abort     (bm_abort),
        .busy      (),
        .done      (bm_done),
        .syndromes (syndromes),
        .locator   (locator),
        .degree    (degree),
        .failed    ()
    );

    bch_chien #(.P(8)) u_chien (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (chien_start),
        .abort         (chien_abort),
        .busy          (),
        .done          (chien_done),
        .rd_en         (chien_rd_en),
        .rd_addr       (chien_rd_addr),
        .rd_valid      (chien_rd_valid),
        .rd_data       (chien_rd_data),
        .locator       (locator),
        .degree        (degree),
        .out_valid     (chien_out_valid),
        .out_ready     (chien_out_ready),
        .out_data      (chien_out_data),
        .errors_10     (errors_10),
        .errors_01     (errors_01),
        .errors_parity (errors_parity),
        .failed        (chien_failed)
    );

    bch_enc #(.P(8)) u_enc (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (enc_start),
        .abort    (enc_abort),
        .busy     (),
        .done     (enc_done),
        .in_valid (enc_in_valid),
        .in_ready (enc_in_ready),
        .in_data  (enc_in_data),
        .wr_en    (enc_wr_en),
        .wr_addr  (enc_wr_addr),
        .wr_data  (enc_wr_data)
    );

`else
    // Syndrome unit model: reads every word and keeps their sum
    logic        syn_running = 1'b0;
    int          syn_requested;
    int          syn_received;
    logic [31:0] syn_sum;
    logic [31:0] syn_result;

    assign syn_rd_en   = syn_running && syn_requested < BUFFER_WORDS;
    assign syn_rd_addr = 9'(syn_requested);

    always @(posedge clk) begin
        syn_done <= 1'b0;
        if (!rst_n || syn_abort) begin
            syn_running <= 1'b0;
        end else if (syn_start) begin
            if (syn_running) begin
                fail("syndrome started while busy");
            end
            syn_running   <= 1'b1;
            syn_requested <= 0;
            syn_received  <= 0;
            syn_sum       <= '0;
        end else if (syn_running) begin
            if (syn_rd_en) begin
                syn_requested <= syn_requested + 1;
            end
            if (syn_rd_valid) begin
                syn_sum      <= syn_sum ^ syn_rd_data;
                syn_received <= syn_received + 1;
            end
            if (syn_received == BUFFER_WORDS) begin
                syn_running <= 1'b0;
                syn_done    <= 1'b1;
                syn_result  <= syn_sum;
            end
        end
    end

    // BM model: passes the sum on as the locator
    logic        bm_running = 1'b0;
    int          bm_count;
    logic [31:0] bm_input;
    logic [31:0] bm_result;

    always @(posedge clk) begin
        bm_done <= 1'b0;
        if (!rst_n || bm_abort) begin
            bm_running <= 1'b0;
        end else if (bm_start) begin
            if (bm_running) begin
                fail("BM started while busy");
            end
            bm_running <= 1'b1;
            bm_count   <= 0;
            bm_input   <= syn_result;
        end else if (bm_running) begin
            bm_count <= bm_count + 1;
            if (bm_count == 40) begin
                bm_running <= 1'b0;
                bm_done    <= 1'b1;
                bm_result  <= bm_input;
            end
        end
    end

    // Chien model: drains 514 words, checks the locator against the data, counts by offset
    logic        chien_running = 1'b0;
    int          chien_requested;
    int          chien_received;
    int          chien_sent;
    logic [31:0] chien_locator;
    logic [31:0] chien_sum;
    logic [31:0] chien_first;
    logic [15:0] chien_queue [$];

    assign chien_rd_en     = chien_running && chien_requested < BUFFER_WORDS
                             && (chien_requested - chien_received) + chien_queue.size() / 2 < 4;
    assign chien_rd_addr   = 9'(chien_requested);
    assign chien_out_valid = chien_running && chien_queue.size() != 0;
    assign chien_out_data  = chien_queue.size() != 0 ? chien_queue[0] : 16'd0;

    always @(posedge clk) begin
        int distance;
        chien_done <= 1'b0;
        if (!rst_n || chien_abort) begin
            chien_running <= 1'b0;
            chien_queue.delete();
        end else if (chien_start) begin
            chien_running   <= 1'b1;
            chien_requested <= 0;
            chien_received  <= 0;
            chien_sent      <= 0;
            chien_sum       <= '0;
            chien_locator   <= bm_result;
            chien_queue.delete();
        end else if (chien_running) begin
            if (chien_rd_en) begin
                chien_requested <= chien_requested + 1;
            end
            if (chien_out_valid && chien_out_ready) begin
                void'(chien_queue.pop_front());
                chien_sent <= chien_sent + 1;
            end
            if (chien_rd_valid) begin
                chien_sum      <= chien_sum ^ chien_rd_data;
                chien_received <= chien_received + 1;
                if (chien_received == 0) begin
                    chien_first <= chien_rd_data;
                end
                if (chien_received < 257) begin
                    chien_queue.push_back(chien_rd_data[15:0]);
                    chien_queue.push_back(chien_rd_data[31:16]);
                end
            end
            if (chien_received == BUFFER_WORDS && chien_sent == SECTOR_WORDS) begin
                chien_running <= 1'b0;
                chien_done    <= 1'b1;
                if (chien_sum != chien_locator) begin
                    fail("Chien drained other data than the syndrome unit read");
                end
                distance = $signed(chien_first[5:0]) - best_offset(chien_first[BLOCK_BITS+6:7]);
                if (distance == 0) begin
                    errors_10    <= 5'd1;
                    errors_01    <= 5'd0;
                    chien_failed <= 1'b0;
                end else if (distance == 1 || distance == -1) begin
                    errors_10    <= distance > 0 ? 5'd10 : 5'd4;
                    errors_01    <= distance > 0 ? 5'd4 : 5'd10;
                    chien_failed <= 1'b0;
                end else begin
                    errors_10    <= 5'd3;
                    errors_01    <= 5'd9;
                    chien_failed <= 1'b1;
                end
            end
        end
    end

    // Encoder model: 514 words in, 264 words out
    logic        enc_running = 1'b0;
    int          enc_taken;
    int          enc_written;
    logic [15:0] enc_low;

    assign enc_in_ready = enc_running && enc_taken < SECTOR_WORDS;

    always @(posedge clk) begin
        enc_done  <= 1'b0;
        enc_wr_en <= 1'b0;
        if (!rst_n || enc_abort) begin
            enc_running <= 1'b0;
        end else if (enc_start) begin
            enc_running <= 1'b1;
            enc_taken   <= 0;
            enc_written <= 0;
        end else if (enc_running) begin
            if (enc_in_valid && enc_in_ready) begin
                enc_taken <= enc_taken + 1;
                if (enc_taken % 2 == 0) begin
                    enc_low <= enc_in_data;
                end else begin
                    enc_wr_en   <= 1'b1;
                    enc_wr_addr <= 9'(enc_taken / 2);
                    enc_wr_data <= {enc_in_data, enc_low};
                end
            end else if (enc_taken == SECTOR_WORDS && enc_written < 7) begin
                enc_wr_en   <= 1'b1;
                enc_wr_addr <= 9'(257 + enc_written);
                enc_wr_data <= 32'hc0de_0000 + 32'(enc_written);
                enc_written <= enc_written + 1;
            end else if (enc_taken == SECTOR_WORDS) begin
                enc_running <= 1'b0;
                enc_done    <= 1'b1;
            end
        end
    end

`endif

    // Sequencer model: rereads first, reads need a grant, programs take eight
    typedef struct {
        logic [ADDRESS_BITS+7:0] data;
        logic [1:0]  buffer;
        bit          reread;
    } nand_op_t;

    int          resets_seen = 0;
    logic [ADDRESS_BITS+7:0] seq_queue [$];
    logic [ADDRESS_BITS+9:0] reread_queue [$];
    logic [1:0]  grant_queue [$];
    bit          seq_busy = 1'b0;
    int          fills = 0;
    int          sent_sectors = 0;

    // Count core resets, after which a transfer in progress is not reported
    always @(negedge rst_n) begin
        resets_seen++;
    end

    assign seq_cmd_ready = rst_n && nand_link_n && seq_queue.size() < 16;
    assign reread_ready  = rst_n && nand_link_n && !block_reread;
    assign grant_ready   = rst_n && nand_link_n;

    always @(posedge clk) begin
        if (!rst_n || !nand_link_n) begin
            seq_queue.delete();
            reread_queue.delete();
            grant_queue.delete();
        end else begin
            if (seq_cmd_valid && seq_cmd_ready) begin
                seq_queue.push_back(seq_cmd_data);
            end
            if (reread_valid && reread_ready) begin
                reread_queue.push_back(reread_data);
            end
            if (grant_valid && grant_ready) begin
                grant_queue.push_back(grant_buf);
            end
        end
        nand_idle <= rst_n && nand_link_n && !seq_busy && seq_queue.size() == 0 && reread_queue.size() == 0;
    end

    task automatic report_done(input logic [1:0] kind, input logic [1:0] buffer, input bit failed);
        @(posedge clk);
        done_valid <= 1'b1;
        done_data  <= {failed, buffer, kind};
        @(posedge clk);
        done_valid <= 1'b0;
    endtask

    // Pages written by programs, for the real decoder
    int          flash_slot [logic [ADDRESS_BITS-1:0]];
    logic [31:0] flash_data [64][BUFFER_WORDS];
    int          flash_used = 0;

    function automatic logic [31:0] sensed_word(input logic [ADDRESS_BITS-1:0] address, input int word);
        if (flash_slot.exists(address)) begin
            return flash_data[flash_slot[address]][word];
        end
        return 32'd0;
    endfunction

    // Flip bits read as 1 (from 0) and read as 0 (from 1) in the data bytes
    task automatic inject(input logic [1:0] buffer, input int ones, input int zeros, input int start);
        int position;
        int left_ones;
        int left_zeros;
        logic bit_value;
        position   = start;
        left_ones  = ones;
        left_zeros = zeros;
        for (int tries = 0; tries < 8224 && (left_ones > 0 || left_zeros > 0); tries++) begin
            position  = (position + 97) % 8224;
            bit_value = buffer_mem[buffer][position / 32][position % 32];
            if (!bit_value && left_ones > 0) begin
                buffer_mem[buffer][position / 32][position % 32] = 1'b1;
                left_ones--;
            end else if (bit_value && left_zeros > 0) begin
                buffer_mem[buffer][position / 32][position % 32] = 1'b0;
                left_zeros--;
            end
        end
    endtask

    int last_offset [logic [ADDRESS_BITS-1:0]];

    task automatic fill_buffer(input logic [1:0] buffer, input logic [ADDRESS_BITS+7:0] command);
        logic [31:0] head_word;
        int          start_resets;
        start_resets = resets_seen;
        head_word = stamp(command[ADDRESS_BITS+1:2], command[ADDRESS_BITS+7:ADDRESS_BITS+2]);
        for (int w = 0; w < BUFFER_WORDS; w++) begin
            @(posedge clk);
            if (!nand_link_n) begin
                return;
            end
            // Check the owner: FILL is 1 and RECLAIM 10 in dec_ctrl's state encoding
            if (u_dec.buffer_state[buffer] != 4'd1 && u_dec.buffer_state[buffer] != 4'd10) begin
                fail($sformatf("port A writes buffer %0d in state %0d", buffer, u_dec.buffer_state[buffer]));
            end
`ifdef REAL_UNITS
            buffer_mem[buffer][w] = sensed_word(command[ADDRESS_BITS+1:2], w);
`else
            buffer_mem[buffer][w] = (w == 0) ? head_word : filler(head_word, w);
`endif
        end
`ifdef REAL_UNITS
        begin
            int distance;
            distance = $signed(command[ADDRESS_BITS+7:ADDRESS_BITS+2]) - best_offset(command[BLOCK_BITS+2:3]);
            if (distance == 0) begin
                inject(buffer, 1, 1, 31 * command[ADDRESS_BITS+1:ADDRESS_BITS-1]);
            end else if (distance == 1) begin
                inject(buffer, 10, 4, 31 * command[ADDRESS_BITS+1:ADDRESS_BITS-1]);
            end else if (distance == -1) begin
                inject(buffer, 4, 10, 31 * command[ADDRESS_BITS+1:ADDRESS_BITS-1]);
            end else begin
                inject(buffer, 12, 12, 31 * command[ADDRESS_BITS+1:ADDRESS_BITS-1]);
            end
        end
`endif
        fills++;
        last_offset[command[ADDRESS_BITS+1:2]] = $signed(command[ADDRESS_BITS+7:ADDRESS_BITS+2]);
        if (resets_seen == start_resets) begin
            report_done(2'd0, buffer, 1'b0);
        end
    endtask

    initial begin
        logic [ADDRESS_BITS+7:0] command;
        logic [ADDRESS_BITS+9:0] reread;
        logic [1:0]  buffer;
        int          core_resets;
        forever begin
            @(posedge clk);
            if (!rst_n || !nand_link_n) begin
                continue;
            end
            core_resets = resets_seen;
            if (reread_queue.size() != 0) begin
                reread = reread_queue.pop_front();
                seq_busy = 1'b1;
                repeat (20) @(posedge clk);
                fill_buffer(reread[ADDRESS_BITS+9:ADDRESS_BITS+8], reread[ADDRESS_BITS+7:0]);
                seq_busy = 1'b0;
            end else if (seq_queue.size() != 0) begin
                command = seq_queue[0];
                if (command[1:0] == 2'd1 && grant_queue.size() != 0) begin
                    void'(seq_queue.pop_front());
                    buffer = grant_queue.pop_front();
                    seq_busy = 1'b1;
                    repeat (10) @(posedge clk);
                    fill_buffer(buffer, command);
                    seq_busy = 1'b0;
                end else if (command[1:0] == 2'd2) begin
                    void'(seq_queue.pop_front());
                    seq_busy = 1'b1;
                    for (int s = 0; s < 8; s++) begin
                        while (grant_queue.size() == 0 && nand_link_n && resets_seen == core_resets) begin
                            @(posedge clk);
                        end
                        if (!nand_link_n || resets_seen != core_resets) begin
                            break;
                        end
                        buffer = grant_queue.pop_front();
                        // Check the owner: SEND is 9
                        if (u_dec.buffer_state[buffer] != 4'd9) begin
                            fail($sformatf("program sends buffer %0d in state %0d", buffer, u_dec.buffer_state[buffer]));
                        end
                        if (buffer_mem[buffer][0][15:0] != 16'(sent_sectors * 514)) begin
                            fail("program sector holds other data than the host wrote");
                        end
                        flash_slot[{3'(s), command[ADDRESS_BITS-2:2]}] = flash_used;
                        for (int w = 0; w < BUFFER_WORDS; w++) begin
                            flash_data[flash_used][w] = buffer_mem[buffer][w];
                        end
                        flash_used++;
                        repeat (200) @(posedge clk);
                        sent_sectors++;
                        report_done(2'd1, buffer, 1'b0);
                    end
                    repeat (100) @(posedge clk);
                    if (nand_link_n && resets_seen == core_resets) begin
                        report_done(2'd2, 2'd0, 1'b0);
                    end
                    seq_busy = 1'b0;
                end else if (command[1:0] == 2'd3) begin
                    void'(seq_queue.pop_front());
                    seq_busy = 1'b1;
                    repeat (300) @(posedge clk);
                    report_done(2'd2, 2'd0, 1'b1);
                    seq_busy = 1'b0;
                end
            end
        end
    end

    // Host model: commands, program words and responses
    typedef struct {
        logic [1:0]  op;
        logic        die;
        logic [BLOCK_BITS-1:0] block;
        logic [7:0]  page;
        logic [2:0]  sector;
    } command_t;

    command_t    expected [$];
    int          program_words = 0;
    int          program_sent = 0;
    int          responses = 0;
    int          copy_words = 0;
    logic [15:0] copy_data [SECTOR_WORDS];
    logic [15:0] program_data [longint];
    logic [ADDRESS_BITS-1:0] program_address [$];
    int          program_word = 0;
    bit          keep_seen = 1'b0;
    int          last_rereads = -1;
    int          result_rereads [$];
    int          result_kinds [$];
    bit          drop_responses = 1'b0;

    assign wr_valid  = host_link_n && program_words != 0;
    assign wr_data   = 16'(program_sent);

    always @(posedge clk) begin
        if (wr_grant) begin
            program_words <= program_words + SECTOR_WORDS;
        end else if (wr_valid && wr_ready) begin
            program_words <= program_words - 1;
        end
        if (wr_valid && wr_ready) begin
            program_sent <= program_sent + 1;
            if (program_address.size() != 0) begin
                program_data[longint'({3'(program_word / SECTOR_WORDS), program_address[0][ADDRESS_BITS-4:0], 10'(program_word % SECTOR_WORDS)})] = wr_data;
                program_word = program_word + 1;
                if (program_word == 8 * SECTOR_WORDS) begin
                    program_word = 0;
                    void'(program_address.pop_front());
                end
            end
        end
    end

    task automatic send(input logic [1:0] op, input logic die, input int block, input int page, input int sector);
        command_t c;
        c.op     = op;
        c.die    = die;
        c.block  = BLOCK_BITS'(block);
        c.page   = 8'(page);
        c.sector = 3'(sector);
        expected.push_back(c);
        if (op == 2'd2) begin
            program_address.push_back({c.sector, c.page, c.block, c.die});
        end
        @(negedge clk);
        cmd_data  = {c.sector, c.page, c.block, c.die, op};
        cmd_valid = 1'b1;
        while (!cmd_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        cmd_valid = 1'b0;
    endtask

    // Stall the responses now and then, or hold them
    bit hold_responses = 1'b0;

    always @(negedge clk) begin
        rsp_ready = host_link_n && !hold_responses && ($urandom_range(0, 7) != 0);
    end

    // Check every response word against the oldest command
    always @(posedge clk) begin
        command_t    c;
        logic [31:0] head_word;
        logic [2:0]  kind;
        int          rereads;
        if (rsp_valid && rsp_ready) begin
            if (expected.size() == 0) begin
                fail("response with no command outstanding");
            end else begin
                c = expected[0];
                if (!rsp_status) begin
                    if (copy_words < SECTOR_WORDS) begin
                        copy_data[copy_words] = rsp_data;
                    end
                    copy_words++;
                end else begin
                    kind    = rsp_data[15:13];
                    rereads = rsp_data[12:9];
                    if (c.op == 2'd1) begin
                        if (copy_words != SECTOR_WORDS) begin
                            fail($sformatf("read copy of %0d words", copy_words));
                        end
                        head_word = {copy_data[1], copy_data[0]};
`ifdef REAL_UNITS
                        if (kind == 3'd0 || kind == 3'd1) begin
                            for (int k = 0; k < SECTOR_WORDS; k++) begin
                                if (copy_data[k] != (program_data.exists(longint'({c.sector, c.page, c.block, c.die, 10'(k)}))
                                                     ? program_data[longint'({c.sector, c.page, c.block, c.die, 10'(k)})] : 16'd0)) begin
                                    fail($sformatf("block %0d sector %0d: word %0d corrected wrongly", c.block, c.sector, k));
                                    break;
                                end
                            end
                        end
`else
                        if (kind != 3'd5 && head_word[ADDRESS_BITS+5:6] != {c.sector, c.page, c.block, c.die}) begin
                            fail($sformatf("block %0d: copy of another sector", c.block));
                        end
`endif
                        if (rereads != last_rereads + 1) begin
                            fail($sformatf("block %0d: reread count %0d after %0d", c.block, rereads, last_rereads));
                        end
                        if (kind == 3'd1) begin
                            keep_seen = 1'b1;
                        end
                        if (kind == 3'd4 && !keep_seen) begin
                            fail("KEPT with no KEEP copy");
                        end
                        if (kind == 3'd3 && keep_seen) begin
                            fail("UNCORR after a KEEP copy");
                        end
                        $display("cycle %0d: block %0d page %0d sector %0d offset %0d status %0d rereads %0d corrections %0d",
                                 cycle, c.block, c.page, c.sector, last_offset[{c.sector, c.page, c.block, c.die}], kind, rereads, rsp_data[4:0]);
                        last_rereads = rereads;
                        if (kind == 3'd1 || kind == 3'd2) begin
                            copy_words = 0;
                        end
                    end else if (c.op == 2'd0 && kind != 3'd7) begin
                        fail("rejected command without REJECTED");
                    end else if (c.op != 2'd0 && c.op != 2'd1 && kind != 3'd6 && kind != 3'd5) begin
                        fail("program or erase without DONE");
                    end else begin
                        $display("cycle %0d: command %0d status %0d", cycle, c.op, kind);
                    end
                    if (c.op != 2'd1 || (kind != 3'd1 && kind != 3'd2)) begin
                        result_kinds.push_back(kind);
                        result_rereads.push_back(rereads);
                        void'(expected.pop_front());
                        copy_words   = 0;
                        keep_seen    = 1'b0;
                        last_rereads = -1;
                        responses++;
                    end
                end
            end
        end
    end

    task automatic wait_responses(input int count, input int limit);
        int start;
        start = cycle;
        while (responses < count && cycle - start < limit) begin
            @(posedge clk);
        end
        if (responses < count) begin
            fail($sformatf("only %0d of %0d responses", responses, count));
        end
    endtask

    task automatic expect_result(input int index, input int kind, input int rereads);
        if (index >= result_kinds.size()) begin
            fail($sformatf("no result %0d", index));
        end else if (result_kinds[index] != kind || (rereads >= 0 && result_rereads[index] != rereads)) begin
            fail($sformatf("result %0d: status %0d rereads %0d, expected %0d and %0d",
                           index, result_kinds[index], result_rereads[index], kind, rereads));
        end
    endtask

    // Measure the retry path from the final counts to the reread FIFO write
    int retry_start = -1;
    int retry_longest = 0;

    always @(posedge clk) begin
        if (chien_done && u_track.reread_now) begin
            retry_start <= cycle;
        end
        if (reread_valid && reread_ready && retry_start >= 0) begin
            if (cycle - retry_start + 1 > retry_longest) begin
                retry_longest <= cycle - retry_start + 1;
            end
            retry_start <= -1;
        end
    end

    // Count the reads forwarded and the buffers granted
    int forwarded = 0;
    int grants = 0;

    always @(posedge clk) begin
        if (seq_cmd_valid && seq_cmd_ready) begin
            forwarded++;
        end
        if (grant_valid && grant_ready) begin
            grants++;
        end
    end

    // Wait for the discard to happen once with a younger sector held
    int discards = 0;

    always @(posedge clk) begin
        if (u_dec.decide_valid && u_dec.decide_reread && (u_dec.syn_held || u_dec.bm_held || u_dec.bm_active || u_dec.syn_active)) begin
            discards++;
        end
    end

`ifdef REAL_UNITS
    initial begin
        int base;
        int first_done;
        int last_done;

        // Leave reset
        repeat (5) @(posedge clk);
        rst_n       <= 1'b1;
        host_link_n <= 1'b1;
        nand_link_n <= 1'b1;
        $display("reset released, waiting for the sweep");
        while (!sweep_done) begin
            @(posedge clk);
        end

        // Write three pages through the encoder
        $display("test: program three pages");
        send(2'd2, 1'b0, 40, 0, 0);
        send(2'd2, 1'b1, 41, 2, 0);
        send(2'd2, 1'b0, 42, 5, 0);
        wait_responses(3, 400000);
        for (int i = 0; i < 3; i++) begin
            expect_result(i, 6, 0);
        end

        // Read back through the decoder, with the offsets of each block
        $display("test: read the pages back");
        for (int s = 0; s < 8; s++) begin
            send(2'd1, 1'b0, 40, 0, s);
        end
        first_done = cycle;
        wait_responses(11, 400000);
        last_done = cycle;
        $display("block 40: %0d cycles a sector", (last_done - first_done) / 8);
        for (int s = 0; s < 8; s++) begin
            send(2'd1, 1'b1, 41, 2, s);
            send(2'd1, 1'b0, 42, 5, s);
        end
        send(2'd1, 1'b0, 40, 9, 0);
        wait_responses(28, 2000000);
        for (int i = 3; i < 28; i++) begin
            expect_result(i, 0, -1);
        end

        repeat (2000) @(posedge clk);
        if (!dec_idle) begin
            fail("decode control not idle at the end");
        end
        $display("%0d fills, %0d responses, %0d discards", fills, responses, discards);
        $display("retry path: reread written at most %0d edges after the final counts", retry_longest);
        if (retry_longest > 7 || retry_longest == 0) begin
            fail("retry path outside 7 cycles");
        end
        if (errors == 0) begin
            $display("CONTROL PASS");
        end else begin
            $display("CONTROL FAIL (%0d errors)", errors);
        end
        $finish;
    end

`else
    initial begin
        int base;
        if ($test$plusargs("fault")) begin
            fault = 1'b1;
        end

        // Leave reset
        repeat (5) @(posedge clk);
        rst_n       <= 1'b1;
        host_link_n <= 1'b1;
        nand_link_n <= 1'b1;
        $display("reset released, waiting for the sweep");
        while (!sweep_done) begin
            @(posedge clk);
        end

        // Plain reads, then reads that need rereads, with a younger sector in flight
        $display("test: reads without rereads");
        for (int i = 0; i < 6; i++) begin
            send(2'd1, 1'b0, 5, i, i);
        end
        wait_responses(6, 100000);
        for (int i = 0; i < 6; i++) begin
            expect_result(i, 0, 0);
        end

        $display("test: rereads toward offset +2 and the history record");
        send(2'd1, 1'b1, 9 + BLOCK_MOVE, 4, 0);
        send(2'd1, 1'b1, 9 + BLOCK_MOVE, 4, 1);
        send(2'd1, 1'b0, 5, 7, 2);
        send(2'd1, 1'b1, 9 + BLOCK_MOVE, 6, 3);
        wait_responses(10, 200000);
        expect_result(6, 0, -1);
        expect_result(7, 0, 1);
        expect_result(8, 0, 0);
        expect_result(9, 0, -1);
        if (result_rereads[6] == 0) begin
            fail($sformatf("block %0d decoded without a reread", 9 + BLOCK_MOVE));
        end
        if (discards == 0) begin
            fail("no reread met a younger sector in the syndrome or BM unit");
        end

        $display("test: retry limit");
        send(2'd1, 1'b0, 13 + BLOCK_MOVE, 2, 0);
        send(2'd1, 1'b0, 21, 3, 0);
        wait_responses(12, 200000);
        expect_result(10, 3, 4);
        expect_result(11, 0, -1);

        $display("test: program behind reads, erase and a rejected command");
        send(2'd1, 1'b0, 5, 8, 0);
        send(2'd2, 1'b0, 30, 0, 0);
        send(2'd1, 1'b0, 5, 9, 1);
        send(2'd0, 1'b0, 0, 0, 0);
        send(2'd3, 1'b1, 31, 0, 0);
        wait_responses(17, 300000);
        expect_result(12, 0, 0);
        expect_result(13, 6, 0);
        expect_result(14, 0, 0);
        expect_result(15, 7, 0);
        expect_result(16, 6, 0);
        if (sent_sectors != 8) begin
            fail($sformatf("%0d program sectors sent", sent_sectors));
        end

        $display("test: program behind four reads, the first needing rereads");
        base = responses;
        send(2'd1, 1'b1, 25, 2, 0);
        send(2'd1, 1'b0, 5, 90, 1);
        send(2'd1, 1'b0, 5, 91, 2);
        send(2'd1, 1'b0, 5, 92, 3);
        send(2'd2, 1'b1, 26, 0, 0);
        send(2'd1, 1'b0, 5, 93, 4);
        wait_responses(base + 6, 400000);
        expect_result(base, 0, -1);
        expect_result(base + 4, 6, 0);
        expect_result(base + 5, 0, 0);
        if (result_rereads[base] == 0) begin
            fail("block 25 decoded without a reread");
        end

`ifdef DOUBLE_DENSITY
        // Read the block that differs from block 3081 only in bit 11: its record must still be clear
        $display("test: block 1033 keeps its own record beside block 3081");
        base = responses;
        send(2'd1, 1'b1, 1033, 4, 0);
        wait_responses(base + 1, 100000);
        expect_result(base, 0, 0);
`endif

        $display("test: core soft reset in mid-traffic");
        for (int i = 0; i < 5; i++) begin
            send(2'd1, 1'b0, 9 + BLOCK_MOVE, 10 + i, i);
        end
        repeat (700) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        expected.delete();
        copy_words   = 0;
        keep_seen    = 1'b0;
        last_rereads = -1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        base = responses;
        send(2'd1, 1'b0, 5, 20, 0);
        send(2'd1, 1'b1, 9 + BLOCK_MOVE, 4, 2);
        wait_responses(base + 2, 200000);
        expect_result(base, 0, 0);
        expect_result(base + 1, 0, -1);
        if (result_rereads[base + 1] == 0) begin
            fail($sformatf("seed read before the sweep ended: block %0d decoded at its old offset", 9 + BLOCK_MOVE));
        end

        $display("test: NAND soft reset in mid-traffic");
        for (int i = 0; i < 4; i++) begin
            send(2'd1, 1'b0, 5, 30 + i, i);
        end
        repeat (400) @(posedge clk);
        nand_link_n <= 1'b0;
        repeat (20) @(posedge clk);
        nand_link_n <= 1'b1;
        base = responses;
        wait_responses(base + 4, 200000);
        send(2'd1, 1'b0, 5, 40, 0);
        wait_responses(base + 5, 100000);
        expect_result(base + 4, 0, 0);
        for (int i = 0; i < 4; i++) begin
            if (result_kinds[base + i] != 0 && result_kinds[base + i] != 5) begin
                fail("read across a NAND reset ended neither FINAL nor ABORTED");
            end
        end

        $display("test: NAND soft reset just after a decode that rereads");
        base = responses;
        send(2'd1, 1'b0, 13 + BLOCK_MOVE, 80, 0);
        send(2'd1, 1'b0, 5, 81, 1);
        while (!(decide_valid && decide_reread)) begin
            @(posedge clk);
        end
        repeat (2) @(negedge clk);
        nand_link_n = 1'b0;
        repeat (20) @(negedge clk);
        nand_link_n = 1'b1;
        wait_responses(base + 2, 200000);
        expect_result(base, 5, 1);
        if (result_kinds[base + 1] != 0 && result_kinds[base + 1] != 5) begin
            fail("read behind the reset ended neither FINAL nor ABORTED");
        end
        send(2'd1, 1'b0, 5, 82, 2);
        wait_responses(base + 3, 100000);
        expect_result(base + 2, 0, 0);

        $display("test: host soft reset in mid-traffic");
        for (int i = 0; i < 4; i++) begin
            send(2'd1, 1'b0, 5, 50 + i, i);
        end
        repeat (600) @(posedge clk);
        @(negedge clk);
        host_link_n = 1'b0;
        expected.delete();
        copy_words   = 0;
        keep_seen    = 1'b0;
        last_rereads = -1;
        repeat (20) @(negedge clk);
        host_link_n = 1'b1;
        repeat (5) @(posedge clk);
        base = responses;
        send(2'd1, 1'b0, 5, 60, 0);
        wait_responses(base + 1, 200000);
        expect_result(base, 0, 0);

        $display("test: sixteen reads outstanding with the responses held");
        base = responses;
        begin
            int forwarded_base;
            int grants_base;
            int start;
            hold_responses = 1'b1;
            forwarded_base = forwarded;
            grants_base    = grants;
            fork
                for (int i = 0; i < 16; i++) begin
                    send(2'd1, 1'b0, 5, 100 + i / 8, i % 8);
                end
            join_none
            start = cycle;
            while (forwarded - forwarded_base < 16 && cycle - start < 5000) begin
                @(posedge clk);
            end
            repeat (100) @(posedge clk);
            $display("%0d reads forwarded with %0d buffers granted", forwarded - forwarded_base, grants - grants_base);
            if (forwarded - forwarded_base != 16) begin
                fail($sformatf("%0d of 16 reads forwarded to the sequencer", forwarded - forwarded_base));
            end
            if (grants - grants_base != 4) begin
                fail($sformatf("%0d buffers granted with the responses held", grants - grants_base));
            end
            if (cmd_ready) begin
                fail("a seventeenth command would be taken");
            end
            hold_responses = 1'b0;
            wait fork;
        end
        wait_responses(base + 16, 200000);
        for (int i = 0; i < 16; i++) begin
            expect_result(base + i, 0, 0);
        end

        // Hold the reread FIFO full once: the path check must fire
        if (fault) begin
            $display("test: reread FIFO held full (the path check must fail)");
            block_reread = 1'b1;
            send(2'd1, 1'b0, 13 + BLOCK_MOVE, 70, 0);
            repeat (5000) @(posedge clk);
            block_reread = 1'b0;
        end

        // Wait for idle
        repeat (2000) @(posedge clk);
        if (!dec_idle) begin
            fail("decode control not idle at the end");
        end

        $display("%0d fills, %0d responses, %0d discards", fills, responses, discards);
        $display("retry path: reread written at most %0d edges after the final counts", retry_longest);
        if (retry_longest > 7 || retry_longest == 0) begin
            fail("retry path outside 7 cycles");
        end
        if (errors == 0) begin
            $display("CONTROL PASS");
        end else begin
            $display("CONTROL FAIL (%0d errors)", errors);
        end
        $finish;
    end

`endif

    // Stop a hung run
    initial begin
        #20ms;
        $display("CONTROL FAIL (timeout)");
        $finish;
    end

endmodule
