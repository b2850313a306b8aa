Static drop on the first grid
=============================

Run ``route-taps`` was the routed layout with the new memory taps. Sign-off
was run on it with ``--only power,ir``. Power passed at 173.2 mW on the
workload; the static drop failed on both rails::

    FAIL  ir           0 of 2 items passed, 554 s
            fail drop/VDD: 4.7114 % (at most 3), 33 mV at g_check_row[1].g_check_part[1].u_check_ram.u_macro (37.498, 43.92)
            fail drop/VSS: 4.5284 % (at most 3), 31.7 mV at g_check_row[1].g_check_part[1].u_check_ram.u_macro (37.498, 43.92)
            note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9

Diagnosis
---------

The drop of every cell pin, binned in 20 um squares, was 15 to 33 mV in the
loop band (south of y = 100 um, west of x = 120 um) and under 7 mV in the
north, on the same grid. The loop band holds the lanes, the twelve check-state
memories (2 mW each) and the sign memories, so its current density is several
times the north's. The twelve worst points were the check-state memories:
each is fed by only two M5 straps of the memory grid across its 8.36 um width,
and the M7 to M9 mesh above it had a pitch of 21.6 um, which left 9 straps of
each rail on M9.

Fix
---

The M7, M8 and M9 meshes went to a pitch of 10.8 um, and the memory grid's M5
straps to 1.35 um. The flow's own drop analysis, at its default activity and
0.63 V, measured each step:

==========================================  ===========  ===========
Grid                                        VDD          VSS
==========================================  ===========  ===========
First grid (route-taps)                     41.4 mV      42.6 mV
M7 to M9 at 10.8 um                         23.3 mV      27.4 mV
and memory M5 straps at 1.35 um             14.3 mV      15.7 mV
==========================================  ===========  ===========

Global routing still ended without overflow, and M7 usage rose from 10.8% to
11.1%. Sign-off's figure on the new grid is in runs/routed_layout.rst.
