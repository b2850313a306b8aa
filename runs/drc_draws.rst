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
