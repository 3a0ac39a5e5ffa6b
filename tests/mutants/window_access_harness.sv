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
        .output_space(output_space), .issue_valid(), .issue_step(),
        .slot_start(), .tap_valid_1(), .tap_valid_2(), .tap_valid_3(), .tap_valid_4(), .tap_valid_5(),
        .buffer_enable(buffer_enable), .buffer_write(buffer_write), .buffer_address(buffer_address),
        .shift_top(shift_top), .shift_middle(shift_middle),
        .head_meta_valid(), .head_emit(), .head_last(), .head_first_stripe(), .head_first_frame()
    );

    // one line buffer stands for all seven, which share the sequencer's requests
    wire [31:0] read_data;

    dfu_mbist_collar #(.ADDR_BITS(8), .BITS(32)) u_collar (
        .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
        .func_enable(buffer_enable), .func_write(buffer_write), .func_address(buffer_address),
        .func_write_data(32'd0), .read_data(read_data),
        .bist_mode(bist_mode), .bist_enable(bist_enable), .bist_write(bist_write),
        .bist_address(bist_address), .bist_data(bist_data), .bist_checkerboard(bist_checkerboard),
        .bist_compare(bist_compare), .bist_fail()
    );

    reg toggle_before;
    always @(posedge clk)
        toggle_before <= read_data[1];

    // any start, with the core reset asserted in the first cycle
    reg       first = 1'b1;
    reg [2:0] settling = 3'd0;

    always @(posedge clk) begin
        first <= 1'b0;
        if (settling != 3'd7)
            settling <= settling + 3'd1;
    end

    // outside a reset the window rows shift in data that the macro read at the edge before
    always @* begin
        if (first)
            assume (!core_rst_n);
        if (settling == 3'd7 && core_rst_n && (shift_top || shift_middle))
            assert (read_data[1] != toggle_before);
    end

endmodule

// stand-in for the 256x32 SRAM model: read data bit 1 toggles at every access, so the harness can
// tell data read at the last edge from data held since an older one
module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output wire [31:0] rd_out
);

    reg toggle;

    always @(posedge clk)
        if (ce_in)
            toggle <= !toggle;

    assign rd_out = {30'd0, toggle, 1'b0};

endmodule
