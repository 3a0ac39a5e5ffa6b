// stand-in for the SRAM models in the clock gate checks. The models act only
// on a rising clock edge with ce_in high, taking we_in, addr_in and wd_in, so
// two models that see the same such edges with the same pins hold the same
// words and read the same data. The probe records exactly those edges, and
// its read data shows the record, so that an edge lost or added changes it.
module macro_probe #(
    parameter ADDRESS_BITS = 8,
    parameter BITS = 64
) (
    input  wire                    clk,
    input  wire                    ce_in,
    input  wire                    we_in,
    input  wire [ADDRESS_BITS-1:0] addr_in,
    input  wire [BITS-1:0]         wd_in,
    output wire [BITS-1:0]         rd_out
);

    reg                    toggle;
    reg                    write;
    reg [ADDRESS_BITS-1:0] address;
    reg [BITS-1:0]         data;

    always @(posedge clk)
        if (ce_in) begin
            toggle <= !toggle;
            write <= we_in;
            address <= addr_in;
            data <= wd_in;
        end

    assign rd_out = data ^ {{(BITS - ADDRESS_BITS - 2){1'b0}}, toggle, write, address};

endmodule

module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output wire [63:0] rd_out
);

    macro_probe #(.ADDRESS_BITS(8), .BITS(64)) u_probe (.*);

endmodule

module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output wire [31:0] rd_out
);

    macro_probe #(.ADDRESS_BITS(8), .BITS(32)) u_probe (.*);

endmodule
