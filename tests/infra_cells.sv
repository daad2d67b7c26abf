// Simulation models of the kit cells used by the wrappers

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable;

    // Hold the enable while the clock is high
    always_latch begin
        if (!CLK) begin
            enable = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable;

endmodule

module sg13g2_mux2_1 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_or2_1 (
    output logic X,
    input  logic A,
    input  logic B
);

    assign X = A || B;

endmodule
