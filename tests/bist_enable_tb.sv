// Stuck BIST enable of a history bank
`timescale 1ns / 1ps

module bist_enable_tb;

    localparam int BANK = 2;

    bit fault;
    bit checked = 1'b0;

    infra_bist_tb bench ();

    // Hold the bank's BIST memory enable pin flop at 0 for the whole run
    initial begin
        fault = !$test$plusargs("clean");
        if (fault) begin
            $display("history bank %0d: BIST memory enable pin flop held at 0", BANK);
            force bench.g_hist[BANK].u_hist.u_collar.a_bist_men = 1'b0;
        end else begin
            $display("history bank %0d: no fault", BANK);
        end
    end

    // Judge the first run by its fail bit of the bank
    always @(posedge bench.clk_core) begin
        if (bench.bist_end && !checked) begin
            checked = 1'b1;
            $display("bist run ended, fail %08b", bench.bist_fail);
            if (bench.bist_fail[4 + BANK] == fault) begin
                $display("BIST ENABLE PASS");
            end else if (fault) begin
                $display("BIST ENABLE FAIL: the stuck enable of history bank %0d went unreported", BANK);
            end else begin
                $display("BIST ENABLE FAIL: history bank %0d reported without a fault", BANK);
            end
        end
    end

    final begin
        if (!checked) begin
            $display("BIST ENABLE FAIL: no BIST run ended");
        end
    end

endmodule
