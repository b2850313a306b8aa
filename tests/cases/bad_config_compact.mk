# Compact layout settings that break the targets: release 2.0's settings,
# included as flow/config_compact.mk includes them, then signals up to M9
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk
export MAX_ROUTING_LAYER = M9
