Kobellite-DFU interface
=======================

Kobellite-DFU is seen from outside through five port groups: the input pixel stream, the output pixel stream, the register port, the test access port (TAP) and the scan ports. This document states what is seen at each of them, fully enough to verify the block from its ports. The network itself, the pixel slot and the arithmetic are specified in the Kobellite-DFU plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz or 1.0 GHz by grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - input pixel: depth [15:0], intensity [23:16], photon count [31:24]
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input beat accepted
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last pixel of a stripe row
   * - ``s_axis_tuser``
     - in
     - 2
     - ``clk``
     - [0] first pixel of a stripe, [1] first pixel of a frame
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - output pixel: depth [15:0], confidence [23:16], flags [31:24]
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output beat accepted
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of an output row
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk``
     - [0] first beat of a stripe, [1] first beat of a frame
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``reg_err``
     - out
     - 1
     - ``reg_clk``
     - access refused, valid while ``reg_ack`` is high
   * - ``tap_tck``
     - in
     - 1
     -
     - test clock, 50 MHz, asynchronous to ``clk``
   * - ``tap_tms``
     - in
     - 1
     - ``tap_tck``
     - test mode select
   * - ``tap_tdi``
     - in
     - 1
     - ``tap_tck``
     - test data in
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck`` falling
     - test data out
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - test reset, active low
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs

Both streams follow the AXI4-Stream handshake: a beat moves on a rising edge of ``clk`` where ``tvalid`` and ``tready`` are both high, and ``tvalid``, ``tdata``, ``tlast`` and ``tuser`` hold while ``tvalid`` is high and ``tready`` is low.

Frames and stripes
------------------

A frame is ``width`` x ``height`` pixels, set in the GEOMETRY register (640 x 480 after reset). It is delivered as S = ceil(``width`` / 118) stripes, in order s = 0 to S - 1. Stripe s is 128 pixels wide and ``height`` rows high, and its stripe column c (0 to 127) carries image column x = 118 s - 5 + c. Each stripe is sent in row-major order, one beat per pixel, 128 beats a row, so a stripe is 128 x ``height`` beats.

Beats whose image column lies outside 0 to ``width`` - 1 are padding. Their content is ignored, because the network treats every position outside the image as zero. For 640 columns, stripe 0 starts with five padding columns and stripe 5 ends with 73.

.. list-table:: Input beat markers
   :header-rows: 1

   * - signal
     - set on
   * - ``s_axis_tlast``
     - stripe column 127 of every row
   * - ``s_axis_tuser[0]``
     - the first beat of every stripe
   * - ``s_axis_tuser[1]``
     - the first beat of stripe 0, together with ``s_axis_tuser[0]``

The input fields are unsigned. Depth 0 means that the pixel had no lidar return.

Output stream
-------------

For every stripe, and for each row y = 0 to ``height`` - 1 of it, the block sends the pixels of stripe columns 5 to 122 whose image column is below ``width``. Stripe s therefore gives image columns 118 s to min(118 s + 117, ``width`` - 1), the stripes together give every image column exactly once, and a frame is ``width`` x ``height`` output beats. The five stripe columns at each side are the halo that the five 3x3 layers on the longest path consume.

.. list-table:: Output beat
   :header-rows: 1

   * - field
     - bits
     - content
   * - depth
     - [15:0]
     - dense depth, unsigned
   * - confidence
     - [23:16]
     - confidence, 0 to 255
   * - flags
     - [24]
     - the depth was clamped to 0 or 65,535
   * -
     - [25]
     - the confidence was clamped to 0 or 255
   * -
     - [31:26]
     - zero

``m_axis_tlast`` is set on the last beat of each output row (118 beats in a full stripe, 50 in stripe 5 of a 640-wide frame). ``m_axis_tuser[0]`` is set on the first beat of each stripe and ``m_axis_tuser[1]`` on the first beat of the frame. The output content does not depend on ``m_axis_tready`` or on gaps in the input: backpressure only delays beats, and no beat is lost or repeated. While ``m_axis_tready`` is low the block stops at the next pixel slot once its output buffer is full, and then holds ``s_axis_tready`` low once its input buffer holds the waiting slot's beat, so output backpressure alone never sets input_late.

Throughput
----------

The block works in pixel slots of 120 ``clk`` cycles, one slot for each input beat of a stripe and 651 flush slots after the last beat of each stripe. A 640 x 480 frame takes 6 x (61,440 + 651) slots, which is 44.7 M cycles, 26.8 frames a second at 1.2 GHz and 22.4 at 1.0 GHz, against the 26.5 and 20 required of the two grades. The input beat for a slot is accepted at or before the slot's start. During the flush slots of a stripe the block takes no input, except that the first beat of the next stripe can be accepted once the last flush slot has started.

Operating states
----------------

.. list-table::
   :header-rows: 1

   * - state
     - ``s_axis_tready``
     - what happens to input beats
   * - in reset
     - 0
     - none accepted
   * - disabled (CONTROL.enable = 0), no frame in progress, no load requested
     - 1
     - accepted and discarded
   * - enabled, no load requested, waiting for a frame
     - 1
     - accepted and discarded, except a beat with ``s_axis_tuser`` = 2'b11, which starts a frame as its first pixel
   * - frame in progress
     - 1 while a slot can take the beat
     - taken as pixels, one a slot
   * - load requested or window open, no frame in progress
     - 0
     - none accepted
   * - BIST mode
     - 0
     - none accepted

After a core reset the block is disabled. The host loads weights and parameters in a load window, writes the geometry, sets CONTROL.enable, and the next beat marked as the first pixel of a frame starts processing. A frame store that holds ``s_axis_tvalid`` high from power-up therefore never stalls, and no frame is computed with weights that were not loaded. Clearing CONTROL.enable during a frame takes effect when that frame has ended. A frame start accepted at the edge at which a write that clears enable acts still starts its frame.

Inside a frame the block counts pixels itself. A beat whose ``s_axis_tlast`` or ``s_axis_tuser`` does not match its position by that count sets STATUS.framing_error and is used as the pixel of its position. The frame ends after the flush slots of stripe S - 1, and FRAME_COUNT then increments.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises. The block raises ``reg_ack`` once the access is done, with ``reg_rdata`` and ``reg_err`` valid for as long as ``reg_ack`` is high. ``reg_rdata`` holds still from the rising edge of ``reg_clk`` two before the one that raises ``reg_ack`` until ``reg_ack`` falls, and ``reg_err`` is gated by ``reg_ack`` and changes only together with it. The output timing of both rests on this. The host then lowers ``reg_req``, the block lowers ``reg_ack``, and the host may raise ``reg_req`` again in the cycle after it sees ``reg_ack`` low. ``reg_rst_n`` must be applied once at power-up, because the acknowledge level is cleared only by it. An access takes about eight ``reg_clk`` cycles because the request and the acknowledge each pass a two-flop synchronizer. The register file lives in the ``clk`` domain.

An access that is refused completes with ``reg_err`` high, read data 0 and no effect. That is the outcome for an address that is not in the map, a write to a read-only register, a write to a load-window register while the window is closed, and the out-of-range values named below.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - read
     - 0x4B444655
     - block identifier
   * - 0x01
     - CONTROL
     - read, write
     - 0
     - [0] enable, [1] load_request
   * - 0x02
     - STATUS
     - read, write 1 to clear [4:2]
     - 0
     - [0] load_window_open, [1] frame_active, [2] framing_error, [3] output_stall, [4] input_late
   * - 0x03
     - GEOMETRY
     - read, write in window
     - 0x01E00280
     - [9:0] width, [25:16] height, 1 to 1,023 each
   * - 0x04
     - DEPTH_SHIFT
     - read, write in window
     - 0
     - [3:0] right shift of the depth field
   * - 0x05
     - FRAME_COUNT
     - read
     - 0
     - [15:0] frames completed, wrapping
   * - 0x07
     - WEIGHT_INDEX
     - read, write in window
     - 0
     - [7:0] weight word index, 0 to 191; a write stores the staging words as that weight word
   * - 0x08 to 0x0F
     - WEIGHT_DATA0 to 7
     - read, write in window
     - none
     - staging word k holds bits [32k + 31 : 32k] of a weight word
   * - 0x40 + c
     - BIAS[c], c = 0 to 57
     - read, write in window
     - none
     - [23:0] signed bias of output channel c
   * - 0x80 + c
     - SCALE[c], c = 0 to 57
     - read, write in window
     - none
     - [15:0] unsigned multiplier, [20:16] shift of output channel c

Unused bits read as 0 and are ignored on write. STATUS bits [3] and [4] were added by ECO 1 in release 1.2 (see Stall status). On release 1.1 they read 0 and a write to them has no effect. A GEOMETRY write with a zero width or height is refused, and so is a WEIGHT_INDEX write whose bits [7:0] are 192 or more. The output channel numbers c and the weight word layout are given in the Kobellite-DFU plan. Weight words cannot be read back through the register port.

Load window
-----------

Weights, parameters, geometry and depth shift change only inside a load window, so that a frame is never computed with a mix of two settings. The host sets CONTROL.load_request, and the window opens at the next frame boundary. For a request made during a frame, STATUS.load_window_open rises at the ``clk`` edge after the one at which frame_active falls. With no frame in progress, it rises at the ``clk`` edge after the one at which the CONTROL write acts (Clear and read timing), unless a frame start is accepted at that edge (Requests that meet). A window-register write that acts at or before the edge at which the window opens is refused. ``s_axis_tready`` is low from the frame's end while load_request is set, so a frame start offered then waits through the window. Output beats of the frame before may still leave while the window is open. The host clears CONTROL.load_request to close the window, and the block then waits for a frame start as described above. A request cleared before the window opens is withdrawn, and no window opens. A full load is 192 x 9 + 2 x 58 = 1,844 accesses, about 150 us, which fits in the 5 ms between frames at 20 frames a second.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - load requested during a frame
     - the frame completes with the old settings and the window opens after its last slot
   * - window-register write while the window is closed
     - refused with ``reg_err``, no effect
   * - CONTROL.enable cleared during a frame
     - the frame completes, and the block is disabled after it
   * - load_request and enable both set while no frame is in progress
     - the window opens, and no frame starts until it closes. If the block was already enabled, a frame start accepted up to the edge at which the CONTROL write acts starts its frame, and the window opens after that frame. One offered later waits through the window.
   * - read of any register during a frame
     - allowed, returns the current value
   * - WEIGHT_INDEX write in BIST mode
     - with the window open, it completes without ``reg_err`` and loads WEIGHT_INDEX, but does not reach the weight macro, which BIST owns. With the window closed it is refused.
   * - output backpressure
     - the block stops at the next slot boundary with its output buffer full, and resumes without loss
   * - input gap inside a stripe
     - the next slot waits for the beat
   * - framing marker in the wrong place
     - STATUS.framing_error is set, the pixel count is kept

Stall status
------------

STATUS.output_stall and STATUS.input_late give the cause of a frame that took longer than its slots. Each bit is set in any ``clk`` cycle in which a pixel slot is due and cannot start for its own reason, and it stays set until the host writes 1 to it or the core is reset. Both can be set in the same cycle. A bit that reads 1 means that at least one slot waited at least one cycle for that reason since the bit was last cleared. The bits count neither the stalls nor their length, so firmware that needs the cause of a missed frame rate clears both bits as it starts a frame and reads them once the frame has ended. The bits were added by ECO 1 (release 1.2) and read 0 on release 1.1.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set in a ``clk`` cycle in which a slot is due and
   * - [3]
     - output_stall
     - the slot's head result will be sent and the two-entry output buffer has no room for it, counting a beat still on its way. Flush slots count, since they send beats. A slot whose result is not sent never waits for output space and never sets the bit.
   * - [4]
     - input_late
     - the slot takes an input beat and none is held for it, because its beat was not accepted at an earlier rising edge of ``clk``. A flush slot takes no beat and never sets the bit.

A frame is in progress while STATUS.frame_active reads 1. It starts at the rising edge of ``clk`` after the one that accepts its first beat (``s_axis_tuser`` = 2'b11, taken while the block is enabled and waiting for a frame). It ends at the edge that ends step 119 of its last slot, the last of the 651 flush slots of stripe S - 1. A slot issues step t in the cycle t + 1 after the one in which it starts, so frame_active falls 121 cycles after the last slot started, and FRAME_COUNT increments at the next edge. In a frame of N = S (128 ``height`` + 651) slots that never waits, with its first beat accepted at edge A, slot n starts in the cycle that begins at edge A + 1 + 120 n, frame_active falls at edge A + 2 + 120 N and FRAME_COUNT increments at edge A + 3 + 120 N. The frame is ending from the start of its last slot until it ends. Every earlier slot of the frame, the flush slots of the last stripe included, can therefore set the bits, and no slot is due while the last one runs.

A slot is due in a ``clk`` cycle in which a frame is in progress and not ending, the datapath reset (see Resets) is released, and the slot before has finished its 120 cycles. In a frame that never waits, each slot is due for exactly one cycle, the cycle in which it starts, and neither bit is set. A beat that is accepted at the edge that ends the slot's first due cycle is one cycle late and sets input_late.

Neither bit is set while no frame is in progress: in reset, while disabled or waiting for a frame, before a frame's first beat, in the load window and in BIST mode. Output beats of a frame that has ended, which ``m_axis_tready`` may still hold, set nothing. The set terms are gated by the datapath reset, so the cycle in which BIST mode reaches the datapath sets nothing, although the sequencer still shows a slot due in it. A frame that goes on after CONTROL.enable has been cleared can set both bits until it ends.

Clear and read timing
~~~~~~~~~~~~~~~~~~~~~

Every register access acts in the ``clk`` domain once its request has crossed the register port's two-flop synchronizer. Count the rising edges of ``clk`` at the block's pin from the rising edge of ``reg_clk`` at which the block takes the request, which for a host that follows the handshake above is the first one at which ``reg_req`` is high. A write takes effect, and a read samples its register, at the third, the fourth or the fifth of these edges. Which one it is depends on the phase of the two clocks, on how the synchronizer's first stage settles and on the two clock trees inside the block. A set is counted at the edge that ends the cycle in which its condition holds.

.. list-table:: A set of one bit against a STATUS access
   :header-rows: 1

   * - set at ``clk`` edge
     - write of 1 to the bit
     - read
   * - before the request, or at the first or second edge
     - cleared
     - returns 1
   * - third or fourth edge
     - order free: cleared or kept
     - order free: returns 1 or the value before the set
   * - fifth edge or later
     - kept
     - returns the value before the set

In the cycle in which the write acts, a set of the same bit wins, as for framing_error. To clear only what it has seen, firmware reads STATUS and writes back the bits of [4:2] that read 1. A set that comes between the read and the write is then merged into a bit that the host has already seen.

.. list-table:: Set, clear and reset
   :header-rows: 1

   * - case
     - outcome
   * - a set and a STATUS write of 1 to that bit in the same ``clk`` cycle
     - the bit stays 1
   * - a STATUS write of 1 to one of bits [4:2]
     - that bit alone is cleared, and the bits written with 0 keep their value
   * - core reset (``rst_n``)
     - both bits are 0 from the first rising edge of ``clk`` in the reset, a set in the same cycle included, and stay 0 until a frame is in progress again. An access in the first ``reg_clk`` cycle after the reset reads 0 in them. A STATUS write that the core answers after the reset acts on the cleared bits.
   * - register port reset (``reg_rst_n``)
     - both bits keep their value. A STATUS write under way when the reset is asserted may or may not take effect, as for every register (Resets). An access in the first ``reg_clk`` cycle after the reset reads the kept bits.
   * - BIST mode entered
     - both bits keep their value. The frame in progress is abandoned, the cycle in which BIST mode reaches the datapath sets nothing, also when a slot is due in it, and nothing is set in BIST mode.
   * - BIST mode left, by TEST_MODE, ``tap_trst_n`` or Test-Logic-Reset
     - both bits keep their value. The datapath restarts as after a core reset, so nothing is set before the first beat of a new frame.
   * - CONTROL.enable cleared during a frame
     - the frame goes on to its end and can set both bits. Nothing is set after it ends.
   * - ``m_axis_tready`` held low in the flush slots of a stripe, the last stripe included
     - output_stall is set once a slot whose result is sent waits for output space. input_late is not set.
   * - ``s_axis_tvalid`` low inside a stripe
     - input_late is set only if a slot becomes due before its beat is accepted. A pause that the beat held in the input buffer covers sets nothing.
   * - load requested during a frame
     - the window opens after the frame's last slot, so every slot of the frame can set the bits and the open window sets nothing

In scan mode the bits are on the scan chains like every other register, and they hold shifted data until the core reset with which a scan test ends.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer. ``rst_n`` and ``reg_rst_n`` need no width beyond the flops' own, because each synchronizer holds its domain in reset until the second edge of its clock after the release. No port accepts a transfer while the logic behind it is in reset: the asynchronously asserted reset holds ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` low at once.

The datapath reset holds the input unpacker, the sequencer, the MAC array, the requantizer and the output stream. It is asserted while the core reset is asserted (``rst_n`` after its synchronizer) and while BIST mode is set, as seen through its two-flop synchronizer in ``clk``. The register file and the rest of the ``clk`` domain are on the core reset alone, so BIST mode leaves the register file, STATUS included, as it is.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every ``clk`` register is cleared: the register file returns to its reset values (disabled, window closed, 640 x 480, depth shift 0), the frame in progress is abandoned and output beats that have not left are dropped. Weight words and the BIAS and SCALE tables keep their contents. A register access that the core has not yet answered stalls with ``reg_ack`` low and completes after the reset ends, acting on the reset values, so a window-register write is then refused. Such an access has had no effect before the reset either: a WEIGHT_DATA write that is then refused leaves its staging word as it was. One that the core answered before the reset completes with the read data and error it was given, because the crossing data registers and the acknowledge level have no core reset, and it is not carried out again after the reset, even while ``reg_req`` is still high. A WEIGHT_INDEX, BIAS or SCALE write that the core answered without ``reg_err`` has stored its word, also when ``rst_n`` is asserted in the next ``clk`` cycle. From the first ``clk`` cycle after the internal reset ends, input beats are accepted and discarded, as in the disabled state.
   * - ``reg_rst_n`` alone
     - The register port front end is cleared and ``reg_ack`` is held low. An access under way is abandoned: a write may or may not have taken effect, and is never partly done, because the crossing data registers have no reset and change only on the handshake. The host may raise ``reg_req`` in the first ``reg_clk`` cycle after the reset ends, and that access completes normally once the core side has seen the abandoned request fall. The datapath and the register file are not affected.
   * - ``tap_trst_n``
     - The TAP controller goes to Test-Logic-Reset, the instruction becomes IDCODE and the test mode register is cleared, all without ``tap_tck`` edges. The block is then in the functional mode. A BIST run in progress is abandoned. ``tap_trst_n`` must be asserted at power-up, or Test-Logic-Reset reached with ``tap_tms``, before functional use, because the test mode register has no other reset.
   * - Test-Logic-Reset state
     - Clears the test mode register as ``tap_trst_n`` does.

Test access port
----------------

The TAP follows the controller, instruction register, BYPASS and IDCODE rules of IEEE 1149.1 and is meant to be daisy-chained with the chip's own TAP. It has no boundary-scan register and none of the EXTEST, SAMPLE and PRELOAD instructions. Its controller has all sixteen states of the standard. It enters Test-Logic-Reset when ``tap_trst_n`` is asserted, without ``tap_tck`` edges, or after five ``tap_tck`` cycles with ``tap_tms`` high. ``tap_tdo`` changes on the falling edge of ``tap_tck``. It carries bit 0 of the instruction or data shift register in Shift-IR and Shift-DR and is 0 in every other state, because the block drives it at all times. Pause-IR and Pause-DR hold the shift register, so a scan can be paused for any number of ``tap_tck`` cycles and resumed through Exit2. The lengths given here are those of this TAP alone, and in a chain the registers of the other devices add to them.

Instructions
~~~~~~~~~~~~

The instruction register is 4 bits long. Capture-IR loads 0b0001, Shift-IR shifts it out from bit 0, and the new instruction takes effect on the falling edge of ``tap_tck`` in Update-IR. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - register length
   * - 0x1
     - IDCODE, selected after reset
     - 32
   * - 0x2
     - TEST_MODE
     - 2
   * - 0x3
     - BIST_CONTROL
     - 1
   * - 0x4
     - BIST_STATUS
     - 24
   * - 0xF, 0x0 and 0x5 to 0xE
     - BYPASS
     - 1

Data registers
~~~~~~~~~~~~~~

The data registers share one shift register. Shift-DR enters ``tap_tdi`` at the selected register's most significant bit and shifts towards bit 0, which drives ``tap_tdo``, so a value is shifted in and out bit 0 first. Capture-DR loads the value in the capture column. Update-DR takes effect on the falling edge of ``tap_tck``, and only TEST_MODE and BIST_CONTROL have an update stage.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - capture
     - Update-DR
   * - IDCODE
     - [0]
     - fixed by the standard
     -
     - 1
     - none
   * -
     - [11:1]
     - manufacturer, left to the chip
     -
     - 0x000
     - none
   * -
     - [27:12]
     - part number
     -
     - 0xDF05
     - none
   * -
     - [31:28]
     - version
     -
     - 0x1
     - none
   * - TEST_MODE
     - [0]
     - scan mode
     - 0
     - current value
     - loaded from the shift register
   * -
     - [1]
     - BIST mode
     - 0
     - current value
     - loaded from the shift register
   * - BIST_CONTROL
     - [0]
     - start
     -
     - 0
     - 1 starts a BIST run if TEST_MODE is 2'b10, 0 does nothing
   * - BIST_STATUS
     - [0]
     - done
     - 0
     - 1 once the run has finished
     - none
   * -
     - [1]
     - pass: done and no macro failed
     - 0
     - result
     - none
   * -
     - [11:2]
     - fail flags, bit 2 + k for macro k
     - 0
     - result
     - none
   * -
     - [15:12]
     - index of the first macro that failed
     - 0
     - result
     - none
   * -
     - [23:16]
     - first failing address of that macro
     - 0
     - result
     - none
   * - BYPASS
     - [0]
     -
     -
     - 0
     - none

The TEST_MODE reset is ``tap_trst_n`` or Test-Logic-Reset. A TEST_MODE update with 2'b11 is ignored and the mode is kept. The new mode applies from the falling edge of ``tap_tck`` in Update-DR. BIST mode reaches the ``clk`` domain through a two-flop synchronizer, so the datapath is held two ``clk`` cycles later.

.. list-table:: Test modes
   :header-rows: 1

   * - TEST_MODE
     - mode
     - effect
   * - 2'b00
     - functional
     - the mode after reset
   * - 2'b01
     - scan
     - the register port domain is clocked from ``clk`` through the test clock mux, and ``rst_n`` and ``reg_rst_n`` bypass their reset synchronizers. No register access may be made in scan mode.
   * - 2'b10
     - BIST
     - the datapath is held as in reset and BIST_CONTROL can start a run
   * - 2'b11
     - reserved
     - not accepted

BIST_STATUS lives in the ``clk`` domain and is cleared by ``rst_n`` and at the start of every run. It keeps the result of the last finished run through ``tap_trst_n`` and after BIST mode is left. The TAP takes done through a two-flop synchronizer on ``tap_tck`` and captures the other fields only once it has seen done, when they no longer change. The register therefore captures 0 before the first run, while a run is under way, and after a run that was abandoned by leaving BIST mode. When several macros fail on the same cycle, the lowest index is reported as the first. The first failing address of a weight bank lies between 0 and 63.

A start request crosses into the ``clk`` domain as a toggle and starts the run within four ``clk`` cycles of Update-DR. A start during a run begins the run again from its first element. A start outside BIST mode is ignored, also when BIST mode is set later.

.. list-table:: Macro index
   :header-rows: 1

   * - index
     - macro
     - words x bits
     - instance
   * - 0
     - input rows
     - 256 x 32
     - ``u_input_buffer``
   * - 1 to 6
     - feature rows of D0, I0, D1, I1, F0 and F1
     - 256 x 64
     - ``u_feature_buffer_0`` to ``u_feature_buffer_5``
   * - 7 to 9
     - weight banks 0 to 2
     - 64 x 256
     - ``u_weight_store.g_bank[0]`` to ``u_weight_store.g_bank[2]``

The macro itself is ``u_collar.g_sram.u_sram.u_macro`` below each instance.

Procedures
~~~~~~~~~~

The steps below start from Run-Test/Idle. An instruction scan takes ``tap_tms`` 1, 1, 0, 0 to reach Shift-IR, shifts the code bit 0 first with ``tap_tms`` high on the last bit, and returns with 1, 0. A data scan takes 1, 0, 0 to reach Shift-DR, shifts in the same way and returns with 1, 0. ``tap_tms`` must not stay high for five ``tap_tck`` cycles while a test mode is in use, because Test-Logic-Reset clears it.

.. list-table:: Entering scan mode
   :header-rows: 1

   * - step
     - action
     - shifted in
     - shifted out
   * - 1
     - assert ``tap_trst_n``, or hold ``tap_tms`` high for five ``tap_tck`` cycles, then take ``tap_tms`` low
     -
     -
   * - 2
     - instruction scan TEST_MODE
     - 0x2
     - 0x1
   * - 3
     - data scan, scan mode from Update-DR on
     - 2'b01
     - current mode, 2'b00
   * - 4
     - hold ``tap_tms`` low or stop ``tap_tck``, then shift with ``scan_en`` high and capture with it low, on ``clk``
     -
     -
   * - 5
     - data scan, functional mode from Update-DR on
     - 2'b00
     - 2'b01
   * - 6
     - assert ``rst_n`` and ``reg_rst_n``, since the chains leave every register with shifted data
     -
     -

.. list-table:: Running the memory BIST
   :header-rows: 1

   * - step
     - action
     - shifted in
     - shifted out
   * - 1
     - instruction scan TEST_MODE, then data scan, BIST mode from Update-DR on
     - 0x2, then 2'b10
     - 0x1, then current mode
   * - 2
     - instruction scan BIST_CONTROL, then data scan, the run starts
     - 0x3, then 1
     - 0x1, then 0
   * - 3
     - instruction scan BIST_STATUS
     - 0x4
     - 0x1
   * - 4
     - data scans of 24 bits until done reads 1, for the run length given under Memory BIST
     - any
     - 0 while running, then the result
   * - 5
     - instruction scan TEST_MODE, then data scan, functional mode from Update-DR on
     - 0x2, then 2'b00
     - 0x1, then 2'b10

A finished run that found no fault reads 0x000003.

Memory BIST
-----------

A BIST run tests all ten macros at the ``clk`` rate with March C-: an ascending write of zeros, ascending read-zero write-one, ascending read-one write-zero, descending read-zero write-one, descending read-one write-zero, and a final read of zeros. The sequence runs twice, first with solid words (all zeros or all ones) and then with a checkerboard, in which the odd bits of each word hold the opposite value. The address sweep runs from 0 to 255 and the 64-word banks take part for addresses 0 to 63. A run takes 5,127 ``clk`` cycles, so the host should wait at least 6 us of ``clk`` before it reads BIST_STATUS, and it can poll done.

While BIST mode is set the datapath is held as in reset and ``s_axis_tready`` and ``m_axis_tvalid`` stay low, and the register file keeps its values and still answers. Leaving BIST mode restarts the datapath as after a core reset, waiting for a frame start if CONTROL.enable is set. A run leaves every word holding the checkerboard with its even bits 0 (0xAAAA_AAAA in each 32 bits), so weights must be loaded again before the next frame.

BIST procedure through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tester runs the BIST with five TAP accesses, each from Run-Test/Idle back to it. ``clk`` must run at the BIST rate throughout, since the test and its status logic are clocked by it.

.. list-table::
   :header-rows: 1

   * - step
     - instruction
     - data register scan
     - result
   * - 1
     - TEST_MODE (0x2)
     - 2 bits, shift in 2'b10
     - BIST mode from Update-DR, and the previous mode is captured
   * - 2
     - BIST_CONTROL (0x3)
     - 1 bit, shift in 1
     - the run starts at Update-DR, and 0 is captured
   * - 3
     - BIST_STATUS (0x4)
     - 1 bit, repeated until it shifts out 1
     - done
   * - 4
     - BIST_STATUS (0x4)
     - 24 bits
     - the status, static until the next start or reset
   * - 5
     - TEST_MODE (0x2)
     - 2 bits, shift in 2'b00
     - functional mode, and 2'b10 is captured

A one-bit scan of BIST_STATUS reads done alone, so a poll costs six ``tap_tck`` cycles. Done is set 5,127 ``clk`` cycles after the Update-DR of step 2, which is 4.27 us at 1.2 GHz and 5.13 us at 1.0 GHz, and a capture of BIST_STATUS sees it from the third rising edge of ``tap_tck`` after that, behind the TAP's two-flop synchronizer. A tester that does not poll can read the status 6 us after step 2.

The BIST TAP simulation (``tests/bist``) drives only the TAP pins, ``clk`` and the resets. On the routed netlist of sign-off run 16 (``make signoff`` on commit b462beb, runs/, record 16) all six of its runs passed and read these statuses:

.. list-table::
   :header-rows: 1

   * - run
     - fault planted in the SRAM models
     - BIST_STATUS
   * - ``good``
     - none
     - 0x000003, done and pass
   * - ``stuck_at``
     - every 256x64 macro, bit 5 of word 17 reads 1
     - 0x1111F9, macros 1 to 6 fail, first macro 1, address 17
   * - ``transition_rise``
     - weight bank 1, bit 12 of word 29 cannot rise
     - 0x1D8401, first macro 8, address 29
   * - ``transition_fall``
     - feature buffer 5, bit 3 of word 42 cannot fall
     - 0x2A6101, first macro 6, address 42
   * - ``address_coupling``
     - the 256x32 macro, a rise of word 58 bit 7 forces word 23 bit 7 to 1
     - 0x170005, first macro 0, address 23
   * - ``word_coupling``
     - weight bank 2, a rise of bit 10 of word 37 forces bit 11 to 1
     - 0x259801, first macro 9, address 37

The excerpt below is the ``word_coupling`` run on that routed netlist. Times are simulated time from the start of the resets.

::

    2.088 us  DR TEST_MODE in 10 out 00
    2.288 us  IR 3 BIST_CONTROL
    2.408 us  DR BIST_CONTROL in 1, start at clk cycle 2387
    2.608 us  IR 4 BIST_STATUS
    7.648 us  DR BIST_STATUS polled 42 times, done seen between clk cycles 5060 and 5180 after the start
    8.228 us  DR BIST_STATUS out 259801 (done, fail flags 1000000000, first macro 9, first address 37)
    8.808 us  DR BIST_STATUS out 259801 (done, fail flags 1000000000, first macro 9, first address 37)
    9.008 us  IR 2 TEST_MODE
    9.148 us  DR TEST_MODE in 00 out 10

Scan
----

In scan mode (TEST_MODE = 2'b01) every register outside the TAP and the reset synchronizers is on one of 16 chains, ``scan_in[k]`` to ``scan_out[k]``, and the register port domain is clocked from ``clk`` through the test clock mux. ``scan_en`` high shifts the chains at up to 100 MHz, and low captures at the functional rate. Clock gates are opened by ``scan_en``. The chain lengths and order are written by the layout flow, and ``scan_out`` is 0 in the RTL, before the chains are stitched.
