# Lamprey-ECC build
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all
all: ci

include $(sort $(wildcard mk/*.mk))
