09 Second full sign-off run
===========================

``make signoff`` ran in full on the layout with the port buffers, with ``--record``, in 28 minutes. Every check of the layout, timing and the decks passed, and the failures left are the bench's and the reset synchronizers':

::

    PASS  electrical   25 of 25 items passed, 1012 s
    PASS  slack        96 of 96 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1709 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kobellite_dfu (not signed off): 24 passed; failed: bench, coverage, mutants, crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - func
     - +34.7
     - +249.3
     - +25.2
     - +10.0
   * - shift
     - +137.0
     - +284.1
     - +25.2
     - +10.0
   * - capture
     - +34.7
     - +248.3
     - +25.2
     - +10.0
   * - bist
     - +34.7
     - +249.3
     - +25.2
     - +10.0

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - clock arrival, mean at SS, and skew (sign-off)
     - 230 ps and 25.0 ps
     -
   * - core clock insertion and skew at SS (project check, every mode)
     - 264 ps and 28 to 35 ps
     - 350 ps and 80 ps
   * - clock slew at a register
     - 33.0 ps
     - 60 ps
   * - static drop at the workload's power
     - 1.58%
     - 2.4%
   * - power
     - 28.6 mW, 19.5 mW of it in the SRAMs
     -
   * - router and DRC violations
     - 0 and 0 (76,615 markers in rules that stock blocks break)
     - 0
   * - utilization
     - 56.9%
     -

``crossings`` still finds the 354 paths from the raw resets through the synchronizers' scan bypass (run 06). A trial with the bypass built from ``INVx1`` and ``AO22x1``, synthesized and placed in a copy of the project, passed ``crossings`` 16 of 16 with the configuration as it stands. ``bench``, ``coverage`` and ``mutants`` failed as in run 06. The project's own layout checks passed on the same layout.

The decks drew 65 of the die's 324 windows, and power and drop rest on the SRAMs' stated figures, so both are estimates for the macros.
