# Settings of the ECO stage

# Fill of both threshold voltages, as the release's fill step places it
ECO_FILL_CELLS := $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# Setup slack that repair keeps on the ECO's paths. It is small because
# many paths of the 1.2 GHz layout lie within a few tens of ps of the clock,
# and a larger margin would send repair onto paths that the ECO leaves alone.
ECO_SETUP_MARGIN := 10

# Hold margin of the layout's flow
HOLD_SLACK_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)
