06 First full sign-off run
==========================

The whole sign-off command ran once on the first routed GDS (run 05 before the port buffers), in 30 minutes. Layout, timing and the decks passed:

::

    PASS  slack        96 of 96 items passed, 1130 s
    PASS  clocks       38 of 38 items passed, 1580 s
    PASS  ir           2 of 2 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1780 s
    PASS  lvs          7 of 7 items passed, 146 s
    PASS  routing      5 of 5 items passed, 851 s
    figures: ... setup_slack_ns=0.045279 hold_slack_ns=0.007603 ... ir_drop_pct=1.579 ... power_mw=28.519
    SIGNOFF FAIL kobellite_dfu (not signed off): 22 passed; failed: bench, coverage, mutants, structure, crossings, electrical, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - func
     - +45.3
     - +26.2
     - +7.6
   * - shift
     - +188.3
     - +26.2
     - +7.6
   * - capture
     - +45.3
     - +26.2
     - +7.6
   * - bist
     - +45.3
     - +26.2
     - +7.6

Sign-off measured a mean clock arrival of 226 ps at SS, 27.5 ps of skew and 32.6 ps of clock slew. The static drop was 1.58% against the 2.4% limit.

The failures and their causes:

* ``electrical``: 70 ports met logic with no buffer between. The placed repair now puts a buffer on every port first (144 buffers).
* ``structure``: the output flag bits [31:26], which the interface fixes at zero, were constant outputs not yet listed. They are now allowed with that reason.
* ``crossings``: 354 paths from ``rst_n`` and ``reg_rst_n`` reach clock gate enables and registers of their domains without a listed scheme. Synthesis maps the scan bypass of the reset synchronizer (``scan_mode ? reset_in_n : stage_2``) to an ``OA222`` in which ``reset_in_n`` keeps a timing arc with ``scan_mode`` held at 0, so case analysis does not cut the raw reset off, as happened with the test clock mux before it was built from kit cells. That needs the same change in the reset synchronizer's RTL. Every listed synchronizer passed, since the first stage of ``u_regport.u_acknowledge_sync`` no longer feeds a lockup latch.
* ``bench``, ``coverage`` and ``mutants``: the bench never toggles ``tap_tck``, covers 87.7% of lines and 73.8% of branches, and its workload run failed on the RTL as Yosys reads it. These belong to the bench and RTL.
* ``record``: ``runs/signoff.csv`` has no row yet. It is written by the next whole run with ``--record``.

The project's own checks on this layout passed: insertion 258 ps and skew 27 to 34 ps in every mode, chains of 724 to 725 flops, scan chain wire 3.41% of routed signal wire, and no SLVT cell.

With the port buffers the layout was routed again and checked with ``--only timing,layout,structure``. Every check that ran passed, ``electrical`` and ``structure`` among them:

::

    PASS  electrical   25 of 25 items passed, 367 s
    PASS  slack        96 of 96 items passed, 371 s
    figures: ... setup_slack_ns=0.034658 hold_slack_ns=0.010019 ...

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - with port buffers
   * - setup, worst mode, SS (ps)
     - +45.3
     - +34.7
   * - hold, worst mode, FF (ps)
     - +7.6
     - +10.0
   * - clock arrival and skew (ps)
     - 226 and 27.5
     - 230 and 25.0
   * - static drop
     - 1.58%
     - 1.58%
   * - cell area (um2)
     - 7,758
     - 7,802

The shift mode, at 100 MHz, keeps +137 ps of setup slack at SS. Crossings, the decks, the bench and the record were not run again.
