// NAND side unit testbench

`timescale 1ns/1ps

module nand_unit_tb;

    localparam real CORE_PERIOD = 8.474;
    localparam real NAND_PERIOD = 20.0;
    localparam int  PAGE_BYTES  = 8448;

    // Die timing of the model, in ns
    localparam int T_R    = 50000;
    localparam int T_PROG = 60000;
    localparam int T_BERS = 120000;
    localparam int T_FEAT = 1000;
    localparam int T_RST  = 5000;
    localparam int T_WB   = 60;
    localparam int T_CCS  = 200;

    // Board and pad delays, in ns
    localparam real OUT_DELAY = 4.0;
    localparam real IN_DELAY  = 1.0;

    logic clk_core = 1'b0;
    logic clk_nand = 1'b0;
    logic rst_nand_n = 1'b0;
    logic rst_core_x_nand_n = 1'b0;
    logic rst_nand_x_core_n = 1'b0;
    logic test_mode = 1'b0;
    logic nvddr_enable = 1'b1;
    logic [3:0] wr_dly_tap = 4'd8;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        #3.1;
        forever #(NAND_PERIOD / 2.0) clk_nand = ~clk_nand;
    end

    // Core side
    logic        cmd_valid = 1'b0;
    logic        cmd_ready;
    logic [30:0] cmd_data = '0;
    logic        reread_valid = 1'b0;
    logic        reread_ready;
    logic [32:0] reread_data = '0;
    logic        grant_valid = 1'b0;
    logic        grant_ready;
    logic [1:0]  grant_buf = 2'd0;
    logic        done_valid;
    logic        done_ready = 1'b1;
    logic [4:0]  done_data;
    logic        nand_idle;
    logic        nand_ready;

    // Port A
    logic [3:0]  a_men;
    logic        a_wen;
    logic        a_ren;
    logic [8:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_dout;
    logic        a_hold = 1'b0;
    logic        a_held;

    // Sequencer to PHY
    logic        bus_nvddr;
    logic [1:0]  bus_ce_n;
    logic        bus_cle;
    logic        bus_ale;
    logic        bus_wp_n;
    logic        bus_we_n;
    logic        bus_re_n;
    logic        bus_dq_oe;
    logic        bus_dq_ddr;
    logic [7:0]  bus_dq_rise;
    logic [7:0]  bus_dq_fall;
    logic        bus_dqs_oe;
    logic        bus_dqs_en;
    logic        bus_rd_open;
    logic        rx_valid;
    logic [15:0] rx_pair;
    logic [7:0]  sdr_data;
    logic [1:0]  rb_n;

    // Pads
    logic [7:0]  nand_io_in;
    logic [7:0]  nand_io_out;
    logic        nand_io_oe;
    logic        nand_dqs_in;
    logic        nand_dqs_out;
    logic        nand_dqs_oe;
    logic        nand_we_n;
    logic        nand_re_n;
    logic        nand_cle;
    logic        nand_ale;
    logic        nand_wp_n;
    logic [1:0]  nand_ce_n;
    logic [1:0]  nand_rb_n;

    nand_seq u_seq (
        .clk_core_g        (clk_core),
        .clk_nand_g        (clk_nand),
        .rst_nand_n        (rst_nand_n),
        .rst_core_x_nand_n (rst_core_x_nand_n),
        .rst_nand_x_core_n (rst_nand_x_core_n),
        .nvddr_enable      (nvddr_enable),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_data          (cmd_data),
        .reread_valid      (reread_valid),
        .reread_ready      (reread_ready),
        .reread_data       (reread_data),
        .grant_valid       (grant_valid),
        .grant_ready       (grant_ready),
        .grant_buf         (grant_buf),
        .done_valid        (done_valid),
        .done_ready        (done_ready),
        .done_data         (done_data),
        .nand_idle         (nand_idle),
        .nand_ready        (nand_ready),
        .a_men             (a_men),
        .a_wen             (a_wen),
        .a_ren             (a_ren),
        .a_addr            (a_addr),
        .a_din             (a_din),
        .a_dout            (a_dout),
        .a_hold            (a_hold),
        .a_held            (a_held),
        .bus_nvddr         (bus_nvddr),
        .bus_ce_n          (bus_ce_n),
        .bus_cle           (bus_cle),
        .bus_ale           (bus_ale),
        .bus_wp_n          (bus_wp_n),
        .bus_we_n          (bus_we_n),
        .bus_re_n          (bus_re_n),
        .bus_dq_oe         (bus_dq_oe),
        .bus_dq_ddr        (bus_dq_ddr),
        .bus_dq_rise       (bus_dq_rise),
        .bus_dq_fall       (bus_dq_fall),
        .bus_dqs_oe        (bus_dqs_oe),
        .bus_dqs_en        (bus_dqs_en),
        .bus_rd_open       (bus_rd_open),
        .rx_valid          (rx_valid),
        .rx_pair           (rx_pair),
        .sdr_data          (sdr_data),
        .rb_n              (rb_n)
    );

    nand_phy u_phy (
        .clk_nand     (clk_nand),
        .rst_n        (rst_nand_n),
        .test_mode    (test_mode),
        .wr_dly_tap   (wr_dly_tap),
        .bus_nvddr    (bus_nvddr),
        .bus_ce_n     (bus_ce_n),
        .bus_cle      (bus_cle),
        .bus_ale      (bus_ale),
        .bus_wp_n     (bus_wp_n),
        .bus_we_n     (bus_we_n),
        .bus_re_n     (bus_re_n),
        .bus_dq_oe    (bus_dq_oe),
        .bus_dq_ddr   (bus_dq_ddr),
        .bus_dq_rise  (bus_dq_rise),
        .bus_dq_fall  (bus_dq_fall),
        .bus_dqs_oe   (bus_dqs_oe),
        .bus_dqs_en   (bus_dqs_en),
        .bus_rd_open  (bus_rd_open),
        .rx_valid     (rx_valid),
        .rx_pair      (rx_pair),
        .sdr_data     (sdr_data),
        .rb_n         (rb_n),
        .nand_io_in   (nand_io_in),
        .nand_io_out  (nand_io_out),
        .nand_io_oe   (nand_io_oe),
        .nand_dqs_in  (nand_dqs_in),
        .nand_dqs_out (nand_dqs_out),
        .nand_dqs_oe  (nand_dqs_oe),
        .nand_we_n    (nand_we_n),
        .nand_re_n    (nand_re_n),
        .nand_cle     (nand_cle),
        .nand_ale     (nand_ale),
        .nand_wp_n    (nand_wp_n),
        .nand_ce_n    (nand_ce_n),
        .nand_rb_n    (nand_rb_n)
    );

    // Count failures and report progress
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("[%0t] ERROR: %s", $time, message);
    endfunction

    // Buffer port A with the wrapper's three-cycle read
    logic [31:0] buffers [4][264];
    logic [3:0]  men_q;
    logic        wen_q;
    logic        ren_q;
    logic [8:0]  addr_q;
    logic [31:0] din_q;
    logic [31:0] macro_out;

    always @(posedge clk_nand) begin
        men_q  <= a_men;
        wen_q  <= a_wen;
        ren_q  <= a_ren;
        addr_q <= a_addr;
        din_q  <= a_din;
        if ($countones(a_men) > 1) begin
            fail("more than one a_men");
        end
        for (int b = 0; b < 4; b++) begin
            if (men_q[b] && wen_q) begin
                buffers[b][addr_q] <= din_q;
            end
            if (men_q[b] && ren_q) begin
                macro_out <= buffers[b][addr_q];
            end
        end
        a_dout <= macro_out;
    end

    // Board between the pads and the dies
    logic [7:0] die_dq_drive = 8'h00;
    logic       die_dq_oe = 1'b0;
    logic       die_dqs_drive = 1'b0;
    logic       die_dqs_oe = 1'b0;
    logic [7:0] die_dq;
    logic       die_dqs;
    logic       die_clk;
    logic       die_wr_n;
    logic       die_cle;
    logic       die_ale;
    logic       die_wp_n;
    logic [1:0] die_ce_n;
    logic [7:0] chip_dq;
    logic       chip_dq_oe;
    logic       chip_dqs;
    logic       chip_dqs_oe;
    logic [1:0] die_busy = 2'b00;

    assign #(OUT_DELAY) chip_dq     = nand_io_out;
    assign #(OUT_DELAY) chip_dq_oe  = nand_io_oe;
    assign #(OUT_DELAY) chip_dqs    = nand_dqs_out;
    assign #(OUT_DELAY) chip_dqs_oe = nand_dqs_oe;
    assign #(OUT_DELAY) die_clk     = nand_we_n;
    assign #(OUT_DELAY) die_wr_n    = nand_re_n;
    assign #(OUT_DELAY) die_cle     = nand_cle;
    assign #(OUT_DELAY) die_ale     = nand_ale;
    assign #(OUT_DELAY) die_wp_n    = nand_wp_n;
    assign #(OUT_DELAY) die_ce_n    = nand_ce_n;

    assign die_dq  = chip_dq_oe ? chip_dq : (die_dq_oe ? die_dq_drive : 8'h00);
    assign die_dqs = chip_dqs_oe ? chip_dqs : (die_dqs_oe ? die_dqs_drive : 1'b0);

    assign #(IN_DELAY) nand_io_in  = die_dq;
    assign #(IN_DELAY) nand_dqs_in = die_dqs;
    assign nand_rb_n = ~die_busy;

    always @(posedge clk_nand) begin
        if (chip_dq_oe && die_dq_oe) begin
            fail("DQ driven by chip and die");
        end
        if (chip_dqs_oe && die_dqs_oe) begin
            fail("DQS driven by chip and die");
        end
        if (rst_nand_n && die_ce_n == 2'b00) begin
            fail("both CE_n low");
        end
    end

    // SDR turn-round
    // After an SDR data output a die may drive DQ until tRHZ after RE_n rises, or tCHZ after its CE_n rises
    // if that comes sooner, and WE_n may fall only tRHW after RE_n rises (ONFI, timing mode 0). The times
    // are taken at the die, on the same die or the other one.
    localparam real T_RHZ = 200.0;
    localparam real T_CHZ = 100.0;
    localparam real T_RHW = 200.0;

    real sdr_re_rise = 0.0;
    int  sdr_re_die = 0;
    bit  dq_turn_pending = 1'b0;
    bit  we_turn_pending = 1'b0;
    real ce_rise [2] = '{0.0, 0.0};
    real turn_dq_min = 1.0e9;
    real turn_we_min = 1.0e9;
    int  turn_count = 0;

    always @(posedge die_wr_n) begin
        automatic int d = selected_die();
        if (d >= 0 && mode_nvddr[d] == 0) begin
            sdr_re_rise     = $realtime;
            sdr_re_die      = d;
            dq_turn_pending = 1'b1;
            we_turn_pending = 1'b1;
        end
    end

    always @(posedge die_ce_n[0]) ce_rise[0] = $realtime;
    always @(posedge die_ce_n[1]) ce_rise[1] = $realtime;

    always @(posedge chip_dq_oe) begin
        automatic real release_time = sdr_re_rise + T_RHZ;
        if (dq_turn_pending) begin
            if (ce_rise[sdr_re_die] > sdr_re_rise && ce_rise[sdr_re_die] + T_CHZ < release_time) begin
                release_time = ce_rise[sdr_re_die] + T_CHZ;
            end
            if ($realtime < release_time) begin
                fail($sformatf("DQ driven %0.1f ns after RE_n rose at die %0d, before tRHZ", $realtime - sdr_re_rise,
                               sdr_re_die));
            end
            if ($realtime - sdr_re_rise < turn_dq_min) begin
                turn_dq_min = $realtime - sdr_re_rise;
            end
            turn_count++;
            dq_turn_pending = 1'b0;
        end
    end

    always @(negedge die_clk) begin
        if (we_turn_pending) begin
            if ($realtime - sdr_re_rise < T_RHW) begin
                fail($sformatf("WE_n low %0.1f ns after RE_n rose at die %0d, tRHW is %0.0f ns", $realtime - sdr_re_rise,
                               sdr_re_die, T_RHW));
            end
            if ($realtime - sdr_re_rise < turn_we_min) begin
                turn_we_min = $realtime - sdr_re_rise;
            end
            we_turn_pending = 1'b0;
        end
    end

    // Page contents seen by the model
    function automatic logic [7:0] pattern(int die, int row, int column);
        return 8'(die * 37 + row * 13 + column * 7 + (column >> 8) * 3 + (row >> 8) * 5);
    endfunction

    function automatic logic [7:0] program_pattern(int row, int column);
        return 8'(row * 29 + column * 11 + 8'h5a);
    endfunction

    logic [7:0] programmed [2][logic [18:0]][];
    bit         erased [2][logic [10:0]];
    bit         corrupt = 1'b0;
    int         corrupt_armed = 0;

    function automatic logic [7:0] page_byte(int die, logic [18:0] row, int column, logic [7:0] offset);
        logic [7:0] value;
        if (programmed[die].exists(row)) begin
            value = programmed[die][row][column];
        end else if (erased[die].exists(row[18:8])) begin
            value = 8'hff;
        end else begin
            value = pattern(die, int'(row), column);
        end
        return value ^ offset;
    endfunction

    // Two-die NAND model
    int          mode_nvddr [2];
    logic [7:0]  feature_lower [2];
    logic [7:0]  feature_upper [2];
    logic [7:0]  feature_mode [2];
    bit          page_valid [2];
    logic [18:0] page_row [2];
    logic [7:0]  page_offset [2];
    int          column [2];
    int          state [2];
    logic [7:0]  address [2][5];
    int          address_count [2];
    int          param_count [2];
    logic [7:0]  feature_address [2];
    logic [7:0]  params [2][4];
    logic [7:0]  page_buffer [2][PAGE_BYTES];
    bit          status_mode [2];
    logic [7:0]  status_fail [2];
    real         ccs_time [2];
    int          array_reads [2];
    int          feature_writes [2];
    int          resets [2];
    int          sync_resets [2];
    int          column_changes [2];
    bit          dout_cycle = 1'b0;
    int          out_die = 0;
    logic [18:0] fail_row = 19'h7ffff;

    localparam int M_IDLE    = 0;
    localparam int M_READ    = 1;
    localparam int M_COLUMN  = 2;
    localparam int M_PROGRAM = 3;
    localparam int M_DATA    = 4;
    localparam int M_ERASE   = 5;
    localparam int M_FEATURE = 6;
    localparam int M_PARAMS  = 7;

    function automatic int selected_die();
        if (die_ce_n == 2'b10) begin
            return 0;
        end
        if (die_ce_n == 2'b01) begin
            return 1;
        end
        return -1;
    endfunction

    function automatic logic [18:0] address_row(int die, int first);
        return {address[die][first + 2][2:0], address[die][first + 1], address[die][first]};
    endfunction

    task automatic go_busy(int die, int duration);
        fork
            begin
                #(T_WB);
                die_busy[die] = 1'b1;
                #(duration);
                die_busy[die] = 1'b0;
            end
        join_none
    endtask

    bit verbose = 1'b0;

    task automatic model_command(int die, logic [7:0] value);
        if (verbose) begin
            $display("[%0t] die %0d command %02h", $time, die, value);
        end
        if (die_busy[die] && value != 8'h70 && value != 8'hff && value != 8'hfc) begin
            fail($sformatf("die %0d command %02h while busy", die, value));
        end
        status_mode[die] = 1'b0;
        case (value)
            8'hff: begin
                resets[die]++;
                mode_nvddr[die]    = 0;
                feature_lower[die] = 8'h00;
                feature_upper[die] = 8'h00;
                page_valid[die]    = 1'b0;
                state[die]         = M_IDLE;
                go_busy(die, T_RST);
            end
            8'hfc: begin
                // Drop the data input; the offsets may be lost too
                if (mode_nvddr[die] == 0) begin
                    fail("FCh in SDR");
                end
                sync_resets[die]++;
                feature_lower[die] = 8'h00;
                feature_upper[die] = 8'h00;
                page_valid[die]    = 1'b0;
                state[die]         = M_IDLE;
                go_busy(die, T_RST);
            end
            8'h00: begin
                state[die]         = M_READ;
                address_count[die] = 0;
            end
            8'h30: begin
                if (state[die] != M_READ || address_count[die] != 5) begin
                    fail("30h out of sequence");
                end
                page_valid[die]  = 1'b1;
                page_row[die]    = address_row(die, 2);
                page_offset[die] = page_row[die][0] ? feature_upper[die] : feature_lower[die];
                column[die]      = {address[die][1], address[die][0]};
                ccs_time[die]    = $realtime;
                array_reads[die]++;
                state[die]       = M_IDLE;
                go_busy(die, T_R);
            end
            8'h05: begin
                state[die]         = M_COLUMN;
                address_count[die] = 0;
            end
            8'he0: begin
                if (state[die] != M_COLUMN || address_count[die] != 2) begin
                    fail("E0h out of sequence");
                end
                column[die]   = {address[die][1], address[die][0]};
                ccs_time[die] = $realtime;
                column_changes[die]++;
                state[die]    = M_IDLE;
            end
            8'h80: begin
                state[die]         = M_PROGRAM;
                address_count[die] = 0;
                for (int i = 0; i < PAGE_BYTES; i++) begin
                    page_buffer[die][i] = 8'hff;
                end
            end
            8'h10: begin
                if (state[die] != M_DATA) begin
                    fail("10h out of sequence");
                end
                if (!die_wp_n) begin
                    fail("program with WP_n low");
                end
                page_row[die] = address_row(die, 2);
                programmed[die][page_row[die]] = new[PAGE_BYTES];
                for (int i = 0; i < PAGE_BYTES; i++) begin
                    programmed[die][page_row[die]][i] = page_buffer[die][i];
                end
                status_fail[die] = page_row[die] == fail_row ? 8'h01 : 8'h00;
                page_valid[die]  = 1'b0;
                state[die]       = M_IDLE;
                go_busy(die, T_PROG);
            end
            8'h60: begin
                state[die]         = M_ERASE;
                address_count[die] = 0;
            end
            8'hd0: begin
                if (state[die] != M_ERASE || address_count[die] != 3) begin
                    fail("D0h out of sequence");
                end
                if (!die_wp_n) begin
                    fail("erase with WP_n low");
                end
                erased[die][address_row(die, 0)[18:8]] = 1'b1;
                for (int p = 0; p < 256; p++) begin
                    programmed[die].delete({address_row(die, 0)[18:8], 8'(p)});
                end
                status_fail[die] = 8'h00;
                page_valid[die]  = 1'b0;
                state[die]       = M_IDLE;
                go_busy(die, T_BERS);
            end
            8'h70: begin
                status_mode[die] = 1'b1;
            end
            8'hef: begin
                state[die]         = M_FEATURE;
                address_count[die] = 0;
            end
            default: begin
                fail($sformatf("unknown command %02h", value));
            end
        endcase
    endtask

    task automatic model_address(int die, logic [7:0] value);
        if (verbose) begin
            $display("[%0t] die %0d address %02h", $time, die, value);
        end
        if (address_count[die] < 5) begin
            address[die][address_count[die]] = value;
        end
        address_count[die]++;
        if (state[die] == M_PROGRAM && address_count[die] == 5) begin
            state[die]  = M_DATA;
            column[die] = 0;
        end
        if (state[die] == M_FEATURE) begin
            feature_address[die] = value;
            param_count[die]     = 0;
            state[die]           = M_PARAMS;
        end
    endtask

    task automatic model_data_in(int die, logic [7:0] value, bit rising);
        if (verbose && state[die] != M_DATA) begin
            $display("[%0t] die %0d data %02h", $time, die, value);
        end
        if (state[die] == M_DATA) begin
            if (column[die] < PAGE_BYTES) begin
                page_buffer[die][column[die]] = value;
            end
            column[die]++;
        end else if (state[die] == M_PARAMS) begin
            // Take the rising-edge byte of each NV-DDR pair
            if (mode_nvddr[die] == 0) begin
                params[die][param_count[die] / 2] = value;
                param_count[die] += 2;
            end else begin
                if (rising) begin
                    params[die][param_count[die] / 2] = value;
                end
                param_count[die]++;
            end
            if (param_count[die] == 8) begin
                feature_writes[die]++;
                case (feature_address[die])
                    8'h01: feature_mode[die] = params[die][0];
                    8'h89: feature_lower[die] = params[die][0];
                    8'h8a: feature_upper[die] = params[die][0];
                    default: fail("unknown feature address");
                endcase
                state[die] = M_IDLE;
                go_busy(die, T_FEAT);
                if (feature_address[die] == 8'h01) begin
                    fork
                        automatic int d = die;
                        begin
                            #(T_WB + T_FEAT);
                            mode_nvddr[d] = feature_mode[d] == 8'h14 ? 1 : 0;
                        end
                    join_none
                end
            end
        end else begin
            fail("data input out of sequence");
        end
    endtask

    function automatic logic [7:0] model_data_out(int die);
        logic [7:0] value;
        if (die_busy[die]) begin
            fail("data output while busy");
        end
        if (status_mode[die]) begin
            return {1'b0, ~die_busy[die], 5'b00000, status_fail[die][0]};
        end
        if (!page_valid[die]) begin
            fail("data output without a page");
        end
        value = page_byte(die, page_row[die], column[die], page_offset[die]);
        if (corrupt && column[die] == 1056 + 100 && corrupt_armed == 0) begin
            corrupt_armed = 1;
            value = value ^ 8'h10;
        end
        column[die]++;
        return value;
    endfunction

    // Latch SDR cycles on WE_n and NV-DDR cycles on CLK
    always @(posedge die_clk) begin
        automatic int d = selected_die();
        if (d >= 0) begin
            if (mode_nvddr[d] == 0) begin
                if (die_cle && !die_ale) begin
                    model_command(d, die_dq);
                end else if (die_ale && !die_cle) begin
                    model_address(d, die_dq);
                end else if (!die_ale && !die_cle) begin
                    model_data_in(d, die_dq, 1'b1);
                end
            end else if (die_wr_n) begin
                if (die_cle && !die_ale) begin
                    model_command(d, die_dq);
                end else if (die_ale && !die_cle) begin
                    model_address(d, die_dq);
                end
            end
        end
    end

    // Take NV-DDR write data on both strobe edges
    real dq_change_time = 0.0;
    real dqs_edge_time = 0.0;
    real dqs_lead_min = 1.0e9;

    always @(chip_dq) begin
        dq_change_time = $realtime;
        if (chip_dqs_oe && chip_dq_oe && $realtime - dqs_edge_time < 1.0) begin
            fail($sformatf("write DQ changed %0.2f ns after DQS", $realtime - dqs_edge_time));
        end
    end

    always @(chip_dqs) begin
        automatic int d = selected_die();
        dqs_edge_time = $realtime;
        if (chip_dqs_oe && d >= 0 && mode_nvddr[d] != 0 && die_wr_n) begin
            if ($realtime - dq_change_time < 1.0) begin
                fail($sformatf("write DQ only %0.2f ns before DQS", $realtime - dq_change_time));
            end
            if ($realtime - dq_change_time < dqs_lead_min) begin
                dqs_lead_min = $realtime - dq_change_time;
            end
            model_data_in(d, die_dq, chip_dqs);
        end
    end

    // Drive SDR read data while RE_n is low
    always @(negedge die_wr_n) begin
        automatic int d = selected_die();
        if (d >= 0 && mode_nvddr[d] == 0) begin
            automatic logic [7:0] value = model_data_out(d);
            #15;
            if (!die_wr_n) begin
                die_dq_drive = value;
                die_dq_oe    = 1'b1;
            end
        end else if (d >= 0) begin
            // Hold DQS low for the read preamble
            out_die = d;
            #10;
            if (!die_wr_n) begin
                die_dqs_drive = 1'b0;
                die_dqs_oe    = 1'b1;
                die_dq_oe     = 1'b1;
            end
        end
    end

    always @(posedge die_wr_n) begin
        #3;
        die_dq_oe  = 1'b0;
        die_dqs_oe = 1'b0;
    end

    // Output NV-DDR read pairs edge aligned with DQS
    always @(posedge die_clk) begin
        automatic int d = selected_die();
        dout_cycle <= 1'b0;
        if (d >= 0 && mode_nvddr[d] != 0 && !die_wr_n && die_cle && die_ale) begin
            if ($realtime - ccs_time[d] < T_CCS) begin
                fail("data output inside tCCS");
            end
            dout_cycle <= 1'b1;
            #2.5;
            die_dq_drive = model_data_out(d);
            #0.5;
            die_dqs_drive = 1'b1;
        end
    end

    always @(negedge die_clk) begin
        if (dout_cycle) begin
            #2.5;
            die_dq_drive = model_data_out(out_die);
            #0.5;
            die_dqs_drive = 1'b0;
        end
    end

    // Watch the core channels
    typedef struct {
        int kind;
        int buffer;
        int fail_bit;
    } done_t;

    done_t dones [$];

    always @(posedge clk_core) begin
        if (done_valid && done_ready) begin
            dones.push_back('{done_data[1:0], done_data[3:2], done_data[4]});
        end
    end

    function automatic logic [30:0] command(int op, int die, int block, int page, int sector, int offset);
        return {6'(offset), 3'(sector), 8'(page), 11'(block), 1'(die), 2'(op)};
    endfunction

    task automatic push_command(logic [30:0] value);
        @(negedge clk_core);
        cmd_valid = 1'b1;
        cmd_data  = value;
        while (!cmd_ready) begin
            @(negedge clk_core);
        end
        @(negedge clk_core);
        cmd_valid = 1'b0;
    endtask

    task automatic push_grant(int buffer);
        @(negedge clk_core);
        grant_valid = 1'b1;
        grant_buf   = 2'(buffer);
        while (!grant_ready) begin
            @(negedge clk_core);
        end
        @(negedge clk_core);
        grant_valid = 1'b0;
    endtask

    task automatic push_reread(logic [30:0] value, int buffer);
        @(negedge clk_core);
        reread_valid = 1'b1;
        reread_data  = {2'(buffer), value};
        while (!reread_ready) begin
            @(negedge clk_core);
        end
        @(negedge clk_core);
        reread_valid = 1'b0;
    endtask

    task automatic wait_done(output done_t entry, input int timeout_us);
        automatic real limit = $realtime + timeout_us * 1000.0;
        while (dones.size() == 0) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                fail("timeout waiting for a done");
                entry = '{-1, -1, -1};
                return;
            end
        end
        entry = dones.pop_front();
    endtask

    // Compare a filled buffer with the page contents
    task automatic check_sector(int buffer, int die, int block, int page, int sector, int offset, string label);
        automatic int bad = 0;
        automatic logic [18:0] row = {11'(block), 8'(page)};
        for (int w = 0; w < 264; w++) begin
            for (int k = 0; k < 4; k++) begin
                automatic int column = sector * 1056 + w * 4 + k;
                automatic logic [7:0] expected = page_byte(die, row, column, 8'(offset));
                if (buffers[buffer][w][8*k +: 8] !== expected) begin
                    if (bad < 3) begin
                        fail($sformatf("%s: buffer %0d byte %0d is %02h, expected %02h", label, buffer, w * 4 + k,
                                       buffers[buffer][w][8*k +: 8], expected));
                    end
                    bad++;
                end
            end
        end
        if (bad == 0) begin
            $display("[%0t] %s: sector matches", $time, label);
        end
    endtask

    task automatic read_sector(int buffer, int die, int block, int page, int sector, int offset, string label);
        automatic done_t entry;
        push_command(command(1, die, block, page, sector, offset));
        push_grant(buffer);
        wait_done(entry, 200);
        if (entry.kind != 0 || entry.buffer != buffer) begin
            fail($sformatf("%s: done kind %0d buffer %0d", label, entry.kind, entry.buffer));
        end
        check_sector(buffer, die, block, page, sector, offset, label);
    endtask

    // Program a page from the buffers
    task automatic program_page(int die, int block, int page, string label);
        automatic done_t       entry;
        automatic logic [18:0] row = {11'(block), 8'(page)};
        dqs_lead_min = 1.0e9;
        push_command(command(2, die, block, page, 0, 0));
        for (int s = 0; s < 8; s++) begin
            automatic int b = s % 4;
            for (int w = 0; w < 264; w++) begin
                for (int k = 0; k < 4; k++) begin
                    buffers[b][w][8*k +: 8] = program_pattern(row, s * 1056 + w * 4 + k);
                end
            end
            push_grant(b);
            wait_done(entry, 200);
            if (entry.kind != 1 || entry.buffer != b) begin
                fail($sformatf("%s: sector %0d done kind %0d buffer %0d", label, s, entry.kind, entry.buffer));
            end
        end
        wait_done(entry, 300);
        if (entry.kind != 2 || entry.fail_bit != 0) begin
            fail($sformatf("%s: end done wrong", label));
        end
        for (int c = 0; c < PAGE_BYTES; c++) begin
            if (!programmed[die].exists(row) || programmed[die][row][c] !== program_pattern(row, c)) begin
                fail($sformatf("%s: programmed byte %0d wrong", label, c));
                break;
            end
        end
    endtask

    // Compare the write strobe delay with the tap
    // In simulation the line adds 2.43 ns and 0.382 ns a tap, so DQS follows
    // the DQ change by exactly that much at the die.
    task automatic check_strobe(string label);
        automatic real expected = 2.43 + 0.382 * real'(wr_dly_tap);
        if (!nvddr_enable) begin
            return;
        end
        if (dqs_lead_min < expected - 0.05 || dqs_lead_min > expected + 0.05) begin
            fail($sformatf("%s: DQS %0.2f ns after DQ, tap %0d needs %0.2f ns", label, dqs_lead_min, wr_dly_tap, expected));
        end else begin
            $display("[%0t] %s: DQS %0.2f ns after DQ at tap %0d", $time, label, dqs_lead_min, wr_dly_tap);
        end
    endtask

    // Reset the NAND side and the crossings
    task automatic reset_all();
        rst_nand_n        = 1'b0;
        rst_core_x_nand_n = 1'b0;
        rst_nand_x_core_n = 1'b0;
        #100;
        @(negedge clk_nand);
        rst_nand_n        = 1'b1;
        rst_nand_x_core_n = 1'b1;
        @(negedge clk_core);
        rst_core_x_nand_n = 1'b1;
    endtask

    task automatic wait_ready(int timeout_us);
        automatic real limit = $realtime + timeout_us * 1000.0;
        while (!nand_ready) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                fail("timeout waiting for nand_ready");
                return;
            end
        end
    endtask

    // Throughput run state
    int         issued = 0;
    int         finished = 0;
    real        done_times [$];

    initial begin
        automatic done_t entry;
        automatic int    fails;
        automatic real   span;
        automatic real   per_sector;
        automatic int    tap;
        automatic int    outstanding;
        automatic int    resets_before;
        automatic int    sync_before;
        automatic logic [3:0] start_tap;

        if ($test$plusargs("verbose")) begin
            verbose = 1'b1;
        end
        if ($test$plusargs("sdr")) begin
            nvddr_enable = 1'b0;
        end
        if ($test$plusargs("corrupt")) begin
            corrupt = 1'b1;
        end
        if ($value$plusargs("wr_dly_tap=%d", tap)) begin
            wr_dly_tap = 4'(tap);
        end
        start_tap = wr_dly_tap;
        if ($test$plusargs("tapfault")) begin
            force u_phy.write_tap = 4'd8;
        end
        if ($test$plusargs("offsetfault")) begin
            force u_seq.lower_known = 2'b11;
            force u_seq.upper_known = 2'b11;
        end
        for (int d = 0; d < 2; d++) begin
            mode_nvddr[d]    = 0;
            state[d]         = M_IDLE;
            page_valid[d]    = 1'b0;
            status_mode[d]   = 1'b0;
            status_fail[d]   = 8'h00;
            feature_lower[d] = 8'h00;
            feature_upper[d] = 8'h00;
            feature_mode[d]  = 8'h00;
            array_reads[d]   = 0;
            feature_writes[d] = 0;
            resets[d]        = 0;
            sync_resets[d]   = 0;
            column_changes[d] = 0;
            ccs_time[d]      = 0.0;
        end

        // Hold the pins quiet in test mode
        $display("[%0t] step 0: test mode", $time);
        test_mode = 1'b1;
        rst_nand_n = 1'b1;
        #200;
        if (nand_ce_n !== 2'b11 || nand_we_n !== 1'b1 || nand_re_n !== 1'b1 || nand_wp_n !== 1'b0
            || nand_cle !== 1'b0 || nand_ale !== 1'b0 || nand_io_oe !== 1'b0 || nand_dqs_oe !== 1'b0) begin
            fail("NAND pins not quiet in test mode");
        end
        test_mode = 1'b0;

        // Reset and initialize the dies
        $display("[%0t] step 1: reset and initialization", $time);
        reset_all();
        if (nand_ce_n !== 2'b11 || nand_wp_n !== 1'b0) begin
            fail("CE_n or WP_n wrong after reset");
        end
        repeat (4) @(posedge clk_core);
        if ($isunknown({nand_ce_n, nand_we_n, nand_re_n, nand_cle, nand_ale, nand_wp_n, nand_io_oe, nand_dqs_oe,
                        a_men, a_wen, a_ren, a_held, cmd_ready, reread_ready, grant_ready, done_valid, nand_idle,
                        nand_ready})) begin
            fail("a control output is unknown after reset");
        end
        wait_ready(100);
        if (resets[0] != 1 || resets[1] != 1) begin
            fail("each die must see one RESET");
        end
        if (mode_nvddr[0] != int'(nvddr_enable) || mode_nvddr[1] != int'(nvddr_enable)) begin
            fail("dies not in the timing mode that nvddr_enable asks for");
        end
        if (nand_wp_n !== 1'b1) begin
            fail("WP_n low after initialization");
        end
        $display("[%0t] step 1: dies reset, NV-DDR %0d", $time, nvddr_enable);

        // Read sectors of two pages
        $display("[%0t] step 2: reads", $time);
        read_sector(0, 0, 10, 4, 0, 0, "read die 0 page 4 sector 0");
        read_sector(1, 0, 10, 4, 1, 0, "read die 0 page 4 sector 1");
        read_sector(2, 1, 3, 9, 5, 3, "read die 1 page 9 sector 5 offset +3");
        read_sector(3, 0, 10, 4, 6, 0, "read die 0 page 4 sector 6");
        if (array_reads[0] != 1 || array_reads[1] != 1) begin
            fail($sformatf("array reads %0d and %0d, expected one each", array_reads[0], array_reads[1]));
        end
        if (feature_writes[1] != 1 + int'(nvddr_enable) || feature_upper[1] != 8'h03) begin
            fail("die 1 upper offset not set once to +3");
        end

        // Two reads of one die on pages p and p + 1 of one block: the second read's 00h follows the first
        // read's data output, which is the SDR turn-round; both are queued before the first starts
        $display("[%0t] step 2b: reads of one die on two pages", $time);
        push_command(command(1, 1, 14, 6, 2, 0));
        push_command(command(1, 1, 14, 7, 5, 0));
        push_grant(0);
        push_grant(1);
        for (int i = 0; i < 2; i++) begin
            wait_done(entry, 200);
            if (entry.kind != 0 || entry.buffer != i) begin
                fail($sformatf("step 2b: done kind %0d buffer %0d", entry.kind, entry.buffer));
            end
        end
        check_sector(0, 1, 14, 6, 2, 0, "read die 1 block 14 page 6 sector 2");
        check_sector(1, 1, 14, 7, 5, 0, "read die 1 block 14 page 7 sector 5");

        // Reread one sector at another offset into its own buffer
        $display("[%0t] step 3: reread", $time);
        push_reread(command(1, 0, 10, 4, 1, -2), 1);
        wait_done(entry, 200);
        if (entry.kind != 0 || entry.buffer != 1) begin
            fail("reread done wrong");
        end
        check_sector(1, 0, 10, 4, 1, -2, "reread die 0 page 4 sector 1 offset -2");
        if (array_reads[0] != 2 || feature_lower[0] != 8'hfe) begin
            fail("reread did not sense again at -2");
        end

        // Program a page from the buffers
        $display("[%0t] step 4: program", $time);
        program_page(1, 5, 6, "program die 1 page 6");
        check_strobe("program die 1 page 6");
        read_sector(2, 1, 5, 6, 3, 0, "read back die 1 page 6 sector 3");

        // Program at the estimate's best taps of the slow and fast corners
        $display("[%0t] step 4b: write strobe taps", $time);
        for (int i = 0; i < 2; i++) begin
            automatic logic [3:0] next_tap = i == 0 ? 4'd3 : 4'd14;
            wr_dly_tap = next_tap;
            repeat (4) @(posedge clk_nand);
            program_page(0, 12, 20 + i, $sformatf("program die 0 page %0d at tap %0d", 20 + i, next_tap));
            check_strobe($sformatf("program at tap %0d", next_tap));
            read_sector(1, 0, 12, 20 + i, 7, 0, $sformatf("read back die 0 page %0d sector 7", 20 + i));
        end
        wr_dly_tap = start_tap;

        // Erase a block and read it back blank
        $display("[%0t] step 5: erase", $time);
        push_command(command(3, 0, 7, 0, 0, 0));
        wait_done(entry, 400);
        if (entry.kind != 2 || entry.fail_bit != 0) begin
            fail("erase done wrong");
        end
        read_sector(0, 0, 7, 0, 0, 0, "read erased die 0 block 7");

        // Report a failed program
        $display("[%0t] step 6: program fail bit", $time);
        fail_row = {11'd9, 8'd0};
        push_command(command(2, 0, 9, 0, 0, 0));
        for (int s = 0; s < 8; s++) begin
            push_grant(s % 4);
            wait_done(entry, 200);
        end
        wait_done(entry, 300);
        if (entry.kind != 2 || entry.fail_bit != 1) begin
            fail("program fail bit not reported");
        end

        // Stream 64 sectors from both dies with 16 commands outstanding
        if (!$value$plusargs("outstanding=%d", outstanding)) begin
            outstanding = 16;
        end
        $display("[%0t] step 7: 64 sectors from both dies, %0d outstanding, tR %0d us", $time, outstanding, T_R / 1000);
        if (nvddr_enable) fork
            begin
                for (int i = 0; i < 64; i++) begin
                    while (issued - finished >= outstanding) begin
                        @(posedge clk_core);
                    end
                    push_command(command(1, (i / 8) % 2, 20 + i / 8, 2 * (i / 8), i % 8, 0));
                    issued++;
                end
            end
            begin
                for (int i = 0; i < 64; i++) begin
                    while (i - finished >= 4) begin
                        @(posedge clk_core);
                    end
                    push_grant(i % 4);
                end
            end
            begin
                for (int i = 0; i < 64; i++) begin
                    wait_done(entry, 400);
                    if (entry.buffer != i % 4) begin
                        fail("stream done out of order");
                    end
                    check_sector(i % 4, (i / 8) % 2, 20 + i / 8, 2 * (i / 8), i % 8, 0, $sformatf("stream sector %0d", i));
                    done_times.push_back($realtime);
                    finished++;
                end
            end
        join
        if (nvddr_enable) begin
            span       = done_times[63] - done_times[3];
            per_sector = span / 60.0;
            $display("[%0t] step 7: %0.1f ns per sector, %0.0f NAND cycles, %0.0f core cycles (limit 1300)", $time,
                     per_sector, per_sector / NAND_PERIOD, per_sector / CORE_PERIOD);
            if (per_sector / CORE_PERIOD > 1300.0) begin
                fail("stream slower than 1300 core cycles a sector");
            end
        end

        // Reset the NAND domain in mid-transfer
        $display("[%0t] step 8: NAND reset in mid-transfer", $time);
        fork
            begin
                push_command(command(1, 1, 30, 1, 0, 0));
                push_grant(0);
            end
        join
        wait (u_seq.u_porta.rx_busy === 1'b1);
        #2000;
        rst_nand_n        = 1'b0;
        rst_nand_x_core_n = 1'b0;
        rst_core_x_nand_n = 1'b0;
        #1;
        if (nand_ce_n !== 2'b11 || nand_wp_n !== 1'b0 || a_men !== 4'b0000) begin
            fail("NAND reset did not stop the bus at once");
        end
        #500;
        dones.delete();
        @(negedge clk_nand);
        rst_nand_n        = 1'b1;
        rst_nand_x_core_n = 1'b1;
        @(negedge clk_core);
        rst_core_x_nand_n = 1'b1;
        #6000;
        wait_ready(100);
        read_sector(3, 1, 30, 1, 2, 0, "read after NAND reset");

        // Reset the core side while a sector moves
        $display("[%0t] step 9: core reset in mid-transfer", $time);
        push_command(command(1, 0, 31, 2, 0, 0));
        push_grant(1);
        wait (u_seq.u_porta.rx_busy === 1'b1);
        #2000;
        rst_nand_x_core_n = 1'b0;
        rst_core_x_nand_n = 1'b0;
        #500;
        @(negedge clk_nand);
        rst_nand_x_core_n = 1'b1;
        @(negedge clk_core);
        rst_core_x_nand_n = 1'b1;
        while (!nand_idle) begin
            @(posedge clk_core);
        end
        #1000;
        if (dones.size() != 0) begin
            fail("a done was reported for the dropped sector");
        end
        read_sector(2, 0, 31, 2, 5, 0, "read after core reset");

        // Cut off a program's data input with a core reset
        $display("[%0t] step 10: core reset in a program's data input", $time);
        push_command(command(3, 1, 40, 0, 0, 0));
        wait_done(entry, 400);
        read_sector(0, 1, 41, 2, 0, 2, "read die 1 block 41 at offset +2");
        resets_before = resets[1];
        sync_before   = sync_resets[1];
        push_command(command(2, 1, 40, 2, 0, 0));
        for (int s = 0; s < 2; s++) begin
            push_grant(s);
            wait_done(entry, 200);
        end
        push_grant(2);
        wait (u_seq.u_porta.tx_busy === 1'b1);
        #2000;
        rst_nand_x_core_n = 1'b0;
        rst_core_x_nand_n = 1'b0;
        #500;
        @(negedge clk_nand);
        rst_nand_x_core_n = 1'b1;
        @(negedge clk_core);
        rst_core_x_nand_n = 1'b1;
        #1000;
        while (!nand_idle) begin
            @(posedge clk_core);
        end
        if (dones.size() != 0) begin
            fail("a done was reported for the cut-off program");
        end
        if (programmed[1].exists({11'd40, 8'd2})) begin
            fail("the cut-off program was confirmed");
        end
        if (nvddr_enable && (sync_resets[1] != sync_before + 1 || resets[1] != resets_before)) begin
            fail("die 1 did not get exactly one FCh");
        end
        if (!nvddr_enable && resets[1] != resets_before + 1) begin
            fail("die 1 did not get exactly one RESET");
        end
        if (mode_nvddr[1] != int'(nvddr_enable)) begin
            fail("die 1 left its timing mode");
        end
        read_sector(3, 1, 40, 2, 4, 2, "read cut-off page at offset +2");
        read_sector(0, 1, 41, 2, 1, 2, "read die 1 block 41 again at offset +2");

        // Hand port A to BIST while idle
        $display("[%0t] step 11: port A hold", $time);
        while (!nand_idle) begin
            @(posedge clk_core);
        end
        @(negedge clk_nand);
        a_hold = 1'b1;
        repeat (4) @(negedge clk_nand);
        if (!a_held || a_men !== 4'b0000) begin
            fail("port A not held");
        end
        a_hold = 1'b0;

        if (!nvddr_enable) begin
            if (turn_count == 0 || turn_we_min > 1.0e8) begin
                fail("no SDR turn-round was seen");
            end else begin
                $display("[%0t] SDR turn-round: %0d seen, least RE_n high to DQ driven %0.1f ns, to WE_n low %0.1f ns",
                         $time, turn_count, turn_dq_min, turn_we_min);
            end
        end
        $display("[%0t] array reads %0d/%0d, column changes %0d/%0d, feature writes %0d/%0d", $time,
                 array_reads[0], array_reads[1], column_changes[0], column_changes[1], feature_writes[0], feature_writes[1]);
        if (errors != 0) begin
            $fatal(1, "FAIL nand_unit_tb: %0d errors", errors);
        end
        $display("PASS nand_unit_tb");
        $finish;
    end

    // Stop a hung run
    initial begin
        #20ms;
        fail("run timeout");
        $fatal(1, "FAIL nand_unit_tb: %0d errors", errors);
    end

endmodule
