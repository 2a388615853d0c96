loc-period-bad-1: launch-on-capture at 1.000 ns on a stretched path
===================================================================

``make loc-netlist-period-bad`` shows that the launch-on-capture run captures
at the period that make passes in. It takes release 1.2's final netlist and
its SDF at FF, and ``tests/cases/loc_sdf_stretch.py`` sets the delay of the
inverter ``_34035_``, the only cell between ``u_release.r3_be[17]`` and
``u_release.r4_be[17]``, so that the data reach the capture flop between the
two periods::

    stretch: _34035_ IOPATH A Y from 9.0 ps (rise) and 7.8 ps (fall) to 1017.6 ps
    stretch: D fall 1045.3 ps after the capture clock: 46.4 ps past the hold window at 1000 ps, 45.4 ps before the setup window at 1111 ps (setup 20.3, hold -1.2)

The same stretched SDF then runs with launch to capture at 1.000 ns and at
1.111 ns, 8 patterns a mode. At 1.000 ns the run fails, and all 13 misses
name the stretched flop::

    LOC MISS WP_INTEST pattern 0: chain 12 bit 280 u_release.r4_be[17]$_DFF_P_ expected 1, unloaded 0

At 1.111 ns it passes (``launch on capture: 2 modes, 16 patterns, 95744 flop
bits and 22624 output bits compared, all equal``). A control run of the
unstretched SDF at 1.000 ns passed too. With 16 patterns a mode the 1.000 ns
run gave 20 misses, the most the bench prints, all on that flop.

The simulator's timing checks counted two violations on two instances in both
1.000 ns runs at FF, stretched and not, and none at 1.111 ns. It names no
instance, so they were not traced; every compared bit was equal in the control
run. The target needs a layout's DEF and SPEF, so it runs by hand and not in CI.
