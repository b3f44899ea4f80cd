# ============================================================================
# checks_tools.mk
# Simulator command of the project's own checks
# ============================================================================

# Four-state simulation of the RTL for the reset check: poppy compiles and
# runs at once and exits 1 on $error or a failed assertion.
RESET_X_SIM = poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps --top reset_x_tb
