// Encoder and Chien search directed tests
module survivors_datapath_tb;
  import bch_pkg::*;

  parameter int P = 7;

  localparam int ENC_LIMIT = (8224 + P - 1) / P + 24;
  localparam int CHIEN_LIMIT = (8448 + P - 1) / P + 24;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle_count = 0;
  int   failures = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle_count <= cycle_count + 1;

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $display("ERROR at cycle %0d: %s", cycle_count, what);
      failures++;
    end
  endfunction

  // encoder
  logic         enc_start = 1'b0;
  logic         enc_abort = 1'b0;
  logic         enc_busy;
  logic         enc_done;
  logic         enc_in_valid = 1'b0;
  logic         enc_in_ready;
  logic [15:0]  enc_in_data = '0;
  logic         enc_wr_en;
  logic [8:0]   enc_wr_addr;
  logic [31:0]  enc_wr_data;

  bch_enc #(.P(P)) u_enc (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (enc_start),
    .abort    (enc_abort),
    .busy     (enc_busy),
    .done     (enc_done),
    .in_valid (enc_in_valid),
    .in_ready (enc_in_ready),
    .in_data  (enc_in_data),
    .wr_en    (enc_wr_en),
    .wr_addr  (enc_wr_addr),
    .wr_data  (enc_wr_data)
  );

  // Chien search
  logic         chien_start = 1'b0;
  logic         chien_abort = 1'b0;
  logic         chien_busy;
  logic         chien_done;
  logic         chien_rd_en;
  logic [8:0]   chien_rd_addr;
  logic         rd_valid;
  logic [31:0]  rd_data;
  logic [237:0] locator = '0;
  logic [4:0]   degree = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [15:0]  out_data;
  logic [4:0]   errors_10;
  logic [4:0]   errors_01;
  logic [4:0]   errors_parity;
  logic         chien_failed;

  bch_chien #(.P(P)) u_chien (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (chien_start),
    .abort         (chien_abort),
    .busy          (chien_busy),
    .done          (chien_done),
    .rd_en         (chien_rd_en),
    .rd_addr       (chien_rd_addr),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .locator       (locator),
    .degree        (degree),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .errors_10     (errors_10),
    .errors_01     (errors_01),
    .errors_parity (errors_parity),
    .failed        (chien_failed)
  );

  // Buffer with the three-cycle read of port B
  logic [31:0] memory [264];
  logic [2:0]  read_pipe_valid = '0;
  logic [8:0]  read_pipe_address;
  logic [31:0] read_pipe_data1;
  logic [31:0] read_pipe_data2;

  always @(posedge clk) begin
    if (chien_start || chien_abort)
      read_pipe_valid <= '0;
    else
      read_pipe_valid <= {read_pipe_valid[1:0], chien_rd_en};
    read_pipe_address <= chien_rd_addr;
    read_pipe_data1 <= memory[read_pipe_address];
    read_pipe_data2 <= read_pipe_data1;
    if (enc_wr_en)
      memory[enc_wr_addr] <= enc_wr_data;
  end

  assign rd_valid = read_pipe_valid[2];
  assign rd_data = read_pipe_data2;

  // Check every read request of Chien search
  int requests = 0;
  bit stall_output = 1'b0;

  always @(posedge clk) begin
    if (chien_start)
      requests <= 0;
    else if (chien_rd_en) begin
      if (int'(chien_rd_addr) != requests)
        check(1'b0, $sformatf("read request %0d for word %0d", requests, chien_rd_addr));
      requests <= requests + 1;
    end
    if (chien_busy && chien_rd_addr > 9'd263)
      check(1'b0, $sformatf("read address %0d outside the buffer", chien_rd_addr));
    out_ready <= stall_output ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  // Collect the drained host words
  logic [15:0] received [$];

  always @(posedge clk) begin
    if (chien_start)
      received.delete();
    else if (out_valid && out_ready)
      received.push_back(out_data);
  end

  // Count encoder transfers and buffer writes
  int          taken = 0;
  int          parity_writes = 0;

  always @(posedge clk) begin
    if (enc_start) begin
      taken <= 0;
      parity_writes <= 0;
    end else begin
      if (enc_in_valid && enc_in_ready)
        taken <= taken + 1;
      if (enc_wr_en && enc_wr_addr >= 9'd257)
        parity_writes <= parity_writes + 1;
    end
  end

  logic [15:0] host_words [516];

  // Encode one sector with a following sector's words already waiting
  task automatic encode_with_more_waiting();
    int start_cycle;
    int index;
    int waited;
    bit moved;
    for (int k = 0; k < 516; k++)
      host_words[k] = 16'($urandom);
    for (int w = 0; w < 264; w++)
      memory[w] = 32'hdead_beef;

    @(negedge clk);
    enc_start = 1'b1;
    start_cycle = cycle_count;
    @(negedge clk);
    enc_start = 1'b0;

    // hold valid high throughout, as a FIFO with the next sector queued does
    index = 0;
    enc_in_valid = 1'b1;
    enc_in_data = host_words[0];
    waited = 0;
    while (!enc_done) begin
      moved = enc_in_valid && enc_in_ready;
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        check(1'b0, "encoder gave no done");
        break;
      end
      if (moved && index < 515) begin
        index++;
        enc_in_data = host_words[index];
      end
    end
    enc_in_valid = 1'b0;
    $display("encoder: done after %0d cycles, %0d words taken, %0d parity writes", cycle_count - start_cycle,
             taken, parity_writes);
    check(taken == 514, $sformatf("encoder took %0d host words, expected 514", taken));
    check(cycle_count - start_cycle <= ENC_LIMIT, $sformatf("encoder took %0d cycles, limit %0d",
                                                           cycle_count - start_cycle, ENC_LIMIT));
    check(parity_writes == 7, $sformatf("%0d writes to the parity words, expected 7", parity_writes));

    // the message words in the buffer, then nothing more taken after done
    for (int w = 0; w < 257; w++)
      if (memory[w] !== {host_words[2 * w + 1], host_words[2 * w]}) begin
        check(1'b0, $sformatf("buffer word %0d is %h", w, memory[w]));
        break;
      end
    enc_in_valid = 1'b1;
    repeat (20) @(negedge clk);
    check(taken == 514, "encoder took a word after done");
    enc_in_valid = 1'b0;
  endtask

  // Correct one data bit read as 1 and count one root in the parity
  task automatic search(bit stalls, int data_position, int parity_position);
    logic [31:0] original [264];
    gf_t         first;
    gf_t         second;
    int          start_cycle;
    int          waited;
    string       label;

    for (int w = 0; w < 264; w++)
      original[w] = $urandom;
    original[data_position / 32][data_position % 32] = 1'b0;
    for (int w = 0; w < 264; w++)
      memory[w] = original[w];
    memory[data_position / 32][data_position % 32] = 1'b1;
    memory[parity_position / 32][parity_position % 32] ^= 1'b1;

    // locator (1 + X1 x)(1 + X2 x), with Xi = alpha^(8447 - s)
    first = gf_power(CODEWORD_BITS - 1 - data_position);
    second = gf_power(CODEWORD_BITS - 1 - parity_position);
    locator = '0;
    locator[13:0] = 14'd1;
    locator[27:14] = first ^ second;
    locator[41:28] = gf_mul(first, second);
    degree = 5'd2;
    stall_output = stalls;

    @(negedge clk);
    chien_start = 1'b1;
    start_cycle = cycle_count;
    @(negedge clk);
    chien_start = 1'b0;
    waited = 0;
    while (!chien_done) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        check(1'b0, "Chien search gave no done");
        break;
      end
    end
    stall_output = 1'b0;

    label = stalls ? "Chien search with stalls" : "Chien search";
    $display("%s: done after %0d cycles, %0d words, counts %0d %0d %0d, failed %0d",
             label, cycle_count - start_cycle, received.size(),
             errors_10, errors_01, errors_parity, chien_failed);
    if (!stalls)
      check(cycle_count - start_cycle <= CHIEN_LIMIT, $sformatf("Chien search took %0d cycles, limit %0d",
                                                              cycle_count - start_cycle, CHIEN_LIMIT));
    check(received.size() == 514, $sformatf("%0d host words drained", received.size()));
    for (int k = 0; k < 514 && k < received.size(); k++)
      if (received[k] !== original[k / 2][16 * (k % 2) +: 16]) begin
        check(1'b0, $sformatf("host word %0d is %h, expected %h", k, received[k], original[k / 2][16 * (k % 2) +: 16]));
        break;
      end
    check(errors_10 == 5'd1 && errors_01 == 5'd0 && errors_parity == 5'd1, "error counts");
    check(!chien_failed, "failed flag set");
    check(requests == 264, $sformatf("%0d read requests", requests));
  endtask

  initial begin
    $display("datapath directed tests at P = %0d", P);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("test: encoder with the next sector waiting");
    encode_with_more_waiting();

    $display("test: Chien search, one correction and one parity root");
    search(1'b0, 1234, 8300);
    $display("test: Chien search with output stalls");
    search(1'b1, 8223, 8447);

    if (failures == 0)
      $display("DATAPATH PASS");
    else
      $display("DATAPATH FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
