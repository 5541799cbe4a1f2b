.DEFAULT_GOAL := place

include flow/flow.mk
include sim.mk
