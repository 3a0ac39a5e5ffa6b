29 Release 1.3: sign-off at the release commit, hand-off and release runs
=========================================================================

Between sign-off run 32 and the release commit, cb8acdb, three files that ``make signoff`` reads changed: the scan check, which now follows the scan enable's tree through a clock inverter, the hand-off manifest, which reads each grade's constraint and STIL checks, and the sign-off record. The whole run was therefore repeated at cb8acdb.

``make signoff SIGNOFF_ARGS=--record CPUS=0-9 THREADS=6 SIGNOFF_JOBS=10 CHECK_CPUS=10-11`` ran on a clean checkout of cb8acdb with an empty build folder (sign-off run 33). The routed DEF came out with the digest of ``tools/layout_1_3.txt`` (``beb361baa033``), and both configurations passed with the figures of run 32, so the record did not change::

    SIGNOFF PASS kobellite_dfu_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kobellite_dfu: 30 passed; not applicable: frozen, antenna, levels, record
    project checks: passed

The project's checks gave the figures of record 28, with the scan enable tree now read as 15,128 um (3.84% of routed signal wire) and the identity check passed. ``make handoff`` then wrote the views and the manifest in the same checkout (commit cb8acdb, both reports PASS, arcs within 0.52 ps at SS and 0.34 ps at FF, each grade's four constraint files read with no message and no unconstrained endpoint, both STIL protocols checked). ``signoff run signoff/kobellite_dfu_1200mhz.toml --release`` (run 34) and ``signoff run signoff/kobellite_dfu.toml --release`` (run 35) followed, one after the other::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kobellite_dfu_1200mhz: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kobellite_dfu: 31 passed; not applicable: frozen, antenna, levels

DRC coverage
------------

Sign-off draws 65 of the die's 324 windows of 9.9 um, the same 65 in both configurations and in every run of one layout. Further draws by seed ran on three cores beside the sign-off runs (``make drc_coverage DRC_SEEDS="1 2 3 4 5 6" DRC_CONFIG=signoff/kobellite_dfu_1200mhz.toml``), each of 65 windows with no marker:

::

    # run            status  markers  drawn  kept      new  covered
    sign-off           pass        0    65    65       65      20.1%
    seed_1             pass        0    65    65       41      32.7%
    seed_2             pass        0    65    65       24      40.1%
    seed_3             pass        0    65    65       19      46.0%
    seed_4             pass        0    65    65        8      48.5%
    seed_5             pass        0    65    65       10      51.5%
    seed_6             pass        0    65    65        7      53.7%
    kobellite_dfu      pass        0    65    65        0      53.7%

The map, north row first (x checked, . not checked), 174 of 324 windows (53.7%)::

    .....x.xx.........
    ..x.x....xx.x.....
    ..x..x..xxxxxx....
    ........xxxxx..x..
    .......xxxxxxxx...
    ..xxxxxxxxxxxxx...
    ..xxxxxxxxxxxx....
    .xxxxxxxxxxxxx.x..
    .xxxxxxxxxxx.x....
    .xxxxxxxxxxxxxx...
    .xxxxxxxxxxxxxx...
    .xxxxxxxxxxxxxxx..
    .xxxxxx.xxxxxxxx..
    x.xx.x.xxxxxxx....
    ..x....x.xxxxx..x.
    ..x....xxxx.xxx...
    ..x.......xx.xx...
    ....xxx..x........

Coverage was still rising when the draws stopped, by 7 to 10 windows a draw over the last three. No draw reached the easternmost column, where the weight banks stand, and the north row and the column beside the easternmost were drawn in four windows in all. Whether the sampler can draw the rest was not established. The same 65 windows in the 1.0 GHz configuration's draw add nothing, since its layout is the same.
