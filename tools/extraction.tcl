# ============================================================================
# extraction.tcl
# laypnr hook: parasitics for the timer, written as SPEF
# ============================================================================

# Sourced by the loop hold stage. laypnr's own extraction reads the kit's
# rules file and hands the timer each net's capacitance with the couplings
# folded in (-for_timing), as the finish and routed-repair stages extract.
set_extraction_rules_file $platform/rcx_patterns.rules

proc extract_for_timing {spef} {
  extract_parasitics -for_timing
  write_spef $spef
}
