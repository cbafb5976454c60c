ROOT := $(CURDIR)
SIGNOFF_HELPERS := /opt/signoff

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/common/common.mk
include flow/wcu_part/part.mk
-include flow/wcu_top/top.mk

# FLOW
# Each level adds the targets that a full build needs to FLOW_TARGETS.
.PHONY: flow
flow: $(FLOW_TARGETS)
