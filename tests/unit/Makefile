.PHONY: all
all:

include $(sort $(wildcard *.mk))
