# =============================================================================
# Makefile      Build, test and sign-off entry points
# =============================================================================

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8

.PHONY: all test
all: test

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
