# The abstract as the integrator's tools read it

# A reader that lacks the OVERLAP layer drops those rectangles with only a
# warning, so they are counted here.
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  utl::error FLW 901 "No macro $::env(DESIGN_NAME) in $::env(HANDOFF_LEF)."
}
set overlap 0
set obstructions 0
foreach box [$master getObstructions] {
  incr obstructions
  if {[[$box getTechLayer] getType] eq "OVERLAP"} {
    incr overlap
  }
}
set pins [llength [$master getMTerms]]
utl::info FLW 902 [format "%s: %.2f x %.2f um, %d pins, %d obstructions, %d of them OVERLAP." \
  [$master getName] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  $pins $obstructions $overlap]
if {$overlap == 0 || $pins == 0} {
  utl::error FLW 903 "The abstract lost its OVERLAP rectangles or its pins."
}
