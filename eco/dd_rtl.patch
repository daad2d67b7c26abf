--- a/rtl/dec_ctrl.sv
+++ b/rtl/dec_ctrl.sv
@@ -12,7 +12,7 @@
     // Host interface
     input  logic         cmd_valid,
     output logic         cmd_ready,
-    input  logic [24:0]  cmd_data,
+    input  logic [25:0]  cmd_data,
     input  logic         wr_valid,
     output logic         wr_ready,
     input  logic [15:0]  wr_data,
@@ -25,7 +25,7 @@
     // Sequencer
     output logic         seq_cmd_valid,
     input  logic         seq_cmd_ready,
-    output logic [30:0]  seq_cmd_data,
+    output logic [31:0]  seq_cmd_data,
     output logic         grant_valid,
     input  logic         grant_ready,
     output logic [1:0]   grant_buf,
@@ -37,11 +37,11 @@
     // Tracker
     output logic         seed_valid,
     input  logic         seed_ready,
-    output logic [11:0]  seed_index,
+    output logic [12:0]  seed_index,
     output logic         seed_upper,
     input  logic         seed_done,
     input  logic [5:0]   seed_offset,
-    output logic [11:0]  tag_index,
+    output logic [12:0]  tag_index,
     output logic [7:0]   tag_page,
     output logic [2:0]   tag_sector,
     output logic [1:0]   tag_buffer,
@@ -151,7 +151,7 @@
     // Command entries in host order
     logic [15:0]     entry_valid;
     logic [1:0]      entry_op [16];
-    logic [22:0]     entry_addr [16];
+    logic [23:0]     entry_addr [16];
     logic [5:0]      entry_first [16];
     logic [15:0]     entry_forwarded;
     logic [15:0]     entry_ended;
@@ -432,7 +432,7 @@
             if (cmd_valid && cmd_ready) begin
                 entry_valid[tail[3:0]]      <= 1'b1;
                 entry_op[tail[3:0]]         <= cmd_data[1:0];
-                entry_addr[tail[3:0]]       <= cmd_data[24:2];
+                entry_addr[tail[3:0]]       <= cmd_data[25:2];
                 entry_first[tail[3:0]]      <= 6'd0;
                 entry_forwarded[tail[3:0]]  <= 1'b0;
                 entry_ended[tail[3:0]]      <= 1'b0;
@@ -457,8 +457,8 @@
                         end else if (!reclaiming && nand_up && !bist_busy) begin
                             if (entry_op[forward_slot] == OP_READ) begin
                                 seed_valid    <= 1'b1;
-                                seed_index    <= {entry_addr[forward_slot][0], entry_addr[forward_slot][11:1]};
-                                seed_upper    <= entry_addr[forward_slot][12];
+                                seed_index    <= {entry_addr[forward_slot][0], entry_addr[forward_slot][12:1]};
+                                seed_upper    <= entry_addr[forward_slot][13];
                                 forward_state <= FWD_SEED;
                             end else if (head == forward) begin
                                 seq_cmd_valid <= 1'b1;
@@ -643,9 +643,9 @@
                 status_ready                 <= 1'b0;
                 rsp_state                    <= RSP_DATA;
                 rsp_words                    <= '0;
-                tag_index                    <= {entry_addr[head_slot][0], entry_addr[head_slot][11:1]};
-                tag_page                     <= entry_addr[head_slot][19:12];
-                tag_sector                   <= entry_addr[head_slot][22:20];
+                tag_index                    <= {entry_addr[head_slot][0], entry_addr[head_slot][12:1]};
+                tag_page                     <= entry_addr[head_slot][20:13];
+                tag_sector                   <= entry_addr[head_slot][23:21];
                 tag_buffer                   <= bm_held_buffer;
                 tag_first                    <= entry_first[head_slot];
                 tag_current                  <= buffer_current[bm_held_buffer];
--- a/rtl/hist_ram.sv
+++ b/rtl/hist_ram.sv
@@ -8,7 +8,7 @@
     input  logic        a_men,
     input  logic        a_wen,
     input  logic        a_ren,
-    input  logic [8:0]  a_addr,
+    input  logic [9:0]  a_addr,
     input  logic [63:0] a_din,
     input  logic [63:0] a_bm,
     output logic [63:0] a_dout,
@@ -17,7 +17,7 @@
     input  logic        bist_men_a,
     input  logic        bist_wen,
     input  logic        bist_ren,
-    input  logic [8:0]  bist_addr,
+    input  logic [9:0]  bist_addr,
     input  logic        bist_data,
     input  logic        bist_clear,
     output logic        bist_fail
@@ -26,7 +26,7 @@
     logic        a_men_q;
     logic        a_wen_q;
     logic        a_ren_q;
-    logic [8:0]  a_addr_q;
+    logic [9:0]  a_addr_q;
     logic [63:0] a_din_q;
     logic [63:0] a_bm_q;
     logic [63:0] a_dout_pin;
@@ -35,7 +35,7 @@
     logic        a_bist_men;
     logic        a_bist_wen;
     logic        a_bist_ren;
-    logic [8:0]  a_bist_addr;
+    logic [9:0]  a_bist_addr;
     logic [63:0] a_bist_din;
 
     // Register the pins, idle while BIST owns them
@@ -58,7 +58,7 @@
         a_dout   <= a_dout_pin;
     end
 
-    mbist_collar #(.WIDTH(64), .TWO_PORT(1'b0)) u_collar (
+    mbist_collar #(.WIDTH(64), .ADDR_BITS(10), .TWO_PORT(1'b0)) u_collar (
         .clk_a       (clk_core_g),
         .clk_b       (clk_core_g),
         .rst_n       (rst_core_n),
@@ -88,7 +88,7 @@
         .b_bist_din  ()
     );
 
-    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
         .A_CLK       (clk_core_g),
         .A_MEN       (a_men_q),
         .A_WEN       (a_wen_q),
--- a/rtl/host_if.sv
+++ b/rtl/host_if.sv
@@ -17,7 +17,7 @@
 
     output logic        cmd_valid,
     input  logic        cmd_ready,
-    output logic [24:0] cmd_data,
+    output logic [25:0] cmd_data,
     output logic        wr_valid,
     input  logic        wr_ready,
     output logic [15:0] wr_data,
@@ -105,7 +105,7 @@
     logic        rsp_pop_ready;
     logic [16:0] rsp_pop_word;
     logic        grant_pop;
-    logic [24:0] cmd_word;
+    logic [25:0] cmd_word;
     logic        idle_host;
 
     // See the core side's reset and the BIST hold in the host clock
@@ -139,7 +139,7 @@
 
     // Parse write words
     assign opcode     = word0[15:12];
-    assign word1_good = host_data_in[4:0] == 5'd0 && (opcode == 4'd1 || ((opcode == 4'd2 || opcode == 4'd3) && host_data_in[7:5] == 3'd0));
+    assign word1_good = host_data_in[3:0] == 4'd0 && (opcode == 4'd1 || ((opcode == 4'd2 || opcode == 4'd3) && host_data_in[7:5] == 3'd0));
     assign take_word0 = take && expect_word == WORD0;
     assign take_word1 = take && expect_word == WORD1;
     assign take_data  = take && expect_word == DATA;
@@ -258,7 +258,7 @@
     end
 
     // Build the core's command word, operation 0 when rejected
-    assign cmd_word = {host_data_in[7:5], host_data_in[15:8], word0[10:0], word0[11], word1_good ? opcode[1:0] : 2'd0};
+    assign cmd_word = {host_data_in[7:5], host_data_in[15:8], host_data_in[4], word0[10:0], word0[11], word1_good ? opcode[1:0] : 2'd0};
 
     // Generate padding and ABORTED words after a core reset
     assign aborting  = abort_left != 5'd0;
@@ -355,7 +355,7 @@
 
     // Cross to and from the core
     // Size the command FIFO for every outstanding command
-    async_fifo #(.WIDTH(25), .DEPTH(OUTSTANDING)) u_cmd_fifo (
+    async_fifo #(.WIDTH(26), .DEPTH(OUTSTANDING)) u_cmd_fifo (
         .wr_clk   (clk_host_g),
         .wr_rst_n (rst_host_x_core_n),
         .wr_valid (push_cmd),
--- a/rtl/mbist_collar.sv
+++ b/rtl/mbist_collar.sv
@@ -1,39 +1,40 @@
 // Memory BIST collar
 
 module mbist_collar #(
-    parameter int WIDTH    = 32,
-    parameter bit TWO_PORT = 1'b1
+    parameter int WIDTH     = 32,
+    parameter int ADDR_BITS = 9,
+    parameter bit TWO_PORT  = 1'b1
 ) (
-    input  logic             clk_a,
-    input  logic             clk_b,
-    input  logic             rst_n,
+    input  logic                 clk_a,
+    input  logic                 clk_b,
+    input  logic                 rst_n,
 
-    input  logic             bist_en_a,
-    input  logic             bist_en_b,
-    input  logic             bist_men_a,
-    input  logic             bist_men_b,
-    input  logic             bist_wen,
-    input  logic             bist_ren,
-    input  logic [8:0]       bist_addr,
-    input  logic             bist_data,
-    input  logic             bist_clear,
-    output logic             bist_fail,
+    input  logic                 bist_en_a,
+    input  logic                 bist_en_b,
+    input  logic                 bist_men_a,
+    input  logic                 bist_men_b,
+    input  logic                 bist_wen,
+    input  logic                 bist_ren,
+    input  logic [ADDR_BITS-1:0] bist_addr,
+    input  logic                 bist_data,
+    input  logic                 bist_clear,
+    output logic                 bist_fail,
 
-    input  logic [WIDTH-1:0] a_dout_q,
-    input  logic [WIDTH-1:0] b_dout_q,
+    input  logic [WIDTH-1:0]     a_dout_q,
+    input  logic [WIDTH-1:0]     b_dout_q,
 
-    output logic             a_bist_en,
-    output logic             a_bist_men,
-    output logic             a_bist_wen,
-    output logic             a_bist_ren,
-    output logic [8:0]       a_bist_addr,
-    output logic [WIDTH-1:0] a_bist_din,
-    output logic             b_bist_en,
-    output logic             b_bist_men,
-    output logic             b_bist_wen,
-    output logic             b_bist_ren,
-    output logic [8:0]       b_bist_addr,
-    output logic [WIDTH-1:0] b_bist_din
+    output logic                 a_bist_en,
+    output logic                 a_bist_men,
+    output logic                 a_bist_wen,
+    output logic                 a_bist_ren,
+    output logic [ADDR_BITS-1:0] a_bist_addr,
+    output logic [WIDTH-1:0]     a_bist_din,
+    output logic                 b_bist_en,
+    output logic                 b_bist_men,
+    output logic                 b_bist_wen,
+    output logic                 b_bist_ren,
+    output logic [ADDR_BITS-1:0] b_bist_addr,
+    output logic [WIDTH-1:0]     b_bist_din
 );
 
     logic       a_data;
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -32,7 +32,13 @@
     output logic       bist_ren,
     output logic [8:0] bist_addr,
     output logic       bist_data,
-    output logic       bist_clear
+    output logic       bist_clear,
+
+    output logic       bist_hist_men,
+    output logic       bist_hist_wen,
+    output logic       bist_hist_ren,
+    output logic [9:0] bist_hist_addr,
+    output logic       bist_hist_data
 );
 
     typedef enum logic [3:0] {
@@ -66,6 +72,14 @@
     logic       op_data;
     logic       going_down;
 
+    logic [2:0] hist_element;
+    logic       hist_second_op;
+    logic [9:0] hist_step;
+    logic       hist_element_last_op;
+    logic       hist_op_write;
+    logic       hist_op_data;
+    logic       hist_going_down;
+
     // Cross the port A handshake
     sync_2ff u_hold (.clk(clk_nand_g), .rst_n(rst_nand_n), .d(hold_core), .q(a_hold));
     sync_2ff u_held (.clk(clk_core_g), .rst_n(rst_core_n), .d(a_held),    .q(held_core));
@@ -81,6 +95,16 @@
         element_last_op = element == 3'd0 || element == 3'd5 || second_op;
     end
 
+    // Decode the banks' operation
+    // The banks march their 1,024 words once while the buffers march port A, then port B, over 512 words.
+    // Both take 10,240 cycles, so the two sequences end in the same cycle.
+    always_comb begin
+        hist_going_down      = hist_element == 3'd3 || hist_element == 3'd4;
+        hist_op_write        = hist_element == 3'd0 || (hist_second_op && hist_element != 3'd5);
+        hist_op_data         = (hist_element == 3'd1 || hist_element == 3'd3) ? hist_second_op : (hist_element == 3'd2 || hist_element == 3'd4) ? !hist_second_op : 1'b0;
+        hist_element_last_op = hist_element == 3'd0 || hist_element == 3'd5 || hist_second_op;
+    end
+
     // Step through the run
     always_ff @(posedge clk_core_g or negedge rst_core_n) begin
         if (!rst_core_n) begin
@@ -99,6 +123,10 @@
             element       <= '0;
             second_op     <= 1'b0;
             step          <= '0;
+
+            hist_element   <= '0;
+            hist_second_op <= 1'b0;
+            hist_step      <= '0;
         end else begin
             bist_end      <= 1'b0;
             bist_refused  <= 1'b0;
@@ -153,10 +181,24 @@
                         element   <= '0;
                         second_op <= 1'b0;
                         step      <= '0;
+
+                        hist_element   <= '0;
+                        hist_second_op <= 1'b0;
+                        hist_step      <= '0;
                     end
                 end
 
                 MARCH: begin
+                    if (!hist_element_last_op) begin
+                        hist_second_op <= 1'b1;
+                    end else begin
+                        hist_second_op <= 1'b0;
+                        hist_step      <= hist_step + 10'd1;
+                        if (hist_step == 10'd1023 && hist_element != 3'd5) begin
+                            hist_element <= hist_element + 3'd1;
+                        end
+                    end
+
                     if (!element_last_op) begin
                         second_op <= 1'b1;
                     end else begin
@@ -230,6 +272,12 @@
             bist_ren   <= 1'b0;
             bist_addr  <= '0;
             bist_data  <= 1'b0;
+
+            bist_hist_men  <= 1'b0;
+            bist_hist_wen  <= 1'b0;
+            bist_hist_ren  <= 1'b0;
+            bist_hist_addr <= '0;
+            bist_hist_data <= 1'b0;
         end else begin
             bist_men_a <= state == MARCH && !port_b;
             bist_men_b <= state == MARCH && port_b;
@@ -237,6 +285,12 @@
             bist_ren   <= !op_write;
             bist_addr  <= going_down ? ~step : step;
             bist_data  <= op_data;
+
+            bist_hist_men  <= state == MARCH;
+            bist_hist_wen  <= hist_op_write;
+            bist_hist_ren  <= !hist_op_write;
+            bist_hist_addr <= hist_going_down ? ~hist_step : hist_step;
+            bist_hist_data <= hist_op_data;
         end
     end
 
@@ -251,4 +305,9 @@
         end
     end
 
+    // Check that the banks finish with the buffers
+    assert property (@(posedge clk_core_g) disable iff (!rst_core_n)
+        state == MARCH && port_b && element == 3'd5 && step == 9'd511 |-> hist_element == 3'd5 && hist_step == 10'd1023)
+    else $error("history banks out of step with the buffers at the end of the march");
+
 endmodule
--- a/rtl/nand_seq.sv
+++ b/rtl/nand_seq.sv
@@ -19,10 +19,10 @@
     // Core side
     input  logic        cmd_valid,
     output logic        cmd_ready,
-    input  logic [30:0] cmd_data,
+    input  logic [31:0] cmd_data,
     input  logic        reread_valid,
     output logic        reread_ready,
-    input  logic [32:0] reread_data,
+    input  logic [33:0] reread_data,
     input  logic        grant_valid,
     output logic        grant_ready,
     input  logic [1:0]  grant_buf,
@@ -123,10 +123,10 @@
     // Crossing ends
     logic        cmd_fifo_valid;
     logic        cmd_fifo_ready;
-    logic [30:0] cmd_fifo_data;
+    logic [31:0] cmd_fifo_data;
     logic        reread_fifo_valid;
     logic        reread_fifo_ready;
-    logic [32:0] reread_fifo_data;
+    logic [33:0] reread_fifo_data;
     logic        grant_fifo_valid;
     logic        grant_fifo_ready;
     logic [1:0]  grant_fifo_buf;
@@ -140,14 +140,14 @@
     logic        partner_up;
 
     // Command queue
-    logic [30:0] queue [QUEUE_DEPTH];
+    logic [31:0] queue [QUEUE_DEPTH];
     logic [4:0]  queue_count;
     logic        queue_push;
     logic        queue_pop;
 
     // Die state
     logic [1:0]  page_valid;
-    logic [18:0] page_row [2];
+    logic [19:0] page_row [2];
     logic [5:0]  page_offset [2];
     logic [5:0]  feature_lower [2];
     logic [5:0]  feature_upper [2];
@@ -171,7 +171,7 @@
     logic         init_done;
     logic         seq_die;
     logic [15:0]  seq_column;
-    logic [18:0]  seq_row;
+    logic [19:0]  seq_row;
     logic [7:0]   seq_feature;
     logic [7:0]   seq_value;
     logic [1:0]   seq_buf;
@@ -212,10 +212,10 @@
     // Current operation and look-ahead candidate
     logic        current_valid;
     logic        current_reread;
-    logic [30:0] current;
+    logic [31:0] current;
     logic        ahead_found;
     logic [3:0]  ahead_index;
-    logic [30:0] ahead;
+    logic [31:0] ahead;
     logic        blocked;
     logic        ahead_sensed;
     logic        ahead_feature_ok;
@@ -224,13 +224,13 @@
     logic        current_is_read;
     logic        stream_hit;
     decision_t   decision;
-    logic [30:0] subject;
+    logic [31:0] subject;
     logic        grant_take;
     logic        sent_event;
     logic        ended_event;
 
     // Cross the core channels
-    async_fifo #(.WIDTH(31), .DEPTH(4)) u_cmd_fifo (
+    async_fifo #(.WIDTH(32), .DEPTH(4)) u_cmd_fifo (
         .wr_clk   (clk_core_g),
         .wr_rst_n (rst_core_x_nand_n),
         .wr_valid (cmd_valid),
@@ -244,7 +244,7 @@
         .rd_data  (cmd_fifo_data)
     );
 
-    async_fifo #(.WIDTH(33), .DEPTH(4)) u_reread_fifo (
+    async_fifo #(.WIDTH(34), .DEPTH(4)) u_reread_fifo (
         .wr_clk   (clk_core_g),
         .wr_rst_n (rst_core_x_nand_n),
         .wr_valid (reread_valid),
@@ -333,7 +333,7 @@
     // Pick the current operation, rereads first
     assign current_reread = reread_fifo_valid;
     assign current_valid  = reread_fifo_valid || queue_count != 5'd0;
-    assign current        = reread_fifo_valid ? reread_fifo_data[30:0] : queue[0];
+    assign current        = reread_fifo_valid ? reread_fifo_data[31:0] : queue[0];
 
     // Find the first read on the other die, stopping at a program or erase
     always_comb begin
@@ -415,7 +415,7 @@
                     end
                     4'd5: begin
                         op_kind = OP_ADDR;
-                        op_byte = {5'd0, seq_row[18:16]};
+                        op_byte = {4'd0, seq_row[19:16]};
                     end
                     default: begin
                         op_last = 1'b1;
@@ -483,7 +483,7 @@
                     end
                     4'd3: begin
                         op_kind = OP_ADDR;
-                        op_byte = {5'd0, seq_row[18:16]};
+                        op_byte = {4'd0, seq_row[19:16]};
                     end
                     default: begin
                         op_kind = OP_CMD;
@@ -537,14 +537,14 @@
     assign tx_start         = op_accept && op_kind == OP_DIN;
 
     // Compare each die's page register and offset settings
-    assign ahead_sensed       = page_valid[ahead[2]] && page_row[ahead[2]] == ahead[21:3] && page_offset[ahead[2]] == ahead[30:25];
-    assign ahead_feature_ok   = ahead[14] ? upper_known[ahead[2]] && feature_upper[ahead[2]] == ahead[30:25]
-                                          : lower_known[ahead[2]] && feature_lower[ahead[2]] == ahead[30:25];
-    assign current_sensed     = page_valid[current[2]] && page_row[current[2]] == current[21:3] && page_offset[current[2]] == current[30:25];
-    assign current_feature_ok = current[14] ? upper_known[current[2]] && feature_upper[current[2]] == current[30:25]
-                                            : lower_known[current[2]] && feature_lower[current[2]] == current[30:25];
+    assign ahead_sensed       = page_valid[ahead[2]] && page_row[ahead[2]] == ahead[22:3] && page_offset[ahead[2]] == ahead[31:26];
+    assign ahead_feature_ok   = ahead[15] ? upper_known[ahead[2]] && feature_upper[ahead[2]] == ahead[31:26]
+                                          : lower_known[ahead[2]] && feature_lower[ahead[2]] == ahead[31:26];
+    assign current_sensed     = page_valid[current[2]] && page_row[current[2]] == current[22:3] && page_offset[current[2]] == current[31:26];
+    assign current_feature_ok = current[15] ? upper_known[current[2]] && feature_upper[current[2]] == current[31:26]
+                                            : lower_known[current[2]] && feature_lower[current[2]] == current[31:26];
     assign current_is_read    = current_reread || current[1:0] == CMD_READ;
-    assign stream_hit         = stream_valid && stream_die == current[2] && stream_sector == current[24:22];
+    assign stream_hit         = stream_valid && stream_die == current[2] && stream_sector == current[25:23];
 
     // Decide the next bus action: look-ahead first, then the current operation
     always_comb begin
@@ -589,15 +589,15 @@
             init_done        <= 1'b0;
             seq_die          <= 1'b0;
             seq_column       <= 16'd0;
-            seq_row          <= 19'd0;
+            seq_row          <= 20'd0;
             seq_feature      <= 8'h00;
             seq_value        <= 8'h00;
             seq_buf          <= 2'd0;
             prog_sector      <= 3'd0;
             abandoned        <= 1'b0;
             page_valid       <= 2'b00;
-            page_row[0]      <= 19'd0;
-            page_row[1]      <= 19'd0;
+            page_row[0]      <= 20'd0;
+            page_row[1]      <= 20'd0;
             page_offset[0]   <= 6'd0;
             page_offset[1]   <= 6'd0;
             feature_lower[0] <= 6'd0;
@@ -709,10 +709,10 @@
                     prog_sector <= 3'd0;
                     if (decision != D_NONE) begin
                         seq_die     <= subject[2];
-                        seq_row     <= {subject[13:3], subject[21:14]};
-                        seq_column  <= 16'(subject[24:22]) * 16'(SECTOR_BYTES);
-                        seq_feature <= subject[14] ? 8'h8a : 8'h89;
-                        seq_value   <= {{2{subject[30]}}, subject[30:25]};
+                        seq_row     <= {subject[14:3], subject[22:15]};
+                        seq_column  <= 16'(subject[25:23]) * 16'(SECTOR_BYTES);
+                        seq_feature <= subject[15] ? 8'h8a : 8'h89;
+                        seq_value   <= {{2{subject[31]}}, subject[31:26]};
                     end
                     case (decision)
                         D_AHEAD_FEATURE, D_FEATURE: begin
@@ -720,11 +720,11 @@
                             emit_sequence <= Q_FEATURE;
                             stream_valid  <= 1'b0;
                             state         <= S_EMIT;
-                            if (subject[14]) begin
-                                feature_upper[subject[2]] <= subject[30:25];
+                            if (subject[15]) begin
+                                feature_upper[subject[2]] <= subject[31:26];
                                 upper_known[subject[2]]   <= 1'b1;
                             end else begin
-                                feature_lower[subject[2]] <= subject[30:25];
+                                feature_lower[subject[2]] <= subject[31:26];
                                 lower_known[subject[2]]   <= 1'b1;
                             end
                         end
@@ -734,15 +734,15 @@
                             stream_valid            <= 1'b0;
                             state                   <= S_EMIT;
                             page_valid[subject[2]]  <= 1'b1;
-                            page_row[subject[2]]    <= subject[21:3];
-                            page_offset[subject[2]] <= subject[30:25];
+                            page_row[subject[2]]    <= subject[22:3];
+                            page_offset[subject[2]] <= subject[31:26];
                         end
                         D_SECTOR: begin
                             // Move one sector to its buffer
-                            seq_buf       <= current_reread ? reread_fifo_data[32:31] : grant_fifo_buf;
-                            stream_valid  <= current[24:22] != 3'd7;
+                            seq_buf       <= current_reread ? reread_fifo_data[33:32] : grant_fifo_buf;
+                            stream_valid  <= current[25:23] != 3'd7;
                             stream_die    <= current[2];
-                            stream_sector <= current[24:22] + 3'd1;
+                            stream_sector <= current[25:23] + 3'd1;
                             state         <= S_EMIT;
                             if (stream_hit) begin
                                 emit_sequence <= Q_DOUT;
--- a/rtl/oatmeal_core.sv
+++ b/rtl/oatmeal_core.sv
@@ -69,7 +69,7 @@
     // Host interface, core side
     logic          host_cmd_valid;
     logic          host_cmd_ready;
-    logic [24:0]   host_cmd_data;
+    logic [25:0]   host_cmd_data;
     logic          wr_valid;
     logic          wr_ready;
     logic [15:0]   wr_data;
@@ -83,10 +83,10 @@
     // Sequencer, core side
     logic          seq_cmd_valid;
     logic          seq_cmd_ready;
-    logic [30:0]   seq_cmd_data;
+    logic [31:0]   seq_cmd_data;
     logic          reread_valid;
     logic          reread_ready;
-    logic [32:0]   reread_data;
+    logic [33:0]   reread_data;
     logic          grant_valid;
     logic          grant_ready;
     logic [1:0]    grant_buf;
@@ -133,11 +133,11 @@
     logic          nand_up;
     logic          seed_valid;
     logic          seed_ready;
-    logic [11:0]   seed_index;
+    logic [12:0]   seed_index;
     logic          seed_upper;
     logic          seed_done;
     logic [5:0]    seed_offset;
-    logic [11:0]   tag_index;
+    logic [12:0]   tag_index;
     logic [7:0]    tag_page;
     logic [2:0]    tag_sector;
     logic [1:0]    tag_buffer;
@@ -212,7 +212,7 @@
     logic [3:0]    hist_men;
     logic          hist_wen;
     logic          hist_ren;
-    logic [8:0]    hist_addr;
+    logic [9:0]    hist_addr;
     logic [63:0]   hist_din;
     logic [63:0]   hist_bm;
     logic [255:0]  hist_dout;
@@ -236,6 +236,11 @@
     logic [8:0]    bist_addr;
     logic          bist_data;
     logic          bist_clear;
+    logic          bist_hist_men;
+    logic          bist_hist_wen;
+    logic          bist_hist_ren;
+    logic [9:0]    bist_hist_addr;
+    logic          bist_hist_data;
 
     // Connect the scan chains at stitching
     assign scan_out = 4'b0000;
@@ -615,34 +620,39 @@
     );
 
     mbist_ctrl u_bist (
-        .clk_core_g    (clk_core_g),
-        .rst_core_n    (rst_core_n),
-        .clk_nand_g    (clk_nand_g),
-        .rst_nand_n    (rst_nand_n),
-        .bist_request  (bist_request),
-        .host_idle     (host_idle),
-        .dec_idle      (dec_idle),
-        .nand_idle     (nand_idle),
-        .hold_host     (hold_host),
-        .bist_busy     (bist_busy),
-        .bist_mode     (bist_mode),
-        .a_hold        (a_hold),
-        .a_held        (a_held),
-        .bist_end      (bist_end),
-        .bist_fail     (bist_fail),
-        .bist_refused  (bist_refused),
-        .sweep_request (sweep_request),
-        .sweep_done    (sweep_done),
-        .collar_fail   (collar_fail),
-        .bist_en_a     (bist_en_a),
-        .bist_en_b     (bist_en_b),
-        .bist_men_a    (bist_men_a),
-        .bist_men_b    (bist_men_b),
-        .bist_wen      (bist_wen),
-        .bist_ren      (bist_ren),
-        .bist_addr     (bist_addr),
-        .bist_data     (bist_data),
-        .bist_clear    (bist_clear)
+        .clk_core_g     (clk_core_g),
+        .rst_core_n     (rst_core_n),
+        .clk_nand_g     (clk_nand_g),
+        .rst_nand_n     (rst_nand_n),
+        .bist_request   (bist_request),
+        .host_idle      (host_idle),
+        .dec_idle       (dec_idle),
+        .nand_idle      (nand_idle),
+        .hold_host      (hold_host),
+        .bist_busy      (bist_busy),
+        .bist_mode      (bist_mode),
+        .a_hold         (a_hold),
+        .a_held         (a_held),
+        .bist_end       (bist_end),
+        .bist_fail      (bist_fail),
+        .bist_refused   (bist_refused),
+        .sweep_request  (sweep_request),
+        .sweep_done     (sweep_done),
+        .collar_fail    (collar_fail),
+        .bist_en_a      (bist_en_a),
+        .bist_en_b      (bist_en_b),
+        .bist_men_a     (bist_men_a),
+        .bist_men_b     (bist_men_b),
+        .bist_wen       (bist_wen),
+        .bist_ren       (bist_ren),
+        .bist_addr      (bist_addr),
+        .bist_data      (bist_data),
+        .bist_clear     (bist_clear),
+        .bist_hist_men  (bist_hist_men),
+        .bist_hist_wen  (bist_hist_wen),
+        .bist_hist_ren  (bist_hist_ren),
+        .bist_hist_addr (bist_hist_addr),
+        .bist_hist_data (bist_hist_data)
     );
 
     // Codeword buffers
@@ -693,11 +703,11 @@
             .a_bm       (hist_bm),
             .a_dout     (hist_dout[64*h +: 64]),
             .bist_en_a  (bist_en_a),
-            .bist_men_a (bist_men_a),
-            .bist_wen   (bist_wen),
-            .bist_ren   (bist_ren),
-            .bist_addr  (bist_addr),
-            .bist_data  (bist_data),
+            .bist_men_a (bist_hist_men),
+            .bist_wen   (bist_hist_wen),
+            .bist_ren   (bist_hist_ren),
+            .bist_addr  (bist_hist_addr),
+            .bist_data  (bist_hist_data),
             .bist_clear (bist_clear),
             .bist_fail  (collar_fail[4 + h])
         );
--- a/rtl/thr_track.sv
+++ b/rtl/thr_track.sv
@@ -9,13 +9,13 @@
     // Seed lookup
     input  logic         seed_valid,
     output logic         seed_ready,
-    input  logic [11:0]  seed_index,
+    input  logic [12:0]  seed_index,
     input  logic         seed_upper,
     output logic         seed_done,
     output logic [5:0]   seed_offset,
 
     // Sector in Chien search
-    input  logic [11:0]  tag_index,
+    input  logic [12:0]  tag_index,
     input  logic [7:0]   tag_page,
     input  logic [2:0]   tag_sector,
     input  logic [1:0]   tag_buffer,
@@ -46,13 +46,13 @@
     // Reread FIFO toward the sequencer
     output logic         reread_valid,
     input  logic         reread_ready,
-    output logic [32:0]  reread_data,
+    output logic [33:0]  reread_data,
 
     // History banks
     output logic [3:0]   hist_men,
     output logic         hist_wen,
     output logic         hist_ren,
-    output logic [8:0]   hist_addr,
+    output logic [9:0]   hist_addr,
     output logic [63:0]  hist_din,
     output logic [63:0]  hist_bm,
     input  logic [255:0] hist_dout,
@@ -111,16 +111,16 @@
     logic [5:0]        hold_target;
     logic [5:0]        hold_first;
     logic              hold_first_reread;
-    logic [24:0]       hold_command;
+    logic [25:0]       hold_command;
     logic              retry_live;
     logic [1:0]        hold_buffer;
 
     // Requests waiting for the port
     logic              seed_pending;
-    logic [11:0]       seed_pending_index;
+    logic [12:0]       seed_pending_index;
     logic              seed_pending_upper;
     logic              sweep_active;
-    logic [8:0]        sweep_word;
+    logic [9:0]        sweep_word;
     logic              send_decision;
     logic              send_sweep;
     logic              send_seed;
@@ -266,7 +266,7 @@
             hold_target       <= target_now;
             hold_first        <= tag_first;
             hold_first_reread <= tag_rereads == 4'd0;
-            hold_command      <= {tag_sector, tag_page, tag_index[10:0], tag_index[11], 2'd1};
+            hold_command      <= {tag_sector, tag_page, tag_index[11:0], tag_index[12], 2'd1};
             hold_buffer       <= tag_buffer;
         end
     end
@@ -317,8 +317,8 @@
                 sweep_active <= 1'b1;
                 sweep_word   <= '0;
             end else if (send_sweep) begin
-                sweep_word <= sweep_word + 9'd1;
-                if (sweep_word == 9'd511) begin
+                sweep_word <= sweep_word + 10'd1;
+                if (sweep_word == 10'd1023) begin
                     sweep_active <= 1'b0;
                 end
             end
@@ -338,14 +338,14 @@
             hist_wen <= 1'b0;
             hist_ren <= 1'b0;
             if (send_decision) begin
-                hist_men[tag_index[11:10]] <= 1'b1;
+                hist_men[tag_index[12:11]] <= 1'b1;
                 hist_wen                   <= write_now;
                 hist_ren                   <= reread_now;
             end else if (send_sweep) begin
                 hist_men <= 4'hf;
                 hist_wen <= 1'b1;
             end else if (send_seed) begin
-                hist_men[seed_pending_index[11:10]] <= 1'b1;
+                hist_men[seed_pending_index[12:11]] <= 1'b1;
                 hist_ren                            <= 1'b1;
             end
         end
@@ -353,7 +353,7 @@
 
     always_ff @(posedge clk) begin
         if (chien_done) begin
-            hist_addr <= tag_index[9:1];
+            hist_addr <= tag_index[10:1];
             hist_din  <= tag_index[0] ? {record_data, 32'd0} : {32'd0, record_data};
             hist_bm   <= tag_index[0] ? {record_mask, 32'd0} : {32'd0, record_mask};
         end else if (send_sweep) begin
@@ -361,7 +361,7 @@
             hist_din  <= '0;
             hist_bm   <= '1;
         end else begin
-            hist_addr <= seed_pending_index[9:1];
+            hist_addr <= seed_pending_index[10:1];
             hist_din  <= '0;
             hist_bm   <= '0;
         end
@@ -385,7 +385,7 @@
     always_ff @(posedge clk) begin
         read_seed[1]  <= !reread_now;
         read_upper[1] <= reread_now ? tag_page[0] : seed_pending_upper;
-        read_bank[1]  <= reread_now ? tag_index[11:10] : seed_pending_index[11:10];
+        read_bank[1]  <= reread_now ? tag_index[12:11] : seed_pending_index[12:11];
         read_half[1]  <= reread_now ? tag_index[0] : seed_pending_index[0];
         for (int stage = 2; stage <= 4; stage++) begin
             read_seed[stage]  <= read_seed[stage-1];
@@ -439,7 +439,7 @@
             end else if (reread_valid && reread_ready) begin
                 reread_valid   <= 1'b0;
                 requeue_valid  <= 1'b1;
-                requeue_offset <= reread_data[30:25];
+                requeue_offset <= reread_data[31:26];
                 reread_event   <= 1'b1;
             end else if (!nand_up) begin
                 reread_valid <= 1'b0;
