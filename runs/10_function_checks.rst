10 Function checks after the testbench's register-port fix
==========================================================

Sign-off's function checks were run on the RTL of commit f359e5a with the testbench of commit 5fa2013, in two runs side by side: ``signoff run signoff/kobellite_dfu.toml --only lock,design,bench,mutants`` and ``--only lock,design,coverage``. No layout stage was run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass
   * - bench, twelve runs
     - pass; 120.00-cycle slot, 22.37 fps
   * - coverage, lines
     - 99.61%, 758 of 761 (at least 90%)
   * - coverage, branches
     - 96.34%, 369 of 383 (at least 90%)
   * - mutants
     - open: the baseline with no mutant fails test=workload

Coverage excludes nothing. The lines and branches not reached are all in the TAP controller's state decoder: the Pause-DR, Exit2-DR, Pause-IR and Exit2-IR states and the exits from Capture and Exit1 that lead to them, which no run's TAP sequence passes through. The coverage row of the open items was removed, since nothing fails under it.

Mutant baseline
---------------

The mutant harness flattens the RTL and builds the testbench on it. Its run with no mutant on failed from the first output beat. Waveforms of the flattened build and of the RTL build, compared signal by signal, showed two separate causes.

The first was in the testbench. Its register tasks are called from initial blocks, where Verilator performs a non-blocking assignment at once, so ``reg_req`` and the address and data changed at the rising edge of ``reg_clk`` and raced with the port's registers. In the flattened build ``reg_ack`` fell one ``reg_clk`` cycle later than on the RTL. The testbench now drives the register port 1 ns after the edge, and the register traffic and the staging registers then match the RTL build cycle for cycle.

The second is not found. With that fix, every input beat, every register access, the window's rows and the feature buffers' assemblies match the RTL build up to 174.4 us, where the first output beat differs. The difference therefore lies between the window and the output stream: the MAC array, the weight store with its SRAM models, or the requantizer. The RTL has no delays for the flattening to drop. The ten SRAM models' clocks, addresses, write data and contents also match the RTL build up to the first output beat, so the weights and features reach the MAC array as on the RTL. The failure does not come from the mutations: the harness's unmutated design read back and written out fails in the same way, and so does the RTL after the slang frontend, proc and flatten alone, with no optimization pass. Either the frontend reads an arithmetic construct of the MAC array or the requantizer otherwise than Verilator does, or the RTL holds a construct whose meaning the two tools take differently; which one is not yet known. The item stays in signoff/pending.
