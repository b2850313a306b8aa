# Settings of the ECO stage

# Fill of both threshold voltages, as the release's fill step places it
ECO_FILL_CELLS := $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# Setup slack that repair keeps on the ECO's paths. The release's paths
# have 145 ps or more at sign-off, so this margin touches none of them.
ECO_SETUP_MARGIN := 60

# Hold margin of the release's flow
HOLD_SLACK_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)
