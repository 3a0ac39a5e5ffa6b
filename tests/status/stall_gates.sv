module stall_gates (
    input wire rst_n,
    input wire frame_active,
    input wire output_stall,
    input wire input_late
);

    always @* begin
        if (!rst_n)
            reset_gate: assert (!output_stall && !input_late);
        if (!frame_active)
            frame_gate: assert (!output_stall && !input_late);
    end

endmodule

bind dfu_sequencer stall_gates u_stall_gates (.*);
