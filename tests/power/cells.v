// functions of the kit cells that the RTL instantiates, for the load-duty run of the testbench, which
// cannot take the kit's own models with their timing primitives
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

module INVx1_ASAP7_75t_R (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_R (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
