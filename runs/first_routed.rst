First routed layout
===================

This run took the placed design through the clock tree, global and detailed
routing and the final report for the first time (run ``route-first``). The
clock had its trunk, the gated trees built ahead of the main tree, and the
memory clock pins hung on taps by their modeled latency. Sign-off was run on
it with ``--only slack,electrical,clocks,placement,macros,grid,routing``.

Results
-------

All seven checks passed. Routing ended with no violation, and global routing
with no overflow (the tightest gcell at 97% of what detailed routing can
fill).

=======================  ===========  ========  ===========  ===========
Stage                    Setup (ps)   TNS (ps)  Hold (ps)    Source
=======================  ===========  ========  ===========  ===========
Clock tree               -1.2         -1.2      +10.0        flow, placement estimate
Global route             +65.2        0         +10.0        flow, global-route estimate
Routed                   +94.8        0         +6.4         sign-off, extracted
=======================  ===========  ========  ===========  ===========

Sign-off's clock figures were a skew of 45.4 ps at the flops and a port skew
of 28.6 ps, against the specification's 30 ps for the port registers.

Diagnosis
---------

Before the memory taps the flops spread over 15 ps at the slow corner; after
them, over 45 to 53 ps. The taps themselves landed within 30 ps of their
targets, so the spread came from what they did to the tree. Of the 3,886
flops more than 15 ps after the mean, every one lay below a tapped net, and
most below two kinds of net:

- ``clknet_leaf_0`` to ``_4``, which drive clock gates. Those nets carry the
  early taps that balance the gated trees, and a memory tap on them delayed
  1,595 gated flops at once.
- ``clknet_1_1__f`` and ``clock_trunk_1``, near the root. The channel memories
  were hung there with tap buffers beside the memory pins, so the tree net
  carried 140 to 200 um of wire to each of them.

Fix
---

Tree nets that feed clock gates are no longer taken. Each tap is within
80 um of its pin, its buffer (``BUFx12f``) stands beside the tree net's
driver, so that the tree sees one short stub, and the buffer drives the wire
to the memory. The tap choice prices that wire as an M5 line loaded by the
memory pin's 25 fF.

==========================================  ==============  ==============
Figure, slow corner (clock report)          route-first     route-taps
==========================================  ==============  ==============
Skew across flops                           45.0 ps         23.2 ps
Port registers, worst from the mean         28.0 ps         11.7 ps
Memory pin plus latency, worst              53.4 ps         40.7 ps
==========================================  ==============  ==============

Not checked in this run: power, IR drop, DRC, LVS and the functional checks.
