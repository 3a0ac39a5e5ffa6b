module harness (
    input wire       clk,
    input wire       core_rst_n,
    input wire       bist_mode,
    input wire       enable,
    input wire       load_request,
    input wire       load_window_open,
    input wire [9:0] image_width,
    input wire [9:0] image_height,
    input wire       pixel_valid,
    input wire       pixel_last,
    input wire [1:0] pixel_user,
    input wire       output_space,
    input wire       bist_enable,
    input wire       bist_write,
    input wire [7:0] bist_address,
    input wire       bist_data,
    input wire       bist_checkerboard,
    input wire       bist_compare
);

    wire       issue_valid;
    wire [6:0] issue_step;
    wire       slot_start;
    wire [8:0] tap_valid_1;
    wire [8:0] tap_valid_2;
    wire [8:0] tap_valid_3;
    wire [8:0] tap_valid_4;
    wire [8:0] tap_valid_5;
    wire       buffer_enable;
    wire       buffer_write;
    wire [7:0] buffer_address;
    wire       shift_top;
    wire       shift_middle;

    // sequencer on the datapath reset, as in the top
    dfu_sequencer u_sequencer (
        .clk(clk), .scan_en(1'b0), .rst_n(core_rst_n && !bist_mode), .enable(enable), .load_request(load_request),
        .load_window_open(load_window_open), .image_width(image_width), .image_height(image_height),
        .frame_active(), .frame_starting(), .frame_done(), .framing_error(),
        .pixel_valid(pixel_valid), .pixel_last(pixel_last), .pixel_user(pixel_user),
        .input_open(), .frame_start_allowed(), .pixel_take(),
        .output_space(output_space), .issue_valid(issue_valid), .issue_step(issue_step),
        .slot_start(slot_start), .tap_valid_1(tap_valid_1), .tap_valid_2(tap_valid_2),
        .tap_valid_3(tap_valid_3), .tap_valid_4(tap_valid_4), .tap_valid_5(tap_valid_5),
        .buffer_enable(buffer_enable), .buffer_write(buffer_write), .buffer_address(buffer_address),
        .shift_top(shift_top), .shift_middle(shift_middle),
        .head_meta_valid(), .head_emit(), .head_last(), .head_first_stripe(), .head_first_frame()
    );

    // one line buffer stands for all seven, which share the sequencer's requests and the window
    // timing. Functional writes carry 0, so a 1 in the data marks a word that is not to be used.
    wire [31:0] read_data;

    dfu_mbist_collar #(.ADDR_BITS(8), .BITS(32)) u_collar (
        .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
        .func_enable(buffer_enable), .func_write(buffer_write), .func_address(buffer_address),
        .func_write_data(32'd0), .read_data(read_data),
        .bist_mode(bist_mode), .bist_enable(bist_enable), .bist_write(bist_write),
        .bist_address(bist_address), .bist_data(bist_data), .bist_checkerboard(bist_checkerboard),
        .bist_compare(bist_compare), .bist_fail()
    );

    wire [8:0] taps;

    dfu_window #(.BITS(1)) u_window (
        .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
        .shift_top(shift_top), .shift_middle(shift_middle), .shift_newest(slot_start),
        .read_data(read_data[0]), .newest(1'b0), .taps(taps)
    );

    // every window of the top sees the same marks
    wire [9*24-1:0]  window_input;
    wire [9*64-1:0]  window_64;
    wire [9*128-1:0] window_128;
    wire [63:0]      operand;

    genvar tap;
    generate
        for (tap = 0; tap < 9; tap = tap + 1) begin : g_tap
            assign window_input[24*tap +: 24] = {24{taps[tap]}};
            assign window_64[64*tap +: 64] = {64{taps[tap]}};
            assign window_128[128*tap +: 128] = {128{taps[tap]}};
        end
    endgenerate

    dfu_operand_select #(.COLUMNS(4)) u_operand_select (
        .clk(clk), .scan_en(1'b0), .issue_valid(issue_valid), .issue_step(issue_step),
        .window_input(window_input), .window_d1(window_64), .window_i1(window_64),
        .window_f0(window_128), .window_f1(window_64), .window_f2(window_64),
        .tap_valid_1(tap_valid_1), .tap_valid_2(tap_valid_2), .tap_valid_3(tap_valid_3),
        .tap_valid_4(tap_valid_4), .tap_valid_5(tap_valid_5),
        .result_valid(1'b0), .result_channel(6'd0), .result_value(16'd0),
        .operand(operand)
    );

    // any start, with the datapath reset asserted in the first cycle
    reg       first = 1'b1;
    reg [2:0] settling = 3'd0;
    reg       head_1 = 1'b0;
    reg       head_2 = 1'b0;
    reg       head_3 = 1'b0;

    always @(posedge clk) begin
        first <= 1'b0;
        if (settling != 3'd7)
            settling <= settling + 3'd1;
        head_1 <= issue_valid && issue_step == 7'd118;
        head_2 <= head_1;
        head_3 <= head_2;
    end

    // the head step's operand comes from the result bus, not from a window
    always @* begin
        if (first)
            assume (!core_rst_n || bist_mode);
        if (settling == 3'd7 && !head_3)
            assert (operand == 64'd0);
    end

endmodule

// stand-in for the 256x32 SRAM model in the stale data proof. It follows one word, at an address
// that the solver picks and keeps, which starts with any mark. A functional write clears the mark,
// because the harness writes 0 in the functional mode, and a BIST write may set it. Read data bit 0
// is 1 for a read of a marked word, and for a write, whose read data the proof does not trust.
module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output wire [31:0] rd_out
);

    (* anyconst *) wire [7:0] watched;

    reg stale;
    reg read_stale;

    always @(posedge clk)
        if (ce_in) begin
            if (we_in && addr_in == watched)
                stale <= wd_in[0];
            read_stale <= we_in || (addr_in == watched && stale);
        end

    assign rd_out = {31'd0, read_stale};

endmodule
