# Gaillardia-LSC build

BUILD ?= build
THREADS ?= 4

.PHONY: help
help:
	@echo "see README.md for the targets"

-include $(sort $(wildcard tools/*.mk))
-include $(sort $(wildcard mk/*.mk))
