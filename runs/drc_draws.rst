DRC on more windows
===================

Sign-off's DRC of an ASAP7 die of this size runs the flow's KLayout deck on a sample of 120 of its 600 windows of
10 um. The sample of the whole runs (seed 1) was clean, so run ``drc-draws`` checked two more samples of the layout of
run ``clean-4f84318`` (commit 4f84318, the same layout as the signed-off one)::

    signoff run signoff/ldpc_decoder.toml --only drc --seed 2 --out build/signoff-drc-seed2
    signoff run signoff/ldpc_decoder.toml --only drc --seed 3 --out build/signoff-drc-seed3

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Seed
     - Windows
     - Verdict
     - Markers in rules that stock blocks break too (not judged)
   * - 1 (whole run)
     - 120
     - pass
     - 89,559
   * - 2
     - 120
     - pass
     - 91,036
   * - 3
     - 120
     - pass
     - 92,084

The three samples are drawn independently, so some windows repeat: together they cover at most 360 of the 600
windows, and how many distinct ones was not measured. The rest of the die has not been through the deck.

Release layout
--------------

Run ``drc-release`` drew four more samples of the release layout (run ``release-fad812c``, commit fad812c), in the
fresh clone that built it, each with ``signoff run signoff/ldpc_decoder.toml --only drc --seed N -j 3`` and an
``--out`` folder of its own; they took 28.5 to 30.1 minutes side by side.

====  =======  =======  ==========================================================
Seed  Windows  Verdict  Markers in rules that stock blocks break too (not judged)
====  =======  =======  ==========================================================
1     120      pass     90,272 in 13 rules (the release run)
2     120      pass     91,797 in 14 rules
3     120      pass     93,250 in 13 rules
4     120      pass     90,897 in 13 rules
5     120      pass     90,202 in 13 rules
====  =======  =======  ==========================================================

The five samples together draw 600 windows with repeats. If the draws are independent and uniform they cover about
two thirds of the die (1 - 0.8^5); how many distinct windows they hold was not measured. The windows that no sample drew have not been
through the deck.
