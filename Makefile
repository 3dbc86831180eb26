# Kolkwitzia-PSE build

BUILD ?= build
THREADS ?= 4

.PHONY: all
all:

include $(sort $(wildcard tools/*.mk))
