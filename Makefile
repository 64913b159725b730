# Reims-TTS build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
DESC_PER_PORT ?= 2

.PHONY: all test lint model bench synth place early check signoff clean
all: place

# tool recipes live in tools/
include $(wildcard tools/*.mk)

test:
	scripts/run_tests.sh

clean:
	rm -rf $(BUILD)/*
