Kobellite-DFU verification
==========================

Kobellite-DFU is verified at its ports by one self-checking testbench, ``tb/kobellite_dfu_tb.sv``, against a bit-exact reference model, ``model/dfu_model.py``. Both were written from the Kobellite-DFU plan and the Kobellite-DFU interface document alone, without reference to the RTL. The testbench checks every output beat and every register and TAP read against values that the model has computed in advance, so it runs in Verilator with no link to Python.

Reference model
---------------

The model computes the network over a whole frame with zero padding at the image edges, and again stripe by stripe from the input beats, with the masks of the plan (Network, Padding). It covers the input lanes, the eight layers with their weight-word lane assignment, the requantization with its clamps and the head's flags, the stripe format of the input beats (``tlast``, ``tuser`` and padding columns), the order and markers of the output beats, and the register map with its reset values and refusals.

Its self-test (``python3 model/dfu_model.py``) checks hand-worked values of the arithmetic and the input lanes, a single-weight path from the photon count to both head outputs, the accumulators of every layer against a word-by-word and lane-by-lane sum, the register map, and the equality of stripe-wise and whole-frame outputs for five frame sizes. That last check fails when the image mask is left out of the stripe path, so it is sensitive to the padding rule.

Cases
-----

``model/make_cases.py`` writes the testbench's cases into ``tests/cases``, where a README gives the file formats and the command. Each case is a frame with a smooth intensity image and 3 to 6% of pixels with a lidar return, random weights, and a bias and scale for every channel calibrated on that frame so that outputs spread over their range. The generator refuses a case in which fewer than 40% of the depths are distinct, more than 40% of the pixels are clamped, or a layer has fewer than 20% of its outputs strictly between 0 and 127.

Testbench
---------

The testbench instantiates ``kobellite_dfu`` as ``dut``. It drives ``clk`` at the period given by ``+period_ns`` (1.0 ns by default), ``reg_clk`` at 10 ns and ``tap_tck`` at 20 ns, each with its own phase offset. ``tap_tck`` can be stopped. The chip's own TAP is modelled as a one-bit stage that takes BYPASS, placed between the testbench's TDI and ``tap_tdi``, so every TAP access goes through a two-device chain.

These checks are active in every run, from the moment that the resets have been asserted:

* every output beat (data, ``tlast`` and ``tuser``) against the model, and no output beat where none is expected
* output beats held stable while ``m_axis_tready`` is low
* ``s_axis_tready`` and ``m_axis_tvalid`` low while ``rst_n`` is asserted, and ``reg_ack`` low while ``reg_rst_n`` is asserted
* ``reg_rdata`` still from the ``reg_clk`` edge two before the one that raises ``reg_ack`` until ``reg_ack`` falls, and ``reg_err`` changing only in the time step in which ``reg_ack`` changes
* no input beat accepted while the load window is open or the block is in BIST mode
* ``tap_tdo`` changing only while ``tap_tck`` is low, at 0 outside Shift-IR and Shift-DR, and the instruction register capturing 0b0001
* a time limit on every wait and a watchdog on the whole run

The response hold check stands for the 10 ns exception from ``clk`` to ``reg_rdata`` and ``reg_err`` in the constraints. It notes the time of every change of ``reg_rdata`` and of the last three rising edges of ``reg_clk``, and judges each rise of ``reg_ack``. Because ``reg_err`` leaves the block through a gate with ``reg_ack``, a change of the error register before ``reg_ack`` rises cannot be seen at the port, and the register port's response load assertion covers it (see RTL assertions). The check was seen to fail on two copies of the RTL. One with a single acknowledge synchronizer stage fails the tap and reset_regport runs at their first access with new read data (the tap run: "reg_rdata changed at 5571.870 ns, not before the reg_clk edge at 5567.910 ns two before reg_ack rose"). One with ``reg_err`` not gated by ``reg_ack`` fails ``load_window``, whose refused writes set the error register ("reg_err changed to 1 while reg_ack stayed 0").

Register accesses follow the four-phase handshake and never assume its length. The testbench drives the register port 1 ns after the rising edge of ``reg_clk`` and the TAP 1 ns after the falling edge of ``tap_tck``, so no input changes at an edge that the block's registers sample. A run prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 24 16

   * - run
     - what it does
     - specification
     - review finding
   * - ``+test=workload``
     - Loads all weights and parameters, streams a 250 x 2 frame in three stripes (the last one 14 columns wide) at full rate and measures the pixel slot.
     - plan: Network, Arithmetic, Schedule; interface: Output stream, Throughput
     - 1, 2, 4
   * - ``+test=frame``
     - A 200 x 4 frame in two stripes (the second one 82 columns wide) with depth shift 3. One channel reaches the 24-bit clamp on about half of its sums, one has the lowest bias, and two use shifts 0 and 31. Three beats carry wrong markers, which must set STATUS.framing_error and still be used as pixels. The flag is then cleared by writing 1.
     - plan: Padding, Arithmetic; interface: Frames and stripes, Operating states
     - 4, 5, 15, 16
   * - ``+test=backpressure +seed=1`` and ``+seed=2``
     - Two 100 x 3 frames back to back. Before 12% of the input beats a gap of up to 400 cycles is inserted, ``m_axis_tready`` is high in 60% of the cycles, and 4% of the output beats are followed by a stall of up to 1,500 cycles, long enough to stop the block.
     - interface: Output stream, Requests that meet
     -
   * - ``+test=reset_core``
     - Power-up with random beats already offered, frame starts included, and then enabled without a frame start: nothing may be processed. ``rst_n`` in mid-frame with a read under way, a read in the first ``reg_clk`` cycle after ``rst_n``, a CONTROL write and a GEOMETRY write under way across ``rst_n``, and a CONTROL write that the core has answered before a 4.6 ns ``rst_n`` pulse that ends while the request is still crossing back, which must not be carried out again. A frame after the reset must match the model with the weights and parameters loaded before it.
     - interface: Operating states, Resets
     - 11, 12, 14
   * - ``+test=reset_regport``
     - ``reg_rst_n`` during a read and during a write in mid-frame, each followed by an access in the first ``reg_clk`` cycle. Six writes cut by ``reg_rst_n`` at different points must land whole or not at all. The frame and the register file are not disturbed.
     - interface: Resets
     - 11, 12
   * - ``+test=load_window``
     - The register map from reset: reset values, unmapped addresses, read-only registers, unused bits, zero width or height and weight indexes of 192 or more. Writes of every kind of window register with the window closed are refused and have no effect, and every BIAS and SCALE entry reads back as loaded. A load requested during a frame leaves that frame with the old settings, holds the next frame while the window is open, and applies the new geometry, depth shift, weights and parameters to it. CONTROL.enable cleared during a frame, and load request with enable.
     - interface: Register port, Load window, Requests that meet
     - 10, 17
   * - ``+test=tap``
     - IDCODE from the first TCK edge after power-up, BYPASS for its own code and three codes without a register, TEST_MODE written and read back (BIST and scan), Test-Logic-Reset by TMS, ``tap_trst_n`` with TCK stopped followed by a chained access from the first TCK edge, and ``tap_trst_n`` released just before a TCK edge. The effect of the test mode is seen at ``s_axis_tready``. Then scans that pause: TEST_MODE is selected by an instruction scan that waits six TCK cycles in Pause-IR after two bits and again before Update-IR, and BIST mode is written by a data scan that pauses the same way. ``s_axis_tready`` must stay high for 300 ``clk`` cycles in Pause-DR with the whole value shifted in and fall after Update-DR, and a plain scan must then find TEST_MODE still selected and reading 2'b10. An IDCODE read that waits nine TCK cycles in Pause-DR after 13 of its 32 bits must come out whole. A data scan and an instruction scan that leave Capture-DR and Capture-IR with TMS high shift nothing: TEST_MODE must keep 2'b10, and the instruction must become the captured 0b0001, IDCODE. The testbench's model of the controller must have passed through all 16 states by the end.
     - interface: Test access port, Resets
     - 9
   * - ``+test=bist``
     - A BIST run through the TAP on all ten macros. BIST_STATUS reads 0 before any run, after a start outside BIST mode and 2,400 cycles into a run, and 0x000003 once done, no later than 4,000 cycles after the start. A WEIGHT_INDEX write during the run completes without ``reg_err`` and does not disturb the run. The datapath is held in BIST mode and restarts after it, and ``tap_trst_n`` abandons a second run.
     - interface: Memory BIST, Test access port, Requests that meet
     -
   * - ``+test=bist_fault +sram_fault=256x64``, ``=64x256``, ``=256x32``
     - As ``bist``, with the SRAM models' injected fault (bit 5 of word 17 reads 1 in every macro of the type). The expected status follows from the macro index table: 0x1111F9, 0x117E01 and 0x110005.
     - interface: Memory BIST
     -

The paused scans of the tap run were seen to fail on three RTL copies of the TAP. A Pause-DR that shifts leaves BIST mode unwritten ("BIST mode written by a paused scan: s_axis_tready is 1"), a Pause-DR that acts as Update-DR applies the mode early ("test mode applied in Pause-DR, before Update-DR"), and an Exit2-IR that returns to Pause-IR with TMS low puts the controller out of step with the chain. Copies in which Capture-DR or Capture-IR goes straight to Update with TMS high fail on the scans without shift ("TEST_MODE after a data scan without shift read 00, expected 10", and an IDCODE read of 0). A testbench copy without the paused scans fails on the state record, with Pause-DR, Exit2-DR, Pause-IR and Exit2-IR never reached.

The twelve runs take 15 to 25 seconds together in Verilator on the RTL, depending on the machine's load. All of them also pass from random and all-ones initial states (Verilator's ``--x-initial unique``).

RTL assertions
--------------

The RTL holds immediate assertions in clocked blocks, guarded by reset, which every run evaluates in Verilator and synthesis drops. Two of them cover properties that the testbench cannot see at the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - module
     - assertion
     - seen to fail
   * - ``dfu_sequencer``
     - A slot never starts within 120 cycles of the one before, and once 120 cycles have passed the next starts in the first cycle in which a frame is running and not ending and nothing stalls. A stall is a next slot that needs a pixel which the input stage does not hold yet, or that emits a beat while the output buffer is full. Consecutive slots are therefore exactly 120 cycles apart while nothing stalls. A counter of cycles since the last slot start, read only by the assertions, measures the distance.
     - RTL copies with the step counter's last and idle steps moved up or down by one (slots of 121 and 119 cycles) stop the frame run at the first slot boundary, 92.96 us into it. The assertion that this one replaced, that the step counter is idle when a slot starts, was implied by the start condition and never failed: with 121-cycle slots the run ended with 798 output mismatches and no failed assertion.
   * - ``dfu_regport``
     - At every load of the response registers, the acknowledge level, both stages of its synchronizer and the ``reg_clk`` acknowledge register are all 0. ``reg_ack`` then rises on the third ``reg_clk`` edge after the load at the earliest, as the exception from ``clk`` to ``reg_rdata`` and ``reg_err`` requires. The assertion sits in the load branch, so it follows any change of the load condition.
     - An RTL copy that also loads the response registers while the acknowledge level is high stops the tap and reset_regport runs at their first register access.

Synthesis of the RTL with both assertions gives 36,210 cells and a netlist identical to that of the frozen RTL of commit 8eb9919.

Frame rate figure
-----------------

The workload run takes the pixel slot from the stripe period, which is the number of ``clk`` cycles between the first output beats of successive stripes divided by the stripe's 128 h + 651 slots, so it includes the flush slots. It checks that the slot is at most 120.5 cycles and that no stripe's input starts before the outputs of the stripe before it have left, and prints two figures:

* ``FIGURE slot_cycles``, the measured slot in cycles
* ``FIGURE frame_rate_fps`` = 1e9 / (T x slot x 6 x 62,091) for a clock period of T ns, the rate of a 640 x 480 frame in six stripes, which sign-off records as ``bench_frame_rate_fps``

On the RTL the slot is 120.00 cycles and the rate 22.37 frames a second at 1.0 GHz.

Running
-------

Sign-off builds and runs the testbench with ``signoff run signoff/kobellite_dfu.toml --only design,bench``, taking the runs from ``design.json``. By hand, from the project root::

    python3 model/dfu_model.py
    python3 model/make_cases.py
    verilator --binary --timing -Wno-fatal --top-module kobellite_dfu_tb -Mdir build/bench \
        tb/kobellite_dfu_tb.sv rtl/*.v sim/*.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
    build/bench/Vkobellite_dfu_tb +test=workload +period_ns=1.0

The kit's cell models are needed only for the clock gate and the test clock multiplexer, which the RTL instantiates from the kit.

Coverage
--------

Sign-off measures line and branch coverage of the RTL over the twelve runs (``signoff run signoff/kobellite_dfu.toml --only coverage``), and the landing checks run it. In sign-off run 12 (runs/, record 12), on the RTL of commit 8eb9919 with the testbench of commit 308a9bd, lines were 99.61% (760 of 763) and branches 96.36% (371 of 385), against a bar of 90% for each. Nothing is excluded. All that no run reached lay in the TAP controller's state decoder: the Pause-DR, Exit2-DR, Pause-IR and Exit2-IR states, the branches that lead to them, and the exits from Capture-DR and Capture-IR with TMS high. The tap run has passed through all of them since commit 3a48618, and ``signoff run signoff/kobellite_dfu.toml --only design,bench,coverage`` on that commit gave lines of 100% (773 of 773) and branches of 100% (391 of 391). That run is not one of the numbered sign-off runs in runs/.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic and runs the twelve runs on each (``signoff run signoff/kobellite_dfu.toml --only mutants``); the landing checks run it. Its baseline, the mutant build with no mutant on, failed until commit 8eb9919: the build's Verilog of the head operand's byte store was read by the simulator as a store into byte 0 (runs/, record 11). In sign-off run 12 (runs/, record 12), the check caught 26 of 30 over all modules (86.7%, at least 85%; one more was proved equivalent and replaced) and 18 of 20 in control logic (90%, at least 70%). The register port's repeat of an answered access was a survivor until ``reset_core`` gained its answered-write case.

The six survivors, each read in the RTL; none is proved equivalent, and each stays listed:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run catches it
   * - 1, a feature buffer's functional enable held at 1
     - The macro then reads at every cycle. Writes still follow the write strobe, and the extra reads are at the address of the last planned access, so the word that the window samples after a planned read is the same.
   * - 3, BIST ``draining`` set during a paired element
     - ``draining`` is read only through ``running | draining``, which is already 1, and through the drain count, which stays 0 while ``running`` is 1.
   * - 11, a 256x64 macro's clock gate held open
     - The macro does nothing on an edge with its chip enable low; only power changes.
   * - 21, the 256x32 macro's clock gate not held open in reset
     - The collar clears the chip enable in reset, and the models do nothing on an edge with it low, whether or not the edge arrives.
   * - 91 (control), the line position not reset
     - The line buffer is addressed relative to the line position, rows m - 256 and m - 128 of position m, and the top rows of a stripe are masked, so any starting position gives the same outputs.
   * - 102 (control), the head operand loaded at every step but F0's first
     - The F2 results of a slot arrive after its head step, so between F0's first step and the head step ``f2_result`` holds the slot before's results either way.

Limits
------

The testbench sees only the ports, so the following are not checked by it:

* The result queues and the slot schedule inside the block. The no-overflow proof and the slot length rest on the RTL's own assertions (see RTL assertions), and the testbench sees only the outputs and the measured slot. The assertions do not exist in the netlists, so sign-off's runs on them have only the port checks.
* Register accesses in scan mode, where the register port runs on ``clk``. The response hold check counts ``reg_clk`` edges, and no run makes an access in scan mode.
* Scan shift and capture. The chains are stitched by the layout flow, so the RTL's ``scan_out`` carries nothing to compare, and the scan mode is only written and read back.
* A TEST_MODE write of 2'b11, which the interface document gives as ignored, and BIST_STATUS after a run that ``tap_trst_n`` abandoned, which it gives as 0. No run writes the one or reads the other.
* FRAME_COUNT wrapping, which needs 65,536 frames, and frames taller than 4 rows. The 640 x 480 rate is computed from the measured slot.
* A core reset that meets a register read after the core has served it and before ``reg_ack`` rises. The write case is in ``reset_core``; the read case rests on the same acknowledge level.
* The memory BIST with faults other than the SRAM models' one stuck bit. Elements of March C- after the first read are checked only by the passing run and by the bounds on its length.
* The rounding addition of the requantizer at its very top. With a sum near the 24-bit clamp, a multiplier near 65,535 and a shift of 24 or more, p + 2^(shift - 1) no longer fits in 40 bits, and the plan does not give the width of that addition. Only the head could show the difference, and the cases keep clear of it.
* The six surviving mutants listed under Mutants.
