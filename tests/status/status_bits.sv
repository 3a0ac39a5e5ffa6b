module status_bits (
    input wire        clk,
    input wire        core_rst_n,
    input wire        access_valid,
    input wire        access_write,
    input wire [7:0]  access_address,
    input wire [31:0] access_write_data,
    input wire [31:0] access_read_data,
    input wire        output_stall,
    input wire        input_late,
    input wire        output_stall_bit,
    input wire        input_late_bit,
    input wire        framing_error_bit,
    input wire        frame_active,
    input wire        window_open
);

    wire status_access = access_valid && access_address == 8'h02;
    wire status_write = status_access && access_write;

    // the cycle before, from any state
    reg       past_valid = 1'b0;
    reg       past_rst_n;
    reg [1:0] past_event;
    reg [1:0] past_clear;
    reg [1:0] past_bits;

    always @(posedge clk) begin
        past_valid <= 1'b1;
        past_rst_n <= core_rst_n;
        past_event <= {input_late, output_stall};
        past_clear <= {2{status_write}} & access_write_data[4:3];
        past_bits <= {input_late_bit, output_stall_bit};
    end

    always @* begin
        if (past_valid && past_rst_n) begin
            if (past_event[0])
                output_stall_kept: assert (output_stall_bit);
            if (past_event[1])
                input_late_kept: assert (input_late_bit);
            if (!past_event[0])
                output_stall_cleared: assert (output_stall_bit == (past_bits[0] && !past_clear[0]));
            if (!past_event[1])
                input_late_cleared: assert (input_late_bit == (past_bits[1] && !past_clear[1]));
        end

        if (past_valid && !past_rst_n)
            core_reset_clears: assert (!output_stall_bit && !input_late_bit);

        if (status_access && !access_write)
            status_read: assert (access_read_data == {27'd0, input_late_bit, output_stall_bit, framing_error_bit, frame_active,
                                                     window_open});
    end

endmodule

bind dfu_regs status_bits u_status_bits (.*);
