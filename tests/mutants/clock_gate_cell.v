// function of the kit's integrated clock gate, for the proofs only: the latch
// is open while the clock is low, so the gated clock follows the enable as it
// stood before the rising edge
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enabled;

    always @*
        if (!CLK)
            enabled = ENA | SE;

    assign GCLK = CLK & enabled;

endmodule
