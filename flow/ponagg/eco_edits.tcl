# Top ECO edits

# Legalize each round's repair buffers with the placement stage's limit of
# 800 um. The round's slew repair puts the buffers of nets that cross a
# partition on the partition, which has no rows, and at the default of 100
# rows detailed placement failed on 7 of them in the first round.
if { [info commands ::eco_detailed_placement] eq "" } {
  rename ::detailed_placement ::eco_detailed_placement
  proc ::detailed_placement { args } {
    ::eco_detailed_placement -max_displacement {500 800} {*}$args
  }
}

# Apply the round's own edits
if { [info exists ::env(TOP_ECO_EDIT)] && $::env(TOP_ECO_EDIT) ne "" } {
  source $::env(TOP_ECO_EDIT)
}
