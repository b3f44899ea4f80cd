#!/usr/bin/env bash
# ==============================================================================
# map_spares.sh
# gatesyn mapping of an ECO patch onto the spare mix
# ==============================================================================
#
# Words: patch Verilog, mapped netlist, Liberty of the spare mix. The patch
# is one module, eco_patch, of plain assigns.

set -euo pipefail
gatesyn --top eco_patch --lib "$3" --same-polarity --threads 1 -o "$2" "$1"
