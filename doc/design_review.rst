Kobellite-DFU design review
===========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below gives the failing case that they worked through, its severity, the fix that the specification now carries, and the testbench run or flow run that covers it. A second review of the plan added cases 14 to 17, and a review of the signed-off design added case 18. Run names are those of the testbench (Kobellite-DFU verification, runs) and of the run records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - D0 passes end every 3 cycles and I0 passes every 2, so 16 results reach a requantizer that takes one a cycle within about 8 cycles, and a single holding register per column is overwritten.
     - high
     - A four-entry result queue per column in front of the shared requantizer. The plan shows that no column holds more than 3.
     - overflow assertion in the requantizer, active in every run; ``workload`` against the model
   * - 2
     - F1 needs F0's newest output, which is ready only near cycle 93 of the slot, while F1's word for that tap issues at 90. The slot grows to 131 to 137 cycles and the rate to 19.6 frames a second.
     - high
     - Each layer lags its source by one full slot, 130 positions, and reads only results written in earlier slots. The slot stays 120 cycles.
     - ``workload`` (slot length and frame rate figure); slot-length assertion in the sequencer
   * - 3
     - Eight output channels over three columns need three passes a layer: 178 words, a 179-cycle slot, 15.0 frames a second.
     - medium
     - The plan states 179 cycles and 15.0 frames a second at three columns, and four columns are built.
     - first synthesis (runs/, 01)
   * - 4
     - Stream fields enter the signed INT8 lanes unconverted: intensity 200 reads as -56, and the head's depth is held to 0 to 127.
     - medium
     - The unpacker offsets intensity by 128, saturates the photon count and shifts and saturates the depth. The head has a 16-bit depth path.
     - every frame run against the model, which draws intensities over the full range and depths up to 65,535
   * - 5
     - Zero padding only in F0's window: outer rows and columns of the output are wrong.
     - medium
     - Every layer's window is masked outside the image on all four sides from per-level counters and the geometry registers.
     - ``frame`` (640 x 11 in all six stripes, top and bottom rows and both image edges, against the model); full-frame run, ``make full_frame`` (640 x 480 at the reset geometry, against the model)
   * - 6
     - The parameter table was left out of the budget: about 2,600 flops and a read multiplexer.
     - medium
     - The table is part of the requantizer's estimate.
     - first synthesis (runs/, 01)
   * - 7
     - The first core is too small for 53% starting utilization once scan flops are counted.
     - medium
     - The core is derived from the first synthesis with the scan flops' area.
     - floorplan check in CI
   * - 8
     - Sign-off judges the drop at 1.0 times the power and at the typical corner, so 2.8% there is 3.5% at 1.25 times.
     - medium
     - The limit is 2.4% at the workload's power at SS, and the SRAM figures are added to the views' own.
     - sign-off's power and ir checks on the ``workload`` run's sustained window, 757 slots of steady streaming, at SS (runs/, records 15 and 16)
   * - 9
     - With ``tap_trst_n`` through a synchronizer, a board that holds TRST low without TCK leaves the test mode at its power-up value.
     - high
     - ``tap_trst_n`` clears the controller, instruction and test mode registers asynchronously, and Test-Logic-Reset clears the mode too.
     - ``tap`` (reset without TCK, daisy-chained access right after TRST)
   * - 10
     - A weight load started during stripe 2 commits between stripes, so later stripes use mixed weights.
     - high
     - A load window opened at a frame boundary on request, with ``s_axis_tready`` low while open. Writes outside it are refused.
     - ``load_window``
   * - 11
     - A synchronous-only reset lets a beat complete on the edge that resets the unpacker, and gated registers are never reset.
     - medium
     - The asynchronously asserted reset masks the handshake outputs and forces the clock gates open.
     - ``reset_core``, ``reset_regport``; gate-level runs from random and all-ones starts
   * - 12
     - Crossing data cleared by its own domain's reset in mid-transfer.
     - medium
     - Crossing data registers have no reset and load only on the handshake, and the interface document states each reset's outcome.
     - ``reset_core``, ``reset_regport``
   * - 13
     - Gated and muxed clock branches and scattered SRAM pins break 80 ps of skew.
     - medium
     - The tree builder balances every sink, SRAM clock pins on the register tree, the test mux fed from an early tap.
     - the project's clock-tree check of the routed layout in every mode, in ``make signoff``, and sign-off's clocks check (runs/, records 12 and 16)
   * - 14
     - At power-up the frame store holds ``s_axis_tvalid`` high, and the block computes a frame with weights never loaded. After a core reset in mid-frame, the next beat is counted as pixel 0.
     - high
     - After reset the block is disabled and discards beats. Once enabled it discards beats until one marked as the first pixel of a frame.
     - ``reset_core`` (power-up with ``s_axis_tvalid`` high, core reset in mid-frame)
   * - 15
     - Five flush rows are 640 slots, and the head's last position needs 651, so columns 117 to 127 of the last row never leave.
     - high
     - 651 flush slots after every stripe, which keeps 22.4 frames a second.
     - ``frame`` (every beat of the bottom row of all six stripes against the model, stripe period with the flush slots); full-frame run, ``make full_frame`` (every beat of 640 x 480, frame rate from the first input beat to the last output beat)
   * - 16
     - Stripe start columns and emitted output columns are not defined, so a frame store and the block can disagree.
     - medium
     - Stripe s carries image columns 118 s - 5 to 118 s + 122, and its stripe columns 5 to 122 inside the image are sent, with ``tlast`` on the last of each row.
     - ``frame`` (a last stripe that is partly padding)
   * - 17
     - Geometry and depth shift can be changed in mid-frame, so the end of the stripe is never found or two depth scales mix.
     - medium
     - GEOMETRY and DEPTH_SHIFT are load-window registers like the weights.
     - ``load_window``
   * - 18
     - With solid backgrounds every bit of a word is written the same value. An intra-word coupling fault in which a rising aggressor forces its neighbour to 1 (or a falling one forces 0) is therefore never seen, because the same write puts that value into the victim.
     - medium
     - A second pass of March C- with a checkerboard background, which writes adjacent bits opposite values. Pairs of bits of equal parity with the forced value equal to the written one still escape, as the plan states.
     - ``bist_fault`` with the intra-word coupling fault in feature buffer 3, and the BIST TAP simulation's ``word_coupling`` run
