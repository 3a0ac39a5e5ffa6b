module fakeram7_256x32 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [31:0]  wd_in,
    output reg  [31:0]  rd_out
);

    reg [31:0] memory [0:255];

    // planted faults
    localparam [2:0] NO_FAULT = 3'd0;
    localparam [2:0] STUCK_AT = 3'd1;
    localparam [2:0] TRANSITION_RISE = 3'd2;
    localparam [2:0] TRANSITION_FALL = 3'd3;
    localparam [2:0] ADDRESS_COUPLING = 3'd4;
    localparam [2:0] WORD_COUPLING = 3'd5;

    localparam [7:0] STUCK_WORD = 8'd17;
    localparam STUCK_BIT = 5;
    localparam [7:0] RISE_WORD = 8'd29;
    localparam RISE_BIT = 12;
    localparam [7:0] FALL_WORD = 8'd42;
    localparam FALL_BIT = 3;
    localparam [7:0] AGGRESSOR_WORD = 8'd58;
    localparam [7:0] VICTIM_WORD = 8'd23;
    localparam COUPLED_BIT = 7;
    localparam [7:0] COUPLED_WORD = 8'd37;
    localparam AGGRESSOR_BIT = 10;
    localparam VICTIM_BIT = 11;

    reg [2:0] fault;
    string fault_type;
    string fault_class;
    string fault_macro;

    function automatic bit path_holds(input string path, input string scope);
        for (int start = 0; start + scope.len() <= path.len(); start++)
            if (path.substr(start, start + scope.len() - 1) == scope)
                return 1'b1;
        return 1'b0;
    endfunction

    // +sram_fault=256x32 plants a fault in every macro of this type, or with +sram_fault_macro=NAME
    // only in the macro whose path holds that scope (u_feature_buffer_3, g_bank[1])
    initial begin
        fault = NO_FAULT;
        fault_type = "";
        fault_class = "stuck_at";
        fault_macro = "";
        void'($value$plusargs("sram_fault=%s", fault_type));
        void'($value$plusargs("sram_fault_class=%s", fault_class));
        void'($value$plusargs("sram_fault_macro=%s", fault_macro));
        if (fault_type == "256x32" && (fault_macro == "" || path_holds({$sformatf("%m"), "."}, {fault_macro, "."}))) begin
            case (fault_class)
                "stuck_at": fault = STUCK_AT;
                "transition_rise": fault = TRANSITION_RISE;
                "transition_fall": fault = TRANSITION_FALL;
                "address_coupling": fault = ADDRESS_COUPLING;
                "word_coupling": fault = WORD_COUPLING;
                default: $fatal(1, "unknown +sram_fault_class=%s", fault_class);
            endcase
        end
    end

    // the word as the faulty cells store it, where an unknown old bit makes no transition
    function automatic [31:0] stored(input [7:0] address, input [31:0] old_word, input [31:0] new_word);
        stored = new_word;
        if (fault == TRANSITION_RISE && address == RISE_WORD && old_word[RISE_BIT] === 1'b0)
            stored[RISE_BIT] = 1'b0;
        if (fault == TRANSITION_FALL && address == FALL_WORD && old_word[FALL_BIT] === 1'b1)
            stored[FALL_BIT] = 1'b1;
        if (fault == WORD_COUPLING && address == COUPLED_WORD && old_word[AGGRESSOR_BIT] === 1'b0 && new_word[AGGRESSOR_BIT] === 1'b1)
            stored[VICTIM_BIT] = 1'b1;
    endfunction

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= stored(addr_in, memory[addr_in], wd_in);
                if (fault == ADDRESS_COUPLING && addr_in == AGGRESSOR_WORD && memory[addr_in][COUPLED_BIT] === 1'b0 && wd_in[COUPLED_BIT] === 1'b1)
                    memory[VICTIM_WORD][COUPLED_BIT] <= 1'b1;
            end else if (fault == STUCK_AT && addr_in == STUCK_WORD)
                rd_out <= memory[addr_in] | 32'h20;
            else
                rd_out <= memory[addr_in];
        end
    end

endmodule
