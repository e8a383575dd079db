# ============================================================================
# views_parasitics.tcl : SPEF of the final layout at one RC corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(INPUT_DB)

# ---------------------------------------------------------------- via resistance
# The platform's technology LEF gives the cut layers no resistance. Each
# takes the kit's nominal resistance per cut, at every RC corner, as in
# sign-off's extraction.
set tech [ord::get_db_tech]
set kit_lef [open $::env(CUT_LEF) r]
set layer ""
set cuts 0
foreach line [split [read $kit_lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]
            && $layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"} {
    $layer setResistance $ohms
    puts "views: [$layer getName] $ohms ohm per cut"
    incr cuts
  }
}
close $kit_lef
if {$cuts != 5} {
  error "views_parasitics: $cuts cut resistances in $::env(CUT_LEF), expected 5"
}

# ---------------------------------------------------------------- extraction
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
