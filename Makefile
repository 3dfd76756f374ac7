.DEFAULT_GOAL := all

include flow/flow.mk
include tools/tools.mk
include flow/scratchpad/scratchpad.mk
include model/model.mk

.PHONY: all
all: bank_pair-place
