14 Timing margin by path class on sign-off run 13's layout
==========================================================

Sign-off run 13 passed with two timing figures: setup +36.7 ps at worst (func, capture and bist at SS) and hold +10.0 ps at worst (shift at FF). ``make timing_margin`` splits every timed endpoint into path classes by where its worst path starts and ends, in each of the four modes at SS and at FF, and names the worst path of each class with what it spends. The figures below are of run 13's layout, ``build/kobellite_dfu/final.def`` of commit 2e1edb4 (sha256 6be51df12c8f), and will be regenerated on the final layout after integration.

Method
------

The analysis repeats sign-off's timing set-up with its own commands, so that its slacks can be compared with sign-off's:

* Parasitics are extracted from the routed DEF by OpenROAD's extractor with the kit's rules (``scripts/extract_parasitics.tcl``). The kit's technology LEF gives every cut layer zero resistance, so the via resistances of the kit's RC settings are set on the database first. The SPEF equals sign-off's, line for line apart from its date. The kit's rules hold one corner, so SS and FF read the same wires, as in sign-off, whose SS, TT and FF files are the same file.
* Each mode and corner is one OpenROAD session (``scripts/timing_margin.tcl``) on the corner's LVT and RVT cell views and the SRAMs' typical view. The mode's committed constraints are read after the parasitics, since their port budgets measure the mean clock arrival, and the parasitics are read once more after them. Clocks are propagated, with on-chip variation, recovery and removal checks and clock gating checks.
* The kit's clock gates pass no rising edge in the timer while ENA or SE is held at 1, because of a condition on their clock arc, which leaves the gated registers untimed in the shift mode. The analysis reads copies of the two sequential libraries without that condition, made in the build folder, as sign-off times those registers. With the kit's own libraries, hold in the shift mode at FF read +10.2 ps against sign-off's +10.0 ps.
* The script reads no file of sign-off's run folder. Only the comparison reads ``build/signoff/kobellite_dfu/report.json``, which ``make signoff`` writes. It stops when that report is missing or was made on another layout (by the DEF's hash), and ``MARGIN_SIGNOFF=`` leaves the comparison out, saying so in the report's first line.

The classes are taken in this order: paths under ``set_max_delay`` (the crossings between ``clk``, ``reg_clk`` and ``tap_tck``, the ``rst_n`` bound and the register port's read data), recovery and removal, clock gate enables, paths of the slower clocks (``reg_clk domain``, ``tap_tck domain``), and the core clock's paths by their start (register, SRAM output, input port) and end (register data pin, scan input or lockup latch, SRAM input, output port). A path that starts on one clock and ends on another without a bound would form a crossing class, and none does.

Each class's worst path is described by these terms:

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - cells
     - cells between the launching and the capturing register, SRAM or port
   * - path
     - from the launch clock's arrival to the data arrival, with the clock to output, the SRAM's access or the input budget
   * - wire delay
     - share of the path in net delay between a driver and its load
   * - wire load
     - share of the capacitance that the path's drivers charge which is wire; the timer counts that charge into the driver's delay
   * - span
     - Manhattan distance from driver to load, summed along the path
   * - skew
     - capture clock latency minus launch clock latency, after the common-path credit; a port counts from its reference register
   * - SRAM
     - the macro's access time (clock to output, late derate 1.10 on its typical view) or its setup or hold time
   * - limit
     - the largest of the terms that a change to the path can move: cell delay, wire delay, skew, SRAM access or setup, port budget for setup; skew or the end's hold requirement for hold

Agreement with sign-off
-----------------------

The worst setup and hold slack of every mode and corner equals run 13's ``report.json`` figures to 0.1 ps. The worst path in each of sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` files is the worst path of one class here, with the same start, end and slack. The endpoint counts and the counts under 15 ps also equal those of sign-off's own per-endpoint slack lists in ``timing/MODE/CORNER/sta.tsv``: no setup endpoint in any mode or corner, none for hold at SS, and 111 (func, shift, bist) and 109 (capture) for hold at FF. Those counts were read once by hand, and the script does not read those files.

Classes on their margin
-----------------------

No class is within 15 ps for setup, and no class is within 15 ps for hold at SS. For hold at FF, four classes hold every endpoint under 15 ps, and three more lie just above it. The hold uncertainty of 8 ps is inside every figure.

.. list-table:: Hold at FF, classes under 20 ps
   :header-rows: 1

   * - class
     - worst (ps)
     - endpoints under 15 ps
     - limit
     - what would move it
   * - recovery and removal
     - +10.0 (shift), +10.2 (func, bist)
     - 6
     - removal time at the reset pins of both stages of the ``reg_clk`` reset synchronizer, against 52 ps from ``reg_rst_n`` through four buffers (+10.0 ps), and at the TAP's four state flops from ``tap_trst_n`` (+13.8 ps)
     - a delay cell on each reset's branch to these pins, or a minimum input delay above 0 ps for ``reg_rst_n`` and ``tap_trst_n`` from the integrator
   * - register to scan input
     - +10.4
     - 71
     - adjacent flops whose output feeds the next scan input directly (no cell, 1 um), 5 ps of skew and the scan input's hold time
     - a hold buffer on each of these links, which their setup slack (298 ps or more at SS, in capture) easily pays for; the routed repair aims only 3 ps past zero
   * - register to SRAM
     - +11.4
     - 33
     - the macro's 50 ps hold time at ``wd_in`` against 69 ps from the collar's pin register
     - a delay cell between the collar's pin registers and the macro; the 50 ps rests on the typical-only view, so this margin is an estimate
   * - register to register
     - +14.7
     - 1
     - 13.5 ps of skew from the capture register beside the weight banks to a column's broadcast register, one cell between them
     - a hold buffer, or a closer balance of the banks' and the columns' leaf clocks
   * - input to register (shift), ``reg_clk domain``
     - +15.0, +15.2
     - 0
     - ``reg_wdata`` with 0 ps of minimum input delay at its reference register, captured 16 ps later than that register
     - a delay cell at the port buffer, or a larger minimum input delay
   * - ``tap_tck domain``
     - +15.8
     - 0
     - ``tap_tms`` with 0 ps of minimum input delay, captured 11.5 ps later than its reference register
     - the same as the register port

For setup the nearest class is register to register at +36.7 ps (SS, func, capture and bist): the multiply of a MAC column from the operand register to the product register, 20 cells and 895 ps of the 1,000 ps period, with no wire to speak of (11 um, 8% of the load). It is limited by logic depth alone, and only a shallower multiplier or faster cells would move it: the layout holds no SLVT cell, against the specification's ceiling of 35%. The port classes come next (input to register +114.0 ps with 400 ps of input budget, register to output +114.7 ps with 550 ps of output budget), then the register port's read multiplexer under the 1 ns crossing bound (+149.0 ps, 12 cells). The SRAM classes have over 360 ps of setup slack at SS. In the shift and capture modes the worst setup path is the reset's mask of ``m_axis_tvalid``, bounded to 1 ns from ``rst_n`` less the 550 ps output budget (+136.6 ps, 10 cells over 177 um).

Run time
--------

``make -j2 timing_margin`` on two cores took 15 min 14 s (28 min of processor time) from an empty folder, and an earlier run 14 min 38 s, while other jobs ran on the machine: under a minute of extraction, then eight sessions of 3 to 4.5 minutes, two at a time. Both runs gave the same results. Most of a session is spent reading the constraints, whose port budgets measure the clock arrival at every register, and the classification itself takes under 20 s. A rerun after a change to the analysis script alone redoes only the sessions. On eight cores (``make -j8 timing_margin CPUS=0-7``) the sessions would run at once.

To refresh this record on a new layout, run ``make signoff`` and then ``make -j2 timing_margin``, replace the report below with ``build/kobellite_dfu/timing_margin/timing_margin.rst``, and revise the two sections above from its tables.

Checks of the script
--------------------

Each stop was seen once on a bad input: the report stopped on a copy of the results whose func SS setup figure was raised by 10 ps (more than 3 ps from sign-off), on a class line that no longer held the run's worst slack, on a sign-off report of another layout (the placed DEF given as the layout), on a missing sign-off report and on a missing mode. The library copy stopped when given a library with no condition to remove, and a session stopped on a missing SPEF.

Not covered
-----------

* TT, which sign-off also checks, is not analysed here. Its worst hold in run 13 is +10.4 ps (shift), above FF's +10.0 ps.
* The SRAMs' access, setup and hold come from their typical-only views with the constraints' 10% derate, at both corners, so every SRAM figure here is an estimate.
* The class names rest on the kit's scan flops naming their scan input SI and on the SRAMs being marked as memories in their views.
* The limit names the largest single term, which says where a change would act, not that the other terms are small.
* The sessions use a few of the timer's inner Tcl commands (a path report into a string, the JSON path format, the worst slack), which a new OpenROAD version may rename. A session then stops with an error and gives no figures.

Report
------

Layout ``build/kobellite_dfu/final.def`` (sha256 6be51df12c8f), parasitics ``build/kobellite_dfu/timing_margin/extracted.spef``, compared with build/signoff/kobellite_dfu/report.json, which was run on this layout.

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup, sign-off
     - hold
     - hold, sign-off
   * - func
     - SS
     - +36.7
     - +36.7
     - +24.9
     - +24.9
   * - func
     - FF
     - +260.2
     - +260.2
     - +10.2
     - +10.2
   * - shift
     - SS
     - +136.6
     - +136.6
     - +20.0
     - +20.0
   * - shift
     - FF
     - +285.3
     - +285.3
     - +10.0
     - +10.0
   * - capture
     - SS
     - +36.7
     - +36.7
     - +32.0
     - +32.0
   * - capture
     - FF
     - +271.3
     - +271.3
     - +10.4
     - +10.4
   * - bist
     - SS
     - +36.7
     - +36.7
     - +24.9
     - +24.9
   * - bist
     - FF
     - +260.2
     - +260.2
     - +10.2
     - +10.2

.. list-table:: Endpoints with less than 15 ps of slack
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - 0 of 26761
     - 0 of 26761
     - 0 of 24086
     - 111 of 24086
   * - shift
     - 0 of 26760
     - 0 of 26760
     - 0 of 26756
     - 111 of 26756
   * - capture
     - 0 of 26724
     - 0 of 26724
     - 0 of 26754
     - 109 of 26754
   * - bist
     - 0 of 26761
     - 0 of 26761
     - 0 of 24086
     - 111 of 24086

.. list-table:: Worst setup slack by class, ps (endpoints under 15 ps in parentheses)
   :header-rows: 1

   * - class
     - func SS
     - shift SS
     - capture SS
     - bist SS
     - func FF
     - shift FF
     - capture FF
     - bist FF
   * - register to register
     - +36.7
     - +9036.7
     - +36.7
     - +36.7
     - +490.3
     - +9490.3
     - +490.3
     - +490.3
   * - register to scan input
     - +298.5
     - +4798.5
     - +298.5
     - +298.5
     - +384.0
     - +4884.0
     - +384.0
     - +384.0
   * - SRAM to register
     - +368.0
     - +9368.0
     - +368.0
     - +368.0
     - +561.9
     - +9561.9
     - +561.9
     - +561.9
   * - register to SRAM
     - +579.8
     - +9579.8
     - +579.8
     - +579.8
     - +761.4
     - +9761.4
     - +761.4
     - +761.4
   * - input to register
     - +116.4
     - +5359.5
     - +114.0
     - +116.4
     - +271.3
     - +5658.5
     - +271.3
     - +271.3
   * - input to scan input
     - +308.6
     - +5708.0
     - +306.2
     - +308.6
     - +444.1
     - +5844.1
     - +444.1
     - +444.1
   * - register to output
     - +114.7
     - +5600.4
     - +152.4
     - +114.7
     - +260.2
     - +5801.2
     - +275.9
     - +260.2
   * - input to output
     - 
     - +1679.1
     - 
     - 
     - 
     - +1811.5
     - 
     - 
   * - clock gate enable
     - +322.2
     - +9252.4
     - +252.4
     - +322.2
     - +650.3
     - +9610.5
     - +610.5
     - +650.3
   * - recovery and removal
     - +1839.6
     - +1839.6
     - +1839.6
     - +1839.6
     - +1896.7
     - +1896.7
     - +1896.7
     - +1896.7
   * - reg_clk domain
     - +4851.8
     - 
     - 
     - +4851.8
     - +4906.5
     - 
     - 
     - +4906.5
   * - tap_tck domain
     - +1765.0
     - +1765.0
     - +1765.0
     - +1765.0
     - +1878.5
     - +1878.5
     - +1878.5
     - +1878.5
   * - max delay clk to ports
     - +5632.8
     - 
     - 
     - +5632.8
     - +5833.4
     - 
     - 
     - +5833.4
   * - max delay clk to reg_clk
     - +866.5
     - 
     - 
     - +866.5
     - +936.8
     - 
     - 
     - +936.8
   * - max delay clk to tap_tck
     - +766.9
     - +766.9
     - +766.9
     - +766.9
     - +887.5
     - +887.5
     - +887.5
     - +887.5
   * - max delay from rst_n
     - +922.7
     - +136.6
     - +136.6
     - +922.7
     - +959.3
     - +285.3
     - +285.3
     - +959.3
   * - max delay reg_clk to clk
     - +149.0
     - 
     - 
     - +149.0
     - +558.4
     - 
     - 
     - +558.4
   * - max delay tap_tck to clk
     - +854.5
     - +854.5
     - +854.5
     - +854.5
     - +932.4
     - +932.4
     - +932.4
     - +932.4

.. list-table:: Worst hold slack by class, ps (endpoints under 15 ps in parentheses)
   :header-rows: 1

   * - class
     - func SS
     - shift SS
     - capture SS
     - bist SS
     - func FF
     - shift FF
     - capture FF
     - bist FF
   * - register to register
     - +42.5
     - +42.5
     - +42.5
     - +42.5
     - +14.7 (1)
     - +14.7 (1)
     - +14.7 (1)
     - +14.7 (1)
   * - register to scan input
     - +32.0
     - +32.0
     - +32.0
     - +32.0
     - +10.4 (71)
     - +10.4 (71)
     - +10.4 (71)
     - +10.4 (71)
   * - SRAM to register
     - +154.0
     - +154.0
     - +154.0
     - +154.0
     - +169.4
     - +169.4
     - +169.4
     - +169.4
   * - register to SRAM
     - +86.2
     - +86.2
     - +86.2
     - +86.2
     - +11.4 (33)
     - +11.4 (33)
     - +11.4 (33)
     - +11.4 (33)
   * - input to register
     - +59.7
     - +36.4
     - +57.4
     - +59.7
     - +21.5
     - +15.0
     - +21.5
     - +21.5
   * - input to scan input
     - +83.9
     - +83.3
     - +81.7
     - +83.9
     - +28.0
     - +28.0
     - +28.0
     - +28.0
   * - register to output
     - +115.6
     - +116.2
     - +117.9
     - +115.6
     - +58.3
     - +58.3
     - +58.3
     - +58.3
   * - clock gate enable
     - +190.7
     - +190.7
     - +190.7
     - +190.7
     - +94.0
     - +94.0
     - +94.0
     - +94.0
   * - recovery and removal
     - +24.9
     - +20.0
     - +33.6
     - +24.9
     - +10.2 (6)
     - +10.0 (6)
     - +13.8 (4)
     - +10.2 (6)
   * - reg_clk domain
     - +41.4
     - 
     - 
     - +41.4
     - +15.2
     - 
     - 
     - +15.2
   * - tap_tck domain
     - +38.7
     - +38.7
     - +38.7
     - +38.7
     - +15.8
     - +15.8
     - +15.8
     - +15.8

.. list-table:: Worst setup path of each class at SS
   :header-rows: 1

   * - class
     - slack
     - modes
     - start
     - end
     - cells
     - path (ps)
     - wire delay (%)
     - wire load (%)
     - span (um)
     - skew (ps)
     - SRAM (ps)
     - limit
   * - register to register
     - +36.7
     - func capture bist
     - ``u_mac_array.g_column[0].u_column.operand_column[42]$_DFF_P_/QN``
     - ``u_mac_array.g_column[0].u_column.product[94]$_DFF_P_/D``
     - 20
     - 894.8
     - 0
     - 8
     - 11
     - -8.2
     - 
     - logic depth
   * - register to scan input
     - +298.5
     - func capture bist
     - ``u_sequencer.tap_valid_2[7]$_DFFE_PP_/QN``
     - ``scan_lockup_5_634/D``
     - 0
     - 157.8
     - 1
     - 74
     - 7
     - -13.7
     - 
     - skew
   * - SRAM to register
     - +368.0
     - func capture bist
     - ``u_input_buffer.u_collar.g_sram.u_sram.u_macro/rd_out[20]``
     - ``u_input_buffer.u_collar.group_fail$_SDFF_PP0_/D``
     - 7
     - 554.9
     - 0
     - 59
     - 10
     - -22.6
     - access 239.8
     - logic depth
   * - register to SRAM
     - +579.8
     - func capture bist
     - ``u_weight_store.g_bank[0].u_collar.pin_write_data[193]$_DFF_P_/QN``
     - ``u_weight_store.g_bank[0].u_collar.g_sram.u_sram.u_macro/wd_in[193]``
     - 4
     - 320.7
     - 1
     - 46
     - 29
     - -19.4
     - setup 50.0
     - logic depth
   * - input to register
     - +114.0
     - capture
     - ``s_axis_tvalid``
     - ``u_unpack.beat_data[24]$_DFFE_PP_/D``
     - 9
     - 790.1
     - 3
     - 35
     - 79
     - -36.2
     - 
     - port budget
   * - input to scan input
     - +306.2
     - capture
     - ``scan_in[2]``
     - ``u_feature_buffer_0.g_assembly.assembly[2][3]$_DFFE_PP_/SI``
     - 5
     - 611.2
     - 1
     - 66
     - 52
     - -39.5
     - 
     - port budget
   * - register to output
     - +114.7
     - func bist
     - ``u_reset_sync_core.stage_2$_DFF_PN0_/QN``
     - ``m_axis_tvalid``
     - 9
     - 307.5
     - 3
     - 52
     - 103
     - 2.2
     - 
     - port budget
   * - input to output
     - +1679.1
     - shift
     - ``reg_rst_n``
     - ``reg_err``
     - 8
     - 4290.9
     - 1
     - 72
     - 203
     - 0.0
     - 
     - port budget
   * - clock gate enable
     - +252.4
     - capture
     - ``u_regport.request_address[0]$_DFFE_PP_/QN``
     - ``u_requant.g_channel[44].u_scale_gate.u_icg/ENA``
     - 7
     - 519.6
     - 4
     - 48
     - 49
     - -84.1
     - 
     - logic depth
   * - recovery and removal
     - +1839.6
     - func shift capture bist
     - ``tap_trst_n``
     - ``u_tap.instruction[0]$_DFFE_NN1P_/SETN``
     - 3
     - 8111.8
     - 0
     - 41
     - 76
     - -18.7
     - 
     - port budget
   * - reg_clk domain
     - +4851.8
     - func bist
     - ``u_regport.request_address[1]$_DFFE_PP_/QN``
     - ``scan_lockup_12_1812/D``
     - 1
     - 113.1
     - 0
     - 13
     - 1
     - -5.1
     - 
     - logic depth
   * - tap_tck domain
     - +1765.0
     - func shift capture bist
     - ``u_tap.tdo_bit$_DFF_NN0_/QN``
     - ``tap_tdo``
     - 2
     - 210.0
     - 0
     - 58
     - 73
     - 0.2
     - 
     - port budget
   * - max delay clk to ports
     - +5632.8
     - func bist
     - ``u_regport.response_data[1]$_DFFE_PP_/QN``
     - ``reg_rdata[1]``
     - 3
     - 367.2
     - 3
     - 75
     - 123
     - 
     - 
     - port budget
   * - max delay clk to reg_clk
     - +866.5
     - func bist
     - ``u_regport.acknowledge_level$_SDFF_PP0_/QN``
     - ``u_regport.u_acknowledge_sync.stage_1$_DFF_P_/D``
     - 1
     - 98.7
     - 0
     - 6
     - 1
     - 
     - 
     - logic depth
   * - max delay clk to tap_tck
     - +766.9
     - func shift capture bist
     - ``u_mbist.done$_SDFFE_PP0P_/QN``
     - ``u_tap.data_shift[0]$_DFFE_PP_/D``
     - 3
     - 226.6
     - 0
     - 16
     - 3
     - 
     - 
     - logic depth
   * - max delay from rst_n
     - +136.6
     - shift capture
     - ``rst_n``
     - ``m_axis_tvalid``
     - 10
     - 313.4
     - 7
     - 57
     - 177
     - 
     - 
     - port budget
   * - max delay reg_clk to clk
     - +149.0
     - func bist
     - ``u_regport.request_address[5]$_DFFE_PP_/QN``
     - ``u_regport.response_data[18]$_DFFE_PP_/D``
     - 12
     - 820.5
     - 1
     - 36
     - 57
     - 
     - 
     - logic depth
   * - max delay tap_tck to clk
     - +854.5
     - func shift capture bist
     - ``u_tap.bist_start_toggle$_DFFE_NN0P_/QN``
     - ``u_mbist.u_start_sync.stage_1$_DFF_P_/D``
     - 1
     - 120.0
     - 0
     - 12
     - 1
     - 
     - 
     - logic depth

.. list-table:: Worst setup path of each class at FF
   :header-rows: 1

   * - class
     - slack
     - modes
     - start
     - end
     - cells
     - path (ps)
     - wire delay (%)
     - wire load (%)
     - span (um)
     - skew (ps)
     - SRAM (ps)
     - limit
   * - register to register
     - +490.3
     - func capture bist
     - ``u_mac_array.g_column[1].u_column.operand_column[27]$_DFF_P_/QN``
     - ``u_mac_array.g_column[1].u_column.product[62]$_DFF_P_/D``
     - 18
     - 454.9
     - 1
     - 9
     - 12
     - -8.5
     - 
     - logic depth
   * - register to scan input
     - +384.0
     - func capture bist
     - ``u_sequencer.tap_valid_2[7]$_DFFE_PP_/QN``
     - ``scan_lockup_5_634/D``
     - 0
     - 73.0
     - 3
     - 71
     - 7
     - -13.0
     - 
     - skew
   * - SRAM to register
     - +561.9
     - func capture bist
     - ``u_weight_store.g_bank[0].u_collar.g_sram.u_sram.u_macro/rd_out[239]``
     - ``u_weight_store.g_bank[0].u_collar.group_fail[7]$_SDFF_PP0_/D``
     - 5
     - 389.2
     - 7
     - 81
     - 83
     - -4.2
     - access 239.8
     - SRAM access
   * - register to SRAM
     - +761.4
     - func capture bist
     - ``u_weight_store.g_bank[0].u_collar.pin_write_data[193]$_DFF_P_/QN``
     - ``u_weight_store.g_bank[0].u_collar.g_sram.u_sram.u_macro/wd_in[193]``
     - 4
     - 145.3
     - 3
     - 45
     - 29
     - -13.3
     - setup 50.0
     - logic depth
   * - input to register
     - +271.3
     - func capture bist
     - ``m_axis_tready``
     - ``u_out_stream.count[0]$_SDFFE_PP0P_/D``
     - 6
     - 664.7
     - 2
     - 55
     - 91
     - -24.3
     - 
     - port budget
   * - input to scan input
     - +444.1
     - func capture bist
     - ``scan_in[2]``
     - ``u_feature_buffer_0.g_assembly.assembly[2][3]$_DFFE_PP_/SI``
     - 5
     - 497.5
     - 1
     - 63
     - 52
     - -19.4
     - 
     - port budget
   * - register to output
     - +260.2
     - func bist
     - ``u_reset_sync_core.stage_2$_DFF_PN0_/QN``
     - ``m_axis_tvalid``
     - 9
     - 160.8
     - 6
     - 49
     - 103
     - 1.0
     - 
     - port budget
   * - input to output
     - +1811.5
     - shift
     - ``reg_rst_n``
     - ``reg_err``
     - 8
     - 4158.8
     - 1
     - 70
     - 203
     - 0.0
     - 
     - port budget
   * - clock gate enable
     - +610.5
     - capture
     - ``u_regport.request_address[0]$_DFFE_PP_/QN``
     - ``u_requant.g_channel[44].u_scale_gate.u_icg/ENA``
     - 7
     - 266.1
     - 7
     - 43
     - 49
     - -44.9
     - 
     - logic depth
   * - recovery and removal
     - +1896.7
     - func shift capture bist
     - ``tap_trst_n``
     - ``u_tap.instruction[0]$_DFFE_NN1P_/SETN``
     - 3
     - 8059.5
     - 0
     - 38
     - 76
     - -13.1
     - 
     - port budget
   * - reg_clk domain
     - +4906.5
     - func bist
     - ``u_regport.request_address[1]$_DFFE_PP_/QN``
     - ``scan_lockup_12_1812/D``
     - 1
     - 59.0
     - 1
     - 11
     - 1
     - -4.5
     - 
     - logic depth
   * - tap_tck domain
     - +1878.5
     - func shift capture bist
     - ``u_tap.tdo_bit$_DFF_NN0_/QN``
     - ``tap_tdo``
     - 2
     - 90.0
     - 22
     - 57
     - 73
     - 2.4
     - 
     - port budget
   * - max delay clk to ports
     - +5833.4
     - func bist
     - ``u_regport.response_data[1]$_DFFE_PP_/QN``
     - ``reg_rdata[1]``
     - 3
     - 166.6
     - 7
     - 73
     - 123
     - 
     - 
     - port budget
   * - max delay clk to reg_clk
     - +936.8
     - func bist
     - ``u_regport.acknowledge_level$_SDFF_PP0_/QN``
     - ``u_regport.u_acknowledge_sync.stage_1$_DFF_P_/D``
     - 1
     - 45.9
     - 0
     - 5
     - 1
     - 
     - 
     - logic depth
   * - max delay clk to tap_tck
     - +887.5
     - func shift capture bist
     - ``u_mbist.done$_SDFFE_PP0P_/QN``
     - ``u_tap.data_shift[0]$_DFFE_PP_/D``
     - 3
     - 109.0
     - 0
     - 14
     - 3
     - 
     - 
     - logic depth
   * - max delay from rst_n
     - +285.3
     - shift capture
     - ``rst_n``
     - ``m_axis_tvalid``
     - 10
     - 164.7
     - 12
     - 53
     - 177
     - 
     - 
     - port budget
   * - max delay reg_clk to clk
     - +558.4
     - func bist
     - ``u_regport.request_address[5]$_DFFE_PP_/QN``
     - ``u_regport.response_data[5]$_DFFE_PP_/D``
     - 15
     - 431.7
     - 5
     - 34
     - 90
     - 
     - 
     - logic depth
   * - max delay tap_tck to clk
     - +932.4
     - func shift capture bist
     - ``u_tap.bist_start_toggle$_DFFE_NN0P_/QN``
     - ``u_mbist.u_start_sync.stage_1$_DFF_P_/D``
     - 1
     - 50.0
     - 0
     - 10
     - 1
     - 
     - 
     - logic depth

.. list-table:: Worst hold path of each class at SS
   :header-rows: 1

   * - class
     - slack
     - modes
     - start
     - end
     - cells
     - path (ps)
     - wire delay (%)
     - wire load (%)
     - span (um)
     - skew (ps)
     - SRAM (ps)
     - limit
   * - register to register
     - +42.5
     - func shift capture bist
     - ``u_weight_store.weight_word[216]$_DFF_P_/QN``
     - ``u_mac_array.g_column[3].u_column.weight_broadcast[24]$_DFF_P_/D``
     - 1
     - 90.4
     - 0
     - 25
     - 5
     - 29.1
     - 
     - skew
   * - register to scan input
     - +32.0
     - func shift capture bist
     - ``u_out_stream.beat_user[1][0]$_SDFFE_PP0P_/QN``
     - ``u_out_stream.beat_last[1]$_SDFFE_PP0P_/SI``
     - 0
     - 58.2
     - 0
     - 14
     - 1
     - 8.3
     - 
     - hold time
   * - SRAM to register
     - +154.0
     - func shift capture bist
     - ``u_feature_buffer_3.u_collar.g_sram.u_sram.u_macro/rd_out[30]``
     - ``u_concat.u_window.top_row[2][94]$_DFF_P_/D``
     - 0
     - 204.7
     - 4
     - 85
     - 57
     - 31.9
     - access 196.2
     - skew
   * - register to SRAM
     - +86.2
     - func shift capture bist
     - ``u_feature_buffer_2.u_collar.pin_address[3]$_DFF_P_/QN``
     - ``u_feature_buffer_2.u_collar.g_sram.u_sram.u_macro/addr_in[3]``
     - 2
     - 148.1
     - 1
     - 13
     - 6
     - 3.9
     - hold 50.0
     - SRAM hold
   * - input to register
     - +36.4
     - shift
     - ``reg_wdata[14]``
     - ``u_regport.request_data[14]$_DFFE_PP_/D``
     - 2
     - 90.4
     - 14
     - 92
     - 102
     - 36.2
     - 
     - skew
   * - input to scan input
     - +81.7
     - capture
     - ``scan_in[8]``
     - ``u_mac_array.g_column[0].u_column.accumulator[28]$_DFF_P_/SI``
     - 4
     - 144.5
     - 4
     - 65
     - 49
     - 39.6
     - 
     - skew
   * - register to output
     - +115.6
     - func bist
     - ``u_out_stream.beat_confidence[0][7]$_DFFE_PP_/QN``
     - ``m_axis_tdata[23]``
     - 3
     - 134.8
     - 4
     - 46
     - 45
     - 11.2
     - 
     - skew
   * - clock gate enable
     - +190.7
     - func shift capture bist
     - ``u_requant.g_queue[1].write_pointer[1]$_SDFF_PP0_/QN``
     - ``u_requant.g_queue[1].g_entry[1].u_entry_gate.u_icg/ENA``
     - 1
     - 132.2
     - 1
     - 53
     - 26
     - -36.5
     - 
     - hold time
   * - recovery and removal
     - +20.0
     - shift
     - ``reg_rst_n``
     - ``u_reset_sync_reg.stage_1$_DFF_PN0_/RESETN``
     - 4
     - 93.4
     - 8
     - 60
     - 75
     - 27.8
     - 
     - hold time
   * - reg_clk domain
     - +41.4
     - func bist
     - ``reg_wdata[14]``
     - ``u_regport.request_data[14]$_DFFE_PP_/D``
     - 2
     - 90.4
     - 14
     - 92
     - 102
     - 31.2
     - 
     - skew
   * - tap_tck domain
     - +38.7
     - func shift capture bist
     - ``tap_tms``
     - ``u_tap.state[0]$_DFF_PN1_/D``
     - 2
     - 86.8
     - 13
     - 66
     - 75
     - 20.2
     - 
     - skew

.. list-table:: Worst hold path of each class at FF
   :header-rows: 1

   * - class
     - slack
     - modes
     - start
     - end
     - cells
     - path (ps)
     - wire delay (%)
     - wire load (%)
     - span (um)
     - skew (ps)
     - SRAM (ps)
     - limit
   * - register to register
     - +14.7
     - func shift capture bist
     - ``u_weight_store.weight_word[222]$_DFF_P_/QN``
     - ``u_mac_array.g_column[3].u_column.weight_broadcast[30]$_DFF_P_/D``
     - 1
     - 43.6
     - 0
     - 24
     - 2
     - 13.5
     - 
     - skew
   * - register to scan input
     - +10.4
     - func shift capture bist
     - ``u_out_stream.beat_confidence[1][4]$_DFFE_PP_/QN``
     - ``u_out_stream.beat_confidence[1][2]$_DFFE_PP_/SI``
     - 0
     - 28.5
     - 0
     - 13
     - 1
     - 5.2
     - 
     - skew
   * - SRAM to register
     - +169.4
     - func shift capture bist
     - ``u_input_buffer.u_collar.g_sram.u_sram.u_macro/rd_out[12]``
     - ``u_window_input.top_row[2][12]$_DFF_P_/D``
     - 0
     - 198.0
     - 1
     - 55
     - 24
     - 14.8
     - access 196.2
     - skew
   * - register to SRAM
     - +11.4
     - func shift capture bist
     - ``u_feature_buffer_1.u_collar.pin_write_data[11]$_DFF_P_/QN``
     - ``u_feature_buffer_1.u_collar.g_sram.u_sram.u_macro/wd_in[11]``
     - 1
     - 68.7
     - 3
     - 29
     - 23
     - -0.7
     - hold 50.0
     - SRAM hold
   * - input to register
     - +15.0
     - shift
     - ``reg_wdata[14]``
     - ``u_regport.request_data[14]$_DFFE_PP_/D``
     - 2
     - 46.4
     - 23
     - 91
     - 102
     - 15.9
     - 
     - skew
   * - input to scan input
     - +28.0
     - func shift capture bist
     - ``scan_in[8]``
     - ``u_mac_array.g_column[0].u_column.accumulator[28]$_DFF_P_/SI``
     - 4
     - 67.7
     - 6
     - 62
     - 49
     - 22.1
     - 
     - skew
   * - register to output
     - +58.3
     - func shift capture bist
     - ``u_out_stream.beat_confidence[0][7]$_DFFE_PP_/QN``
     - ``m_axis_tdata[23]``
     - 3
     - 71.0
     - 7
     - 44
     - 45
     - 4.7
     - 
     - skew
   * - clock gate enable
     - +94.0
     - func shift capture bist
     - ``u_requant.g_queue[1].write_pointer[1]$_SDFF_PP0_/QN``
     - ``u_requant.g_queue[1].g_entry[1].u_entry_gate.u_icg/ENA``
     - 1
     - 63.2
     - 3
     - 49
     - 26
     - -25.2
     - 
     - hold time
   * - recovery and removal
     - +10.0
     - shift
     - ``reg_rst_n``
     - ``u_reset_sync_reg.stage_1$_DFF_PN0_/RESETN``
     - 4
     - 52.1
     - 12
     - 56
     - 75
     - 11.9
     - 
     - hold time
   * - reg_clk domain
     - +15.2
     - func bist
     - ``reg_wdata[14]``
     - ``u_regport.request_data[14]$_DFFE_PP_/D``
     - 2
     - 46.4
     - 23
     - 91
     - 102
     - 15.8
     - 
     - skew
   * - tap_tck domain
     - +15.8
     - func shift capture bist
     - ``tap_tms``
     - ``u_tap.state[0]$_DFF_PN1_/D``
     - 2
     - 46.6
     - 24
     - 62
     - 75
     - 11.5
     - 
     - skew
