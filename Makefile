# Pasiphae-ACL build
# tools/*.mk hold the rules that run synthesis and the router; each adds
# its own prerequisites to check and signoff.
LEVELS := set_engine pasiphae_acl
RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all views synth equiv-synth early check signoff
.SECONDARY:

all: synth

include $(sort $(wildcard tools/*.mk))

# sign-off of the constraints before routing
# It reads the placed DEF where the layout has written one, else the netlist.
early: $(addprefix early-,$(LEVELS))

early-%: build/synth/%/synth.v
	signoff run signoff/$*.toml -j 4 --early $(firstword $(wildcard build/pnr/$*/placed.def) build/synth/$*/synth.v) --out build/synth/$*/early

check: early

signoff:
