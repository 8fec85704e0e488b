[tasks]
patched
unpatched

[options]
mode prove
multiclock on
timeout 600

[engines]
abc pdr

[script]
read_verilog -sv ICGx1_ASAP7_75t_L.v
read_slang --top pfl_core_counters --single-unit --ignore-timing pfl_pkg.sv pfl_sync.sv pfl_clock_gate.sv pfl_core_counters.sv pfl_core_counters_check.sv
hierarchy -top pfl_core_counters
proc
flatten
opt -fast

[files]
patched: build/pfl_top_eco/src/rtl/sim/ICGx1_ASAP7_75t_L.v
patched: build/pfl_top_eco/src/rtl/pfl_pkg.sv
patched: build/pfl_top_eco/src/rtl/pfl_sync.sv
patched: build/pfl_top_eco/src/rtl/pfl_clock_gate.sv
patched: build/pfl_top_eco/src/rtl/pfl_core_counters.sv
unpatched: rtl/sim/ICGx1_ASAP7_75t_L.v
unpatched: rtl/pfl_pkg.sv
unpatched: rtl/pfl_sync.sv
unpatched: rtl/pfl_clock_gate.sv
unpatched: rtl/pfl_core_counters.sv
eco/formal/pfl_core_counters_check.sv
