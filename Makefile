# Lionrock-TBM build

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD ?= build

# Tool command lines, then each area's targets
include $(wildcard tools/*.mk)
include $(wildcard mk/*.mk)

.PHONY: all
all:
