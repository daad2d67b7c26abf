// Decoder and encoder unit testbench
module bch_units_tb;

  parameter int P = 8;

  localparam int ENC_LIMIT = (8224 + P - 1) / P + 24;
  localparam int SYN_LIMIT = (8448 + P - 1) / P + 16;
  localparam int BM_LIMIT = 600;
  localparam int CHIEN_LIMIT = (8448 + P - 1) / P + 24;
  localparam int TIMEOUT = 20000;

  typedef enum logic [1:0] {
    OWNER_ENC,
    OWNER_SYN,
    OWNER_CHIEN
  } owner_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle_count = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle_count <= cycle_count + 1;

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

  // syndrome unit
  logic         syn_start = 1'b0;
  logic         syn_abort = 1'b0;
  logic         syn_busy;
  logic         syn_done;
  logic         syn_rd_en;
  logic [8:0]   syn_rd_addr;
  logic [223:0] syndromes;

  // Berlekamp-Massey unit
  logic         bm_start = 1'b0;
  logic         bm_abort = 1'b0;
  logic         bm_busy;
  logic         bm_done;
  logic [237:0] locator;
  logic [4:0]   degree;
  logic         bm_failed;

  // Chien unit
  logic         chien_start = 1'b0;
  logic         chien_abort = 1'b0;
  logic         chien_busy;
  logic         chien_done;
  logic         chien_rd_en;
  logic [8:0]   chien_rd_addr;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [15:0]  out_data;
  logic [4:0]   errors_10;
  logic [4:0]   errors_01;
  logic [4:0]   errors_parity;
  logic         chien_failed;

  // buffer model
  owner_t       owner = OWNER_ENC;
  logic [31:0]  memory [264];
  logic [31:0]  error_words [264];
  logic         read_enable;
  logic [8:0]   read_address;
  logic [2:0]   read_pipe_valid = '0;
  logic [8:0]   read_pipe_address;
  logic [31:0]  read_pipe_data1;
  logic [31:0]  read_pipe_data2;
  logic         rd_valid;
  logic [31:0]  rd_data;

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

  bch_syn #(.P(P)) u_syn (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (syn_start),
    .abort     (syn_abort),
    .busy      (syn_busy),
    .done      (syn_done),
    .rd_en     (syn_rd_en),
    .rd_addr   (syn_rd_addr),
    .rd_valid  (rd_valid & (owner == OWNER_SYN)),
    .rd_data   (rd_data),
    .syndromes (syndromes)
  );

  bch_bm #(.P(P)) u_bm (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bm_start),
    .abort     (bm_abort),
    .busy      (bm_busy),
    .done      (bm_done),
    .syndromes (syndromes),
    .locator   (locator),
    .degree    (degree),
    .failed    (bm_failed)
  );

  bch_chien #(.P(P)) u_chien (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (chien_start),
    .abort         (chien_abort),
    .busy          (chien_busy),
    .done          (chien_done),
    .rd_en         (chien_rd_en),
    .rd_addr       (chien_rd_addr),
    .rd_valid      (rd_valid & (owner == OWNER_CHIEN)),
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

  // connect the buffer to its current owner
  always_comb begin
    read_enable = 1'b0;
    read_address = '0;
    if (owner == OWNER_SYN) begin
      read_enable = syn_rd_en;
      read_address = syn_rd_addr;
    end else if (owner == OWNER_CHIEN) begin
      read_enable = chien_rd_en;
      read_address = chien_rd_addr;
    end
  end

  // return reads three cycles after the request, with the injected errors
  always @(posedge clk) begin
    if (syn_start || syn_abort || chien_start || chien_abort)
      read_pipe_valid <= '0;
    else
      read_pipe_valid <= {read_pipe_valid[1:0], read_enable};
    read_pipe_address <= read_address;
    read_pipe_data1 <= memory[read_pipe_address] ^ error_words[read_pipe_address];
    read_pipe_data2 <= read_pipe_data1;
    if (enc_wr_en && owner == OWNER_ENC)
      memory[enc_wr_addr] <= enc_wr_data;
  end

  assign rd_valid = read_pipe_valid[2];
  assign rd_data = read_pipe_data2;

  // collect host words and check the handshake
  logic [15:0] received [$];
  logic        held_valid = 1'b0;
  logic [15:0] held_data;
  bit          stall_output = 1'b0;
  int          protocol_errors = 0;
  int          failures = 0;

  always @(posedge clk) begin
    if (held_valid && !(out_valid && out_data == held_data)) begin
      $display("ERROR: out_valid or out_data changed before the transfer");
      protocol_errors <= protocol_errors + 1;
    end
    held_valid <= out_valid & ~out_ready & ~chien_abort;
    held_data <= out_data;
    if (out_valid && out_ready)
      received.push_back(out_data);
    out_ready <= stall_output ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  // check start, busy and abort of every unit
  logic [3:0] aborted = '0;

  always @(posedge clk) begin
    if ((enc_start && enc_busy) || (syn_start && syn_busy) || (bm_start && bm_busy) || (chien_start && chien_busy)) begin
      $display("ERROR: start while busy");
      protocol_errors <= protocol_errors + 1;
    end
    if ((aborted[0] && (enc_busy || enc_done)) || (aborted[1] && (syn_busy || syn_done))
        || (aborted[2] && (bm_busy || bm_done)) || (aborted[3] && (chien_busy || chien_done))) begin
      $display("ERROR: busy or done after abort");
      protocol_errors <= protocol_errors + 1;
    end
    aborted <= {chien_abort, bm_abort, syn_abort, enc_abort};
  end

  // case fields
  string        case_name;
  int           expected_degree;
  int           expected_10;
  int           expected_01;
  int           expected_parity;
  int           expected_failed;
  logic [223:0] expected_syndromes;
  logic [7:0]   codeword [1056];
  logic [7:0]   error_mask [1056];
  logic [7:0]   expected_output [1028];

  int           enc_worst = 0;
  int           syn_worst = 0;
  int           bm_worst = 0;
  int           chien_worst = 0;

  function automatic int nibble(byte character);
    if (character >= "0" && character <= "9")
      return int'(character) - int'("0");
    if (character >= "a" && character <= "f")
      return int'(character) - int'("a") + 10;
    if (character >= "A" && character <= "F")
      return int'(character) - int'("A") + 10;
    $fatal(1, "bad hex character %0d", character);
    return 0;
  endfunction

  function automatic void split(string line, ref string tokens[$]);
    int first;
    first = -1;
    tokens.delete();
    for (int i = 0; i <= line.len(); i++) begin
      byte character;
      character = (i < line.len()) ? line.getc(i) : " ";
      if (character == " " || character == "\n" || character == "\r") begin
        if (first >= 0)
          tokens.push_back(line.substr(first, i - 1));
        first = -1;
      end else if (first < 0) begin
        first = i;
      end
    end
  endfunction

  function automatic byte unsigned hex_byte(string text, int index);
    return byte'(nibble(text.getc(2 * index)) * 16 + nibble(text.getc(2 * index + 1)));
  endfunction

  function automatic void load_case(string tokens[$]);
    if (tokens.size() != 11)
      $fatal(1, "case line has %0d fields", tokens.size());
    case_name = tokens[0];
    expected_degree = tokens[1].atoi();
    expected_10 = tokens[2].atoi();
    expected_01 = tokens[3].atoi();
    expected_parity = tokens[4].atoi();
    expected_failed = tokens[5].atoi();
    expected_syndromes = '0;
    for (int i = 0; i < 56; i++)
      expected_syndromes = {expected_syndromes[219:0], 4'(nibble(tokens[6].getc(i)))};
    for (int i = 0; i < 1028; i++)
      codeword[i] = hex_byte(tokens[7], i);
    for (int i = 0; i < 28; i++)
      codeword[1028 + i] = hex_byte(tokens[8], i);
    for (int i = 0; i < 1056; i++)
      error_mask[i] = hex_byte(tokens[9], i);
    for (int i = 0; i < 1028; i++)
      expected_output[i] = hex_byte(tokens[10], i);
  endfunction

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $display("ERROR: %s: %s", case_name, what);
      failures++;
    end
  endfunction

  function automatic logic unit_done(owner_t unit, bit locator_unit);
    if (locator_unit)
      return bm_done;
    if (unit == OWNER_SYN)
      return syn_done;
    if (unit == OWNER_CHIEN)
      return chien_done;
    return enc_done;
  endfunction

  // wait for a done pulse and return the cycles since start
  task automatic wait_done(owner_t unit, bit locator_unit, int start_cycle, output int cycles);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT)
        $fatal(1, "%s: no done", case_name);
    end while (!unit_done(unit, locator_unit));
    cycles = cycle_count - start_cycle;
  endtask

  task automatic run_encoder(bit gaps, int abort_at, output int cycles);
    int word;
    int start_cycle;
    int waited;
    bit restart;
    owner = OWNER_ENC;
    restart = 1'b1;
    while (restart) begin
      restart = 1'b0;
      @(posedge clk);
      enc_start <= 1'b1;
      start_cycle = cycle_count + 1;
      word = 0;
      waited = 0;
      forever begin
        @(posedge clk);
        enc_start <= 1'b0;
        enc_abort <= 1'b0;
        waited++;
        if (waited > TIMEOUT)
          $fatal(1, "%s: encoder stuck", case_name);
        if (enc_in_valid && enc_in_ready)
          word++;
        if (enc_done)
          break;

        // abort, then start again from the first word
        if (abort_at != 0 && waited == abort_at) begin
          enc_abort <= 1'b1;
          enc_in_valid <= 1'b0;
          @(posedge clk);
          enc_abort <= 1'b0;
          abort_at = 0;
          restart = 1'b1;
          break;
        end

        // present the next host word, holding one that was not taken
        if (word >= 514)
          enc_in_valid <= 1'b0;
        else if (enc_in_valid && !enc_in_ready)
          enc_in_valid <= 1'b1;
        else if (gaps && $urandom_range(0, 3) == 0)
          enc_in_valid <= 1'b0;
        else begin
          enc_in_valid <= 1'b1;
          enc_in_data <= {codeword[2 * word + 1], codeword[2 * word]};
        end
      end
    end
    cycles = cycle_count - start_cycle;
    enc_in_valid <= 1'b0;
  endtask

  task automatic run_syndromes(int abort_at, output int cycles);
    int start_cycle;
    owner = OWNER_SYN;
    @(posedge clk);
    syn_start <= 1'b1;
    start_cycle = cycle_count + 1;
    @(posedge clk);
    syn_start <= 1'b0;

    // abort, then start again in the first free cycle
    if (abort_at != 0) begin
      repeat (abort_at) @(posedge clk);
      syn_abort <= 1'b1;
      @(posedge clk);
      syn_abort <= 1'b0;
      syn_start <= 1'b1;
      start_cycle = cycle_count + 1;
      @(posedge clk);
      syn_start <= 1'b0;
    end
    wait_done(OWNER_SYN, 1'b0, start_cycle, cycles);
  endtask

  task automatic run_locator(int abort_at, output int cycles);
    int start_cycle;
    @(posedge clk);
    bm_start <= 1'b1;
    start_cycle = cycle_count + 1;
    @(posedge clk);
    bm_start <= 1'b0;
    if (abort_at != 0) begin
      repeat (abort_at) @(posedge clk);
      bm_abort <= 1'b1;
      @(posedge clk);
      bm_abort <= 1'b0;
      bm_start <= 1'b1;
      start_cycle = cycle_count + 1;
      @(posedge clk);
      bm_start <= 1'b0;
    end
    wait_done(OWNER_SYN, 1'b1, start_cycle, cycles);
  endtask

  task automatic run_chien(int abort_at, output int cycles);
    int start_cycle;
    owner = OWNER_CHIEN;
    @(posedge clk);
    received.delete();
    chien_start <= 1'b1;
    start_cycle = cycle_count + 1;
    @(posedge clk);
    chien_start <= 1'b0;
    if (abort_at != 0) begin
      repeat (abort_at) @(posedge clk);
      chien_abort <= 1'b1;
      @(posedge clk);
      chien_abort <= 1'b0;
      received.delete();
      chien_start <= 1'b1;
      start_cycle = cycle_count + 1;
      @(posedge clk);
      chien_start <= 1'b0;
    end
    wait_done(OWNER_CHIEN, 1'b0, start_cycle, cycles);
  endtask

  task automatic run_case(int index);
    int enc_cycles;
    int syn_cycles;
    int bm_cycles;
    int chien_cycles;
    bit gaps;
    int abort_at;
    int errors_before;

    // vary the traffic on some cases
    gaps = (index % 3) == 1;
    stall_output = (index % 3) == 2;
    abort_at = ((index % 5) == 4) ? 40 + 37 * index : 0;
    errors_before = failures + protocol_errors;

    for (int i = 0; i < 264; i++) begin
      memory[i] = 32'hdeadbeef;
      error_words[i] = '0;
    end

    run_encoder(gaps, abort_at % 900, enc_cycles);
    for (int i = 0; i < 264; i++) begin
      logic [31:0] expected;
      expected = {codeword[4 * i + 3], codeword[4 * i + 2], codeword[4 * i + 1], codeword[4 * i]};
      if (memory[i] !== expected) begin
        check(1'b0, $sformatf("encoder word %0d is %h, expected %h", i, memory[i], expected));
        break;
      end
    end

    // inject the errors on the read path
    for (int i = 0; i < 264; i++)
      error_words[i] = {error_mask[4 * i + 3], error_mask[4 * i + 2], error_mask[4 * i + 1], error_mask[4 * i]};

    run_syndromes(abort_at % 700, syn_cycles);
    check(syndromes == expected_syndromes, $sformatf("syndromes %h, expected %h", syndromes, expected_syndromes));

    run_locator(abort_at % 200, bm_cycles);
    check(int'(degree) == expected_degree, $sformatf("degree %0d, expected %0d", degree, expected_degree));
    check(bm_failed == (expected_degree > 16), "locator failed flag");

    run_chien(abort_at % 900, chien_cycles);
    check(received.size() == 514, $sformatf("%0d host words", received.size()));
    for (int k = 0; k < 514 && k < received.size(); k++) begin
      logic [15:0] expected;
      expected = {expected_output[2 * k + 1], expected_output[2 * k]};
      if (received[k] !== expected) begin
        check(1'b0, $sformatf("host word %0d is %h, expected %h", k, received[k], expected));
        break;
      end
    end
    check(int'(errors_10) == expected_10, $sformatf("errors_10 %0d, expected %0d", errors_10, expected_10));
    check(int'(errors_01) == expected_01, $sformatf("errors_01 %0d, expected %0d", errors_01, expected_01));
    check(int'(errors_parity) == expected_parity, $sformatf("errors_parity %0d, expected %0d", errors_parity, expected_parity));
    check(int'(chien_failed) == expected_failed, $sformatf("failed %0d, expected %0d", chien_failed, expected_failed));

    // keep the worst cycle counts of unhindered runs
    if (!gaps && enc_cycles > enc_worst)
      enc_worst = enc_cycles;
    if (syn_cycles > syn_worst)
      syn_worst = syn_cycles;
    if (bm_cycles > bm_worst)
      bm_worst = bm_cycles;
    if (!stall_output && chien_cycles > chien_worst)
      chien_worst = chien_cycles;

    $display("case %0d %s: enc %0d syn %0d bm %0d chien %0d%s%s%s %s", index, case_name,
             enc_cycles, syn_cycles, bm_cycles, chien_cycles,
             gaps ? " gaps" : "", stall_output ? " stalls" : "", abort_at != 0 ? " abort" : "",
             failures + protocol_errors == errors_before ? "ok" : "FAILED");
  endtask

  initial begin
    string path;
    string line;
    string tokens[$];
    int handle;
    int index;

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/bch_vectors.hex";
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    $display("units at P = %0d, cases from %s", P, path);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    index = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      split(line, tokens);
      if (tokens.size() == 0)
        continue;
      load_case(tokens);
      run_case(index);
      index++;
    end
    $fclose(handle);

    // compare the cycle counts with the limits
    $display("FIGURE enc_cycles %0d", enc_worst);
    $display("FIGURE syn_cycles %0d", syn_worst);
    $display("FIGURE bm_cycles %0d", bm_worst);
    $display("FIGURE chien_cycles %0d", chien_worst);
    if (index == 0)
      check(1'b0, "no cases read");
    if (enc_worst > ENC_LIMIT)
      check(1'b0, $sformatf("encoder takes %0d cycles, limit %0d", enc_worst, ENC_LIMIT));
    if (syn_worst > SYN_LIMIT)
      check(1'b0, $sformatf("syndrome unit takes %0d cycles, limit %0d", syn_worst, SYN_LIMIT));
    if (bm_worst > BM_LIMIT)
      check(1'b0, $sformatf("locator takes %0d cycles, limit %0d", bm_worst, BM_LIMIT));
    if (chien_worst > CHIEN_LIMIT)
      check(1'b0, $sformatf("Chien search takes %0d cycles, limit %0d", chien_worst, CHIEN_LIMIT));

    failures += protocol_errors;
    if (failures != 0)
      $fatal(1, "FAIL: %0d errors in %0d cases at P = %0d", failures, index, P);
    $display("PASS: %0d cases at P = %0d", index, P);
    $finish;
  end

endmodule
