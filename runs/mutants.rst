Mutants and the tests they called for
=====================================

Run ``mutants-first`` (``signoff run signoff/ldpc_decoder.toml --only coverage,mutants --out build/signoff-mut``, commit
099758e with the bench of that time) caught 25 of 30 mutants over all modules, one short of 85%, and 16 of 20 in
control logic::

    FAIL  mutants      1 of 2 items passed, 521 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)

Each survivor got a better test from the specification, with the expected outputs from the reference model; the RTL
did not change.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Test that now catches it
   * - 5
     - one lane's flip inverted in the per-cycle flip sum
     - ``limits``: three failing frames at window 1 and limit 8 on a channel with 3% erased bits
   * - 20
     - one lane's min1 bit 0 stuck at 1 in the message select
     - the same frames (one-bit data errors)
   * - 31
     - a bit of the new check state stuck at 0 when a new minimum enters
     - the same frames
   * - 28
     - bit 4 of a cycle's flip count stuck at 1
     - ``zeros``: two frames at thresholds of 1 whose switch after pass 2 hinges on the cycles that flip all 16 lanes
   * - 91
     - a planner distance bit stuck at 1
     - ``config``: a table whose only start without a bubble meets one row's words again after exactly 36 cycles, and a
       pace check of each frame's interval (passes times the table's iteration) in every run

The frames for 5, 20 and 31 were found by screening against copies of the model that imitate each mutant; the copies
were scratch files and are not kept, and the committed expectations come from the unchanged model.

Four survive, because no output that the specification defines shows them:

- 24, a closing-bubble counter bit inverted: the pass decision lands at T + 10 instead of T + 8, still inside the
  14-cycle bubble, and every later event moves by the same 2 cycles, so no interval between status beats changes. Only
  an exact input-to-output latency would show it, and the specification gives none.
- 98, ``plan_ready`` stuck at 1 in the frame-start condition: the planner runs only after a configuration packet, which
  is admitted only when no frame is loaded, loading or decoding, so a loaded frame never meets an unfinished plan.
- 101, the stall window copied every cycle instead of at a frame start: the window changes only through configuration
  beats, which are admitted only while no frame decodes.
- 106, the busy term of one sign RAM part dropped from the output's grant: by the parity rule the output's requests to
  that bank always fall in cycles where the loop does not use it.

The whole sign-off runs since then (``scan-buffers``, ``clean-4f84318``, ``clean-17ed90a``) caught 29 of 30 over all
modules (96.7%) and 17 of 20 in control logic (85%), the control draw with one mutant proved equivalent.
