CI time at release 3.0 and at release 3.1
=========================================

CI (``.ci/run``) aims at about 20 minutes. It took 17 min on release 2.1 (run ``ci-70b148f``) and 23 min
(1,370 s) on release 3.0's commit 12d6052 on an idle machine (run ``ci-12d6052``, runs/power.rst), with the cause
not isolated then. To tell the tool's and the machine's share from the project's, run ``ci-53c5d05-002d05b`` ran CI
at commit 53c5d05 (the record of the 17-minute run, before release 3.0's work) and at commit 002d05b (release 3.1's
ECO stage, the head of that day) side by side on one machine, each in a fresh clone with an empty HOME and
``THREADS=8``, so that both saw the same load.

Result
------

Both passed every step. Their total step times were 2,182 s at 53c5d05 and 2,203 s at 002d05b, 1% apart; both are
longer than on an idle machine because the two ran at once on 15 cores. What moved between the two commits:

- Placement moved from the early sign-off step into the equivalence step: the equivalence step now checks the placed
  netlist with its spare cells (``3_place.v``), so make builds detailed placement there, and the early sign-off then
  finds it built. The total is unchanged by that move.
- The equivalence replay itself took about 3 s longer, on the larger netlist with the spares.
- The bench's simulation executed 6.6% more instructions (an instruction count, which the load does not change),
  from the models of the 34 memory clock gates of release 3.0; on an idle machine that is about 15 s over the bench
  and coverage steps.
- The early sign-off checks themselves did not grow.

So the project's own growth from 53c5d05 to 002d05b is about 20 s, and the jump from 17 to 23 min recorded on
12d6052 was not reproduced under equal load. No step of the project explains it; the machine's state on that day
is the likely cause, which this run could not show. On release 3.2's commit 993b3d0, CI passed all 23 steps in 627 s (10.5 min) of wall time in a fresh clone with an
empty HOME and ``THREADS=8`` (run ``ci-993b3d0``), with no other run on the machine: signoff-sources 195 s,
signoff-early 92 and 98 s, the flow to global placement 29 and 32 s, equivalence 26 and 28 s. That is within CI's
aim; it is a different machine from that of ``ci-12d6052``, so the two times are not a like-for-like comparison. One saving is open: CI runs each layout's
global placement within ``ci-flow`` and places it again to detailed placement for the equivalence step; building the
placed layout once per layout would save one placement per layout.

What was not kept
-----------------

The per-step table of run ``ci-53c5d05-002d05b`` was written to the machine's cache folder, which did not survive a
restart of the machine; the figures above are those taken from it into the session's notes when the run ended. At
release 3.2, CI read release 3.1's sources in ``rtl/`` and ran none of the ECO's targets (``make eco-bench``,
``eco-bench-bad``, ``eco-model-test``), so the delivered sources were checked only in whole sign-offs and by hand.

Release 3.3
-----------

Since release 3.3 the delivered sources are ``rtl/`` itself, so every step of CI reads them, and ``bench-bad`` holds
the flag's three wrong designs and the min-sum rule's one beside the three weight designs. On commit 21cef98, CI
passed all 23 steps in 682 s (11.4 min) of wall time in a fresh clone with an empty HOME and ``THREADS=8``, with no
other run on the machine (run ``ci-21cef98``). The steps that took longest: signoff-sources 185 s (mutants 184 s of
it), bench-bad 134 s, signoff-early 88 and 94 s, the flow to global placement 29 and 28 s, equivalence 24 and 25 s.
That is 55 s more than run ``ci-993b3d0`` (627 s), whose listed steps took as long or longer, so the rest lies in the
other steps. ``bench-bad`` now builds eight benches (the seven wrong designs and the design) where it built three,
and is the likely share; its time on 993b3d0 was not kept. On commit f62845f, after the tidy commit 9a32350 that
touched ``bench-bad`` and the view check, CI passed all 23 steps again in 662 s under the same conditions (run
``ci-f62845f``).
