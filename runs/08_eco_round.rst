08 ECO round on the routed layout
=================================

The routed layout met every check, so the ECO stage passed it through unchanged. To see its repair branch work, the stage was run once on a copy of the project whose four mode constraints asked 25 ps of hold uncertainty in place of 8, on the routed database of run 06:

::

    routed: setup 25.2 ps, hold -9.4 ps, 0 slew and load violations
    [INFO RSZ-0046] Found 457 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1595 hold buffers.
    [INFO DRT-0199]   Number of violations = 116.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    after the repair: setup 25.2 ps, hold 1.6 ps, 0 slew and load violations

The round removes the fill, repairs on the extracted wires, places the new buffers, routes the changed nets again and puts the fill back, in 2 minutes 11 seconds on four cores. It ended with no router violation and setup unchanged. The repair now aims 3 ps past zero, where this trial aimed at zero.

Two earlier tries did not reach the repair branch. Taking 30 hold buffers out of the routed database left open nets, and extraction refuses a layout with connection faults, so that kind of damage cannot be repaired by this stage. Swapping all 2,588 hold buffers to the LVT flavour moved hold only from +10.4 to +7.6 ps.

The trial's database and constraints were not kept, and sign-off did not run on it.
