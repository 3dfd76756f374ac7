.DEFAULT_GOAL := all

include flow/flow.mk
include tools/tools.mk

.PHONY: all
all: bank_pair-place
