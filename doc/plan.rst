Kobellite-DFU plan
==================

Kobellite-DFU fuses the sparse SPAD depth of one sensor pair with its co-registered intensity image into dense depth and per-pixel confidence. It is one flat hardened block, ``kobellite_dfu``, in ASAP7, signed off at SS, 0.63 V, 100 C, with hold also checked at FF. One layout is signed off twice and sorted into two grades, at 1.2 GHz and at the specification's 1.0 GHz (Speed grades). Release 1.5 adds a second, smaller layout of the same netlist, the compact die, signed off at 1.0 GHz alone (Compact die). A small two-branch INT8 convolution network runs on an array of ``COLUMNS`` = 4 multiply-accumulate columns of eight lanes each. The ports, registers and test access are specified in the Kobellite-DFU interface document.

Network
-------

.. list-table::
   :header-rows: 1

   * - layer
     - input
     - kernel
     - in ch
     - out ch
     - output channels c
     - weight words
   * - D0
     - depth and photon count
     - 3x3
     - 2
     - 8
     - 0 to 7
     - 0 to 5
   * - I0
     - intensity
     - 3x3
     - 1
     - 8
     - 8 to 15
     - 6 to 9
   * - D1
     - D0
     - 3x3
     - 8
     - 8
     - 16 to 23
     - 10 to 27
   * - I1
     - I0
     - 3x3
     - 8
     - 8
     - 24 to 31
     - 28 to 45
   * - F0
     - D1 and I1 concatenated
     - 3x3
     - 16
     - 8
     - 32 to 39
     - 46 to 81
   * - F1
     - F0
     - 3x3
     - 8
     - 8
     - 40 to 47
     - 82 to 99
   * - F2
     - F1
     - 3x3
     - 8
     - 8
     - 48 to 55
     - 100 to 117
   * - H
     - F2, centre tap
     - 1x1
     - 8
     - 2
     - 56 (depth), 57 (confidence)
     - 118

Input lanes
~~~~~~~~~~~

The unpacker turns the stream fields into signed INT8 lanes:

* depth lane = min(depth >> DEPTH_SHIFT, 127), so a zero depth stays zero
* photon lane = min(photon count, 127)
* intensity lane = intensity - 128

D0 reads channel 0 = depth lane and channel 1 = photon lane. I0 reads the intensity lane. F0's input channels 0 to 7 are D1's outputs and 8 to 15 are I1's.

Padding
~~~~~~~

Every layer sees zero for any input position outside the image. A position of stripe s at stripe row y and stripe column c is inside the image when 0 <= y < ``height``, 0 <= c <= 127 and 0 <= 118 s - 5 + c < ``width``. The stripe-column condition keeps a window from wrapping into the next row. Positions in the stripe halo that are inside the image but outside the stripe are also read as zero, which changes only halo outputs that are never sent. As a result each emitted output equals the output of the network run over the whole frame with zero padding at the image edges.

Arithmetic
~~~~~~~~~~

For output channel c at one position, with window input a and weight w (both signed INT8):

#. acc = sum of w x a over the kernel taps and input channels, as a 32-bit two's-complement sum.
#. s = acc + bias[c], with the 24-bit bias sign-extended, then clamped to the signed 24-bit range.
#. p = s x multiplier[c], a 40-bit signed product with the 16-bit multiplier taken as unsigned.
#. r = (p + 2^(shift[c] - 1)) >> shift[c], an arithmetic shift, with no rounding term when shift[c] is 0.
#. Layers D0 to F2: y = min(max(r, 0), 127), which is ReLU and INT8 saturation.
#. Head depth (c = 56): y = min(max(r, 0), 65,535). Head confidence (c = 57): y = min(max(r, 0), 255). The flags record whether the clamp changed r.

The sum of step 1 cannot overflow: it has at most 144 products of at most 2^14 in size.

Weight words
~~~~~~~~~~~~

A weight word is 256 bits. Column k (0 to 3) takes bits [64 k + 63 : 64 k] and lane l (0 to 7) of that column takes bits [8 l + 7 : 8 l] of its slice. Word n is stored at address n mod 64 of weight bank n / 64. The four-column program reads words 0 to 118, so bank 2 (words 128 to 191) is loaded and tested but not read. It holds the words that a three-column program would need beyond 127. In pass q of a layer, column k computes output channel 4 q + k of that layer, so every layer except H takes two passes, and each word of a pass multiplies the same eight input lanes by four sets of eight weights. Lanes that the table below leaves out carry zero input, so their weights have no effect.

.. list-table:: Lane assignment of one pass
   :header-rows: 1

   * - layer
     - words in a pass
     - word j of the pass, lane l
   * - D0
     - 3
     - window row j, tap column l / 2, input channel l mod 2; lanes 6 and 7 unused
   * - I0
     - 2
     - word 0: tap t = l in raster order; word 1: lane 0 is tap 8, the others unused
   * - D1, I1, F1, F2
     - 9
     - tap t = j in raster order, input channel l
   * - F0
     - 18
     - tap t = j / 2, input channel 8 (j mod 2) + l
   * - H
     - 1 (no second pass)
     - input channel l of F2 at the centre; column 0 gives c = 56 and column 1 gives c = 57, and columns 2 and 3 are unused

Taps are numbered t = 3 i + j for window row i (0 = top) and column j (0 = left). The word of pass q, step j of a layer with P words a pass is the layer's first word plus P q + j.

Schedule
--------

Each input beat of a stripe opens a pixel slot. Slots are numbered n = 0, 1, ... from the first beat of the stripe, and position p of a stripe is the raster index 128 y + c. In slot n, layer level k computes the output at position n - 130 k, where D0 and I0 are level 1, D1 and I1 level 2, F0 level 3, F1 level 4 and F2 level 5. The head reads F2's result one slot later and computes position n - 651. The lag of 130 between levels is one full slot behind the newest input that a 3x3 window needs (one row and one column, 129 positions), so every layer reads only results that were written in an earlier slot. A slot issues step t in the cycle t + 1 after the one in which it starts. Steps 0 to 118 issue the weight words in order and step 119 is idle. The next slot can start in that idle cycle, so slots start 120 cycles apart.

After the last beat of a stripe (n = 128 ``height`` - 1) the block runs 651 flush slots with no input, so that the head's last position, 128 ``height`` - 1, is computed in slot 128 ``height`` + 650. Only then does the next stripe begin, or the frame end. A 640 x 480 frame is therefore 6 x 62,091 slots and 44.7 M cycles, 22.4 frames a second at 1.0 GHz and 26.8 at 1.2 GHz. At ``COLUMNS`` = 3 the eight output channels of a layer need three passes, 178 words and 179-cycle slots, which is 15.0 frames a second, so four columns are required.

The head result for slot n is sent when position n - 651 lies in rows 0 to ``height`` - 1 and in an emitted column (interface document, output stream). A slot whose head result will be sent starts only when the two-entry output buffer has room for it, counting a beat still on its way. Slots that send nothing never wait for output space. ``s_axis_tready`` rises for the first beat of the next stripe once the last flush slot has started. The frame ends at the ``clk`` edge that ends step 119 of its last slot, so frame_active falls 121 cycles after that slot started, and FRAME_COUNT increments at the next edge (interface document, stall status).

Result queues
~~~~~~~~~~~~~

A column finishes a result at the end of each pass: every 3 cycles in D0, every 2 in I0 and every 9 or more in the other layers. Each column has a four-entry result queue in front of one shared requantizer that takes one result a cycle. The worst case is the start of a slot: D0 gives 4 results at steps 2 and 5 and I0 gives 4 at steps 7 and 9, so 16 results arrive within 8 cycles. With the requantizer draining one a cycle, in turn over the columns, 4 results arrive at each of four moments 2 or 3 cycles apart and at least 2 leave between them, so no column holds more than 3. The next results come 9 cycles later, from D1, when at most 1 is left. No queue can hold more than 4, and the testbench asserts it.

Microarchitecture
-----------------

Timing reference
~~~~~~~~~~~~~~~~

The sequencer issues step t of a slot in cycle T (a registered ``issue_valid`` and ``issue_step``). The weight path then runs:

.. list-table::
   :header-rows: 1

   * - cycle
     - weight path
     - operand path
   * - T
     - step decoded to bank and address
     - step known
   * - T + 1
     - address register at the macro pins
     - window and masks sampled and selected
   * - T + 2
     - macro read (about 250 ps at SS with derate)
     - lane selection
   * - T + 3
     - capture register beside the banks
     - lane selection
   * - T + 4
     - broadcast register at each column
     - operand register at each column
   * - T + 5
     - product register (8 products)
     -
   * - T + 6
     - adder-tree register, accumulator updated at the end of the cycle
     -

That is six cycles from the registered read address to the accumulator update, and the accumulate loop is one 32-bit addition a cycle. Pass boundaries (clear and last) travel with the step. A finished pass enters its column's result queue, then the three-stage requantizer, which writes each result with its channel number c to the layer's result assembly register.

Windows and line buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Each layer's input is held in a 3x3 window register, which moves on by one column between slots. For layer level k in slot n the new column is that of position m = n - 130 (k - 1) - 1, computed in the slot before, and its rows are positions m - 256, m - 128 and m. The newest row comes from the result assembly register of the layer before (or the input pixel) and enters at the end of step 0. The two older rows are read from the line buffer's SRAM at steps 116 and 117 and enter the window's top and middle rows at the end of steps 118 and 119. Every layer samples its window only during its own steps, so none sees a column half moved. Each buffer writes the previous slot's position at step 0, so each line buffer makes one write and two reads a slot. All seven buffers share one address counter a from the sequencer (write at a, reads at a + 1 and a + 129), since the positions of consecutive levels differ by a constant.

.. list-table:: Line buffers
   :header-rows: 1

   * - buffer
     - macro
     - holds
     - feeds the window of
   * - input rows
     - ``fakeram7_256x32``
     - the input lanes (depth, photon, intensity), 24 of 32 bits
     - D0 and I0
   * - feature 0
     - ``fakeram_256x64``
     - D0 output, 8 channels
     - D1
   * - feature 1
     - ``fakeram_256x64``
     - I0 output
     - I1
   * - feature 2, 3
     - ``fakeram_256x64``
     - D1 and I1 outputs
     - F0 (concatenated)
   * - feature 4
     - ``fakeram_256x64``
     - F0 output
     - F1
   * - feature 5
     - ``fakeram_256x64``
     - F1 output
     - F2

F1's last result arrives in cycle 116 of a slot, before the next slot's step 0. F2's results arrive in cycles 2 to 14 of the next slot, so F2's result assembly register is copied to a separate head operand register at F0's first step (step 46), when the previous slot's F2 results are all in and the current slot's have not begun. The head reads that register at step 118, and its result reaches the output buffer by cycle 18 of the next slot.

The tap masks come from one row and column counter for each level, kept by the sequencer and updated at the start of each slot together with the windows.

Memories and collars
~~~~~~~~~~~~~~~~~~~~

Every macro sits in a BIST collar (``dfu_mbist_collar``) that holds the BIST multiplexer and the registers at the macro's input pins, and compares read data over a two-stage pipeline. The collar contains the SRAM wrapper, which gates the macro's clock on the cycles that access it through an ``ICGx1`` in the clock gate wrapper. Macro outputs go straight into registers. From release 1.4 the write data register loads only in a cycle whose write request is loaded into the write enable register, behind a clock gate of its own, because the macro reads its data pins only in a write (Power recovery). The kit ships no simulation model for ``fakeram7_64x256``, so the project has its own model of each macro.

Memory test
~~~~~~~~~~~

The memory BIST (``dfu_mbist``) runs March C- on all ten macros at once, at the ``clk`` rate, and runs it twice: first with solid words, in which every bit of a word takes the element's data value, and then with a checkerboard, in which the odd bits are inverted. A checkerboard write of 0 is therefore 0xAAAA_AAAA in every 32 bits, and a write of 1 is 0x5555_5555. The address sweep is 0 to 255, and the 64-word banks take part for addresses 0 to 63. The last write of a run is the checkerboard's 0, so every macro is left holding 0xAAAA_AAAA in each 32 bits.

.. list-table:: March C- elements
   :header-rows: 1

   * - element
     - order
     - operations at each address
   * - M0
     - ascending
     - write 0
   * - M1
     - ascending
     - read 0, write 1
   * - M2
     - ascending
     - read 1, write 0
   * - M3
     - descending
     - read 0, write 1
   * - M4
     - descending
     - read 1, write 0
   * - M5
     - ascending
     - read 0

Each pass is 10 accesses at each of 256 addresses, one a cycle, so the two passes take 5,120 cycles. Counting the start synchronizer and the four cycles that drain the compare pipeline, done is set 5,127 ``clk`` cycles after the TAP's start toggle, which is 5.13 us at 1.0 GHz. A capture of BIST_STATUS sees done from the third rising edge of ``tap_tck`` after it, behind the TAP's two-flop synchronizer.

The collar writes the word of the current background and inverts the odd bits of the read word back in the checkerboard pass, so the expected word is always all zeros or all ones and each group of 32 bits is compared by one AND or OR reduction. The status keeps the first failure of the whole run. Its address does not say in which pass the failure was seen.

.. list-table:: Faults that the two passes detect
   :header-rows: 1

   * - fault
     - detected
   * - stuck-at 0 or 1, rising or falling transition fault, in any cell
     - by the solid pass
   * - address decoder faults
     - by the solid pass
   * - coupling fault (idempotent, inversion or state) between cells of two different words, any bits
     - by the solid pass, which gives every bit position the bit-oriented March C-
   * - idempotent coupling fault between two bits of one word, in which the aggressor's transition forces the victim to the opposite of the aggressor's new value (a rising aggressor forces 0, a falling one forces 1)
     - by the solid pass, which writes the victim the aggressor's new value
   * - the same between two bits of opposite parity (adjacent bits among them), in which the victim is forced to the aggressor's new value (a rising aggressor forces 1, a falling one forces 0)
     - by the checkerboard pass, which writes the two bits opposite values
   * - the same between two bits of equal parity (bits 10 and 12, for example)
     - not detected

The last row is the escape that remains. Both backgrounds write bits of equal parity with the same value, so the forced value is the value that the same write puts into the victim, and it never shows. Closing it would take further backgrounds (0011, 00001111 and so on up to half the word), which the BIST does not run. With solid backgrounds alone the fault of the fifth row escaped for every pair of bits, which is why the checkerboard pass was added (Kobellite-DFU design review, case 18).

Size
~~~~

The first estimate of the block was 52,000 cells with 11,300 registers. The first synthesis of the full RTL at ``COLUMNS = 4`` gave 36,042 cells and 11,645 registers, 14,914 um2 of which 5,681 um2 are cells and 9,233 um2 the ten macros (runs/, record 01). The register count is on the estimate, while the logic between registers is smaller than estimated, chiefly in the output stream and the requantizer. The planned size of the block is therefore corrected to about 36,000 cells after synthesis. ``COLUMNS`` stays at 4, which the frame rate needs, and the design is neither padded nor cut to meet the earlier figure. The specification's limit of 72,000 cells, twice the corrected size, is a ceiling that the block keeps far below.

At the RTL freeze, commit 8eb9919, synthesis gives 36,200 cells and 11,644 registers. The checkerboard pass of the memory test (commit 281ac45) adds 450 cells and 21 registers, so synthesis gives 36,650 cells and 11,665 registers in 15,015.6 um2, against 14,908.6 um2 at the freeze. Sign-off runs 16 and 17 judged the layout built from this netlist (runs/, records 16 and 17). These cell counts are sign-off's, which leave out the ten macros that the synthesis report counts as cells too (36,210 at the freeze, runs/, record 12, and 36,660 for release 1.0). The outline stays that of the freeze (Floorplan).

Spare cells
~~~~~~~~~~~

The base layers carry 109 groups of spare cells, so that a later fix can be made in the metal layers alone. A group holds a tie-low cell, ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1`` and ``SDFHx1``, all of the RVT flavour, in 0.77 um2. The 654 spare cells take 84.2 um2, 1.1% of the cell area at detailed placement. The groups stand on a grid of 12.8 um over the rows, off the macro channels and pin keep-outs, and each cell takes the free site nearest its grid point, so every logic cell has a group within about one grid step. Every input is tied to the group's tie cell and every output is left open. The gates and tie cells are kept through optimization, and the flop is clocked from ``clk`` and left free, so that the tree builder gives it a leaf of the core tree. Once the tree is built, the flop's clock pin is moved to the leaf of the nearest functional flop on the ungated core clock, by the distance between cell centres (``flow/spare_clock.tcl``), and again in the routed repair stage and after its placement, since the clock repair and the routing move cells and split leaves, so that a later change can put it on a chain beside that flop without crossing a clock branch. Flops behind a clock gate or the test clock mux are passed over, because their clock can stop. The scan check of the routed layout fails on a free spare flop that is on another leaf. No spare is on a scan chain.

The masters are those that a late fix of the control logic needs, because that is where a change after tape-out is most likely (the sequencer, the register file, the handshakes and the TAP). NAND2, NOR2 and the inverter form any missing or changed condition. AOI22 with the inverter forms a 2:1 multiplexer, which overrides a register's next state or selects a corrected value. The flop adds a state bit or a pipeline stage with its clock already balanced. It is the design's own scan flop, so a change can also stitch it into a chain. A drive strength of x1 suffices for the local loads of such a fix.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.833 ns (1.2 GHz grade) or 1.0 ns (1.0 GHz grade), 10 ns in scan shift
     - datapath, register file, BIST
   * - ``reg_clk``
     - 10 ns
     - register port front end, on ``clk`` through the test clock mux in scan mode
   * - ``tap_tck``
     - 20 ns
     - TAP and test mode register, in every mode

Each domain has its own reset, asserted asynchronously and released through a two-flop reset synchronizer. All other registers use the synchronous domain reset, because ASAP7's scan flops have no asynchronous reset, and the asynchronously asserted reset masks the handshake outputs and forces open every clock gate whose registers take that reset. A gate whose registers hold through a reset (the register port's response, the weight staging words, the BIAS and SCALE table) or have no reset stays closed in reset (Power recovery). The register port crossing is a four-phase request and acknowledge handshake, each level through a two-flop synchronizer, with data registers that have no reset and load only on the handshake. The TAP starts the BIST through a toggle synchronizer and reads its status once the synchronized done bit is set. The test mode register is static during a test and reaches the core directly, and the datapath is held in reset through a synchronized copy of the BIST mode bit.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - test mode register
     - ``scan_en``
     - ``clk``
     - other clocks
   * - ``func``
     - 2'b00
     - 0
     - 1.2 or 1.0 GHz
     - ``reg_clk`` 100 MHz, ``tap_tck`` 50 MHz
   * - ``shift``
     - 2'b01
     - 1
     - 100 MHz, every scanned domain
     - ``tap_tck`` 50 MHz
   * - ``capture``
     - 2'b01
     - 0
     - 1.2 or 1.0 GHz, every scanned domain
     - ``tap_tck`` 50 MHz
   * - ``bist``
     - 2'b10
     - 0
     - 1.2 or 1.0 GHz
     - ``reg_clk`` 100 MHz, ``tap_tck`` 50 MHz

Floorplan
---------

The block is a square die with the ten macros along its edges and the logic in the middle. The weight banks stand in one column on the east edge, the six feature macros in two rows along the south and north edges of the west half, and the input macro on the west edge between those rows. Positions here and in the pin plan are in um from the die's south-west corner.

Outline
~~~~~~~

The core is sized for a starting utilization of 53%, counting each flop at the size of its scan twin, because the layout swaps each flop for that twin. It was derived from the first synthesis and fixed at the RTL freeze, whose netlist gives 53.0% on it (commit 85c6a59). ``flow/settings.tcl`` holds the core as fixed numbers, so that no later netlist, repair or ECO moves the outline.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area, flops as scan flops (first synthesis, runs/, record 01)
     - 6,737.3 um2
   * - macro area (three 33.25 x 46.80, six 16.72 x 42.00 and one 8.36 x 42.00)
     - 9,232.9 um2
   * - core area at 53%
     - (6,737.3 + 9,232.9) / 0.53 = 30,132 um2, a square of 173.59 um
   * - core, rounded up to 3,215 sites of 0.054 um and 643 rows of 0.27 um
     - 173.61 um square, 30,140.4 um2
   * - die, with the core 2.16 um (eight rows) in from each edge
     - 177.93 um square, 31,659.1 um2, aspect 1.0
   * - starting utilization of release 1.0 (6,840.7 um2 of cells)
     - 53.3% (floorplan check beside sign-off run 16)
   * - utilization placed with the chains, and routed (layout of sign-off runs 16 and 17)
     - 55.5% (floorplan check) and 57.5% (sign-off)
   * - the same with the 1.1 chains and spare cells (layout of sign-off runs 21 and 22)
     - 55.3% (floorplan check) and 57.3% (sign-off)

The specification's outline goals are an aspect of at most 1.25 and a die area of 31,000 to 32,300 um2. Well taps (``TAPCELL_ASAP7_75t_R``) stand 25 um apart along each row and at both ends of each row segment, and global placement spreads the cells to a density of 62%.

Macros and channels
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macros
     - master
     - orientation
     - lower-left corner
   * - weight banks 0, 1 and 2
     - ``fakeram7_64x256``
     - R0, pins facing west
     - x = 142.52, y = 2.16, 65.38 and 128.83
   * - feature buffers 0, 1 and 2
     - ``fakeram_256x64``
     - MY, pins facing east
     - x = 2.16, 31.05 and 59.99, y = 2.16
   * - feature buffers 3, 4 and 5
     - ``fakeram_256x64``
     - MY, pins facing east
     - x = 2.16, 31.05 and 59.99, y = 133.68
   * - input rows
     - ``fakeram7_256x32``
     - MY, pins facing east
     - x = 2.16, y = 67.78

Each macro has its signal pins on one edge, on M4, and blocks M1 to M4 over its area. Signals cross a macro on M5 to M7. The placement follows the data flow:

* The weight path carries one 256-bit word a cycle from the selected bank to the broadcast registers of all four columns. The banks therefore stand in one column against the east core edge, flush with its south and north edges, with their 521 signal pins each facing west. The 65.8 um between the weight column and the feature macros, over the full core height, is left to the MAC array.
* Each line buffer's macro feeds a window register, and the windows feed the operand select beside the array. The feature macros stand along the south and north edges of the west half with their pins facing east, at a pitch of one third of the half core (28.94 um). The 89.5 um band between the two rows (y = 44.16 to 133.68) holds the windows, the branch alignment, the operand select, the requantizer and the sequencer.
* The input stream enters on the west edge. The input macro stands there, centred between the feature rows, with its pins facing east towards the unpacker and the D0 and I0 windows.
* Results leave the requantizer for the output queue (the two-entry output buffer of ``dfu_out_stream``) and reach the east pins through the channel between weight banks 0 and 1.

The feature macros are placed in the order of their instance names. Feature buffers 2 and 3, which both feed F0, therefore stand at opposite corners of the west half. Their paths to the F0 window have over 250 ps of setup slack at SS (runs/, record 14).

.. list-table:: Keep-outs and channels
   :header-rows: 1

   * - item
     - width (um)
     - reason
   * - row halo around every macro
     - 1.08 (four rows)
     - rows are cut, so that no cell abuts a macro
   * - soft keep-out along each macro's pin edge
     - 5.0
     - left free for the hold buffers that the repair puts between the collar's pin registers and the macro (register to SRAM hold at FF, +11.9 ps, runs/, record 14)
   * - channel at the pin edge between two feature macros
     - at least 10.0, placed 12.2
     - the 5.0 keep-out, and 5.0 for the collar's registers beside the pins, whose M3 and M5 tracks (over 200) take the macro's 139 signal nets into the band
   * - channel between two weight banks
     - at least 12.0, placed 16.6
     - the output stream's 37 pins at 0.144 um (5.2 um) with 2 um to each bank, and room for their port buffers. A soft blockage keeps other cells out.
   * - band between the feature row and the weight column
     - 65.8
     - the MAC array, beside the weight banks' pins

The floorplan stage stops when it finds another number of macros of a kind or a channel under its minimum. The floorplan check in CI holds the placed design to this section: the frozen core, the starting utilization within 1% of 53%, each macro's orientation, edge and halo, the pin-edge keep-outs and the pin sides.

Pin plan
--------

Each interface has its pins in one group on one die edge, placed where its logic stands. The input stream is on the west edge facing the input macro and the unpacker, the output stream on the east edge facing the output queue, and the register port, TAP, scan, clock and resets on the south edge. The north edge has no pin.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - side and layer
     - position
   * - input stream
     - ``s_axis_tdata[31:0]``, ``s_axis_tuser[1:0]``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 37
     - west, M4
     - centred on the input macro (y = 67.78 to 109.78), 86.17 to 91.36
   * - output stream
     - ``m_axis_tdata[31:0]``, ``m_axis_tuser[1:0]``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 37
     - east, M4
     - centred in the channel between weight banks 0 and 1 (y = 48.96 to 65.38), 54.59 to 59.77
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - south, M5
     - west of the TAP, 80.89 to 85.50
   * - TAP
     - ``tap_tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 5
     - south, M5
     - west of ``clk``, 86.94 to 87.52
   * - core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - south, M5
     - ``clk`` on the M5 track nearest the die centre (88.956), ``rst_n`` beside it (89.100)
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``, ``reg_ack``, ``reg_err``
     - 78
     - south, M5
     - east of ``rst_n``, 90.54 to 101.63

Pins stand on the tracks of their layer, 0.144 um apart (three tracks of M4 or M5), and the groups on the south edge are 1.44 um apart. The ports of a group follow the order of the table above, and each bus is in bit order, with bits ascending along the edge (south to north on the west and east edges, west to east on the south edge). No pin of another group stands between two pins of one group. The register port runs east from the clock towards the weight column that it loads, and the TAP and scan run west. The south groups take x = 80.89 to 101.63, inside the band between feature buffer 2 (east edge 76.71) and the weight column (142.52), and none stands in front of a macro.

Positions are computed from the macro places that the floorplan fixes and from the settings, never from the netlist, so that a netlist change cannot move a pin once the chip's floorplan is frozen. ``clk`` stands where the trunk of the clock tree starts (Clock tree). The hand-off pin table is generated from the abstract, so that the two cannot disagree. Release 1.0 (sign-off runs 16 and 17) set only the regions and left the order to the pin placer, so its buses were out of bit order, its scan inputs were spread along the south edge and the TAP pins stood between register port pins. Release 1.1 places every pin as this section states (runs/, record 18), and the floorplan check holds each bus to bit order and each interface to one group.

Power grid
----------

The grid is one mesh of VDD and VSS from the cell rails up to bumps on M9. M8 and M9 carry power alone, and M5 to M7 share their tracks with signals.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - VDD to VSS spacing (um)
     - pitch of one net (um)
     - share of the layer
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54 (two rows)
     -
   * - M5
     - straps over the rows and across every macro
     - 0.12
     - 0.072
     - 2.16
     - 11%
   * - M6
     - straps over the rows and across every macro
     - 0.288
     - 0.096
     - 4.32
     - 13%
   * - M7
     - mesh
     - 0.544
     - 0.48
     - 10.8
     - 10%
   * - M8
     - mesh
     - 1.6
     - 3.4
     - 10.0
     - 32%
   * - M9
     - mesh and bump landing, in VSS and VDD pairs
     - 1.6
     - 1.4
     - 10.0
     - 32%

The M9 straps stand in pairs, a VSS strap and a VDD strap 3 um apart from centre to centre, one pair every 10 um. The power stage's offset of 5.305 um (1.935 um on the compact die) puts the straps at x = 7.465 + 10 k (VSS) and 10.465 + 10 k (VDD) on the standard die. The bump pitch is five strap pitches, so every pad of the bump array covers two straps of each net: VDD 3.5 um west and 6.5 um east of the pad's centre, and VSS 6.5 um west and 3.5 um east. Straps that alternated every 5 um would leave each pad over two straps of one net and one of the other.

The M5 straps are stacked down to the M2 rails at a pitch of 2.16 um (40 sites) for each net, which keeps the current path along a rail of 18 nm width under 1.08 um. Each layer from M6 to M9 joins the one below wherever they cross. The V6 and V8 arrays use cut pitches of 0.078 um and 0.114 um, wider than the default, to keep within the kit's spacing rules. Over each macro the M5 and M6 straps reach its M4 supply pins, with 0.5 um of halo. The power stage fails on any supply pin left off its net.

Bumps and static drop
~~~~~~~~~~~~~~~~~~~~~

The specification feeds the block from VDD and VSS bumps at 50 um pitch, the spacing of neighbouring bumps. The bumps have 16 um pads and stand on a square array of 50 um pitch in x and y, centred on the die, with as many columns and rows as fit with a whole pad inside the die. On 177.93 um that is four by four, at x and y = 13.965, 63.965, 113.965 and 163.965 um. VDD and VSS alternate along every row and column, so each net has 8 bumps and every rail is fed across the whole die. Counted in steps along the rows and columns from the north-east corner, the bumps an even number of steps away are VDD, so the corner bump above the weight column, which draws the most current, is VDD.

.. list-table:: Bump nets, standard die
   :header-rows: 1

   * - y (um)
     - x = 13.965
     - x = 63.965
     - x = 113.965
     - x = 163.965
   * - 163.965
     - VSS
     - VDD
     - VSS
     - VDD
   * - 113.965
     - VDD
     - VSS
     - VDD
     - VSS
   * - 63.965
     - VSS
     - VDD
     - VSS
     - VDD
   * - 13.965
     - VDD
     - VSS
     - VDD
     - VSS

Each bump feeds the two M9 straps of its own net under its pad (Power grid). Sign-off's drop analysis feeds each of them at three points, on the pad's centre line and 1 um inside either pad edge, so each net has 48 feed points. ``flow/bumps.tcl`` writes them in the power stage, which stops on a bump with no strap of its net under its pad, and ``make power_sources`` copies them to ``flow/power_sources.toml``, which sign-off reads.

The specification allows 3% per rail at 1.25 times the power of the sustained workload. Static drop is proportional to the current, and sign-off therefore judges 2.4% at the workload's power, at SS. The SRAMs count 3 mW for each 64x256, 1 mW for each 256x64 and 0.5 mW for the 256x32, added to the clock power that their views state, which keeps the count at or above the specification's. The limit is the block's own share, and the chip's drop comes on top of it.

.. list-table:: Static drop at SS, sign-off run 64
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - bumps and feed points
     - 8 and 48
     - 8 and 48
   * - limit at 1.25 times the workload's power
     - 3%, 18.9 mV
     - 3%, 18.9 mV
   * - limit at the workload's power
     - 2.4%, 15.1 mV
     - 2.4%, 15.1 mV
   * - current at 1.0 GHz, 29.85 mW at 0.63 V
     - 47.4 mA, 5.92 mA a bump
     - 47.4 mA, 5.92 mA a bump
   * - worst drop at 1.0 GHz
     - 8.19 mV, 1.30%
     - 5.55 mV, 0.88%
   * - current at 1.2 GHz, 35.49 mW at 0.63 V
     - 56.3 mA, 7.04 mA a bump
     - 56.3 mA, 7.04 mA a bump
   * - worst drop at 1.2 GHz
     - 9.78 mV, 1.55%
     - 6.62 mV, 1.05%

The worst drop of each rail lies at the weight banks on the east edge, whose current crosses the M7 to M9 mesh to the nearest bumps of its net. Power and drop rest on the SRAMs' stated figures and are estimates for that part.

Clock tree
----------

The core clock tree is built from the ``clk`` pin at the middle of the south edge. A root buffer (``BUFx24_ASAP7_75t_L``) stands at the pin and drives a trunk on M5 to M7 to the first branch, which must stand within 30 um of the die centre (18.5 um in the layout of sign-off run 16, 25.7 um in release 1.3, where the tree builder's clustering moved it; the insertion check bounds what the longer trunk costs). The tree builder balances all sinks from there: the flops, the lockup latches, the ten SRAM clock pins behind their wrappers' clock gates, the other gated branches (150 up to release 1.3, 235 from release 1.4) and the register port domain's branch behind the test clock mux. It uses ``BUFx4`` to ``BUFx16f`` buffers, and ``BUFx24`` at the roots, and routes clock nets on M5 to M7.

The tree is built in the capture mode, where the test clock mux passes ``clk``, so that the register port branch is balanced with the core. The mux is fed from the tree's third level, so that the mux's delay takes the place of a buffer level on that branch. In the functional and BIST modes it passes ``reg_clk`` to the branch instead. Synthesis maps each clock gate to an ``ICGx1``, and the layout sizes 159 of the 160 up to ``ICGx2`` to ``ICGx8DC`` (the routed netlist of run 16). ``reg_clk`` and ``tap_tck`` are asynchronous to ``clk``, and their small trees are not balanced with it.

Insertion budget
~~~~~~~~~~~~~~~~

The specification's limit is 350 ps from the ``clk`` pin to any sink at SS with the late derate, in each mode, because the frame store and the perception fabric beside the block balance to 350 ps. The budget below allows seven buffer levels. A test clock mux or a clock gate takes the place of one distribution level on its branch and adds no level.

.. list-table:: Insertion, SS, late derate
   :header-rows: 1

   * - stage
     - cells
     - budget (ps)
     - layout of run 16 (ps)
   * - ``clk`` pin, input transition
     -
     - 10
     - 6.9 to 9.8
   * - root buffer at the pin
     - ``BUFx24``
     - 35
     - 27.0 to 31.1
   * - trunk to the first branch
     - ``BUFx16f``
     - 45
     - 36.0 to 41.6
   * - four distribution levels
     - ``BUFx16f``, ``BUFx8``
     - 4 x 40 = 160
     - 23.5 to 41.0 a level
   * - test clock mux, in place of the second distribution level
     - ``AO22x2``
     - within the levels
     - 39.1
   * - clock gate, in place of a distribution level
     - ``ICGx2`` to ``ICGx8DC``
     - within the levels
     - 23.8 to 28.4
   * - leaf buffer
     - ``BUFx4``, ``BUFx12``
     - 50
     - 36.3 to 48.8
   * - leaf wire to the sink pin
     -
     - 5
     - 0.1 to 1.9
   * - total
     -
     - 305
     - 272.8 at the latest of 13,772 sinks
   * - margin to 350 ps
     -
     - 45
     - 77.2

The figures of each stage are those of the 133 core clock paths that the flow's final timing report of run 16's build (``reports/final_setup.txt``) expands, and the total is the project's clock check over all sinks on the routed layout (runs/, record 16). The release 1.1 layout (sign-off runs 21 and 22) is built with the same tree settings, and its latest sink is at 271.0 ps of 13,253, a margin of 79.0 ps. That margin belongs to the block's own limit. The chip balances its tree against the register from which the port budgets count, whose latency the hand-off gives at SS and FF (Kobellite-DFU hand-off, Balancing with the chip).

Skew
~~~~

The specification's limit is 80 ps of skew over all sinks of the core clock at SS, in each mode. The tree builder aims at 50 ps, which leaves 30 ps for routing, the repair's buffers and the derates.

.. list-table::
   :header-rows: 1

   * - mode
     - sinks
     - latest (ps)
     - earliest (ps)
     - skew (ps)
   * - func, bist
     - 13,201
     - 271.0
     - 241.1
     - 29.8
   * - shift, capture
     - 13,253
     - 271.0
     - 241.1
     - 29.8

These are the project's clock check on the layout of sign-off runs 21 and 22 (release 1.1), at SS. At FF the latest sink is at 164.6 ps and the skew is 20.8 ps (func, bist) and 23.2 ps (shift, capture). The scan modes count 52 more sinks, those of the register port domain, which reaches ``clk`` through the mux only there. Release 1.0 (sign-off runs 16 and 17) had 13,709 and 13,772 sinks, 2,147 lockup latches among them, and a skew of 29.6 and 32.6 ps.

The 85 clock gates of release 1.4 add branches without adding a level, since each gate stands near its flops in place of a distribution buffer. On its layout (the project's clock check in ``make handoff`` on the layout of sign-off run 39) the core clock reaches 13,387 sinks in func and bist and 13,447 in shift and capture, the latest at 278.2 ps and the earliest at 242.5 ps at SS, a skew of 35.7 ps, and 174.9 ps with 27.2 ps of skew at FF. The threshold-voltage stage leaves every clock-network cell alone, so these are the tree as built and repaired.

Scan plan
---------

Every register outside the TAP and the reset synchronizers is a scan flop on one of 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. All chains shift on ``clk`` at 100 MHz, with all domains on ``clk`` in the scan modes. The chains are stitched after the first global placement, and the cells are then placed again with the chains in place.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0 (sign-off runs 16 and 17)
     - release 1.1 (sign-off runs 21 and 22)
     - release 1.4 (sign-off run 39)
   * - chains
     - 16
     - 16
     - 16
     - 16
   * - scan flops
     -
     - 11,611, on 152 clock nets
     - 11,611, on 152 clock nets
     - 11,613, 2,406 of them on the ungated root clock
   * - chain lengths
     - within 1% of the longest, which is 7 flops of 726
     - 725 and 726, spread 0.14%
     - 725 and 726, spread 0.14%
     - 725 and 726, spread 0.14%
   * - lockup latches (``DLLx1``)
     - one at each change of clock net or domain along a chain
     - 2,147
     - 1,519
     - 1,711
   * - chain wire
     - under 4% of routed signal wire
     - 13,025 um of 384,901 um, 3.38%
     - 13,328 um of 382,685 um, 3.48%
     - 15,149 um of 398,148 um, 3.80%
   * - scan enable tree, not held to the target
     -
     - 12,082 um, 3.14%
     - 11,869 um, 3.10%
     - 16,933 um, 4.25%

Chains are balanced first. The 11,611 flops give lengths of 725 and 726, and no rule below may move a chain outside the 1% band.

Each chain is ordered by clock branch first and by placement second. The flops behind one clock gate output form one group, the register port domain behind the test clock mux forms one more, and the flops on the root clock are grouped by placement. A gate's flops are spread over the die and interleaved with those of up to a dozen other gates, so a chain that kept every gate group whole would need 18,090 um of chain wire, 4.83% of routed signal wire, for 178 lockup latches (runs/, record 19). Each group is therefore cut into tiles of 8.64 um (``scan_gate_tile``), and a chain takes whole tiles. The compact die uses tiles of 6.48 um, because its denser placement took 4.03% of routed signal wire at 8.64 um; the smaller tiles bring it to 3.73% for 2,225 lockup latches in place of 1,754 (runs/, record 36). A tile is split only where a chain's length ends. Tiles follow each other along the chain by placement, so that the chain still starts and ends near the scan pins, and the flops inside a tile are ordered by placement. A chain then changes clock net only where one tile ends and the next begins, and a lockup latch stands at each such change and at each change of domain, and nowhere else. The latch is open while ``clk`` is low, and the flop after it takes the bit of the cycle before. A synchronizer's first stage is followed on its chain by its own second stage, so that it neither feeds a lockup latch nor ends a chain.

The scan wire target counts the wire that serves scan loads alone, measured on the routed layout by ``scripts/scan_check.py``: a whole net whose driver feeds only scan inputs, lockup latches or a scan output, and otherwise the wire that a net would lose without its scan loads. The scan enable's buffer tree is reported beside it and is not held to the target. Its wire follows from the 11,771 pins that it must reach, one for each scan flop and clock gate, and not from the chain order. Counted with the tree, scan takes 6.58% of routed signal wire in release 1.1. In release 1.4 the 85 new gates split the root clock's flops into more branches, so a chain changes branch 233 times more than in release 1.3 (1,478 lockup latches), and chain wire is 3.80%, with the enable tree 8.06% in all.

Release 1.0 ordered each of 16 vertical strips of the die row by row, shortened by 2-opt with a change of clock net counted as 5 um of wire (runs/, record 04). The gated flops were interleaved with root flops there, and its chains changed clock net 2,147 times. A lockup latch marks a change of clock net as the nets stand before the tree is built, so two flops on one net that the tree later puts on different leaf buffers get none. Their hold is met by the hold repair, and hold in all modes at FF is at least +10.4 ps in sign-off runs 21 and 22.

Stall status
------------

STATUS.output_stall and STATUS.input_late tell the host why a frame took longer than its slots, as the interface document specifies (Stall status). Release 1.2 added them to release 1.1 in the metal layers alone (ECO 1, in this plan at commit 5bf091a). From release 1.3 they are RTL.

The sequencer gives two set terms and the register file keeps two sticky bits, cleared by the core reset and by a STATUS write of 1:

* due = frame_active and not frame_ending and the datapath reset released and the sequencer idle
* output_stall set = due and head_next_emit and not output_space
* input_late set = due and input_next and no beat held in the unpacker
* next state = not core reset and (set or (bit and not (STATUS write and write data bit)))
* read data bit = the 1.1 read data bit or (STATUS read and bit)

The datapath reset is the core reset or the synchronized BIST mode (``datapath_rst_n`` in ``rtl/kobellite_dfu.v``). The read leg is an OR into the response register's D input.

Speed grades
------------

Release 1.3 is one layout signed off twice: ``signoff/kobellite_dfu_1200mhz.toml`` under the 1.2 GHz grade's limits (``clk`` 0.833 ns in func, capture and bist), and ``signoff/kobellite_dfu.toml`` under the specification's limits at 1.0 GHz. The two grades differ in the core clock period and nothing else. The port budgets stay in absolute time, so the input stream leaves 433 ps inside the block and the output stream 283 ps at 1.2 GHz. The constraints take the period from ``CLK_PERIOD_PS`` (833 or 1000), which each configuration sets in its modes. The layout is built at 833 ps.

Where the cycle goes
~~~~~~~~~~~~~~~~~~~~

Every endpoint with less than 167 ps of slack at 1.0 GHz in release 1.1 would fail at 0.833 ns with the same cells. The trial placement of the grade (runs/, record 26) was therefore timed at 833 ps, at SS, in func, capture and bist, with every class split by the register groups at its ends. With SLVT cells allowed, placement's repair met every endpoint, and no class came within 15 ps. The classes that the plan expected to fail, with their placed slack, were the adder tree (+41.0 ps), the requantizer's multiply (+31.6 ps), the register port's read multiplexer in capture (+45.6 ps), ``m_axis_tready`` to the output buffer (+23.2 ps) and the reset mask to ``m_axis_tvalid`` (+58.0 ps).

Levers
~~~~~~

Each lever was taken only where a path report called for it (runs/, records 26 and 27).

.. list-table::
   :header-rows: 1

   * - lever
     - taken
     - report line that decided it
   * - threshold voltage: LVT and SLVT in synthesis and repair, SLVT at most 35% of cells
     - yes
     - the trial placement met 833 ps only with 7.5% SLVT cells (record 26)
   * - adder tree in carry-save form inside the product stage, requantizer rebalanced
     - no
     - placed +41.0 and +31.6 ps, routed +12.5 ps at the worst MAC path in run 28 and +26.8 ps in run 31 (records 27 and 28)
   * - ``m_axis_tready`` only selects between next states of the output buffer
     - yes, for the count
     - routed, sign-off's worst path at SS in every mode, ``m_axis_tready`` to ``u_out_stream.count[1]`` at +5.1 ps (record 27)
   * - reset mask fed from a copy of the reset synchronizer beside each stream
     - no
     - routed +92.4 ps from ``rst_n`` to ``m_axis_tvalid`` in run 28 and +99.7 ps in run 31 (records 27 and 28)
   * - register port read data one more ``clk`` register in capture
     - no
     - placed +45.6 ps, routed +88.6 ps in run 31 (records 26 and 28)
   * - MAC column and port register placement, tree builder's skew bound
     - no
     - sign-off's port skew 17.8 ps against 41.7 ps (5% of 0.833 ns), tree skew 32.0 ps at SS
   * - setup repair on the global routes aimed at +26 ps instead of +10 ps (``route_setup_margin``)
     - yes, from release 1.6
     - the first layout of release 1.6's netlist gave +15.1 ps at SS at sign-off, on ``s_axis_tvalid`` to ``u_unpack.beat_data``, and the flow's +17.8 ps routed on MAC column paths; with the lever, sign-off gave +20.4 ps in run 56 and +26.6 ps in run 64 (records 36 and 37)

The output buffer keeps two entries and its asynchronous reset mask, so its stop point, ``output_space`` and STATUS.output_stall are those of release 1.2. Only the count's next state is written differently: ``m_axis_tready`` selects between the count after a pop and the count kept, each made from the push term without it (``rtl/dfu_out_stream.v``). The read pointer's toggle on a pop and the data path are unchanged.

Cell area and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is that of release 1.2, so the synthesized cells, scan flops counted, may take at most 7,040 um2 for a starting utilization of 0.52 to 0.54 of the 173.61 um core. Release 1.3 synthesizes to 6,833 um2 (0.533), since an SLVT cell has the footprint of its RVT twin and no lever added logic. Synthesis and every repair may use all three flavours. ``make cell_flavours`` counts each flavour in the routed layout with its leakage at SS, and the layout check fails over 35% SLVT. The figures of the release 1.3 layout are in the hand-off document at commit cb8acdb (Release 1.3).

Layout
~~~~~~

The grade is built from synthesis with the floorplan, pin and scan scripts of release 1.2, so the outline, the signal pins, the pin order and the macros are release 1.2's, while the bumps follow the 50 um array (Bumps and static drop). ``make check_dropin`` holds the new abstract's outline, signal pins and pin order to release 1.2's (``views/release_1_2``), and its supply pins and feed points to the committed abstract and ``flow/power_sources.toml``. Spare flops take their nearest flop's leaf (Spare cells), once after the tree is built and again in the routed repair stage, after the clock repair and the routing have moved cells. The released layout's identity (routed DEF and netlist digests, tool versions and thread count) is committed in ``tools/``, as the base of a later metal ECO, and ``make identity_check`` compares a rebuild with it.

Power recovery
--------------

Release 1.4 is a new layout of release 1.3's function that gives back the power that the 1.2 GHz grade cost. The goals are sign-off's power on the sustained window at SS: at most 31.7 mW at 1.0 GHz, release 1.2's figure, and at most 37.7 mW at 1.2 GHz. The SRAMs count fixed figures at each grade (20.24 and 24.03 mW), so the whole cut comes out of the logic, which drew 12.62 and 15.05 mW in release 1.3. Saved dynamic power counts 1.2 times at 1.2 GHz and saved leakage once, so once more than about 0.1 mW of leakage comes back the 1.2 GHz goal binds: the cut was sized against both goals (design review, P4). Timing keeps its margin at 1.2 GHz, +20 ps of setup at SS in func, capture and bist and +9 ps of hold at FF, and the layout takes release 1.2's place with release 1.2's outline, signal pins and pin order, its bumps on the 50 um array (Bumps and static drop).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power_breakdown`` reads a sign-off run's per-instance power, its activity annotation and the routed DEF, and splits the power by kind (clock tree buffers and gates, flop clock pins, flop internal and data power, lockup latches, combinational logic, hold buffers and the repair's other cells, leakage by threshold flavour, the SRAMs), by unit, and by register group on the ungated root clock. The clock network is traced in the DEF from the clock ports, and the kinds must add up to the run's figure and agree with sign-off's own clock, sequential and combinational split. A flop's clock-pin share is estimated from the run itself: the median internal power of the root-clock flops of its type whose outputs never change in the window. The load duty of each root-clock group, the share of the window's cycles in which it takes a new value, comes from the locked testbench on the RTL with a generated probe bound in, at the run's test, seed, period and window.

In release 1.3 the flop clock pins were the largest item, 4.65 of the logic's 12.62 mW at 1.0 GHz. A root-clock ``SDFHx1`` in RVT draws 0.955 uW at 1.0 GHz from its clock pin alone, whether or not it loads. 4,839 flops sat on the root clock, and 2,125 of them, in 243 groups, loaded in fewer than 1% of the cycles (runs/, record 30).

Clock gating
~~~~~~~~~~~~

Each low-duty group stands behind a ``dfu_clock_gate`` of its own, whose enable is the condition that already selected the group's load. Every gate is opened by ``scan_en``. A gate opens in reset only on the reset of its own registers, so the two frame-count and geometry gates of the register file open on the core reset, and the other 83 open on no reset, because their registers have none. Registers that hold through a reset (the register port's response, the weight staging words) must not load in reset, or ``reg_rdata`` would change under a raised ``reg_ack`` (design review, P1). No new gate in a datapath unit gates a register with a reset, so none needs the datapath reset term, and the output stream's ``tlast`` and ``tuser`` markers, which the datapath reset clears on BIST entry, stay on the root clock (P2).

.. list-table:: Gated register groups
   :header-rows: 1

   * - group
     - flops
     - gates
     - enable
   * - memory collars' write data (``pin_write_data``)
     - 1,184
     - 10
     - the write loaded into ``pin_write`` in the same cycle
   * - feature buffers' result assembly bytes
     - 384
     - 48
     - a result for the byte's channel
   * - weight staging words (``u_regs``)
     - 256
     - 8
     - a write of the word, with the core reset high
   * - sequencer positions, stripe geometry, slot flags
     - 192
     - 3
     - frame begin or slot start
   * - operand select F2 result bytes and head operand
     - 128
     - 9
     - a result for the byte's channel, and the head load
   * - output stream beat fields
     - 52
     - 2
     - a depth or confidence result into the entry
   * - unpacker beat and pixel lanes
     - 57
     - 2
     - ready, and the pixel take
   * - register port response
     - 33
     - 1
     - the core's answer
   * - frame count and geometry
     - 36
     - 2
     - a finished frame or a geometry write, or the core reset
   * - all
     - 2,322
     - 85
     -

The collars' write data registers loaded in every cycle before. The macro reads its data pins only in a write (``sim/`` and the kit's own models take ``wd_in`` only with ``ce_in`` and ``we_in``), so the register now loads only in a cycle whose write request is loaded into ``pin_write``, and holds otherwise. It is the one register whose contents differ from release 1.3's, and only in cycles without a write. The unpacker's beat gate opens on ``ready`` rather than on the accept, because ``s_axis_tvalid`` arrives 400 ps into the cycle, too late for a gate's enable. An array written by per-entry gates is made of per-entry registers, since an array written under several clocks reads as a multi-clock memory. Every enable is a registered condition through a few gates, timed at 833 ps against the gate's own clock, which leaves the tree earlier than its flops' clock.

Threshold-voltage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage on the routed database, ``5_4_power_recovery`` (``flow/power_recovery.tcl``), swaps cells to a slower flavour of the same footprint, SLVT to LVT and then LVT to RVT, the cells with the most leakage to gain first. Every cell of the clock network is left out: the tree's buffers and inverters and the root buffer, traced from the clock ports, the clock gates, the test clock mux and the lockup latches. A whole tree level swapped would move launch and capture alike, so slack would accept it while insertion passed 350 ps and hold at FF lost about 4 ps a leaf (design review, P3). Each swap is judged on timing updated after the swaps before it: the worst setup and hold slack over the cell's pins and the drivers of its input nets, in every mode at both corners, must stay at or above the stage's floors of +22 ps setup and +12 ps hold, which keep guards of 2 and 3 ps above sign-off's bars for the spread between the flow's extraction and sign-off's (runs/, record 31). The L, R and SL masters have equal footprints and pin shapes, which the stage checks, so no net is routed again, and the repair would run again only on a failed check. Sizing down and data gating were not taken (runs/, record 30).

Results
~~~~~~~

Sign-off run 39 gives 29.62 mW at 1.0 GHz and 35.22 mW at 1.2 GHz, against 32.86 and 39.07 mW in release 1.3 and the goals of 31.7 and 37.7 mW. The logic fell from 12.62 to 9.38 mW at 1.0 GHz. The flop clock pins and the clock tree gave most of it (from 4.65 and 3.31 mW to 2.49 and 2.65 mW), the slower cells of the threshold stage the rest, and cell leakage in sign-off's count fell from 0.40 to 0.29 mW (runs/, records 32 and 33). Setup at SS at 1.2 GHz is +24.8 ps and hold at FF +10.3 ps, insertion 278.2 ps and skew 35.7 ps at SS, and SLVT cells 2.9% of the cells.

Compact die
-----------

Release 1.5 adds a second layout of release 1.4's netlist, the compact die (``kobellite_dfu_compact``), for a cost-reduced chip with one sensor pair. It keeps the module, the ports, the ten memories, the units, the clock gates, the chains, the BIST, the TAP and the synthesized netlist of release 1.4, and changes only the floorplan, the pin positions, the bump map and the build. The core is sized for 65% starting utilization in place of 53%. The die is built and signed off at 1.0 GHz alone, with its layout's constraints at 1,000 ps. It is not a drop-in for release 1.2's place, since it has its own abstract, pin positions and bump map. The standard die keeps its floorplan and pins.

``make DIE=compact`` builds the compact die in ``build/kobellite_dfu_compact`` from the netlist that synthesis writes for the standard die. The layout stages read ``flow/die_compact.tcl`` after ``flow/settings.tcl``. That file sets the core, the output channel of the weight column, the feature pitch, the offset of the south pins, the offset of the M9 straps and the placement density, and every other setting is the standard die's. The data flow is unchanged, so the topology of the Floorplan section holds, and the numbers below are derived again for the smaller core.

Compact outline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area, flops as scan flops (release 1.4's netlist, as the floorplan stage prints it)
     - 6,754.4 um2
   * - macro area
     - 9,232.9 um2
   * - core area at 65%
     - (6,754.4 + 9,232.9) / 0.65 = 24,596 um2, a square of 156.83 um
   * - core, rounded up to 2,905 sites of 0.054 um and 581 rows of 0.27 um
     - 156.870 um square, 24,608.2 um2
   * - starting utilization on that core
     - 15,987.3 / 24,608.2 = 65.0%
   * - die, with the core 2.16 um (eight rows) in from each edge
     - 161.19 um square, 25,982.2 um2, aspect 1.0
   * - area saved against the standard die's 31,659.1 um2
     - 5,676.9 um2, 18%

The compact configuration's outline goals are a die area of 25,400 to 26,300 um2 and an aspect of at most 1.25, and the floorplan check holds the starting utilization to 65% within 1%. Both dies take one netlist, which must therefore fit both windows. The standard core accepts 6,440 to 7,043 um2 of cells at 0.52 to 0.54, and the compact core 6,516 to 7,008 um2 at 0.64 to 0.66, so the shared window is 6,516 to 7,008 um2 (flops as scan flops).

Compact macros and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macros
     - master
     - orientation
     - lower-left corner
   * - weight banks 0, 1 and 2
     - ``fakeram7_64x256``
     - R0, pins facing west
     - x = 125.78, y = 2.16, 61.056 and 112.08
   * - feature buffers 0, 1 and 2
     - ``fakeram_256x64``
     - MY, pins facing east
     - x = 2.16, 28.89 and 55.62, y = 2.16
   * - feature buffers 3, 4 and 5
     - ``fakeram_256x64``
     - MY, pins facing east
     - x = 2.16, 28.89 and 55.62, y = 116.928
   * - input rows
     - ``fakeram7_256x32``
     - MY, pins facing east
     - x = 2.16, y = 59.424

The weight column needs 3 x 46.80 = 140.40 um of the 156.87 um core height, which leaves 16.47 um for its two gaps. Two channels at the 12 um minimum would need 164.40 um, and evenly spaced banks would have gaps of 8.24 um, so the floorplan stage would stop (design review, C1). Only the gap between banks 0 and 1 carries the output stream's 37 pins and their port buffers, and only that gap keeps the minimum:

* Bank 0 stands flush with the south core edge.
* Bank 1 stands 12 um above bank 0, rounded up to whole rows (218 rows, y = 61.02). The macro placement grid (0.048 um in y) puts it at 61.056, so the output channel is 12.096 um wide and carries a soft blockage, as on the standard die.
* Bank 2 stands flush with the north core edge. Its place, 159.03 - 46.80 = 112.23, is rounded down to the row grid (112.05), and the macro placement grid puts it at 112.08, so its top edge is 0.15 um below the core edge.
* The 4.224 um gap between banks 1 and 2 carries no pins and is covered by a hard placement blockage. The rows that cross it end at the weight column's row halo (x = 124.686), as the rows beside the banks do, so that no tap or end cap stands in the gap.

The floorplan stage takes the output channel (``weight_output_channel``) and the feature pitch (``feature_pitch``) as settings of each die. Both are empty for the standard die, which keeps its evenly spaced banks with 16.6 um gaps and a third of the west half as its feature pitch. The stage stops when the output channel is under 12 um or the highest bank ends above the core.

A third of the compact west half (78.435 / 3 = 26.145 um) would leave pin channels of 9.43 um, under the 10 um minimum. The feature pitch is therefore the macro's 16.72 um plus the 10 um channel, rounded up to whole sites: 495 sites, 26.73 um, for channels of 10.01 um. The feature rows take 3 x 16.72 + 2 x 10.01 = 70.18 um, so feature buffer 2 ends at x = 72.34, inside the west half, which ends at 80.595, and its pin channel ends at 82.35. The north row stands on the row and macro grids at y = 116.928. The input macro stands centred between the feature rows on the same grids.

.. list-table:: Keep-outs, channels and bands
   :header-rows: 1

   * - item
     - compact die (um)
     - standard die (um)
   * - row halo around every macro
     - 1.08
     - 1.08
   * - soft keep-out along each macro's pin edge
     - 5.0
     - 5.0
   * - pin channel between two feature macros (at least 10.0)
     - 10.01
     - 12.2
   * - output channel between weight banks 0 and 1 (at least 12.0), soft blockage
     - 12.096
     - 16.6
   * - gap between weight banks 1 and 2
     - 4.224, hard blockage
     - 16.6, soft blockage
   * - MAC band from the feature rows to the weight column
     - 53.44
     - 65.81
   * - the same band clear of feature buffer 2's pin channel and the weight column's keep-out
     - 38.43
     - 48.6
   * - band between the feature rows (y = 44.16 to 116.928)
     - 72.77
     - 89.52

The logic takes a larger share of the smaller bands. Outside the macros' halos, keep-outs and blockages, the floorplan leaves 12,306 um2 of rows on the compact die and 17,284 um2 on the standard die, so the 6,754.4 um2 of cells fill 55% of their free area against 39%. Global placement spreads the cells to a density of 66% (62% on the standard die) to fit the logic in its bands.

Routing is the known risk of the smaller core. The 256-bit weight word fans out across all four columns in the narrower MAC band, and release 1.3's global routes on the standard die had an overflow of 4,527 after their first pass, which their iterations cleared to 3 and 4 (runs/, record 27). The compact floorplan is therefore judged by its global route congestion map at placement, before any detailed route. A change of macro places, channel widths, pin positions or placement density follows a reason read from that map and is written in this section with its reason. The congestion map and its figures are measured in the run records.

Compact pin plan
~~~~~~~~~~~~~~~~

The pin sides, groups, order, layers, pitch and bit order are those of the Pin plan. The positions are derived from the compact die's macro places.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - side and layer
     - position
   * - input stream
     - 37
     - west, M4
     - centred on the input macro (y = 59.424 to 101.424), 77.820 to 83.004
   * - output stream
     - 37
     - east, M4
     - centred in the output channel (y = 48.96 to 61.056), 52.428 to 57.612
   * - scan
     - 33
     - south, M5
     - one group gap east of feature buffer 2's pin channel, 83.772 to 88.380
   * - TAP
     - 5
     - south, M5
     - 89.820 to 90.396
   * - core clock and reset
     - 2
     - south, M5
     - ``clk`` at 91.836, ``rst_n`` at 91.980
   * - register port
     - 78
     - south, M5
     - 93.420 to 104.508

On the standard die the south groups are placed around ``clk`` at the die centre. On the compact die, centred that way, the scan group would start at 72.54 um, within feature buffer 2's pin channel, and any feature channel over about 10.1 um would put it in front of the macro and stop the pin stage (design review, C2). The compact die's south groups therefore start one group gap (1.44 um) east of feature buffer 2's pin channel at its 10 um minimum (82.34 um), on the nearest M5 track, and run east in the order scan, TAP, ``clk`` and ``rst_n``, register port. They take x = 83.772 to 104.508, clear of the feature channel and of the weight column's keep-out (from 120.78). The offset is a setting of each die (``south_pin_offset``) and is empty for the standard die. The pin stage stops when a south pin stands in front of a macro.

``clk`` stands 11.24 um east of the die centre (80.595). The tree is built from the ``clk`` pin as on the standard die, and its first branch must stand within 30 um of the die centre, which the clock tree stage checks. The first branch's distance, the insertion and the skew of the compact layout are measured in the run records.

Compact bumps and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the layers, widths, pitches and strap pairs of the Power grid section, and the bumps keep the 16 um pads, the 50 um array centred on the die and its rule for the nets (Bumps and static drop). Three columns and three rows fit on 161.19 um with a whole pad inside the die, at x and y = 30.595, 80.595 and 130.595 um. The four corners and the centre are VDD, five bumps, and the middles of the four edges are VSS, four bumps. The north-east corner, over the weight column, is VDD as on the standard die.

.. list-table:: Bump nets, compact die
   :header-rows: 1

   * - y (um)
     - x = 30.595
     - x = 80.595
     - x = 130.595
   * - 130.595
     - VDD
     - VSS
     - VDD
   * - 80.595
     - VSS
     - VDD
     - VSS
   * - 30.595
     - VDD
     - VSS
     - VDD

The compact die offsets the M9 pairs by 1.935 um in place of 5.305 um, which puts the straps at x = 4.095 + 10 k (VSS) and 7.095 + 10 k (VDD), so that every pad covers two straps of each net, 3.5 and 6.5 um either side of its centre as on the standard die. Each bump feeds the two straps of its own net at three points, 30 feed points on VDD and 24 on VSS (``flow/power_sources_compact.toml``).

A rail's current is shared by five VDD or four VSS bumps, against eight on the standard die. At equal power a VDD bump of the compact die therefore carries 1.6 times the current of a standard die's bump, and a VSS bump twice as much.

.. list-table:: Static drop at SS, 0.63 V
   :header-rows: 1

   * - figure
     - standard die at 1.0 GHz, sign-off run 64
     - compact die, sign-off run 64
   * - power on the sustained window
     - 29.85 mW
     - 29.18 mW (goal 29.6 mW)
   * - current a rail
     - 47.4 mA
     - 46.3 mA
   * - bumps, VDD and VSS
     - 8 and 8
     - 5 and 4
   * - feed points, VDD and VSS
     - 48 and 48
     - 30 and 24
   * - current a bump, VDD and VSS
     - 5.92 mA on each
     - 9.26 and 11.6 mA
   * - worst drop on VDD
     - 8.19 mV, 1.30%
     - 8.50 mV, 1.35%
   * - worst drop on VSS
     - 5.55 mV, 0.88%
     - 11.65 mV, 1.85%
   * - limit at the workload's power
     - 15.1 mV, 2.4%
     - 15.1 mV, 2.4%

As on the standard die, the worst drop of each rail lies at the weight banks on the east edge.

Compact clock tree and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree takes the settings of the Clock tree section: the root buffer at the ``clk`` pin, a trunk on M5 to M7, the buffers and the tree builder's 50 ps aim, with the tree built in the capture mode. The limits are 350 ps of insertion and 80 ps of skew at SS in every mode. A trunk from the pin to a first branch at the die centre runs 80.6 um north and 11.2 um east, 91.8 um in all against 89.0 um on the standard die, so the trunk is shorter only where the tree builder puts the first branch south or east of the centre.

The 11,613 scan flops of release 1.4's netlist form 16 chains of 725 and 726 flops, ordered on the compact die's own placement by the rules of the Scan plan, with a lockup latch at every change of clock branch or domain. Chain wire must stay under 4% of routed signal wire. The chain definitions, the one STIL protocol (at 1.0 GHz) and the spare list are the compact die's own, in ``views/compact``. The chain figures are measured in the run records.

Compact flow and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

Every layout stage of the compact die, from placement to the threshold-voltage stage, times the constraints at 1,000 ps (``CLK_PERIOD_PS`` = 1000). The threshold-voltage stage keeps its floors of +22 ps setup and +12 ps hold, judged at 1.0 ns, and leaves the clock network out as on the standard die. The hand-off views are written to ``build/handoff_compact``, and the committed ones to ``views/compact``. The released layout's identity goes to ``tools/layout_1_5_compact.txt``, beside release 1.4's.

The sign-off configuration ``kobellite_dfu_compact`` applies the limits of the 1.0 GHz grade with two goals changed: a die area of 25,400 to 26,300 um2, and at most 29.6 mW on the sustained window at SS, which is release 1.4's 29.62 mW (sign-off run 39) rounded down (design review, C4). Every other limit stands, and the release floors are +20 ps of setup at SS in func, capture and bist and +9 ps of hold at FF. Wire length should fall by about the square root of the area ratio, (25,982 / 31,659)^0.5 = 0.91, so logic dynamic power should fall by a few percent. The release run builds both layouts side by side, each at six threads, and runs the three sign-off configurations one after another.

The landing checks also take the compact die through placement with its floorplan check and sign-off's early run on its placed design, and run ``signoff run --only lock,design`` on its configuration, so that a change to a shared script or the netlist that breaks only the compact die fails when it lands (design review, C5).

.. list-table:: Compact die results
   :header-rows: 1

   * - figure
     - goal
     - compact layout
   * - global route congestion at placement
     -
     - measured in the run records
   * - worst setup at SS, func, capture and bist
     - +20 ps
     - measured in the run records
   * - worst hold at FF
     - +9 ps
     - measured in the run records
   * - power on the sustained window at SS
     - 29.6 mW
     - measured in the run records
   * - static drop at the workload's power
     - 2.4%
     - measured in the run records
   * - clock insertion and skew at SS
     - 350 ps and 80 ps
     - measured in the run records
   * - chain wire
     - under 4%
     - measured in the run records
