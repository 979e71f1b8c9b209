# Static drop with the met5 straps fed only at their east and west ends, on
# the hand-off build

IR_BUILD ?= $(RESET_BUILD)
IR_INCLUDED ?= $(RESET_SIGNOFF_CONFIG)
IR_OUT ?= build/ir_edge
IR_CORES ?= 4
IR_CONFIG := signoff/birdwing_ltm_edge_fed.toml

.PHONY: edge-sources ir-edge

# Feed points at both ends of every met5 strap of each supply net
edge-sources:
	openroad -python -no_splash -exit scripts/edge_sources.py $(IR_BUILD)/6_final.odb $(IR_CONFIG) $(IR_INCLUDED)

# Only power and ir: the run is partial, never a sign-off of the build.
ir-edge:
	signoff run $(IR_CONFIG) -D build=$(IR_BUILD) --only power,ir --out $(IR_OUT) -j $(IR_CORES)
