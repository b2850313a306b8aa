Routed layout and sign-off
==========================

Two whole sign-off runs were made on the routed design, both on the grid of
runs/ir_grid.rst and the memory taps of runs/first_routed.rst. The RTL had
gained its registered reset in between (49,685 cells at synthesis), which
took the reset tree off the worst paths: setup at the slow corner went from
+69.7 ps to +155.4 ps at global route.

Run grid-dense
--------------

The first whole run failed on two items::

    FAIL  electrical   12 of 13 items passed, 240 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3], scan_out[4], scan_out[5]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ldpc_decoder: run once with --record, and commit it

Scan stitching handed each chain's last flop output to its ``scan_out``
port, and for four chains that QN also feeds functional logic, so the port
had no buffer of its own. Stitching now puts a ``BUFx4f`` between the last
flop and the port. The static drop passed at 1.54% (VDD) and 1.48% (VSS),
and DRC, LVS and every timing check passed.

Hold margin
-----------

Sign-off read hold at the fast corner 4 to 6 ps below the flow's margin of
10 ps in all runs (+6.4, +3.9 and +5.9 ps). One build with a margin of 15 ps
doubled the hold buffers, from 5,212 (4.1% of standard-cell area) to 10,254
(7.5%), nearly all on scan paths from ``scan_in`` and between chain
neighbours. The margin stays at 10 ps, since sign-off's hold is positive at
every corner and the area is better spent elsewhere.

Run scan-buffers
----------------

The second whole run (``signoff run signoff/ldpc_decoder.toml -j 8 --record``)
ended with ``SIGNOFF PASS ldpc_decoder: 28 passed`` and wrote
runs/signoff.csv. Frozen, antenna (the kit has none), rebuilt, levels and
faults had nothing to judge.

======================================  ============  =============  ================
Figure                                  grid-dense    scan-buffers   Target
======================================  ============  =============  ================
Setup, slow corner                      +153.9 ps     +173.7 ps      >= 0
Hold, fast corner                       +3.9 ps       +5.9 ps        >= 0
Hold, shift mode, fast corner           +3.9 ps       +5.9 ps        >= 0
Clock skew (sign-off)                   30.0 ps       31.8 ps        80 ps
Port registers from the mean (SS)       8.6 ps        13.4 ps        50 ps
Clock latency, mean at SS               233.0 ps      244.2 ps
Clock slew at the pins (TT)             28.5 ps       28.1 ps        60 ps
Static drop, worst rail                 1.54%         1.64%          3%
Power on the workload                   172.7 mW      172.7 mW
Router violations, DRC markers          0, 0          0, 0           0
Hold buffers, share of cell area        3.9%          4.1%           under 10%
SLVT cells                              2.2%          2.1%           at most 32%
Scan chains                             1971 to 1972  1971 to 1972   within 10%
======================================  ============  =============  ================

The DRC deck ran on 120 of the die's 600 windows (sign-off's sample) and
found 89,559 markers in 13 rules that stock blocks break too, which are not
judged. The worst drop of the second run sits at a memory tap buffer
(``macro_tap_18``, 11.5 mV on VSS). Hold buffers, Vt mix, chains and outline
come from ``make check-cells`` and ``make check-final-floorplan``; the clock
figures of the project's own report are in doc/floorplan.rst.

Not checked: the memories have only typical views and estimated power, so
their paths and the drop are estimates. Antennas are not judged on this kit.
