Scan shift simulation
=====================

The decoder has eight scan chains of scan flops whose only output is QN, so
every stage inverts. ``make scan-sim`` writes the netlist of a layout stage
into ``build/scan_sim/``, traces each chain from ``scan_in[c]`` to
``scan_out[c]`` through the scan inputs and any buffers or inverters, and
shifts a walking and a random pattern through all eight chains at once in the
simulator, from an unknown start, on the kit's cell models with the specify
blocks off. Each output must return the bit shifted in exactly one chain
length earlier, inverted where the chain has an odd number of inversions.
The stage is the routed design (``6_final``) when its database exists and the
placed design (``3_place``) otherwise. ``SCAN_STAGE`` selects another.

Running it
----------

You run ``make scan-sim`` once placement has finished. It needs about five
seconds on 58,000 cells. Every run writes the netlist again from the stage's
database and never starts a layout stage, so it can run while the clock tree
or the router works on a later stage. A missing database, netlist or cell
model stops it with a failure. The kit's cell models are written for RVT
only, while the netlist uses LVT and SLVT cells, so a copy renamed for each
threshold voltage is made in the build folder.

``make scan-sim-bad`` swaps the scan inputs of two neighbouring flops of
chain 3 in a copy of the netlist (``tests/cases/break_scan_chain.py``). One
flop then shifts into itself, and the chain is one flop shorter. The copy is
shifted against the chains traced from the intact netlist and must fail on
chain 3 alone.

Results
-------

The runs below were made on one layout run, whose placed database was
written at 15:47 and its routed database at 15:49 on the day of this record.
The routed netlist has 57,985 cells and the placed one 52,680, each with
15,771 scan flops. Repeaters counts the buffers and inverters on the shift
paths themselves. In the routed netlist 3,120 of them are hold buffers.

=====  ======  ===========  ==============  ==============  ======
Chain  Flops   Polarity     Repeaters,      Repeaters,      Result
                            placed          routed
=====  ======  ===========  ==============  ==============  ======
0      1,971   inverted     1               144             pass
1      1,971   inverted     1               193             pass
2      1,972   true         0               267             pass
3      1,971   inverted     0               360             pass
4      1,971   inverted     0               362             pass
5      1,972   true         0               620             pass
6      1,971   inverted     1               760             pass
7      1,972   true         1               427             pass
=====  ======  ===========  ==============  ==============  ======

The routed shift paths hold two inverters, in one chain, so each chain's
polarity is that of its flop count. The bench shifted 6,044 cycles and
checked 4,073 or 4,074 bits on each chain, with no wrong bit, on both
netlists::

    chain 6: 1971 flops, inverted, 4074 bits checked, 0 wrong: pass
    chain 7: 1972 flops, true, 4073 bits checked, 0 wrong: pass
    BENCH PASS

On the broken copy of the routed netlist the bench failed from the first
bit that it checked on chain 3, and the trace found the flop that had left
the chain::

    chain 3: cycle 1970, scan_out 0, expected 1 (bit 0)
    chain 3: 1971 flops, inverted, 4074 bits checked, 2817 wrong: FAIL
    BENCH FAIL
    FAIL 1 scan flops on no chain, first u_datapath.word_r7[74]$_DFF_P_

An earlier layout run (15,770 scan flops, placed at 15:31 and routed at
15:33) passed in the same way.

Release layout
--------------

Since the chains are restitched by clock leaf after the tree (runs/scan_closure.rst), their lengths come from the
leaf groups. In run ``release-fad812c`` the routed netlist passed with every chain, after 6,074 shift cycles::

    chain 0: 1982 flops, true, 4093 bits checked, 0 wrong: pass
    chain 1: 1981 flops, inverted, 4094 bits checked, 0 wrong: pass
    chain 2: 1970 flops, true, 4105 bits checked, 0 wrong: pass
    chain 3: 1953 flops, inverted, 4122 bits checked, 0 wrong: pass
    chain 4: 1972 flops, true, 4103 bits checked, 0 wrong: pass
    chain 5: 1974 flops, true, 4101 bits checked, 0 wrong: pass
    chain 6: 1977 flops, inverted, 4098 bits checked, 0 wrong: pass
    chain 7: 1962 flops, true, 4113 bits checked, 0 wrong: pass

Unchecked
---------

- Timing of the shift. The cells have no delays, so hold on the shift paths
  is left to the timing checks. A zero-delay race behind a deep clock tree
  would show as a failure, not as a pass.
- Capture. Only shift mode is run, with ``scan_en`` high throughout and
  ``rst_n`` held high.
- The memories and the clock gates' functional enables. The memories are on
  no chain, and the clock gates are held open by ``scan_en``.
- The bench was not run in Verilator on the netlist, since the simulator ran
  it.
