// Asynchronous FIFO testbench
`timescale 1ns / 1ps

module infra_fifo_tb;

    logic        wr_clk = 1'b0;
    logic        rd_clk = 1'b0;
    logic        wr_rst_n = 1'b0;
    logic        rd_rst_n = 1'b0;
    logic        wr_valid = 1'b0;
    logic        wr_ready;
    logic [15:0] wr_data = '0;
    logic [3:0]  wr_count;
    logic        rd_valid;
    logic        rd_ready = 1'b0;
    logic [15:0] rd_data;

    realtime wr_half = 10.0;
    realtime rd_half = 4.237;

    logic [15:0] sent [$];
    int errors = 0;
    int received = 0;
    int wr_busy = 50;
    int rd_busy = 50;
    bit running = 1'b0;
    bit reading = 1'b0;
    bit fault;

    always #(wr_half) wr_clk = !wr_clk;
    always #(rd_half) rd_clk = !rd_clk;

    async_fifo #(.WIDTH(16), .DEPTH(8)) u_fifo (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .wr_count (wr_count),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data)
    );

    // Push random words
    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            sent.push_back(wr_data);
        end
        if (running && (!wr_valid || wr_ready)) begin
            wr_valid <= $urandom_range(99) < wr_busy;
            wr_data  <= 16'($urandom);
        end else if (!running) begin
            wr_valid <= 1'b0;
        end
    end

    // Pop at random and compare in order
    always @(posedge rd_clk) begin
        if (rd_valid && rd_ready) begin
            if (sent.size() == 0) begin
                $display("ERROR word %h read from an empty FIFO", rd_data);
                errors++;
            end else begin
                logic [15:0] expected;
                expected = sent.pop_front();
                if (rd_data !== expected) begin
                    $display("ERROR word %0d read %h, expected %h", received, rd_data, expected);
                    errors++;
                end
            end
            received++;
        end
        rd_ready <= reading && $urandom_range(99) < rd_busy;
    end

    // Never offer ready or valid while a side is in reset
    always @(posedge wr_clk) begin
        if ((!wr_rst_n || !rd_rst_n) && wr_ready) begin
            $display("ERROR wr_ready high while a side is in reset");
            errors++;
        end
        if (wr_count > 4'd8) begin
            $display("ERROR wr_count %0d", wr_count);
            errors++;
        end
    end

    always @(posedge rd_clk) begin
        if ((!wr_rst_n || !rd_rst_n) && rd_valid) begin
            $display("ERROR rd_valid high while a side is in reset");
            errors++;
        end
    end

    task automatic traffic(input int words, input int wr_load, input int rd_load);
        int start;
        start    = received;
        wr_busy  = wr_load;
        rd_busy  = rd_load;
        running  = 1'b1;
        reading  = 1'b1;
        while (received - start < words) begin
            @(posedge rd_clk);
        end
        running = 1'b0;
        repeat (20) @(posedge wr_clk);
        while (sent.size() != 0 && rd_valid) begin
            @(posedge rd_clk);
        end
        reading = 1'b0;
        $display("  %0d words moved, %0d errors so far", received - start, errors);
    endtask

    task automatic reset_both(input bit write_first);
        #(3.3);
        wr_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        sent.delete();
        repeat (3) @(posedge wr_clk);
        if (write_first) begin
            @(posedge wr_clk) wr_rst_n <= 1'b1;
            repeat (10) @(posedge wr_clk);
            if (wr_ready) begin
                $display("ERROR wr_ready high before the read side left reset");
                errors++;
            end
            @(posedge rd_clk) rd_rst_n <= 1'b1;
        end else begin
            @(posedge rd_clk) rd_rst_n <= 1'b1;
            repeat (10) @(posedge rd_clk);
            @(posedge wr_clk) wr_rst_n <= 1'b1;
        end
    endtask

    // Break the write pointer's crossing when asked
    initial begin
        fault = $test$plusargs("fault");
        if (fault) begin
            force u_fifo.wr_gray_at_rd[1] = 1'b0;
        end
    end

    initial begin
        $display("slow writer, fast reader");
        reset_both(1'b1);
        traffic(3000, 70, 60);

        $display("reset of both sides in mid-traffic");
        running = 1'b1;
        reading = 1'b1;
        repeat (37) @(posedge rd_clk);
        running = 1'b0;
        reading = 1'b0;
        reset_both(1'b0);
        traffic(500, 90, 90);

        $display("fast writer, slow reader");
        wr_half = 4.237;
        rd_half = 10.0;
        reset_both(1'b1);
        traffic(3000, 90, 40);

        $display("unrelated clocks, both full rate");
        wr_half = 6.1;
        rd_half = 7.3;
        reset_both(1'b0);
        traffic(3000, 100, 100);

        if (errors == 0 && received > 9000) begin
            $display("INFRA FIFO PASS");
        end else begin
            $display("INFRA FIFO FAIL (%0d errors, %0d words)", errors, received);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("INFRA FIFO FAIL (watchdog)");
        $finish;
    end

endmodule
