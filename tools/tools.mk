# Team tools

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck

# Synthesize level $(1) from the RTL files $(2) into build/$(1)/synth, or into folder $(4), with the tile's
# slow view $(3) at the top
# A constraint line that fails is only a warning (SDC-002) in synthesis, so the log is searched for it.
define synth_level
mkdir -p $(or $(4),build/$(1)/synth)
printf '%s\n' $(2) > $(or $(4),build/$(1)/synth)/files.f
$(SYNTH) tools/synth.tcl $(1) $(or $(4),build/$(1)/synth) $(or $(4),build/$(1)/synth)/files.f $(3) 2>&1 | \
  tee $(or $(4),build/$(1)/synth)/synth.log
if grep -q 'SDC-002' $(or $(4),build/$(1)/synth)/synth.log; then \
  echo "synthesis: constraint lines failed (SDC-002), so ports and clocks would be timed otherwise"; \
  rm -f $(or $(4),build/$(1)/synth)/1_synth.v; exit 1; \
fi
endef

include tools/equivalence.mk
