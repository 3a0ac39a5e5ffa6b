Kobellite-DFU verification
==========================

Kobellite-DFU is verified at its ports by one self-checking testbench, ``tb/kobellite_dfu_tb.sv``, against a bit-exact reference model, ``model/dfu_model.py``. Both were written from the Kobellite-DFU plan and the Kobellite-DFU interface document alone, without reference to the RTL. The testbench checks every output beat and every register and TAP read against values that the model has computed in advance, so it runs in Verilator with no link to Python.

Reference model
---------------

The model computes the network over a whole frame with zero padding at the image edges, and again stripe by stripe from the input beats, with the masks of the plan (Network, Padding). It covers the input lanes, the eight layers with their weight-word lane assignment, the requantization with its clamps and the head's flags, the stripe format of the input beats (``tlast``, ``tuser`` and padding columns), the order and markers of the output beats, and the register map with its reset values and refusals.

Its self-test (``python3 model/dfu_model.py``) checks hand-worked values of the arithmetic and the input lanes, a single-weight path from the photon count to both head outputs, the accumulators of every layer against a word-by-word and lane-by-lane sum, the register map, and the equality of stripe-wise and whole-frame outputs for five frame sizes. That last check fails when the image mask is left out of the stripe path, so it is sensitive to the padding rule.

Cases
-----

``model/make_cases.py`` writes the testbench's cases into ``tests/cases``, where a README gives the file formats and the command. Each case is a frame with a smooth intensity image stretched over the range 0 to 255 and 3 to 6% of pixels with a lidar return, random weights, and a bias and scale for every channel calibrated on that frame so that outputs spread over their range. The generator refuses a case in which fewer than 40% of the depths among the first 4,096 pixels are distinct, more than 40% of the pixels are clamped, or a layer has fewer than 20% of its outputs strictly between 0 and 127. With ``--full-frame`` it writes only the 640 x 480 case of the full-frame run, into the build folder, because that case is about 7 MB.

Testbench
---------

The testbench instantiates ``kobellite_dfu`` as ``dut``. It drives ``clk`` at the period given by ``+period_ns`` (1.0 ns by default, and 0.833 ns in the 1.2 GHz grade's configuration), ``reg_clk`` at 10 ns and ``tap_tck`` at 20 ns, each with its own phase offset. ``tap_tck`` can be stopped. The chip's own TAP is modelled as a one-bit stage that takes BYPASS, placed between the testbench's TDI and ``tap_tdi``, so every TAP access goes through a two-device chain.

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
     - Loads all weights and parameters, streams a 118 x 12 frame in one stripe at full rate, measures the pixel slot and prints the steady window for power.
     - plan: Network, Arithmetic, Schedule; interface: Output stream, Throughput
     - 1, 2, 4
   * - ``+test=frame``
     - A 640 x 11 frame in all six stripes (the last one 50 columns wide) with depth shift 3, so that row 5 is clear of the padding at every level. One channel reaches the 24-bit clamp on about 60% of its sums, one has the lowest bias, and two use shifts 0 and 31. Eight returns carry photon counts above 127, so the photon lane saturates. Three beats carry wrong markers, which must set STATUS.framing_error and still be used as pixels. The flag is then cleared by writing 1. The stripe period, flush slots included, must give a slot of at most 120.5 cycles, and no stripe's input may start before the outputs of the stripes before it have left.
     - plan: Padding, Arithmetic; interface: Frames and stripes, Operating states
     - 4, 5, 15, 16
   * - ``+test=backpressure +seed=1`` and ``+seed=2``
     - Two 100 x 3 frames back to back. Before 12% of the input beats a gap of up to 400 cycles is inserted, ``m_axis_tready`` is high in 60% of the cycles, and 4% of the output beats are followed by a stall of up to 1,500 cycles, long enough to stop the block.
     - interface: Output stream, Requests that meet
     -
   * - ``+test=reset_core``
     - Power-up with random beats already offered, frame starts included, and then enabled without a frame start: nothing may be processed. ``rst_n`` in mid-frame with a read under way, a read in the first ``reg_clk`` cycle after ``rst_n``, a CONTROL write and a GEOMETRY write under way across ``rst_n``, and a CONTROL write that the core has answered before a 4.6 ns ``rst_n`` pulse that ends while the request is still crossing back, which must not be carried out again. A frame after the reset must match the model with the weights and parameters loaded before it. Then WEIGHT_INDEX writes of word 118, with word 118 cleared before each, and ``rst_n`` asserted 2 to 6 ``clk`` edges after the request is taken. A write refused after the reset must return no read data, and each write answered without ``reg_err`` is checked by a frame against the model. Then writes to WEIGHT_DATA3 and to BIAS[5], neither of which has a reset, with ``rst_n`` asserted 2 to 6 ``clk`` edges after the request is taken, each read back after the reset: a write refused after the reset must have left the old value, and one answered without ``reg_err`` must have stored the new one. For WEIGHT_INDEX, WEIGHT_DATA3 and BIAS[5] alike, both outcomes must occur.
     - interface: Operating states, Resets
     - 11, 12, 14
   * - ``+test=reset_regport``
     - ``reg_rst_n`` during a read and during a write in mid-frame, each followed by an access in the first ``reg_clk`` cycle. Six writes cut by ``reg_rst_n`` at different points must land whole or not at all. The frame and the register file are not disturbed.
     - interface: Resets
     - 11, 12
   * - ``+test=load_window``
     - The register map from reset: reset values, unmapped addresses, read-only registers, unused bits, zero width or height and weight indexes of 192 or more. Writes of every kind of window register with the window closed are refused and have no effect, and every BIAS and SCALE entry reads back as loaded. A load requested during a frame leaves that frame with the old settings, holds the next frame while the window is open, and applies the new geometry, depth shift, weights and parameters to it. CONTROL.enable cleared during a frame, and load request with enable. A load requested during a frame with the next frame's first beat already offered, which must not be taken at the frame's end or in the window and must start its frame once the window closes. Then a load request against a frame start offered 0 to 5 ``clk`` edges after the request is taken: a start that is taken must leave STATUS with a frame in progress and the window closed, and one that waits must leave the window open and start its frame once the window closes.
     - interface: Register port, Load window, Requests that meet
     - 10, 17
   * - ``+test=tap``
     - IDCODE from the first TCK edge after power-up, BYPASS for its own code and three codes without a register, TEST_MODE written and read back (BIST and scan), Test-Logic-Reset by TMS, ``tap_trst_n`` with TCK stopped followed by a chained access from the first TCK edge, and ``tap_trst_n`` released just before a TCK edge. The effect of the test mode is seen at ``s_axis_tready``. Then scans that pause: TEST_MODE is selected by an instruction scan that waits six TCK cycles in Pause-IR after two bits and again before Update-IR, and BIST mode is written by a data scan that pauses the same way. ``s_axis_tready`` must stay high for 300 ``clk`` cycles in Pause-DR with the whole value shifted in and fall after Update-DR, and a plain scan must then find TEST_MODE still selected and reading 2'b10. An IDCODE read that waits nine TCK cycles in Pause-DR after 13 of its 32 bits must come out whole. A data scan and an instruction scan that leave Capture-DR and Capture-IR with TMS high shift nothing: TEST_MODE must keep 2'b10, and the instruction must become the captured 0b0001, IDCODE. A TEST_MODE update with 2'b11 in the functional, scan and BIST modes must keep the mode, as the next scan's Capture-DR reads it, and ``s_axis_tready`` must not change in the 300 ``clk`` cycles after it. A finished BIST run must leave BIST_STATUS at 0x000003 after BIST mode is left and after ``tap_trst_n``. A run abandoned by leaving BIST mode 2,000 cycles after its start must leave it at 0, also 7,000 cycles after the start. The testbench's model of the controller must have passed through all 16 states by the end.
     - interface: Test access port, Resets
     - 9
   * - ``+test=bist``
     - A BIST run through the TAP on all ten macros, with the solid and the checkerboard pass. BIST_STATUS reads 0 before any run, after a start outside BIST mode and 5,000 cycles into a run, and 0x000003 once done, no later than 7,000 cycles after the start. A WEIGHT_INDEX write during the run completes without ``reg_err`` and does not disturb the run. The datapath is held in BIST mode and restarts after it, and ``tap_trst_n`` abandons a second run, after which BIST_STATUS reads 0.
     - plan: Memory test; interface: Memory BIST, Test access port, Requests that meet
     -
   * - ``+test=bist_fault`` with ``+sram_fault=256x64 +sram_fault_class=word_coupling +sram_fault_macro=u_feature_buffer_3``, ``+sram_fault=64x256 +sram_fault_class=address_coupling`` and ``+sram_fault=256x32 +sram_fault_class=transition_rise``
     - As ``bist``, with a fault planted in the SRAM models (see Memory faults). BIST_STATUS must read exactly 0x254041, 0x177E01 and 0x1D0005, which name the macro and the first failing address.
     - plan: Memory test; interface: Memory BIST
     - 18

The paused scans of the tap run were seen to fail on three RTL copies of the TAP. A Pause-DR that shifts leaves BIST mode unwritten ("BIST mode written by a paused scan: s_axis_tready is 1"), a Pause-DR that acts as Update-DR applies the mode early ("test mode applied in Pause-DR, before Update-DR"), and an Exit2-IR that returns to Pause-IR with TMS low puts the controller out of step with the chain. Copies in which Capture-DR or Capture-IR goes straight to Update with TMS high fail on the scans without shift ("TEST_MODE after a data scan without shift read 00, expected 10", and an IDCODE read of 0). A testbench copy without the paused scans fails on the state record, with Pause-DR, Exit2-DR, Pause-IR and Exit2-IR never reached.

The reserved updates and the BIST_STATUS reads of the tap run were seen to fail on four RTL copies. A TAP that takes 2'b11 stops on its own assertion, and without the assertion the run reports the update in every mode ("reserved update in functional mode: s_axis_tready left 1 in 300 of 300 cycles", "test mode after a reserved update in BIST mode read 11, expected 10"). A TAP that turns 2'b11 into 2'b00 fails in scan mode ("test mode after a reserved update in scan mode read 00, expected 01") and takes input beats in BIST mode. A BIST controller that does not clear the status at a start stops on its own assertion, and without the assertions the tap run reads 000003 after the abandoned run and the bist run after its ``tap_trst_n`` abandon. One that clears the status on leaving BIST mode fails the tap run ("BIST_STATUS after BIST mode was left read 000000, expected 000003"). The runs before these checks passed on the second and fourth copies, and on the netlists, which have no assertions, they would have passed on all four.

The twelve runs take 3.63 M ``clk`` cycles together, of which ``frame`` takes 1.58 M and ``workload`` 0.36 M. In sign-off's bench check with two jobs on a loaded machine they took 48 seconds of Verilator time, against 32 seconds for the runs of commit a2464e8 (2.49 M cycles) measured just before, and the time scales with the cycles. The reserved updates and BIST_STATUS reads of commit 3db930f raise the tap run from 18 us to 40 us of simulated time and each BIST run by about 1 us, so the runs take about 3.66 M cycles. In sign-off's bench check on two cores (``signoff run signoff/kobellite_dfu.toml --only design,bench,coverage``) the tap run took 0.49 s in place of 0.21 s. The twelve runs took 37.8 s on that commit and 44.4 s on the commit before, measured just before it on the same cores, so the difference between the totals comes from the machine's load. The tap and bist runs of that commit also pass on the routed netlist of release 1.0, from a random start and from all ones, built as sign-off's netlist runs build it. There the tap run takes 5.5 to 8.4 s, so each netlist and start adds about 3 s to sign-off's netlist runs. All runs also pass from random and all-ones initial states (Verilator's ``--x-initial unique``).

Memory faults
-------------

The SRAM models in ``sim/`` plant one fault class at a fixed place. ``+sram_fault=TYPE`` (256x32, 256x64 or 64x256) selects the macro type, ``+sram_fault_class`` the class (``stuck_at`` if it is not given), and ``+sram_fault_macro=NAME`` narrows the fault to the one macro whose hierarchical path holds the scope NAME, such as ``u_feature_buffer_3`` or ``g_bank[1]``. The models compare NAME with their own path, so the same options serve the RTL and the netlists. Without ``+sram_fault_macro`` every macro of the type has the fault.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - class
     - where planted
     - first caught by
     - expected BIST_STATUS
   * - ``stuck_at``
     - bit 5 of word 17 reads 1
     - M1 (read 0), solid pass
     - 0x1111F9 with all six 256x64 macros (BIST TAP simulation)
   * - ``transition_rise``
     - bit 12 of word 29 cannot go from 0 to 1
     - M2 (read 1), solid pass
     - 0x1D0005 in the 256x32 macro (``bist_fault``), 0x1D8401 in weight bank 1 (BIST TAP simulation)
   * - ``transition_fall``
     - bit 3 of word 42 cannot go from 1 to 0
     - M3 (read 0, descending) after M2's write of 0, solid pass, or M1 if the cell starts at 1
     - 0x2A6101 in feature buffer 5 (BIST TAP simulation)
   * - ``address_coupling``
     - a rise of bit 7 of word 58 forces bit 7 of word 23 to 1
     - M3 (read 0, descending), solid pass
     - 0x177E01 in all three weight banks (``bist_fault``), 0x170005 in the 256x32 macro (BIST TAP simulation)
   * - ``word_coupling``
     - a rise of bit 10 of word 37 forces bit 11 of the same word to 1
     - M2 (read 1), checkerboard pass
     - 0x254041 in feature buffer 3 (``bist_fault``), 0x259801 in weight bank 2 (BIST TAP simulation)

The elements are those of the plan (Memory test). The address coupling fault is placed so that only a descending element sees it. M0 writes 0 and makes no rise. M1 and M2 ascend, so they visit the victim (word 23) before the aggressor (word 58). M1 writes the victim 1 before the aggressor's rise forces 1 into it, and M2 reads that 1 and writes 0 before the aggressor falls, which forces nothing. M3 descends, so the aggressor rises first and the victim then reads 1 where 0 is expected.

The intra-word fault couples adjacent bits and forces the value that a solid write puts into the victim, so the solid pass misses it. In the checkerboard pass M1 writes bit 10 with 1 and bit 11 with 0, the rise forces bit 11 to 1, and M2 reads it. On the RTL without the checkerboard pass (commit a2464e8) the ``word_coupling`` run of ``bist_fault`` read 0x000003 and failed.

A fault that starts from an unknown or random cell, as in sign-off's netlist runs, is caught at the same address. Only the falling transition fault can be caught by a different element (M1 instead of M3), which leaves the status the same.

The BIST TAP simulation (``tests/bist``) runs one fault of each class, and a run without a fault, through the TAP pins alone on the RTL and on the routed netlist.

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

Workload figures
----------------

The workload run takes the pixel slot from its first and last output beats. In a stripe of width w and height h these are positions 5 and 128 (h - 1) + w + 4, so the slot is the number of ``clk`` cycles between them divided by 128 (h - 1) + w - 1. The run checks that the slot is at most 120.5 cycles and prints these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``slot_cycles``
     - the measured slot in cycles
   * - ``frame_rate_fps``
     - 1e9 / (T x slot x 6 x 62,091) for a clock period of T ns, the rate of a 640 x 480 frame in six stripes, which sign-off records as ``bench_frame_rate_fps``
   * - ``sustained_from_ns``, ``sustained_to_ns``
     - the steady window below, in simulation time, over which sign-off takes power and static IR drop

On the RTL the slot is 120.00 cycles and the rate 22.37 frames a second at 1.0 GHz (sign-off's bench check on commit 8003c24). The flush slots are not between those two beats, so the ``frame`` run checks them through the stripe period, and the full-frame run below measures the whole frame.

Steady window
~~~~~~~~~~~~~

Power and drop are judged while the block streams as it does through most of a 480-row stripe. In that state every level computes inside the image rows and reads no padding row, and there are neither flush slots nor register accesses. In slot n, level k computes position n - 130 k, in row (n - 130 k) div 128, and its 3x3 window reads that row and the rows above and below it. The deepest level is the binding one at the top, because level 5 reaches row 1 in slot 5 x 130 + 128 = 778. At the bottom the flush slots begin after slot 128 h - 1, and in slot 128 h - 1 level 1 computes row h - 2, which reads row h - 1 and no padding. The head computes position n - 651 in every slot from 651 on, so all layers are busy from slot 778.

The window therefore opens when input beat 778 is accepted and closes when the last input beat, 128 h - 1, is accepted. For the 118 x 12 workload frame that is slots 778 to 1,534, which is 757 slots or 90,840 cycles. The run prints ``FIGURE sustained_from_ns 188803.9`` and ``FIGURE sustained_to_ns 279643.9`` at a 1.0 ns clock, and checks that the window lasts at most 120.5 cycles a slot. The window grows by 128 slots with every further row, and the run takes about 358,000 cycles, against 422,000 for the three-stripe frame of two rows that it replaced. The run fails on a frame that leaves fewer than 500 slots in the window, as it did when it was given the 100 x 3 case in place of its own.

Full frame
----------

The full-frame run (``make full_frame``) streams one whole 640 x 480 frame at the reset geometry through the testbench on the RTL in the simulator. Its load writes the weights, the parameters and the depth shift (7) but no GEOMETRY. The rule generates the case into ``build/checks/full_frame`` with ``model/make_cases.py --full-frame``, raises the bench's beat arrays through its ``BEATS_MAX`` parameter, and names the folder with ``+case_dir``. The run compares all 307,200 output beats with the model, checks the stripe period as the ``frame`` run does, and prints the frame rate measured from the first input beat to the last output beat beside the rate computed from the slot. It takes about 44.7 M cycles, so ``make signoff`` runs it, and neither the landing checks nor sign-off's bench do.

.. list-table:: Full-frame run on the RTL of commit 8eb9919 with the testbench and rule of commit 7b22320
   :header-rows: 1

   * - quantity
     - value
   * - output beats checked against the model
     - 307,200, no errors
   * - slot from the stripe period
     - 120.00 cycles
   * - first input beat to last output beat
     - 44,696,783 cycles
   * - frame rate measured at 1.0 GHz
     - 22.373 frames a second
   * - frame rate from the slot
     - 22.369 frames a second
   * - simulation time on one core
     - 8.5 minutes, 10 minutes with the case generation

The measured rate is slightly higher than the one from the slot because the last stripe's flush slots after its last output beat (73 of them) are not counted. A copy of the case with one expected beat changed (beat 150,000, data 0x00B16E8C in place of 0x00B16E8D) made the run report that beat and end with ``BENCH FAIL``, and ``make full_frame`` failed.

Running
-------

Sign-off builds and runs the testbench with ``signoff run signoff/kobellite_dfu.toml --only design,bench``, taking the runs from ``design.json``. ``make full_frame`` runs the full frame. By hand, from the project root::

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

Sign-off measures line and branch coverage of the RTL over the twelve runs (``signoff run signoff/kobellite_dfu.toml --only coverage``), and the landing checks run it. In sign-off run 12 (runs/, record 12), on the RTL of commit 8eb9919 with the testbench of commit 308a9bd, lines were 99.61% (760 of 763) and branches 96.36% (371 of 385), against a bar of 90% for each. Nothing is excluded. All that no run reached lay in the TAP controller's state decoder: the Pause-DR, Exit2-DR, Pause-IR and Exit2-IR states, the branches that lead to them, and the exits from Capture-DR and Capture-IR with TMS high. The tap run has passed through all of them since commit 3a48618, and ``signoff run signoff/kobellite_dfu.toml --only design,bench,coverage`` on that commit gave lines of 100% (773 of 773) and branches of 100% (391 of 391). That run is not one of the numbered sign-off runs in runs/. The same run on commit 3db930f, whose RTL equals that of release 1.0, gave 100% of lines (781 of 781) and of branches (392 of 392).

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic and runs the twelve runs on each (``signoff run signoff/kobellite_dfu.toml --only mutants``); the landing checks run it. Its baseline, the mutant build with no mutant on, failed until commit 8eb9919: the build's Verilog of the head operand's byte store was read by the simulator as a store into byte 0 (runs/, record 11). In sign-off run 12 (runs/, record 12), the check caught 26 of 30 over all modules (86.7%, at least 85%; one more was proved equivalent and replaced) and 18 of 20 in control logic (90%, at least 70%). The register port's repeat of an answered access was a survivor until ``reset_core`` gained its answered-write case. With the checkerboard pass of the memory test and the new fault runs (the RTL and testbench of commit 281ac45), the check drew the same mutants and gave the same result and survivors (``signoff run ... --only mutants``, 36 minutes on two cores). With the cases and runs of commit 8003c24 the check again caught 26 of 30 and 18 of 20, with the same six survivors, in 1,610 seconds with two jobs.

The same six mutants survived a run of the mutant check alone on this RTL (``signoff run signoff/kobellite_dfu.toml --only mutants``, on commit a2464e8), which again caught 26 of 30 and 18 of 20. The check takes no account of the proofs below, so these are its scores.

Each survivor was read against the testbench for a port sequence that could show it: output back-pressure, a core reset in mid-frame or between an access and its answer, BIST and TAP sequences, register writes in the load window and ``scan_en``. None was found. Four are proved equivalent to the RTL by ``make mutant_proofs``, and two stay survivors. The Mutant proofs document in ``tests/mutants`` gives the method, scopes and assumptions of each proof.

Mutants 1 and 91 were built again by hand, in copies of the RTL, and a copy of the testbench with one more run was run on them with sequences meant to show the state that each keeps over a reset. Mutant 1 was built in all seven collars. The sequences were a core reset at input beat 600 and at beat 3,000 of the 640 x 11 frame, each followed by the 100 x 3 frame, a core reset just after the first stripe of that frame, a 100 x 3 frame cut by a core reset and followed by the 640 x 11 frame, and, for mutant 91, BIST mode entered in the 640 x 11 frame and left again, which resets the sequencer but not the windows, followed by the 100 x 3 frame. Every output beat matched the model on both copies. The runs failed only where they failed on the RTL as well, on status polls after the 640 x 11 frame, whose wrong markers leave STATUS.framing_error set. The line position is a free-running 8-bit counter, and a stripe row always takes 128 slots whatever the width, so a narrow width after the reset cannot make a kept position overrun. No sequence was found, so none was added to the bench, and both mutants got proofs instead. For mutant 1 the window access part is proved and the reset mask part is open, and the proof for mutant 91 is open (Mutant proofs, Open proofs): the solver has not finished them.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
     - reason
   * - 1, a feature buffer's functional enable held at 1
     - survivor
     - The macro then reads at every cycle at the address of the last planned access, and writes still follow the write strobe. The window samples the read data only in the cycle after a planned read, except in a core reset, when its clock gates are open and it takes the held read data, which then differs. Those columns leave the window within three slots, and the sequencer masks them, because a frame must begin after the reset and layer F2's first rows lie above the image. The first part, that outside a reset a window row takes read data only in the cycle after an access, is proved on the sequencer and a collar (``make mutant_proofs``). The second, that data taken in a reset never reaches the operand select's output, is stated on the sequencer, a window and the operand select, so the MAC array sees the RTL's operands. That proof is open.
   * - 3, BIST ``draining`` set during a paired element
     - proved equivalent
     - ``draining`` is read only through ``running | draining``, which is already 1, and through the drain count, which stays 0 while ``running`` is 1. Proved by the equivalence checker on ``dfu_mbist`` from reset, with no input assumption.
   * - 11, a 256x64 macro's clock gate held open
     - proved equivalent
     - The macro does nothing on an edge with its chip enable low. Proved by the equivalence checker on ``dfu_sram_256x64`` from reset, with the kit's clock gate and a macro stand-in that shows every enabled macro edge and the pins it takes.
   * - 21, the 256x32 macro's clock gate not held open in reset
     - proved equivalent
     - An edge that the gate no longer passes in reset finds the chip enable low. Proved as for mutant 11, on ``dfu_sram_256x32``.
   * - 91 (control), the line position not reset
     - survivor
     - Every buffer address is the line position plus a constant, so after a reset the mutant's buffers are the RTL's turned by a fixed offset for every position written since. Positions from before the reset are read only for rows above the image, which the masks clear, so no output changes. That last step is stated as a proof on the sequencer, one collar with a stand-in that follows one word, a window and the operand select, which is open.
   * - 102 (control), the head operand loaded at every step but F0's first
     - proved equivalent
     - The F2 results of a slot arrive after its head step, and those of the slot before have all arrived by F0's first step. Proved with SymbiYosys on ``dfu_operand_select`` under that timing and the step order, which a second proof shows on the sequencer, MAC array and requantizer from reset. That proof writes the requantizer's gated queue entries as registers with enables, and the equivalence checker shows that copy equal to the RTL.

``make mutant_proofs`` passed on commit ec796ed, whose ``dfu_mbist`` has the checkerboard pass, on four cores in under ten minutes. It passed on commit 9f0269e in 429 s on two cores of a loaded machine, and in 260 s on commit 11bf732 before the requantizer check, which takes 15 s. Most of the time goes to the two SymbiYosys proofs of mutant 102. Each proof was seen to refuse a change that is not equivalent (``make mutant_proofs_bad``). The refusal by the timing proof of mutant 102 needs a counterexample about 120 cycles deep. It took 7 minutes on an idle machine, and under a load of five or more it ran past the 20-minute limit twice, so ``make mutant_proofs_bad`` can then fail on it. With mutant 1's access proof and the two copies that its proofs use (commit bd23ab5), ``make mutant_proofs`` passed in 369 s on two cores beside another proof, and every new proof was seen to refuse its change (``make mutant_equivalence_bad``, ``python3 tests/mutants/prove.py --bad --only 1`` and ``--open --bad``). The whole ``make mutant_proofs_bad`` was not run on that commit. The proofs are not part of the landing checks, which are close to their time limit.

With the clock gates of release 1.4 in the RTL, the SymbiYosys proofs read each gate with the kit cell's function and run in the multiclock mode where a gated register lies in the cone of the proof's checks (Mutant proofs). On commit 4bc35c3, ``make mutant_proofs`` passed in 547 s and ``make mutant_proofs_bad`` refused every change in 822 s, the two side by side on three cores. The head operand proof took 426 s and its refusal 228 s. The timing proof keeps its single-clock model, because the sequencer's gated registers leave its cone once its frame and flow inputs are cut, and took 93 s, its refusal 538 s. In the multiclock mode that refusal had run past the 20-minute limit. The open proofs were only seen to start in the multiclock mode, and their broken copies were not run.

Planted faults
--------------

Sign-off's faults check (``signoff run signoff/kobellite_dfu.toml --only faults``) plants each ``[[fault]]`` of the configuration in a copy of the project and its build. The check or run that the entry names must pass on the clean copy and fail on the planted one. RTL faults are patches. Layout faults are scripts that damage a built file in the copy the way a flow fault would, because a rebuilt layout takes too long for the check. The pin plan's fault is the exception: it patches the pin script, and the copy is built again from the floorplan through placement, which takes about two minutes. Patches and scripts are kept in ``tests/faults/``, and each begins by saying that it is a deliberate test bug. The clock tree and scan chain checks of ``make check_layout`` run one at a time through ``tests/faults/layout_checks.mk``, and every make command marks its built inputs as old (``make -o``), so nothing upstream of the check is rebuilt in the copy.

.. list-table::
   :header-rows: 1
   :widths: 22 36 22 20

   * - fault
     - planted in
     - fails
     - seen failing in
   * - ``weak_clock_branch``
     - routed DEF: the core clock's first branch buffer below the root (``clkbuf_1_0__f_clk``, BUFx16f, in the layout of the two-pass BIST) becomes the hold buffer HB1xp67
     - clock tree check, func mode: insertion 513.5 ps (on run 13's layout, where the script then took the second-level buffer ``clkbuf_2_1_0_clk``, skew 168.2 ps and insertion 408.8 ps)
     - faults check on commits 53054be and ab4abcb
   * - ``swapped_scan_inputs``
     - routed DEF: the input buffers of ``scan_in[0]`` and ``scan_in[1]`` exchanged
     - scan chain check: chains 0 and 1 miss their scan outputs
     - faults check on commit 53054be
   * - ``bypassed_lockup``
     - routed DEF: the first lockup latch of chain 0 (``scan_lockup_0_0``) taken out of the chain, its scan load moved to the net that fed the latch
     - scan chain check: two neighbours on different clock branches with no lockup latch
     - faults check on the layout of sign-off run 20, 12 of 12
   * - ``pin_on_north_edge``
     - placed DEF: ``tap_tdo`` moved to the north edge at the same x
     - floorplan check: pins of the south and north edges
     - faults check on commits 53054be and af6f2cc (with the pins fixed)
   * - ``swapped_stream_bits``
     - pin script: ``s_axis_tdata[4]`` and ``s_axis_tdata[5]`` exchanged, then the floorplan through placement built again
     - floorplan check: the input stream out of bit order along the west edge
     - faults check on commit af6f2cc
   * - ``inverted_scan_hold_buffer``
     - routed netlist: the first hold buffer on a scan connection (``hold3784``, BUFx4) becomes an INVx4
     - scan shift simulation: chain 1 mismatches from that flop on
     - faults check on commit 53054be
   * - ``markers_without_reset``
     - ``dfu_out_stream``: no reset on the output buffer's ``tlast`` and ``tuser`` bits
     - four-state run of the RTL: ``m_axis_tlast`` and ``m_axis_tuser`` unknown in all 400 samples
     - faults check on commit 53054be
   * - ``write_before_window``
     - ``dfu_regs``: window registers written as soon as the load is requested (review case 10)
     - ``load_window``: a GEOMETRY write before the window opens is accepted
     - faults check on commit 53054be
   * - ``requant_half_rate``
     - ``dfu_requant``: the queues are served every other cycle (review case 1)
     - ``workload``: the result queue overflow assertion
     - faults check on commit 53054be
   * - ``trst_needs_tck``
     - ``dfu_tap``: ``tap_trst_n`` clears the test mode only on a TCK edge (review case 9)
     - ``tap``: ``s_axis_tready`` stays low after ``tap_trst_n`` with TCK stopped
     - faults check on commit 53054be
   * - ``stil_cell_renamed``
     - committed STIL view: the middle scan cell of the file (chain 8, cell 0) renamed
     - STIL check: the cell differs from the chain definitions
     - faults check with only the two STIL entries, on commit 5c834aa
   * - ``stil_inversion_flipped``
     - hand-off STIL file: ``ScanInversion`` of chain 3 flipped
     - STIL replay on the routed netlist: 1,453 mismatches at ``scan_out[3]``
     - faults check with only the two STIL entries, on commit 5c834aa

The structural scan chain check passes buffers and inverters alike, so only the scan shift simulation finds the inverted hold buffer. The swapped scan inputs also leave two scan loads without routed wire at their pins, which the scan chain check reports as well. The clock fault is planted in the func mode's check alone, because every mode takes over two minutes.

The faults check took 820 s with two cores on a shared machine. The clock tree check took 226 s on the clean copy and 170 s with the fault, most of it in reading the constraints, and each RTL fault's testbench build with its twelve runs took 160 to 260 s. The other commands took under a minute each. The two STIL faults took 18 s together on one core.

Stall status runs
-----------------

STATUS.output_stall (bit 3) and STATUS.input_late (bit 4) came with ECO 1 in release 1.2, whose testbench change is part of the testbench from release 1.3 on, with the same twelve runs and arguments. The model needs no change, because the register file's bits do not enter the output stream.

The bits are judged from the stream ports. The beat of a slot is taken at the slot's start and the next slot is due 120 cycles later, so a wait of more than 120 cycles inside a frame with ``s_axis_tready`` high and no beat offered must set input_late, and a wait of at most 100 cycles cannot. A beat held on the output port for more than 240 cycles, with two more beats of its row to come, must set output_stall through the two-entry output buffer, and a hold of at most 100 cycles cannot. A wait between the two bounds leaves its bit uncompared, and the run prints which bits it compared.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it adds for bits 3 and 4
   * - ``workload``, ``frame``
     - With neither stream stalled, STATUS reads exactly 0 (``workload``) and 0x4 (``frame``) at the frame end, so no bit is set at frame start, at the six stripe boundaries, in the last flush slot or at frame end. A write of 0x18 leaves framing_error set.
   * - ``backpressure +seed=1``
     - The first frame has placed stalls. An input pause of 150 cycles is absorbed by the beat in the input buffer (STATUS 0x2), and one of 400 cycles sets input_late (0x12). A clear written while a slot waits through a 1,500-cycle pause leaves the bit set. The output is then held for 600 cycles in the flush rows (0x1A), a clear during the hold leaves output_stall set, and once the output flows 0x08 clears only bit 3 and 0x10 only bit 4. The next hold sets output_stall again. The second frame has the random stalls, and its end value is predicted from the port waits.
   * - ``backpressure +seed=2``
     - Both frames with random stalls, and STATUS at the end predicted from the port waits (0x18 for this seed).
   * - ``reset_core``
     - Both bits set by an input pause and an output hold, then ``rst_n`` in the flush rows with the output held and a STATUS read under way, which returns 0.
   * - ``reset_regport``
     - input_late set before ``reg_rst_n`` and read in the first access after it, output_stall set in the flush rows, and both kept through seven more ``reg_rst_n`` pulses in the load window (0x19) before they are cleared.
   * - ``load_window``
     - An input pause after CONTROL.enable is cleared in mid-frame sets input_late (0x10 at the frame end).
   * - ``bist``
     - BIST mode entered while a frame's slots are due and left again, STATUS 0 in BIST mode and after it.

On the release 1.3 RTL, the function check (``signoff run signoff/kobellite_dfu.toml --only lock,design,bench,coverage,mutants``) passed all twelve runs at 1.0 ns, and the same runs passed at 0.833 ns in the 1.2 GHz grade's configuration (``signoff run signoff/kobellite_dfu_1200mhz.toml --only design,bench``), at 26.85 frames a second. The mutant check caught 26 of 30 over all modules and 18 of 20 in control logic, with the six survivors of release 1.2 (mutants 1, 4, 11, 21, 91 and 102 in this draw, where 4 is the draining mutant numbered 3 in earlier draws). No mutant survived in the output buffer's count, whose next state 1.3 writes as a selection (Kobellite-DFU plan, Speed grades).

Two rules of the bits cannot be seen at the ports alone. A clear is kept when it meets an event in the same cycle, but the bench places a clear only in a wait that lasts many cycles, where a clear that won would be undone one cycle later. BIST entry sets nothing, but the gate by the datapath reset matters only when a blocked slot falls due in the very cycle of entry, which the bench cannot place through the TAP. Both are proved instead with SymbiYosys (engine ``abc pdr``, an unbounded proof) on ``dfu_regs`` and ``dfu_sequencer`` of ``rtl/``, by ``make status_proofs``. The properties are immediate assertions in two bind files in ``tests/status/``, and each proof keeps exactly one of them. Every proof starts from any state of the module's registers, with all inputs free, and the RTL's own assertions are left out, because they do not hold from every state.

.. list-table::
   :header-rows: 1
   :widths: 20 14 40 26

   * - proof
     - module
     - property
     - broken copy
   * - ``output_stall_kept``, ``input_late_kept``
     - ``dfu_regs``
     - after a ``clk`` cycle with ``core_rst_n`` high and the bit's set term high, the bit is 1, also when a STATUS write of 1 to it takes effect in that cycle
     - the clear given priority over the set term
   * - ``output_stall_cleared``, ``input_late_cleared``
     - ``dfu_regs``
     - after a cycle with ``core_rst_n`` high and the set term low, the bit keeps its value unless a STATUS write has 1 in its position, which clears it
     - the bit cleared by a write of 1 to either bit 3 or bit 4
   * - ``core_reset_clears``
     - ``dfu_regs``
     - after a cycle with ``core_rst_n`` low, both bits are 0
     - neither bit in the reset
   * - ``status_read``
     - ``dfu_regs``
     - a STATUS read returns input_late, output_stall, framing_error, ``frame_active`` and the load window in bits 4 to 0, and 0 in bits 31 to 5
     - bits 3 and 4 swapped in the read word
   * - ``reset_gate``
     - ``dfu_sequencer``
     - ``output_stall`` and ``input_late`` are 0 while ``rst_n`` is low
     - the set terms without ``rst_n``
   * - ``frame_gate``
     - ``dfu_sequencer``
     - ``output_stall`` and ``input_late`` are 0 while ``frame_active`` is low
     - the set terms without ``frame_active``

The first three rows fix the next value of each bit in every case, so together they prove the next-state rule of the plan (Stall status) on ``dfu_regs``. ``make status_proofs`` runs them on ``rtl/`` (``make eco_proofs`` on the patched copy at release 1.2's commit) proved all eight in 10 s on one core of a loaded machine (commit 5d87a90). ``make status_proofs_bad`` (``make eco_proofs_bad`` at release 1.2) runs each proof on a copy of the module with the change in the last column, and every one failed there with a counterexample of one or two cycles, in 11 s. Either target fails on an error or on a proof stopped at its limit of 120 s, and the broken-copy target also fails when a broken copy passes. Since the weight staging words of release 1.4 sit on clock gates of their own, the proofs read arrays as registers, because such a memory is not mapped and the replay of a counterexample stops on its word's name. On commit d4d907d all eight proofs passed in 7 s and every broken copy failed with a counterexample in 9 s.

The proofs do not cover the following, which rest on the testbench runs above and on sign-off:

* The top's wiring. That the sequencer's ``rst_n`` is the datapath reset, including BIST mode, and that its two outputs reach ``dfu_regs`` are seen only through the ``bist`` and ``reset_core`` runs, and the cycle of BIST entry is not reached.
* The register port. That a STATUS write from the port acts in ``dfu_regs`` as one access and that ``reg_rst_n`` leaves the bits alone rest on ``backpressure`` and ``reset_regport``.
* The set terms themselves, that is when a slot is due and held back by the output or by a missing beat. The proofs show only that neither term is high outside a frame or in the datapath reset.
* The netlists. The proofs are made on the RTL, to which sign-off's equivalence check holds the netlists.

At release 1.2 the planted fault ``eco1_clear_dropped`` dropped the write-1-to-clear of output_stall, and ``backpressure +seed=1`` failed on it ("output_stall cleared alone: read of 02 expected 00000012, got 0000001a"). Release 1.3's configurations do not plant it again.

Clock gates of release 1.4
--------------------------

Release 1.4 puts 2,322 flops of low load duty behind 85 new clock gates (Kobellite-DFU plan, Power recovery). The function at the ports must stay release 1.3's in every cycle, so the gated RTL is checked four ways beside the testbench.

The testbench's twelve runs pass on the gated RTL at 1.0 ns and at 0.833 ns, and the whole 640 x 480 frame passes at 0.833 ns (``make full_frame``). Line and branch coverage stay at 100%. Sign-off's mutant check draws anew on the changed RTL. On commit eb5f038 it caught 26 of 30 over all modules (one more set aside by its rule and redrawn) and 18 of 20 in control logic, and the survivors are release 1.3's six under new numbers: 1, 5 (the draining mutant), 12, 21, 91 and 101 (the head operand load). The first run on the gated RTL caught only 25 of 30 and proved nothing, because arrays written by per-entry gates were read as multi-clock memories that its prover cannot model (runs/, record 32). Each entry is now a register of its own.

The port comparison bench (``tests/ports``, ``make port_compare``) runs the RTL under test and release 1.3's RTL, taken from commit cb8acdb with its modules renamed, from one stimulus, and compares all ten output ports at every edge of ``clk``, ``reg_clk`` and ``tap_tck``. Its two runs are the design review's cases P1 and P2. ``register_reset`` asserts ``rst_n`` after the core has answered a read and before ``reg_ack`` rises, and ``bist_entry`` enters BIST mode through the TAP mid-frame with the output held, runs the BIST and then a whole 640 x 16 frame. Both pass on the RTL, and ``make port_compare_bad`` requires each to fail on a copy with a gate opened by the wrong reset: the response gate opened by the core reset fails ``register_reset`` when ``reg_rdata`` turns from 1 to 0 before ``reg_ack`` rises, and the output markers behind a gate that the core reset opens fail ``bist_entry`` with ``m_axis_tlast`` stuck at 1. The landing checks run both targets.

The equivalence checker compares each changed unit with release 1.3's (``make equiv_release``, tools/README.rst), with ``scan_en`` held at 0. Seven units (the line buffer, register file, register port, output stream, sequencer, unpacker and operand select) are proved equal register by register, each clock gate read as its flops' load enable. The collar and the whole design are undecided: the collar's write data register differs from release 1.3's in every cycle without a write, so it cannot be paired, and with free registers and the macro's data pins masked outside a write the checker found no relation in 86 s, and on the whole design ran out of its 600 s. A planted difference, the response gate opened by the core reset, was refused. The undecided parts rest on the testbench and the port comparison.

The mutant and stall-status proofs read each gate with the kit cell's function (Mutants, Stall status runs). ``make mutant_proofs`` and ``make status_proofs`` pass on the gated RTL, and their broken copies are refused.

What these do not cover: ``scan_en`` is held at 0 in every comparison and proof, and the gates' test enable is checked only by the scan shift simulations and sign-off. The port comparison places each reset and BIST entry at one chosen point, and its whole frame after BIST has 16 rows, not 480, to keep the run under a minute. The unit proofs hold at the units' default parameters, so the 32-bit and 256-bit collars and the other feature line buffers are covered by the testbench alone.

Limits
------

The testbench sees only the ports, so the following are not checked by it:

* The result queues and the slot schedule inside the block. The no-overflow proof and the slot length rest on the RTL's own assertions (see RTL assertions), and the testbench sees only the outputs and the measured slot. The assertions do not exist in the netlists, so sign-off's runs on them have only the port checks.
* Register accesses in scan mode, where the register port runs on ``clk``. The response hold check counts ``reg_clk`` edges, and no run makes an access in scan mode.
* Scan shift and capture. The chains are stitched by the layout flow, so the RTL's ``scan_out`` carries nothing to compare, and the scan mode is only written and read back.
* FRAME_COUNT wrapping, which needs 65,536 frames.
* The 640 x 480 frame on netlists. The full-frame run is made on the RTL alone, and sign-off's bench reaches 11 rows at full width.
* A core reset that meets a register read after the core has served it and before ``reg_ack`` rises. The write case is in ``reset_core``; the read case rests on the same acknowledge level.
* Memory faults other than the five planted classes, and intra-word coupling between bits of equal parity, which the BIST does not detect (plan, Memory test). No planted fault is first caught by M4 or M5, so those elements are checked only by the passing run and by the bounds on its length.
* The rounding addition of the requantizer at its very top. With a sum near the 24-bit clamp, a multiplier near 65,535 and a shift of 24 or more, p + 2^(shift - 1) no longer fits in 40 bits, and the plan does not give the width of that addition. Only the head could show the difference, and the cases keep clear of it.
* Mutants 1 and 91, which survive, and whose proofs are open (see Mutants).
