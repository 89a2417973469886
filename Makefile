# Sumo-Topaz build

.PHONY: all
all: place

include tools/flow.mk
