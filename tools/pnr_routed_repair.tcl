# Timing repair on the routed design (laypnr), run after detailed routing and its
# antenna repair. It extracts, repairs, routes the changed nets again and takes back a
# round that made things worse. laypnr times one extraction at every corner, so it
# reads the kit's rules with the slow corner's capacitance scale and sign-off's cut
# resistances: setup at the slow corner then reads as sign-off reads it, and hold at
# the fast corner reads a little worse. A hold margin just under zero keeps laypnr
# from padding every narrow hold path, which took the top's hold buffers to 2.0% of
# cell area. The route step's session has no dont-use list of its own, so the
# approved cell list is set first.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LRE_SIGNOFF_PARASITICS_TCL)
set_cut_resistances
set rules $::env(RESULTS_DIR)/routed_repair_slow.rules
write_scaled_rules $::env(RCX_RULES) [rc_scale slow] $rules
repair_routed_timing -setup_margin $::env(LRE_ROUTED_SETUP_MARGIN) -hold_margin $::env(LRE_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules]
