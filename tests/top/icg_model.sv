// ===========================================================================
// icg_model.sv : simulation model of the kit clock gate for unit tests
// ===========================================================================

module ICGx2_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
