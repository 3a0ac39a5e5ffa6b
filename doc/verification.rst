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

The testbench instantiates ``kobellite_dfu`` as ``dut``. It drives ``clk`` at the period given by ``+period_ns`` (1.0 ns by default), ``reg_clk`` at 10 ns and ``tap_tck`` at 20 ns, each with its own phase offset. ``tap_tck`` can be stopped. The chip's own TAP is modelled as a one-bit stage that takes BYPASS, placed between the testbench's TDI and ``tap_tdi``, so every TAP access goes through a two-device chain.

These checks are active in every run, from the moment that the resets have been asserted:

* every output beat (data, ``tlast`` and ``tuser``) against the model, and no output beat where none is expected
* output beats held stable while ``m_axis_tready`` is low
* ``s_axis_tready`` and ``m_axis_tvalid`` low while ``rst_n`` is asserted, and ``reg_ack`` low while ``reg_rst_n`` is asserted
* no input beat accepted while the load window is open or the block is in BIST mode
* ``tap_tdo`` changing only while ``tap_tck`` is low, at 0 outside Shift-IR and Shift-DR, and the instruction register capturing 0b0001
* a time limit on every wait and a watchdog on the whole run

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
     - A 640 x 11 frame in all six stripes (the last one 50 columns wide) with depth shift 3, so that row 5 is clear of the padding at every level. One channel reaches the 24-bit clamp on about 60% of its sums, one has the lowest bias, and two use shifts 0 and 31. Three beats carry wrong markers, which must set STATUS.framing_error and still be used as pixels. The flag is then cleared by writing 1. The stripe period, flush slots included, must give a slot of at most 120.5 cycles, and no stripe's input may start before the outputs of the stripes before it have left.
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
     - IDCODE from the first TCK edge after power-up, BYPASS for its own code and three codes without a register, TEST_MODE written and read back (BIST and scan), Test-Logic-Reset by TMS, ``tap_trst_n`` with TCK stopped followed by a chained access from the first TCK edge, and ``tap_trst_n`` released just before a TCK edge. The effect of the test mode is seen at ``s_axis_tready``.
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

The twelve runs take 3.63 M ``clk`` cycles together, of which ``frame`` takes 1.58 M and ``workload`` 0.36 M. In sign-off's bench check with two jobs on a loaded machine they took 48 seconds of Verilator time, against 32 seconds for the runs of commit a2464e8 (2.49 M cycles) measured just before, and the time scales with the cycles. All runs also pass from random and all-ones initial states (Verilator's ``--x-initial unique``).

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

Sign-off measures line and branch coverage of the RTL over the twelve runs (``signoff run signoff/kobellite_dfu.toml --only coverage``), and the landing checks run it. In sign-off run 12 (runs/, record 12), on the RTL of commit 8eb9919 with the testbench of commit 308a9bd, lines were 99.61% (760 of 763) and branches 96.36% (371 of 385), against a bar of 90% for each. Nothing is excluded. All that no run reaches lies in the TAP controller's state decoder: the Pause-DR, Exit2-DR, Pause-IR and Exit2-IR states and the branches that lead to them. With the cases and runs of commit 8003c24 (``--only coverage,mutants`` with two jobs) the figures are the same.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic and runs the twelve runs on each (``signoff run signoff/kobellite_dfu.toml --only mutants``); the landing checks run it. Its baseline, the mutant build with no mutant on, failed until commit 8eb9919: the build's Verilog of the head operand's byte store was read by the simulator as a store into byte 0 (runs/, record 11). In sign-off run 12 (runs/, record 12), the check caught 26 of 30 over all modules (86.7%, at least 85%; one more was proved equivalent and replaced) and 18 of 20 in control logic (90%, at least 70%). The register port's repeat of an answered access was a survivor until ``reset_core`` gained its answered-write case. With the cases and runs of commit 8003c24 the check again caught 26 of 30 and 18 of 20, with the same six survivors, in 1,610 seconds with two jobs.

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

* The result queues and the slot schedule inside the block. The no-overflow proof and the slot length rest on the RTL's own assertions, and the testbench sees only the outputs and the measured slot.
* Scan shift and capture. The chains are stitched by the layout flow, so the RTL's ``scan_out`` carries nothing to compare, and the scan mode is only written and read back.
* TEST_MODE 2'b11, which is reserved, and the outcome of BIST_STATUS after a run that ``tap_trst_n`` abandoned, which the interface document does not state.
* FRAME_COUNT wrapping, which needs 65,536 frames.
* The 640 x 480 frame on netlists. The full-frame run is made on the RTL alone, and sign-off's bench reaches 11 rows at full width.
* A core reset that meets a register read after the core has served it and before ``reg_ack`` rises. The write case is in ``reset_core``; the read case rests on the same acknowledge level.
* The memory BIST with faults other than the SRAM models' one stuck bit. Elements of March C- after the first read are checked only by the passing run and by the bounds on its length.
* The rounding addition of the requantizer at its very top. With a sum near the 24-bit clamp, a multiplier near 65,535 and a shift of 24 or more, p + 2^(shift - 1) no longer fits in 40 bits, and the plan does not give the width of that addition. Only the head could show the difference, and the cases keep clear of it.
* The TAP's pause states, which no run passes through (see Coverage).
* The six surviving mutants listed under Mutants.
