--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,11 +9,18 @@
 model of that chapter, and a run ends with ``BENCH PASS`` only when every check
 held.
 
+This copy is the bench of the double-density part (``oatmeal-dd``). Its models
+follow that part's geometry: 4,096 blocks on each die, block bit 11 in bit 4 of
+command word 1, row addresses ``{block[11:0], page[7:0]}`` and 8,192 history
+records. Its history banks are ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, and
+``run.sh`` takes the kit model of that macro.
+
 =====================  ================================================================
 file                   contents
 =====================  ================================================================
 ``oatmeal_tb.sv``      clocks, reset, run selection, watchdog, reset-window monitors,
                        the runs
+``fault_probe.sv``     fault probe of the history macros, for ``dd_bist`` only
 ``scoreboard_pkg.sv``  command bookkeeping, response parsing, the reference tracker
 ``nand_model.sv``      bus protocol of the two dies and its checks
 ``bench_pkg.sv``       shared types, page store and error model, sector generator
@@ -70,10 +77,11 @@
 ``program``     an erase and a program that the die reports as failed (``DONE`` with
                 bit 0 set), the programmed codewords against the bench's encoder,
                 read-back of the page, rejected commands (unknown operations,
-                nonzero bits 4:0, a sector field in an erase and in a program whose
+                nonzero bits 3:0, a sector field in an erase and in a program whose
                 4,112 words are still sent), a seventeenth command held at the
-                port, and a page of an erased block read with ``retry_limit`` 0,
-                which must end ``UNCORR``
+                port, a page of an erased block read with ``retry_limit`` 0,
+                which must end ``UNCORR``, and a read with word 1 bit 4 set, which
+                is block 2,348 and must be served
 ``stall``       four reads, then a program whose data must wait for a buffer, then
                 more reads, with the host dropping ``host_wvalid`` at random and
                 taking 30 cycles to turn the bus after ``host_rvalid`` rises; the
@@ -113,10 +121,12 @@
                 reset, counters and fields back to their reset values, a read
                 offered through the reset, then test mode: NAND and host pads held,
                 ``nand_io`` and ``nand_dqs`` undriven, and no NAND pin moving while
-                ``scan_en`` shifts
+                ``scan_en`` shifts. It leaves test mode by the sequence below and
+                reads a sector of each die afterwards
 ``bist``        a BIST start with reads outstanding (refused, nothing changed, the
                 reads correct), a start while idle with ``bist_busy`` seen, then
-                ``FIGURE bist_cycles N``, ``bist_done``, no failing macro, the history
+                ``FIGURE bist_cycles N`` (under 20,000), ``bist_done``, no failing
+                macro, the history
                 swept (a block that stored an offset reads at 0 again) and reads
                 afterwards
 ``ring``        read-back of every writable field, ``retry_limit`` 1 and 0 (a heavy
@@ -142,8 +152,64 @@
                 without a reread. The fourth fails three times with ``d = +1`` and
                 must be sensed at +31, 30, 29 and 28. It prints
                 ``FIGURE walk_edge_sensings N`` and runs only when named
+``dd_block``    an erase, a program and a read of a block with bit 11 set on each
+                die and a read of another such block, each row checked at the die
+                model; records of blocks 610 and 2,658 of die 0 and of block 610 of
+                die 1 stored at -1, +1 and +1, then each block read again at its own
+                offset; four upper-page sectors of die 1 block 4,095 in flight, the
+                first stepped to -2 by heavy decodes and the rereads of the others
+                seeded from that record; both page types of that record read back.
+                It runs only when named
+``dd_sweep``    a record stored at -1 above word 511 of each bank, read back at -1,
+                then a core soft reset, after which the same blocks must be sensed
+                at 0 first. It runs only when named
+``dd_bist``     a record of die 1 block 1,401 (bank 2, word 700, upper half) found
+                in the macro that the fault probe holds, then BIST with bit 37 of
+                word 900 of that macro stuck at 0, which must end with ``bist_fail``
+                ``01000000`` (bank 2 alone) in under 20,000 cycles
+                (``FIGURE dd_bist_cycles N``), and the block sensed at 0 first
+                afterwards. It runs only when named
 ==============  ======================================================================
 
+The runs ``dd_block``, ``dd_sweep`` and ``dd_bist``, like ``walk`` and
+``walk_edge``, stay outside the twelve of the sign-off bench check. You run
+them by name, for example ``tb/run.sh dd_block dd_sweep dd_bist``.
+
+Leaving test mode
+^^^^^^^^^^^^^^^^^
+
+``reset_pad`` leaves test mode as the interface chapter asks: ``rst_n`` falls
+while ``test_mode`` is high, ``test_mode`` falls 8 to 10 ``clk_core`` cycles later
+(8 plus the seed modulo 3), and ``rst_n`` rises the same number of cycles after
+that. While ``rst_n`` is low after ``test_mode`` falls, any change of a NAND pin
+fails the run, even one that is undone in the same time step. After ``rst_n``
+rises and until the die model takes the first command, only CE_n, CLE, WE_n,
+and DQ while a die is selected, may leave their reset values. The first command
+must be RESET.
+
+The reset values are taken in every run while ``rst_n`` is low, before the chip
+starts. During that capture and the test mode exit, ``nand_io`` is pulled to
+``5Ah`` and ``nand_dqs`` to 1, so that a DQ or DQS driver that turns on shows
+as a change.
+
+History bank fault
+^^^^^^^^^^^^^^^^^^
+
+``fault_probe.sv`` binds a probe into every ``RM_IHPSG13_1P_1024x64_c2_bm_bist``.
+The sign-off bench does not reach inside the design, so the file is left out
+of its list and only ``run.sh`` and the project's gate-level script compile it.
+The probe whose instance path contains the text of ``+fault_instance=TEXT``
+(``g_hist[2]`` by default) is the chosen one. When the bench arms the fault, that
+probe writes the chosen bit of the chosen word of the kit model's memory array
+back to its stuck value at every falling edge of the macro clock, and counts the
+writes that it had to undo. ``dd_bist`` fails unless exactly one macro matches.
+
+The probe finds its macro by text, so the same default works on the RTL and on
+a flat netlist, where the instance keeps its hierarchical name as an escaped
+identifier (``\u_core.g_hist[2].u_hist.u_macro``). ``dd_bist`` checks that the
+chosen macro holds the record of bank 2 before it relies on it, so a name that
+picks another bank fails the run.
+
 The ``taps`` run takes the delay from DQ to DQS at the die model, from the
 SET FEATURES parameter bytes, and requires a step of 0.30 to 0.50 ns from each
 tap to the next, about 1 ns to 4 ns at tap 0, and the same delay at every edge
@@ -198,7 +264,9 @@
 clears its read offsets. SYNCHRONOUS RESET (``FCh``) is accepted only in NV-DDR,
 ends a program without writing the page and clears the offsets. A page holds 8
 codewords of valid data, made from the seed and encoded by ``bch_ref.sv``,
-until the bench erases the block or a program writes it.
+until the bench erases the block or a program writes it. The model keeps the
+row address of every read, program and erase, so that a run can check that a
+die saw block bit 11 in its third row cycle.
 
 ==================================  ========================================
 figure                              value
@@ -223,6 +291,8 @@
 * a command other than READ STATUS, RESET or SYNCHRONOUS RESET to a busy die
 * a command or address out of sequence, an unknown command, or a first command
   other than RESET after a reset
+* a row address of a read, program or erase with a bit above bit 19 set, since
+  rows are ``{block[11:0], page[7:0]}``
 * a program that is not a whole page, of a page that is not erased, or with
   WP_n low, and an erase with WP_n low
 * WP_n high before both dies have been reset and switched to their timing mode
@@ -306,5 +376,9 @@
 reset release windows, 10 expects one more reread in an ``ABORTED`` status
 after a NAND reset (``reset_nand``), 11 never lets a die's output continue and
 12 never ends a die's output stream (``taps``), and 13 writes each odd tap as
-the even tap below it (``taps``). Each must end the run with ``BENCH FAIL``. ``+nand_trace`` and ``+host_trace`` print every NAND command,
-every sector leaving a die and every command taken at the host port.
+the even tap below it (``taps``), 14 lets ``test_mode`` and ``rst_n`` fall
+together (``reset_pad``), 15 sends every command without block bit 11
+(``dd_block``), and 16 expects the BIST fault in bank 3 (``dd_bist``). Each must
+end the run with ``BENCH FAIL``. ``+nand_trace`` and ``+host_trace`` print every
+NAND command, every row address, every sector leaving a die and every command
+taken at the host port.
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -9,6 +9,8 @@
   localparam int PAGE_BYTES = 8448;
   localparam int DRAINED_BITS = 8224;
   localparam int CODEWORD_BITS = 8448;
+  localparam int BLOCKS = 4096;
+  localparam int BANK_WORDS = 1024;
 
   // Status word kinds
   localparam int KIND_FINAL = 0;
@@ -86,16 +88,38 @@
   // test mode monitors in normal traffic, 8 expects another idle bus value,
   // 9 moves the reset release windows, 10 expects one more reread in an
   // ABORTED status after a NAND reset, 11 never lets a die's data output
-  // continue, 12 never ends a die's output stream, and 13 writes each odd
-  // write tap as the even one below it
+  // continue, 12 never ends a die's output stream, 13 writes each odd
+  // write tap as the even one below it, 14 leaves test mode with test_mode
+  // and rst_n falling together, 15 drops block bit 11 from the commands that
+  // the bench sends, and 16 expects the injected BIST fault in another bank
   int bench_fault = 0;
 
+  // Record index of a block: bank {die, block[11]}, word block[10:1], half block[0]
+  function automatic int history_bank(int die, int block);
+    return (die << 1) | ((block >> 11) & 1);
+  endfunction
+
+  function automatic int history_word(int block);
+    return (block >> 1) & 1023;
+  endfunction
+
+  // Stuck-at fault in one history bank's memory array, applied by the probe bound into the macro model
+  string fault_instance = "g_hist[2]";
+  int fault_word = -1;
+  int fault_bit = 0;
+  bit fault_value = 0;
+  bit fault_armed = 0;
+  int fault_matches = 0;
+  int fault_hits = 0;
+  int fault_peek_word = -1;
+  logic [63:0] fault_peek_value;
+
   function automatic int sector_key(int die, int block, int page, int sector);
-    return (die << 22) | (block << 11) | (page << 3) | sector;
+    return (die << 23) | (block << 11) | (page << 3) | sector;
   endfunction
 
   function automatic int block_key(int die, int block);
-    return (die << 11) | block;
+    return (die << 12) | block;
   endfunction
 
   function automatic int unsigned mix(int unsigned a, int unsigned b);
--- a/tb/fault_probe.sv
+++ b/tb/fault_probe.sv
@@ -0,0 +1,37 @@
+// History bank fault probe
+// Bound into every history macro model. The probe whose instance path contains fault_instance holds one bit
+// of its memory array at fault_value while the fault is armed, as a stuck-at cell would, and copies one word
+// out for the bench.
+module history_fault_probe;
+  import bench_pkg::*;
+
+  string path;
+  bit chosen = 0;
+
+  initial begin
+    #1.0;
+    path = $sformatf("%m");
+    for (int i = 0; i + fault_instance.len() <= path.len(); i++)
+      if (path.substr(i, i + fault_instance.len() - 1) == fault_instance)
+        chosen = 1;
+    if (chosen) begin
+      fault_matches++;
+      $display("%t history fault probe in %s", $realtime, path);
+    end
+  end
+
+  always @(negedge i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
+    if (chosen) begin
+      if (fault_armed && fault_word >= 0) begin
+        if (i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] !== fault_value)
+          fault_hits++;
+        i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
+      end
+    end
+
+  always @(fault_peek_word)
+    if (chosen && fault_peek_word >= 0)
+      fault_peek_value = i_SRAM_1P_behavioral_bm_bist.memory[fault_peek_word];
+endmodule
+
+bind RM_IHPSG13_1P_1024x64_c2_bm_bist history_fault_probe u_fault_probe ();
--- a/tb/nand_model.sv
+++ b/tb/nand_model.sv
@@ -52,6 +52,14 @@
   int output_sector = -1;
   int features_set = 0;
 
+  // Row addresses of every read, program and erase, in the order seen
+  typedef struct {
+    int die;
+    int code;
+    int row;
+  } row_t;
+  row_t rows[$];
+
   // Write strobe delay after the DQ change that it latches
   realtime strobe_least = 0;
   realtime strobe_most = 0;
@@ -385,12 +393,24 @@
     endcase
   endtask
 
+  // Rows are {block[11:0], page[7:0]}, so row bits 23:20 must be zero
+  function automatic void log_row(int die, int code, int row);
+    row_t entry;
+    entry.die = die;
+    entry.code = code;
+    entry.row = row;
+    rows.push_back(entry);
+    if (trace)
+      $display("%t NAND die %0d row %05h (block %0d page %0d) for %02h", $realtime, die, row, (row >> 8) & 4095, row & 255, code);
+  endfunction
+
   task automatic start_read(int die);
     int col = address[die][0] | (address[die][1] << 8);
     int row = address[die][2] | (address[die][3] << 8) | (address[die][4] << 16);
-    if ((row >> 19) != 0 || col >= PAGE_BYTES)
+    log_row(die, 8'h00, row);
+    if ((row >> 20) != 0 || col >= PAGE_BYTES)
       fail($sformatf("die %0d: READ address out of range (column %0d, row %06h)", die, col, row));
-    sense(die, (row >> 8) & 2047, row & 255);
+    sense(die, (row >> 8) & 4095, row & 255);
     column[die] = col;
     source[die] = SOURCE_PAGE;
     run_next[die] = -1;
@@ -427,10 +447,11 @@
   task automatic finish_erase(int die);
     program_t record;
     int row = address[die][0] | (address[die][1] << 8) | (address[die][2] << 16);
-    int block = (row >> 8) & 2047;
+    int block = (row >> 8) & 4095;
+    log_row(die, 8'h60, row);
     if (!wp_n)
       fail($sformatf("die %0d: ERASE confirmed with WP_n low", die));
-    if ((row >> 19) != 0 || (row & 255) != 0)
+    if ((row >> 20) != 0 || (row & 255) != 0)
       fail($sformatf("die %0d: ERASE row %06h is not a block start", die, row));
     store.mark_erased(die, block);
     record.die = die;
@@ -489,9 +510,10 @@
         if (address[die].size() == 5) begin
           int col = address[die][0] | (address[die][1] << 8);
           int row = address[die][2] | (address[die][3] << 8) | (address[die][4] << 16);
-          if (col != 0 || (row >> 19) != 0)
+          log_row(die, 8'h80, row);
+          if (col != 0 || (row >> 20) != 0)
             fail($sformatf("die %0d: PROGRAM address column %0d row %06h", die, col, row));
-          program_block[die] = (row >> 8) & 2047;
+          program_block[die] = (row >> 8) & 4095;
           program_page[die] = row & 255;
           program_count[die] = 0;
           state[die] = PROGRAM_DATA;
--- a/tb/oatmeal_tb.sv
+++ b/tb/oatmeal_tb.sv
@@ -111,6 +111,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("bench_fault=%d", bench_fault));
+    void'($value$plusargs("fault_instance=%s", fault_instance));
     run_seed = seed;
     phase[0] = 0.1 + (mix(seed, 1) % 800) / 100.0;
     phase[1] = 0.1 + (mix(seed, 2) % 1900) / 100.0;
@@ -189,6 +190,61 @@
         fail($sformatf("test mode: host_data[15:8] is %02h, not low", host_data[15:8]));
     end
 
+  // NAND pins against their reset values
+  // From test_mode falling until rst_n rises no pin may move. After the release only the pins of a command
+  // cycle may move (CE_n, CLE, WE_n, and DQ while a die is selected) until the die model has latched the
+  // first command.
+  bit watch_reset_pins = 0;
+  logic [15:0] reset_pins = 'x;
+  logic [7:0] window_pull = 8'h5a;
+  int reset_pin_moves = 0;
+
+  function automatic logic [15:0] nand_pins();
+    return {nand_ce_n, nand_cle, nand_ale, nand_we_n, nand_re_n, nand_wp_n, nand_dqs, nand_io};
+  endfunction
+
+  function automatic string pin_text(logic [15:0] pins);
+    return $sformatf("CE_n %b CLE %b ALE %b WE_n %b RE_n %b WP_n %b DQS %b DQ %02h", pins[15:14], pins[13], pins[12],
+                     pins[11], pins[10], pins[9], pins[8], pins[7:0]);
+  endfunction
+
+  // In reset every change is a move, even one undone in the same time step. After the release each change is
+  // judged 50 ps later, so that pins that move together in one time step are seen together.
+  always @(nand_ce_n or nand_cle or nand_ale or nand_we_n or nand_re_n or nand_wp_n or nand_dqs or nand_io)
+    if (watch_reset_pins && !rst_n) begin
+      reset_pin_moves++;
+      if (reset_pin_moves <= 3)
+        fail($sformatf("NAND pins moved in reset after test mode: %s", pin_text(nand_pins())));
+    end else if (watch_reset_pins)
+      fork
+        begin
+          #0.05;
+          check_reset_pins();
+        end
+      join_none
+
+  function automatic void check_reset_pins();
+    logic [15:0] pins = nand_pins();
+    logic [15:0] command_pins = pins[15:14] === 2'b11 ? 16'he800 : 16'he8ff;
+    if (watch_reset_pins && (pins & ~command_pins) !== (reset_pins & ~command_pins)) begin
+      reset_pin_moves++;
+      if (reset_pin_moves <= 3)
+        fail($sformatf("NAND pins left their reset values before the first command: %s", pin_text(pins)));
+    end
+  endfunction
+
+  // Capture the NAND pins in reset, with the pulls of the test mode exit so that an undriven pin shows
+  task automatic capture_reset_pins();
+    nand_pull = window_pull;
+    dqs_pull = 1'b1;
+    #20.0;
+    reset_pins = nand_pins();
+    nand_pull = 8'h00;
+    dqs_pull = 1'b0;
+    if (reset_pins[15:14] !== 2'b11 || reset_pins[9] !== 1'b0 || $isunknown(reset_pins))
+      fail($sformatf("NAND pins in rst_n: %s", pin_text(reset_pins)));
+  endtask
+
   // Reset release
   // The host side acts first at the edge after which it drives host_data,
   // because it samples host_rready there. The NAND pins launch half a cycle
@@ -338,7 +394,9 @@
     board.reread_total = 0;
     board.uncorr_total = 0;
     board.clear_tracker();
-    #200.0;
+    #100.0;
+    capture_reset_pins();
+    #80.0;
     rst_n = 1;
     ring_calibrate();
     if (releases_judged == judged)
@@ -399,6 +457,7 @@
       watch_rvalid_low = 1;
       watch_nand_idle = 1;
       watch_test_pads = 1;
+      watch_reset_pins = 1;
     end
     if (bench_fault == 8)
       host.pull_value = 16'h1234;
@@ -451,6 +510,8 @@
     void'(board.submit_raw({4'd3, 1'b1, 11'd301}, 16'h0020));
     void'(board.submit_program(0, 300, 7, 1));
     void'(board.submit_read(0, 310, 3, 1));
+    void'(board.submit_raw({4'd1, 1'b1, 11'd300}, 16'h0218));
+    void'(board.submit_read(1, 2348, 2, 0));
     progress("read-back, an erased page, rejected commands and a seventeenth command queued");
     wait_idle(4000000.0);
     if (host.held_over_limit == 0)
@@ -706,6 +767,200 @@
     check_counters();
   endtask
 
+  // Find the row of one operation at the die model
+  task automatic check_row(int die, int code, int block, int page);
+    int row = (block << 8) | page;
+    bit found = 0;
+    foreach (dies.rows[i])
+      if (dies.rows[i].die == die && dies.rows[i].code == code && dies.rows[i].row == row)
+        found = 1;
+    if (!found)
+      fail($sformatf("die %0d never saw row %05h (block %0d page %0d) for %02h", die, row, block, page, code));
+    else
+      progress($sformatf("die %0d saw row %05h (block %0d page %0d) for %02h", die, row, block, page, code));
+  endtask
+
+  // Store the record of one block through a read, and report the offset that the bench expects it to hold
+  task automatic store_record(int die, int block, int page, int expected);
+    int key = board.history_key(die, block, page);
+    void'(board.submit_read(die, block, page, 0));
+    wait_idle();
+    if (!board.ref_history.exists(key) || board.ref_history[key] != expected)
+      fail($sformatf("die %0d block %0d: the bench's record holds %0d, the run needs %0d", die, block,
+                     board.ref_history.exists(key) ? board.ref_history[key] : 99, expected));
+  endtask
+
+  task automatic run_dd_block();
+    int last = BLOCKS - 1;
+    start_chip();
+
+    // Erase, program and read a block with bit 11 on each die
+    for (int die = 0; die < 2; die++) begin
+      void'(board.submit_erase(die, 2048 + 310 + die));
+      void'(board.submit_program(die, 2048 + 310 + die, 4, 0));
+      void'(board.submit_read(die, 2048 + 310 + die, 4, 1 + 5 * die));
+      void'(board.submit_read(die, 3000 + die, 9, 2));
+    end
+    progress("erase, program and reads of blocks 2358, 2359, 3000 and 3001");
+    wait_idle(3000000.0);
+    for (int die = 0; die < 2; die++) begin
+      check_row(die, 8'h60, 2048 + 310 + die, 0);
+      check_row(die, 8'h80, 2048 + 310 + die, 4);
+      check_row(die, 8'h00, 2048 + 310 + die, 4);
+      check_row(die, 8'h00, 3000 + die, 9);
+    end
+
+    // Keep the records of blocks b and b + 2048 of one die, and of block b on the two dies, apart
+    dies.store.set_model(0, 610, 0, -2, 2, 6);
+    dies.store.set_model(0, 2048 + 610, 0, 2, 2, 6);
+    dies.store.set_model(1, 610, 0, 3, 2, 4);
+    store_record(0, 610, 0, -1);
+    store_record(0, 2048 + 610, 0, 1);
+    store_record(1, 610, 0, 1);
+    progress("records of die 0 blocks 610 and 2658 and die 1 block 610 stored at -1, +1 and +1");
+    void'(board.submit_read(0, 610, 2, 3));
+    void'(board.submit_read(1, 610, 2, 4));
+    void'(board.submit_read(0, 2048 + 610, 2, 5));
+    wait_idle();
+    check_sensed("die 0 block 610 seeded", 0, 610, 2, 3, '{-1}, KIND_FINAL);
+    check_sensed("die 1 block 610 seeded", 1, 610, 2, 4, '{1}, KIND_FINAL);
+    check_sensed("die 0 block 2658 seeded", 0, 2048 + 610, 2, 5, '{1}, KIND_FINAL);
+
+    // Write the last record (die 1, block 4095: bank 3, word 1023, upper half) through four sectors in flight
+    // The first stores -2 after two heavy steps, and the rereads of the others take that offset.
+    dies.store.set_model(1, last, 1, -3, 11, 1);
+    dies.store.set_model(1, last, 0, 2, 2, 6);
+    for (int s = 0; s < 4; s++)
+      void'(board.submit_read(1, last, 1, s));
+    progress("four upper-page sectors of die 1 block 4095 in flight");
+    wait_idle();
+    check_sensed("block 4095 sector 0", 1, last, 1, 0, '{0, -1, -2}, KIND_FINAL);
+    store_record(1, last, 0, 1);
+
+    // Read both page types of the last record back
+    void'(board.submit_read(1, last, 3, 6));
+    void'(board.submit_read(1, last, 2, 7));
+    wait_idle();
+    check_sensed("block 4095 upper page seeded", 1, last, 3, 6, '{-2}, KIND_FINAL);
+    check_sensed("block 4095 lower page seeded", 1, last, 2, 7, '{1}, KIND_FINAL);
+    ring_read();
+    check_counters();
+  endtask
+
+  // Records above word 511 of every bank, cleared by a core soft reset's sweep
+  task automatic run_dd_sweep();
+    int blocks[4];
+    start_chip();
+    for (int bank = 0; bank < 4; bank++) begin
+      blocks[bank] = ((bank & 1) << 11) + 1100 + 200 * bank + (bank >> 1);
+      dies.store.set_model(bank >> 1, blocks[bank], 0, -2, 2, 6);
+      store_record(bank >> 1, blocks[bank], 0, -1);
+      progress($sformatf("die %0d block %0d (bank %0d word %0d) stored -1", bank >> 1, blocks[bank],
+                         history_bank(bank >> 1, blocks[bank]), history_word(blocks[bank])));
+    end
+    for (int bank = 0; bank < 4; bank++)
+      void'(board.submit_read(bank >> 1, blocks[bank], 2, 1));
+    wait_idle();
+    for (int bank = 0; bank < 4; bank++)
+      check_sensed($sformatf("bank %0d seeded", bank), bank >> 1, blocks[bank], 2, 1, '{-1}, KIND_FINAL);
+
+    // Reset the core with nothing outstanding, then read the blocks again at once
+    progress("core soft reset");
+    ring_write(16'h1141);
+    board.mark_abort_ok(1);
+    board.clear_tracker();
+    ring_write(16'h1140);
+    for (int bank = 0; bank < 4; bank++)
+      void'(board.submit_read(bank >> 1, blocks[bank], 4, 2));
+    wait_idle();
+    for (int bank = 0; bank < 4; bank++)
+      check_sensed($sformatf("bank %0d after the sweep", bank), bank >> 1, blocks[bank], 4, 2, '{0, -1}, KIND_FINAL);
+    ring_read();
+    check_counters();
+  endtask
+
+  // Stuck-at cell above word 511 of one history bank, found by BIST in that bank alone
+  task automatic run_dd_bist();
+    int die = 1;
+    int block = 1401;
+    int bank = history_bank(die, block);
+    int word = history_word(block);
+    logic [7:0] expected;
+    realtime started;
+    int index;
+    int hits;
+    start_chip();
+    if (fault_matches != 1) begin
+      fail($sformatf("%0d history macros match the fault instance %s, one needed", fault_matches, fault_instance));
+      return;
+    end
+
+    // Tell the bank of the chosen macro from where a record of bank 2 lands
+    dies.store.set_model(die, block, 0, -2, 2, 6);
+    store_record(die, block, 0, -1);
+    fault_peek_word = word;
+    #1.0;
+    if (fault_peek_value[63:32] === 32'h0 || fault_peek_value[31:0] !== 32'h0)
+      fail($sformatf("the chosen macro holds %016h at word %0d, where die %0d block %0d's record (bank %0d, upper half) belongs",
+                     fault_peek_value, word, die, block, bank));
+    else
+      progress($sformatf("the chosen macro holds die %0d block %0d's record at word %0d: %016h", die, block, word, fault_peek_value));
+    fault_peek_word = -1;
+
+    // Run BIST with one bit of word 900 stuck at 0
+    fault_word = 900;
+    fault_bit = 37;
+    fault_value = 0;
+    fault_armed = 1;
+    progress($sformatf("bank %0d word %0d bit %0d stuck at 0, BIST started", bank, fault_word, fault_bit));
+    ring_write(16'h1148);
+    started = ring.last_update;
+    ring_read();
+    if (!ring_status[16])
+      fail($sformatf("bist_busy not set 13 us after a start while idle (refused %b, done %b)", ring_status[18], ring_status[17]));
+    board.clear_tracker();
+    index = board.submit_read(die, block, 2, 2);
+    while (!host_taken(index) && $realtime - started < 1000000.0)
+      @(posedge clk_host);
+    if (!host_taken(index))
+      fail("the host port stayed closed 1 ms after the BIST start");
+    $display("FIGURE dd_bist_cycles %0d", $rtoi((taken_time(index) - started) / core_period + 0.5));
+    if ((taken_time(index) - started) / core_period >= 20000.0)
+      fail("BIST took 20,000 core cycles or more");
+    hits = fault_hits;
+    fault_armed = 0;
+    ring_read();
+    expected = 8'h01 << (4 + (bench_fault == 16 ? bank ^ 1 : bank));
+    if (hits == 0)
+      fail("BIST never wrote a 1 into the stuck cell");
+    if (ring_status[16] || !ring_status[17] || ring_status[18] || ring_status[26:19] != expected)
+      fail($sformatf("after BIST: busy %b done %b refused %b fail %08b, expected fail %08b", ring_status[16],
+                     ring_status[17], ring_status[18], ring_status[26:19], expected));
+    else
+      progress($sformatf("bist_fail %08b after %0d writes into the stuck cell", ring_status[26:19], hits));
+    wait_idle();
+    check_sensed("record swept by BIST", die, block, 2, 2, '{0, -1}, KIND_FINAL);
+    ring_write(16'h1140);
+    void'(board.submit_read(0, 1401, 1, 3));
+    wait_idle();
+    ring_read();
+    check_counters();
+  endtask
+
+  function automatic bit host_taken(int index);
+    foreach (host.link.taken[i])
+      if (host.link.taken[i].tag == index)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic realtime taken_time(int index);
+    foreach (host.link.taken[i])
+      if (host.link.taken[i].tag == index)
+        return host.link.taken[i].time_ns;
+    return $realtime;
+  endfunction
+
   task automatic run_reset_core();
     int key = (block_key(1, 604) << 8) | 3;
     int waiting;
@@ -887,6 +1142,7 @@
 
   task automatic run_test_mode();
     int unsigned state = seed | 1;
+    int judged = releases_judged;
     progress("test mode pads");
     host.enabled = 0;
     #200.0;
@@ -913,15 +1169,74 @@
     end
     scan_en = 0;
     scan_drive = 0;
-    watch_test_pads = 0;
-    test_mode = 0;
-    nand_pull = 8'h00;
-    dqs_pull = 1'b0;
     host_pull = 16'ha5c3;
-    rst_n = 0;
-    #200.0;
-    rst_n = 1;
+    nand_pull = window_pull;
+    dqs_pull = 1'b1;
+    leave_test_mode();
+
+    // Start as after any rst_n, and serve reads
+    ring_calibrate();
+    if (releases_judged == judged)
+      fail("the host side's first edge after rst_n was never seen");
+    wait_ready();
+    for (int s = 0; s < 2; s++)
+      void'(board.submit_read(s, 904, 1, 4 + s));
+    wait_idle();
+    ring_read();
+    check_counters();
+  endtask
+
+  // Leave test mode with rst_n low for at least 8 clk_core cycles on each side of test_mode falling
+  task automatic leave_test_mode();
+    int cycles = 8 + seed % 3;
+    int commands = dies.commands_seen;
+    realtime released;
+    reset_pin_moves = 0;
+    @(negedge clk_core);
+    if (bench_fault == 14) begin
+      watch_test_pads = 0;
+      rst_n = 0;
+      watch_reset_pins = 1;
+      test_mode = 0;
+      progress("test_mode and rst_n fall together");
+    end else begin
+      rst_n = 0;
+      repeat (cycles) @(posedge clk_core);
+      @(negedge clk_core);
+      watch_test_pads = 0;
+      watch_reset_pins = 1;
+      test_mode = 0;
+      progress($sformatf("test_mode fell %0d clk_core cycles after rst_n", cycles));
+    end
+    host.flush();
+    board.drop_all();
+    dies.expect_reset();
+    ring_fields = 16'h1140;
+    board.retry_limit = 4;
+    board.reread_total = 0;
+    board.uncorr_total = 0;
+    board.clear_tracker();
+
+    // Compare the NAND pins with their reset values once test_mode has fallen
+    #0.1;
+    if (nand_pins() !== reset_pins)
+      fail($sformatf("NAND pins after test_mode fell: %s, in reset %s", pin_text(nand_pins()), pin_text(reset_pins)));
+    repeat (cycles) @(posedge clk_core);
+    @(negedge clk_core);
     host.enabled = 1;
+    rst_n = 1;
+    released = $realtime;
+    progress($sformatf("rst_n released %0d clk_core cycles after test_mode fell", cycles));
+    while (dies.commands_seen == commands && $realtime - released < 100000.0)
+      @(posedge clk_nand or dies.commands_seen);
+    watch_reset_pins = 0;
+    nand_pull = 8'h00;
+    dqs_pull = 1'b0;
+    if (dies.commands_seen == commands)
+      fail("no NAND command within 100 us of leaving test mode");
+    else
+      progress($sformatf("first NAND command %0.1f ns after the release, %0d pin changes from the reset values before it",
+                         $realtime - released, reset_pin_moves));
   endtask
 
   task automatic run_bist();
@@ -966,6 +1281,8 @@
       @(posedge clk_host);
     end
     $display("FIGURE bist_cycles %0d", $rtoi((ended - started) / core_period + 0.5));
+    if ((ended - started) / core_period >= 20000.0)
+      fail("BIST took 20,000 core cycles or more");
     progress($sformatf("host port reopened %0.1f us after the BIST start", (ended - started) / 1000.0));
     ring_read();
     if (ring_status[16] || !ring_status[17] || ring_status[18] || ring_status[26:19] != 0 || !ring_status[27])
@@ -1092,6 +1409,7 @@
     case (test_name)
       "program": run_limit = 4000000.0;
       "ring": run_limit = 3000000.0;
+      "dd_block": run_limit = 4000000.0;
       default: run_limit = 2500000.0;
     endcase
     #(run_limit);
@@ -1132,6 +1450,9 @@
       "bist": run_bist();
       "ring": run_ring();
       "taps": run_taps();
+      "dd_block": run_dd_block();
+      "dd_sweep": run_dd_sweep();
+      "dd_bist": run_dd_bist();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     #2000.0;
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -16,7 +16,7 @@
 kit=/opt/pdk/ihp-sg13g2/libs.ref
 models=($kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
   $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
+  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
   $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
   $kit/sg13g2_io/verilog/sg13g2_io.v
   $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
@@ -29,7 +29,8 @@
 else
   design=(rtl/*_pkg.sv $(ls rtl/*.sv | grep -v '_pkg\.sv$') "${models[@]}")
 fi
-bench=(tb/bch_ref.sv tb/bench_pkg.sv tb/scoreboard_pkg.sv tb/nand_model.sv tb/host_model.sv tb/ring_model.sv tb/oatmeal_tb.sv)
+bench=(tb/bch_ref.sv tb/bench_pkg.sv tb/scoreboard_pkg.sv tb/nand_model.sv tb/host_model.sv tb/ring_model.sv tb/oatmeal_tb.sv
+  tb/fault_probe.sv)
 
 # Build the bench
 echo "building the testbench in $build"
--- a/tb/scoreboard_pkg.sv
+++ b/tb/scoreboard_pkg.sv
@@ -137,22 +137,27 @@
       return c.index;
     endfunction
 
+    // Block bit 11 goes in word 1 bit 4
+    function bit sent_high_block(int block);
+      return bench_fault == 15 ? 1'b0 : block[11];
+    endfunction
+
     function int submit_read(int die, int block, int page, int sector);
       int index = new_command(1, die, block, page, sector, 0);
       link.send({4'd1, die[0], block[10:0]}, index);
-      link.send({page[7:0], sector[2:0], 5'd0}, -1);
+      link.send({page[7:0], sector[2:0], sent_high_block(block), 4'd0}, -1);
       return index;
     endfunction
 
     function int submit_erase(int die, int block);
       int index = new_command(3, die, block, 0, 0, 0);
       link.send({4'd3, die[0], block[10:0]}, index);
-      link.send(16'h0000, -1);
+      link.send({11'd0, sent_high_block(block), 4'd0}, -1);
       return index;
     endfunction
 
     function int submit_raw(logic [15:0] word0, logic [15:0] word1);
-      int index = new_command(word0[15:12], word0[11], word0[10:0], word1[15:8], word1[7:5], 1);
+      int index = new_command(word0[15:12], word0[11], {word1[4], word0[10:0]}, word1[15:8], word1[7:5], 1);
       link.send(word0, index);
       link.send(word1, -1);
       return index;
@@ -165,7 +170,7 @@
       int unsigned state;
       data = new[8 * HOST_BYTES];
       link.send({4'd2, die[0], block[10:0]}, index);
-      link.send({page[7:0], with_sector ? 8'h40 : 8'h00}, -1);
+      link.send({page[7:0], with_sector ? 3'd2 : 3'd0, sent_high_block(block), 4'd0}, -1);
       for (int k = 0; k < sectors_per_page; k++) begin
         state = mix(mix(run_seed, 32'h9a0000 + index), k) | 1;
         for (int i = 0; i < HOST_BYTES; i++)
