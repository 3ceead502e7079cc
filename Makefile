# Sonar head image

BUILD ?= build
PYTHON ?= python3

.PHONY: all test lint sim synth pnr pack model release clean

all: test

$(BUILD):
	mkdir -p $(BUILD)

-include mk/*.mk

clean:
	rm -rf $(BUILD)/*
