module fakeram7_256x32 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [31:0]  wd_in,
    output reg  [31:0]  rd_out
);

    reg [31:0] memory [0:255];
    reg [63:0] fault_type;
    reg stuck_at_one;

    // +sram_fault=256x32 holds bit 5 of word 17 at 1 in every macro of this type
    initial begin
        stuck_at_one = 1'b0;
        if ($value$plusargs("sram_fault=%s", fault_type))
            stuck_at_one = (fault_type == "256x32");
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else if (stuck_at_one && addr_in == 8'd17)
                rd_out <= memory[addr_in] | 32'h20;
            else
                rd_out <= memory[addr_in];
        end
    end

endmodule
