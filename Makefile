# Ratnapura-AWG build. Every result is rebuilt from the committed files and the installed tools.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all help
all: bench mux-bench

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/'

include $(sort $(wildcard mk/*.mk))
