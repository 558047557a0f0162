# Timing repair on the routed design (laypnr), run after detailed routing and its
# antenna repair. It extracts with the kit's rules, repairs, routes the changed nets
# again and takes back a round that made things worse. Sign-off's slow corner takes
# 1.12 times the extracted capacitance, which cost the top's wire-heavy AHB decode
# 0.33 ns in one layout and 0.47 ns in the next (ahb_haddr[9] to ahb_hrdata[22],
# read at +0.334 here and -0.135 by sign-off), so setup keeps 0.6 ns in hand. Hold
# already meets with 0.07 ns after routing; a margin just under zero keeps laypnr
# from padding every narrow hold path, which took the top's hold buffers to 2.0% of
# cell area. The route step's session has no dont-use list of its own, so the
# approved cell list is set first.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin 0.6 -hold_margin -0.001 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
