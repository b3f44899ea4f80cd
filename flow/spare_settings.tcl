# ============================================================================
# spare_settings.tcl
# Settings of the metal-only ECO stage
# ============================================================================

# The change joins spares with wires on these layers alone, so that every
# mask above them stays as it is. Pins are reached from M1 through V1.
set spare_eco_layers  M2-M3
