# Lamprey-ECC build
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all

# A failed session leaves no target that make would accept
.DELETE_ON_ERROR:
all: ci

include $(sort $(wildcard mk/*.mk))
