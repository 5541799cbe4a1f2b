.DEFAULT_GOAL := place

include flow/flow.mk
include flow/recover.mk
include sim.mk
