.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk

.PHONY: all
all: bank_pair-place
