// Unknown control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

    localparam real CORE_PERIOD = 8.474;
    localparam real NAND_PERIOD = 20.0;
    localparam real HOST_PERIOD = 20.0;
    localparam real RING_PERIOD = 100.0;
    localparam real RESET_END = 1000.0;
    localparam real SETTLE = 1000.0;
    localparam real WINDOW = 5000.0;
    localparam int WATCHED = 35;

    logic        clk_core = 1'b0;
    logic        clk_nand = 1'b0;
    logic        clk_host = 1'b0;
    logic        clk_ring = 1'b0;
    logic        rst_n;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        host_wvalid = 1'b0;
    logic        host_rready = 1'b0;
    logic [1:0]  nand_rb_n = 2'b11;
    logic        ring_sdi = 1'b0;
    logic        ring_upd = 1'b0;
    wire  [15:0] host_data;
    wire  [7:0]  nand_io;
    wire         nand_dqs;
    wire         host_wready;
    wire         host_rvalid;
    wire         nand_we_n;
    wire         nand_re_n;
    wire         nand_cle;
    wire         nand_ale;
    wire         nand_wp_n;
    wire  [1:0]  nand_ce_n;
    wire         ring_sdo;

    // Hold the shared buses weakly
    // A pad that drives nothing then reads as the weak level, and one whose enable is unknown reads as X.
    assign (weak0, weak1) host_data = 16'ha5a5;
    assign (weak0, weak1) nand_io = 8'h3c;
    assign (weak0, weak1) nand_dqs = 1'b0;

    oatmeal_chip dut (
        .clk_core    (clk_core),
        .clk_nand    (clk_nand),
        .clk_host    (clk_host),
        .clk_ring    (clk_ring),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .host_data   (host_data),
        .host_wvalid (host_wvalid),
        .host_wready (host_wready),
        .host_rvalid (host_rvalid),
        .host_rready (host_rready),
        .nand_io     (nand_io),
        .nand_dqs    (nand_dqs),
        .nand_we_n   (nand_we_n),
        .nand_re_n   (nand_re_n),
        .nand_cle    (nand_cle),
        .nand_ale    (nand_ale),
        .nand_wp_n   (nand_wp_n),
        .nand_ce_n   (nand_ce_n),
        .nand_rb_n   (nand_rb_n),
        .ring_sdi    (ring_sdi),
        .ring_upd    (ring_upd),
        .ring_sdo    (ring_sdo)
    );

    // Run the clocks with unrelated phases
    initial begin
        #1.3;
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end

    initial begin
        #2.9;
        forever #(NAND_PERIOD / 2) clk_nand = ~clk_nand;
    end

    initial begin
        #6.1;
        forever #(HOST_PERIOD / 2) clk_host = ~clk_host;
    end

    initial begin
        #17.0;
        forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
    end

    // Name the watched pads
    wire [WATCHED-1:0] watched = {host_wready, host_rvalid, nand_ce_n, nand_we_n, nand_re_n, nand_cle, nand_ale,
                                  nand_wp_n, ring_sdo, host_data, nand_io, nand_dqs};
    string names [WATCHED];
    bit    shared [WATCHED];
    int    unknown [WATCHED];
    int    unknown_in_reset [WATCHED];
    real   first_unknown [WATCHED];
    real   known_from [WATCHED];

    initial begin
        int index;
        index = WATCHED - 1;
        foreach (names[i]) begin
            shared[i] = 1'b0;
        end
        names[index--] = "host_wready";
        names[index--] = "host_rvalid";
        names[index--] = "nand_ce_n[1]";
        names[index--] = "nand_ce_n[0]";
        names[index--] = "nand_we_n";
        names[index--] = "nand_re_n";
        names[index--] = "nand_cle";
        names[index--] = "nand_ale";
        names[index--] = "nand_wp_n";
        names[index--] = "ring_sdo";
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            shared[index] = 1'b1;
            names[index--] = $sformatf("host_data[%0d]", bit_index);
        end
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            shared[index] = 1'b1;
            names[index--] = $sformatf("nand_io[%0d]", bit_index);
        end
        shared[index] = 1'b1;
        names[index] = "nand_dqs";
    end

    // A plain output must be 0 or 1; a shared pad reads X only when its drive is unknown
    function automatic bit is_unknown(int index);
        if (shared[index]) begin
            return watched[index] === 1'bx;
        end
        return watched[index] === 1'bx || watched[index] === 1'bz;
    endfunction

    initial begin
        int samples;
        int reset_samples;
        int faults;
        real now;

        $display("xprop: clocks core %.3f ns, nand %.1f ns, host %.1f ns, ring %.1f ns", CORE_PERIOD, NAND_PERIOD,
                 HOST_PERIOD, RING_PERIOD);
        $display("xprop: test_mode 0, scan_en 0, host idle, ring idle, both dies ready");
        rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
        if ($test$plusargs("no_reset")) begin
            $display("xprop: +no_reset, so rst_n is never asserted");
        end
        foreach (unknown[i]) begin
            unknown[i] = 0;
            unknown_in_reset[i] = 0;
            first_unknown[i] = -1.0;
            known_from[i] = -1.0;
        end

        // Sample during reset, once every clock has run
        #(3 * RING_PERIOD);
        reset_samples = 0;
        while ($realtime < RESET_END) begin
            foreach (names[i]) begin
                if (is_unknown(i)) begin
                    unknown_in_reset[i]++;
                end
            end
            reset_samples++;
            #1.0;
        end

        // Release the reset and let every clock run
        if (rst_n === 1'b0) begin
            $display("xprop: rst_n low from 0 to %.1f ns, released at %.1f ns", RESET_END, $realtime);
        end
        rst_n = 1'b1;
        while ($realtime < RESET_END + SETTLE) begin
            foreach (names[i]) begin
                if (is_unknown(i)) begin
                    known_from[i] = -1.0;
                end else if (known_from[i] < 0.0) begin
                    known_from[i] = $realtime;
                end
            end
            #1.0;
        end
        $display("xprop: settled for %.1f ns (%0d ring, %0d core cycles)", SETTLE, int'(SETTLE / RING_PERIOD),
                 int'(SETTLE / CORE_PERIOD));

        // Sample the watched pads every nanosecond
        samples = 0;
        now = $realtime;
        while ($realtime < now + WINDOW) begin
            foreach (names[i]) begin
                if (is_unknown(i)) begin
                    unknown[i]++;
                    if (first_unknown[i] < 0.0) begin
                        first_unknown[i] = $realtime;
                    end
                end
            end
            samples++;
            #1.0;
        end
        $display("xprop: window %.1f to %.1f ns, %0d samples", now, $realtime, samples);

        // Report each pad
        faults = 0;
        for (int i = WATCHED - 1; i >= 0; i--) begin
            $display("xprop: output %s %s unknown %0d of %0d samples, first unknown %s, known from %s, value %b, unknown in reset %0d of %0d",
                     names[i], shared[i] ? "shared" : "plain", unknown[i], samples,
                     first_unknown[i] < 0.0 ? "-" : $sformatf("%.1f ns", first_unknown[i]),
                     known_from[i] < 0.0 ? "-" : $sformatf("%.1f ns", known_from[i]),
                     watched[i], unknown_in_reset[i], reset_samples);
            if (unknown[i] != 0) begin
                faults++;
            end
        end
        $display("xprop: end, %0d outputs unknown after reset", faults);
        if (faults != 0) begin
            $display("XPROP FAIL");
            $error("%0d control outputs are unknown after reset", faults);
        end else begin
            $display("XPROP PASS");
        end
        $finish;
    end

endmodule
