# WRAPPER NAMES
# The slang frontend gives each wrapper instance a module of its own
# (clock_gate$tcm_top.u_dist.u_note_gate, ...). Set their type back to the
# wrapper's name so that the mappings below find them.
chtype -set clock_gate {t:clock_gate$*}
chtype -set clock_mux {t:clock_mux$*}

# CLOCK GATES
source flow/search/synth_canonicalize.tcl

# CLOCK MUXES
# Each clock root select becomes one AO22 and one inverter under the wrapper's
# instance name, so the clock path does not depend on how ABC maps the logic.
techmap -map flow/top/clock_mux_map.v t:clock_mux
hierarchy -top $::env(DESIGN_NAME)
select -assert-none t:clock_mux {t:clock_gate$*} {t:clock_mux$*}
select -assert-count 2 t:AO22x2_ASAP7_75t_L

# RESET STAGES
# The copies of the core reset stage share one input, and synthesis would merge them
# back into a single register.
select -assert-count 11 {reset_stage$*/t:$dff}
setattr -set keep 1 {reset_stage$*/t:$dff}

# PARTITIONS
# The partition is a hardened macro, so its instances carry no parameters, which
# OpenROAD's netlist reader does not accept.
foreach parameter {CANDIDATES P} {
  setparam -unset $parameter t:tcm_search
}
