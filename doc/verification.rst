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

The twelve runs take 15 to 25 seconds together in Verilator on the RTL, depending on the machine's load. All of them also pass from random and all-ones initial states (Verilator's ``--x-initial unique``).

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

Sign-off measures line and branch coverage of the RTL over the twelve runs (``signoff run signoff/kobellite_dfu.toml --only coverage``), and the landing checks run it. In sign-off run 12 (runs/, record 12), on the RTL of commit 8eb9919 with the testbench of commit 308a9bd, lines were 99.61% (760 of 763) and branches 96.36% (371 of 385), against a bar of 90% for each. Nothing is excluded. All that no run reaches lies in the TAP controller's state decoder: the Pause-DR, Exit2-DR, Pause-IR and Exit2-IR states and the branches that lead to them.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic and runs the twelve runs on each (``signoff run signoff/kobellite_dfu.toml --only mutants``); the landing checks run it. Its baseline, the mutant build with no mutant on, failed until commit 8eb9919: the build's Verilog of the head operand's byte store was read by the simulator as a store into byte 0 (runs/, record 11). In sign-off run 12 (runs/, record 12), the check caught 26 of 30 over all modules (86.7%, at least 85%; one more was proved equivalent and replaced) and 18 of 20 in control logic (90%, at least 70%). The register port's repeat of an answered access was a survivor until ``reset_core`` gained its answered-write case.

The same six mutants survived a run of the mutant check alone on this RTL (``signoff run signoff/kobellite_dfu.toml --only mutants``, on commit a2464e8), which again caught 26 of 30 and 18 of 20. The check takes no account of the proofs below, so these are its scores.

Each survivor was read against the testbench for a port sequence that could show it: output back-pressure, a core reset in mid-frame or between an access and its answer, BIST and TAP sequences, register writes in the load window and ``scan_en``. None was found. Four are proved equivalent to the RTL by ``make mutant_proofs``, and two stay survivors. The Mutant proofs document in ``tests/mutants`` gives the method, scopes and assumptions of each proof.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
     - reason
   * - 1, a feature buffer's functional enable held at 1
     - survivor
     - The macro then reads at every cycle at the address of the last planned access, and writes still follow the write strobe. The window samples the read data only in the cycle after a planned read, except in a core reset, when its clock gates are open and it takes the held read data, which then differs. Those columns leave the window within three slots, and the sequencer masks them, because a frame must begin after the reset and layer F2's first rows lie above the image. The first part is local to the collar and the window, but the masking needs the sequencer's position counters and the MAC array's handling of a pass cut by the reset, and is not proved.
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
     - Every buffer address is the line position plus a constant, so after a reset the mutant's buffers are the RTL's turned by a fixed offset for every position written since. Positions from before the reset are read only for rows above the image, which the masks clear, so no output changes. That last step is the same masking argument as for mutant 1, over all seven line buffers, and is not proved.
   * - 102 (control), the head operand loaded at every step but F0's first
     - proved equivalent
     - The F2 results of a slot arrive after its head step, and those of the slot before have all arrived by F0's first step. Proved with SymbiYosys on ``dfu_operand_select`` under that timing and the step order, which a second proof shows on the sequencer, MAC array and requantizer from reset. That proof writes the requantizer's gated queue entries as registers with enables, and the equivalence checker shows that copy equal to the RTL.

``make mutant_proofs`` passed on commit 9f0269e in 429 s on two cores of a loaded machine, and in 260 s on commit 11bf732 before the requantizer check, which takes 15 s. Most of the time goes to the two SymbiYosys proofs of mutant 102. Each proof was seen to refuse a change that is not equivalent (``make mutant_proofs_bad``). The refusal by the timing proof of mutant 102 needs a counterexample about 120 cycles deep. It took 7 minutes on an idle machine, and under a load of five or more it ran past the 20-minute limit twice, so ``make mutant_proofs_bad`` can then fail on it. The proofs are not part of the landing checks, which are close to their time limit.

Limits
------

The testbench sees only the ports, so the following are not checked by it:

* The result queues and the slot schedule inside the block. The no-overflow proof and the slot length rest on the RTL's own assertions, and the testbench sees only the outputs and the measured slot.
* Scan shift and capture. The chains are stitched by the layout flow, so the RTL's ``scan_out`` carries nothing to compare, and the scan mode is only written and read back.
* TEST_MODE 2'b11, which is reserved, and the outcome of BIST_STATUS after a run that ``tap_trst_n`` abandoned, which the interface document does not state.
* FRAME_COUNT wrapping, which needs 65,536 frames, and frames taller than 4 rows. The 640 x 480 rate is computed from the measured slot.
* A core reset that meets a register read after the core has served it and before ``reg_ack`` rises. The write case is in ``reset_core``; the read case rests on the same acknowledge level.
* The memory BIST with faults other than the SRAM models' one stuck bit. Elements of March C- after the first read are checked only by the passing run and by the bounds on its length.
* The rounding addition of the requantizer at its very top. With a sum near the 24-bit clamp, a multiplier near 65,535 and a shift of 24 or more, p + 2^(shift - 1) no longer fits in 40 bits, and the plan does not give the width of that addition. Only the head could show the difference, and the cases keep clear of it.
* The TAP's pause states, which no run passes through (see Coverage).
* Mutants 1 and 91, which survive and are not proved equivalent (see Mutants).
