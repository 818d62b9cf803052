LANES ?= 1

.PHONY: all
all: opu_part opu_cluster

include flow/flow.mk

include mk/test.mk
