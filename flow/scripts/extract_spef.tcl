# Parasitics of a final layout at one corner, one session a corner
read_db $::env(LRE_ODB)

# Cut resistances as sign-off sets them
source $::env(LRE_SIGNOFF_PARASITICS_TCL)
set_cut_resistances

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LRE_RC_RULES)
write_spef $::env(LRE_SPEF)

# The kit's rules hold one nominal model. The slow and fast corners take its
# capacitance up and down by their factor, which goes into the SPEF's unit so that
# every value keeps the extraction's own digits.
set scale $::env(LRE_RC_SCALE)
if {$scale != 1} {
  set spef [open $::env(LRE_SPEF)]
  set text [read $spef]
  close $spef
  set unit [string first "\n*C_UNIT 1 PF\n" $text]
  if {$unit < 0} {
    error "$::env(LRE_SPEF) has no capacitance unit of 1 PF to scale"
  }
  set text [string replace $text $unit [expr {$unit + 13}] "\n*C_UNIT $scale PF\n"]
  set spef [open $::env(LRE_SPEF) w]
  puts -nonewline $spef $text
  close $spef
}
